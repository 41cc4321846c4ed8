r08: clock skew and the SRAM clock feed
=======================================

r08 took the clock tree of r07 (RTL hash 7cdd23a8), now with the scan
chains stitched and the layout timed with ``scan_en`` free, and measured
it with the new clock report at every register, clock gate and SRAM clock
pin, on placement parasitics.

Failing paths
-------------

After the tree and its repair the layout missed setup and hold::

    worst slack max -30.4
    tns max -693.2
    worst slack min -21.3

The worst setup paths ran from ``sounding_tvalid`` into
``u_front.u_sounding_rx.item_data``. The input budget counts from the mean
register clock (376.8 ps at SS), while the capturing flop's clock came at
305.2 ps, 72 ps early. The hold repair had also put four buffers (130 ps)
on the same paths for registers whose clock came late. The clock report
showed the spread::

    corner clock     registers        latency ps   mean   skew   slew
    WC     clk           24653    341.9    412.5  368.6   70.6  142.8
    clock_report: FAIL clk at WC: slew 142.8 ps at u_normalizer.u_clock_gate.u_icg/CLK over 60

Diagnosis
---------

The late registers sat behind the lane clock gate, under
``clkbuf_leaf_0_clk``, a BUFx12 on the third level of the tree that
drove 81 fF with 95 ps of slew. The clock path to
``u_array.u_exponent_tracker.magnitude[739]`` took 79 ps through the next
BUFx12 alone, because of that input slew. Five of the eight loads on the
net were SRAM clock buffers, each placed 4 um from its SRAM and wired back
to this upper net across a quarter of the core. The tree builder had
balanced its own tree (18 ps of skew by its report), and the SRAM branches
added afterwards undid that.

Two changes followed.

1. The tree builder's skew is bounded with ``-max_skew 20``. Without a
   bound it spends skew on timing.
2. Each SRAM is fed by two buffers: a tap 3 um from the driver of the
   tree net it hangs on, and a buffer 4 um from the SRAM that drives its
   pin. A tap alone, with the long wire on its output, was tried first and
   left 263 to 384 ps of slew at the SRAM pins, so the search also
   rejects any choice that leaves more than 45 ps of slew there at SS.

Before and after
----------------

=================================== ============ ============ ============
Figure (placement parasitics)       r07 tree     skew bound   both changes
=================================== ============ ============ ============
register clock skew, SS             70.6 ps      56.8 ps      19.3 ps
register clock skew, FF             62.6 ps      38.9 ps      15.7 ps
latency at the registers, SS        342-413 ps   426-483 ps   393-412 ps
largest clock pin slew, SS          142.8 ps     124.8 ps     62.8 ps
SRAM clock pin slew, SS             45 to 126 ps 46 to 125 ps 37 to 46 ps
SRAM advance on its registers, FF   19 to 56 ps  28 to 62 ps  32 to 59 ps
worst setup after repair, SS        -30.4 ps     +17.5 ps     +17.2 ps
worst hold after repair, FF         -21.3 ps     +6.1 ps      +6.0 ps
hold endpoints before repair        887          1,172        648
hold buffers inserted               2,502        2,639        1,815
=================================== ============ ============ ============

With both changes the clock report passes: 14.2 ps of skew and 51.7 ps of
largest clock pin slew at TT. The slowest pin is the normalizer's clock
gate, fed by an upper tree net, at 62.8 ps at SS.

The third column comes from a placement that also carried the soft
blockages of r09, which were later dropped. They move cells near the east
bank columns only and leave the tree and its SRAM feed as they are.

Not checked: the advance after routing, and the tree on the reduced RTL,
which the base run records.
