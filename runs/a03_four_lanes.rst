a03: release 1.4's RTL at four lanes
====================================

The requirements plan four MAC lanes and give the deadline at four lanes,
21,360 cycles after the last sounding beat. Release 1.4 builds three lanes
and needs 23,313 cycles on the workload. This record builds release 1.4's
RTL at ``LANES = 4`` and says what the fourth lane costs and what it buys.
The specification's "Sizing", "Eigen phase" and "Deadline" sections give
the plan for every lane count.

Run q1 synthesizes the head (commit fbec160, release 1.4's RTL with
``LANES = 4``) with release 1.4's synthesis script and functional SDC at
1.0 GHz (``make synth FLOW_VARIANT=q1``, 4 threads, 89 s). Both netlists
are split by ``scripts/unit_area.py --overheads`` with the SS Liberty files
that synthesis reads. Release 1.4's netlist is that of run f5, which equals
the frozen netlist of run n3 and the release build v14.

Units
-----

===================================== ========= ====== ========= ====== ========
Unit                                  1.4 um2   Regs   q1 um2    Regs   Change
===================================== ========= ====== ========= ====== ========
MAC lanes                             1,954.0   1,497  2,579.3   1,996  +625.3
shuffle network, forward              352.5     320    380.9     256    +28.4
shuffle network, reverse              145.4     360    27.4      56     -118.0
array pipeline and outputs            378.0     1,080  434.1     1,237  +56.1
covariance bank control               640.2     1,104  595.9     1,104  -44.3
accumulate sequencer                  93.6      157    70.4      161    -23.2
eigen sequencer                       135.8     160    101.6     177    -34.2
exponent tracker and diagonal search  95.0      179    99.8      179    +4.8
vector store                          1,521.7   3,301  1,414.8   3,301  -106.9
normalizer                            1,548.9   1,093  1,522.9   1,093  -26.0
front end (receiver to buffers)       2,237.3   2,544  2,208.2   2,544  -29.1
vector loader, update vector register 339.4     1,047  339.2     1,047  -0.2
weight transmitter                    215.4     597    215.8     597    +0.4
ring node, link, synchronizers        101.5     191    101.5     191    0.0
clock gates (528)                     146.3     0      146.3     0      0.0
rest (top-level glue, shared logic)   289.5     4      300.2     4      +10.7
standard cells                        10,194.4  13,634 10,538.3  13,943 +343.9
===================================== ========= ====== ========= ====== ========

The front end row adds the receiver, Zadoff-Chu generator, descrambler,
IDFT and buffer control, which the fourth lane does not touch; their
29 um2 is synthesis noise of the larger netlist. What the fourth lane
changes:

- The lane itself, 645 um2 and 499 registers, as each of the other three.
- The forward shuffle selects one more operand pair, but at four lanes every
  entry is read in the cycle in which it is computed, so the hold registers
  for entries read a cycle early go (64 fewer registers).
- The reverse shuffle loses almost everything: at four lanes every word is
  written back whole, so the merge of half-words that odd lane counts need
  is not built (304 fewer registers).
- The array pipeline registers one more lane's operands and results at the
  bank side (157 more registers).
- The vector store splits no row at four lanes, so its partial-sum adders
  and their write paths go (-107 um2).
- The sequencers count shorter passes and updates (34 and 64 cycles against
  46 and 86) and need no split-row bookkeeping (-57 um2).

In all, 68,868 cells with the ten SRAMs (68,858 standard cells, 1.32 times
the requirements' estimate of 52,000; release 1.4: 66,758, 1.28 times),
13,943 registers and 10,538.3 um2 of standard cells. ``flow/outline.py``
derives a core of 260.064 x 185.760 um at 48% (die 264.384 x 190.080 um,
50,254 um2, aspect 1.391), against release 1.4's 260.496 x 190.080 um
(49,515 um2). The core grows by one 3.888 um width step and keeps its height.

Bench
-----

The locked bench was run on the RTL at both lane counts (``make sim`` with
``LANES = 4`` in the package, and ``make sim LANES=3``).

====================================== =============== ===============
Figure                                 L = 3           L = 4
====================================== =============== ===============
bench runs                             12 of 12 pass   12 of 12 pass
deadline (worst slot of the workload)  23,313 cycles   17,418 cycles
deadline allowed                       26,480          21,360
normalizer turnaround, first / second  39 / 53 cycles  39 / 53 cycles
cycles a pass leaves for it            75              53
sounding_tready low, each slot         28.5 / 56.9%    4.6 / 42.1%
====================================== =============== ===============

At three lanes every figure is release 1.4's. At four lanes the deadline
is 1 cycle over the 17,417 that was estimated for release 1.4's RTL in the
specification's "Deadline" section, and 3,942 cycles inside the limit. The
normalizer's turnaround comes from its unit testbench (``make
unit-normalizer``, 352 passes, three runs), which checks it against the
window of the package's lane count: at four lanes the second run uses all
53 cycles, so the lanes never wait but there is no cycle to spare.

The sounding share is, for each of the workload's two slots, the fraction
of its cycles from its first beat taken to its last in which the bench
offered a beat and ``sounding_tready`` was low, at full input rate (``make
pacing`` and ``make pacing LANES=3``)::

    L=4  PACING slot 0: 25751 cycles, tready low in 1176 (4.57%), longest hold 44, ...
    L=4  PACING slot 1: 42464 cycles, tready low in 17889 (42.13%), longest hold 16348, ...
    L=3  PACING slot 0: 34354 cycles, tready low in 9779 (28.47%), longest hold 168, ...
    L=3  PACING slot 1: 56947 cycles, tready low in 32372 (56.85%), longest hold 21800, ...

The first slot follows reset, and its share is the updates' steady lag on
the input (the specification estimates 30% and 6%). The second slot's
beats arrive during the first slot's eigen phase; once the two buffers
hold four groups, ``sounding_tready`` stays low until that phase ends,
which is the one long hold. Four lanes shorten both.

Layout
------

A first layout of q1 in its derived outline (``make final FLOW_VARIANT=q1
FLOW_OUTLINE_ARGS=--derive``, 8 threads, 6.2 minutes) reached GDS with
0 router violations. The flow's own reports give setup +14.8 ps at SS,
hold +6.0 ps at FF and +19.6 ps at SS, shift +762.7 ps. Global routing
left nothing over after rerouting; the tightest area, in the middle of the
centre, is at 107% of what detailed routing can fill (release 1.4: 114%).
The congestion and the floorplan are discussed in the layout guide,
section "Floorplan".
