v15: release 1.5, the four-lane grade at 1.0 GHz
================================================

Release 1.5 of Corvo-BFW is commit 6300a61. In a fresh clone of that
commit, in the project's parent folder, with an empty build folder,
``make signoff SIGNOFF_FLAGS=--release`` built every stage from synthesis
to GDS, the views and the own checks, and ran the whole sign-off with the
release bars in 66 minutes, beside a CI run on another clean
clone for 33 of them. It printed::

    SIGNOFF PASS corvo_bfw: 32 passed; not applicable: antenna, levels

The clone stood in the project's parent folder, so the lock check compared
the locked limits and the bench, and the record check compared the run's
figures with ``runs/signoff.csv``, which ``make signoff-record`` wrote in
the working tree (run s3, at commit 3e03f5c; the release commit adds
documents, the records, the pending list, and the zero-user case with its
``make zero-user-case`` target, which ``make signoff`` does not run, and
changes no RTL, constraint, flow script or setting). The record check passed all 21
figures against s3's, and the run's figures line gives s3's setup slack
(+21.431 ps), hold slack (+5.989 ps), power (69.395 mW), cell area (12,163
um2), die (50,254 um2) and deadline (17,418 cycles). The picture below is
drawn from v15's own routed DEF (``flow/route_image.tcl``) and equals
``doc/layout.png``, drawn from run t1's, byte for byte; the two DEFs
themselves were not compared, since t1's build folder is gone.

.. image:: v15_layout.png
   :width: 480

Sign-off report
---------------

The report's line for each check, as the run printed it::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 88 s
    PASS  size         2 of 2 items passed, 115 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  structure    6 of 6 items passed, 142 s
    PASS  grid         7 of 7 items passed, 147 s
    PASS  bench        16 of 16 items passed, 295 s
    PASS  macros       11 of 11 items passed, 352 s
    PASS  crossings    8 of 8 items passed, 385 s
    PASS  coverage     3 of 3 items passed, 447 s
    PASS  frozen       4 of 4 items passed, 495 s
    PASS  equiv        6 of 6 items passed, 558 s
    PASS  electrical   13 of 13 items passed, 680 s
    PASS  parasitics   3 of 3 items passed, 680 s
    PASS  slack        36 of 36 items passed, 713 s
    PASS  corners      11 of 11 items passed, 745 s
    PASS  lvs          7 of 7 items passed, 1057 s
    PASS  routing      6 of 6 items passed, 1406 s
    PASS  gatesim      24 of 24 items passed, 1571 s
    PASS  exceptions   3 of 3 items passed, 1656 s
    PASS  clocks       16 of 16 items passed, 1658 s
    PASS  sdc          23 of 23 items passed, 1659 s
    PASS  constrained  19 of 19 items passed, 1661 s
    PASS  power        4 of 4 items passed, 1725 s
    PASS  mutants      2 of 2 items passed, 1832 s
    PASS  drc          3 of 3 items passed, 1917 s
    PASS  ir           2 of 2 items passed, 2008 s
    PASS  rtl          7 of 7 items passed, 2513 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 88 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS corvo_bfw: 32 passed; not applicable: antenna, levels

Own checks, each passed in the run before sign-off: the scan shift through
all 17 chains, with its broken copy caught on one chain; the four-state
reset check; the gate reset test on the RTL and the netlist check over
every one of the 528 gates, with its self-test caught; the reset trace on
the RTL, the synthesized and the routed netlist (six synchronizers of two
cleared and two plain stages each), with its dropped-stage self-test
caught; the model check of the views at SS, TT and FF, within 0.96 ps; the
bank schedule proof; and ``make equiv-units``, 31 of 31 units equal to
release 1.4's RTL built at four lanes, none left out. ``make
equiv-units-three`` (not part of ``make signoff``) proved 31 of 31 units,
the top among them, equal to release 1.4 at three lanes, none left out
(run in the working tree at commit 0bbc1a9, 9 minutes, 2 jobs).

The goals of the release, from the report:

=========================== ================ ==============
Goal                        Bound            Measured
=========================== ================ ==============
bench_deadline_cycles       at most 18,000   17,418
grade_die_area_um2          at most 51,500   50,254.1
workload_energy_nj          at most 7,548    5,995
power_mw                    at most 82       69.40
=========================== ================ ==============

