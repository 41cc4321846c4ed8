r06: the flow on commit 4b0ddc4
===============================

r06 ran every stage through the clock tree on the RTL of commit 4b0ddc4,
taken with ``make flow-snapshot FLOW_COMMIT=HEAD`` (RTL hash ebd453d8).
Since r01 the descrambler and the coefficient generator split their
products into quarters.

=============================== =========== ===========
Figure                          r01         r06
=============================== =========== ===========
synthesized cells               161,603     144,982
logic cells (limit 156,000)     161,026     144,730
registers                       25,860      24,767
cell area                       22,663 um2  20,590 um2
core                            318.38 x    311.47 x
                                231.12 um   222.48 um
die aspect                      1.371       1.392
worst setup, before repair      -75.1 ps    -169.5 ps
worst setup, placed             +24.5 ps    +18.9 ps
                                (r03)
worst setup after the tree      +17.5 ps    +14.3 ps
                                (r05)
worst hold after the tree       -4.5 ps     +9.7 ps
                                (r05)
=============================== =========== ===========

The logic cells are now within the size limit. The descrambler's and the
Zadoff-Chu generator's paths left the top of the list, but the
normalizer's select path got worse before repair::

    -169.5  28 cells  953.6 cell 153.0 wire  u_normalizer.out_phase_q[2] -> u_normalizer.g_operand[3].second_b_q[14]

All of the ten worst endpoints start at ``u_normalizer.out_phase_q[2]``
and end in the operand registers of groups 3 and 7, through 26 to 28
cells and 153 ps of wire. The setup repair after detailed placement
closes them at the cost of 61,750 resized cells (20,330 by threshold),
but the select register still wants a copy near each pair of operand
groups.

After the tree nine SRAMs came within 9.1 ps of the 40 ps advance (32.9
to 49.1 ps at FF); the estimate buffer came 67.8 ps ahead, since no tree
net and buffer size that the hook tried landed nearer. Hold met
everywhere with 9.7 ps to spare. The tree
spans 311 to 327 ps at SS with 16 ps of skew.
