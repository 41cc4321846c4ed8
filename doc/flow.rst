Corvo-BFW layout flow
=====================

Corvo-BFW is hardened flat in ASAP7 at a 1.0 GHz core clock (release 1.5,
as releases 1.0 to 1.2 and 1.4; release 1.3 runs at 1.2 GHz). The layout
holds the synthesized logic and ten SRAMs: eight ``fakeram_256x128``
covariance banks and two ``fakeram_256x64`` buffers. The tools that run
each step, and their versions, are listed in "Corvo-BFW tools" in the
tools folder.

Outline
-------

The core is sized from the first synthesis so that the synthesized cells
and the SRAMs fill 48% of it::

    core area = (cell area + SRAM area) / 0.48

The cell area is the sum of the standard cells' LEF areas in the
synthesized netlist, which equal their Liberty areas. The SRAM area is
taken from their LEF outlines (16.72 x 84 um and 16.72 x 42 um), 12,640 um2
for all ten.

The height starts from the bank columns. Two banks (168 um) are stacked,
with three bands of rows of at least 4.32 um below, between and above
them, which gives 181.44 um on the 2.16 um grid (rows, M4 tracks and sites
all divide 2.16 um). The width is the core area over that height, rounded
up to 0.432 um. If the die would then be wider than 1.4 times its height,
the height is set to the square root of the core area over 1.4, rounded up
to 2.16 um, and the width follows again. If it would be narrower than it is high, the core is
made square and the utilization drops below 48%. The die adds 2.16 um on
every side for the pins.

``flow/outline.py`` makes this derivation from the netlist, writes
``DIE_AREA`` and ``CORE_AREA`` into ``build/flow/outline_base.mk`` for the
layout settings and the figures into ``outline.json``. Since the RTL freeze
it keeps the frozen core and prints the core that the current netlist would
give beside it (``--derive`` uses that one, and ``FLOW_OUTLINE_ARGS=--derive``
passes it to a trial). The outline was first frozen with four lanes, again
with three for releases 1.0 to 1.3, a third time for release 1.4's
smaller netlist, and a fourth time for release 1.5's four lanes
(specification, "RTL freeze"). For the first synthesis (r01), the
three-lane freeze (r13), release 1.4's freeze (f2) and release 1.5's (q1)
it gave:

======================== ================== ================== ================== ==================
Figure                   r01                r13                f2                 q1
======================== ================== ================== ================== ==================
lanes                    4                  3                  3                  4
synthesized cells        161,603            82,838             66,768             68,868
logic cells              161,026            82,709             66,679             68,776
registers                25,860             15,337             13,634             13,943
cell area                22,663 um2         11,841 um2         10,194 um2         10,538 um2
SRAM area                12,640 um2         12,640 um2         12,640 um2         12,640 um2
core                     318.38 x 231.12 um 265.68 x 192.24 um 256.18 x 185.76 um 260.06 x 185.76 um
die                      322.70 x 235.44 um 270.00 x 196.56 um 260.50 x 190.08 um 264.38 x 190.08 um
die aspect               1.371              1.374              1.370              1.391
start utilization        48.0%              47.9%              48.0%              48.0%
======================== ================== ================== ================== ==================

The cell counts include the ten SRAMs. The r13, f2 and q1 cores' widths
are the area over the height, rounded up to the grid, which leaves the
start utilization a little under 48% (47.98% for f2 and q1). The q1 core's
aspect is exactly 1.4, so a larger netlist would next grow the height. Their heights follow the
aspect rule, since the bank stack's 181.44 um would make the die wider than
1.4 times its height.

The requirements' estimate of about 52,000 cells would fit a 240 x 182 um
core. At r01's three times that count the width over 181.44 um would have
exceeded the aspect limit, so the height grew to 231.12 um.

Floorplan
---------

The core is cut into vertical bands. The west logic band takes 38/240 of
the core width, and the west bank columns lie directly inside it. The east
bank columns stand at the core's east edge. Positions are given for
release 1.5 (run q1), whose core runs from 2.16 to 262.224 um.

=========================== ===================== =============================================
Band                        x (um), q1            Contents
=========================== ===================== =============================================
west logic                  2.16 to 43.42         sounding receiver, Zadoff-Chu generator,
                                                  descrambler, IDFT, sample and estimate buffers
west outer bank column      43.42 to 60.14        two banks, MY (pins east)
channel                     60.14 to 65.66        routing only, no rows
west inner bank column      65.66 to 82.38        two banks, MY (pins east)
centre                      82.38 to 221.13       four MAC lanes, shuffle networks, bank-side
                                                  registers, vector store, normalizer, weight
                                                  transmitter
east inner bank column      221.13 to 237.85      two banks, R0 (pins west)
channel                     237.85 to 243.32      routing only, no rows
east outer bank column      243.32 to 260.04      two banks, R0 (pins west)
edge                        260.04 to 262.22      no rows; the weight pins' wires
=========================== ===================== =============================================

Releases 1.0 to 1.3 had an east logic band that mirrored the west one, 42
um wide in their die. The placed layouts show it held little but the weight
pins and four spare clusters: the normalizer, the weight transmitter and the
vector store placed themselves in the centre, beside the lanes that feed
them. Release 1.4 gave that width to the centre, which grew from about 95
to 135 um, and the weight pins' wires cross the east columns on M5 to M7
above the SRAMs' M4 obstruction.

Release 1.5 places its fourth lane in the centre with the other three.
Every lane reads one operand pair a cycle from any of the eight banks
through the forward shuffle and writes back to any of them through the
bank-side registers, so each lane's shortest wires lie between the two
pairs of bank columns, and a lane outside them would carry about 500 bits
of operands and results across a column. The placer puts the lanes in the
lower half of the centre and along its east side, nearest the bank pins,
with the vector store and normalizer above them, as it did for three.
The centre is 138.7 um wide, 3.9 um more than release 1.4's, since the
outline grows by one width step and the columns keep their widths and
channels.

The global router's congestion map sized the rest. On the first layout at
four lanes (run q1) its first pattern routes overflowed 18,861 tracks on
2,281 gcell edges, five times release 1.4's 3,459 on 1,708, because four
operand and result buses now run side by side through the centre. Maze
routing brought that to 90 tracks on 86 edges (release 1.4: 103 on 94),
and rerouting left none. The tightest area lies in the middle of the
centre, at (135.7, 93.5) um, at 107% of what detailed routing can fill,
and 0.1% of the die is above 100% (release 1.4: 114% and 0.5%). Of the
90 tracks left after maze routing, 26 lie at the east mouth of the
crossing between the upper and lower banks of the west columns (x 75 to
90 um, y 90 to 105 um), where the front end's data meets the lanes, and
the rest are scattered over the centre. None lies at the east columns,
at either channel or over the outer columns, so the channels keep release
1.0's 5.5 um, the columns keep their places, and the detailed router left
no violation. The routes use 16.8% of the resources (M4 22.2%, the
fullest layer).

