r04: clock tree trial with the SRAM clocks on the register tree
===============================================================

The clock plan hangs each SRAM clock pin on the register tree about 40 ps
ahead of its bank-side registers, with the advance read at the fast
corner. r04 tried it on r03's placement (RTL hash 8c98d8c3) in a separate
variant, with clock wires estimated on M5, a BUFx12 tree, the stock repair
skipped, and ``flow/cts_before.tcl`` and ``flow/cts_after.tcl`` as hooks.
Before the tree the hook takes the ten SRAM clock pins off ``clk``; after
it, the other hook finds each SRAM's bank-side registers (flops within two
cells of ``rd_out``) and their mean clock arrival at FF, hangs the SRAM on
a tree net, reads the SDC again with ``clock_tree_built`` set and repairs
setup and hold with a 5 ps hold margin.

The tree itself:

============ ====== ================== ======= ================== ==========
Clock        Sinks  Latency at SS      Skew    Slew at registers  Wire
============ ====== ================== ======= ================== ==========
``clk``      25,746 313.6 to 335.0 ps  21.4 ps 39.7 ps at most    35,672 um
``ring_clk`` 114    111.7 to 112.9 ps  1.2 ps  27.9 ps at most    218 um
============ ====== ================== ======= ================== ==========

First attempt
-------------

The first hook connected each SRAM clock pin straight to the tree net
whose driver's arrival came nearest the aim. The SRAMs then came 9 to
556 ps behind their registers instead of ahead::

    cts_after.tcl: u_array.u_bank_array.g_bank\[6\].u_sram.u_macro on clknet_4_3__f_clk, -556.2 ps ahead of 128 registers

The nets near the aim are upper nets of the tree, which span a quarter of
the core. Each SRAM clock pin loads 25 fF, and its branch ran across that
quarter, so the pin arrived late and slowed every register under the same
net. Six of the ten SRAMs landed on one net.

Fix
---

Each SRAM now gets a buffer of its own 4 um outside its pin edge, so its
load stays off the tree. The hook walks up from the commonest leaf net of
the bank-side registers, through buffers only, to ``clk``, tries each net
with a BUFx2, BUFx4 and BUFx6f, and keeps the pair whose advance comes
nearest 40 ps. Where the registers sit behind a clock gate, the walk
starts above the gate, so that no SRAM is gated that was not before.

================ ========= ======== ======================
SRAM             advance   buffer   tree net
================ ========= ======== ======================
bank 0           43.6 ps   BUFx2    ``clknet_leaf_0_clk``
bank 1           38.5 ps   BUFx4    ``clknet_leaf_0_clk``
bank 2           43.4 ps   BUFx2    ``clknet_leaf_0_clk``
bank 3           27.3 ps   BUFx6f   ``clknet_2_0_0_clk``
bank 4           36.3 ps   BUFx6f   ``clknet_leaf_0_clk``
bank 5           42.5 ps   BUFx6f   ``clknet_2_0_0_clk``
bank 6           33.4 ps   BUFx6f   ``clknet_leaf_0_clk``
bank 7           1.4 ps    BUFx6f   ``clknet_3_1_0_clk``
estimate buffer  43.1 ps   BUFx2    ``clknet_1_0__f_clk``
sample buffer    36.7 ps   BUFx4    ``clknet_leaf_0_clk``
================ ========= ======== ======================

``clknet_leaf_0_clk``, despite its name, is the third net below ``clk``
(``clk``, ``clknet_0_clk``, ``clknet_1_0__f_clk``, ``clknet_leaf_0_clk``),
and ``clknet_1_0__f_clk`` the second. Nine SRAMs come within 13 ps of the
aim. Bank 7 does not: no pair of net and buffer that was tried came nearer,
so the steps between tree levels are coarser there than the buffer sizes.

Timing after the tree
---------------------

========================================== ============
Figure                                     r04
========================================== ============
worst setup slack, SS                      +17.5 ps
worst hold slack, FF                       -4.5 ps
hold into the SRAMs, FF                    +21.7 ps
setup into the SRAMs, SS                   +191.9 ps
setup out of the SRAMs, SS                 +288.8 ps
========================================== ============

These come from a fresh session that reads the SDC with the tree built.
The hook's own session reported +10.1 ps and +9.6 ps; the reference pin
that ``at_mean_arrival`` picks differs between the two sessions. The
remaining hold misses run from ``weight_tready`` and ``sounding_tdata``
into registers whose clock arrives up to 5 ps after the mean, against
input budgets with a ``-min`` of 0.

The hooks are now in ``flow/config.mk`` and the ``cts`` target runs them.
Not checked: the shift mode, the tree's own clock-pin slew at TT, and
whether bank 7's short advance holds after routing.
