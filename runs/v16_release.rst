v16: release 1.6, the port rules mended
=======================================

Release 1.6 of Corvo-BFW is commit 6ce5109. In a fresh clone of that
commit, in the project's parent folder, with an empty build folder,
``make signoff SIGNOFF_FLAGS=--release`` built every stage from synthesis
to GDS, the views and the own checks, and ran the whole sign-off with the
release bars in 26 minutes, beside a CI run on another clean clone for 13
of them. It printed::

    SIGNOFF PASS corvo_bfw: 32 passed; not applicable: antenna, levels

The record check passed all 21 figures against ``runs/signoff.csv``, which
``make signoff-record`` wrote in the working tree (run s7, at commit
648c048; the release commit adds documents and records only). The run's
figures line gives s7's setup slack (+21.174 ps), hold slack (+7.532 ps),
power (69.998 mW), cell area (12,254 um2), die (50,254 um2) and deadline
(17,418 cycles). Its routed DEF equals s7's byte for byte, and the picture
below, drawn from it (``make layout-image-routed``), equals
``doc/layout.png``.

.. image:: v16_layout.png
   :width: 480

The report's line for each check, as the run printed it::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  structure    6 of 6 items passed, 60 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  crossings    8 of 8 items passed, 129 s
    PASS  frozen       4 of 4 items passed, 161 s
    PASS  bench        16 of 16 items passed, 174 s
    PASS  macros       11 of 11 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  coverage     3 of 3 items passed, 217 s
    PASS  parasitics   3 of 3 items passed, 241 s
    PASS  electrical   13 of 13 items passed, 241 s
    PASS  slack        36 of 36 items passed, 247 s
    PASS  corners      11 of 11 items passed, 249 s
    PASS  lvs          7 of 7 items passed, 377 s
    PASS  routing      6 of 6 items passed, 557 s
    PASS  clocks       16 of 16 items passed, 699 s
    PASS  exceptions   3 of 3 items passed, 699 s
    PASS  sdc          23 of 23 items passed, 699 s
    PASS  constrained  19 of 19 items passed, 700 s
    PASS  power        4 of 4 items passed, 780 s
    PASS  gatesim      24 of 24 items passed, 790 s
    PASS  drc          3 of 3 items passed, 819 s
    PASS  mutants      2 of 2 items passed, 826 s
    PASS  ir           2 of 2 items passed, 895 s
    PASS  rtl          7 of 7 items passed, 1064 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 31 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS corvo_bfw: 32 passed; not applicable: antenna, levels

Own checks, each passed in the run before sign-off: the four-state reset
check; the gate reset test on the RTL and the netlist check over every one
of the 528 gates, with its self-test caught; the reset trace on the RTL,
the synthesized and the routed netlist, with its dropped-stage self-test
caught; the scan shift through all 17 chains, with its broken copy caught
on one chain; the model check of the views at SS, TT and FF; ``make
equiv-units``, 25 of 25 untouched units equal to release 1.5; and the bank
schedule proof.

The goals, from the report:

=========================== ================ ==============
Goal                        Bound            Measured
=========================== ================ ==============
bench_deadline_cycles       at most 18,000   17,418
grade_die_area_um2          at most 51,500   50,254.1
workload_energy_nj          at most 7,548    6,047
power_mw                    at most 82       70.00
=========================== ================ ==============

CI (``.ci/run``) ran on a clean clone of commit 6ce5109 with an empty HOME
and a bare environment (run ci16) and passed in 13 minutes: the unit
benches, the bench at three lanes (12 of 12), the reset checks, the gate
reset with its self-test, the schedule proof, the layout through global
placement with its checks, equivalence, the netlist reset trace, the early
sign-off, and sign-off's lock, design, bench, coverage and mutants checks
(bench 16 of 16 items, coverage 3 of 3, mutants 2 of 2).

What changed from release 1.5, and why, is in ``runs/r14_port_rules.rst``.
Unchecked: the SRAMs have typical-only views, the IR drop is static with
ideal supplies at the straps, and sign-off's DRC judged 108 of the die's
540 windows.
