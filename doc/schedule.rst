Bank schedules
==============

The covariance matrices live in the eight ``fakeram_256x128`` banks. A bank
word holds two entries, half 0 in bits 63:0 and half 1 in bits 127:64, and
matrix ``m`` owns offsets 0 to 8 (addresses ``9m`` to ``9m + 8``) in every
bank. The 136 upper-triangle entries of a matrix fill 68 words. The
accumulation and eigen sequencers take every lane operation and bank address
from the schedule package ``rtl/corvo_schedule_pkg.sv``. The script
``scripts/bank_schedule.py`` generates that package after it has proved the
layout and both schedules for every lane count ``L`` from 3 to 6. The
package parameter ``LANES`` selects the tables.

Layout
------

Every lane count uses the same layout. The matrix is cut into 4x4 blocks of
4x4 entries, and each of the six off-diagonal blocks ``(I, J)``, ``I < J``,
takes one offset:

====== ====== ====== ====== ====== ====== ======
Block  (0,1)  (0,2)  (0,3)  (1,2)  (1,3)  (2,3)
Offset 0      1      2      3      4      5
====== ====== ====== ====== ====== ====== ======

Entry ``(4I + r, 4J + c)`` of such a block is placed in bank ``2r + (c >> 1)``,
half ``c & 1``. The ten upper entries of a diagonal block form five words.
The table gives their local entries (half 0 first) and their bank and
offset:

==== ================ ======= ======= ======= =======
Word Entries          Block 0 Block 1 Block 2 Block 3
==== ================ ======= ======= ======= =======
w0   (0,0), (0,1)     0 / 6   5 / 6   2 / 7   7 / 7
w1   (0,2), (0,3)     1 / 6   6 / 6   3 / 7   0 / 8
w2   (1,1), (1,2)     2 / 6   7 / 6   4 / 7   1 / 8
w3   (1,3), (2,2)     3 / 6   0 / 7   5 / 7   2 / 8
w4   (2,3), (3,3)     4 / 6   1 / 7   6 / 7   3 / 8
==== ================ ======= ======= ======= =======

Banks 0 to 3 hold nine words of a matrix and banks 4 to 7 hold eight. The
even set (banks 0, 2, 4 and 6) and the odd set therefore hold 34 words each.

Accumulation
------------

A rank-one update reads every word of the matrix, the lanes compute its
entries, and the word is written back whole ``D = 9`` cycles after its read.
Cycles are counted from the read address register of the first cycle of the
update.

With four lanes an update takes 34 cycles. Cycle ``k`` reads two words of set
``k mod 2`` from two different banks. Lanes 0 and 1 compute halves 0 and 1 of
the first word, and lanes 2 and 3 those of the second. To pair the words, the
script sorts the 34 words of a set by bank and offset and pairs word ``i``
with word ``i + 17``. No bank holds more than 17 of them, so the banks of a
pair always differ. Because ``D`` is odd, the write-back of cycle ``k`` uses
the other set in cycle ``k + 9``.

Every update starts on a cycle of the same parity as the update before it,
and an odd idle gap gets one more idle cycle (parity rule). Reads then always
use the set of the current cycle parity and write-backs the other set, for
back-to-back updates of one matrix or of different matrices.

With three or five lanes some words are split over two cycles. A split word
is read once in its first cycle and held, its second entry is computed in the
next cycle, and both halves are merged and written once. To read 34 words in
even cycles and 34 in odd cycles, some whole words are also read one cycle
before they are computed (held words). A search picks the cycle pattern with
the least holding, counting a held word as four split words. A write-back waits for the later entry, and one more
cycle when the distance from the read would be even, so it always lands on
the other set. A backtracking search then gives banks to the words, keeping
the reads of a cycle, the write-backs of a cycle and the write-backs that
overlap the next update on distinct banks.

Eigen pass
----------

A pass computes all 256 products of ``y = R v`` and only reads. With four
lanes, cycle ``16I + 4J + c`` has lane ``l`` compute row ``4I + l`` times
column ``4J + c``. The partial sum of a row starts at ``J = 0, c = 0``
(``first``) and ends at ``J = 3, c = 3`` (``last``). A product with
``row > col`` uses the conjugate (``conj``) of the stored entry
``(min, max)``. In an upper block the four lanes read four banks, in a lower
block lanes 0 and 1 and lanes 2 and 3 share a word, and the five words of a
diagonal block lie in five banks.

