p04: why the static drop rose in release 1.2
============================================

Release 1.2 (run v12) signed off a static drop of 9.92 mV (1.58%) on VSS,
against 6.77 mV (1.07%) in release 1.1 (run v11), although its power fell
from 92.4 to 67.3 mW. The grid script and the floorplan are the same in
both releases, so the rise comes from where the current is drawn. This
record reads both runs' drop and power tables (``ir/VSS.voltage.csv``,
``ir/VSS.current.csv`` and ``power/instances.tsv`` of sign-off) and the
routed databases, and replays sign-off's own drop script on the v12
database with single edits.

Cause
-----

The worst VSS node of v12 is the ground pin of ``clkbuf_5_2__f_clk``, a
``BUFx12_ASAP7_75t_L`` of the fifth level of the clock tree, placed at
(21.924, 40.500) um in the last sites of a row that stops at
x = 23.652 um, beside the keep-out of the sample buffer SRAM. The VSS straps
on M9 lie at x = 4.32, 15.12 and 25.92 um, and the one at 25.92 um stands
over the keep-out, where no rail runs. Every VSS rail of that band is fed
only by the stack at 15.12 um and runs 8.53 um past it. VDD reaches the
same row ends from its strap at 20.52 um, 3.13 um away.

The buffer draws 37.8 uA (23.8 uW at SS, 80% of it the switching of its own
output net), three times v12's mean leaf buffer. The rail (M1 and M2 in
parallel) measures about 28.7 ohm/um and the stack about 47 ohm, so the
drop is 2.2 mV at the foot of the stack and 9.9 mV at the buffer. With that
one buffer's power set to zero, the replay gives 1.48 mV at the node and
6.39 mV (1.01%) as the block's worst, so the buffer alone makes 8.45 mV of
the 9.92 mV.

========================== ================== ==================
Figure                     v11                v12
========================== ================== ==================
worst VSS                  6.77 mV, 1.07%     9.92 mV, 1.58%
worst VDD                  5.06 mV, 0.80%     5.95 mV, 0.94%
VSS at (22.36, 40.50) um   0.72 mV            9.92 mV
VSS at (22.09, 29.70) um   6.77 mV            1.04 mV
========================== ================== ==================

The v11 worst point is a leaf buffer at the same row ends, 10.8 um lower.
Every v12 cell that draws more than 15 uA and sees more than 5 mV is a
clock buffer at a rail end beside an SRAM keep-out. The clock gates are not
a factor (0.82 uA each, median), and the 46% more current of the west band
(more ungated descrambler registers) adds under 1 mV. So the rise is where
the tree builder put one strong buffer, not the grid or the gating.
``scripts/ir_map.py --power`` now lists the cells that draw the most current
on the rows beside each rail's worst node; on v12 it names this buffer as
72% of its stretch of rail.

Fix tried and dropped
---------------------

A step after the clock tree moved every clock buffer standing more than
2.7 um (a quarter of the strap pitch) past the last stack of either of its
rails back within reach. On the v12 database the replay gave 5.58 mV on
VSS, and sign-off's drop check on an 833 ps layout built with the step gave
0.96% on VSS and 0.88% on VDD. In the integration run i5 the same step left
65.9 ps of slew at a clock gate at TT, over the 60 ps that sign-off allows,
and 5 ps more skew (``runs/i01_integration.rst``), so it was dropped. The
grid was left as it is: moving or adding M9 straps moves the supply pins
that sign-off's frozen check holds to release 1.1's, the grid generator
does not run the rails into the keep-out, and four-cut stacks would halve
only the stack's 2.2 mV.

At 1.2 GHz
----------

With internal and switching power scaled by 1.2 and leakage and the SRAMs'
fixed power unchanged, the replay of v12 gives 11.9 mV (1.89%) on VSS and
7.14 mV (1.13%) on VDD, within the 3% limit. The margin rests on where the
tree builder drops its strongest buffers: one drawing 45 uA at the far end
of an 8.5 um overhang would see about 13 mV (2.1%). Release 1.3 (run v13)
drops 8.85 mV (1.40%) on VSS, worst again at a clock buffer at a rail end
beside a keep-out (``clkbuf_0__019479_``, a BUFx16f at (183.28, 41.04) um,
at the row ends west of banks 4 and 5, where VSS runs 6.86 um past its last
stack), and 7.23 mV (1.15%) on VDD.

Not checked: dynamic drop, package and bump resistance, and current
density. The SRAMs' current is sign-off's estimate from their typical
Liberty and the specification.
