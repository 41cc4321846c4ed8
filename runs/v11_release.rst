v11: release 1.1
================

Release 1.1 of Corvo-BFW is commit 76ed5c5. In a fresh clone of that
commit with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt release 1.0 from synthesis to GDS with its views and own checks and
signed it off, then built the ECO on that database, its views and own
checks, and signed it off, both with the release bars. Nothing else used
that clone or its build folder. The run took 63 minutes and printed::

    SIGNOFF PASS corvo_bfw: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS corvo_bfw-eco: 31 passed; not applicable: lock, antenna, levels

The clone stood outside the project's parent folder, so neither run found
the locked limits to compare (``lock`` not applicable). The lock check run
in the working tree at commit 763bac7, whose configurations and limits
equal the release commit's, passed for both configurations. The record
check passed 20 of 20 figures for each configuration against
``runs/signoff.csv`` (s05 for the base, e02 for the ECO).

The base's synthesized netlist, final DEF, final netlist and SPEF equal run
v1's byte for byte, so release 1.0's database is rebuilt unchanged. The
ECO's final DEF, netlist and SPEF equal run e02's.

========================== ====================== ======================
Figure                     base (release 1.0)     ECO (release 1.1)
========================== ====================== ======================
setup at SS, func          +38.9 ps               +38.9 ps
hold at FF / SS            +8.0 / +23.9 ps        +8.0 / +23.9 ps
setup at SS, shift         +724.8 ps              +722.6 ps
static IR drop             1.07%                  1.07%
power on the workload, SS  92.44 mW               92.44 mW
DRC, router violations     0, 0                   0, 0
coverage, lines / branches 98.7 / 97.2%           98.7 / 97.2%
mutants, all / control     93.3 / 100%            93.3 / 100%
cells added, removed,                             0, 0, 0, 0
resized, moved
nets routed again                                 42 (at most 52)
========================== ====================== ======================

Own checks, each passed in the run: the scan shift through all 17 chains
and its broken copy caught on chain 3, for the base and the ECO netlist;
the four-state reset check, the gate reset test and the reset trace, on
the base RTL and the changed copy; the bank schedule proof; and the model
check of the views at SS, TT and FF, within 0.65 ps for both releases.

The bench of commit 0d48396, after the release, adds one case to the
changed copy's ``registers`` run and unit bench (a ring reset while a
broadcast commit waits). The release run did not run it. CI on a clean
clone of that commit passed in 21 minutes, and a sign-off run of the ECO
configuration with ``--only bench,coverage,mutants,gatesim`` in the
working tree at that commit passed every one of those checks, with the
same coverage (98.7 / 97.2%) and mutant scores (93.3 / 100%) as v11 and
the bench passing on the ECO netlist from every start.
