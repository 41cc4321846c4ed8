l02: the four-lane grade's layout, runs q1 and t1
=================================================

Release 1.5 builds release 1.4's RTL at four lanes in an outline derived
again at 48% from its own netlist (specification, "RTL freeze"). Its
floorplan is release 1.4's, scaled to the new core: the west columns a
sixth of the core width in, the east columns at the core's east edge, and
5.5 um channels (layout guide, "Floorplan"). Run q1 built the whole flow
with the derived outline (``make final FLOW_VARIANT=q1
FLOW_OUTLINE_ARGS=--derive``, 8 threads, 6.2 minutes). Run t1 built it
again with the outline frozen to the same core, inside ``make signoff`` in
the working tree (commit 0bbc1a9 with the reset trace merged), and its
routed DEF is byte-equal to q1's. Nothing in the floorplan, clock or power
scripts changed for four lanes.

Congestion
----------

The congestion map comes from a probe that loads a run's clock tree
database and routes it globally with the flow's layer adjustments and no
extra rerouting rounds, writing every gcell edge still over capacity. The
probe is a scratch script outside the repository, and its counts after
maze routing are its own; the first-route and rerouting figures are the
runs' own global route logs. The first four-lane layout, run r11 (RTL of commit f5dc5e8,
die 273.024 x 198.720 um, with the east logic band of releases 1.0 to
1.3), was rebuilt from commit 6967ac0 for the comparison; its routed DEF
was not compared with s04's.

====================================== ============ ============ ============
Global route                           r11          f5 (1.4)     q1 (1.5)
====================================== ============ ============ ============
lanes, die (um2)                       4, 54,255    3, 49,515    4, 50,254
first routes over, tracks on edges     19,715 on    3,459 on     18,861 on
                                       4,504        1,708        2,281
over after maze routing, tracks        378          103          90
rounds of rerouting logged             18           3            1
tightest area at the end               121%         114%         107%
share of the die above 100%            1.5%         0.5%         0.1%
====================================== ============ ============ ============

Where the edges left over after maze routing lie, summed over 15 um
squares (tracks over capacity)::

    r11: x 165-225 um, y 0-30 um            301 of 378   under the east inner column
    f5:  x 120-165 um, y 90-105 um           59 of 103   middle of the centre
    q1:  x 75-90 um,   y 90-105 um           26 of 90    east mouth of the west columns'
                                                         middle crossing
    q1:  rest of the centre                  64 of 90    scattered

Four operand and result buses run side by side through the centre, so the
first pattern routes overflow five times as much as at three lanes, but
maze routing resolves them into less than release 1.4 had, and the centre
ends less crowded (107% against 114%). r11 crowded its wires under the east
inner column, which stood 42 um in from the core's edge with the east logic
band beyond it; moving the east columns to the edge (release 1.4) removed
that crossing. No tight area lies at either channel or over the outer
columns, so the channels keep 5.5 um and the columns their places.

Timing
------

========================================== ============ ============ ============
Figure                                     r11 (flow)   q1 (flow)    t1 (sign-off)
========================================== ============ ============ ============
setup, func, SS                            +29.7 ps     +14.8 ps     +21.4 ps
hold, func, FF                             +7.9 ps      +6.0 ps      +6.0 ps
hold, func, SS                             +25.4 ps     +19.6 ps     +19.5 ps
setup, shift, SS                           +696 ps      +763 ps      +764 ps
========================================== ============ ============ ============

The flow's setup figure follows the threshold recovery after routing,
which moves cells with more than 40 ps of setup to RVT, so the worst
endpoints bunch at about +15 ps across many units (IDFT, lanes, normalizer,
receiver, weight transmitter). No path between the banks and the lanes is
among them. The worst path into an SRAM pin, a write-back into bank 2
(``wd_in[6]``), keeps 47.4 ps at SS in q1 (r11: 196 ps, in another
floorplan); the cause of the difference was not traced.

