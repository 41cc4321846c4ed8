Corvo-BFW design specification
==============================

Corvo-BFW turns one slot of uplink sounding into downlink beam weights for
16 antennas. It takes the receive FFT output for up to 64 PRBs, separates up
to 12 users by cyclic shift, accumulates a 16x16 Hermitian covariance matrix
for every user and subband, and after the slot's last sounding symbol
computes the two dominant eigenvectors of each matrix with a fixed
five-pass power method ("Baseband Processor for RF-MIMO WLAN", Section IV,
Steps A and B). The block is hardened flat in ASAP7 at a 1.0 GHz core clock.

The fixed-point model in ``model/corvo_model.py`` defines every output bit.
This document gives the formats, the order of operations and the hardware
that carries them out. Port-level behaviour is in the interface
specification (``doc/interface.rst``).

Data flow
---------

===================== ============================================= ==================
Unit                  Job                                           Rate
===================== ============================================= ==================
sounding receiver     framing, comb extraction, slot bookkeeping    1 beat a cycle
Zadoff-Chu generator  windowed descrambling coefficient per comb RE 1 per comb RE
descrambler           sample times coefficient                      2 samples a cycle
sample buffer         ``fakeram_256x64``, two halves of 96 words    1 access a cycle
windowed IDFT         12-point transform across one group           2 antennas a cycle
estimate buffer       ``fakeram_256x64``, two halves of 96 words    1 access a cycle
vector loader         one user's 16-antenna vector per update       8 cycles a vector
MAC lanes (L = 3)     complex multiply-accumulate                   L entries a cycle
Hermitian shuffle     bank words to lanes and lane results back     both directions
covariance banks      eight ``fakeram_256x128``                     1 access a bank
exponent tracker      magnitude bits of each matrix                 at write-back
vector store          v, y, start column and first eigenvector      two matrices
normalizer            Gram-Schmidt, norm, reciprocal square root    between passes
weight transmitter    one-vector buffer and AXI4-Stream master      1 beat a cycle
ring node             register ring, shadow and commit registers    ``ring_clk``
===================== ============================================= ==================

Numerics
--------

All samples are complex with 16-bit signed I and Q. ``rne(x, s)`` is a shift
right by ``s`` bits that rounds half to even, and ``sat(x, n)`` clamps to the
n-bit signed range. Every requantization in the design is ``sat(rne(...))``.
Sums are exact: every accumulator is wide enough that the order of additions
does not matter.

Zadoff-Chu reference
~~~~~~~~~~~~~~~~~~~~

A symbol has ``M = 3 * n_prb`` comb REs, numbered ``m`` in subcarrier order.
The base sequence length ``N`` is the largest prime below ``M``:

====== == == == == === === === ===
n_prb  8  16 24 32 40  48  56  64
N      23 47 71 89 113 139 167 191
====== == == == == === === === ===

The sequence index is ``n = m mod N`` and the root is ``q = root mod N``.
The phase numerator ``p(n) = q n (n+1) / 2 mod N`` is kept incrementally:
``p(0) = 0``, ``d(0) = q``, ``p(n+1) = (p(n) + d(n)) mod N`` and
``d(n+1) = (d(n) + q) mod N``, restarting at ``n = 0``. The phase in
1/1024 turns is ``ph = rne(p * G_N, 16) mod 1024`` with
``G_N = round(2^26 / N)``. A quarter-wave table ``S[k] = round(32767
sin(2 pi k / 1024))``, ``k = 0..256``, gives ``cos`` and ``sin`` of ``ph``.
The descrambling coefficient of comb RE ``m`` is the conjugate sequence
value times the window tap of its position ``r = m mod 12`` in its group::

    c_re = rne(cos(ph) * W[r], 15)
    c_im = rne(sin(ph) * W[r], 15)

with ``W[r] = round(32767 (0.75 - 0.25 cos(2 pi (r + 0.5) / 12)))``.

Descrambling
~~~~~~~~~~~~

Each comb sample ``s`` becomes ``d = s * c``:
``d_re = sat(rne(s_re c_re - s_im c_im, 15), 16)`` and
``d_im = sat(rne(s_re c_im + s_im c_re, 15), 16)``.

Windowed IDFT and user order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group is 12 consecutive comb REs (4 PRBs). With the NR cyclic shift
``e^{+j 2 pi n m / 12}``, user ``n`` lands in bin ``(12 - n) mod 12`` of the
inverse DFT, so the estimate of user ``u`` at antenna ``a`` is computed
directly as::

    A = sum over r of 2 * d[r][a] * e^{-j 2 pi u r / 12}
    est[u][a] = sat(rne(A, 5), 16)

The twiddles take the values 0, 1/2, sqrt(3)/2 and 1. The products are
formed at twice their value: ``2x``, ``x``, ``R3(x) = rne(x * 28378, 14)``
or 0, with signs as the twiddle gives. The sums are exact.

Covariance accumulation
~~~~~~~~~~~~~~~~~~~~~~~

n_prb is a multiple of 8, so a symbol has ``G = n_prb / 4`` groups (2 to
16). Groups ``0 .. G/2 - 1`` are subband 0, the rest subband 1. Matrix
``2u + subband`` belongs to user ``u``. For every group and every user in
the user mask, in user order, the 136 upper-triangle entries ``(i, j)``,
``i <= j``, are updated with::

    P = h[i] * conj(h[j])              (exact, 33 bits)
    Q = rne(P, 6)                      (each component)
    R[i][j] = Q                        first update of the matrix in the slot
    R[i][j] = sat(R[i][j] + Q, 32)     otherwise

One full-scale product is 2^31 and a matrix receives at most 4 x 8 = 32
updates, so the 6-bit shift keeps every entry below 2^30 and the saturation
never acts on legal input.

Exponent and rounded entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each matrix the exponent tracker ORs the magnitude bits
(``x XOR sign``, 31 bits) of every component written back in the slot; the
first update of the slot restarts it. With ``B`` the bit length of that
OR, the matrix exponent is ``e = max(0, B - 15)``. In the eigen phase every
entry component is read as ``sat(rne(x, e), 16)``. A lower-triangle entry is
the conjugate of its stored upper entry, with the negated imaginary part
saturated to 16 bits.

Power method
~~~~~~~~~~~~

Each matrix starts from the column ``c`` of its largest rounded diagonal
(lowest index on ties); ``v0[i] = R[i][c]``. The first eigenvector ``u1`` is
five passes of ``v = normalize(block(R v))`` from ``v0``. The second is five
passes of ``v = normalize(block(orth(block(R v), u1)))``, again from ``v0``.

``R v`` is exact (37-bit components). ``block(y)`` finds the bit length
``B`` of the largest component's magnitude bits (``x XOR sign``, as for the
exponent) and returns
``sat(rne(y, max(0, B - 15)), 16)``.

