g01: clock gating trials for release 1.2
========================================

Trials g1 to g6 built release 1.2's layout in variants of their own
(``FLOW_VARIANT=gN``), each from synthesis to the final report in about 5
minutes on 5 to 8 threads, and judged its power with sign-off's power check
alone (``signoff run signoff/corvo_bfw.toml -D variant=gN --only power``,
about 14 minutes, most of it the gate-level run of the workload). Timing
figures are the flow's own final reports at SS (setup) and FF (hold), one
corner a session on the extracted parasitics. The logic power is sign-off's
``power_mw`` less ``macro_power_mw``, the goal that release 1.2 sets at
24.8 mW against release 1.1's 33.05 mW.

Trials
------

g1 took the first gated RTL: synthesis gates every bank of four or more
holding bits (541 gates, 6,527 bits), and each SRAM wrapper gates its macro's
clock with the chip enable. The clock hook hung each SRAM gate on the tree
and let it drive the SRAM pin itself. The sample buffer's gate found no
tree net, since its registers sit behind two levels of gates, and went back
on the clock root, 262 ps ahead of the mean register at SS. g2 climbed over
nested gates and put the gate beside a buffer at the SRAM pin; the long wire
then left 96 ps of slew at the gate's own clock pin at TT, over the 60 ps
limit. g3 put the gate beside the tap at the tree net instead. g4 was g3
with a tree of BUFx6f, BUFx8 and BUFx12 in place of BUFx12 alone.

g5 and g6 added the change gates of the RTL (the bank output registers and
the normalizer operands) and the choice of an ICGx2 or ICGx4 for each SRAM
gate, g5 with the mixed tree and g6 with BUFx12 alone. A first version of
the change gates compared the tag pipeline and the bank output addresses
too, and the unread top bits of the normalizer's b operands, which kept 205
register bits that synthesis removes as unread in release 1.1, so those
were left out before any layout.

======= ========= ======= ====== ====== ====== ====== ====== ===========
Trial   Setup SS  Hold FF Power  Logic  Regs   Clock  Comb   Leakage
        ps        ps      mW     mW     mW     mW     mW     mW
======= ========= ======= ====== ====== ====== ====== ====== ===========
v11     38.9      8.0     92.44  33.05  16.72  6.59   9.74   2.01
g1      20.4      7.0     68.34  26.62  11.49  5.82   9.32   1.97
g3      25.2      7.6     68.44  26.72  11.49  5.79   9.45   1.99
g4      17.2      7.1     68.20  26.48  11.49  5.94   9.05   1.87
g5      20.8      6.4     68.75  27.16  10.71  5.49   10.95  2.27
g6      21.5      7.7     68.09  26.49  10.69  5.81   10.00  2.04
======= ========= ======= ====== ====== ====== ====== ====== ===========

The v11 row is release 1.1's sign-off. Leakage is part of the other
groups. g2 was not judged for power.

What the trials show
--------------------

The SRAM gates and the holding banks' gates carry the saving: 24 mW, of
which 17.7 mW is SRAM clock energy that the typical SRAM Liberty charges on
every edge, and 5.2 mW registers. The clock tree drew about 0.8 mW less,
not more, although it gained 541 gates and about 700 buffers behind them,
since most of those buffers see few edges.

The change gates took 0.8 mW off the registers and put 0.5 to 1.9 mW on the
combinational cells: the comparison of the bank output registers switches
with the SRAM read data, which moves on a third of the cycles, while the
normalizer operands' comparison rarely switches. g6 against g3 (same tree)
gains 0.23 mW. Between trials with the same logic the layout alone moved
the logic power by up to 0.7 mW (g5 against g4 and g6), so the tree's
buffer choice is not decided by power; BUFx12 stays, as in release 1.1.

Registers that take a new value on a few percent of the cycles but have no
load enable were left ungated where their next value arrives late (the
Zadoff-Chu generator's 487 bits, the IDFT sums' 504 bits and the
descrambler's 980 bits have 50 to 140 ps of setup slack at SS, and a change
gate needs about 150 ps for the comparison, the gate's setup and the
branch's delay).

Threshold recovery
------------------

``flow/vt_recover.tcl`` was tried on g5's filled database before it joined
the final stage. Timed on the extraction held in memory it read setup 72.6
ps and hold -21.3 ps, where the same wires read back from SPEF give the
flow's 20.8 and 24.1 ps, so the script writes and reads the SPEF. It then
swapped 9,819 cells to RVT, setup 20.8 to 15.0 ps, hold unchanged, leakage
at SS 2.116 to 1.932 mW.

Checks on the way
-----------------

- The equivalence of g2's final netlist with release 1.1's synthesized
  netlist failed with the SRAMs as boxes: their clock pins differ, and
  nothing else. With the SRAM models synthesized to gates in both netlists,
  it was proved, register by register (``make equiv-release``, 1 min 42 s).
- The first full run on g6's logic (s06) failed the model check at the
  sounding port by up to 11 ps, where the receiver's registers sat behind
  gates; they are now left out of the gating (543 gates).
- The second (s07) passed 28 checks and failed four: the frozen pins (the
  pin placer had moved 200 of the 218 signal pins within their regions for
  the new netlist, so the pin script now places them as release 1.1 has
  them), the views (not yet rebuilt), the logic power goal (25.661 mW) and
  the record of figures.
- In g1 and g2 the flow's clock report failed on the sample buffer's SRAM
  clock (262 ps ahead) and the gate's clock pin slew (96 ps at TT).
