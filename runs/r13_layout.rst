r13: three-lane layout at the RTL freeze
========================================

The layout of the RTL freeze (commit 8f10628, ``LANES`` = 3) ran from
synthesis to GDS at 8 threads in about 8 minutes. Its views and pictures
were committed with the freeze, and a clean rebuild of that commit gives
the same layout.

The outline comes from the netlist: 11,841 um2 of cells and 12,640 um2 of
SRAMs at 48% give 51,003 um2. Over the bank stack's 181.44 um the die would
be 1.54 times as wide as it is high, so the height follows the aspect
limit, 192.24 um, and the width the area, 265.68 um. The die is 270.00 x
196.56 um (53,071 um2, aspect 1.374), within the die-area goal of
54,255.4 um2.

============================= ================= =================
Figure                        r11 (four lanes)  r13 (three lanes)
============================= ================= =================
synthesized cells             87,679            82,838
core                          268.70 x 194.40   265.68 x 192.24
setup slack, SS (flow)        +29.7 ps          +24.7 ps
hold slack, FF (flow)         +7.9 ps           +8.4 ps
hold buffers at CTS           482               370
global route overflow         0                 0
router violations             0                 0
SLVT cells                    8.7%              8.8%
clock skew, latency (SS)                        30.8 ps, 310 to 340 ps
scan chains                   16 x 970 or 971   16 x 950 or 951,
                              + 116             + 117
spare cells                   none              200 in 20 clusters
============================= ================= =================

The worst setup path at SS runs inside the normalizer, from a dot unit's
control register through a carry-save adder into a pair sum, with 40 ps of
clock skew against it (launch at 302 ps, capture at 262 ps). The worst hold
path at FF is a scan input, as in r11. The floorplan checks pass on the
routed layout::

    check_floorplan: pass die 270.00 x 196.56 um, aspect 1.374
    check_floorplan: pass start utilization 47.9% (48% within one point)
    check_floorplan: pass 7994 of 91211 logic cells SLVT (8.8%, at most 25%)
    check_floorplan: pass cells, taps and SRAMs fill 51.4% of the core (at most 60%)
    check_floorplan: pass 17 scan chains
    check_floorplan: 0 failures

A build of the same RTL with plain flops as spares had +13.9 ps of setup
slack; the spare flops were made scan flops after the design review of the
change (case 25), and the clusters aim at 38 um before legalization (case
27). The model check of the views passed with a largest difference of
0.65 ps against the flat layout.
