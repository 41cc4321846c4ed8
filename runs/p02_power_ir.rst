p02: power and static drop of the three-lane layout, by corner
==============================================================

Sign-off run s05 (commit 8f10628, a clean rebuild whose routed DEF is the
same as that of run r13) passed its ``power`` and ``ir`` checks. The power
check ran the testbench's ``workload`` run on the final netlist in the
two-state simulator, 115,233 ns at the signed-off periods, and took the
activity of every one of the 395,038 cell pins from it. The items of the
two checks in its report read::

    power total      pass  92.44 mW on the run test=workload, mode func, corner SS
    ir drop/VDD      pass  0.80317 % (at most 3), 5.06 mV at u_front.u_estimate_buffer.u_sram.u_macro (34.82, 146.448)
    ir drop/VSS      pass  1.0744 % (at most 3), 6.77 mV at clkbuf_leaf_16_clk (22.086, 29.7)
    ir note                static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 25 pin shapes on M9

Corner of each figure
---------------------

Every sign-off figure of power and drop is at SS: the SS Liberty of the
cells (0.63 V, 100 C), the routed parasitics, and 0.63 V fed on VDD for the
drop. The SRAMs' typical Liberty (0.70 V, 25 C) is read at every corner,
since it is the only view that they have.

The TT and FF columns come from ``scripts/power_corner.tcl``, unchanged
since p01, one OpenROAD session a corner at 4 threads. Its work folders
held copies of s05's routed DEF, of the parasitics that sign-off extracted
from it (the kit's extraction rules have one corner, which serves all
three) and of sign-off's activity file, so that every corner used the
same activity of the workload run. Each corner took about 5 minutes and
2.6 GB::

    POWER_CORNER=TT POWER_WORK=DIR openroad -no_splash -threads 4 -exit scripts/power_corner.tcl

Run at SS as a check of the method, the script gives 62.036 mW of Liberty
power in the same four groups as sign-off (clock 6.587, registers 16.722,
combinational 9.738 and SRAMs 28.990 mW). With the SRAMs' addition that is
sign-off's 92.436 mW to the last digit.

Power by group
--------------

The SRAMs' figure is their Liberty power plus the specification's
additional 3.5 mW for each ``fakeram_256x128`` and 1.2 mW for each
``fakeram_256x64`` (30.4 mW for the ten), as sign-off adds it. The clock
tree is every cell that drives a clock net (535 cells), and the registers'
own clock pins count with the registers.

=============================== ========== ========== ==========
Group                           SS         TT         FF
=============================== ========== ========== ==========
supply, temperature             0.63 V,    0.70 V,    0.77 V,
                                100 C      25 C       0 C
SRAMs, Liberty                  28.99 mW   28.99 mW   29.00 mW
SRAMs, specification's addition 30.40 mW   30.40 mW   30.40 mW
clock tree                      6.59 mW    8.32 mW    11.03 mW
registers                       16.72 mW   20.89 mW   26.70 mW
combinational logic             9.74 mW    11.23 mW   14.62 mW
total                           92.44 mW   99.84 mW   111.74 mW
of it leakage                   2.01 mW    1.39 mW    1.35 mW
mean supply current             147 mA     143 mA     145 mA
tool                            sign-off   script     script
=============================== ========== ========== ==========

The 200 spare cells draw 0.23 uW, all of it leakage (s05). Against the
four-lane layout of p01:

=============================== ================ =================
Figure                          p01 (four lanes) p02 (three lanes)
=============================== ================ =================
workload run                    86,233 ns        115,233 ns
energy of the run (SS)          8,239 nJ         10,652 nJ
power, SS / TT / FF             95.5 / 103.5 /   92.4 / 99.8 /
                                116.4 mW         111.7 mW
static drop, VDD / VSS (SS)     10.9 / 10.4 mV   5.1 / 6.8 mV
=============================== ================ =================

The three-lane run lasts a third longer, so it takes more energy at a
lower mean power. The logic groups fall with the lane count, while the
SRAMs stay near 59.4 mW, from 53% (FF) to 64% (SS) of the total. FF still
draws the most, 111.7 mW an instance.

What rests on the SRAMs' typical views: their Liberty power is the same at
every corner, and with the specification's addition it is an estimate.
Every total, the mean currents and the drop below carry that estimate at
all three corners.

Static drop
-----------

The drop analysis fed each rail at its M9 straps as ideal sources (24 on
VDD and 25 on VSS), with the kit's layer resistances and the SS power of
every instance.

====== ========== ======= ========== ============================================
Rail   Worst      Share   Mean       Worst point
====== ========== ======= ========== ============================================
VDD    5.06 mV    0.80%   0.56 mV    (34.82, 146.45) um, supply node of the
                                     estimate buffer ``fakeram_256x64``
VSS    6.77 mV    1.07%   0.58 mV    (22.09, 29.70) um, clock tree buffer
                                     ``clkbuf_leaf_16_clk``
====== ========== ======= ========== ============================================

On VDD the two 256x64 buffers are the worst nodes (5.06 and 5.03 mV), and
the worst cell sees 4.60 mV, in lane 1 at (110.4, 71.6) um. The worst VSS
nodes lie at the east ends of the rows that stop at the keep-out west of
the sample buffer. The VSS strap at x = 25.92 um stands over that keep-out
and reaches no rail, so those row ends are fed from the strap 8.5 um away.
Of the 233,870 nodes on each rail, 2 see more than 5 mV on VDD and 50 on
VSS.

The map shows the worst drop in each 2 um square. ``scripts/ir_map.py``
drew it from the per-node voltages of sign-off's ``ir`` folder, in a
virtual environment with matplotlib::

    python3 scripts/ir_map.py --vdd ir/VDD.voltage.csv --vss ir/VSS.voltage.csv \
      --supply 0.63 --def 6_final.def -o runs/p02_ir_map.png --title "Corvo-BFW static
      drop, SS (0.63 V), workload 92.4 mW, ideal supplies at the M9 straps (run p02)"

.. image:: p02_ir_map.png

Not run
-------

The drop is static only, at SS. No dynamic drop and no package or bump
resistance were analyzed, since no bump map was given, and no drop was
computed at TT or FF. Current density is not judged. Glitch power is not
counted, because the activity comes from a simulation without cell delays.