Every SRAM has its pins on one edge (M4), and every bank's pins face the
lanes. The outer columns reach the lanes over the inner columns on M6.
The banks of a column stand with equal room below, between and above them
(15.4 um in r01), so that rows run across the whole core at those heights.
Each SRAM sits on the 2.16 um grid, so its M4 pins lie on M4 tracks. The
two buffers stand back to back with the west outer column, 1.08 um from
it, pins facing the west logic, at a quarter and three quarters of the
core height.

``flow/floorplan.tcl`` finds the SRAMs by master name. Banks are taken in
the order of their instance names, two to a column from west to east. Of
the two buffers, the sample buffer is the one whose write data can be
reached from ``sounding_tdata`` without passing another SRAM; the other is
the estimate buffer. Every SRAM is locked after placement.

Keep-outs are made by cutting the rows: no row comes within 2.808 um of
an SRAM's left or right edge or within 1.08 um of its top or bottom. The
channels between bank columns (5.5 um) therefore hold no rows at all,
since their rows would be too short for taps.

The band of rows between the two banks of each side, from the outer
column's outer edge to the inner column's inner edge (on the east, to the
core's edge), carries a soft placement blockage. The global placer leaves it empty, so that its tracks
serve the wires across the columns, and the detailed placer may still
legalize a cell into it.

Pins
----

=========== ====================================================== =====
Edge        Ports                                                  Layer
=========== ====================================================== =====
west        ``sounding_*``                                         M4
east        ``weight_*``                                           M4
north       ``clk``, ``rst_n``, within 4 um of the middle          M5
north       ``ring_*``, ``ring_clk``, ``ring_rst_n``, from a       M5
            quarter of the width to 6 um west of the middle
north       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, M5
            from 6 um east of the middle to 90% of the width
=========== ====================================================== =====

``flow/pins.tcl`` sets these regions. Up to release 1.1 the pin placer
picked the places within them after the first global placement. It
follows the netlist, and with release 1.2's netlist it moved 200 of the 218
signal pins. Releases 1.2 and 1.3 kept release 1.1's pins, so the script
places every signal pin with the layer, shape and place that it has in
``signoff/release_1_1_start.def`` (``FLOW_PIN_DEF`` in the settings), and
the pin placer leaves placed pins where they are.

Releases 1.4 and 1.5 have their own dies, and their pins keep release 1.1's
names, edges, order and layers. The script scales each pin's place along
its edge by the ratio of the two dies (0.9792 across and 0.9670 up for
release 1.5, 0.9648 and 0.9670 for release 1.4), keeps its inset
from the edge, and snaps it to the nearest track of its layer that lies past
the pin before it, so that the order cannot change. In release 1.1's die the
scale is 1 and every pin lands where it was. The floorplan check compares
the names, edges and order of the signal pins with release 1.1's DEF
(``--pin-order``).

Placement by unit
-----------------

``make placement-image`` draws the placed layout with every cell coloured
by its unit (``flow/placement_image.py``, with KLayout's Python module, from
``3_place.def`` to ``3_place_units.png`` in the reports folder). Registers
keep their hierarchy in their names, and they are coloured by it. The
synthesized gates carry no hierarchy, so each one takes the unit of the
nearest register through its nets. Scan, clock and supply pins and nets of
more than 40 pins are left out of that search, since they cross the units.
SRAMs are dark grey, the rows' keep-outs and the channels between bank
columns light orange, and the soft blockages hatched. The script also
takes any other placed DEF with the LEF files (``--def``, ``--lef`` and
``--image``).

.. image:: placement.png

The picture shows the placed layout of release 1.5 (run t1, whose layout
equals run q1's), with the spare cells. The sounding data enter on the west
through the front end and the two buffers. The four lanes and their bank
ports fill the lower half of the centre and its east side, between the bank
columns, and the vector store, the normalizer and the weight transmitter
fill its upper half. The weight pins' wires cross the east bank columns,
and the east edge of the core holds no logic.

============================ ================================================ ======
Unit                         Names                                            Cells
============================ ================================================ ======
receiver to IDFT             ``u_front.u_sounding_rx``, ``u_zc_gen``,         16,192
                             ``u_descrambler``, ``u_idft``
sample, estimate buffers     ``u_front.u_sample_buffer``,                        313
                             ``u_front.u_estimate_buffer``
vector loader                ``u_front.u_vector_loader``                         670
MAC lanes                    ``u_array.g_lane``                               11,712
shuffle networks             ``u_array.u_shuffle_forward``,                    2,563
                             ``u_array.u_shuffle_reverse``
sequencers                   ``u_array.u_accumulate_sequencer``,               3,233
                             ``u_eigen_sequencer``, ``u_exponent_tracker``,
                             ``u_array.tag_stage``
bank ports, operands         the rest of ``u_array``                          13,788
vector store                 ``u_store``                                       9,672
normalizer                   ``u_normalizer``                                 12,233
weight transmitter           ``u_weight_tx``                                   1,603
ring node and link           ``u_ring``, ``u_link``                              835
spare cells                  ``spare_*``                                         200
other cells                  reset synchronizers, and cells that reach no        598
                             register through the nets searched
============================ ================================================ ======

Power grid
----------

========== ======== ========= ============ ===================================
Layer      Width    Pitch     Extent       Connects
========== ======== ========= ============ ===================================
M1, M2     0.018 um row pair  rows         cell supply pins
M9         1.6 um   10.8 um   whole core   M2 rails and SRAM M4 pins by stacks
M8         1.6 um   21.6 um   over SRAMs   M9 straps above the SRAMs
========== ======== ========= ============ ===================================

VSS and VDD straps alternate on M9, VSS first with its centre 2.16 um into
the core and then one every 5.4 um. The M9 straps are the block's supply
pins. Horizontal M8 straps run along the rails, and a rail
under one could not be reached from M9, so M8 straps lie over the SRAMs
only.

The via stacks from the rails and from the SRAMs' M4 pins up to M9 are
held to two cuts across (``-max_columns 2``), so that they block few
tracks on M3 to M7. Over the inner bank columns 78% of the M6 tracks stay
free of supply metal (run r03), room for the outer columns' wires. Every
connect uses a cut pitch of 0.114 um, which keeps V6 and V8 cuts as far
apart as the rule deck wants.

A rail ends where its row meets an SRAM keep-out or the core edge, and it
is fed from one side only. In releases 1.2 and 1.3 the worst static drop
sat at such an end, beside a strong clock buffer whose nearest stack of its
net stood several um away (``runs/p04_ir_rise.rst``). From release 1.4 the
grid looks at every rail end before it draws the regular straps. Where no
strap of a rail's net covers at least 0.5 um of the rail within 1.5 um of
its end, it puts an M9 strap of that net, 0.544 um wide, in the middle of
the nearest free gap on the rail's side, if that brings a stack closer.
The narrow strap keeps 1.6 um to each regular neighbour, and the grid
generator drops a strap of 0.8 um or more there, or the regular straps
beside it. In release 1.5's floorplan it adds eight straps (release 1.4's
added six):

=============== ===== ============= ================ =================
Rail end (um)   Net   Strap (um)    Stack before     Stack after
=============== ===== ============= ================ =================
2.160           VDD   7.020         6.76 um away     4.59 um away
22.788          VSS   17.820        6.87 um away     4.70 um away
40.608          VDD   39.420        8.49 um away     0.92 um away
85.212          VSS   88.020        4.71 um away     2.54 um away
218.322         VDD   217.620       2.60 um away     0.43 um away
218.322         VSS   212.220       8.00 um away     5.83 um away
262.224         VDD   260.820       3.30 um away     1.13 um away
262.224         VSS   255.420       8.70 um away     6.53 um away
=============== ===== ============= ================ =================

Distances run from the rail end to the nearer edge of the strap. Every
other rail end has a strap of its net within 1.5 um, or no gap that comes
closer. The straps' positions follow from the rows, so a new outline gets
its own.

Scan chains
-----------

Every flop without an asynchronous set or reset is a scan flop (SDFH) from
the floorplan on, with its scan enable on ``scan_en``. The chains are
stitched by place after the first global placement
(``flow/scan_stitch.tcl``), so that the IO placer and the full global
placement see their wires:

======== ============== ========================== =================
Chain    Clock          Ports                      Flops (r13)
======== ============== ========================== =================
0 to 15  ``clk``        ``scan_in[15:0]``,         950 or 951
                        ``scan_out[15:0]``
16       ``ring_clk``   ``scan_in[16]``,           117
                        ``scan_out[16]``
======== ============== ========================== =================

A flop belongs to the clock whose port its clock pin reaches through
buffers, inverters and clock gates, so that the flops behind a gate join
the chains of their master clock. The core flops are split into 16
chains of equal length, west to east. Each chain runs down one 3 um
stripe and up the next, which brings both of its ends back to the north
edge, where the scan pins are.

The timer finds the flops that take data from the other clock, with
``test_mode`` held at 0 so that the bypass of the reset synchronizers
does not count as a crossing. No chain ends on such a flop. A flop of
that kind whose output reaches one flop only (the first stage of a
synchronizer) is stitched directly ahead of that flop, so that its output
feeds nothing but its second stage. Of the 55 crossing flops in r10, 22
feed one flop alone, and four of those are the first stages of the
handshake synchronizers.

The twelve asynchronously cleared flops of the six reset synchronizers
stay out of the chains. They have an asynchronous reset, which no ASAP7
scan flop has, and in test mode ``test_mode`` takes the reset past them
straight from its pin, so that the scan test does not need them. The two
plain flops that follow each of them are scan flops like any other.

SDFH has only an inverted output (QN), so each flop inverts the bit that
it passes on. A bit leaves a chain of odd length inverted. The stitch
writes the order of every chain to ``scan_chains.txt`` in the results
folder, which the shift test reads.

``scan_en`` reaches every scan flop (15,618 in r10) and the three clock
gates. The design repair after global placement builds its buffer tree,
since the layout constraints leave ``scan_en`` free.

Shift test
~~~~~~~~~~

``make scan-sim`` shifts a random pattern through every chain of the
final netlist, with ``scan_en`` and ``test_mode`` at 1 and both clocks at
10 ns. The netlist runs from X in the four-state simulator, with models of
the ASAP7 cells made from their Liberty files
(``tests/scan/cell_models.py``) and the clock gate's model written by
hand, since Liberty gives its latch as a state table. For 2L + 32 cycles,
where L is the longest chain, each chain's output is compared after every
edge with the bit that entered L cycles before, inverted where the chain
is odd. The testbench (``tests/scan/scan_shift_tb.sv``) prints a line for
each chain and ends with ``SCAN PASS`` or ``SCAN FAIL``.

``make scan-sim-break`` runs the same test on a copy of the netlist in
which two neighbouring flops of chain 3 swap their scan inputs, which cuts
one flop out of the chain. It passes only if chain 3, and no other chain,
fails. Give ``SCAN_NETLIST=FILE`` to test another netlist of the same
layout, such as one written from the clock tree stage.

Spare cells
-----------

Clusters of spare gates are spread over the rows, so that a later fix can
be made in the metal layers alone. They serve no function until an ECO
takes them, and they are counted apart from the synthesized cells. ``flow/spares.tcl`` adds them at the
end of the hook after global placement (``flow/place_ports.tcl``), and the
repair and detailed placement of the place stage legalize them with the
other cells. Each cluster holds ten cells, side by side in one row:

========= ========================== ======
Kind      Cell                       Number
========= ========================== ======
``inv``   ``INVx2_ASAP7_75t_R``      2
``nand2`` ``NAND2x1_ASAP7_75t_R``    2
``nor2``  ``NOR2x1_ASAP7_75t_R``     2
``ao22``  ``AO22x1_ASAP7_75t_R``     1
``dff``   ``SDFHx1_ASAP7_75t_R``     2
``tielo`` ``TIELOx1_ASAP7_75t_R``    1
========= ========================== ======

ASAP7 has no 2:1 multiplexer, so the AO22 with one of the inverters on its
select serves as one. The cells are RVT, the threshold with the least
leakage. The flops are scan flops, so that a flop taken by an ECO can join
a scan chain in metal and the design stays full scan. Every input of a
cluster, the flops' D, SI, SE and clock pins included, is tied to the
cluster's TIELO, and every output is left unconnected. The flops are
therefore on no clock net and outside the clock tree. They are added after
the stitch and belong to no chain until an ECO stitches them between two
neighbours of a chain. The gates, the tie cell and the tie net are marked
dont_touch, so that the repairs leave them alone. The flops are not, because
the tree builder stops on a dont_touch flop even with its clock pin tied.

The clusters stand on a grid over the core, so that every point of the
rows lies within 40 um of a cluster once placed. Legalization moves the
cells by up to about 2 um, so the script aims at 38 um. It starts from the
pitch at which the centres of a square grid lie within 38 um of every
point (53.7 um) and moves each grid point to the nearest place in a row
outside the soft blockages. It then samples the rows every 2 um, and while
any point lies more than 38 um from every cluster, it adds a column or a
line of clusters in the coarser direction. On the three-lane core of
265.68 x 192.24 um (run r13) this gives:

========================= ============================================
Item                      Value
========================= ============================================
clusters                  20, in 5 columns and 4 lines
cells                     200 (180 spares and 20 tie cells)
columns, x                26.2, 86.1, 132.5, 178.9 and 238.7 um
lines, y                  25.9, 74.0, 122.0 and 170.1 um
farthest row point        37.8 um from the nearest cluster
========================= ============================================

The positions are the clusters' lower left corners before legalization. The second and fourth columns
would fall on the bank columns, so they move to the rows beside them, at
the edges of the lanes. The spares are counted apart from the synthesized
cells. The script prints their number, and writes each cluster and its
place to ``spares.txt`` in the reports folder. The synthesized cell count
comes from the synthesized netlist, which has no spares, while the placed
cells that sign-off's placement check counts include them.

Every spare is named ``spare_LINE_COLUMN_KIND_N``, such as
``spare_2_3_nand2_1``. The tie cell of a cluster is
``spare_LINE_COLUMN_tielo`` and its net ``spare_LINE_COLUMN_tie``. For a
metal-only change you work on the final database:

1. Find the cluster nearest the change with ``get_cells spare_*`` and the
   cells' locations.
2. Start incremental routing with ``global_route -start_incremental``.
3. Clear dont_touch on the spares you take and on their tie net
   (``setDoNotTouch 0``), since the database refuses to connect or
   disconnect a pin of a dont_touch cell or net.
4. Move the spares' inputs from the tie net to the signal nets, and
   connect their outputs, taking the old driver off any net that a spare
   now drives (``disconnect`` and ``connect`` on the pins).
5. Destroy the wire of every net whose pins changed
   (``odb::dbWire_destroy [$net getWire]``).
6. Finish with ``global_route -end_incremental`` and ``detailed_route``.

The cells stay where they are, so run no detailed placement. Save the
result as the fill-stage database of a new variant, and run the final
stage there for its extraction, timing and GDS.

Sign-off needs no entry for the spares. On a build of commit 61ec870 with
the spares, from placement to the final stage, the placement, structure,
electrical, constrained, grid, routing, power, equiv, slack, clocks and
crossings checks passed (setup +34.6 ps at SS, hold +7.5 ps at FF, and
0.22 uW of leakage in the spares). Its gate-level runs failed from the
third random start, because the testbench armed its ring reset checks
before the ring reset synchronizer's plain flops had taken the reset. The
testbench now arms them two ring clock edges into the reset.

Releases and the frozen outline
-------------------------------

Release 1.1 was made as a metal-only ECO on the release 1.0 database, on 18
of the spare cells, and its scripts, patch and sign-off configuration are
in commit 76ed5c5, whose ``make signoff`` rebuilds both releases. From
release 1.2 on, release 1.1's change is part of the RTL and every layer is
built anew, so the ECO stage has left the tree.

Release 1.2 must drop into release 1.1's place, so its die, core rows and
pins are release 1.1's. The outline and pin scripts make them unchanged,
and sign-off holds them to a DEF of release 1.1's die, rows and pins,
``signoff/release_1_1_start.def``. ``scripts/start_def.py`` wrote it from
the final DEF of run v11 (``[frozen]`` with ports, pins, pin order and
outline kept). The start utilization of release 1.2's smaller gated
netlist in that die was 46.4%, against the 48% from which release 1.0
derived the die.

Release 1.3 is the 1.2 GHz grade of release 1.2 in the same die, rows and
pins, which sign-off holds to the same DEF. Its layout changes are these,
each from a run record:

- Floorplan and pins are unchanged. Every path that release 1.2 failed at
  833 ps lay inside one unit, with 0 to 2% of its delay in wire and at most
  16 ps of skew (run a01r, ``runs/a01_speed_analysis.rst``), so no SRAM,
  pin or unit had to move. The paths between the banks and the lanes kept
  at least 34 ps once placed for 833 ps (run a01p).
- Synthesis works to a late derate 5% above the layout's
  (``constraints/corvo_bfw_synth.sdc``). Without it synthesis built ripple
  adders where its estimate left room, and placement missed by 77 ps
  (run i2, ``runs/i01_integration.rst``).
- Every setup repair leaves 20 ps of margin (``FLOW_SETUP_MARGIN``), since
  routing and the hold buffers took 38 ps from the worst path between
  placement and routing (run i3).
- The clock tree is built of BUFx16f, and the SRAM clock hook places each
  SRAM's feed nearer its aim (see Clocks).
- The threshold recovery after routing stays. It moves about 12,000 cells
  with more than 40 ps of setup to spare to RVT.
- The start utilization of the larger netlist in the frozen die is 49.7%,
  and the floorplan check allows two points over 48%.

Release 1.4 is a derivative with an outline of its own, derived at 48%
from its frozen netlist (specification, "Area recovery" and "RTL freeze").
Its pins keep release 1.1's names, edges, order and layers at places scaled
to the new die (see Pins), and sign-off holds die, rows, pins and pin order
to ``signoff/release_1_4_start.def``, which ``scripts/start_def.py`` wrote
from the floorplan of the freeze. The floorplan check compares the pin names,
edges and order with release 1.1's DEF, and allows the start utilization
one point over 48% again. Release 1.3's allowance of two points belonged to
its netlist in release 1.1's die, and stays with its commit. Release 1.4
keeps release 1.3's layout settings but these:

- Synthesis reads the functional SDC at 1.0 GHz, without release 1.3's
  synthesis derate, and builds at high effort (``tools/synth.tcl``).
- The east bank columns stand at the core's east edge (see Floorplan).
- The grid adds straps at the rail ends (see Power grid).
- The spare clusters need not reach rows under a soft blockage, since the
  east columns at the edge leave rows between their banks more than 40 um
  from any row that may take a cluster.

Release 1.5 is the four-lane grade: release 1.4's RTL with ``LANES = 4``,
in an outline derived again at 48% from its own netlist, and sign-off holds
die, rows, pins and pin order to ``signoff/release_1_5_start.def``, which
``scripts/start_def.py`` wrote from the floorplan of its freeze (run q1).
Every layout setting is release 1.4's. The floorplan scales with the core,
the grid adds eight rail-end straps where release 1.4's added six, and the
SRAM clock hook, unchanged, leaves every SRAM's advance between 25 and 87
ps (``runs/l02_four_lane_layout.rst``). Release 1.4 is rebuilt, layout
and sign-off, from its commit a8ec058 with its own start DEF. Its RTL is
also what the head builds with ``LANES = 3``, which ``make
equiv-units-three`` proves unit by unit and for the whole top (see below).

``make equiv-release`` proves the final netlist equal to release 1.1's
function. It synthesizes release 1.1's RTL from commit a4be4ee, which folded
the broadcast change into the source, without the gates that synthesis adds,
and synthesizes the SRAM simulation models to gates as well. The equivalence
checker then compares the final netlist with that netlist, both with the
SRAMs as gates, register by register and each clock gate as the enable of
the registers behind it, with ``scan_en`` held at 0 and the scan outputs
left out. The SRAM words are registers there, so an SRAM clock gate is
proved as the enable of every word. A clone without that commit cannot run
the check, and it fails.

``make equiv-units`` proves, unit by unit, that every unit that release
1.6 leaves alone is equal to release 1.5 (commit 6300a61) at four lanes.
Each unit in both releases' file lists is synthesized as top from that
commit and from the working tree, both without the gates that synthesis
adds and both with the package's ``LANES`` line set to ``UNITS_LANES`` (4 by
default), and the equivalence checker compares the two netlists register by
register. ``EQUIV_UNITS_CHANGED`` lists the six units that release 1.6
changes (the top, the front end, the receiver, the MAC array, the eigen
sequencer and the normalizer), which the bench covers instead. ``make
equiv-units-three`` runs the same check at three lanes.