``orth(y, u)`` removes the projection on ``u`` (norm 2^14)::

    p = rne(sum over i of conj(u[i]) * y[i], 14)
    z[i] = y[i] - rne(p * u[i], 14)

``normalize(y)`` scales ``y`` to a norm of 2^14 (Q1.14)::

    n  = sum over i of |y[i]|^2                 (36 bits, unsigned)
    k  = (35 - msb(n)) div 2                    (even left shift 2k)
    t  = min(rne(n * 4^k, 20), 65535)           (t in [2^14, 2^16))
    r0 = T[t >> 10]                             (seed table, Q2.14)
    a  = rne(r0 * r0, 14)
    b  = rne(t * a, 16)
    r1 = min(rne(r0 * (49152 - b), 15), 65535)  (one Newton step)
    v[i] = sat(rne(y[i] * r1, 18 - k), 16)

with ``T[i] = round(16384 / sqrt((i + 0.5) / 64))`` for ``i = 16..63``.

The last pass of each run compares its squared norm with ``N_min = 2^18``.
Below it, ``y`` is rounding residue: the reciprocal square root is skipped,
the eigenvector leaves as zeros, and ``weight_tuser[6]`` flags it invalid.
This happens for both eigenvectors of a matrix whose rounded entries are all
zero, such as that of a quiet cyclic shift. Earlier passes normalize any
vector with a non-zero ``n``, and a zero ``n`` gives a zero vector. The
threshold must not act on them, because the second run starts from the
first run's start column, so its first residue shrinks with ``(l2 / l1)^2``
and can lie far below ``N_min`` for a usable second eigenvector.

The second run of a matrix that received one update in the slot (8 PRBs
and one symbol) leaves as zeros and invalid at its last pass, whatever its
squared norm. Such a matrix is ``h h^H`` with rounded entries, so its second
run holds rounding alone. Every slot's matrices receive ``n_sym * n_prb / 8``
updates, so the core takes the count from the slot's configuration.

Threshold derivation
~~~~~~~~~~~~~~~~~~~~

When ``y`` is parallel to ``u`` in exact arithmetic, ``z = orth(y, u)`` is
made of rounding errors only. Every part of ``y`` is below 2^15 after the
block shift, so ``|y| < 2^15 sqrt(32) = 185,364``.

===================================================================== ===========
Error in ``z``                                                        Bound (LSB)
===================================================================== ===========
``|u|^2 / 2^28 - 1`` up to 1.1e-3 (Newton step 7.3e-4), times ``|y|`` 206
rounding of ``u``, 0.5 a part, scaled by ``|y| / 2^14`` (up to 11.3)  32
rounding of ``y`` by the block shift, 0.5 a part                      2.9
rounding of ``p`` and of ``p u``                                      3.5
rounding of the entries of ``R``, norm 3.3 against ``l1 >= 2^14``     37
total                                                                 281
===================================================================== ===========

The last row is for random rounding of the 256 entries (spectral norm about
3.3), which gives about 79,000 for ``|z|^2``. With the rounding of ``R`` at
its bound of 11.3 together with every other bound, the total is 372 LSB, or
138,000 squared. ``N_min = 2^18`` (262,144) is 1.9 times that bound. As a
power of two the threshold is a test of the top 18 bits of ``n``.

The bound holds for the first pass of the second run only. Each later pass
normalizes the residue to a norm of 2^14, so ``R v`` is then the rounding
error of the entries (spectral norm up to 11.3 LSB) times a unit vector,
plus the leak of the residue's small component along ``u1``. The block
shift scales that by only 0 to 2 bits, and ``orth`` leaves a residue that
grows pass by pass, often far above ``N_min`` by the last pass. ``N_min``
therefore flags a zero matrix always but a rank-one matrix only by chance,
which is why a single update is flagged from its count.

``model/eigen_tolerances.py`` measures 4,000 random matrices of each class:

=========== ======================================= ============== ==============
Class       Updates                                 Second flagged l2 >= l1 / 100
                                                                   and flagged
=========== ======================================= ============== ==============
full rank   16, 24 or 32 random vectors             0              0
two paths   a strong and a weak vector              467            0
rank one    one vector                              4,000          (rank one)
one antenna one vector on one antenna               4,000          (rank one)
equal       one vector repeated 2 to 32 times       2,562          0
few LSB     2 to 32 vectors of amplitude 2 to 8     259            168
=========== ======================================= ============== ==============

No second eigenvector of a matrix of several updates with ``l2 >= l1 / 100``
was flagged invalid, except where the entries are a few LSB (matrix exponent
0): there a second eigenvalue equal to the first can leave a residue below
``N_min``. A matrix of several equal or nearly equal updates has rank one
before rounding, like a single update, and 1,438 of the 4,000 of class
equal left a valid second eigenvector of rounding residue. Below
``l2 = l1 / 100`` a second eigenvector can leave valid or invalid, and its
inner product with the first can reach 5.7% of 2^28, because five passes in
16-bit arithmetic do not resolve it. Treat a second eigenvector below
``l1 / 100`` as a hint only.

Sizing
------

The number of MAC lanes ``L`` is the package parameter ``LANES``. A rank-one
update takes ``ceil(136 / L)`` cycles and a matrix-vector pass ``256 / L``.
The deadline from the last sounding beat to the last weight beat is
``6,000 + 61,440 / L`` cycles.

== ====== ==== ========
L  update pass deadline
== ====== ==== ========
3  46     86   26,480
4  34     64   21,360
5  28     52   18,288
6  23     43   16,240
== ====== ==== ========

Release 1.5 has four lanes, the count that the requirements plan and at
which they give the deadline. Releases 1.0 to 1.4 had three. The
requirements estimate about 52,000 cells, which is not among their
targets, and accept three to six lanes once trial synthesis gives the area.
Every count was synthesized, and three lanes came nearest the estimate with
every target met, so the first releases were sized on the three-lane
netlist of the first freeze (run r13): 82,828 standard cells with 15,337
registers and 11,841 um2, plus ten SRAMs. By unit:

====================================== ====== =========
Unit                                   Cells  Registers
====================================== ====== =========
receiver, Zadoff-Chu generator,        18,625 3,312
descrambler and IDFT
sample and estimate buffers, vector    3,391  1,067
loader and update vector register
three MAC lanes                        15,829 1,515
shuffle networks, bank control and     7,587  2,864
array pipeline
sequencers, exponent tracker and       2,675  496
diagonal search
vector store                           13,672 3,301
normalizer                             13,510 1,469
weight transmitter                     3,976  1,118
ring node, link, synchronizers, clock  777    191
gates
shared and top-level logic             2,786  4
total                                  82,828 15,337
====================================== ====== =========

