r10: the reduced RTL from synthesis to GDS
==========================================

r10 is the first layout that reaches the GDS in the flow's own folder
(variant ``base``). It took the RTL of commit ceb1052 with
``make flow-snapshot FLOW_COMMIT=HEAD`` (RTL hash 67d44b66), after the
MAC array, normalizer and vector store were reduced, and ran
``make layout FLOW_SOURCE=build/flow/source``.

Outline
-------

=============================== =============
Figure                          r10
=============================== =============
synthesized cells               87,360
registers                       15,630
cell area                       12,416 um2
core                            268.70 x 194.40 um
die                             273.02 x 198.72 um
die aspect                      1.374
start utilization               48.0%
=============================== =============

The bands of rows below, between and above the banks are now 8.8 um
high, against 15.4 um in r01.

Port buffers
------------

The first pass of r10 failed sign-off's port check (``--only slack,
electrical,clocks``)::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: weight_tready

The placement after ``buffer_ports`` had already taken the buffer off
``weight_tready``: in ``3_3_place_gp.odb`` the port drove an inverter and
an OA21 directly, and the repairs after the tree added a buffer beside
them. ``flow/place_ports.tcl`` now runs after global placement. It
buffered four inputs, ``weight_tready`` and ``test_mode`` among them, and
marked 214 port nets as not to be touched. In the second pass every
signal port meets exactly one cell.

Chain ends
----------

A look at the chain file of the second pass found chain 4 ending on
``u_link.cfg_root[0]``, a flop that captures the configuration word from
the ring clock. The stitch had compared the timer's names of the
crossing flops (``u_link.cfg_root[0]``) with the database's
(``u_link.cfg_root\[0\]``), so that every crossing flop with brackets in
its name was neither paired with its one reader nor kept from the chain
end. With the names compared in the timer's form, the 18 capture flops go
right ahead of their readers, a flop is paired only with a reader on its
own clock, and the chains end on plain flops. The third pass carries
the fix; its chains hold 969 or 970 and 108 flops, as before.

Results
-------

The third pass, with the chain fix, left three edges on M4 one track
over at global routing, below the east banks. The fourth pass holds back
no M4 at global routing (r09) and reran the stages from global routing
on. Its figures:

================================= ============ ============
Figure (flow, extracted)          SS           FF
================================= ============ ============
func setup                        +17.6 ps     +240.2 ps
func hold                         +17.4 ps     +6.1 ps
shift setup                       +759.9 ps    +889.3 ps
shift hold                        +17.4 ps     +6.1 ps
hold into the SRAMs, beyond 50 ps +97.2 ps     +14.3 ps
setup into the SRAMs              +127.7 ps    not read
register clock skew               31.8 ps      25.2 ps
register clock latency            330 to 362   197 to 223
                                  ps           ps
SRAM advance on the mean          35 to 112 ps 21 to 65 ps
register
================================= ============ ============

The flow's figures come from ``6_final_timing_MODE_CORNER.txt`` on the
extracted parasitics, one corner a session. At TT the register clock
skew is 26.7 ps and the slowest register clock pin sees 33.3 ps of slew.
The lane clock gate's clock pin, on an upper tree net, sees 58.1 ps,
under the report's limit of 60 ps, which holds clock gates too.

Global routing ended with no overflow on any layer, before and after its
repairs, and detailed routing with no violation after seven iterations
(10,704, 2,774, 930, 344, 143, 4, 1, 0). ``check_antennas`` found no net
and no pin. The final check (``6_final_check.txt``) passed with all 17
chains traced, the shift test passed on the final netlist, and the
broken copy failed on chain 3 alone.

================================= ============
Figure                            r10
================================= ============
cells at the end (taps, no        101,570
fillers)
cell area at the end              14,138 um2
cells, taps and SRAMs over the    51.3%
core
SLVT share of the logic cells     5.4%
hold buffers                      1,242
================================= ============

Sign-off's own timing (``--only slack,electrical,clocks``, with its own
extraction) on the fourth pass:

====== ====== ============ ============
Mode   Corner Setup        Hold
====== ====== ============ ============
func   SS     +29.0 ps     +17.7 ps
func   TT     +187.3 ps    +9.6 ps
func   FF     +241.8 ps    +6.3 ps
shift  SS     +763.2 ps    +17.7 ps
shift  TT     +847.1 ps    +9.6 ps
shift  FF     +890.7 ps    +6.3 ps
====== ====== ============ ============

No path fails, so the total negative slack is 0 everywhere. The worst
setup path is a MAC lane's multiply stage
(``u_array.g_lane[1].u_lane.b_imag[5]`` to ``save_real[7]``); the worst
hold at FF is a scan input
(``u_front.u_descrambler.g_sample[0].imag_real_quarter[19]/SI``), where
the flow's 5 ps margin ends up. Hold into the SRAMs has 8.6 ps beyond
their own 50 ps at FF (``ce_in`` of bank 3) and 89.7 ps at SS. Slack and
electrical passed, and so did clocks (16 of 16 items). The second pass, which sign-off's
full run s02 judged, had +70.3 ps of setup at SS and the same hold at FF.

=========================== ======== ==============
Stage                       Time     Peak memory
=========================== ======== ==============
synthesis                   0:40     not read
floorplan (four steps)      0:16     0.8 GB
global placement, stitch    1:04     1.5 GB
repair, detailed placement  0:58     1.6 GB
clock tree and its repair   3:17     1.8 GB
global routing and repair   0:24     1.7 GB
detailed routing            0:30     2.4 GB
fillers, extraction, report 0:19     1.5 GB
GDS merge                   0:29     0.9 GB
=========================== ======== ==============

The stages up to the clock tree are those of the third pass, the rest of
the fourth. A whole ``make layout`` takes about 9 minutes on 8 threads.

Not checked: the full sign-off, which the integrator runs, and the
supply drop. The flow's own final report gives 7.4% on VDD and 10.0% on
VSS at SS, with its default activity and the straps' pins as sources; the
sign-off's ir check judges the drop with the workload's power instead.
