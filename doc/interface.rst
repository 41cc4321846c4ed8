Corvo-BFW interface
===================

Corvo-BFW has two AXI4-Stream interfaces on ``clk``, a register ring on
``ring_clk``, and scan ports. This document gives what you see at every port
and register, including what happens during and right after each reset.
Releases 1.0 and 1.1 differ only in the register ring, where release 1.1
adds a broadcast write and a new id. Release 1.2 has release 1.1's function
at every port and register, at lower power, and keeps its id, so a ring
master cannot tell releases 1.1 and 1.2 apart. Release 1.3 is the 1.2 GHz
grade of release 1.2, with the same function, registers and id. Every
sounding beat reaches the framing one ``clk`` cycle later, so the weights
of a slot leave one cycle later, and nothing else changes at the ports. A
ring master cannot tell the grades apart, so the views and documents name
the grade. Release 1.4 is a smaller derivative at 1.0 GHz with release 1.2's
function, registers and id. Every beat and weight is the same as in release
1.2, and while ``weight_tready`` is high every weight leaves in the same
cycle. The core holds one finished vector instead of two in front of the
weight port, so under backpressure its passes stop sooner (see Weight
stream). A ring master cannot tell releases 1.2 and 1.4 apart either.
Release 1.5 is release 1.4 with four MAC lanes in place of three. Every
beat, weight and register is the same, but the weights of a slot leave
sooner (17,418 cycles after the last sounding beat on the workload, against
23,313) and ``sounding_tready`` holds beats off less often (see Sounding
stream). A ring master cannot tell releases 1.4 and 1.5 apart by the id or
by any register. Release 1.6 is release 1.5 with three port rules mended.
The second eigenvector of every single-update matrix (8 PRBs and one
symbol) leaves flagged invalid, a slot with no user sends no vector when
the next set is committed during it, and the last beat of a slot of up to
four groups is held until the previous slot's eigen passes have ended (see
Framing and Weight stream). Every other beat and weight is the same, and
its id is 0xC0B2.

Ports
-----

==================== ===== ====== ========== =========================================
Port                 Dir   Width  Clock      Function
==================== ===== ====== ========== =========================================
clk                  in    1                 core clock, 1.0 GHz (1.2 GHz in release 1.3)
ring_clk             in    1                 ring clock, 100 MHz, asynchronous
rst_n                in    1      async      core reset, active low
ring_rst_n           in    1      async      ring reset, active low
sounding_tdata       in    64     clk        two antenna samples
sounding_tvalid      in    1      clk        beat valid
sounding_tready      out   1      clk        beat accepted when high with tvalid
sounding_tlast       in    1      clk        last beat of a sounding symbol
sounding_tuser       in    2      clk        bit 0 slot start, bit 1 last symbol
weight_tdata         out   64     clk        two weight samples
weight_tvalid        out   1      clk        beat valid
weight_tready        in    1      clk        beat accepted when high with tvalid
weight_tlast         out   1      clk        last beat of an eigenvector
weight_tuser         out   7      clk        user, subband, eigenvector, invalid flag
ring_in_valid        in    1      ring_clk   ring word valid
ring_in_data         in    16     ring_clk   ring word
ring_out_valid       out   1      ring_clk   ring word valid
ring_out_data        out   16     ring_clk   ring word
ring_out_ready       out   1      ring_clk   node takes ring words when high
scan_en              in    1                 scan shift enable
test_mode            in    1                 bypasses the reset synchronizers
scan_in              in    17                scan chain inputs
scan_out             out   17                scan chain outputs
==================== ===== ====== ========== =========================================

Sounding stream
---------------

A beat carries antennas ``2p`` and ``2p+1`` of one resource element (RE).
Each 32-bit sample has I in the low half and Q in the high half, both 16-bit
two's complement.

========== =========================
Bits       Content
========== =========================
15:0       antenna 2p, I
31:16      antenna 2p, Q
47:32      antenna 2p+1, I
63:48      antenna 2p+1, Q
========== =========================