Registers dominate: each is a flip-flop with an inverted output, an
inverter and most often a hold multiplexer, about 40% of the cells. The
split, the figures at every lane count and the choice are in the lane-count
record (``runs/sizing.rst``). Five and six lanes elaborate and are
bit-exact, but their lanes wait for the normalizer (see Eigen phase).

After the area recovery of release 1.4, four lanes take 68,858 standard
cells with 13,943 registers and 10,538 um2, 344 um2 more than three
(``runs/a03_four_lanes.rst``). The fourth lane adds 625 um2, and at four
lanes no word is split, so the reverse shuffle's merge of half-words, the
forward shuffle's hold registers and the vector store's partial-sum adders
are not built.

Bank map and schedules
----------------------

A bank word holds two entries of 64 bits (I in the low 32 bits). Matrix
``m`` owns addresses ``9m .. 9m + 8`` of every bank, 216 of 256. The map of
entries to words, banks and offsets, and the accumulation and eigen
schedules, are generated and proved by ``scripts/bank_schedule.py`` for every
L from 3 to 6. It writes ``rtl/corvo_schedule_pkg.sv``.

Accumulation computes ``L`` entries a cycle. With four lanes every word is
read and computed in one cycle and written back ``D = 9`` cycles later. The
banks form an even and an odd set. At three, four and five lanes the words
read in the k-th cycle of an update lie in set ``k mod 2``, every write-back
comes an odd number of cycles after its read, and every update starts on a
cycle of the same parity as the one before it (an odd idle gap gets one more
idle cycle), so reads and write-backs always use opposite sets. At three and
five lanes some words are split over two cycles or read one cycle before
they are computed, and a word is written back 9 or 11 cycles after its read.
At six lanes a word is written back 9 or 10 cycles after its read, in a fixed
order that allows any gap. The MAC array is built for every L from 3 to 6
(bank schedules document, section "Write-back at every lane count").

Read latency
------------

============================================== =====
Stage                                          Cycle
============================================== =====
read address register                          0
SRAM access                                    1
bank-side output register                      2
shuffle network register (16 sources, conj)    3
rounded operand register at the lane           4
============================================== =====

The bound is 5 cycles from read address to multiplier operand, with no
multicycle path. At three and five lanes an entry whose word is read in the
cycle before it is computed waits one cycle in a hold register at the
shuffle and reaches its operand register in cycle 5. Latency is counted
from the read address register, in cycle 0, to the cycle in which the
operand register holds the entry: 4 cycles, or 5 for a held entry, against
the bound of 5. The MAC array asserts it for every lane operation at every
L. The lane multiplies in
three stages and adds in a fourth; the write-back register follows, and the
write address leaves at cycle 9, or one or two cycles later for an entry that
waits for its word's other half or for its bank set.

Eigen phase
-----------

After the slot's last update is written back, the eigen sequencer takes the
users of the mask in order, two matrices at a time: subband 0 (A) and
subband 1 (B) of one user. For each it searches the diagonal and loads the
rounded start column into the vector store, then runs the passes
``A1 B1 A2 B2 ... A10 B10``. While the lanes run a pass of one matrix the
normalizer works on the other. A turnaround must fit in the other
matrix's pass less the 11 cycles from the last issue of a pass to its end
at the vector store, ``ceil(256 / L) - 11`` cycles: 75 at L = 3 and 53 at
L = 4. At five and six lanes this window is 41 and 32 cycles, shorter than
the second run's turnaround of 53, so the lanes wait for the normalizer
there (see Sizing). The weights leave in the order A first, B first,
A second, B second.

The rule covers the passes. At a user boundary the next user's second
start column needs the normalizer's last result of the user before, which
arrives 11 cycles after the diagonal search ends, so the lanes wait 11
cycles there (121 cycles in a slot of 12 users, at every lane count). The
deadline below counts them, and the lanes-never-wait assertion covers the
passes only (design review, row 67).

Deadline
--------

The last weight must leave within ``6,000 + 61,440 / L`` cycles of the last
sounding beat with ``weight_tready`` held high. Release 1.6 has four lanes
(see Sizing). The work after the last beat is:

============================================================ ====== ======
Item                                                         L = 3  L = 4
============================================================ ====== ======
IDFT of the last group (two passes of three bin pairs)       300    300
updates still pending, four groups of 12 with both buffers   2,264  1,675
full and one update in work
diagonal searches and start-column loads, 80 a user          960    960
waits for the normalizer at the 11 user boundaries           121    121
240 passes of ``ceil(256 / L)`` cycles                       20,640 15,360
last turnaround and the last eigenvector's 8 beats           100    100
total                                                        24,385 18,516
allowed                                                      26,480 21,360
============================================================ ====== ======

The figures are estimates, rounded up. The 47 pending updates after the one
in work take ``ceil(136 / L)`` cycles each, and the write-backs of the last
end 56 cycles after its start at L = 3 and 43 at L = 4 (``47 x 46 + 56 +
46`` and ``47 x 34 + 43 + 34``). Four groups wait only in a slot of up to
four groups whose last beat was held until the previous slot's eigen passes
ended (see Framing in the interface); a larger slot's last beat finds at
most three. The workload run measures 23,313 cycles at three lanes (margin
3,167) and 17,418 at four (margin 3,942), and the ``ports`` case's worst
slot, a short slot held behind its predecessor, 23,879 and 18,021.
The passes alone need two matrices in flight: with 240 exposed turnarounds
of about 40 cycles the eigen phase would take 9,600 cycles more and miss the
deadline at either lane count.

The updates also pace the input. A group of 12 comb REs arrives in 384
beats and gives 12 updates, 552 cycles at L = 3 and 408 at L = 4, so within
a slot that follows an idle block, ``sounding_tready`` is low about 30% of
the time at full input rate at three lanes and 6% at four. The two buffers
absorb about four groups, not a whole symbol, and each later group adds its
lag as hold. A slot whose beats arrive during the previous slot's eigen
phase waits longer, since the banks hold that slot's matrices: once the
buffers are full, ``sounding_tready`` stays low until the eigen phase ends.
A slot of up to four groups fits whole in the buffers, so its last beat is
held instead, until the previous slot's eigen passes have ended. The
deadline counts from the last beat. The ``workload`` run offers its two
slots back to back at full rate and checks the deadline at the product's
lane count. ``make pacing`` measures the share of each slot's cycles, from
its first beat to its last, in which a beat was held off:

======================== ============== ==============
Workload slot            L = 3          L = 4
======================== ============== ==============
first (after reset)      28.5%          4.6%
second (back to back)    56.9%, one     42.1%, one hold
                         hold of 21,800 of 16,348 cycles
both                     46.2%          28.0%
======================== ============== ==============


Vector store and normalizer
---------------------------