A unit listed in ``EQUIV_UNITS_CHANGED`` is a black box inside the units
that hold it and is compared at its pins, so the MAC array, for example, can
be proved around its lanes while a lane is under change. A unit whose ports
change in its own branch therefore fails its parent's check as well. The
SRAM wrappers and the units that hold them take the SRAMs as the gates of
their simulation models. Parameters take their default values, so a unit
such as corvo_change_gate is proved at its default width only.

Each unit prints one line, ``EQUIVALENT``, ``NOT EQUIVALENT`` or ``NO
ANSWER``, with the seconds spent on its two syntheses and its check. The
target fails unless every listed unit is equivalent, and a unit whose
synthesis or check stopped counts as no answer. Two units run at a time,
on one thread each. You can check a few units, or move a unit out of the
changed list once its branch has landed::

    make equiv-units EQUIV_UNITS="corvo_vector_loader corvo_mac_array"
    make equiv-units EQUIV_UNITS_CHANGED="corvo_mac_lane corvo_normalizer corvo_dot_unit"

Results and logs go to ``build/flow/equiv_units_LN/UNIT`` (``N`` is the lane
count), and every run starts them afresh. The sign-off fault
``loader_half_reset`` gives the vector loader's buffer half a reset value of
1, and the check must then print ``corvo_vector_loader NOT EQUIVALENT``.
Release 1.3's fault on the weight FIFO's read pointer went with that
pointer.

