q01: units equal to release 1.2
===============================

``make equiv-units`` ran in this branch at commit 05acc6c, whose RTL equals
release 1.2's (commit 67693b2) in every unit, with only the constraints of
the 1.2 GHz grade changed since. Every one of the 22 units
that keeps its registers was proved equal to release 1.2, register by
register, in 1 minute 29 seconds of wall time on two jobs of one thread.
The units under change (``EQUIV_UNITS_CHANGED``) and the top were not
checked.

=========================== ============ ======= =============================
Unit                        Result       Time s  Note
=========================== ============ ======= =============================
corvo_accumulate_sequencer  equivalent   5
corvo_bank_array            equivalent   30      eight SRAMs as gates
corvo_change_gate           equivalent   5       default width, 8 bits
corvo_clock_gate            equivalent   3
corvo_config_link           equivalent   3
corvo_eigen_sequencer       equivalent   5
corvo_estimate_buffer       equivalent   6       SRAM as gates
corvo_exponent_tracker      equivalent   5
corvo_mac_array             equivalent   37      three MAC lanes as boxes,
                                                 eight SRAMs as gates
corvo_operand_register      equivalent   4
corvo_reset_sync            equivalent   4
corvo_ring_node             equivalent   4       ring_clk alone
corvo_rsqrt_table           equivalent   5       no clock
corvo_sample_buffer         equivalent   6       SRAM as gates
corvo_shuffle_forward       equivalent   4
corvo_shuffle_reverse       equivalent   5
corvo_sram_256x128          equivalent   8       SRAM as gates
corvo_sram_256x64           equivalent   7       SRAM as gates
corvo_sync_bit              equivalent   3
corvo_vector_loader         equivalent   5
corvo_vector_store          equivalent   7
corvo_weight_tx             equivalent   5
=========================== ============ ======= =============================

Since the RTL of these units is unchanged, both syntheses gave the same
netlist, byte for byte, and each proof is a sanity check of the set-up
until the branches under change land. The front end, with its four units
under change as boxes and its buffers' SRAMs as gates, was also proved
equal in 10 seconds once it was taken off the changed list, so it can leave
that list if its own branch keeps its registers.

Planted fault
-------------

``tests/faults/weight_pointer_reset.patch`` gives the weight FIFO's read
pointer a reset value of 1. On a clone with the patch applied, ``make
equiv-units EQUIV_UNITS=corvo_weight_tx`` took 18 seconds, the SRAM models
included, and failed::

    equiv-units: corvo_weight_tx NOT EQUIVALENT, 7 s
    equiv-units: 0 of 1 units equivalent to release 1.2
    equiv-units: FAIL, corvo_weight_tx

The checker named the first output that differs, ``weight_tdata[0]``, and
the register behind it, ``read_pointer_q``, whose changed reset also
changed its cell, so the registers were paired by behaviour. Sign-off's
fault check ran the same command on a clean and on a patched copy in 16
seconds, and it is now a ``[[fault]]`` of ``signoff/corvo_bfw.toml``.

Not checked
-----------

- The top, ``corvo_bfw``, and the eight units under change are left to
  simulation.
- The SRAM wrappers and buffers rest on the SRAM simulation models.
- Parameterized units are proved at their default values only.
- A unit name that the target cannot find, or whose synthesis fails, ends
  as no answer and fails the target. This was tried with a made-up unit
  name.
