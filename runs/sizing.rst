Lane count and cell count
=========================

The requirements plan four MAC lanes and accept three to six once trial
synthesis gives the area, with about 52,000 cells as the estimate. The
locked limits set 104,000 cells as the planned size, and sign-off allows the
synthesized netlist 1.5 times that (156,000 logic cells).

Counts
------

Every figure is from the project's synthesis script at SS with the locked
1.0 ns period, counted as sign-off counts logic cells (buffers and ties
aside).

===== ========== ========= ========= ========= =================================
L     RTL        Cells     Logic     Registers Note
                           cells
===== ========== ========= ========= ========= =================================
4     7f12025    161,603   161,026   25,860    first synthesis (r01)
4     4b0ddc4    144,982   144,730   24,767    smaller IDFT and descrambler (r06)
4     ed1b1a1    87,360    87,215    15,630    smaller MAC array, normalizer and
                                               vector store
4     r13 RTL    86,566    86,410    15,652    reset bypass cell, ring reset
                                               hold, at four lanes
3     r13 RTL    82,838    82,709    15,337    product (r13)
5     r13 RTL    98,041    97,918    17,361    lanes wait for the normalizer
6     r13 RTL    104,591   104,414   17,941    lanes wait for the normalizer
===== ========== ========= ========= ========= =================================

The last four rows are the RTL of run r13 synthesized with the ``LANES``
line of the package set to each count (``make sim LANES=n`` and
``make synth FLOW_SOURCE=...`` on the same copy). Cells include the ten
SRAM macros, as in the rows above. The bench figures at each count are:

===== ================ =========== ========= ======================= =========
L     Bench, 12 runs   Workload    Allowed   Lanes waiting for the   Cell area
                       deadline              normalizer              (um2)
===== ================ =========== ========= ======================= =========
3     pass             23,229      26,480    never                   11,841
4     pass             17,333      21,360    never                   12,344
5     fail, every run  14,310 (1)  18,288    480 cycles              13,966
6     fail, every run  12,623 (1)  16,240    1,560 cycles            14,879
===== ================ =========== ========= ======================= =========

(1) From a copy with the lanes-never-wait assertion reported instead of
stopping the run. With it, every run at L = 5 and 6 stops at its first
wait. Every weight was bit-exact in that copy.

The first synthesis put half of the cells in the normalizer (eight
multiply units, about 50,000 cells) and the vector store (about 31,000).
Both were rewritten to two multiply units and one shared y buffer, and the
MAC array's lanes to Booth-coded carry-save multipliers, with every output
bit unchanged.

Choice of L
-----------

The sizing rule sets L to the count from 3 to 6 that comes nearest the
estimate of about 52,000 cells while every target holds. That is L = 3:
82,828 standard cells against 86,556 at four lanes, with the workload's
last weight 23,229 cycles after the last beat against the 26,480 allowed
(run r12 first measured it). Five and six lanes add cells, and their lanes
wait for the normalizer's second-run turnaround of 46 cycles, which is
longer than the 41 and 32 cycles that a pass leaves at those counts. The
deadline would still hold there, but the MAC array's assertion that the
lanes never wait fails, so L = 5 and 6 stay listed as open with that
cause.

Three lanes save less than a lane's 5,300 cells. The vector store must add
the second partial sum of the two rows that a pass splits between lanes,
and the accumulation needs hold and wait registers for the split and held
words (about 1,500 cells together). A first version of the store that
could add any lane's result to any row cost 4,900 cells more than the
four-lane store. It was replaced before the freeze by one whose write paths
and adders are built only for the rows and lanes that the pass schedule
pairs (run r12: 89,251 cells with the first version, 84,366 with the
second, before later changes). The design stays about 1.6 times the
52,000-cell estimate. The estimate is not among the specification's
targets, and the cells are under the locked ceiling of 104,000.

Area by unit
------------

The table splits the synthesized netlist of run s04 (RTL of commit
f5dc5e8) by unit. The netlist was rebuilt from the same RTL by the
reference layout flow. It has the 87,669 cells that s04 recorded, 15,650
registers, and 12,434.7 um2 of standard cells as in r11. Areas are those of
the SS Liberty files that synthesis reads. Logic cells leave out buffers and
ties, as sign-off counts them. The Counts table above also counts the ten
SRAM macros, which gives 87,679 cells and 87,522 logic cells for this
netlist.

