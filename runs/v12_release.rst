v12: release 1.2
================

Release 1.2 of Corvo-BFW is commit 67693b2. In a fresh clone of that
commit, in the project's parent folder, with an empty build folder,
``make signoff SIGNOFF_FLAGS=--release`` built every stage from synthesis
to GDS, the views and the own checks, and ran the whole sign-off with the
release bars. CI ran on another clean clone of the same commit at the same
time and passed in 38 minutes, slowed by the release run beside it; run
alone afterwards on a third clone it took 33.8 minutes, 20 of them
compiling the bench at four lanes as one file on one core. Commit a3decfd
splits that compile and runs it at -O1 on 8 jobs, and CI on a clean clone
of a3decfd with an empty HOME passed in 16.5 minutes, coverage and
mutants included. The release run took
42 minutes and printed::

    SIGNOFF FAIL corvo_bfw (not signed off): 31 passed; failed: goals; not applicable: antenna, levels

Every check passed but the goals, where one of seven goals is missed:
power less the SRAMs' power is 25.633 mW against at most 24.8 mW. That goal
stands open in ``signoff/pending`` after three attempts
(``runs/g01_gating_trials.rst``), which makes an ordinary run ``OPEN``; the
release bars allow nothing open, so the release run fails on it. Release 1.2
is therefore not signed off. The other six goals are met, among them power
67.25 mW (at most 83.2) and the deadline of 23,229 cycles (at most 23,229).
The clone stood in the project's parent folder, so the lock check compared the locked limits and
passed, and the record check compared 21 figures with ``runs/signoff.csv``
and passed.

The synthesized netlist and the routed database equal those of run s08
(``make signoff-record`` in the working tree at commit 23cdb70, whose design and scripts equal the release commit's),
byte for byte, so the figures are s08's, which ``runs/signoff.csv``
records.

.. image:: v12_layout.png
   :width: 480

Sign-off report
---------------

The report's line for each check, as the run printed it::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    6 of 6 items passed, 77 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  bench        16 of 16 items passed, 180 s
    PASS  macros       11 of 11 items passed, 216 s
    PASS  crossings    8 of 8 items passed, 249 s
    PASS  coverage     3 of 3 items passed, 262 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  frozen       4 of 4 items passed, 302 s
    PASS  electrical   13 of 13 items passed, 420 s
    PASS  parasitics   3 of 3 items passed, 422 s
    PASS  slack        36 of 36 items passed, 443 s
    PASS  corners      11 of 11 items passed, 455 s
    PASS  lvs          7 of 7 items passed, 627 s
    PASS  exceptions   3 of 3 items passed, 1124 s
    PASS  clocks       16 of 16 items passed, 1124 s
    PASS  sdc          23 of 23 items passed, 1124 s
    PASS  constrained  19 of 19 items passed, 1126 s
    PASS  routing      6 of 6 items passed, 1191 s
    PASS  gatesim      24 of 24 items passed, 1208 s
    PASS  mutants      2 of 2 items passed, 1416 s
    PASS  drc          3 of 3 items passed, 1434 s
    PASS  power        4 of 4 items passed, 1662 s
    PASS  rtl          7 of 7 items passed, 1769 s
    PASS  ir           2 of 2 items passed, 1866 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        6 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 22 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL corvo_bfw (not signed off): 31 passed; failed: goals; not applicable: antenna, levels

========================== ====================== ======================
Figure                     release 1.1 (v11)      release 1.2 (v12)
========================== ====================== ======================
setup at SS, func          +38.9 ps               +19.1 ps
hold at FF / SS            +8.0 / +23.9 ps        +7.3 / +20.3 ps
setup at SS, shift         +722.6 ps              +817.9 ps
clock latency, skew (SS)   315 ps, 22 ps          313 ps, 35 ps
power on the workload, SS  92.44 mW               67.25 mW
power less SRAMs, SS       33.05 mW               25.63 mW (goal 24.8)
TT, FF power               99.8, 111.7 mW         73.1, 82.6 mW
workload energy            10,652 nJ              7,750 nJ
leakage, SS                2.01 mW                1.85 mW
static IR drop             1.07%                  1.58%
synthesized cells          82,683                 74,961
placed cells               91,211                 84,996
cell area                  13,463 um2             13,117 um2
utilization, final         51.4%                  50.8%
start utilization          47.9%                  47.0%
SLVT share of logic cells  8.8%                   5.1%
DRC, router violations     0, 0                   0, 0
coverage, lines / branches 98.7 / 97.2%           98.7 / 97.2%
mutants, all / control     93.3 / 100%            93.3 / 100%
deadline                   23,229 cycles          23,229 cycles
========================== ====================== ======================

TT and FF power come from ``scripts/power_corner.tcl`` on the final DEF,
sign-off's parasitics and its activity, one session a corner; at SS the
script gives sign-off's 67.251 mW. The threshold recovery moved 6,497
cells to RVT and took leakage at SS from 1.836 to 1.775 mW before the final
report (``6_1_vt.log``): the routed design had little setup to spare (15.9
ps before the stage, 15.0 after).

The static drop is higher than release 1.1's although the power is lower:
VDD 0.94% (0.80% in v11) and VSS 1.58% (1.07%), with ideal supplies at the
M9 straps. The worst VSS point is 9.92 mV at a clock buffer of the upper
tree at (22.4, 40.5) um, near the west edge. Its cause was not analysed;
both rails stay under the 3% limit.

Own checks, each passed in the run: the scan shift through all 17 chains
and its broken copy caught on chain 3; the four-state reset check; the gate
reset test on the RTL, and the netlist check over every one of the 566
gates (1,318 reset registers behind 5 gates, 3,499 ungated ones) with its
self-test caught; the reset trace; the model check of the views at SS, TT
and FF, within 0.70 ps; the bank schedule proof; and the equivalence of
the final netlist with release 1.1's synthesized RTL, register by
register (``make equiv-release``).
