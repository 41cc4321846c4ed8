r11: layout of the RTL after the second review
===============================================

The RTL of commit f5dc5e8 (synchronous reset assertion, three-stage
handshake toggles, the invalid flag on ``weight_tuser[6]`` and
``ring_out_ready``) went from synthesis to GDS with ``make layout``, variant
``base``, on 8 threads. It took three passes.

The first pass timed a path from ``ring_rst_n`` to the new port
``ring_out_ready`` at -3.59 ns in every corner. Synthesis had mapped the
reset synchronizer's scan bypass (``test_mode ? ~ring_rst_n : ~stage4_q``)
into an OA222, and the timer does not block the pin's arc through that cell
when ``test_mode`` is held low, so the path met the 1 ns bound on the reset
pins plus the port's 4.5 ns output budget::

    [INFO LPN-0116] The worst path runs from ring_rst_n to ring_out_ready, with slack -3593.681.

The path is false in the functional mode, but rather than add an exception,
``ring_out_ready`` now comes from the synchronizer's last flop directly
(commit f5dc5e8). In the functional mode the value is the same.

The second pass met timing but the die came out 273.456 um wide. The
outline script derived the core again from the new netlist, whose 19 um2 of
extra cells passed one 0.432 um width step. The script now keeps the frozen
core and prints the derived one beside it, and the floorplan stage writes
the outline (commit d535b01). The third pass is the layout below.

========================== ================== ==================
Figure                     r10                r11
========================== ================== ==================
synthesized cells          87,350             87,679
registers                  15,630             15,650
die                        273.02 x 198.72 um 273.02 x 198.72 um
setup, func, SS (flow)     +17.6 ps           +29.7 ps
hold, func, FF (flow)      not recorded       +7.9 ps
setup, shift, SS (flow)    not recorded       +696 ps
hold buffers at CTS        488                482
global-route overflow      0                  0
router violations          0                  0
wire length                0.872 m            0.888 m
SLVT share                 5.4%               8.7%
========================== ================== ==================

The worst setup path at SS runs in lane 2's multiplier
(``b_imag[5]`` to ``save_real``), the next in the normalizer. The floorplan
check passes all its items on the final DEF (die, utilization, SRAM
keep-outs, 220 pins on their edges, layers, supply straps, SLVT share, 17
scan chains). Sign-off figures of this layout are in s04.
