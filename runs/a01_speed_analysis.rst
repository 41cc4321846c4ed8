a01: release 1.2 at 833 ps
==========================

Release 1.3 runs ``clk`` at 833 ps (1.2 GHz) with every other constraint of
release 1.2. This record times release 1.2 at that period twice: its routed
database as it stands, and its synthesized netlist placed again with the
placer's repair aimed at 833 ps. The first shows every path that the faster
clock breaks. The second shows which of them sizing and buffering cannot
mend, and so call for a change in the RTL. The "Speed grade" section of the
design specification takes its changes from this record.

Both tables come from ``make speed-paths`` (``scripts/speed_paths.tcl`` and
``scripts/speed_paths.py``), with the SDC of commit acad071, at SS in one
session for the corner. Run a01r reads run v12's routed database and
extraction (the database of run s08, equal to v12's), with the clock tree
propagated. Run a01p places run v12's synthesized netlist (commit 67693b2)
on release 1.1's floorplan, with the flow's placement, repair and detailed
placement at 833 ps, and times it with estimated wires and ideal clocks.
Depth counts the cells on a path. The cell and wire shares split the data
path from the launching register's output to the end point, and skew is the
capture clock's arrival less the launch clock's.

Routed database at 833 ps (run a01r)
------------------------------------

Release 1.2 met 1.0 GHz with 19 ps to spare, and its repair stopped there, so
at 833 ps every unit fails by about the 167 ps that the period lost:

=========== ========== ============ ==============
Mode        Worst ps   Failing ends Total ps
=========== ========== ============ ==============
func, SS    -152.0     4,486        -323,076
shift, SS   (none)     0            0
=========== ========== ============ ==============

Hold is a same-edge check and does not change with the period. The shift
mode keeps its 10 ns clocks. The worst path of each unit in the functional
mode:

.. code-block:: text

  unit                     failing   worst depth  cell  wire   skew  worst path
  normalizer                   466  -152.0    20   99%    1%  -13.1  u_normalizer.b_q[*] -> u_normalizer.g_unit[*].u_dot.high_q[*][*] [normalizer turnaround]
  MAC lanes                    660  -151.9    15   99%    1%   -0.5  u_array.g_lane[*].u_lane.b_real[*] -> u_array.g_lane[*].u_lane.save_imag[*]
  descrambler                  281  -151.9    20  100%    0%    0.5  u_front.u_sounding_rx.item_data[*] -> u_front.u_descrambler.g_sample[*].real_real_quarter[*]
  Zadoff-Chu generator         245  -151.6    12   99%    1%   -2.9  u_front.u_zc_gen.sine_index[*] -> u_front.u_zc_gen.sine_magnitude[*]
  IDFT                         343  -151.5    15  100%    0%    3.2  u_front.u_idft.sine_magnitude[*] -> u_front.u_idft.sum_q[*]
  eigen sequencer               53  -150.6    12  100%    0%   -6.3  u_array.u_eigen_sequencer.state[*] -> u_array.u_eigen_sequencer.issue_op[*]
  bank array                   162  -150.1    18   99%    1%    4.5  u_array.u_accumulate_sequencer.issue_tag[*] -> u_array.u_bank_array.port_address[*]
  vector store                1875  -148.0    18   99%    1%    2.0  u_array.y_value[*] -> u_store.g_partial.magnitude_q[*]
  shuffle reverse               33  -145.7    16  100%    0%    2.8  u_array.tag_stage[*][*] -> u_array.u_shuffle_reverse.g_wait.address[*]
  sounding receiver             98  -144.6    17   97%    3%      -  sounding_tuser[*] -> u_front.u_sounding_rx.status_dropped_slots[*]
  weight transmitter            65  -143.3     7   93%    7%      -  weight_tready -> u_weight_tx.beat_q[*]
  top level                     45  -140.9     5   92%    8%      -  weight_tready -> clockgate [gate enable]
  ports                         21  -134.7     4   86%   14%  -15.5  u_front.u_descrambler.g_sample[*].real_imag_quarter[*] -> scan_out[*]
  MAC array                      1  -115.4     3   93%    7%      -  scan_in[*] -> u_array.op_stage[*][*]
  accumulate sequencer          33  -101.6    10   99%    1%   -6.0  u_array.u_accumulate_sequencer.state[*] -> u_array.u_accumulate_sequencer.issue_op[*]
  shuffle forward              100   -89.6    10   98%    2%   10.1  u_array.tag_stage[*][*] -> u_array.u_shuffle_forward.entry[*]
  sample buffer                  3   -85.4    13   97%    3%      -  sounding_tuser[*] -> u_front.u_sample_buffer.half_busy[*]
  exponent tracker               2   -74.1     4   95%    5%      -  scan_in[*] -> u_array.u_exponent_tracker.exponent[*]
  path kinds
  read latency           worst  -146.4 ps, 58 of 58 below 0: u_array.u_shuffle_forward.entry[*] -> u_array.g_lane[*].u_lane.a_imag[*]
  normalizer turnaround  worst  -152.0 ps, 2070 of 2070 below 0: u_normalizer.b_q[*] -> u_normalizer.g_unit[*].u_dot.high_q[*][*]
  gate enable            worst  -151.3 ps, 53 of 53 below 0: u_store.keep_q[*] -> u_normalizer.g_operand[*].u_change_gate.u_clock_gate.u_icg
  into SRAM              worst  -138.0 ps, 118 of 118 below 0: u_array.y_value[*] -> u_array.u_bank_array.g_bank[*].u_sram.u_macro
  out of SRAM            worst   -86.8 ps, 1 of 1 below 0: u_array.u_bank_array.g_bank[*].u_sram.u_macro -> u_array.u_bank_array.g_output[*].u_change_gate.u_clock_gate.u_icg

The paths are cell delay almost entirely, and skew moves none of them by more
than 16 ps. The marks are: read latency, a path between two stages of the
bound from the read address register to the lane's operand register (read
address, SRAM, bank-side output register, shuffle entry register, operand
register); normalizer turnaround, a path inside the normalizer, whose every
cycle counts in the turnaround; gate enable, a path into the enable of a
clock gate (the change gates' comparisons, the SRAM gates and synthesis's
gates); into and out of SRAM, paths to an SRAM input pin or from its output.
This table alone cannot tell a path that needs an RTL change from one that
release 1.2's repair simply left at its 1.0 GHz target.