Eight beats (``p = 0..7``) make one RE, and REs come in subcarrier order, so
a symbol is ``96 * n_prb`` beats. ``sounding_tlast`` marks the symbol's last
beat. ``sounding_tuser[0]`` marks the first beat of a slot, and
``sounding_tuser[1]``, together with ``sounding_tlast``, marks the last beat of
the slot's last sounding symbol. A slot has ``n_sym`` sounding symbols, as
configured.

The receiver keeps the REs whose index ``k`` within the symbol satisfies
``k mod 4 = comb``. The other beats are accepted and dropped.

Framing and malformed slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Outside a slot the receiver drops beats until one carries ``tuser[0]``. That
beat starts a slot, even in the middle of another one, which is then
dropped. The new slot runs under the configuration in force, and a waiting
set is copied after it. A slot is dropped, with no weights for it, when:

- ``tlast`` arrives at a beat count other than ``96 * n_prb``, or the count
  is reached without ``tlast``,
- the ``n_sym``-th symbol ends without ``tuser[1]``, or a symbol before it
  ends with ``tuser[1]``.

The receiver then drops every beat up to the next ``tuser[0]`` and counts
the slot in the status register's dropped-slot field.

``sounding_tready`` is low while the core is in reset, until a configuration
has been copied into the core after the reset, while a committed
configuration waits to be copied at a slot boundary, and while both sample
buffer halves are busy. It is also low at the last beat of a slot (the last
beat of its last symbol) until the eigen passes of the previous slot have
ended (a dropped slot has none). A slot of up to four groups of REs
(``n_prb x n_sym`` up to 16) fits whole in the buffers, so without this hold
its deadline would start while the core still works on the earlier slot.

The buffers fill when the covariance updates lag the input. Within a slot
that follows an idle block, ``sounding_tready`` is low in about 5% of the
slot's cycles at full input rate at four lanes and about 28% at three
(releases 1.4 and earlier). A slot that arrives while the previous slot's
eigenvectors are still computed is held off, once its first four groups of
REs are buffered, until that computation ends (42% of its cycles on the
workload at four lanes, 57% at three).

Weight stream
-------------

Eight beats carry one eigenvector of 16 weights in the sample layout above
(weights ``2b`` and ``2b+1`` in beat ``b``). Each weight is Q1.14, so a
valid vector has a norm of 2^14. ``weight_tlast`` marks beat 7.

================= ==============================
weight_tuser bits Content
================= ==============================
3:0               user (cyclic shift), 0 to 11
4                 subband
5                 eigenvector, 0 dominant, 1 second
6                 invalid: the vector is all zeros
================= ==============================

An invalid vector is sent in these cases:

- the second eigenvector of every matrix in a slot of 8 PRBs and one
  symbol, whose matrices have a single update,
- both eigenvectors of a matrix whose rounded entries are all zero, such as
  that of a cyclic shift in the mask with no signal,
- a second eigenvector whose last power-method pass leaves a squared norm
  below 2^18. This can happen for a second eigenvalue below 1/100 of the
  first, and for a matrix whose entries are a few LSB (matrix exponent 0)
  even when its two eigenvalues are equal.

A second eigenvector whose eigenvalue is below 1/100 of the first, such as
that of a matrix of several equal or nearly equal updates, can also leave
valid holding rounding residue. Treat it as a hint only.

The beamformer must not use an invalid vector. ``weight_tuser[6]`` is the
same on all eight beats.

For each user of the mask, in increasing order, the vectors leave as subband
0 first, subband 1 first, subband 0 second, subband 1 second.
``weight_tvalid`` is low while the core is in reset. A core reset in the
middle of a vector leaves a partial vector, so reset the beamformer's input
with the core.

The core holds one finished vector besides the beat in the output register
(two vectors up to release 1.3). The normalizer hands over the next vector
only once the held one has moved its last beat into the output register, and
the eigen passes wait for the normalizer meanwhile. With ``weight_tready``
held high a vector leaves in 8 cycles and no pass waits. A stall of
``weight_tready`` longer than the time to the next finished vector, about one
pass, therefore stops the passes for the rest of the stall and delays every
later weight of the slot by as much. Each beat stays valid and unchanged
until it is taken.