The vector store keeps, for each of the two matrices in flight, the current
vector v, the rounded start column and the first eigenvector, and one y
buffer that both share. The lanes write each row of y as it completes, and
the store gathers the magnitude bits of y as the rows arrive. Within a few
cycles of the end of a pass, the normalizer takes the block-shifted y into
its own registers, so the lanes can write the other matrix's rows into the
same buffer.

At three, five and six lanes a pass splits some rows between two lanes
(2, 3 and 5 rows), and each half arrives as a partial sum. The store writes
the partial sum that ends first and adds the later one. Both the write paths
and the adders are built only for the rows and lanes that the pass schedule
pairs, taken from the schedule package when the store is elaborated, so the
three-lane store has two 76-bit adders and no read select. The magnitude bits
are gathered from each row's final value: a whole row or a sum, never a first
partial sum.

The normalizer has two multiply units of three 19x16 multipliers. Each
complex product of the projection and the removal takes three of them, and
the squares and the scaling take one element a unit and cycle. It runs the
projection, the removal, the squares, the seed and Newton steps and the
scaling back to back, and writes v in pairs of elements. In the last pass of a run
the squared norm is compared with ``N_min`` in the cycle after it is summed,
and a smaller one sets the gain to zero, so the scaling writes a zero vector
in the same cycles.
The result of the last pass goes to the weight transmitter's buffer with
the invalid flag. The turnaround from the end of a pass to the new v is 39
cycles in the first run and 53 in the second, against the 75 cycles that
the other matrix's pass leaves at L = 3 and the 53 at L = 4 (release 1.2:
33 and 46). The MAC array asserts that the lanes never wait for the
normalizer unless the weight buffer is full.

Clocks, resets and modes
------------------------

``clk`` runs the data path at 1.0 GHz; ``ring_clk`` runs the ring node at
100 MHz, asynchronous to ``clk``. Every register that has a reset, other
than the reset synchronizers' first two stages, uses its domain's
synchronized reset synchronously, because no ASAP7 scan flop has an asynchronous reset. A reset
synchronizer has two flops that ``rst_n`` or ``ring_rst_n`` clears at once
and that release on the second edge, followed by two plain flops. The plain
flops make assertion synchronous as well: the cleared output changes at any
time, and registers that sampled it directly could disagree for one cycle
about whether reset had begun. The synchronized reset is therefore asserted
on the second or third edge after the pin falls and released on the fourth
or fifth edge after it rises, and a reset pulse must span at least three
edges of each domain that it resets. ``test_mode`` bypasses the
synchronizers through one instantiated ASAP7 cell, ``AOI22x1_ASAP7_75t_L``,
whose first AND input takes ``test_mode`` and the reset pin and whose second
takes the inverse of ``test_mode`` and the last flop. Synthesis keeps the cell
as it is. With ``test_mode`` held low in the functional mode, the timer and
the crossing check see no arc from the reset pin through the cell, so the
reset pins reach only the first two flops of their own synchronizer.
``make resets`` traces every sampled input of the RTL back to the reset pins
and to asynchronously cleared flops, and fails if any reaches one other than
through such a plain flop. It also counts the flops of each of the six
synchronizers, from its reset pin or the other domain's synchronized reset to
the first register or logic that takes the result, and fails unless there are
two cleared and two plain stages on the synchronizer's own clock.
``make resets-netlist`` runs the same trace on the synthesized netlist.

Configuration moves from ring to core, and status from core to ring, by a
request and acknowledge toggle handshake. Each domain's synchronized reset is
synchronized into the other domain and resets that side's end of both
handshakes, so a reset of one domain alone makes no false transfer. The
toggles cross through three flops. A reset clears the toggles of its own side
one edge after it is asserted there, and its copy in the other domain is
asserted no later than three edges of that domain after the source changed.
A cleared toggle therefore reaches the far side's logic in the same cycle as
the reset or later, and never as a transfer. With two stages it could come
one edge earlier.

The core copies the committed configuration only between slots, when the
receiver has finished a slot, the front end holds no group, the MAC array is
idle and the normalizer has no job and no vector waiting. While a committed
set waits, ``sounding_tready`` stays low outside a slot, so the next slot's
first beat waits for the copy. Every group of a slot is therefore
accumulated, and every eigenvector computed, under the configuration that
the slot started with, even when the next slot follows without a gap. The
MAC array's idle flag is a register and still reads idle in the cycle after
the accumulate sequencer takes a slot's end token, so a waiting set can be
copied before that slot's eigen phase starts (after a slot with no user
enabled, in the very cycle in which the eigen sequencer loads its user
mask). The MAC array therefore takes the user mask and the single-update
flag from the configuration in the cycle in which the token is taken, and
the eigen sequencer, the normalizer and the weight transmitter read no
other configuration.

The modes are ``func`` and ``shift`` (``scan_en`` = 1, ``test_mode`` = 1,
both clocks at 10 ns). Clock gates, each an ASAP7 ``ICG`` cell behind
``corvo_clock_gate`` with its test enable on ``scan_en``, stop the IDFT when
both of its buffers are empty and it is idle, the lanes when idle, and the
normalizer outside the eigen phase. The synchronized core reset is part of
each of these three gates' enables, so the registers behind a gate take the
reset even if the gate was closed at power-up or when the reset came. The lanes hold no
reset register, since their results are qualified by valid bits on the
ungated clock. ``make gate-reset`` powers the core up in two states, every
register at 0 but the registers behind the gates, which it sets to wrong
values, with the gates closed, and checks that a reset clears them. Every SRAM chip enable is forced low while ``scan_en`` is high.
Release 1.2 adds further gates, which the next section describes.

Power
-----

Release 1.2 has release 1.1's function at lower power. On the workload,
release 1.1 drew 92.4 mW at SS: 59.4 mW in the SRAMs (the specification's
fixed 30.4 mW and their Liberty power, which charges the clock pin's energy
on every edge whatever the chip enable), 16.7 mW in registers, 6.6 mW in the
clock tree and 9.7 mW in combinational cells, leakage included in each
(2.0 mW in all, run p03). Sign-off adds the specification's fixed power of
each macro to its Liberty power, so the SRAM figures and their saving rest
on the typical-only SRAM model and are estimates. Most registers that hold did so through a multiplexer on a clock that
ran every cycle, and every SRAM took every edge. Release 1.2 stops those
clocks. Every gate is an ``ICGx2_ASAP7_75t_L`` (a latch and an AND) whose
enable is latched while the clock is low, so an enable computed by the end of
cycle n decides whether the registers behind it take edge n+1. No gate
changes what a register takes on an edge that reaches it, so the design's
registers have release 1.1's next-state functions, with each gate read as an
enable, and no cycle is added anywhere. Every gate's test enable is on
``scan_en``, so every gate is open in scan shift.