Clocks
------

The clock tree is built by the ``cts`` target. Its root is the ``clk``
pin at the middle of the north edge. Clock wires are estimated on M5, and
the tree is built of BUFx12, as in release 1.2 (a tree of BUFx6f, BUFx8
and BUFx12 had less skew but drew no less power, trials g4 and g5).
Release 1.3 built it of BUFx16f: at 833 ps, with the SRAM taps hung lower
in the tree, a BUFx12 tree reached 41.4 ps of skew at SS (run i6) and a
BUFx16f tree 23.8 ps, with 41 ps less latency (run i8). In release 1.4's
smaller die a BUFx12 tree has 31 ps of skew at SS and draws 0.73 mW less
on the workload than a BUFx16f tree (runs f3 and f2). The tree builder would otherwise spend skew on timing,
so its skew is bounded to 20 ps (``-max_skew``). A bound of 12 ps changed
nothing: the builder reported 22.5 ps for its tree and about as much again
for routing (run i7).

Release 1.2 has 566 clock gates (plan, "Power"): the 543 that synthesis
puts in front of holding banks, the three unit gates, ten SRAM gates and ten
change gates. Global placement places each gate by its connections, which
are mostly the registers that it drives and the logic of its enable. The
tree builder takes every gate's clock pin as a sink of the tree above it,
builds a tree behind each gate for its registers, and balances the gated
branches against the free ones within the same 20 ps bound. The clock
report below measures the result over every register, gated or not.