Register ring
-------------

The ring carries 16-bit words on ``ring_in_data`` when ``ring_in_valid`` is
high. Two valid words form a packet, a header and then a data word; they
need not be on consecutive cycles. A node forwards every word one
``ring_clk`` cycle later on ``ring_out_*``.

====== =============================================
Header Content
====== =============================================
15     done: the packet has been served
14     write (1) or read (0)
13:8   hop count
7:0    register address
====== =============================================

A node serves a header with done 0 and hop count 0: it forwards the header
with done set and, on the data word, writes the register or replaces the
data word with the register's value. A header with done 0 and a non-zero hop
count leaves with the count decremented. A served packet passes unchanged.
A ring master therefore reaches the n-th node with hop count n - 1 and reads
the response at the end of the chain.

The node takes a word at a rising edge of ``ring_clk`` when ``ring_in_valid``
and ``ring_out_ready`` are both high. ``ring_out_ready`` is low while the
node's synchronized ring reset is asserted, which covers the whole ring reset
and the cycles after ``ring_rst_n`` rises until the node can take a header. A
core reset does not lower it. Words presented while ``ring_out_ready`` is low
are ignored: they are not forwarded and do not count towards a packet.

Because the ring input has no other flow control, a ring master must start no
packet until ``ring_out_ready`` is high at every node of the ring. A packet
during which ``ring_out_ready`` goes low at any node has been cut by a ring
reset and is lost. The master then sends none of its remaining words and
sends the whole packet again once every node is ready.

Registers
~~~~~~~~~

======= ========== ====== ================================================
Address Name       Access Content
======= ========== ====== ================================================
0x00    id         R      0xC0B1 in release 1.0, 0xC0B2 in release 1.1
                          and later
0x01    prb        RW     bits 2:0, n_prb / 8 - 1
0x02    symbols    RW     bits 1:0, n_sym - 1
0x03    comb       RW     bits 1:0, comb offset
0x04    root       RW     bits 7:0, Zadoff-Chu root q (taken mod N)
0x05    users      RW     bits 11:0, user mask, bit u for cyclic shift u
0x06    commit     RW     write: commit; read bit 0: a commit in flight
0x07    status     R      last status word from the core
======= ========== ====== ================================================

Registers 0x01 to 0x05 are shadow registers: writing them changes nothing
in the core. A write to ``commit`` copies them into the committed set and
sends it to the core, which takes it at the next slot boundary. A commit
written while another is in flight waits, and is sent when the first is
acknowledged, with the shadow values of that moment. At most one commit
waits, so a commit written while one waits joins it. The waiting commit
takes the shadow registers as they are at the ``ring_clk`` edge where the
acknowledgement is seen, so a write taken at that same edge is not in the
set. The acknowledgement's timing cannot be seen at the ring ports, so
commit again after a write that you send while a commit waits. A commit
written while the core is in reset also waits, and is sent once the core
has left reset. A commit that waits when the core leaves reset is sent in
place of the committed set, so the core copies one set. Commit bit 0 reads 1
while a commit is in flight or waits. The set sent again after a core reset
is a copy, counted in status bits 15:12, and commit bit 0 reads 1 until the
core has copied it (and for up to 3 ``ring_clk`` cycles after). A committed
set waits in the core at most 4 ``ring_clk`` and 3 ``clk`` cycles after the
``ring_clk`` edge that takes the commit's data word, once any earlier set
has been copied, and a slot whose first beat is taken sooner may run under
either set. A new status word shows in the status register within 8
``ring_clk`` cycles of the change.
Unused bits read 0. The id and status registers ignore writes, and
unmapped addresses read 0 and ignore writes.

============ ==========================================
status bits  Content
============ ==========================================
15:12        configurations copied into the core, mod 16
11:8         dropped slots, mod 16
7:0          well-formed slots received, mod 256
============ ==========================================

Broadcast write
~~~~~~~~~~~~~~~

