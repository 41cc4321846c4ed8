a02: area of release 1.2 and of the head
=========================================

Release 1.4 is a 1.0 GHz derivative whose outline is derived again at 48%
from its own netlist, so every square micron of synthesized cells costs
about 2.1 um2 of die. This record splits two netlists by unit and sets each
unit's area against what its function holds and computes. The "Area
recovery" section of the design specification takes its changes from it.

Run a02v splits release 1.2's synthesized netlist, from its release build
(commit 67693b2, run v12). Run a02h synthesizes the head RTL of commit
5a138a7 (release 1.3's units) with the functional SDC at 1.0 GHz and the
synthesis script of that commit. Both are split by ``scripts/unit_area.py``
with ``--overheads``. A cell goes to the unit of its registers by name, and
an unnamed gate to the one unit that its fan-out, else its fan-in, reaches.
Areas are the SS Liberty areas that synthesis reads, and the rows add up to
the synthesis report's totals (the script checks both).

Units
-----

============================= ======== ====== ======== ====== ==============================================
Unit                          v12 um2  Regs   head um2 Regs   What the function holds and computes
============================= ======== ====== ======== ====== ==============================================
receiver                      68.7     119    100.4    187    slot and beat counters, framing
Zadoff-Chu generator          505.8    487    577.7    627    phase recursion, quarter-wave sine table
descrambler                   954.9    980    1,326.0  1,580  two complex 16 x 16 products a cycle
IDFT                          1,110.6  1,726  1,193.0  2,030  12 window taps, 12 bins for two antennas
buffer control                18.4     20     18.5     20     addresses of the two 256x64 buffers
vector loader                 167.6    535    167.5    535    a user's vector (512 bits) as it loads
update vector register        171.8    512    172.0    512    the vector of the running update (512 bits)
MAC lanes, three              2,117.9  1,515  2,587.6  2,898  one complex 16 x 16 product and sum a lane
shuffle networks              498.2    680    494.3    680    16-way operand and result selects
covariance bank control       646.0    1,104  641.1    1,104  write-back words, merge of odd-L entries
array pipeline and outputs    377.1    1,080  378.6    1,080  bank-side read registers (8 x 128 bits)
sequencers and exponent       326.0    496    327.7    496    schedules, exponent, diagonal search
vector store                  1,530.3  3,301  1,546.4  3,301  v and first eigenvector of two matrices, y
normalizer                    1,890.3  1,469  2,206.6  1,961  eight 19 x 17 products, rsqrt, rounding
weight transmitter            407.9    1,118  407.9    1,118  two 512-bit vectors and the output beat
ring node, link, synchronizer 100.4    191    101.9    191    ring registers, handshakes
clock gates                   156.8    0      162.9    0      566 and 588 gates
shared and top-level logic    309.0    4      322.3    4      logic that several units read
standard cells                11,357.8 15,337 12,732.2 18,324
============================= ======== ====== ======== ====== ==============================================

Every unit of release 1.3 that was retimed grew, and the others are within
1% of release 1.2's. Release 1.3's own synthesis, at 833 ps with its 10%
late derate (run a02t, commit c1893f1), gives 81,770 cells and 12,721.8
um2, so the slower clock alone takes almost nothing off the head's area. Release 1.3's retiming added 2,987 registers and
1,374.4 um2 at 1.0 GHz, where release 1.2 met timing without them.

Overheads
---------

The split by part divides each cell of release 1.2's netlist into one of
these: the register; an inverter whose input is a register output; a gate
that drives a register's data pin and reads that register's own output,
directly or through its inverter (a hold or select multiplexer); adder
cells (full and half adders, majority, XOR and XNOR); other logic; clock
gates.

============================= ========= ========= ========= ======= =======
Unit (v12)                    Registers Out. inv. Hold/sel. Adders  Other
============================= ========= ========= ========= ======= =======
descrambler                   285.8     11.9      0.0       315.9   341.3
IDFT                          503.4     30.7      2.8       250.3   323.4
MAC lanes, three              441.8     46.9      0.0       691.2   938.0
covariance bank control       321.9     16.0      0.0       166.1   142.1
array pipeline and outputs    315.0     42.8      0.0       1.9     17.3
vector store                  962.6     51.8      0.0       43.2    472.7
normalizer                    428.8     31.8      7.6       448.5   973.6
weight transmitter            326.0     3.7       0.9       0.0     77.2
all standard cells            4,474.5   297.9     50.5      2,033.7 4,344.3
============================= ========= ========= ========= ======= =======

The named overheads and their area in release 1.2:

- Register output inverters, 297.9 um2 (2.6%). ASAP7's plain and scan
  flip-flops have only an inverted output, and synthesis keeps each
  register's polarity, as sign-off's RTL check needs. A trial without the
  same-polarity rule (run a02p) gave the same netlist, cell for cell: the
  register policy that keeps every register by name already holds the
  polarity, so these inverters stay.
- Hold and select multiplexers at register inputs, 50.5 um2. Release 1.2's
  clock gates replaced about 6,200 of them; what is left are registers in
  sets of fewer than four bits and the sounding receiver's, which stay
  ungated.
- Release 1.3's retimed registers, 2,987 registers and 1,374.4 um2 at
  1.0 GHz (a02h less a02v). Every unit therefore starts from release 1.2's
  RTL.
- Duplicated arithmetic in the normalizer. Each complex product of the
  projection and the removal takes four real products where three suffice,
  and the scaling has single sums of its own beside the pair sums, four
  operand shifters and four residual rounders, for work that one element a
  cycle in each unit serves.
- Multipliers that fit in fewer: the normalizer's eight 19 x 17 products
  become six once each complex product takes three.
- Storage beyond the rate: the weight transmitter holds two 512-bit vectors,
  where the normalizer ends vectors at least one pass (64 cycles or more)
  apart and a vector leaves in 8 beats.
- Operand selects in the normalizer: the sources of its products' operands
  are chosen by AND-OR selects on each step, part of its 973.6 um2 of other
  logic, and they shrink with the products.

The registers themselves hold what the function needs in most units: the
vector store's 3,301 are the two matrices' v and first eigenvector and the
y buffer, the array pipeline's 1,080 are the bank-side read stage that the
read latency counts, and the vector loader and update vector register
double-buffer the user vector so that an update never waits for its load.

Synthesis settings
------------------

Release 1.2's RTL was also synthesized with other settings of the same
script (runs a02e, a02m, a02g and a02p). High effort is taken into the
synthesis script.

=============================== ========= ===========
Setting                         Area um2  Est. slack
=============================== ========= ===========
medium effort (release 1.2)     11,357.8  -328.6 ps
high effort                     11,168.9  -274.1 ps
max effort                      11,172.5  -220.8 ps
high effort, area goal          11,187.3  n/a
without the same-polarity rule  11,357.8  -328.6 ps
=============================== ========= ===========

The slack is synthesis's own estimate with ideal clocks and fan-out wires,
before any repair, and only compares the runs.

Die from the cell area
----------------------

``flow/outline.py`` starts the core height from the bank columns (181.44
um) and takes the width from the area at 48%, rounded up to 0.432 um. A
die wider than 1.4 times its height gets the height of a 1.4 aspect instead,
rounded up to 2.16 um, and the width follows again. With the ten SRAMs'
12,640.32 um2, every netlist of this size falls under that second rule, so
the height moves in steps of 2.16 um with the area. Stepping the cell area
through the derivation shows that a die of at most 50,400 um2 needs at most
10,584 um2 of synthesized standard cells: a core of 257.472 x 187.920 um in
a die of 261.792 x 192.240 um (50,327 um2). Just above that area the die
comes to 262.224 x 192.240 um once the width steps up, 50,410 um2.

================================= ========== ================== ==========
Netlist                           Cells um2  Die um             Die um2
================================= ========== ================== ==========
release 1.2 (a02v)                11,357.8   267.408 x 194.400  51,984
head at 1.0 GHz (a02h)            12,732.2   276.480 x 198.720  54,942
release 1.2's RTL, high effort    11,168.9   265.680 x 194.400  51,649
the goal's bound                  10,584.0   261.792 x 192.240  50,327
================================= ========== ================== ==========

Syntheses of the release
------------------------

Each step of the area recovery was synthesized whole and counted. The
first four rows are each unit's changes alone on release 1.2's RTL at
medium effort, the others the main line at high effort. The requirements
estimate about 52,000 cells, which is not among their targets.

=================================== ======== ========= ========= ==========
Netlist                             Cells    Registers Area um2  Cells over
                                                                 52,000
=================================== ======== ========= ========= ==========
release 1.2 (a02v)                  74,961   15,337    11,357.8  1.44
normalizer alone                    72,166   14,961    10,957.8  1.39
weight transmitter alone            n/a      14,816    11,148.3  n/a
MAC lanes alone                     n/a      15,319    11,182.8  n/a
front end alone                     n/a      14,549    10,942.2  n/a
release 1.2's RTL, high effort      72,036   15,337    11,168.9  1.39
and the normalizer (n1)             72,166   14,961    10,957.8  1.39
and the transmitter and lanes (n2)  69,790   14,422    10,649.3  1.34
and the front end, frozen (n3)      66,758   13,634    10,194.4  1.28
=================================== ======== ========= ========= ==========

Cells count the standard cells without the SRAMs. The units' own runs
report no cell count where only their area and registers were taken. At
high effort synthesis also builds at medium and keeps the better by its
estimate, and for the normalizer's netlist (n1) it kept the medium build,
cell for cell the same as the normalizer's own run.
