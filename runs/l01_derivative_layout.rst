l01: the derivative's own outline, runs f1 to f3
================================================

Release 1.4 derives its outline again from its own netlist, moves the east
bank columns to the core's east edge and scales release 1.1's pins into the
new die (layout guide, "Floorplan", "Pins" and "Power grid"). Each run built
the whole flow with a derived outline (``make final FLOW_VARIANT=fN``, 8
threads, ``FLOW_OUTLINE_ARGS=--derive`` where the outline was not yet
frozen). Slacks are the flow's own reports in ``func``, setup at SS and hold
at FF, with the router's extraction. Power and drop are sign-off's
(``signoff run ... -D variant=fN --only power,ir``, each with its own
``--out``) on the workload at SS.

====== ========================== ======== =================== ====== ===== ====== ========= ========= ======
Run    Netlist and settings       Cells    Die um              Setup  Hold  Skew   Power mW  Clock mW  Drop
                                  um2                          ps     ps    SS ps
====== ========================== ======== =================== ====== ===== ====== ========= ========= ======
f1     release 1.2's RTL with the 10,957.8 266.112 x 192.240   +15.0  +5.4  20.8   67.81     5.95      0.85%
       normalizer change
f2     the frozen RTL             10,194.4 260.496 x 190.080   +12.3  +7.3  24.0   66.20     5.20      1.39%
f3     f2 with a BUFx12 tree      10,194.4 260.496 x 190.080   +12.2  +7.3  31.0   65.49     4.48      n/a
====== ========================== ======== =================== ====== ===== ====== ========= ========= ======

Cells are the synthesized standard cells. Every run routed with no overflow
after global routing and no violation after detailed routing, and passed
the project's floorplan check (start utilization 48.0%, the pin names, edges
and order of release 1.1) and clock report (SRAM clocks 8 to 106 ps ahead in
f2, within the 0 to 120 ps limit). The first try of f1 stopped in global
placement: the spare-cell placer found no grid of clusters that reaches every
row, because the rows between the east banks lie over 60 um from any row
that may take a cluster once the east columns stand at the edge. The soft
blockage between the east banks now runs to the core's edge, and row points
under a soft blockage need no cluster.

Drop at the rail ends
---------------------

The floorplan of f1 and f2 was meant to feed every rail end from a strap of
its net within 1.5 um. Run f2's worst drop was still at such an end, on VSS
beside the sample buffer's keep-out::

    VSS  FILLER_169_367     M1  (22.005, 48.060) um  8.755 mV
    VSS  _082041_ INVxp67   M1  (21.951, 48.060) um  8.755 mV

Along that rail the drop climbs from 2.5 mV at x = 15 um to 8.7 mV at
x = 20 um and stays there to the rail's end at 22.1 um, so the rail carried
its cells' current over 7 um from the VSS stack at 15.12 um. No strap of
the added ones had reached the layout. The grid generator drops a strap
that it finds too near one defined before it, and a 1.6 um strap in the
middle of a 3.8 um gap was too near, so every added strap went, without a
message. The script had also taken the regular straps to start with VDD at
their left edge, where they start with VSS at their centre. A probe on the
floorplan database showed that a strap defined before the regular ones wins,
that at 0.8 um and more it removes the regular straps beside it, and that
at 0.544 um all stand. The script now adds straps of 0.544 um in the middle
of the gaps before it draws the regular ones (commit 4b7ffe5), and the six
that the frozen floorplan needs all appear:

=============== ===== ============= ============== ==============
Rail end (um)   Net   Strap (um)    Nearest before Nearest after
=============== ===== ============= ============== ==============
2.160           VDD   7.020         6.76 um        4.59 um
22.140          VSS   17.820        6.22 um        4.05 um
39.960          VDD   39.420        7.84 um        0.27 um
84.564          VSS   88.020        5.36 um        3.18 um
214.434         VDD   212.220       9.51 um        1.94 um
258.336         VSS   255.420       4.82 um        2.64 um
=============== ===== ============= ============== ==============

The release run gives the drop with these straps.

Clock tree
----------

Release 1.3 built its tree of BUFx16f, which met the 40 ps skew bound at
833 ps where BUFx12 did not. In the derivative's die the BUFx12 tree of f3
has 31.0 ps of skew at SS and the same slack as f2, and draws 0.73 mW less
clock power on the workload. The release builds the tree of BUFx12 again.

What was not checked
--------------------

The runs' figures come from the flow and from sign-off's power and drop
checks alone. DRC, LVS, the frozen check and the rest of sign-off ran only
in the release run.