Netlist placed at 833 ps (run a01p)
-----------------------------------

With repair aimed at 833 ps, 267 endpoints still fail, by up to 67.3 ps
(total -4,537 ps), all in six units. Every other unit, and every marked path
kind but the normalizer's, has room:

.. code-block:: text

  unit                     failing   worst depth  cell  wire   skew  worst path
  Zadoff-Chu generator          19   -67.3    19  100%    0%      -  u_front.u_zc_gen.cosine_magnitude[*] -> u_front.u_zc_gen.cosine_quarters[*]
  MAC lanes                     80   -62.2    13   98%    2%      -  u_array.g_lane[*].u_lane.b_imag[*] -> u_array.g_lane[*].u_lane.save_imag[*]
  descrambler                   77   -54.3    26  100%    0%      -  u_front.u_descrambler.g_sample[*].real_real_quarter[*] -> u_front.u_descrambler.g_sample[*].real_middle[*]
  normalizer                    66   -43.3    22   99%    1%      -  u_normalizer.b_q[*] -> u_normalizer.g_unit[*].u_dot.low_q[*][*] [normalizer turnaround]
  IDFT                          14   -41.1    25  100%    0%      -  u_front.u_idft.sine_negative[*] -> u_front.u_idft.sum_s[*]
  sounding receiver             11   -36.5    14   94%    6%      -  sounding_tuser[*] -> u_front.u_sounding_rx.status_good_slots[*]
  sample buffer                  0     5.2    14   95%    5%      -  sounding_tuser[*] -> u_front.u_sample_buffer.half_busy[*]
  vector store                   0    31.8    17   99%    1%      -  u_array.y_value[*] -> u_store.g_partial.magnitude_q[*]
  weight transmitter             0    36.6     7   82%   18%      -  weight_tready -> u_weight_tx.beat_q[*]
  bank array                     0    41.9    17   99%    1%      -  u_array.u_accumulate_sequencer.issue_tag[*] -> u_array.u_bank_array.port_address[*]
  eigen sequencer                0    63.4    11  100%    0%      -  u_array.u_eigen_sequencer.state[*] -> u_array.u_eigen_sequencer.issue_op[*]
  shuffle reverse                0    80.3    12   99%    1%      -  u_array.op_stage[*][*] -> u_array.u_shuffle_reverse.g_wait.address[*]
  accumulate sequencer           0    82.8    14   96%    4%      -  u_core_reset.stage4_q -> u_array.u_accumulate_sequencer.issue_op[*]
  path kinds
  read latency           worst    34.1 ps, 0 of 51 below 0: u_array.u_shuffle_forward.entry[*] -> u_array.g_lane[*].u_lane.a_imag[*]
  normalizer turnaround  worst   -43.3 ps, 66 of 1334 below 0: u_normalizer.b_q[*] -> u_normalizer.g_unit[*].u_dot.low_q[*][*]
  gate enable            worst    71.9 ps, 0 of 29 below 0: u_store.v_q[*] -> u_normalizer.g_operand[*].u_change_gate.u_clock_gate.u_icg
  into SRAM              worst    93.7 ps, 0 of 63 below 0: u_array.u_shuffle_reverse.g_wait.g_bank[*].g_half[*].g_lane[*].g_late[*].g_source.select -> u_array.u_bank_array.g_bank[*].u_sram.u_macro
  out of SRAM            worst   138.0 ps, 0 of 3 below 0: u_array.u_bank_array.g_bank[*].u_sram.u_macro -> u_array.u_bank_array.g_output[*].u_change_gate.u_clock_gate.u_icg

