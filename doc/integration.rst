Corvo-BFW integration guide
===========================

Corvo-BFW is a hard block of about 78,000 placed cells and ten SRAMs in
ASAP7, with a 1.0 GHz core clock (release 1.6, as releases 1.0 to 1.2,
1.4 and 1.5; 1.2 GHz in release 1.3) and a 100 MHz register ring. The radio
unit's baseband chip places eight instances, one for each polarization and
carrier quarter, and links their register rings into one ring. This guide
gives what you need to place, connect, time, supply and test them. Port
behaviour is in "Corvo-BFW interface", and the layout itself in "Corvo-BFW
layout flow".

Figures that follow from the layout name the run that made them. Release
1.6's are those of run s7 (the sign-off of record in the working tree).
Release 1.5's are those of run v15 (its release run), of run s3 (the
sign-off of record in the working tree) or of its freeze (run q1), whose
layouts are equal. Release 1.6 keeps release 1.5's outline, pins and
straps. Release 1.4's are those of run v14 (its release run) or of its RTL
freeze (run f2, commit ba8a3df), which fixed its outline. Releases 1.0 to 1.3 kept the
outline, pins and straps of the three-lane layout of the first RTL freeze
(run r13, commit 8f10628); their timing, power and drop are release 1.3's
where the run is v13, release 1.2's (commit 67693b2) where it is v12, and
release 1.0's (runs r13, s05 and p02) where it is one of those. The rules
that make them (outline, pin edges, pin order, grid pitch) stay with any
later layout.

Views
-----

``make views`` writes the hand-off views of the routed layout into
``build/views``:

========================== ==================================================
File                       Contents
========================== ==================================================
``corvo_bfw.gds``          layout, merged with the cell layouts; the SRAMs
                           have no layout and are left empty
``corvo_bfw.lef``          abstract: outline, pins, M9 supply straps and the
                           routing obstructions
``corvo_bfw_ss.lib``       timing model, func mode, SS (0.63 V, 100 C)
``corvo_bfw_tt.lib``       timing model, func mode, TT (0.70 V, 25 C)
``corvo_bfw_ff.lib``       timing model, func mode, FF (0.77 V, 0 C)
``corvo_bfw.v``            netlist without physical cells
``corvo_bfw_physical.v``   netlist with taps, fillers and decaps
``corvo_bfw.spef``         parasitics of the routed layout
``corvo_bfw_func.sdc``,    constraints of each mode as the timer read them
``corvo_bfw_shift.sdc``
========================== ==================================================

The kit's extraction rules hold one RC corner, so one SPEF serves every
corner. The models are written from the routed layout and its parasitics
with the block's own constraints, less the driving cells. Their
clock-to-output and combinational arcs carry the block's 5% derate, as
the setup and hold arcs do. ``make check-views`` times the ports of each
model in a wrapper and compares them with the flat layout at each corner.
On the views of release 1.6 (run s7) they agree within 0.78 ps at every
corner (release 1.5: 0.96 ps, release 1.4: 1.27 ps). There
is no model of the shift mode, so time the scan ports at the top against
the budgets under Test below.

Release 1.2 replaces release 1.1 in place. It has release 1.1's function,
pins and outline at lower power: its die, rows and every signal pin's layer,
shape and place are release 1.1's, and its LEF has release 1.1's size and
pins. What you see change is in the Liberty models: the power of each arc
and state, the timing arcs (the clock tree and the logic behind each port
are new), and the leakage. Swap the views and change nothing else. Ring
masters read id 0xC0B2 from both releases and cannot tell them apart
("Corvo-BFW interface", "Register ring"). The views of release 1.1 are
those of commit 76ed5c5 (``views/eco``).

Release 1.3 is the 1.2 GHz grade of release 1.2 and replaces it in the same
way: the same function, id, die, rows, pins and LEF, byte for byte. What
you see change is the core clock, now 833 ps, and the Liberty models:
their timing arcs and their power. Each model's title names the grade
and its clock period, since the ring id cannot tell the grades apart.
Every sounding beat reaches the block's framing one cycle later, so a
slot's weights leave one ``clk`` cycle later than in release 1.2, which
no port protocol sees. Swap the views, set the clock, and change nothing
else. Release 1.2's views are those of commit 67693b2.