With other lane counts, lane ``l`` takes the ``l``-th run of ``ceil(256 / L)``
products in row-major order, so a row that falls across two runs becomes two
partial sums on two lanes. A seeded search chooses the column order within
each row so that the lanes of a cycle read distinct banks or share a word.
``eigen_store_write`` marks the partial sum that ends first for its row. The
vector store writes that one and adds the later one.

Both matrices in flight share one y buffer, and the normalizer reads rows
``2g`` and ``2g + 1`` of a pass until cycle ``g`` of the next pass. A row of
the next pass may therefore end no earlier than cycle ``g + 1``. A lane whose
run starts with a short partial sum that would end sooner takes it after its
first whole row (row 10 at L = 3 and 6, row 9 at L = 5). The vector store
asserts the rule against the normalizer's ``y_taken``.

Six lanes
---------

With six lanes an update takes 23 cycles. Under the parity rule each
back-to-back update would need one idle cycle and take 24 cycles, which the
sizing does not allow. The script builds such a parity mapping to show it.
Without the idle cycle the first collision is a read of bank 0 in cycle 23
against a write-back of the update before.

A fixed read order with every write-back exactly 9 cycles after its read
cannot work either when any gap between updates is allowed and words are
read in the cycle they are computed. Two reads of one bank in cycles
``p < q`` collide when ``q - p = 9`` and, after a gap of ``q - p - 14``, when
``q - p >= 14``. The banks that read in cycles 0 to 4 are then never the
banks that read in cycles 18 to 22. A read in cycle ``t`` of the first group
rules out ``t + 9``, and one of the second group rules out ``t - 9``. Cycles
0 to 4 need 15 reads and cycles 18 to 22 need 14, which leaves at most 11 of
the 40 bank cycles in cycles 9 to 13, where 15 reads are needed.

The six-lane schedule therefore writes a word back 9 or 10 cycles after its
read. It reads three whole words a cycle (two in cycle 22) in a fixed order
that is the same for any gap, so updates need no idle cycle. The order below
gives one line a bank and one character a cycle. ``R`` marks a word written
back after 9 cycles and ``D`` one written back after 10. The words of a bank
are taken in offset order, and lanes ``2w`` and ``2w + 1`` compute the halves
of the ``w``-th word of the cycle in bank order::

    bank 0  .........RR...DDDD..RRR
    bank 1  ..DD..D.DDDD..RR.......
    bank 2  DDDDDDD.DD.............
    bank 3  RRR.DD.RR...RR.........
    bank 4  .............D.D.RDDDDD
    bank 5  RR.RRRRD...R...........
    bank 6  ............D.D.DDDDDD.
    bank 7  .......D..DDDD..R.RR...

The order was found with the SMT solver z3 on the same per-bank rules, limited
to three write-backs a cycle, and the script keeps it as a table and proves it
on every run. The array must keep 43 of the 68 words one cycle longer in the
write-back path.

Write-back at every lane count
------------------------------

The MAC array builds the schedule that ``LANES`` selects, so you change the
lane count in the package only. At four lanes every word is read and computed
in one cycle and written back 9 cycles later, and the array elaborates to the
same logic as before the other lane counts were built. At the other lane
counts the array derives three constant tables from ``accumulate_op``,
``accumulate_read_cycle`` and ``accumulate_write_cycle`` when it is
elaborated:

- the held entries, whose word is read in the cycle before they are computed
  (the second entry of a split word and both entries of a held word),
- the wait of each entry, the cycles between its result and its write-back
  beyond the 9 of the pipeline,
- the words that each update cycle reads.

A lane waits either 0 cycles or a fixed number of its own, so one mark per
entry is enough. An update has no conjugate and no partial sum, so the
accumulation sequencer marks a held entry in the operation's ``conj`` field
and a waiting entry in its ``last`` field. The marks travel down the lane
pipeline with the operation and cost no register.

