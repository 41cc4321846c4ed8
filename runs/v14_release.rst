v14: release 1.4, the compact 1.0 GHz derivative
=================================================

Release 1.4 of Corvo-BFW is commit a8ec058. In a fresh clone of that
commit, in the project's parent folder, with an empty build folder,
``make signoff SIGNOFF_FLAGS=--release`` built every stage from synthesis
to GDS, the views and the own checks, and ran the whole sign-off with the
release bars in 47 minutes, beside a CI run on another clean clone. It
printed::

    SIGNOFF PASS corvo_bfw: 32 passed; not applicable: antenna, levels

The clone stood in the project's parent folder, so the lock check compared
the locked limits and the bench, and the record check compared the run's
figures with ``runs/signoff.csv``, which ``make signoff-record`` wrote in
the working tree (run s2, at commit 9282d35, whose design and scripts equal
the release commit's). The synthesized netlist, the routed DEF and the final netlist equal
s2's byte for byte, and so does the DEF of run f5, from which the pictures
were drawn. Of the report's 105 figures only the bench's simulation time
differs from s2's, so every figure below is the same in both runs.

.. image:: v14_layout.png
   :width: 480

Sign-off report
---------------

The report's line for each check, as the run printed it::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 63 s
    PASS  size         2 of 2 items passed, 81 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  structure    6 of 6 items passed, 103 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  bench        16 of 16 items passed, 236 s
    PASS  macros       11 of 11 items passed, 250 s
    PASS  crossings    8 of 8 items passed, 312 s
    PASS  frozen       4 of 4 items passed, 355 s
    PASS  coverage     3 of 3 items passed, 370 s
    PASS  equiv        6 of 6 items passed, 450 s
    PASS  parasitics   3 of 3 items passed, 502 s
    PASS  electrical   13 of 13 items passed, 502 s
    PASS  slack        36 of 36 items passed, 519 s
    PASS  corners      11 of 11 items passed, 524 s
    PASS  lvs          7 of 7 items passed, 726 s
    PASS  routing      6 of 6 items passed, 1021 s
    PASS  exceptions   3 of 3 items passed, 1133 s
    PASS  clocks       16 of 16 items passed, 1133 s
    PASS  sdc          23 of 23 items passed, 1134 s
    PASS  constrained  19 of 19 items passed, 1136 s
    PASS  gatesim      24 of 24 items passed, 1237 s
    PASS  power        4 of 4 items passed, 1296 s
    PASS  mutants      2 of 2 items passed, 1342 s
    PASS  drc          3 of 3 items passed, 1352 s
    PASS  ir           2 of 2 items passed, 1505 s
    PASS  rtl          7 of 7 items passed, 2025 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 38 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS corvo_bfw: 32 passed; not applicable: antenna, levels

Own checks, each passed in the run before sign-off: the scan shift through
all 17 chains, with its broken copy caught on one chain; the four-state
reset check; the gate reset test on the RTL and the netlist check over
every one of the 528 gates, with its self-test caught; the reset trace; the
model check of the views at SS, TT and FF, within 1.27 ps; the bank
schedule proof; and ``make equiv-units``, 24 of 24 units equal to release
1.2, with the seven units that the release restructured left out as black
boxes (the Zadoff-Chu generator, the descrambler, the IDFT, the MAC lane,
the normalizer and its dot unit, and the weight transmitter).

The goals of the release, from the report:

=========================== ================ ==============
Goal                        Bound            Measured
=========================== ================ ==============
derivative_die_area_um2     at most 50,400   49,515.1
power_mw                    at most 67.25    65.41
workload_energy_nj          at most 7,750    7,548
bench_deadline_cycles       at most 24,000   23,313
=========================== ================ ==============

Every locked limit holds as well, among them the die area of at most
53,071.3 um2, the aspect of 1.0 to 1.4, the 3% drop per rail and the
deadline of 26,480 cycles at three lanes.

Releases 1.2, 1.3 and 1.4
-------------------------

========================== ================= ================= =================
Figure                     release 1.2 (v12) release 1.3 (v13) release 1.4 (v14)
========================== ================= ================= =================
core clock                 1.0 GHz           1.2 GHz           1.0 GHz
synthesized cells          74,961            81,770            66,758
registers                  15,337            18,324            13,634
synthesized cell area      11,357.8 um2      12,721.8 um2      10,194.4 um2
placed cells               84,996            94,481            75,597
final cell area            13,117 um2        14,982 um2        11,751 um2
die                        270.000 x 196.560 270.000 x 196.560 260.496 x 190.080
                           um                um                um
die area                   53,071 um2        53,071 um2        49,515 um2
core                       265.680 x 192.240 265.680 x 192.240 256.176 x 185.760
                           um                um                um
aspect                     1.374             1.374             1.370
start utilization          47.0%             49.7%             48.0%
final utilization          50.8%             54.4%             51.5%
setup at SS, func          +19.1 ps          +15.1 ps          +17.0 ps
hold at FF / SS            +7.3 / +20.3 ps   +7.1 / +21.5 ps   +4.4 / +20.9 ps
setup at SS, shift         +817.9 ps         +571.2 ps         +737.8 ps
clock latency, skew (SS)   313 ps, 35 ps     295 ps, 22 ps     294 ps, 28 ps
power on the workload, SS  67.25 mW          81.99 mW          65.41 mW
TT, FF power               73.1, 82.6 mW     90.6, 104.6 mW    70.6, 79.3 mW
leakage, SS                1.85 mW           2.16 mW           1.93 mW
SLVT share of logic cells  5.1%              6.8%              7.3%
static IR drop, VDD / VSS  0.94 / 1.58%      1.15 / 1.40%      0.78 / 0.73%
workload energy            7,750 nJ          7,883 nJ          7,548 nJ
deadline                   23,229 cycles     23,230 cycles     23,313 cycles
DRC, router violations     0, 0              0, 0              0, 0
coverage, lines / branches 98.7 / 97.2%      98.9 / 97.5%      98.8 / 97.3%
mutants, all / control     93.3 / 100%       90.0 / 100%       93.3 / 100%
========================== ================= ================= =================

Release 1.3's synthesized area is that of its own synthesis at 833 ps with
its derate (run a02t); its release records gave the final area only. The
utilizations are the project's floorplan check's.

Power by group
--------------

Sign-off's own figures of the three runs, in mW, from each run's
``report.json``::

    v12: sequential_power_mw 10.713  clock_power_mw 5.183  combinational_power_mw 9.736
         macro_power_mw 41.619  leakage_power_mw 1.851  power_mw 67.251
    v13: sequential_power_mw 16.920  clock_power_mw 9.109  combinational_power_mw 12.201
         macro_power_mw 43.758  leakage_power_mw 2.158  power_mw 81.989
    v14: sequential_power_mw 9.909  clock_power_mw 4.478  combinational_power_mw 9.365
         macro_power_mw 41.657  leakage_power_mw 1.928  power_mw 65.409

Power less the SRAMs is 23.75 mW, against release 1.2's 25.63 mW (7% less)
and release 1.3's 38.23 mW at 1.2 GHz. The registers take 0.80 mW less than
release 1.2's and the clock tree 0.71 mW less: 1,703 fewer registers and a
BUFx12 tree in a smaller die. The combinational logic takes 0.37 mW less.
TT and FF come from ``scripts/power_corner.tcl`` on the final DEF, sign-off's
parasitics and its activity, one session a corner. At SS the script gives
sign-off's 65.409 mW to the last digit.

Static drop
-----------

The worst node of each rail, from sign-off's ``ir`` check::

    VDD  clkbuf_leaf_73_clk  M1  (200.178, 85.050) um  4.937 mV
    VSS  rebuffer902         M1  (213.975, 92.880) um  4.602 mV

In releases 1.2 and 1.3 the worst drop sat at a strong clock buffer at a
rail end that one stack fed beside an SRAM keep-out, 1.58% and 1.40% on VSS
(``runs/p04_ir_rise.rst``). The fix is now in the grid: a narrow strap of
the rail's net goes into the gap nearest every rail end that has no strap
of its net within 1.5 um (layout guide, "Power grid"). Run f2, whose added
straps never reached the grid, had its worst drop at such an end, 8.76 mV
(1.39%) on VSS beside the sample buffer. With the straps the drop falls to
4.94 mV (0.78%) on VDD and 4.60 mV (0.73%) on VSS. The VDD node lies in
the centre, at a leaf clock buffer between two VDD straps, and not at a
rail end. The VSS node lies at the rail end 214.434 um, beside the east
inner bank column, where the only free gap near the end took the VDD strap
that the rail needed more (9.51 um away without it), so VSS keeps its
regular strap 4.11 um from the end.

Findings of release 1.3's review
--------------------------------

- 7a, static drop: closed in the grid, as above.
- 7b, floorplan check: the start utilization is held to one point over 48%
  again (``scripts/check_floorplan.py``); release 1.4 starts at 47.98%.
  Release 1.3's two points stay with its commit.
- 7c, pictures: ``doc/layout.png`` and ``doc/placement.png`` are drawn from
  release 1.4's layout (run f5, whose DEF equals those of s2 and v14, byte for byte), and the
  README and documents name that run. The picture above is drawn from
  v14's own DEF and equals ``doc/layout.png``.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of the release commit with an empty
HOME in 22.1 minutes beside the release run (run ci14), and in 19.1
minutes alone on another clean clone (run ci14b), with coverage and
mutants each time. It ran sign-off's lock check outside the project's folder, where
there is no lock to compare, so that check was not applicable there; the
release run compared it.

What was not checked
--------------------

The restructured units are not proved equal to release 1.2; they rest on
the locked bench on the RTL and the final netlist, the unit benches with the
review's extreme cases, coverage and mutants. The SRAMs have typical views
only, so SRAM paths, power and drop are estimates. Five and six lanes
elaborate but are not run to the end (``signoff/pending``).