You can repeat the split with::

    L=$FLOW_HOME/platforms/asap7/lib/NLDM
    scripts/unit_area.py build/flow/results/asap7/corvo_bfw/base/1_synth.v \
        $L/asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_211120.lib.gz \
        $L/asap7sc7p5t_INVBUF_{LVT,RVT,SLVT}_SS_nldm_220122.lib.gz \
        $L/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123.lib \
        $L/fakeram_256x128.lib $L/fakeram_256x64.lib \
        --expect-cells 87679 --expect-registers 15650 --expect-area 24818.184

The expected totals are those of the synthesis report. The script fails if
a cell has no Liberty area, if the rows do not add up to the netlist, or if
the totals differ from the expected ones.

The netlist is flat. Registers, clock gates and SRAMs keep their hierarchy
path in their names, and the path selects the unit. The other 72,016 cells
have generated names. Each of them goes to the unit whose registers it
feeds (66,083 cells), or else to the unit whose registers drive it (2,909).
The 3,024 cells that feed, and are fed by, more than one unit stay in the
rest together with the top level's own logic.

===================================== ====== ====== ========= ======== =====
Unit                                  Cells  Logic  Registers Area     Share
                                             cells            (um2)
===================================== ====== ====== ========= ======== =====
receiver                              511    511    119       68.0     0.5%
Zadoff-Chu generator                  3,871  3,871  487       509.8    4.1%
descrambler                           6,424  6,424  980       964.4    7.8%
IDFT                                  8,182  8,167  1,726     1,218.4  9.8%
sample and estimate buffer control    182    182    20        16.8     0.1%
vector loader                         1,711  1,707  535       251.3    2.0%
update vector register                1,535  1,532  512       232.8    1.9%
MAC lane 0                            5,327  5,316  505       715.3    5.8%
MAC lane 1                            5,200  5,193  505       704.5    5.7%
MAC lane 2                            5,281  5,280  505       710.4    5.7%
MAC lane 3                            5,255  5,235  505       710.7    5.7%
*MAC lanes together*                  21,063 21,024 2,020     2,840.9  22.8%
shuffle network, forward              2,681  2,665  256       381.3    3.1%
shuffle network, reverse              175    175    56        27.5     0.2%
covariance bank control               1,869  1,869  1,104     401.3    3.2%
array pipeline and outputs            2,502  2,498  1,237     428.9    3.4%
accumulate sequencer                  514    512    161       80.7     0.6%
eigen sequencer                       768    768    177       107.1    0.9%
exponent tracker and diagonal search  923    923    179       126.0    1.0%
vector store                          12,907 12,896 3,301     1,878.8  15.1%
normalizer                            14,145 14,115 1,469     1,882.7  15.1%
weight transmitter                    3,972  3,962  1,118     586.9    4.7%
ring node and config link             618    618    153       85.0     0.7%
synchronizers                         85     80     36        15.7     0.1%
clock gates                           3      3      0         0.8      0.0%
rest (top-level glue, shared logic)   3,028  3,010  4         329.7    2.7%
standard cells                        87,669 87,512 15,650    12,434.7 100%
SRAM macros                           10                      12,383.5
netlist                               87,679 87,512 15,650    24,818.2
===================================== ====== ====== ========= ======== =====

The row of the lanes together is not added a second time. Share is of the
standard-cell area. The update vector register holds h for the lanes
during an update, and the array pipeline holds the operation and tag
stages, the y outputs and the start column.

Where the cells go
~~~~~~~~~~~~~~~~~~

Registers cost more than their flip-flops. Every register is a flip-flop
with only an inverted output, so 10,487 inverters sit on register outputs
and 3,202 on register inputs, and 6,159 register inputs are driven by an
AO32 or AO332 cell, most of them hold or select multiplexers. With the
15,650 flip-flops these come to about 35,500 cells, 40% of the netlist.
The 512-bit update vector register shows the rate at 1,535 cells, three for
each bit.

