r09: global routing without overflow
====================================

r09 routed the layout for the first time. The global router overflowed
at the bank columns, and r09 traced where and why, on the RTL of r07
(hash 7cdd23a8) and then on the reduced RTL of commit 7114563 (hash
67d44b66, 87,360 cells). Every detailed route below finished with no
violations.

Where the overflow was
----------------------

With the platform's reserve of a quarter of every layer, the first
layout (r07 RTL) ended global routing with overflow on three layers:

====== ============== ======== ==========
Layer  Tracks in use  Overflow Largest on
                               one edge
====== ============== ======== ==========
M2     21.3%          175      3
M4     36.3%          443      3
M6     38.6%          2,597    2
all    28.6%          3,217    8
====== ============== ======== ==========

Every overflowing edge was horizontal, and nine in ten lay within the
x range of the east bank columns (220 to 265 um). The nets there run from
the lanes to the vector store and normalizer cells east of the columns.
Over the banks only M6 is free for them, and in the row bands beside the
banks M2, M4 and M6 are shared with the cells placed there. On the
reduced RTL the overflowing edges sat at two x positions, 192.66 and
219.45 um, in the rows beside the east banks. These are the M9 supply
straps at 191.1 to 192.7 um and 218.1 to 219.7 um, under which a via
stack goes down to every rail, so that each strap is a fence that
horizontal wires on M2 to M6 must pass between stacks. The global router
counts the stacks as blockage, and held back its quarter on top.

What was tried
--------------

========================================== ============ ============ ==========
Run (layout, reserve, placement)           First route  After repair Detailed
========================================== ============ ============ ==========
r07 RTL, 25% everywhere                    3,217        1,643        not run
r07 RTL, 10% on M2 to M7                   106          54           0 in 56 s
r07 RTL, 10% on M6                         408          134          not run
r07 RTL, 25% everywhere, soft blockages    7,485        not read     not run
over both columns of each side, full
height
reduced RTL, 10% on M6                     30           22           0 in 30 s
reduced RTL, 0% on M6                      3            15           not run
reduced RTL, 0% on M6, 15% on M4           3            6            not run
reduced RTL, 10% on M6, soft blockage      45           3            0
between the banks of each side
reduced RTL, 10% on M2 to M7, 0% on M6     1            1            0
reduced RTL, 10% on M2 to M7, 0% on M6,    0            0            0 in 25 s
soft blockage between the banks
same, after the scan fix of r10            3            3            not run
same, and 0% on M4                         0            0            0 in 30 s
========================================== ============ ============ ==========

Overflow is in tracks over the adjusted capacity, summed over edges.

The full-height blockages over the columns pushed the bank-side logic
into the lanes and made the crossings longer, and the overflow grew. The
last edge that overflowed with the smaller reserve lay in the 8.8 um band
between the two east banks (192.66, 98.61 um), which the placer had filled
with 1,322 cells, most of them vector store registers and their AO332 and
OA332 muxes. A soft blockage of that band alone keeps the global placer
out of it.

Fix
---

``flow/grt_before.tcl`` holds back a tenth of M2, M3, M5 and M7 and none
of M4 and M6, the horizontal layers, which reach no cell pin, and
``flow/floorplan.tcl`` puts a soft placement blockage over the band
between the banks of each side (about 400 um2 each). With a tenth on M4,
the slightly moved placement of r10's third pass left three edges on M4
in the row band below the east banks one track over, so M4 lost its
reserve too. The reduced RTL then routes globally with no overflow before
and after the repairs, and the detailed router finishes in 30 s with no
violations and no antenna violations.

Not checked: whether the smaller reserve costs the detailed router on a
denser netlist, and the effect of the vias under the M9 straps on the
other layers, which the power grid owns.
