p01: power and static drop on the workload, by corner
======================================================

Sign-off's ``power`` and ``ir`` checks ran alone (``signoff run
signoff/corvo_bfw.toml --only power,ir``) in a clone of commit 75e931c, on
a frozen copy of the four-lane layout of run r11 (RTL of commit f5dc5e8,
built from commit 61ec870, the layout that s04 signed off). The power check
ran the testbench's ``workload`` run on the final netlist in the two-state
simulator, 86,233 ns at the signed-off periods, and took the activity of
every one of the 415,937 cell pins from it. Both checks passed::

    PASS  power   95.54 mW on the run test=workload, mode func, corner SS
    PASS  ir      drop/VDD 1.7316 % (at most 3), 10.9 mV at _147537_ (87.426, 94.77)
                  drop/VSS 1.6514 % (at most 3), 10.4 mV at clkbuf_5_15__f_clk (185.922, 12.96)
    note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty
          and power.macro_mw state, if anything, so power and IR drop are estimates
    note: static, with ideal supplies: VDD over its 25 pin shapes on M9;
          VSS over its 25 pin shapes on M9

Corner of each figure
---------------------

Every sign-off figure of power and drop is at the specification's corner,
SS. The power check read the SS Liberty of the cells (0.63 V, 100 C), with
the routed parasitics, and the drop analysis fed 0.63 V on VDD. The run
gave 95.5438 mW, the figure that s04 recorded in ``runs/signoff.csv`` to
the last digit, so s04's power and drop were taken at SS as well. The
project overview ("Corvo-BFW", Targets and results) and the s04 record
called that figure TT. The label was wrong, not the corner: nothing in
sign-off ran at TT. The only typical part is the SRAMs' Liberty (0.70 V,
25 C), the one view that they have, which the check reads at every
corner.

Sign-off gives one corner, so ``scripts/power_corner.tcl`` computed each
corner in OpenROAD, one session a corner, from the same activity (the
activity file that the power check wrote), the same parasitics, drivers
and loads, and the same two Liberty edits that sign-off's power script
makes: the clock gate's clock arc loses its condition, and the SRAM read
data gets a combinational arc from the clock. Like that script it defines
no clock, so that every pin keeps the workload's activity. Two trials at
SS show why. With the SRAM views unedited, the read data nets had no
switching power and the Liberty power came to 64.04 mW. With the edit and
the SDC's clocks, the timer took the read data for clock nets at the
clock's rate and gave 75.83 mW. Without clocks the script gives
65.144 mW of Liberty power in the same four groups as sign-off (clock
6.893, registers 17.383, combinational 11.522 and SRAMs 29.346 mW), so the
TT and FF columns rest on the same method. FF was added for the chip's
power budget; sign-off does not ask for it.

The work folder held the routed DEF, the parasitics that sign-off
extracted from it (the kit's extraction rules have one corner, which
serves all three) and sign-off's activity file. Each corner took about 5 minutes and 2.7 GB::

    POWER_CORNER=TT POWER_WORK=DIR openroad -no_splash -exit scripts/power_corner.tcl

Power by group
--------------

The SRAMs' figure is their Liberty power plus the specification's
additional 3.5 mW for each ``fakeram_256x128`` and 1.2 mW for each
``fakeram_256x64`` (30.4 mW for the ten), which sign-off adds in the same
way. The clock tree is every cell that drives a clock net of the layout
(577 cells, the tree's buffers, the SRAMs' clock buffers and the three
clock gates), and the registers' own clock pins count with the
registers.

=============================== ========== ========== ==========
Group                           SS         TT         FF
=============================== ========== ========== ==========
supply, temperature             0.63 V,    0.70 V,    0.77 V,
                                100 C      25 C       0 C
SRAMs, Liberty                  29.35 mW   29.35 mW   29.35 mW
SRAMs, specification's addition 30.40 mW   30.40 mW   30.40 mW
clock tree                      6.89 mW    8.70 mW    11.54 mW
registers                       17.38 mW   21.70 mW   27.72 mW
combinational logic             11.52 mW   13.36 mW   17.41 mW
total                           95.54 mW   103.50 mW  116.42 mW
of it leakage                   2.05 mW    1.40 mW    1.36 mW
mean supply current             152 mA     148 mA     151 mA
tool                            sign-off,  script     script
                                and script
=============================== ========== ========== ==========

Of the SRAMs' Liberty power, 26.98 mW is internal, 1.29 mW leakage and
about 1.08 mW the switching of their read data nets, at every corner.

The power rises from SS to FF with the supply, while the mean current
stays near 150 mA, since the SRAMs' figure is the same at every corner.
The SS figure that sign-off judges is therefore not the largest: plan the
chip's supply for 116.4 mW an instance at FF, or 103.5 mW at TT. The
SRAM rows, and with them every total, are estimates at all three corners,
since the SRAMs have typical views only. The activity comes from a
simulation without cell delays, so glitches are not counted.

Static drop
-----------

The drop analysis fed each rail at its 25 M9 straps as ideal sources, with
the kit's layer resistances and the power of every instance at SS. It
rests on the SRAMs' estimated power, so it is an estimate too.

====== ========== ======= ========== ============================================
Rail   Worst      Share   Mean       Worst point
====== ========== ======= ========== ============================================
VDD    10.9 mV    1.73%   0.63 mV    (87.43, 94.77) um, cell ``_147537_`` beside
                                     the SRAM clock buffer ``flow_sram_clock_2``
VSS    10.4 mV    1.65%   0.63 mV    (185.92, 12.96) um, clock tree buffer
                                     ``clkbuf_5_15__f_clk``
====== ========== ======= ========== ============================================

Both worst points lie at the ends of rows that stop at the SRAM keep-out
on the lanes' side of an inner bank column. A strap over the keep-out
reaches no rail, so the nearest strap that feeds such a row end can lie up to
10.8 um away on one side, while elsewhere a rail is never more than
5.4 um from a strap of its net. Of the 243,884 nodes on each rail, 257 see
more than 5 mV on VDD and 327 on VSS, nearly all of them beside an SRAM,
and none more than 10.9 mV.

The map shows the worst drop in each 2 um square, with the SRAMs in grey.
``scripts/ir_map.py`` drew it from the per-node voltages that the drop
analysis writes (``VDD.voltage.csv`` and ``VSS.voltage.csv`` in sign-off's
``ir`` folder); it needs matplotlib::

    python3 scripts/ir_map.py --vdd ir/VDD.voltage.csv --vss ir/VSS.voltage.csv \
      --supply 0.63 --def 6_final.def -o runs/p01_ir_map.png --title "Corvo-BFW static
      drop, SS (0.63 V), workload 95.5 mW, ideal supplies at the M9 straps (run p01)"

.. image:: p01_ir_map.png

Not run
-------

The drop is static only. No dynamic drop and no package or bump
resistance were analyzed, since no bump map was given. Current density
is not judged: sign-off wrote the current of every segment, and no check
reads it. The TT and FF figures come from the project's own script, not
from sign-off, and no drop was computed at TT or FF.