Every locked limit holds as well, among them the die area of at most
53,071.3 um2, the aspect of 1.0 to 1.4, the 3% drop per rail and the
deadline of 21,360 cycles at four lanes (6,000 + 61,440 / 4, with the
bench's lane count read from the design).

Releases 1.4 and 1.5, and the first four-lane sign-off
------------------------------------------------------

Run s04 signed off the first four-lane RTL (commit f5dc5e8) in its own die
before the clock gating of release 1.2 and the area recovery of release
1.4. Its figures come from its record, ``runs/s04_signoff.rst``, or from
run r11, whose layout it rebuilt; n/a marks a figure that neither gives.

=========================== ================= ================= =================
Figure                      s04               release 1.4 (v14) release 1.5 (s3)
=========================== ================= ================= =================
lanes                       4                 3                 4
synthesized cells           87,669            66,758            68,858
registers                   15,650 (r11)      13,634            13,943
synthesized cell area       12,434.7 um2      10,194.4 um2      10,538.3 um2
                            (r11)
placed cells                96,084            75,597            78,068
final cell area             14,052 um2        11,751 um2        12,163 um2
die                         273.024 x 198.720 260.496 x 190.080 264.384 x 190.080
                            um                um                um
die area                    54,255 um2        49,515 um2        50,254 um2
core                        268.704 x 194.400 256.176 x 185.760 260.064 x 185.760
                            um                um                um
aspect                      1.374             1.370             1.391
start utilization           48.0%             48.0%             48.0%
final utilization           51.4%             51.5%             51.6%
setup at SS, func           +41.6 ps          +17.0 ps          +21.4 ps
hold at FF / SS             +7.2 / +24.7 ps   +4.4 / +20.9 ps   +6.0 / +19.5 ps
setup at SS, shift          +706 ps           +737.8 ps         +763.8 ps
clock latency, skew (SS)    310 ps, 31 ps     294 ps, 28 ps     324 ps, 31 ps
worst clock slew, TT        45.8 ps (r11)     59.1 ps           52.4 ps
SRAM clock advance          30.2 to 100.8 ps  30.5 to 111.5 ps  24.8 to 86.9 ps
                            (r11)
first global route, over    19,715 tracks     3,459 tracks      18,861 tracks
                            (r11)
tightest area, rerouted     121% (r11)        114%              107%
power on the workload, SS   95.5 mW           65.41 mW          69.40 mW
TT, FF power                n/a               70.6, 79.3 mW     75.0, 84.4 mW
leakage, SS                 2.1 mW            1.93 mW           1.95 mW
SLVT share of logic cells   8.7% (r11)        7.3%              7.3%
static IR drop, VDD / VSS   1.73% (one        0.78 / 0.73%      0.71 / 0.65%
                            figure)
workload time, energy       n/a               115.4 us,         86.4 us,
                                              7,548 nJ          5,995 nJ
deadline                    17,333 cycles     23,313 cycles     17,418 cycles
tready low, slots 1 / 2     n/a               28.5 / 56.9%      4.6 / 42.1%
DRC, router violations      0, 0              0, 0              0, 0
coverage, lines / branches  98.7 / 97.0%      98.8 / 97.3%      98.3 / 97.0%
mutants, all / control      100 / 100%        93.3 / 100%       96.7 / 100%
=========================== ================= ================= =================

The worst clock slew at TT and the SRAM clock advance are the flow's clock
report's (a clock gate's CLK pin is the slowest); sign-off's own clock slew
check, which reads register clock pins, gives 28.1 ps in release 1.5. The
utilizations are the project's floorplan check's. The input hold shares
(``sounding_tready`` low in each workload slot)
are ``make pacing``'s (runs a03; release 1.4's is its RTL at three lanes,
which is release 1.4). The first-route and tightest-area figures are the
runs' global route logs (q1 for release 1.5, f5 for release 1.4).

Power by group
--------------

Sign-off's own figures, in mW, from each run's ``report.json``::

    v14: sequential_power_mw 9.909  clock_power_mw 4.478  combinational_power_mw 9.365
         macro_power_mw 41.657  leakage_power_mw 1.928  power_mw 65.409
    s3:  sequential_power_mw 10.399  clock_power_mw 4.608  combinational_power_mw 10.465
         macro_power_mw 43.923  leakage_power_mw 1.945  power_mw 69.395