============== ======== ====== ======== ========
Lane wait      L = 3    L = 4  L = 5    L = 6
============== ======== ====== ======== ========
1 cycle        lanes 0, none   lanes 0  every
               1               to 3     lane
2 cycles       lane 2   none   lane 4   none
============== ======== ====== ======== ========

A whole word read in cycle ``k`` is computed in ``k`` and written back in
``k + 9``. A held word read in ``k`` is computed in ``k + 1`` and its entries
wait 1 cycle, so it is written back in ``k + 11``. The first entry of a split
word read in ``k`` is computed in ``k`` by the last lane and waits 2 cycles,
the second is computed in ``k + 1`` by lane 0 and waits 1, and the word is
written back once in ``k + 11``. At six lanes a word marked ``D`` waits 1
cycle and is written back in ``k + 10``.

Reads
~~~~~

At three and five lanes the sequencer registers the bank reads of an update
cycle as a list beside the lane operations, and the array requests the reads
from that list. A split or held word is read once, in its read cycle. The list
has as many entries as the most words read in one cycle (2 at L = 3, 4 at
L = 5). Eigen passes, and updates at four and six lanes, read through the
lane operations.

Held entries
~~~~~~~~~~~~

A lane that takes held entries has a 64-bit hold register. In stage 1 of a
held entry's operation, which is stage 2 of the operation that read its word,
the hold register loads the entry from the bank register. It selects only
among the bank halves that the schedule ever holds in that lane (six in lane 0
and two in lane 1 at L = 3). In stage 2 the shuffle register takes the hold
register instead of the bank register. A held entry therefore reaches its
operand register in cycle 5 after its read address register, one cycle later
than other entries and within the specification's bound of 5 cycles.

Wait registers and merge
~~~~~~~~~~~~~~~~~~~~~~~~

The reverse shuffle finds the written words one stage before the write-back
register, as at four lanes, but it looks at three stages: stage 7 for entries
that do not wait and stage ``7 + w`` for the entries of a lane that waits
``w`` cycles. Stage 9 exists only for a lane that waits 2 cycles, and it keeps
only the location of the operation. For each bank the reverse shuffle ORs the
offsets and the update bases of the entries that write it and registers the
whole write address, because entries of two overlapping updates can be
written back in the same cycle.

Each lane that waits has a chain of 64-bit wait registers behind the
write-back register, as long as its wait. In front of the bank's write data, a
one-hot select per half takes the write-back register or the end of the wait
chain of each lane that can write that half, registered in two stages as at
four lanes. A half that only one source writes is wired. The merge of a split
word happens in this select: its first entry leaves the last lane's second
wait register in the same cycle as its second entry leaves lane 0's first
wait register, and the bank writes both halves at once. No merge register is
needed.

The eigen phase starts only once no update is in the pipeline up to stage
``9 + w`` for the longest wait, so the last write-back lands before the first
diagonal read.

========================== ====== ========= ========= =========
Registers added            Stage  L = 3     L = 5     L = 6
========================== ====== ========= ========= =========
read list                  issue  2 x 8     4 x 8     none
hold registers             1      2 x 64    4 x 64    none
wait registers             10, 11 4 x 64    6 x 64    6 x 64
location at stage 9        9      10        10        none
write address, per bank    8      8 x 8     8 x 8     8 x 8
write selects              8, 9   2 x 16    2 x 32    2 x 46
update in flight           11     1         1         none
========================== ====== ========= ========= =========

At four lanes none of these registers exists, and the write address keeps
its 4-bit offset register with the base added in stage 8.

Checks
~~~~~~

============================== ============================================
Assertion                      Condition
============================== ============================================
accumulation sequencer         every entry is computed in its read cycle, or
                               the next for a held entry, and waits 0 or its
                               lane's cycles
MAC array, stage 2             the bank register holds the word that a
                               non-held entry read 2 cycles earlier
MAC array, stage 1             the bank register holds the word that a held
                               entry read, for a lane with a hold register
MAC array, issue               no two list reads, and no two lane reads of
                               different words, in one bank
reverse shuffle                a written word carries both halves, and every
                               result written to a bank belongs to one word
                               and one update
bank array                     no read and write of one bank in a cycle
vector store                   no row written before the normalizer has read
                               it