The gates fall into four kinds. The open share is the share of the
workload's cycles on which a gate passes an edge, bit-weighted over its
registers, from sign-off's activity on the final netlist (run s08).

============================== ======= ====== ================================== ==========
Gate                           Gates   Bits   Enable                             Open share
============================== ======= ====== ================================== ==========
vector store words             288     3,264  the write enables of the words     under 1%
weight output vector           75      1,110  the vector load of a new job       under 1%
operand register, vector       75      1,024  the load of a new vector or        1.3%
loader                                        operand
IDFT holding registers         52      740    the hold registers' loads          7.9%
other holding banks            53      408    each bank's load enable            0 to 79%
SRAM clocks                    10      (10    the chip enable, read or write     21 to 36%
                                       SRAMs)
bank output registers          8       1,024  the read data differs from the     34%
                                              held word
normalizer operands            8       280    the next operands differ from      8 to 10%
                                              the held ones                      (release
                                                                                 1.2's two
                                                                                 gates)
IDFT, lanes, normalizer        3       3,532  the unit's work, as in release     80 to 99%
(unit gates)                                  1.0
============================== ======= ====== ================================== ==========

Holding banks. Synthesis turns every enable that four or more register bits
share into a gate in front of them, in place of their hold multiplexers
(543 gates, 6,546 bits). The sounding receiver's registers are left out:
their enable comes from the port, and behind gates the port's timing model
differed from the flat layout by up to 11 ps. The enable is the RTL's own load condition, which
the logic of cycle n computes from registers and inputs, as it computed the
multiplexer's select before; a word's bits may be split over several gates.
An ``ICGx2`` clock pin costs about what two flops' clock pins cost, so a
gate over n bits that is open on a share s of the cycles pays where
n(1 - s) is over 2. Synthesis gates banks of four bits and more, and all
but one of the 543 gates meet that rule on the workload (run s08); the one
is a 9-bit bank of the Zadoff-Chu generator open on 79% of the cycles
(n(1 - s) = 1.86), which costs about 0.1 uW. None of the
registers behind these gates has a reset, so their enables need no reset
term; the netlist gate reset check finds none there, and fails on any
register with a reset that a closed gate keeps from its value.

=============================== ===========================================
Gate                            Reset term in the enable
=============================== ===========================================
holding banks                   none: no register behind them has a reset
SRAM clocks                     none: the requests are reset, so the chip
                                enable is low in reset
change gates                    through the next value, which holds the
                                reset value where a register has a reset
IDFT, lanes, normalizer         the synchronized core reset
=============================== ===========================================

A unit gate's enable in cycle n must hold every load, at edge n+1, of the
registers behind it. The lanes' first registers load from the stage-3
operands on the edge that moves a valid tag from stage 3 to stage 4, and
the lane gate's enable holds the valid bits of stages 3 to 7. The
configuration that the core copies between slots is held in registers of
the link, on the ungated clock, so the copy needs no unit gate open.

SRAM clocks. Each SRAM wrapper gates the macro's clock with the chip enable,
which is the registered read or write request of the bank array, or the
grant of a buffer, in the cycle of the access. A cycle without an access
gives the macro no edge, which it would have ignored, so the macro's
contents and read data are unchanged. The saving rests on the typical SRAM
Liberty model, which charges the clock pin's energy on every edge.

