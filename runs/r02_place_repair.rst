r02: setup repair after detailed placement
==========================================

r01 placed the netlist with -75.1 ps of worst setup slack and -911 ps of
total negative slack at SS, against a target of -50 ps. Its misses were
of two kinds: one select net in the normalizer with 111 ps of wire, and
logic cones of 22 to 27 cells that miss by 20 to 36 ps with almost no
wire. The global placer's timing-driven repair had already run, and the
flow stopped after detailed placement without a setup repair of its own.

r02 took the same netlist (RTL hash 8c98d8c3) and floorplan in a separate
variant and added ``flow/place_repair.tcl`` after detailed placement. It
repairs setup only, over every violating endpoint, and legalizes again.
Hold is left to the stage after the clock tree.

========================= ========== ==========
Figure                    r01        r02
========================= ========== ==========
worst setup slack         -75.1 ps   +24.5 ps
total negative slack      -911.4 ps  0.0 ps
worst hold slack (FF)     -4.8 ps    -2.6 ps
instances                 187,043    186,177
movable cell area         25,808 um2 25,253 um2
LVT cells                 40,588     46,064
RVT cells                 132,278    124,899
SLVT cells                14,167     15,204
========================= ========== ==========

The repair found 80 endpoints that missed setup and 26 that missed hold,
inserted 26 hold buffers, and resized 97,095 instances (31,368 up, 20,515
down and 45,212 to another threshold). The tool's own lines are kept with
the other log excerpts in the tools folder.

The repair resized more than half of the cells, mostly by threshold, and
recovered area where paths had slack, so the area fell. It also put 26
hold buffers on paths that the ideal clocks judge, although only setup
was asked for; the clock tree will move those paths anyway.

The worst paths after the repair are logic cones inside the normalizer's
dot units and the Zadoff-Chu generator, 20 to 32 cells each, with under
4 ps of wire. The normalizer's select net no longer appears among them.

The repair step is now part of the place stage in ``flow/config.mk``.
What went unchecked: the shift mode, power after the threshold swaps, and
whether the cones still close once the clock tree adds its skew. The RTL
changes named in r01 stay worth making, since every one of these paths
ends within 35 ps of the clock.