Four lanes draw 3.99 mW more than three. The SRAMs take 2.27 mW of it:
the same reads and write-backs fall in 25% fewer cycles. The combinational
logic takes 1.10 mW more (the fourth lane's arithmetic), the registers 0.49
mW and the clock tree 0.13 mW. The workload ends in 86.4 us instead of
115.4, so its energy falls from 7,548 to 5,995 nJ. TT and FF come from
``scripts/power_corner.tcl`` on the final DEF, sign-off's parasitics and
its activity, one session a corner; at SS the script gives sign-off's
69.395 mW to the last digit. The normalizer's clock stays on through every
accumulation (design review, row 68), and these figures include it.

Static drop
-----------

The worst node of each rail, from sign-off's ``ir`` check::

    VDD  clkbuf_leaf_113_clk  (177.282, 100.710) um  4.48 mV  0.711%
    VSS  clkbuf_leaf_14_clk   (169.938, 76.680) um   4.09 mV  0.650%

Both lie in the centre, at leaf clock buffers between straps of their net,
and neither at a rail end: the grid's rail-end straps (eight in release 1.5,
layout guide, "Power grid") feed every end.

Findings of release 1.4's review
--------------------------------

- 7a, clock slew: the flow's clock report reads 52.4 ps at TT on the CLK
  pin of a synthesized clock gate (``clockgate$_379``), 7.6 ps (12.7%)
  inside the 60 ps bound; release 1.4 read 59.1 ps. The bound applies at
  TT. The same tree reads 47.2 ps at FF and 67.2 ps at SS
  (``clockgate$_41``); SS transitions are about 28% slower than TT, so a
  tenth of margin against 60 ps at SS would need a tree of about 42 ps at
  TT, with larger buffers on every clock-gate net and more clock power,
  for a bound that the report does not set at SS
  (``runs/l02_four_lane_layout.rst``).
- 7b, SRAM clock advance: every SRAM's advance lies between 24.8 and
  86.9 ps at every corner, at least 33 ps inside 0 to 120 ps; the table by
  SRAM and corner is in ``runs/l02_four_lane_layout.rst``. The SRAM clock
  hook is release 1.4's, with its estimate at FF bounded to 55 ps.
- 7c, hold: release 1.4's worst hold path at FF, +4.4 ps, ran from
  ``scan_in[0]`` to ``copy_count[0]/SI``, a port path whose budget counts
  from a reference register's clock. It moved from runs f2 and f3 (+7.3 ps
  in the flow's reports) by about 2.4 ps with the layout change to f5 (one
  BUFx4 of hold repair on the port where f3 had three BUFx2, 18.6 ps less
  data delay) and by 2.1 ps from the flow's timing to sign-off's (another
  reference register and another extraction of the input net). Release
  1.5's worst hold path at FF, +6.0 ps, is a scan neighbour pair in the
  normalizer's dot unit, ``shared_high_q[0]`` to ``shared_high_q[10]/SI``,
  on one leaf of the normalizer's gated clock
  (``runs/l02_four_lane_layout.rst``).
- 7d, mutants: the reset trace (``make resets``, and ``make
  resets-netlist`` on the synthesized and the routed netlist) counts each
  reset synchronizer's stages from its reset source to its first use
  against the specification's two cleared and two plain stages. It fails
  on a copy of the RTL with the first stage stuck at 1
  (``tests/faults/reset_sync_first_stage.patch``, a sign-off fault, seen
  failing in every sign-off run since) and on a copy of the netlist with a
  stage dropped (``make resets-netlist-fault``). Sign-off's mutants check
  leaves one survivor in release 1.5, survivor 22
  (``u_link.u_ring_reset_sync.stage1_q`` stuck at 1), which that trace
  catches. Survivor 11 of release 1.4 (``issue_op[40]`` stuck at 1 in the
  eigen sequencer) is caught at four lanes by the bench's ``smoke`` run
  (sign-off's mutation list, run t1); at three lanes only the vector
  store's assertion in ``make sim`` caught it.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of the release commit with an empty
HOME in 32.7 minutes beside the release run, which held the cores then
(run ci15), and in 23.7 minutes alone on another clean clone (run ci15b),
with coverage and mutants on the locked bench each time. It runs the bench
at three lanes (12 of 12 runs), while sign-off's bench check runs it at
four. It ran sign-off's lock check outside the project's folder, where
there is no lock to compare, so that check was not applicable there; the
release run compared it.

What was not checked
--------------------

The zero-user slot fault of design review row 65 is in every release and
stays open: ``make zero-user-case`` fails on the RTL, and is kept outside
CI as a listed miss. Scan capture is not simulated (row 69). The SRAMs
have typical views only, so SRAM paths, power and drop are estimates. Five
and six lanes build, but all 12 bench runs stop on the lanes-never-wait assertion at each count (``signoff/pending``). Run s04's figures that
its record does not give are marked n/a, and r11 was rebuilt for the
layout comparison without comparing its DEF with s04's.