The SRAMs' gates are taken off ``clk`` before the tree is built, since the
tree builder would give the SRAMs a tree of their own, far ahead of their
registers. Afterwards each SRAM's gate is hung on the register tree about
40 ps ahead of its bank-side registers (the flops within two cells of its
read data). The advance buys hold margin into the SRAM (50 ps at every
corner) and gives the read path 40 ps more, while the address and write
paths into the SRAM lose as much setup. The advance is read at the FF
corner, where the hold is tightest. The SRAM's feed and the register tree
slow down together, so the advance grows with the latency, by 1.4 to 1.7
times at SS.

Each SRAM is fed by a tap, its gate and a buffer of its own. The tap stands
3 um from the driver of the tree net that it hangs on, the gate beside it,
and the buffer 4 um outside the SRAM's pin edge, where it drives the 25 fF
clock pin. The tree net therefore sees one buffer input close to its
driver, and neither the long wire to the SRAM nor its pin. A gate beside
the SRAM, driving its pin itself, left 65 to 120 ps of slew there, and one
beside the buffer left 96 ps at its own clock pin (trials g1 and g2).

The hook tries each tree net above the registers' commonest leaf, through
buffers and over any gates in front of those registers, and every tree
net driven within 60 um of the SRAM's clock pin that is early enough for
the aim. It tries each net with a BUFx6f or BUFx12 tap, an ICGx2 or ICGx4
gate and a BUFx4, BUFx6f or BUFx8 at the pin, and keeps the choice whose
advance comes nearest 40 ps among those that leave at most 45 ps of slew
at the SRAM's clock pin at SS and an advance of at most 55 ps at FF.
Routing adds up to 31 ps at FF to the advance of a feed that hangs at the
top of the tree, and the advance at SS is about 1.5 times that at FF. In
release 1.4's first layout (run s1) the estimate buffer's feed, estimated
at 58.8 ps, came out 122.7 ps ahead at SS; with the bound it hangs on a
lower net and comes out 90.5 ps ahead (run f5). Each SRAM tap already on a net counts 10 ps
against that net, because every tap lengthens the net's routed wire and
delays the registers below it.