A write header with done 1 and hop count 63 is a broadcast write. A node of
release 1.1 or later writes the addressed register from the data word, exactly
as it does for a served write, and forwards both words unchanged. One packet thus
writes the register at every node, and a broadcast to ``commit`` commits at
every node. A node of release 1.0 passes a broadcast unchanged and writes
nothing. Read the id register to tell the two apart.

======================== ================= ==========================
Header                   Release 1.0       Release 1.1 and later
======================== ================= ==========================
done 0, hop count 0      served            served
done 0, hop count 1..63  count decremented count decremented
done 1, write, count 63  passed            written and passed
done 1, write, count <63 passed            passed
done 1, read             passed            passed
======================== ================= ==========================

A passed packet leaves the node unchanged, and the node neither writes nor
reads a register for it. The node handles broadcasts and addressed packets
in the order they arrive, so a packet that follows a broadcast sees its
write. Where a broadcast meets another request at a node of release 1.1:

- A broadcast to ``commit`` while a commit is in flight waits, as an
  addressed commit does. The node sends it when the first is acknowledged,
  with the shadow values of that moment.
- A broadcast to a shadow register while a commit is in flight changes the
  shadow register. The set in flight does not change, and a commit that
  still waits takes the new value when it is sent.
- A broadcast cut by a ring reset writes nothing at a node that has not
  taken its data word. A node that took both words before the reset
  reached it has written, or committed, as for any write. The ring reset
  clears the shadow registers of every node that it reaches, cancels a
  commit that waits there and ends one that its core has not yet copied.
  The core keeps the set that it copied last, and commit bit 0 reads 0.
  Write the shadow registers again before you send a cut broadcast to
  ``commit`` again. A node that had taken the first one commits a second
  time, and its status bits 15:12 count both copies.

A broadcast is not acknowledged: it comes back exactly as it was sent,
whether any node wrote or not. Before you rely on broadcasts, read the id
of every node with addressed reads, and write the nodes of release 1.0 with
addressed packets. Each node takes a broadcast commit at its own core's
next slot boundary, or later if a commit is already in flight there, so
nodes can switch to the new set in different slots. To confirm a broadcast
commit, read commit bit 0 and status bits 15:12 at each node.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous. Each takes effect in its own
domain on the second or third rising clock edge after it falls, and the
domain leaves reset on the fourth or fifth edge after it rises. Until the
reset takes effect the ports behave as before it, so ``sounding_tready``,
``weight_tvalid`` and ``ring_out_valid`` go low within four edges. Hold each
reset low for at least three edges of every clock that it resets.

Each side's end of the two handshakes is held in reset while either domain
is in reset, and until the other side has seen that reset, so a reset of
one domain alone, however short, completes no transfer. On the ring side,
wait for ``ring_out_ready`` rather than for a number of ``ring_clk`` cycles
after ``ring_rst_n`` rises, because the synchronizer latency is not part of
the interface.

================ ============================================================
Reset            Effect
================ ============================================================
rst_n alone      The core's data path restarts empty. ``sounding_tready``,
                 ``weight_tvalid`` go low. The ring keeps its registers and
                 sends the committed set again once the core is out of
                 reset (nothing, if a ring reset has cleared it since:
                 ``sounding_tready`` then stays low until a commit has been
                 copied); the core then raises ``sounding_tready`` and drops
                 beats until a slot start. The status register then shows
                 the core's new status word, which restarts from zero.
                 ``ring_out_ready`` stays high.
ring_rst_n alone Shadow and committed registers clear, ``ring_out_valid``
                 and ``ring_out_ready`` go low. Words on ``ring_in_*`` are
                 ignored and a packet in progress is lost.
                 ``ring_out_ready`` rises when the node can take a header.
                 The status register reads 0 until the core's status word
                 arrives again, at most 8 ``ring_clk`` cycles after
                 ``ring_out_ready`` rises. The core keeps its configuration
                 and data path.
                 No transfer is started or completed by either side while
                 the other is in reset.
both             Power-up state: no configuration, ``sounding_tready`` low
                 until the first commit has been copied.
================ ============================================================
