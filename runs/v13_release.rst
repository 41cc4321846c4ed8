v13: release 1.3, the 1.2 GHz grade
====================================

Release 1.3 of Corvo-BFW is commit c1893f1. In a fresh clone of that
commit, in the project's parent folder, with an empty build folder,
``make signoff SIGNOFF_FLAGS=--release`` built every stage from synthesis
to GDS, the views and the own checks, and ran the whole sign-off with the
release bars in 41 minutes. It printed::

    SIGNOFF PASS corvo_bfw: 32 passed; not applicable: antenna, levels

The clone stood in the project's parent folder, so the lock check compared
the locked limits and the bench, and the record check compared the run's
figures with ``runs/signoff.csv``, which ``make signoff-record`` wrote in
the working tree (run s14, at commit 214492e, whose design and
scripts equal the release commit's). The netlist and routed database equal
s14's and those of the first sign-off of the working tree (run s13), byte
for byte, so every figure below is the same in all three.

.. image:: v13_layout.png
   :width: 480

Sign-off report
---------------

The report's line for each check, as the run printed it::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 54 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    6 of 6 items passed, 81 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  bench        16 of 16 items passed, 251 s
    PASS  crossings    8 of 8 items passed, 274 s
    PASS  macros       11 of 11 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 364 s
    PASS  frozen       4 of 4 items passed, 375 s
    PASS  coverage     3 of 3 items passed, 385 s
    PASS  parasitics   3 of 3 items passed, 497 s
    PASS  electrical   13 of 13 items passed, 497 s
    PASS  slack        36 of 36 items passed, 512 s
    PASS  corners      11 of 11 items passed, 520 s
    PASS  lvs          7 of 7 items passed, 750 s
    PASS  rtl          6 of 6 items passed, 910 s
    PASS  mutants      2 of 2 items passed, 1157 s
    PASS  gatesim      24 of 24 items passed, 1264 s
    PASS  exceptions   3 of 3 items passed, 1351 s
    PASS  clocks       16 of 16 items passed, 1366 s
    PASS  sdc          23 of 23 items passed, 1366 s
    PASS  constrained  19 of 19 items passed, 1369 s
    PASS  routing      6 of 6 items passed, 1383 s
    PASS  drc          3 of 3 items passed, 1435 s
    PASS  power        4 of 4 items passed, 1499 s
    PASS  ir           2 of 2 items passed, 1687 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 46 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS corvo_bfw: 32 passed; not applicable: antenna, levels

Own checks, each passed in the run before sign-off: the scan shift through
all 17 chains, with its broken copy caught on chain 3; the four-state reset
check; the gate reset test on the RTL and the netlist check over every one
of the 588 gates, with its self-test caught; the reset trace; the model
check of the views at SS, TT and FF, within 0.86 ps; the bank schedule
proof; and ``make equiv-units``, 24 of 24 units equal to release 1.2.

The goals of the grade, from the report:

=========================== ================ ==============
Goal                        Bound            Measured
=========================== ================ ==============
period_ns                   at most 0.8333   0.833
power_mw                    at most 83.2     81.99
workload_energy_nj          at most 8,140    7,883
bench_deadline_cycles       at most 24,000   23,230
=========================== ================ ==============

Release 1.2 against release 1.3
-------------------------------

========================== ====================== ======================
Figure                     release 1.2 (v12)      release 1.3 (v13)
========================== ====================== ======================
core clock                 1.0 GHz                1.2 GHz
setup at SS, func          +19.1 ps               +15.1 ps
hold at FF / SS            +7.3 / +20.3 ps        +7.1 / +21.5 ps
setup at SS, shift         +817.9 ps              +571.2 ps
clock latency, skew (SS)   313 ps, 35 ps          295 ps, 22 ps
power on the workload, SS  67.25 mW               81.99 mW
TT, FF power               73.1, 82.6 mW          90.6, 104.6 mW
power at 1.0 GHz, SS       67.25 mW               73.74 mW
workload energy            7,750 nJ               7,883 nJ
leakage, SS                1.85 mW                2.16 mW
static IR drop, VDD / VSS  0.94 / 1.58%           1.15 / 1.40%
synthesized cells          74,961                 81,770
registers                  15,337                 18,324
placed cells               84,996                 94,481
cell area                  13,117 um2             14,982 um2
utilization, final         50.8%                  54.4%
start utilization          47.0%                  49.7%
SLVT share of logic cells  5.1%                   6.8%
DRC, router violations     0, 0                   0, 0
coverage, lines / branches 98.7 / 97.2%           98.9 / 97.5%
mutants, all / control     93.3 / 100%            90.0 / 100%
deadline                   23,229 cycles, 23.2 us 23,230 cycles, 19.4 us
========================== ====================== ======================

Power by group
--------------

Sign-off's own figures of both runs, in mW, from each run's
``report.json``::

    v12: sequential_power_mw 10.713  clock_power_mw 5.183  combinational_power_mw 9.736
         macro_power_mw 41.619  leakage_power_mw 1.851  power_mw 67.251
    v13: sequential_power_mw 16.920  clock_power_mw 9.109  combinational_power_mw 12.201
         macro_power_mw 43.758  leakage_power_mw 2.158  power_mw 81.989

Release 1.2's README gave its registers as 10.71 mW and its combinational
logic as 9.74 mW. Both are sign-off's figures of run v12 above: the
registers' figure equals trial g5's to two decimals, and the combinational
figure differs from release 1.1's 9.738 mW only in the third decimal. The
table was right and is kept.

TT and FF come from ``scripts/power_corner.tcl`` on the final DEF, sign-off's
parasitics and its activity, one session a corner; at SS the script gives
sign-off's 81.989 mW to the last digit. The power at 1.0 GHz is the same
script at SS with every toggle rate of the core clock's domain scaled by
833/1000 (``POWER_RATE_SCALE``), that is, the same workload's toggles on
each cycle at the slower clock: 43.34 mW of Liberty power and the
specification's 30.4 mW for the SRAMs. Against release 1.2 at 1.0 GHz
the registers take 3.4 mW more, the clock tree 2.4 mW and the
combinational logic 0.5 mW: the about 3,000 registers that the grade adds
hold carry-save rows and partial sums on every cycle of their unit.

The threshold recovery after routing still pays: it moved 10,765 cells to
RVT and took leakage at SS from 2.170 to 2.019 mW in the final report
(``6_1_vt.log``), with setup from 32.8 to 15.1 ps.

Function and equivalence
------------------------

The locked bench passed all 12 runs on the RTL and on the final netlist
(sign-off's ``bench`` and ``gatesim``), at three lanes, with a deadline of
23,230 cycles, 19.36 us at 1.2 GHz, against release 1.2's 23,229 cycles and
23.23 us at 1.0 GHz. At four lanes all 12 runs pass (``make sim
LANES=4``), with a margin of 4,026 cycles, and the RTL elaborates at five
and six lanes without error (Verilator lint; their benches, which stop on
the lanes-never-wait assertion as listed pending, were not rerun). The
unit benches pass (front
end 16 runs, MAC array 3, normalizer 2, ring link 1), as do the four-state
reset check and the gate reset test on the RTL and on the netlist.

These units moved or gained registers and rest on the locked bench, the
unit benches, coverage and mutants: the MAC lane, the normalizer and its
dot unit, the Zadoff-Chu generator, the descrambler, the IDFT and the
sounding receiver. Every other unit, the top and the front end are proved
equal to release 1.2 by ``make equiv-units`` (24 units, with the retimed
ones as black boxes in their parents).

Sign-off's mutation check caught 27 of 30 mutants of the full draw and all
of the control draw. Two survivors are release 1.2's. The third (number
10) holds the reset term of the sounding receiver's framing ready at 1, so
that a beat held in the new beat register is framed in the first cycle of
a reset. The locked bench does not see it. The front-end unit bench now
checks that no beat is framed while the reset is asserted, and fails on
that mutant (``small_reset``: "beat framed during a reset" at cycle 570).

Review findings of release 1.2
------------------------------

SRAM clock advance. Release 1.2's hook hung nine of the ten SRAMs on the
top three tree nets with 100 to 180 um of wire, because it estimated the
net from each SRAM's gate to its buffer as a signal wire (68 ps for a
170 um run that takes 20 ps routed). The hook now marks that net as a
clock net and also tries the tree nets near each SRAM. The clock report
lists every SRAM's tree net, feed cells, wire and advance at each corner,
and the layout guide and the script share one limit, 0 to 120 ps at every
corner. In release 1.3 the advance is 36 to 72 ps at FF, 37 to 81 ps at TT
and 39 to 95 ps at SS (bank 3 the largest, with no early enough tree net
near its pin):