The four MAC lanes take 21,063 cells (24%), about 5,270 each. A lane forms
both components of a complex multiply-accumulate every cycle. Each
component is the sum of two 16 x 16 products, radix-4 Booth coded into 16
partial-product rows, plus the old entry times 64 and a constant row. A
carry-save tree reduces these 18 rows of 39 bits to a sum and a carry row
(about 580 full adders a lane), and two 39-bit prefix adders for each
component resolve the product and extend the partial sum. Each operand is
a 16-to-1 select of 32 bits from a 512-bit vector, and two rounding
shifters take 32-bit entries to 16 bits. The 505 registers of a lane are
the operands (64 bits), the old entry (64), the carry-save rows (156), the
resolved and rounded sums (136) and the partial sums (74).

The normalizer takes 14,145 cells (16%). Its two multiply units each have
four 19 x 17 multipliers, and every product is split at bit 8 of its second
operand into a 19 x 9 and a 19 x 8 product, which are registered (440 bits
in all). Each unit then adds its products into two 36-bit sums of five
inputs and two 34-bit single sums, and the normalizer has 1,478 full adders
in all. Besides these, it block-shifts y two 76-bit rows a cycle, rounds the
residual, forms the 36-bit energy and its bit length, and runs the seed
table and the Newton step. Its two selects on the vector store, a 128-bit
quad of v (about 1,370 cells) and the 512-bit first eigenvector for the
weight FIFO (about 510), feed units on both sides and are counted in the
rest.

The vector store takes 12,907 cells (15%), nearly all of them registers
with their inverters and multiplexers. It holds the y buffer of 16 rows of
76 bits (1,216), v and the kept vector of both slots (2,048 bits, each
element written from the start column, from the normalizer or by the swap)
and the 37-bit magnitude.

The IDFT (8,182 cells) holds four 21-bit sums for three bin pairs and two
antennas twice, 504 bits that accumulate and 504 that hold a finished pass,
and multiplies by root three with two short products. The descrambler
(6,424) multiplies two samples a beat. Each complex product is four
16 x 16 products split into 8 x 8 quarter products, which makes 32 small
multipliers, 512 registered quarter bits and 1,255 full adders. The weight
transmitter (3,972) is a FIFO of two 512-bit vectors with a 64-bit beat
select, and the Zadoff-Chu generator (3,871) is mostly its quarter-sine
table (257 entries of 15 bits, read twice) and its 8 x 22-bit phase
product. The forward shuffle (2,681) is a 16-to-1 select of 64 bits for
each lane.

Of the 3,028 cells in the rest, about 1,880 are the normalizer's two selects
named above and about 1,020 the lanes' second-operand select in the MAC
array (h in an update, v of the pass's slot otherwise). The other 130 or
so are the top level's own logic, with its 4-bit copy counter, and small
groups shared between other units, such as the two sequencers.

Three lanes
~~~~~~~~~~~

The same split of the three-lane netlist of run r13 (82,828 standard cells,
15,337 registers, 11,841.0 um2) differs from the four-lane one of s04 in
these units. The s04 column has the RTL of commit f5dc5e8, before the reset
bypass cell and the register naming of the IDFT and normalizer, which
account for most of the change in the IDFT and normalizer rows.

===================================== ======= ======= =============================
Unit                                  s04     r13     Cause
                                      L = 4   L = 3
===================================== ======= ======= =============================
MAC lanes                             21,063  15,829  one lane fewer
shuffle network, forward              2,681   2,385   three 16-to-1 selects, and
                                                      hold registers for the held
                                                      entries
shuffle network, reverse              175     777     wait registers and the
                                                      per-bank write address
array pipeline and outputs            2,502   2,207   one lane's stages fewer
accumulate and eigen sequencers       1,282   1,794   read list, held and waiting
                                                      marks, longer pass tables
vector store                          12,907  13,672  adders and write paths of
                                                      the two split rows
normalizer                            14,145  13,510  registers packed and renamed
IDFT                                  8,182   7,916   registers packed and renamed
all standard cells                    87,669  82,828
===================================== ======= ======= =============================
