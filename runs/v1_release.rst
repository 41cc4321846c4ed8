v1: release 1.0
===============

Release 1.0 of Corvo-BFW is commit 2b74888 (the repository holds no tag
for it). In a fresh
clone of that commit with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt every stage from synthesis to GDS and the
hand-off views, ran the project's own checks and then the whole sign-off
with the release bars. Nothing else used that clone or its build folder.
The run took 30 minutes and ends::

    SIGNOFF PASS corvo_bfw: 31 passed; not applicable: frozen, antenna,
    levels

The release bars added nothing that failed, and the ``record`` check held
every main figure within 2% of ``runs/signoff.csv`` from run s05 (20 of
20). The layout is that of r13 and s05, byte for byte, so every figure of
the design equals s05's. The commits after s05 changed the bench, the
documents and the records only.

Own checks of the run:

======================= ==============================================
Check                   Result
======================= ==============================================
``make xcheck``         XCHECK PASS
``make gate-reset``     GATE RESET PASS
``make resets``         RESETS PASS
``make scan-sim``       SCAN PASS, 17 of 17 chains
``make scan-sim-break`` chain 3 alone fails, as planted
``make check-views``    MODEL CHECK PASS, SS, TT and FF, largest
                        difference 0.65 ps
schedule proof          all schedules proved for L = 3 to 6
======================= ==============================================

Main figures, from ``report.json`` of the run:

============================== ==========================
Figure                         v1
============================== ==========================
die                            270.00 x 196.56 um
setup slack, func, SS          +38.9 ps
setup slack, shift, SS         +725 ps
hold slack, FF / SS            +8.0 / +23.9 ps
clock latency, skew (SS)       315, 22 ps
power (workload, SS)           92.4 mW
static IR drop                 1.07%
synthesized cells              82,828
placed cells                   91,211
coverage, lines / branches     98.7 / 97.2%
mutants, all / control         93.3 / 100%
workload deadline              23,229 of 26,480 cycles
============================== ==========================

Two mutants survive, as the s05 record explains: one that only an RTL
assertion sees, and one that moves the core's release from a ring reset by
one ``clk`` cycle, a latency the interface leaves open. The third survivor
of s05 is caught by the new case of the ``ring_reset`` run.

Handed over, built by ``make views`` in the run: the merged GDS, the
abstract LEF, Liberty models at SS, TT and FF, the functional and physical
netlists, the SPEF and the SDC of each mode (integration guide, "Views").
The LEF and the models are committed under ``views/`` and were held equal to
the rebuild. The fixed-point model is ``model/``.

Open at the release, each written down where named: five and six lanes
(``signoff/pending``), the typical-only SRAM views, the static drop with
ideal supplies at the straps, DRC on 108 of the die's 540 windows, and the
README's known limits.