Release 1.4 is a smaller derivative at 1.0 GHz and does not drop into the
place of the others. What you see change is the outline (260.496 x 190.080
um against 270.000 x 196.560 um), the place of every pin along its edge
and the M9 supply straps (see Outline, Pins and Supply straps), and the
Liberty models: their timing arcs and their power. What does not change is
the function at every port and register, the pin names, their edges, their
order along each edge and their layers, and the id 0xC0B2, which ring
masters read from releases 1.1 to 1.4 alike. Each model's title names the
grade and the die, so that the views of releases 1.2 and 1.4 can be told
apart. Under backpressure on the weight port the block holds one finished
vector instead of two ("Corvo-BFW interface", "Weight stream"). Release
1.3's views are those of commit c1893f1.

Release 1.5 is the four-lane grade of release 1.4 at 1.0 GHz and does not
drop into release 1.4's place. What you see change is the outline (264.384
x 190.080 um against 260.496 x 190.080 um), the place of every pin along
its edge and the M9 supply straps (see Outline, Pins and Supply straps),
the Liberty models (their timing arcs and their power), the deadline and
the input pacing. The last weight of a slot leaves within 17,418 cycles of
its last sounding beat on the workload, against 23,313 in release 1.4 (the
requirements allow 21,360 at four lanes), and the block holds sounding beats
off less: 4.6% of a slot's cycles at full input rate after an idle block,
against 28.5% ("Corvo-BFW interface", "Sounding stream"). What does not
change is the function at every port and register, the pin names, their
edges, their order along each edge and their layers, and the id 0xC0B2. A
ring master cannot tell releases 1.4 and 1.5 apart by the id or by any
register; only the timing of the weights and of ``sounding_tready`` shows
the grade. Each model's title names the grade and the die, so the views of
the two releases can be told apart. Release 1.4's views are those of commit
a8ec058.

Release 1.6 replaces release 1.5 in place: the same outline, pins, straps
and id. Its Liberty models are new (the layout was redone), and three port
rules are mended ("Corvo-BFW interface"). The second eigenvector of a
single-update matrix (8 PRBs and one symbol) now always leaves flagged
invalid, a slot with no user sends no vector when the next configuration
is committed during it, and the last beat of a slot of up to four groups is
held until the previous slot's eigen passes have ended, so that its
deadline holds. Release 1.5's views are those of commit 6300a61.

Outline
-------

The core is sized so that the synthesized cells and the SRAMs fill 48% of
it. Its width follows from the area and its height from the die's aspect
limit of 1.4, because a core only as high as two stacked SRAM banks
(181.44 um) would make the die too wide. The die adds 2.16 um on every
side, which holds the pins and nothing else.

======================== ========================== ========================== ==========================
Figure                   Release 1.5 (q1, v15)      Release 1.4 (f2, v14)      Releases 1.0 to 1.3 (r13)
======================== ========================== ========================== ==========================
lanes                    4                          3                          3
die                      264.384 x 190.080 um       260.496 x 190.080 um       270.000 x 196.560 um
die area                 50,254 um2                 49,515 um2                 53,071 um2
core                     260.064 x 185.760 um,      256.176 x 185.760 um,      265.680 x 192.240 um,
                         from (2.160, 2.160) um     from (2.160, 2.160) um     from (2.160, 2.160) um
core area                48,309 um2                 47,587 um2                 51,074 um2
die aspect               1.391                      1.370                      1.374
synthesized cells, SRAMs 10,538 + 12,640 um2        10,194 + 12,640 um2        11,841 + 12,640 um2
start utilization        48.0%                      48.0%                      47.9%
placed cells             78,068, spares included    75,530, spares included    91,211 (s05), 84,996 (v12)
======================== ========================== ========================== ==========================

In releases 1.4 and 1.5 the SRAMs stand in four columns of two: the west
columns about a sixth of the core width in from the core's west edge (41.3
um in release 1.5, 40.6 um in release 1.4), with the two 256x64 buffers
behind the west outer column, and the east columns against the core's east
edge, 2.18 um inside it. Up to release 1.3
both column pairs stood 42.12 um in from their core edges. The placed cells count neither taps nor
fillers. The picture in "Corvo-BFW layout flow", Final results, shows the
routed layout.

Pins
----

Every signal pin is a 0.024 x 0.084 um shape on the die edge, on a routing
track of its layer (0.048 um pitch), at least two tracks from the next pin.
The order of the pins along each edge is release 1.1's in every release.
Releases 1.4 and 1.5 take each pin's place from release 1.1's, scaled to
their die (release 1.5 by 0.9792 across and 0.9670 up, release 1.4 by
0.9648 and 0.9670) and moved to the nearest free track in that order; up to
release 1.3 the places were release 1.1's own.