Change gates. ``corvo_change_gate`` opens only on a cycle in which a bank's
next value differs from the one it holds, and the comparison is the
enable. It is used where a register has no load enable but takes the same
value on most cycles, and where the data arrive early enough for the
comparison and the gate's setup. Each bank's output register takes the SRAM's
read data every cycle in release 1.1, and that data moves only after an
access. A write returns the old word too, so the gate opens after reads and
writes, on about a third of the cycles (34% against the bank clocks' 36%).
A gate opened by the registered read strobe would save the comparators, but
the output register would then differ from release 1.1's after a write, and
the equivalence would rest on the SRAM holding its read data. Each normalizer
unit's operands repeat between passes and on most cycles of a job. The top
bit of each b operand stays on the unit's clock and out of the comparison,
since seven of the eight are never read and synthesis removes them.

Unit gates. The IDFT, lane and normalizer gates are release 1.0's. They run
on most of the workload, since the workload keeps the MAC array and the
normalizer busy, and the change gates of the normalizer sit behind its unit
gate.

Assertions in the RTL hold each gate to the phases in which it must be
shut, so that a gate held open, which would change no output, fails the
bench:

=========================== ===============================================
Gate                        Shut while
=========================== ===============================================
SRAM clock                  no read or write request (its enable, the chip
                            enable, is also low while ``scan_en`` is high;
                            the test enable then opens the gate, and the
                            SRAM sees edges with its chip enable low)
change gate                 the next value equals the held one
IDFT                        no sample half is busy or full and no pass runs
lanes                       no valid tag is in stages 3 to 7
normalizer                  no eigen pass is active and no job runs or
                            waits
=========================== ===============================================

The holding banks' gates are not in the RTL, so no assertion can name them.
Their enables are the RTL's load conditions, and the equivalence with
release 1.1, which reads each gate as an enable, covers them: a gate held
open is a register that loads where release 1.1 holds. The RTL's own gates
are all behind ``corvo_clock_gate``.

Each gate's enable is timed against the gate's own clock pin, which the
clock reaches before the registers behind it, as a clock-gating setup and
hold check in both modes and at every corner. A bank loaded by a port
(``sounding_tvalid`` with ``sounding_tready``, or ``weight_tready``) keeps
the port budget and loses the branch's delay behind the gate; sign-off's
slack figures include these checks.

These registers stay on an ungated clock:

- The lanes' data path, shuffles, operation and tag stages, which take a new
  value on 30% to 50% of the workload's cycles behind the lane gate or on
  the free clock. A change gate there would switch nearly as often as the
  registers.
- The descrambler, Zadoff-Chu generator and IDFT sums, which change on 1% to
  20% of the cycles but whose next values arrive 50 to 140 ps before the edge
  at SS. The comparison and the gate's setup need about 150 ps, so a change
  gate there would cost timing repair power where it saves clock power.
- Registers that take a new value on most cycles, and registers whose
  next-state function would have to change to gate them by phase. A gate
  that opens only in a unit's active phase would, in the idle phase, stop a
  register that release 1.1 loads with a different value, and the
  equivalence with release 1.1 is proved register by register.

Speed grade
-----------

Release 1.4 starts again from release 1.2's RTL (see Area recovery), so
the changes in this section belong to release 1.3 alone and are rebuilt
from its commit, c1893f1.

Release 1.3 is the 1.2 GHz grade of release 1.2: ``clk`` runs at 833 ps,
and the function, pins, outline and id 0xC0B2 stay. The port budgets,
uncertainties, derates, the ring clock and the scan shift are absolute and
do not change, so the sounding port's 400 ps and the weight port's 500 ps
input and output delays now take about half the period. The crossing and
reset bounds follow the core period.

Timed at 833 ps, release 1.2's synthesized netlist placed with repair still
misses in six units, by 36 to 67 ps, and each of them has a stage with room
beside the failing one (run a01p, ``runs/a01_speed_analysis.rst``). The
read-latency network and the SRAM paths keep at least 34 ps and are not
changed. Every change below moves logic between existing stages except the
sounding receiver's, which adds one register stage at the port. The IDFT's
first stage now also reduces the sample buffer's read data to carry-save
rows, and the normalizer's operand gates were split after the first routed
layout (see below).

===================== ====================================== ========================================== ======
Unit                  Path that calls for it (run a01p)      Change                                     Cycles
===================== ====================================== ========================================== ======
sounding receiver     port to the slot counters and ready,   the beat is registered at the port and     +1
                      -36.5 ps, with 400 ps of the period    framed from the register (see below)
                      outside the block
Zadoff-Chu generator  window product to the cosine           the window product in carry-save rows      0
                      quarters, -67.3 ps, and the sine       over a stage freed by folding the phase
                      product, -46.1 ps                      rounding into the fold; the comb RE end
                                                             and the symbol start are registered
descrambler           quarter products to the middle sums,   each part of the complex product as        0
                      -54.3 ps                               partial-product rows, reduced over two
                                                             stages, the wide adds as prefix trees
IDFT                  sine sign to the accumulator,          the square-root-of-3 product reduced in    0
                      -41.1 ps, and the product, -20.9 ps    the word stage, the accumulators in three
                                                             7-bit parts with registered carries, the
                                                             bin sums' middle carry added at the output
MAC lanes             second operand to the carry-save       the Booth digits of the second operand,    0
                      rows of stage 5, -62.2 ps              with each product's sign, registered in
                                                             stage 4; stage 5 reduces 18 rows to six,
                                                             stage 6 six to two; stage 7 adds, rounds
normalizer            operands to the dot unit products,     each product as Booth rows in carry-save   0
                      -43.3 ps, pair sum, -13.3 ps, energy   form, the odd products and the fixed
                      sum, -10.4 ps                          addends registered a cycle early, the
                                                             energy summed in carry-save form; one
                                                             change gate for each product's operands
===================== ====================================== ========================================== ======

The sounding receiver's register takes a beat from the port in a cycle in
which it is empty or the framing takes the beat that it holds, so the port
still moves a beat on every cycle and no beat is lost or repeated. Every
beat reaches the framing, the sample buffer and the Zadoff-Chu generator one
cycle later. The framing counts a slot start that waits in the register as a
begun slot, so a configuration copy that becomes pending meanwhile waits for
the slot's end. The port refuses a beat while a configuration waits and no
slot runs after the held beat, which is release 1.2's rule read one beat
later: without the second term, a next slot's start that followed the last
beat with no gap got past a waiting configuration (review row 48).
``sounding_tready`` is formed from registers only.

The lanes' operand register stays in stage 4 and the write-back address
still leaves at cycle 9, so the read latency is unchanged: 4 cycles from the
read address register to the operand register, 5 for a held entry, against
the bound of 5, with no multicycle path. The bank schedules are unchanged.
The normalizer's turnaround stays 33 cycles in the first run and 46 in the
second, against the 75 cycles that the other matrix's pass leaves at three
lanes and 53 at four, so the lanes still never wait at either count.

The deadline at three lanes, estimated before the RTL changed, is the
"Deadline" table's 23,540 cycles plus the receiver's one cycle, 23,541, of
the 26,480 allowed. Release 1.2 measured 23,229 cycles. The workload run of
release 1.3 measures 23,230 cycles, 19.36 us at 1.2 GHz, against release
1.2's 23.23 us at 1.0 GHz.

The changes add about 3,000 registers: rows held in carry-save form in the
lanes, the descrambler and the normalizer, the carries of the IDFT's
accumulators, and the receiver's beat register. Synthesis gates the new
registers that hold, as it does every bank. Every clock gate of release 1.2
stays, with its close assertion, its test enable on ``scan_en`` and the
netlist reset check. Each normalizer unit's operand gate over 140 bits became
four gates of 35 bits, one for each product's operands: the single gate
sat high in the unit's clock tree, about 100 ps ahead of the registers that
launch its enable, and its wide comparison missed the gate's setup by 34 ps
(run i3). Each smaller gate opens only when its own product's operands
change.

Synthesis works to a late derate of 10%, 5% above the layout's, so that it
keeps fast adders where layout needs them (``constraints/corvo_bfw_synth.sdc``).
Without it, synthesis built 16-bit ripple chains on paths that the placed
netlist then missed by up to 77 ps (run i2). The layout guide
gives the floorplan, clock and repair changes.

Area recovery
-------------

Release 1.4 is a cost-down derivative at the specification's 1.0 GHz: release
1.2's function, ports and id 0xC0B2, with its standard-cell area recovered
and its outline derived again from the recovered netlist at 48% (see
RTL freeze). The chip carries eight instances, and in this outline every
square micron of synthesized cells costs about 2.2 um2 of die. A die of at
most 50,400 um2 needs at most 10,584 um2 of synthesized standard cells
(area record, ``runs/a02_area_analysis.rst``).

Every unit starts from release 1.2's RTL. Release 1.3's retiming for 833 ps
adds 2,987 registers and 1,374 um2 at 1.0 GHz (run a02h), where release 1.2
met timing without them. Synthesis runs at high effort, which took release
1.2's RTL from 11,357.8 to 11,168.9 um2. The record sets each unit's area
against what it holds and computes, and the changes below take the
overheads that it names, largest first.

================== ============================================ ====== ====== ==========================
Unit               Change                                       Saved  Cycles Timing and power
================== ============================================ ====== ====== ==========================
normalizer         each complex product of the projection and   333    6, 7   two paths near zero at
                   the removal from three multiplies, six                     synthesis; 376 fewer
                   products in place of eight; the scaling and                registers, more cycles a
                   the squares one element per unit and cycle,                job
                   so the single sums, four operand shifters,
                   two of four residual rounders and a 64-bit
                   copy go
weight transmitter one 512-bit vector in place of two, the beat 193    0      10 ps more at
                   count in a Johnson code                                    ``weight_tready``; 521
                                                                              fewer registers
MAC lanes          rows reduced by a Dadda tree, prefix adders  156    0      stages 6 and 8 lose 70 to
                   of fewer cells, saturation in stage 7,                     100 ps at synthesis;
                   constant carry bits left unregistered                      about 600 fewer cells a
                                                                              lane
Zadoff-Chu         one table, window product and rounding       216    0      port paths gain 65 ps;
generator          serve cosine and sine a cycle apart; the                   232 fewer registers, all
                   phase product and the window product each                  clocked every cycle
                   in one multiply; the comb RE end registered
                   before it steps the sequence
descrambler        each sample times the coefficient's low and  152    -1     stage 16 ps longer at
                   high byte, joined into the complex product                 synthesis; 355 fewer
                   in one stage                                               registers
IDFT               the root-three product keeps only its        39     -1     product stage 39 ps
                   rounding bits; bin sums rounded in the                     longer at synthesis;
                   stage that forms them                                      201 fewer registers
================== ============================================ ====== ====== ==========================

Savings are in um2 of synthesized cells, for all three lanes in the lanes'
row. Cycles are those added to the normalizer's turnaround in the first and
second run, to the descrambler's latency, and to each pass of the IDFT's
drain. The timing figures are changes in synthesis's own estimate, before
any repair. Routed, the frozen netlist met 1.0 GHz with 12.3 ps of setup at
SS in its first layout (run f2) and with 17.0 ps in the release (run v14).

The savings are measured at synthesis, each unit's changes alone against
release 1.2's RTL at medium effort. Together, at high effort, they give
10,194.4 um2 in 66,758 standard cells with 13,634 registers (run n3),
against release 1.2's 11,357.8 um2, 74,961 cells and 15,337 registers, and
the outline rule derives a die of 260.496 x 190.080 um (49,515 um2) from
them. Of the 1,163 um2 below release 1.2's netlist, 189 come from the
synthesis effort and 975 from the RTL (11,168.9 to 10,194.4 um2, both at
high effort). The cell count is still 28% above the requirements' estimate
of about 52,000. Two changes that the record suggested were not made, because they
do not pay:

- The lanes' complex product from three multiplies. Each lane would save
  about 94 Booth select bits, 26 um2, and add three 17-bit pre-adders, a
  seventh adder level and 18 registers, for no net gain, while its first
  operand's register input is already the lane's slowest path.
- The whole normalizer on one dot unit. The second run's turnaround would
  grow by about 24 cycles, past the 53 that four lanes leave.

Register output inverters (298 um2 in release 1.2) stay: every flip-flop
has only an inverted output, and synthesis keeps each register's polarity
for sign-off's RTL check. The double-buffered user vector (1,047 registers
in the vector loader and update vector register) stays, since a single
buffer would stall every update for its 8-cycle load. The vector store's
v, first eigenvector and y, the bank-side read registers, scan, every
clock gate and the spare clusters are part of the function or its test and
are not touched.