The net from the gate to the SRAM's buffer comes from the netlist as a
signal net, and the hook marks it as a clock net. The placement estimate
then gives it the clock wire RC, as it gives the rest of the tree. In
release 1.2 it was still a signal net, and the estimate made a 170 um run
68 ps long where the routed wire takes 20 ps. The hook hung nine of the ten
SRAMs on the top three tree nets, with 100 to 180 um of wire to each. On
the 833 ps layout they came out 17 to 60 ps earlier than the hook had
estimated, and the three versions of the hook gave these advances:

=================================== ============= ============= =============
Hook                                FF            TT            SS
=================================== ============= ============= =============
release 1.2 (gate net as a signal)  48 to 102 ps  56 to 126 ps  71 to 167 ps
gate net as a clock                 24 to 70 ps   29 to 81 ps   34 to 100 ps
and the tree nets near each SRAM    36 to 71 ps   41 to 82 ps   52 to 100 ps
the same, BUFx16f tree (run i8)     36 to 72 ps   37 to 81 ps   39 to 95 ps
release 1.4, BUFx12 tree (run s1)   30 to 81 ps   35 to 96 ps   45 to 123 ps
and at most 55 ps estimated (f5)    31 to 73 ps   36 to 88 ps   46 to 112 ps
release 1.5, the same hook (q1)     25 to 59 ps   27 to 69 ps   30 to 87 ps
=================================== ============= ============= =============

Eight SRAMs come within 9 ps of the aim at FF. Bank 3 has no tree net
near its pin that is early enough, and the estimate buffer keeps a 152 um
feed, so they stay at 71 and 60 ps at FF. Note that the taps now hang
below the top of the tree, where the wire that each one adds delays only
part of the registers. On the same BUFx12 layout the register skew at SS
grew from 40 to 53 ps, although the placement estimate sees less than 1 ps
of it. The BUFx16f tree of release 1.3 has 23.8 ps of skew at SS with the
same hook (run i8).

After the SRAMs are hung, ``clock_tree_built`` is set and the SDC is read
again, so that the port budgets count from the tree's mean clock arrival,
and setup and hold are repaired with a hold margin of 5 ps.

Clock report
~~~~~~~~~~~~

``flow/clock_report.tcl`` writes the clock arrival, early and late, and
the slew at every register, clock gate and SRAM clock pin, one corner a
session, as sign-off reads them. ``scripts/clock_report.py`` sums them up
for each clock and corner and fails on any of these:

=================================== ===================================
Figure                              Limit
=================================== ===================================
skew over the registers (late       40 ps, every corner
arrival, largest less smallest)
latency at a register               450 ps, every corner
slew at any clock pin               60 ps at TT, as sign-off judges it
SRAM clock ahead of the mean        0 to 120 ps, every corner
register clock
=================================== ===================================

The limit on the SRAM advance is set for SS, where the advance is
largest. The aim of 40 ps at FF grows to 56 to 68 ps there, and the hook lands up to about 30 ps past its aim at FF (bank 3),
which is up to 100 ps at SS. At 833 ps an advance of 120 ps leaves the
address and write paths into the SRAMs 628 ps at SS, after the 30 ps of
setup uncertainty and the SRAM's setup of 55 ps (50 ps and its 10%
derate), and at 1.0 GHz 795 ps. The read paths out of the SRAMs gain
what these lose.

The final stage writes both (``6_final_clock.tsv`` and
``6_final_clock.txt`` in the reports folder) on the extracted parasitics,
and a failure of the report stops the ``final`` target. Up to release 1.4's
run s1 the report's status was lost in a pipe, and that run's layout passed
the flow with an SRAM 122.7 ps ahead.
Below the summary the report lists every SRAM with the tree net that its
feed hangs on, the feed's cells from tap to pin, their routed wire length
and the SRAM's advance at each corner.
``tests/test_clock_report.py`` runs the report on a small table and on
four broken copies of it (a late register, a slow clock pin, a late SRAM
and an SRAM too far ahead), each of which must fail. It also checks the
SRAM table and that the SRAM advance limit in this guide is the script's.

Routing
-------

Signal nets are routed on M2 to M7, with M1 for pin access only, and
clock nets on M4 to M7. The supply stays on the M1 and M2 rails and the
M8 and M9 straps, so that no signal wire comes above M7.

The global router counts the supply stacks as blockage. Over the SRAMs
the stacks block about a fifth of the M6 tracks, and under each M9 strap
a stack goes down to every rail, which leaves the horizontal wires in the
rows a fence to pass every 5.4 um. On top of that, the router holds back
a share of each layer for the detailed router. ``flow/grt_before.tcl``
sets that share to a tenth on M2, M3, M5 and M7 and to none on M4 and M6,
the horizontal layers, which reach no cell pin, in place of the
platform's quarter. With the quarter, the
wires across the east bank columns overflowed (run r09). The soft
blockage between the banks of each side (see Floorplan) keeps the global
placer out of the band where the last overflow was.

After global routing, design and timing are repaired once more on the
global routes' parasitics, with the same 5 ps hold margin, and the
changed nets are routed again. The detailed router runs until no
violation is left. ``check_antennas`` must find nothing, although ASAP7
has no antenna rules. The filler and decap cells of all three thresholds
close the rows.

Final results
-------------

The ``final`` target fills the rows, recovers threshold, extracts the
parasitics, writes the final database, DEF and netlist, and merges the
GDS.

Threshold recovery (``flow/vt_recover.tcl``) runs on the filled database.
It extracts the routed wires, reads them back from a SPEF file and times the
functional mode at SS, as sign-off does. Timed on the extraction held in
memory, the same wires read 52 ps more setup and 45 ps less hold, so the
file is read back. Every LVT and SLVT logic cell off the clock network is
then a candidate for its RVT twin, which has the same footprint and pins,
so no wire moves. Cells go over in rounds, those with more than 150, 80, 40
and 20 ps of setup slack at their outputs, and each cell whose own slack
then falls under 15 ps goes back, until the worst setup slack is no lower
than 15 ps, or than it was where it was lower. A slower data cell only adds
hold margin, and clock buffers and gates keep their threshold, so hold is
not traded. Leakage is small at these corners, so the stage saves little. Before the drop analysis of the
final report, ``flow/final_before.tcl`` gives M8 and M9 the extraction
rules' resistance, which the platform leaves at zero.

========================= ==================================================
File (results folder)     Contents
========================= ==================================================
``6_final.def``           the routed layout, written from the database
                          after the routing obstructions are removed; the
                          sign-off reads this DEF
``6_final.gds``           the DEF merged with the cell layouts by KLayout;
                          the SRAMs have no layout and stay empty
``6_final.v``             the final netlist, without taps and fillers
``6_final.spef``          the extracted parasitics
``scan_chains.txt``       the order of every scan chain
========================= ==================================================