The worst hold path at FF is a scan neighbour pair inside the normalizer's
dot unit, ``shared_high_q[0]`` to ``shared_high_q[10]/SI``, both on the same
leaf of the normalizer's gated clock, with only a clock-to-output delay
between them::

    0.1811 ^ u_normalizer.g_unit[0].u_dot.shared_high_q[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    0.2043 v u_normalizer.g_unit[0].u_dot.shared_high_q[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    0.2091 ^ u_normalizer.g_unit[0].u_dot.shared_high_q[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
             -0.0274  clock reconvergence pessimism
              0.0060  slack (MET)

Release 1.4's worst hold path at FF (+4.4 ps, run s2) was a port path,
``scan_in[0]`` to ``copy_count[0]/SI``: its input delay counts from the
clock of a reference register (``u_store.keep_q[467]`` at 159.4 ps), while
the capture clock arrived at 183.6 ps, and the path held one BUFx4 of hold
repair. Runs f2 and f3 gave +7.3 ps in the flow's own reports. A re-timing
of the three layouts found two causes. The layout change from f3 to f5
(the rail-end straps and the bounded SRAM clock advance both came in
between) left one BUFx4 on ``scan_in[0]`` where f3 had three BUFx2, which
took 18.6 ps from that path and about 2.4 ps from the worst slack under
sign-off's timing. The flow's report against sign-off's on the same layout
accounts for the other 2.1 ps: the two timers pick different reference
registers for the port budget (1.7 ps) and extract the input net at 4.38
and 3.75 fF. Register-to-register paths agree within 0.1 ps between the
two. In release 1.5 the same port path has more than 6 ps and is not among
the worst.

Clock tree
----------

The flow's clock report on q1 and t1 (``6_final_clock.txt``), with every
SRAM's clock advance, the lead of its clock pin over the mean register
clock, in ps, beside release 1.4's (run f5, whose layout the release run
v14 rebuilt):

=================== ======== ======== ======== ======== ======== ========
SRAM clock pin      1.5 SS   1.5 TT   1.5 FF   1.4 SS   1.4 TT   1.4 FF
=================== ======== ======== ======== ======== ======== ========
bank 0              49.5     42.2     38.0     59.2     47.1     40.6
bank 1              76.8     57.4     46.6     72.6     59.3     51.2
bank 2              54.8     42.9     36.5     52.7     43.0     38.1
bank 3              50.3     39.4     33.2     64.8     50.0     41.8
bank 4              39.4     38.0     36.0     46.4     36.0     30.5
bank 5              77.3     57.5     45.9     63.7     53.5     47.5
bank 6              30.4     26.9     24.8     82.1     66.5     56.2
bank 7              69.4     50.9     40.1     64.1     53.5     47.2
estimate buffer     86.9     64.3     51.2     90.5     69.5     57.1
sample buffer       83.0     68.8     59.0     111.5    87.5     72.5
=================== ======== ======== ======== ======== ======== ========

Every advance lies between 24.8 and 86.9 ps, inside the report's 0 to 120
ps with at least 33 ps to spare (release 1.4: 30.5 to 111.5 ps). The
SRAM clock hook, with its estimate at FF bounded to 55 ps since run s1, now
leaves the sample buffer 37 ps inside the bound.

========= ========= ======== ======== ======== ========
Corner    Registers Latency  Skew     Slew     SRAM
                    ps       ps       ps       advance
========= ========= ======== ======== ======== ========
SS        13,820    325-361  35.3     67.2     30.4-86.9
TT        13,820    242-267  25.6     52.4     26.9-68.8
FF        13,820    194-215  20.7     47.2     24.8-59.0
========= ========= ======== ======== ======== ========

The clock report's slew bound, 60 ps, applies at TT. The worst pin there
is the CLK pin of a synthesized clock gate (``clockgate$_379``) at 52.4 ps,
7.6 ps (12.7%) inside the bound (release 1.4: 59.1 ps). At SS the same
tree reaches 67.2 ps at ``clockgate$_41``, which the bound does not cover:
SS transitions are about 28% slower than TT in the same tree, so 54 ps at
SS would need a tree whose worst TT slew is about 42 ps, with more and
larger buffers on every clock-gate net and more clock power. Sign-off's own
clock slew check reads register clock pins at TT, 28.1 ps against 60.