Cycles, deadline and the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The normalizer's turnaround becomes 39 cycles in the first run and 53 in
the second. A turnaround must fit in ``ceil(256 / L) - 11`` cycles (see
Eigen phase): 75 at three lanes, 53 at four. The lanes therefore still never
wait at three or four lanes, with no cycle to spare in the second run at
four. The added cycles show in the deadline only where the lanes have
nothing else to run: at the end of each user's pair of matrices, 7 cycles
for each of the 12 users, 84 cycles in all. The deadline at three lanes
rises from release 1.2's 23,229 cycles to 23,313, against the 26,480
allowed and the 24,000 of the release's goal. At four lanes it rises from
17,333 to 17,417 of 21,360.

The weight transmitter costs no cycle while ``weight_tready`` is high: the
normalizer ends vectors at least one pass apart, 64 cycles or more, and a
vector leaves in 8 beats. Under backpressure the core holds one vector and
the beat in the output register, so a stall stops the eigen passes sooner
than in release 1.2 (see the interface guide, "Weight stream").

The front end gets faster, not slower: the descrambler's latency falls by
a cycle and each IDFT pass drains a cycle sooner, so a group takes 284
cycles at full rate against the 384 beats in which it arrives, and the
deadline's IDFT term does not grow. The Zadoff-Chu coefficient of the next
comb RE is ready 8 and 9 cycles after an RE ends, where the descrambler
needs it 25 cycles or more later.

No change touches the read path from bank to lane operand: the read latency
stays 4 cycles, 5 for a held entry, against the bound of 5, and the bank
schedules are unchanged.

Verification
------------

The model writes the test cases into ``tests/cases`` with
``model/make_cases.py``. Each line of a case file is
``KIND DATA EXTRA`` in hexadecimal:

==== ============================ ========================================
Kind Data                         Extra
==== ============================ ========================================
0    configuration: users at bit  none
     15, root at 7, comb at 5,
     n_sym - 1 at 3,
     n_prb / 8 - 1 at 0
1    sounding beat                ``{tuser[1:0], tlast}``
2    expected weight beat         ``{apart, tuser[6:0], tlast}``
3    end of case
==== ============================ ========================================

A configuration record is written through the ring and committed, and the
expected weights of a slot follow that slot's beats. The generator also
reports how far each dominant eigenvector lies from the floating-point one
(``model/float_reference.py``), as ``|<v, u>| / (|v| |u|)``.

The testbench ``corvo_bfw_tb`` runs the cases from the project root and
checks every weight beat, bit for bit and in order. It also follows the AXI
rules on the weight stream, predicts every word on ``ring_out`` from a model
of the node, and checks that ``sounding_tready``, ``weight_tvalid``,
``ring_out_valid`` and ``ring_out_ready`` are low during their domain's reset
and that the ring master drives no word while ``ring_out_ready`` is low. You
choose a run with ``+test=NAME`` and, for random stimulus, ``+seed=N``. The
last line is ``BENCH PASS`` or ``BENCH FAIL``.

============= ==============================================================
Run           Stimulus and checks
============= ==============================================================
smoke         8 PRBs, one symbol, users 0 and 2
workload      two slots of 64 PRBs, four symbols and 12 users, back to back,
              ``weight_tready`` high; prints ``FIGURE deadline_cycles`` and
              fails above 6,000 + 61,440 / L
small         three slots of 8 PRBs and two symbols, one user
backpressure  one idle ``sounding_tvalid`` cycle in 16, random gaps and
              bursts, random ``weight_tready`` with long stalls
sweep         the ``sweep`` case: 32 to 56 PRBs, large roots, full-scale
              samples, an empty and a full user mask, six slots
shifts        one user on every cyclic shift, inputs built from the
              cyclic-shift formula
extremes      zero channel, full scale over 32 updates, equal diagonals, then
              the ``rank_one`` case of 8 PRBs and one symbol without noise:
              signal on antenna 0 only, a general flat channel and a quiet
              cyclic shift (``+test=rank_one`` runs this case alone)
malformed     early and late tlast, missing and early last-symbol marks,
              too many symbols; the dropped-slot count must be 5
config        a second configuration written and committed while the first
              slot streams, then the ``boundary`` case: 32 PRBs, then 64
              PRBs committed during the first slot and streamed without a
              gap (``+test=boundary`` runs this case alone)