The GDS is merged by the stock flow's KLayout script with the technology
file that the flow writes for the results folder, so that the LEF paths
in it count from the DEF's own folder. A DEF streamed from another folder
would lose its vias with only a warning.

The picture shows the routed layout of release 1.6 (run s7), with the
supply hidden (``make layout-image-routed``).

.. image:: layout.png

The final stage also writes the routed timing of each mode and corner
(``6_final_timing_func_WC.txt`` and the like, one corner a session, on
the extracted parasitics, with the SDC of that mode) and the clock
report. ``scripts/check_floorplan.py --final`` then holds the routed DEF
to the floorplan checks and to these:

- at most 25% of the logic cells SLVT,
- cells, taps and SRAMs within 60% of the core,
- all 17 scan chains traced from ``scan_in`` to ``scan_out``, through any
  buffers and inverters that the repairs put on them.

``tests/test_check_floorplan.py`` adds a stitched layout, a copy with one
chain cut and one with too many SLVT cells to its cases.

Hand-off views
--------------

``make views`` writes the views that a top level needs into
``build/views``. Every view is taken from the final stage's database
(``6_final.odb``) and its extraction. Like every flow target, it makes a
layout stage again only where that stage's inputs changed.

=========================== ==================================================
File (``build/views``)      Contents
=========================== ==================================================
``corvo_bfw.gds``           the final stage's merged GDS, copied
``corvo_bfw.lef``           the abstract: die outline, signal pins with their
                            layer and shape on the die edge, M1 to M8
                            obstructed over the whole die, and ``VDD`` and
                            ``VSS`` as their M9 straps
``corvo_bfw_ss.lib``,       timing models of the func mode at SS, TT and FF
``corvo_bfw_tt.lib``,
``corvo_bfw_ff.lib``
``corvo_bfw.v``             the functional netlist, without fill, tap and
                            decap cells
``corvo_bfw_physical.v``    the netlist with every cell and the supply
                            connections
``corvo_bfw.spef``          the final stage's extracted parasitics
``corvo_bfw_func.sdc``,     the constraints of each mode as the timer read
``corvo_bfw_shift.sdc``     them at SS, with the budgets' reference pins
                            resolved
=========================== ==================================================

The abstract and the three models are also committed in ``views/``, and
sign-off's ``rebuilt`` check holds them equal to a fresh ``make views``.
After a new layout, run ``make views``, copy those four files into
``views/`` and commit them with the layout's changes.

Asked to block whole layers, the abstract writer obstructs every layer
that the layout uses over the whole die, M9 and the implant layers
included, which would bury the supply pins. ``flow/views_lef.tcl`` keeps the obstructions of M1 to M8 only, marks
``clk`` and ``ring_clk`` as clock pins, and stops if a signal pin lies off
the die edge or a supply pin shape off M9.

Timing models
~~~~~~~~~~~~~

``flow/views_model.tcl`` writes each model in a session of its own, with
only that corner's cell libraries loaded, since a session with several
corners would give the fast model the slow clock-to-output times. The
SRAMs have their typical view at every corner.

======== ==================== ========================== ==============
Model    Library name         Cell libraries             Constraints
======== ==================== ========================== ==============
SS       ``corvo_bfw_ss``     SS, 0.63 V, 100 C          func
TT       ``corvo_bfw_tt``     TT, 0.70 V, 25 C           func
FF       ``corvo_bfw_ff``     FF, 0.77 V, 0 C            func
======== ==================== ========================== ==============

The models are written from a copy of the func SDC without its
``set_driving_cell`` line (``build/views/work/corvo_bfw_func_model.sdc``),
because the model writer would count the clock pin's driving cell into
every arc. The copy keeps the uncertainty and the derates. The writer puts
the derates into the setup and hold arcs but leaves them out of the
clock-to-output and combinational arcs, so that the late clock-to-output
times came out 5% short and the early ones 5% long (32 and 25 ps at SS).
The script therefore scales the delay tables of those arcs by the SDC's
late factor (1.05), and those of the early groups, which carry an
``sdf_cond``, by its early factor (0.95). It stops if cells and nets have
different factors.

Note that the models do not carry the func SDC's 1 ns bound on the reset
pins, which ignores the clock latency. They give ``rst_n`` and
``ring_rst_n`` setup arcs to both clocks instead, counted from the clock at
the pin, and no hold arcs. ``scan_en`` and ``test_mode`` have no arcs,
since the func mode holds them at 0.

Model check
~~~~~~~~~~~

``make check-views`` holds each model to the flat layout. It places the
block, from its abstract and model, alone in a wrapper netlist, and times
the wrapper and the routed design with its SPEF in the same timer at the
same corner. Both get the same constraints: the two clocks at their pins,
propagated and without uncertainty, zero input and output delays on
their ports, 5 fF on every output, ``scan_en`` and ``test_mode`` at 0,
the resets as inputs of both clocks and the paths between the clocks cut.
The flat design also gets the func SDC's derates, which the model holds.

For every port the check compares the setup and hold time of an input,
the late and early clock-to-output time of an output, and for each reset
the setup time in each clock's domain. It prints one line for each port
group (resets, test, sounding, weight, ring and scan ports) at each
corner, and fails on a difference of more than 2 ps, on an arc that one
side has and the other lacks, and on a missing report. The check reads
the views as they stand, so run ``make views`` before it. To check models
in another folder, give ``VIEWS_CHECK_LIBS=DIR``.

The tolerance of 2 ps covers the model's table interpolation. The output
tables are read at the 5 fF load, between their load points of 2.88 and
5.76 fF, and the inputs at zero slew, which is a table point. On the
three-lane layout of run r13 (flow timing +24.7 ps setup at SS, +8.4 ps
hold at FF), the models agreed with the flat design as follows:

====== ===================== =========================================
Corner Largest difference    Port and time
====== ===================== =========================================
SS     0.65 ps               ``weight_tdata[36]``, clock-to-output (min)
TT     0.34 ps               ``weight_tdata[46]``, clock-to-output (min)
FF     0.32 ps               ``weight_tdata[53]``, clock-to-output
====== ===================== =========================================

On the four-lane layout of run r11, before the derate scaling, the check
failed the sounding, weight, ring and scan groups at every corner on their
clock-to-output times, by up to 32 ps at SS. ``scripts/break_model.py`` drops the
setup arc of ``weight_tready`` from the SS model, and the check then fails
with ``weight_tready setup arc missing in the model``. Sign-off's
``faults`` check plants that in a copy of the build.