The failing register groups, with the stages beside them that have room:

===================== ================================ ======== ===== ================================================
Unit                  Register group                   Worst ps Depth Stages with room (worst ps)
===================== ================================ ======== ===== ================================================
Zadoff-Chu generator  cosine_quarters                  -67.3    19    coefficient_imag +1, phase_step +10
Zadoff-Chu generator  sine_product, sine_quarters      -46.1    22    cosine_product +10, gain_low +17
MAC lanes             save_imag, save_real (stage 5)   -62.2    13    b operands +61, high (stage 6) +83
descrambler           real_middle, quarter products    -54.3    26    product_real +34, product_imag +31
normalizer            dot unit low_q, high_q (stage 1) -43.3    22    operands a_q, b_q +120
normalizer            pair_sum (stage 2), energy_q     -13.3    23    shifted_q +50
IDFT                  sum_s, sum_q, upper_product      -41.1    25    sum_p +24, sum_r +28, bin_sum +44
sounding receiver     status counters, ready           -36.5    14    (port paths: 400 ps of the period outside)
===================== ================================ ======== ===== ================================================

The read-latency network (bank array, shuffle and the lanes' operand
registers) keeps at least 34 ps at 833 ps and needs no change. Neither do
the change gates' comparisons and enables (72 ps) nor the SRAM paths (94 ps
in, 138 ps out) at placement. They fail on the routed database only because
release 1.2 was routed for 1.0 GHz. The six failing units each have a stage
that misses by 36 to 67 ps beside a stage with room, so each is a case for
moving logic between its stages before adding one.

Synthesis of the same RTL for 833 ps (run a01s) placed worse, at -87.8 ps
and -21,975 ps in total. The same six units fail by 71 to 88 ps, and three
paths more by up to 36 ps (a scan output, the sample buffer's busy flags
from the sounding port, the vector store's magnitude bits), so the failures
are the RTL's and not release 1.2's synthesis target.

Not checked here: hold at FF, which the period does not move, and the
routed timing of the new RTL, which the release runs give.