core_reset    core reset while beats stream, while weights leave and during
              a configuration transfer, with a beat offered in the first
              cycle after release
ring_reset    ring reset while a slot streams and after a commit, a write
              in the first cycle with ``ring_out_ready`` high, write headers
              sent while it is low that must change nothing, and a ring reset
              with ``clk`` stopped after a copy, during which the status and
              commit registers must read zero
registers     reset values, masks, other nodes' packets, served packets and
              two commits in flight
============= ==============================================================

In every run the testbench also checks the vectors without the model. A
vector flagged invalid must be zero, and every other vector must have a
squared norm of 2^28 within 0.2%. A valid second eigenvector must have an
inner product with the valid first eigenvector of its user and subband below
2^-11 of 2^28 where the case file marks the two eigenvalues at least 1% apart
(bit 8 of a weight record's extra field, from the floating-point reference),
and below 2^-3 otherwise. ``model/eigen_tolerances.py`` measures these on
4,000 random matrices of each class below. The norm limit is 2.5 times the
worst full-rank value and the tight inner-product limit 4.6 times it, and no
second eigenvector at least 1% apart is flagged invalid:

=========== ============================ ========= ======== ========= =========
Class       Matrix                       Invalid   Squared  Inner,    Inner,
                                         second    norm     apart     closer
=========== ============================ ========= ======== ========= =========
full rank   16 to 32 random updates      0         7.9e-4   1.1e-4    none
two paths   a strong and a weak update   467       7.9e-4   7.7e-5    5.1e-2
rank one    one update                   2,844     7.6e-4   6.4e-5    5.0e-2
one antenna one update on one antenna    4,000     7.3e-4   none      none
=========== ============================ ========= ======== ========= =========

Without the threshold, the second eigenvectors of the last three classes
reach inner products of 0.99.

The RTL also asserts one access per bank and cycle, the fixed read latency,
and that the lanes never wait for the normalizer in the eigen phase.

Unit testbenches
~~~~~~~~~~~~~~~~

Four testbenches in ``tests/unit`` check one part of the design each, bit
for bit against data that their scripts take from the fixed-point model.
``make unit`` builds every one in the two-state simulator in its own folder
under ``build/unit``, runs it on the stimulus below and prints one PASS or
FAIL line for each. It fails if any run fails, cannot be built or gives no
result.

=========== ===================== ==========================================
Testbench   Design under test     Runs
=========== ===================== ==========================================
front_end   sounding receiver to  every case in ``tests/cases``, the
            vector loader         workload at full input rate with no group
                                  transformed in more than 300 cycles, a set
                                  waiting 40 beats, a reset after 500 beats,
                                  a restarted slot, empty and full user masks
mac_array   banks, shuffles,      two slots of special vectors, twelve users
            lanes and sequencers  at 64 PRBs, one idle cycle between
                                  updates
normalizer  vector store,         crafted and random matrix pairs from two
            normalizer and        seeds, with partial sums in the cycles of
            weight transmitter    the pass schedule and a turnaround of at
                                  most 53 cycles
ring_link   ring node and the     register map, forwarding, queued commits,
            core end of the       status, resets of either side during a
            handshakes            transfer or with the other clock stopped,
                                  and 200 random resets
=========== ===================== ==========================================

The ring link testbench found that a core reset shorter than about three
``ring_clk`` cycles let the core end of the handshakes leave reset before the
ring end had taken that reset, and that a reset while the other clock was
stopped was never taken by that clock's end. Each end now stays in reset
after its own reset until the other side's view of that reset has come
back through the return synchronizer, and the testbench passes.

Floorplan, clocks and budgets
-----------------------------

The outline, floorplan, pin plan, power grid, clock tree and constraints,
with the derivation of the core size from 48% utilization, are in the layout
guide (``doc/flow.rst``). The bank map and schedules are in
``doc/schedule.rst``, and the count of cells for each lane count in
``runs/sizing.rst``.

RTL freeze
----------

Release 1.6 changes release 1.5's RTL for three rules at its ports, each
with a failing case run (``runs/r14_port_rules.rst``): the second
eigenvector of a single-update matrix is always flagged invalid, the MAC
array keeps the slot's user mask and update count from its end token, and
the receiver holds a slot's last beat until the previous slot's eigen
passes have ended. The 25 units that these changes leave alone are proved
equal to release 1.5 (``make equiv-units``), and the six that they touch
(the top, the front end, the receiver, the MAC array, the eigen sequencer
and the normalizer) rest on the bench. Release 1.6 keeps release 1.5's
outline, pins and start DEF.

Release 1.5's RTL is release 1.4's with ``LANES = 4``, and it is frozen at
the commit that sets its outline in ``flow/outline.py``. Its netlist has
10,538.26 um2 of synthesized cells, which with the ten SRAMs' 12,640.32 um2
at 48% give a core of 260.064 x 185.760 um (48,309 um2) inside a die of
264.384 x 190.080 um (50,254 um2, aspect 1.391). The height follows the
aspect rule, and the width rounded to its grid leaves the start utilization
at 47.98%. The pins keep release 1.1's names, edges, order and layers at
places scaled to this die, and sign-off holds die, rows and pins to
``signoff/release_1_5_start.def`` (see the layout guide, "Releases and the
frozen outline"). Every unit of release 1.5 at four lanes was proved
equal to release 1.4's RTL built at four lanes, and the whole design at
three lanes to release 1.4 itself, so release 1.5 built release 1.4 at
``LANES = 3``. Every RTL change after the freeze needs a reason from a
report, a review or a failing test, written in its commit.

Release 1.4's RTL was frozen with three lanes in a core of 256.176 x
185.760 um inside a die of 260.496 x 190.080 um (49,515 um2), from
10,194.41 um2 of synthesized cells, and sign-off held it to
``signoff/release_1_4_start.def``.

Releases 1.0 to 1.3 kept the outline of the three-lane freeze: a core of
265.680 x 192.240 um (51,074 um2) inside a die of 270.000 x 196.560 um
(53,071 um2, aspect 1.374), from 11,841 um2 of synthesized cells and the
SRAMs at 48% (47.9% once the width was rounded to its grid).

The RTL was first frozen at commit 4780b62 with four lanes, in a core of
268.704 x 194.400 um, and changed at f5dc5e8 for review cases 17 to 19 with
that outline kept. Before the second freeze it changed again, each change
with its reason in its commit: the lane range and the three-lane product,
which the sizing rule chose (lane-count record, "Choice of L"); the reset
synchronizers' scan bypass as one library cell, so that the held
``test_mode`` blocks the reset pins' timing arcs; the IDFT and normalizer
registers packed and renamed, so that sign-off's RTL check pairs every one
of them; and the hold of each ring handshake end until the other side has
seen its reset (review case 30).
