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
cells at the end (taps, no      101,837
fillers)
cell area at the end            14,261 um2
cells, taps and SRAMs over the  51.4%
core
SLVT share of the logic cells   7.9%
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
buffered four inputs (``weight_tready``, ``test_mode`` and two more) and
marked 214 port nets as not to be touched. In the second pass every
signal port meets exactly one cell.

Results
-------

The second pass, from synthesis to GDS:

================================= ============ ============
Figure                            SS           FF
================================= ============ ============
func setup, flow                  +66.5 ps     +258.5 ps
func hold, flow                   +19.8 ps     +6.3 ps
shift setup, flow                 +742.7 ps    +882.8 ps
shift hold, flow                  +19.8 ps     +6.3 ps
hold into the SRAMs, flow         +104.9 ps    +25.4 ps
setup into the SRAMs, flow        +205.3 ps    not read
register clock skew               33.1 ps      18.6 ps
register clock latency            300 to 333   181 to 200
                                  ps           ps
SRAM advance on the mean          51 to 123 ps 32 to 68 ps
register
================================= ============ ============

The flow's figures come from ``6_final_timing_MODE_CORNER.txt`` on the
extracted parasitics, one corner a session. At TT the largest clock pin
slew is 31.0 ps and the skew 23.8 ps.

Sign-off's own timing (``--only slack,electrical,clocks``, its own
extraction) on the same DEF:

====== ====== ============ ============
Mode   Corner Setup        Hold
====== ====== ============ ============
func   SS     +70.3 ps     +19.9 ps
func   TT     +199.0 ps    +11.4 ps
func   FF     +257.0 ps    +6.3 ps
shift  SS     +745.4 ps    +19.9 ps
shift  TT     +836.9 ps    +11.4 ps
shift  FF     +883.9 ps    +6.3 ps
====== ====== ============ ============

No path fails, so the total negative slack is 0 everywhere. The worst
hold at FF is a scan input (``u_front.u_descrambler.g_sample[1]
.imag_imag_quarter[50]/SI``), where the flow's 5 ps margin ends up. Hold
into the SRAMs has 22.4 ps beyond the SRAMs' own 50 ps at FF and 95.3 ps
at SS. Slack and electrical passed; the figures above are its ``sta.tsv``.

Global routing ended with no overflow on any layer, before and after its
repairs, and detailed routing with no violation after its sixth
iteration. ``check_antennas`` found no net and no pin. The final check
(``6_final_check.txt``) passed, with all 17 chains traced; the shift test
passed on the final netlist, and the broken copy failed on chain 3
alone.

=========================== ======== ==============
Stage                       Time     Peak memory
=========================== ======== ==============
synthesis                   0:40     not read
floorplan (four steps)      0:16     0.8 GB
global placement, stitch    1:20     1.5 GB
repair, detailed placement  1:06     1.5 GB
clock tree and its repair   2:48     1.8 GB
global routing and repair   0:38     1.7 GB
detailed routing            0:24     2.4 GB
fillers, extraction, report 0:17     1.5 GB
GDS merge                   0:26     0.9 GB
=========================== ======== ==============

The whole ``make layout`` took 8 min 50 s on 8 threads.

Not checked: the full sign-off, which the integrator runs, and the
supply drop. The flow's own final report gives 7.4% on VDD and 10.0% on
VSS at SS, with its default activity and the straps' pins as sources; the
sign-off's ir check judges the drop with the workload's power instead.