eigen sequencer                the lanes wait for the normalizer only while
                               the weight FIFO is full
============================== ============================================

At five and six lanes the last of these fails in every bench run. The
normalizer's turnaround of 46 cycles in the second run (33 in the first)
exceeds what a pass leaves it, the pass length less the 11 cycles from the
last issue of a pass to ``pass_done``: 41 cycles at L = 5 and 32 at L = 6.

Figures
-------

============================ ========= ========= ========= ==========
Figure                       L = 3     L = 4     L = 5     L = 6
============================ ========= ========= ========= ==========
update cycles                46        34        28        23
pass cycles                  86        64        52        43
cycles up to last write-back 56        43        38        33
gap rule                     parity    parity    parity    any gap
read to write-back distance  9 or 11   9         9 or 11   9 or 10
split words                  23        0         14        0
held words                   12        0         8         0
most reads in a cycle        2         2         4         3
most write-backs in a cycle  2         2         4         3
rows split in a pass         2         0         3         5
============================ ========= ========= ========= ==========

The most reads and write-backs are counted over the whole simulated update
sequence, including the cycles where two updates overlap.

Package
-------

========================== =========== =============================================
Name                       Type        Content
========================== =========== =============================================
ACCUMULATE_CYCLES          int         cycles of an update
EIGEN_CYCLES               int         cycles of a pass
ACCUMULATE_SPAN            int         update cycles up to the last write-back, plus one
ACCUMULATE_PARITY          bit         1 when the parity rule applies
lane_op_t                  struct      valid, row, col, bank, offset, half, conj, first, last
accumulate_op              lane_op_t   entry of a lane in an update cycle and its location
eigen_op                   lane_op_t   product of a lane in a pass cycle and its stored entry
entry_location             [7:0]       {bank, offset, half} of entry (min, max)
accumulate_read_cycle      [6:0]       update cycle in which the lane's word is read
accumulate_write_cycle     [6:0]       update cycle in which the lane's word is written back
eigen_store_write          bit         partial sum that ends first for its row
========================== =========== =============================================

The operation functions take ``(cycle, lane)`` and return zero for an idle
lane or a cycle past the end. In ``accumulate_op``, ``conj``, ``first`` and
``last`` are always 0. Every function is a ``case`` on its inputs with
constant results.

Proof
-----

The script simulates the schedules exhaustively and reports each check as it
runs. Any failure names the cycle and bank and makes the script exit with a
non-zero status.

============ ==================================================================
Check        What is proved
============ ==================================================================
layout       the 136 entries map one to one onto word halves in 9 offsets of 8 banks
update       every entry once, each word read before its entries and written
             after its last result, parity sets and odd write-back distance
sequence     no bank with two accesses in a cycle and no read of a word before
             its pending write-back, over updates of the same and of different
             matrices with every idle gap from 0 to 10 cycles under the gap rule
eigen        every product once, ``conj`` exactly when row > col, one read a bank
             a cycle unless the word is shared, partial sums that cover each
             row exactly, a correct store write flag and no row written before
             the normalizer has read that row of the previous pass
============ ==================================================================

With ``--inject-fault`` the script also corrupts every schedule in thirteen
ways, among them a word moved to a colliding bank, early, late and held
write-backs, a dropped entry, unrounded odd gaps, two eigen columns swapped
into a bank conflict, a wrong ``conj``, a missing ``last`` and a row ended in
the first cycle of a pass. It exits with
0 only when the proof catches every fault.

Running the script
------------------

To prove the schedules and write the package, run this from the repository::

    python3 scripts/bank_schedule.py

To prove them without writing, and to see every check fail on a bad input::

    python3 scripts/bank_schedule.py --check
    python3 scripts/bank_schedule.py --check --inject-fault

The script uses only the Python 3 standard library and takes about a second.
After you regenerate the package, check that both front ends accept it (the
unused-parameter warnings are expected)::

    verilator --lint-only -Wall rtl/corvo_pkg.sv rtl/corvo_schedule_pkg.sv
    yosys -p "read_slang rtl/corvo_pkg.sv rtl/corvo_schedule_pkg.sv"