=========== ================================ ===== ===== ====================== ======================
Edge        Ports                            Layer Pins  Span, release 1.4      Span, r13
=========== ================================ ===== ===== ====================== ======================
west        ``sounding_*``                   M4    69    y = 3.468 to 181.308   y = 3.564 to 187.500
east        ``weight_*``                     M4    74    y = 9.948 to 182.268   y = 10.284 to 188.460
north       ``ring_*``, ``ring_clk``,        M5    37    x = 89.388 to 104.316  x = 92.652 to 108.108
            ``ring_rst_n``
north       ``clk``, ``rst_n``               M5    2     x = 126.444, 126.732   x = 131.052, 131.340
north       ``scan_en``, ``test_mode``,      M5    36    x = 136.092 to 223.500 x = 141.036 to 231.660
            ``scan_in``, ``scan_out``
=========== ================================ ===== ===== ====================== ======================

The regions on the north edge are fixed by rule. ``clk`` and ``rst_n`` lie
within 4 um of the middle (``rst_n`` at x = 126.444 and ``clk`` at 126.732
um in release 1.4), the ring ports between a quarter of the width and 6 um
west of the middle, and the test ports between 6 um east of the middle and
90% of the width. Scaled into release 1.4's die, the first test pin lies
5.84 um east of the middle, 0.16 um inside the 6 um that the rule gives
the pin placer. The west and east regions take the whole edge, and the
south edge has no pins. ``signoff/release_1_4_start.def`` holds every pin
of release 1.4 with its layer, shape and place.

Layers and routing over the block
---------------------------------

The block uses every metal layer of the kit:

===== ==============================================================
Layer Use in the block
===== ==============================================================
M1    cell pins and the supply rails
M2    signals and the supply rails
M3    signals
M4    signals, SRAM pins, the west and east pins
M5    signals, the north pins
M6    signals
M7    signals
M8    supply straps over the SRAMs, and a via landing under every M9
      strap at every rail
M9    supply straps across the whole core, which are the supply pins
===== ==============================================================

The abstract blocks M1 to M8 over the whole outline, so nothing of the
top may cross the block below M9. M8 is not free even outside the SRAMs,
because the via stacks from the rails and the SRAM pins up to M9 land on
it under every strap (14,305 stacks in r13). On M9 the block holds its
straps alone, which leave gaps of 3.8 um. Keep M9 over the block for your
supply grid.

The block's cells stay 2.16 um inside the die edge, and that margin holds
the pins alone. Keep room outside the west, east and north edges for the
wires that reach the pins on M4 and M5.

Clocks and timing
-----------------

================== ========== ========= =====================================
Clock              func       shift     Notes
================== ========== ========= =====================================
``clk``            1.0 GHz    100 MHz   core; root at the north pin
                                        (1.2 GHz in release 1.3)
``ring_clk``       100 MHz    100 MHz   asynchronous to ``clk``
================== ========== ========= =====================================

The two clocks need no phase relation. Every crossing between them is
inside the block, through synchronizers and handshakes, and its
constraints bound the wires only. Both clocks must run during a reset,
since every register takes its reset synchronously.

The block was signed off with 30 ps of setup and 8 ps of hold uncertainty
on both clocks, 5% derate on cells and nets and 10% on the SRAMs, a
``BUFx2_ASAP7_75t_R`` driving every input and 5 fF on every output. The
port budgets are counted from the mean arrival of the clock at the
block's registers, not from the clock pin:

==================== ========== ============ =====================================
Ports                Clock      Budget       For the top
==================== ========== ============ =====================================
``sounding_*`` in    ``clk``    400 ps       your path to the pin may take up to
                                             400 ps after the block's register
                                             clock
``sounding_tready``  ``clk``    400 ps       the block drives it within 600 ps
``weight_*`` out     ``clk``    500 ps       the block drives them within 500 ps,
                                             which leaves you 500 ps
``weight_tready``    ``clk``    500 ps       your path may take up to 500 ps
``ring_in_*``        ring_clk   4.5 ns       your path may take up to 4.5 ns
``ring_out_*``       ring_clk   4.5 ns       the block drives them within 5.5 ns
``rst_n``,           none       1 ns         wire from the pin to the
``ring_rst_n``                               synchronizers
==================== ========== ============ =====================================