.. code-block:: text

  SRAM clock pin                                       tree net               feed cells           wire um   SS ps   TT ps   FF ps
  u_array.u_bank_array.g_bank[0].u_sram.u_macro/clk    clknet_3_0_0_clk       BUFx12,ICGx4,BUFx8      50.5    63.4    50.0    43.5
  u_array.u_bank_array.g_bank[1].u_sram.u_macro/clk    clknet_2_1_0_clk       BUFx12,ICGx2,BUFx8      88.5    62.7    53.8    49.4
  u_array.u_bank_array.g_bank[2].u_sram.u_macro/clk    clknet_2_2_0_clk       BUFx6f,ICGx4,BUFx8     105.5    61.0    51.0    45.9
  u_array.u_bank_array.g_bank[3].u_sram.u_macro/clk    clknet_1_0__f_clk      BUFx12,ICGx2,BUFx8      93.5    95.4    80.5    72.2
  u_array.u_bank_array.g_bank[4].u_sram.u_macro/clk    clknet_3_2_0_clk       BUFx6f,ICGx4,BUFx8      56.2    57.4    46.8    41.5
  u_array.u_bank_array.g_bank[5].u_sram.u_macro/clk    clknet_2_2_0_clk       BUFx12,ICGx2,BUFx8      84.3    38.5    37.4    37.4
  u_array.u_bank_array.g_bank[6].u_sram.u_macro/clk    clknet_3_1__f_clk      BUFx6f,ICGx4,BUFx6f     62.7    47.0    39.6    36.0
  u_array.u_bank_array.g_bank[7].u_sram.u_macro/clk    clknet_1_0__f_clk      BUFx6f,ICGx2,BUFx8     155.9    55.9    53.1    50.7
  u_front.u_estimate_buffer.u_sram.u_macro/clk         clknet_leaf_1_clk      BUFx12,ICGx2,BUFx8      18.7    73.5    56.6    47.8
  u_front.u_sample_buffer.u_sram.u_macro/clk           clknet_2_0__f_clk      BUFx6f,ICGx2,BUFx8      78.1    75.7    60.5    53.1

Release 1.2's own advances, measured the same way on its database, were
47 to 104 ps at FF and 69 to 174 ps at SS (layout guide, "Clocks").

Power split. Quoted above from sign-off's figures of run v12; the README's
table was right.

Static drop. The rise from 1.07% to 1.58% in release 1.2 came from one
strong clock buffer at a rail end that a single stack feeds beside an SRAM
keep-out (``runs/p04_ir_rise.rst``). Release 1.3 drops 8.85 mV (1.40%) on
VSS, worst again at a clock buffer at such a rail end
(``clkbuf_0__019479_``, BUFx16f, at (183.28, 41.04) um, west of banks 4
and 5), and 7.23 mV (1.15%) on VDD, within the 3% limit at the higher
clock.

Not checked
-----------

Hold and setup rest on the SRAMs' typical-only views with 10% derates.
The drop is static with ideal supplies at the straps. CI (``.ci/run``) ran
on another clean clone of the release commit, with an empty HOME, beside
the release run, and passed in 20.0 minutes, coverage and mutants
included.
