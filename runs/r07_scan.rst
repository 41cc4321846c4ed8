r07: scan chains and the shift test
===================================

r07 stitched the scan chains for the first time, on the RTL of commit
a0f8f22 (``make flow-snapshot FLOW_COMMIT=HEAD``, RTL hash 7cdd23a8), and
ran the shift test on the netlist written after the clock tree.

Stitching
---------

``flow/scan_stitch.tcl`` runs after the first global placement. It found
the clock of every scan flop by walking back from its clock pin through
buffers and clock gates::

    scan_stitch.tcl: 24647 scan flops on clk
    scan_stitch.tcl: 108 scan flops on ring_clk
    scan_stitch.tcl: 55 flops take data from the other clock
    scan_stitch.tcl: 22 of them feed one flop alone and go right ahead of it

The 55 crossing flops are the first stages of the four handshake
synchronizers, the 43 flops that capture the held configuration and
status words, and the eight flops of the four reset synchronizers that
cross, which have an asynchronous reset and are no scan flops. Of the
scan flops among them, 22 feed a single flop: the four synchronizer first
stages and 18 of the capture flops. Each was meant to be stitched
directly ahead of the flop it feeds, and no chain was to end on any of
the 47. In r07 only the four synchronizer stages were: the names of the
18 capture flops carry brackets, which the database escapes and the
timer does not, and the stitch compared the two forms (found and mended
in r10).

================= ============== =================== ================
Chain             Flops          Wire between flops  Clock
================= ============== =================== ================
0 to 15           1,540 or 1,541 2,310 to 4,342 um   ``clk``
16                108            148 um              ``ring_clk``
================= ============== =================== ================

The wire is the sum of the Manhattan distances between neighbours in the
chain, about 45 mm in all. The longest core chain (14) crosses the east
bank columns, whose stripes hold no flops.

Shift test
----------

The netlist of the clock tree stage (with the hold buffers of its repair)
shifted 2 x 1,541 + 32 cycles in the four-state simulator in 12 s::

    scan_shift: chain 3, 1541 flops, 1574 bits checked, 0 wrong: pass
    scan_shift: chain 16, 108 flops, 3007 bits checked, 0 wrong: pass
    SCAN PASS

All 17 chains passed, with the inversion of the odd chains. The same test
on a copy with the scan inputs of flops 100 and 101 of chain 3 swapped,
which cuts flop 100 out of the chain, failed on chain 3 alone::

    scan_shift: chain 3 cycle 1549: scan_out 0, expected 1
    scan_shift: chain 3, 1541 flops, 1574 bits checked, 788 wrong: FAIL
    SCAN FAIL: 1 of 17 chains

Checks
------

``scripts/check_floorplan.py --final`` traced 15 of the 17 chains on the
first try. Two chains passed a clock inverter (``CKINVDC``) and a tree of
eight inverters that the repair had put between a flop and the next scan
input. The tracer now follows any buffer or inverter, up to 40 levels,
and traces all 17.

Not checked here: hold of the shift paths in the shift mode's own
constraints (the layout times them with ``scan_en`` free, see r08), and
the capture of functional data in test mode, which no test covers.