Every budget has a minimum of 0, so an input may change at the block's
register clock edge. At SS the block's clock tree puts its registers
358 ps after the ``clk`` pin on average, with 32 ps of skew (run s7, as
sign-off measures them; 324 and 31 ps in release 1.5, run s3).
The models carry the block's own setup, hold and clock-to-output times
against the clock pin, so a top timed with them counts that latency
itself. An input on ``clk`` must therefore be held for up to about 0.2 ns
after the ``clk`` pin's edge at SS. Time the interface with the models at
all three corners, or balance your tree so that the registers next to
each instance see the clock at about the same time as the block's own
registers do.

The models of release 1.6 (run s7, whose views the release commit holds)
give these times against the clock pin, the worst of each group of ports,
in ps at a 5 fF load (``scripts/check_views.py table`` on the model reports
of ``make check-views``). ``make check-views`` prints them beside the flat
layout's, and the two agree within 0.78 ps at every corner. Time your top
with the models that you integrate, not with this table:

=================== =============== ============== ============== ==============
Ports               Time            SS             TT             FF
=================== =============== ============== ============== ==============
``sounding_*`` in   setup           157.8          94.4           68.7
                    hold            256.0          200.8          169.1
``sounding_tready`` clock to output 600.5 to 855.1 432.3 to 612.6 336.9 to 475.6
``weight_*`` out    clock to output 483.7 to 693.8 351.2 to 489.0 276.6 to 373.5
``weight_tready``   setup           -22.9          -29.8          -32.2
                    hold            196.4          157.4          134.2
``ring_in_*``       setup           541.0          352.3          249.9
                    hold            31.9           30.5           27.5
``ring_out_*``      clock to output 248.1 to 340.5 173.6 to 229.2 130.9 to 167.1
=================== =============== ============== ============== ==============

Setup and hold are the largest of the group, and each clock-to-output
range runs from the earliest to the latest time of any port in the group,
with propagated clocks, no input transition and 5 fF beyond each output
pin's own capacitance. A hold check at the top must use the earliest time
of a group, not its largest early time. ``sounding_tready``'s latest path
runs from the core reset synchronizer's last stage through its scan bypass
to the port.