The platform's extraction rules hold one corner, so one SPEF serves all
three models, and ``make views`` stops if the rules ever hold more. The
views keep the final stage's own file, which the flow's timing reports
and the models read. A fresh extraction of ``6_final.odb`` in a session
of its own reduced a few nets differently (1,165 of its lines differ).

Constraints
-----------

Both modes are in ps and fF, and both clocks carry 30 ps of setup and
8 ps of hold uncertainty. Every input is driven by ``BUFx2_ASAP7_75t_R``
and every output loads 5 fF. Cell and net delays are derated by 5% early
and late, and the SRAMs, which have a typical view only, by 10%.

==================== ================================= =================================
Item                 func                              shift
==================== ================================= =================================
``clk``              1.0 ns                            10 ns
``ring_clk``         10 ns                             10 ns
``scan_en``          0                                 1
``test_mode``        0                                 1
sounding ports       400 ps in and out, on ``clk``     4.5 ns, on ``clk``
weight ports         500 ps in and out, on ``clk``     4.5 ns, on ``clk``
ring ports           4.5 ns, on ``ring_clk``           4.5 ns, on ``ring_clk``
``scan_in[15:0]``,   500 ps, on ``clk``                4.5 ns, on ``clk``
``scan_out[15:0]``
``scan_in[16]``,     4.5 ns, on ``ring_clk``           4.5 ns, on ``ring_clk``
``scan_out[16]``
resets               1 ns bound, no hold               1 ns bound, no hold
clock crossings      1 ns bound each way, no hold      1 ns bound each way, no hold
==================== ================================= =================================

Port budgets count from the mean clock arrival at the registers through
``at_mean_arrival``, which gives ``-clock`` alone before the tree. Every
port delay has a ``-min`` of 0. The crossing bounds use
``set_max_delay -ignore_clock_latency``, and each exception carries its
reason in the SDC.

The layout stages read ``constraints/corvo_bfw_layout.sdc``, which is the
func constraints with ``scan_en`` left free. The path from each flop's QN
to the next flop's SI is then timed beside the functional paths at 1 GHz,
and the hold repair after the clock tree and at global routing covers the
shift mode too. Synthesis and sign-off read the func and shift files
themselves.

Running the flow
----------------

You run every stage from the project root. The make targets come from
``flow/flow.mk``, which the top Makefile includes together with
``tools/tools.mk``:

======================= ==========================================================
Target                  Does
======================= ==========================================================
``synth``               synthesis at SS, netlist ``1_synth.v``
``floorplan``           outline, SRAMs, taps, pins, power grid and scan flops
``place``               global placement, repair, detailed placement, setup
                        repair, and the placed timing report at SS
``cts``                 clock tree, SRAM clocks, repair, and the timing report
``route``               global routing with repair, detailed routing and filler
                        cells
``final``               fill, threshold recovery, extraction, the final DEF,
                        netlist and GDS, timing in each mode and corner, and
                        the clock report
``gds``                 the GDS alone, merged by KLayout
``layout``              every stage from synthesis to the GDS, each one only
                        where its inputs changed
``scan-sim``            the scan shift test on the final netlist
``scan-sim-break``      the shift test on a netlist with a broken chain, which
                        must fail
``layout-image-routed`` a picture of the routed layout
``flow-ci``             global placement, then the layout checks below
``equiv``               proves the synthesized netlist equal to the RTL
``equiv-place``         proves the placed netlist equal to the synthesized one,
                        with ``scan_en`` held at 0
``equiv-release``       proves the final netlist equal to release 1.1's
                        synthesized RTL, SRAMs as gates
``equiv-units``         proves each unit that keeps its registers equal to
                        release 1.2's, unit by unit
``layout-image``        a picture of the placed layout
``flow-snapshot``       freezes the working tree's RTL in ``build/flow/source``
``flow-clean``          removes every result
======================= ==========================================================

Results, reports and logs go to ``build/flow/results``, ``reports`` and
``logs`` under ``asap7/corvo_bfw/base``. Each stage saves its database and
a DEF of it. A stage starts again only when the content of its inputs has
changed: ``build/flow/stamps/base`` holds the hashes of each stage's
inputs, and a stamp's date moves only when its hashes do. Rerunning the floorplan
with unchanged scripts and netlist therefore leaves placement alone.

While others edit the RTL, run ``make flow-snapshot`` first and then the
stages with ``FLOW_SOURCE=build/flow/source``, so that the run keeps one
version of the sources. The snapshot copies the working tree, or with
``FLOW_COMMIT=REV`` that commit's RTL, and prints the commit and a hash
of the sources for the run record.

A trial goes into a variant of its own: ``FLOW_VARIANT=NAME`` gives it
separate results, stamps and stages, and ``FLOW_ORFS_ARGS`` passes it
flow variables, such as a hook, that the settings do not hold yet. The
stamps do not see ``FLOW_ORFS_ARGS``, so start such a variant from a
clean folder.

Global placement puts a buffer on every port but the clocks. The
timing-driven placement may take one off again, so after it
``flow/place_ports.tcl`` buffers any input left without one and marks the
net between each port and its buffer as not to be touched. The later
repairs would otherwise hang logic on the port beside its buffer, which
sign-off refuses (run r10).

After detailed placement the place stage repairs setup
(``flow/place_repair.tcl``) and legalizes again. Hold is repaired after
the clock tree, whose latencies decide it. The picture below shows the
placed cell density over the SRAMs (run r03).

.. image:: flow_place.png

``flow-ci`` fails on any of these:

- a query in the SDC that matches nothing,
- an endpoint that ``check_setup`` finds unconstrained,
- an SRAM that is unplaced, turned other than R0 or MY, off the
  manufacturing grid, outside the core or overlapping another,
- a supply pin without its net, or a supply grid that is not connected.

It then runs ``scripts/check_floorplan.py`` on the placed DEF, which holds
the layout to the floorplan targets:

- a start utilization at most one point over 48%,
- a die aspect from 1.0 to 1.4,
- no row within the SRAM keep-outs and, on a legal placement, no cell,
- ``sounding_*`` pins west, ``weight_*`` east, ring, clock, reset and test
  pins north, with the names, edges and order of release 1.1's signal pins,
- SRAMs in R0 or MY,
- signal pins and wires on M1 to M7, supply straps and rails on M1, M2,
  M8 and M9,
- at least half of the M6 tracks over the inner bank columns free of
  supply metal (a track counts as blocked where supply metal comes within
  48 nm of it),
- 17 scan chains once they are stitched.

``tests/test_check_floorplan.py`` runs the check on a small hand-made
layout and on four broken copies of it (a sounding pin on the north
edge, a bank turned upside down, a scan pin on M8, two north pins in the
wrong order), each of which must fail.
