r01: first synthesis and placement
==================================

The first run of the assembled top, from the working tree's RTL frozen at
commit 7f12025 (RTL hash 8c98d8c3, several RTL files not yet committed).
It decided the outline and gives the paths that the RTL has to shorten.

Size
----

The netlist holds three times the planned cells:

============================ ===========
Figure                       r01
============================ ===========
cells                        161,603
logic cells (no buffers,     161,026
ties)
registers                    25,860
cell area                    22,663 um2
============================ ===========

Sign-off allows 1.5 times the planned 104,000 logic cells, 156,000, so the
size check fails by 5,000 cells. The register count splits as the register
record gives it, and a run with the larger modules kept apart gave their
cells:

================================ ========= ===========
Module                           registers cells
================================ ========= ===========
vector store (``u_store``)       5,504     31,140
normalizer with its 8 dot units  5,696     50,400
IDFT                             2,936     18,834
MAC lanes (4)                    2,936     24,700
bank array                       2,136     6,502
weight transmitter               1,115     3,969
operand register                 1,044     3,675
descrambler                      896       6,503
================================ ========= ===========

The vector store and the normalizer hold half of all cells.

Outline
-------

With 181.44 um of height the width would be 408 um, an aspect of 2.2, so
the height went to 231.12 um and the core is 318.38 x 231.12 um (die
322.70 x 235.44 um, aspect 1.371, start utilization 48.0%). The bank
columns stand at 52.49, 74.74, 231.28 and 253.50 um, with 15.4 um of rows
below, between and above the banks.

Timing after detailed placement
-------------------------------

At SS with the 5% derate, 30 ps of setup uncertainty and ideal clocks::

    worst slack max -75.1
    tns max -911.4
    worst slack min -4.8

=================================================== ================================================ ====== ===== ===== ======
Start                                               End                                              Slack  Cells Cell  Wire
=================================================== ================================================ ====== ===== ===== ======
``u_normalizer.out_phase_q[2]``                     ``u_normalizer.g_operand[6].first_b_q[10]``      -75.1  23    912   111
``u_front.u_zc_gen.coefficient_imag[3]``            ``u_front.u_descrambler.g_sample[1]               -36.3  23    955   9
                                                    .real_imag_low[23]``
``u_front.u_zc_gen.coefficient_real[4]``            ``...g_sample[1].imag_real_low[23]``             -33.7  22    958   4
``u_normalizer.out_phase_q[0]``                     ``u_normalizer.g_operand[6].second_b_q[10]``     -31.1  21    861   109
``u_normalizer.g_operand[1].first_b_q[2]``          ``u_normalizer.g_operand[1].u_dot                 -30.9  27    957   2
                                                    .low_low_q[0][19]``
``u_array.g_lane[0].u_lane.b_real[3]``              ``u_array.g_lane[0].u_lane.x_low[23]``           -26.4  23    950   4
``u_normalizer.g_operand[4].u_dot.first_out[28]``   ``u_normalizer.energy_q[34]``                    -24.3  23    931   32
=================================================== ================================================ ====== ===== ===== ======

Cell and wire are the summed delays in ps, the clock-to-output included.
Three kinds of path miss:

- The normalizer's phase register (``out_phase_q``) selects the operands
  of all eight dot units. Its net fans out to 19 and then 8 loads and
  crosses the east band, 111 ps of wire, and an AND5x1 drives 12.6 fF
  (144 ps). A copy of the phase register for each pair of operand groups,
  or one more register stage on the select, takes this path in.
- The descrambler multiplies a sample by the Zadoff-Chu coefficient and
  rounds in one cycle: 22 to 23 cells, all logic. Its product should be
  split over two register stages.
- The dot units' first stage and the MAC lanes' multiply stages come to
  23 to 27 cells and miss by 25 to 31 ps. The partial-product split ends
  one or two adder levels too late.

Hold misses by 4.8 ps into SRAM write data (50 ps hold) at the fast
corner with ideal clocks; the tree and hold repair will take it.

Checks
------

``make flow-ci`` passed: no unmatched constraint, no unconstrained
endpoint, macros legal, supplies connected, and ``check_floorplan.py``
clean on the global placement and, with ``--placed``, on the detailed
placement. The scan chains are not stitched, so they were not counted.
``r01_place.png`` shows the cell density over the SRAMs.