The block's own side of each interface meets its budget on the flat layout
of run s7 (sign-off's ``sdc`` and ``slack`` checks, worst setup slack
+21.2 ps at SS and hold slack +7.5 ps at FF over every path), so the models
show at least the room that the budgets give.
Note that the budgets of two linked instances do not add up. One
instance may drive ``ring_out_*`` as late as 5.5 ns by its budget, while
the next counts on ``ring_in_*`` by 4.5 ns. Time the ring links with the
models, which give far shorter times (at most 340.5 ps from ``ring_clk``
to ``ring_out_*`` at SS, run s7's models).

The reset pins carry only a setup arc to their own clock in the models
(``rst_n`` to ``clk``, ``ring_rst_n`` to ``ring_clk``). The scan bypass of
each reset synchronizer is one library cell that the held ``test_mode``
blocks in func mode, so no arc runs from a reset pin to an output (run
r13's views).

Resets and start-up
-------------------

``rst_n`` resets the core on ``clk`` and ``ring_rst_n`` the ring node on
``ring_clk``. Both are asserted asynchronously and take effect on the
second or third edge of their clock, and each domain leaves reset on the
fourth or fifth edge after its pin rises. To start the chip:

1. Run both clocks, and hold ``rst_n`` and ``ring_rst_n`` low for at least
   three edges of each clock. Hold ``scan_en`` and ``test_mode`` low.
2. Release the resets in any order.
3. Wait until ``ring_out_ready`` is high at all eight instances.
4. Write each instance's registers over the ring and write its ``commit``
   register. ``sounding_tready`` rises once the core has copied the first
   committed configuration.

Reset the beamformer's weight input together with ``rst_n``. A core reset
in the middle of a vector stops it part way, and the beamformer would
otherwise take the next vector's beats as the rest of it.

Ring of eight nodes
~~~~~~~~~~~~~~~~~~~

Chain the instances in the ring: ``ring_out_valid`` and ``ring_out_data``
of each instance drive ``ring_in_valid`` and ``ring_in_data`` of the next,
and the last one returns to the ring master. A master reaches the n-th
instance with a hop count of n - 1 and reads the answer at the end of the
chain. Each instance adds one ``ring_clk`` cycle.

The ring has no flow control but ``ring_out_ready``, which is low while an
instance's synchronized ring reset is asserted. Bring the eight
``ring_out_ready`` outputs to the master as one AND. The master must start
no packet until the AND is high, and must drop and resend the whole packet
if the AND falls while the packet is on the ring, since a ring reset at
any instance has cut it. Wait for ``ring_out_ready`` rather than for a
count of cycles after ``ring_rst_n`` rises, because the synchronizers'
latency is not part of the interface. A core reset does not lower
``ring_out_ready``.

Instances of release 1.1 also take a broadcast write, a write header with
done 1 and hop count 63 (section "Register ring" of "Corvo-BFW interface").
One broadcast writes a register at all eight instances, and a broadcast to
``commit`` commits all eight, each core taking the set at its own next slot
boundary. The packet comes back to the master unchanged. An instance of
release 1.0 passes a broadcast and writes nothing, so read the id register of
every instance after start-up (0xC0B1 for release 1.0, 0xC0B2 for release
1.1 and later) and write any 1.0 instance with addressed packets.

Power and supply
----------------

Power is that of the workload run of the testbench (two slots of 64 PRBs,
four symbols and 12 users, back to back, 86.4 us at 1.0 GHz with four
lanes) on the final netlist with its extracted parasitics. Sign-off gives
the SS column (run s7), and the project's power script (``scripts/power_corner.tcl``) gives TT and FF from
the same activity by the same method; run at SS, it gives sign-off's total
to the last digit. Glitches are not counted. The last two columns are
release 1.4 (three lanes, 115.4 us) and release 1.3 at 1.2 GHz:

===================== ========== ========== ========== ============ ============
Figure                SS (s7)    TT (s7)    FF (s7)    SS (v14)     SS (v13)
===================== ========== ========== ========== ============ ============
supply                0.63 V     0.70 V     0.77 V     0.63 V       0.63 V
SRAMs                 43.9 mW    43.9 mW    43.9 mW    41.7 mW      43.8 mW
clock tree            5.1 mW     6.3 mW     8.4 mW     4.5 mW       9.1 mW
registers             10.4 mW    12.8 mW    16.4 mW    9.9 mW       16.9 mW
combinational logic   10.6 mW    12.7 mW    16.6 mW    9.4 mW       12.2 mW
total                 70.0 mW    75.7 mW    85.3 mW    65.4 mW      82.0 mW
of it leakage         2.0 mW     1.4 mW     1.4 mW     1.9 mW       2.2 mW
mean supply current   111 mA     108 mA     111 mA     104 mA       130 mA
===================== ========== ========== ========== ============ ============

The SRAMs have a typical Liberty view only, at every corner, and each
carries the specification's additional 3.5 mW (256x128) or 1.2 mW
(256x64), so their power and every total are estimates. The most power is
drawn at FF, so size the chip's supply for 85.3 mW an instance, 682 mW for
all eight (run s7's layout and activity, ``scripts/power_corner.tcl``).

Supply straps
~~~~~~~~~~~~~

The block is fed on its M9 straps, which are its ``VDD`` and ``VSS`` pins.
They are vertical and run the height of the core (y = 2.151 to 187.929 um
on VDD and 2.120 to 187.960 um on VSS in releases 1.4 to 1.6). The regular straps
are 1.6 um wide on a 10.8 um pitch for each net. Releases 1.5 and 1.6 add four
narrow straps of each net, 0.544 um wide, where a rail ends at an SRAM
keep-out or the core edge ("Corvo-BFW layout flow", Power grid); release
1.4 added three. Your grid must land on every strap.

======= ====== ============================= =============================== =============
Release Net    Regular strap centres, x      Narrow strap centres, x         Straps
               in the die                    in the die
======= ====== ============================= =============================== =============
1.5/1.6 VSS    4.32 + 10.8 k um, k = 0 to 23 17.82, 88.02, 212.22, 255.42 um 28
1.5/1.6 VDD    9.72 + 10.8 k um, k = 0 to 23 7.02, 39.42, 217.62, 260.82 um  28
1.4     VSS    4.32 + 10.8 k um, k = 0 to 23 17.82, 88.02, 255.42 um         27
1.4     VDD    9.72 + 10.8 k um, k = 0 to 23 7.02, 39.42, 212.22 um          27
======= ====== ============================= =============================== =============

The pitch and the offset of the first VSS strap from the core edge
(2.16 um, set by the grid script) stay with any later layout, but the
number of regular straps follows the core width, and the narrow straps
follow the rows' ends. In release 1.4 the last VDD strap, at x = 258.12 um,
reaches 0.58 um past the core, which ends at 258.336 um; in releases 1.5
and 1.6 the core ends at 262.224 um and every strap lies inside it. If you mirror an
instance, the centres mirror with it.

The static drop within the block, from ideal supplies at the M9 straps, is
3.93 mV (0.62%) on VDD and 4.02 mV (0.64%) on VSS at SS, against the
specification's 3% (run s7; release 1.5 0.71% and 0.65%, run t1; release
1.4 0.78% and 0.73%, run s2; 1.15% and
1.40% in release 1.3, run v13, and 0.94% and 1.58% in release 1.2, run
v12). No bump map was given, so the drop from your bumps to the straps is
yours and adds to these. The figures rest on the SRAMs' estimated power.
At SS the straps of one instance carry about 111 mA on each net (70.0 mW
at 0.63 V), about 4.0 mA a strap (run s7).

Test
----

Every flop without an asynchronous reset is a scan flop. The chains are
stitched by location, and each one starts and ends on the north edge:

======== ============== ============================ =================
Chain    Clock          Ports                        Flops (release
                                                     1.5)
======== ============== ============================ =================
0 to 15  ``clk``        ``scan_in[15:0]``,           863 or 864
                        ``scan_out[15:0]``
16       ``ring_clk``   ``scan_in[16]``,             117
                        ``scan_out[16]``
======== ============== ============================ =================

The scan flops have an inverting output, so a chain of odd length gives
its bits out inverted. In release 1.5 these are chains 0, 2, 4, 5, 7, 8,
10, 12, 13, 15 and 16 (release 1.4: chains 7 and 16), and the longest chain
sets 864 shift cycles (845 in release 1.4, 951 in r13). The order of every
chain is in ``scan_chains.txt`` of the layout's results.

In shift, hold ``scan_en`` and ``test_mode`` high, run both clocks at
10 ns, and hold ``rst_n`` and ``ring_rst_n`` high. ``test_mode`` takes the
resets past their synchronizers, so a reset during shift would clear the
chains. ``scan_en`` is the test enable of every clock gate (528 in
releases 1.4 and 1.5), which it
holds open, and it holds every SRAM chip enable and write strobe low, so
the SRAMs keep their contents and are not tested by the chains. The twelve
asynchronously cleared flops of the reset synchronizers are in no chain,
and neither are the 40 spare flops. The scan ports have 4.5 ns budgets in
shift, against 10 ns. In func mode, tie ``scan_en`` and ``test_mode`` low.

Spare cells
-----------

The block carries 200 spare cells in 20 clusters of ten, named
``spare_*`` and spread over the rows so that every point of the rows lies
within about 40 um of a cluster (20 clusters in releases 1.4 and 1.5 as in r13; the
rows between the east banks, under a soft blockage, need none). Each cluster holds two
inverters, two NAND2, two NOR2, an AO22, two scan flops and a tie-low
cell, which ties every input of the cluster. The outputs are left open,
and the flops are on no clock net and in no scan chain. The spares are
part of the block and need nothing from the chip: no pin, no clock, no
supply beyond the straps, and no entry in your constraints. They draw
0.23 uW of leakage at SS (run s05).

A later fix inside the block can take spares and change only the metal
layers. The outline, the pins and the abstract stay as they are, since the
abstract obstructs M1 to M8 over the whole outline, but you will receive
new models, netlists, parasitics and GDS, and must time and verify the
top again with them. How such a fix is made is described in "Corvo-BFW
layout flow", Spare cells.

Estimates and known limits
--------------------------

- From release 1.4 the block holds one finished vector in front of the
  weight port, so a long stall of ``weight_tready`` stops the eigen passes
  sooner than in release 1.2.
- Up to release 1.5, a slot with no user enabled, whose successor's
  configuration is committed while it streams, can send four weight vectors
  that are not due (design review, row 65). Release 1.6 fixes it.
- The SRAMs have typical timing and power views only. Paths through them,
  the SRAM power at every corner, the total power and the IR drop are
  estimates. Their delays carry 10% derate each way in its place, and their
  setup and hold checks 10% more.
- The IR drop is static, with ideal supplies at the M9 straps.
- The GDS holds no SRAM layout, and the kit has no LVS deck or antenna
  rules. Sign-off's DRC judged 108 of the die's 540 windows (run s05).
- The reset pins' path through the synchronizers' scan bypass is listed
  as a crossing and traced by the project's own reset check, not verified
  by sign-off.
- A second eigenvector whose eigenvalue is below 1% of the first is a
  hint only ("Corvo-BFW design specification", Power method).
