p03: where release 1.1 spends its power on the workload
=======================================================

Release 1.2 is to gate the clocks of the parts of Corvo-BFW that sit idle.
This record splits release 1.1's power on the workload by unit, by group and
by register, and gives how often each register takes a new value, how long
each unit rests in each phase of a slot and how often each SRAM is accessed,
so that you can choose the clock gates that pay.

The power figures are those of run v11, the sign-off of the release 1.1 ECO
at SS (0.63 V, 100 C) on the activity of the bench's ``workload`` run
(115,233 ns at 1 GHz), 92.44 mW in all, taken instance by instance from its
power table. The shares of cycles come from run p03, which ran release 1.1's
RTL (commit a4be4ee) on the same bench run in the two-state simulator, with
the probe ``tests/power/corvo_power_probe.sv`` as a new top above the bench.
The bench passed in that run with v11's deadline of 23,229 cycles after the
last sounding beat.

The probe agrees with v11's activity, which came from a simulation of the
final netlist. Each of the 178 single-bit registers changed within one count
of the toggles that v11 recorded on its output, and each SRAM's access share
equals the share of time that its chip enable was high in v11 to 0.1%.

Power by group
--------------

The clock tree is every cell that drives a clock net (535 cells with the
three clock gates), as sign-off counts it. The SRAMs' Liberty power is
given apart from the specification's fixed addition of 3.5 mW for each
``fakeram_256x128`` and 1.2 mW for each ``fakeram_256x64``. Figures are from
run v11:

============================== =========== ============ ========== ========
Group                          Internal mW Switching mW Leakage mW Total mW
============================== =========== ============ ========== ========
registers                            15.32         1.28       0.12    16.72
clock tree                            2.37         4.19       0.02     6.59
combinational                         3.13         6.02       0.59     9.74
SRAM                                 26.97         0.73       1.29    28.99
SRAM, specification's addition                                        30.40
total                                47.80        12.23       2.01    92.44
============================== =========== ============ ========== ========

The SRAMs take 59.39 mW, 64% of the total, and 30.40 mW of it is the fixed
addition. Their Liberty charges 1.345 pJ on each clock edge whether the chip
enable is asserted or not, which comes to 2.69 mW a macro and 26.90 mW for
the ten at 1 GHz, nearly all of their Liberty power. The registers' power is
almost all internal power.

Power by unit
-------------

Registers, SRAMs and clock gates belong to the unit in their instance name.
Combinational and buffer cells have flat names, so each is attributed by the
registers it feeds. The final netlist is walked forward from the cell
through combinational cells to the first registers, SRAMs or clock gates,
and the cell goes to the unit that owns most of them. Of the 75,218 cells
without a unit in their name, 74,907 were attributed that way. The 167
cells that feed only output ports go to the unit that owns most of the
registers driving them, and the 144 that reach neither (spare cells, mostly)
go to top.

The Registers, Combinational and SRAM columns hold internal and switching
power, with the specification's addition in the SRAM column, and Leakage
holds the leakage of all the unit's cells. The row ``u_array (own)`` holds
the registers of ``u_array`` outside its sub-units (the pipeline tags, lane
operations and outputs), and ``u_array.g_lane`` the three MAC lanes. Figures
are from run v11:

============================== ========= ============= ===== ========== ======= ======== ======
Unit                           Registers Combinational  SRAM Clock tree Leakage Total mW  Share
============================== ========= ============= ===== ========== ======= ======== ======
u_front                             3.66          1.27  7.86               0.42    13.22  14.3%
u_front.u_sounding_rx               0.14          0.04                     0.01     0.19   0.2%
u_front.u_zc_gen                    0.45          0.02                     0.03     0.51   0.5%
u_front.u_descrambler               1.17          0.76                     0.07     2.00   2.2%
u_front.u_sample_buffer             0.01          0.02  3.92               0.13     4.08   4.4%
u_front.u_idft                      1.40          0.41                     0.05     1.86   2.0%
u_front.u_estimate_buffer           0.01          0.00  3.94               0.13     4.08   4.4%
u_front.u_vector_loader             0.47          0.02                     0.00     0.49   0.5%
u_array                             7.41          6.84 50.24               1.22    65.70  71.1%
u_array (own)                       1.48          0.12                     0.01     1.61   1.7%
u_array.u_operand_register          0.46          0.01                     0.00     0.47   0.5%
u_array.u_accumulate_sequencer      0.18          0.05                     0.00     0.23   0.2%
u_array.u_eigen_sequencer           0.18          0.06                     0.00     0.24   0.3%
u_array.u_bank_array                1.43          1.55 50.24               1.04    54.27  58.7%
u_array.u_shuffle_forward           0.49          0.37                     0.01     0.87   0.9%
u_array.g_lane                      2.48          4.59                     0.15     7.22   7.8%
u_array.u_shuffle_reverse           0.56          0.06                     0.00     0.62   0.7%
u_array.u_exponent_tracker          0.14          0.02                     0.00     0.17   0.2%
u_normalizer                        1.51          0.28                     0.20     1.99   2.2%
u_store                             2.93          0.77                     0.11     3.82   4.1%
u_weight_tx                         1.00          0.01                     0.03     1.03   1.1%
u_link                              0.07          0.00                     0.00     0.07   0.1%
u_ring                              0.01          0.00                     0.00     0.01   0.0%
top                                 0.01          0.00                     0.00     0.01   0.0%
clock tree                                                         6.57    0.02     6.59   7.1%
total                              16.60          9.15 58.10       6.57    2.01    92.44 100.0%
============================== ========= ============= ===== ========== ======= ======== ======

The clock tree is a group of its own above. Split by the unit that owns
most of the registers each leaf buffer clocks, with every buffer above the
leaves as the upper levels and each clock gate in its own unit, it gives
(run v11):

============================== ===== ========
Clock tree branch              Cells Power mW
============================== ===== ========
u_front.u_sounding_rx              2     0.02
u_front.u_zc_gen                  14     0.17
u_front.u_descrambler             31     0.40
u_front.u_sample_buffer            1     0.01
u_front.u_idft                    46     0.48
u_front.u_estimate_buffer          2     0.03
u_front.u_vector_loader           13     0.17
u_array (own)                     31     0.40
u_array.u_operand_register         6     0.08
u_array.u_accumulate_sequencer     4     0.05
u_array.u_eigen_sequencer          3     0.04
u_array.u_bank_array              39     0.52
u_array.u_shuffle_forward          7     0.09
u_array.g_lane                    60     0.65
u_array.u_shuffle_reverse          8     0.11
u_array.u_exponent_tracker         5     0.07
u_normalizer                      54     0.60
u_store                          103     1.38
u_weight_tx                       32     0.41
u_link                             2     0.03
u_ring                             7     0.01
upper levels                      65     0.86
clock tree                       535     6.59
============================== ===== ========

Register groups
---------------

A register group is one RTL register with all its bits, named as its flops
are in the final netlist (``u_store.y_q`` for the 1,216 flops
``u_store.y_q[n]``). The netlist holds 453 groups of 15,337 flops. A group
has a load enable when synthesis mapped its flops to types with an enable
(``$_DFFE`` or ``$_SDFFE`` in the name). Changes is the share of the 115,232
clock edges of the workload run at which at least one bit of the group took
a new value (run p03). Power is the total power of the group's flops with
their leakage (run v11). The groups that carry the most power are:

========================================================= ===== ====== ======= ========
Register group                                             Bits Enable Changes Power mW
========================================================= ===== ====== ======= ========
u_array.u_bank_array.bank_data                             1024     no   97.4%     1.34
u_store.y_q                                                1216    yes    6.7%     1.09
u_store.v_q                                                1024    yes    7.3%     0.92
u_weight_tx.vector_q                                       1024    yes    0.1%     0.91
u_store.keep_q                                             1024    yes    0.9%     0.91
u_array.op_stage                                            460     no   98.7%     0.67
u_array.u_operand_register.vector                           512    yes    1.3%     0.46
u_front.u_vector_loader.upd_vector                          512    yes   10.7%     0.45
u_array.y_value                                             228     no   98.5%     0.41
u_array.u_shuffle_forward.entry                             192     no   97.6%     0.32
u_array.tag_stage                                           271     no   19.0%     0.25
u_array.u_shuffle_reverse.g_wait.g_lane[2].g_late.delayed   128     no   98.6%     0.20
u_normalizer.a_q                                            152     no    8.1%     0.16
u_normalizer.b_q                                            129     no    8.3%     0.16
u_array.u_shuffle_reverse.g_wait.g_lane[0].g_late.delayed    64     no   98.5%     0.13
u_array.g_lane[1].u_lane.save_imag                           78     no   97.3%     0.13
u_array.g_lane[2].u_lane.save_real                           78     no   97.0%     0.12
u_array.g_lane[1].u_lane.save_real                           78     no   97.4%     0.12
u_normalizer.g_unit[1].u_dot.high_q                         112     no    7.9%     0.12
u_normalizer.g_unit[0].u_dot.high_q                         112     no    9.6%     0.12
u_array.g_lane[0].u_lane.save_real                           78     no   98.5%     0.12
u_normalizer.g_unit[0].u_dot.low_q                          108     no    9.6%     0.12
u_array.g_lane[2].u_lane.save_imag                           78     no   96.9%     0.12
u_normalizer.g_unit[1].u_dot.low_q                          108     no    7.9%     0.12
429 other groups                                           6547                    7.28
all registers                                             15337                   16.72
========================================================= ===== ====== ======= ========

The six largest groups with a load enable hold 4.74 mW of the 6.14 mW of
all enable groups, and each takes a new value on few edges: ``u_store.y_q``
on 6.7%, ``u_store.v_q`` on 7.3%, ``u_weight_tx.vector_q`` on 0.1%,
``u_store.keep_q`` on 0.9%, ``u_array.u_operand_register.vector`` on 1.3%
and ``u_front.u_vector_loader.upd_vector`` on 10.7%. The groups without an
enable that carry the most power are the array's pipeline, which changes on
97% to 99% of edges.

A flop draws most of its power in its clock pin, whether it loads a new
value or not. Grouped by their share of changes (power from run v11, shares
from run p03):

=========== ====== ===== ======== ===========
Changes     Groups Flops Power mW uW per flop
=========== ====== ===== ======== ===========
0% to 1%       200  2949     2.56        0.87
1% to 10%       94  5116     4.73        0.92
10% to 50%      95  3257     3.28        1.01
50% to 90%      16   457     0.63        1.37
90% to 100%     48  3558     5.52        1.55
=========== ====== ===== ======== ===========

By load enable (no group is enabled in part), with Changes weighted by each
group's power:

====== ====== ===== ======== ======= =============
Enable Groups Flops Power mW Changes Idle clock mW
====== ====== ===== ======== ======= =============
yes       131  6979     6.14    5.0%          5.78
no        322  8358    10.58   63.1%          3.28
====== ====== ===== ======== ======= =============

Idle clock is an estimate, not a measurement. It charges every flop 0.87 uW,
the figure of the flops that change on under 1% of edges, times the share of
edges at which its group loads nothing.

Phases and idle cycles
----------------------

The phases follow the RTL's own status signals in each cycle. A cycle is in
reset while ``reset`` (the synchronized core reset) is high. Otherwise it is
in the eigen passes while the eigen sequencer's ``idle`` is low, and these
cycles count apart while the front end holds the next slot (``between_slots``
or ``front_idle`` low). Otherwise it is in accumulation while
``between_slots``, ``front_idle`` or ``array_idle`` is low, in weight output
while ``eigen_busy`` is high (a normalizer job or a weight FIFO entry), and
between slots for the rest, which is where the top's ``copy_allowed`` is
high. An edge counts in the phase of the cycle that it ends, because that
cycle decides what it loads. The phases of the workload run (run p03):

=============== ===== ============ ================= ====== ======= ======= =======
Edges and beats Reset Accumulation Eigen (slot held)  Eigen Weights Between     All
=============== ===== ============ ================= ====== ======= ======= =======
clock edges       108       71,308            21,570 21,570       8     668 115,232
sounding beats      0       48,745               406      0       0       1  49,152
weight beats        0            8               376    376       8       0     768
=============== ===== ============ ================= ====== ======= ======= =======

The workload streams its two slots back to back, so the front end holds the
second slot through the whole eigen phase of the first. It takes 406 beats
in that phase before its buffers are full and it holds ``sounding_tready``
low. Each user's weights leave as soon
as its last pass is normalized, so nearly all weight beats fall within the
eigen phases, and only 8 edges after the last pass count as weight output.

A unit is idle at an edge at which none of its registers takes a new value,
which is an edge that a clock gate could remove without a change in
function. The probe compares every register group of the unit before and
after each edge. The accumulate sequencer's ``parity`` is left out of the
test, because it toggles at every edge after reset and a gated ``u_array``
would keep it on the free clock. Idle shares by phase (run p03):

============================== ====== ============ ================= ====== ======= ======= ======
Unit                            Reset Accumulation Eigen (slot held)  Eigen Weights Between    All
============================== ====== ============ ================= ====== ======= ======= ======
u_front                         96.3%         1.9%             97.3% 100.0%  100.0%   99.7%  38.8%
u_front.u_sounding_rx          100.0%        31.5%             98.1% 100.0%  100.0%   99.7%  57.2%
u_front.u_zc_gen                96.3%        78.6%             99.4% 100.0%  100.0%   99.7%  86.6%
u_front.u_descrambler          100.0%        31.1%             98.1% 100.0%  100.0%  100.0%  57.0%
u_front.u_sample_buffer        100.0%        99.5%            100.0% 100.0%  100.0%  100.0%  99.7%
u_front.u_idft                  99.1%        58.1%             99.2% 100.0%  100.0%  100.0%  73.9%
u_front.u_estimate_buffer      100.0%        99.5%            100.0% 100.0%  100.0%  100.0%  99.7%
u_front.u_vector_loader        100.0%        78.3%            100.0% 100.0%  100.0%  100.0%  86.6%
u_array                         97.2%         0.9%              0.0%   0.2%  100.0%  100.0%   1.3%
u_array (own)                   99.1%         0.9%              0.0%   0.2%  100.0%  100.0%   1.3%
u_array.u_operand_register     100.0%        97.8%            100.0% 100.0%  100.0%  100.0%  98.7%
u_array.u_accumulate_sequencer 100.0%         1.0%             99.8% 100.0%  100.0%  100.0%  38.7%
u_array.u_eigen_sequencer      100.0%       100.0%              0.4%   0.4%  100.0%  100.0%  62.7%
u_array.u_bank_array           100.0%         0.9%              0.8%   0.9%  100.0%  100.0%   1.6%
u_array.u_shuffle_forward      100.0%         2.5%              0.4%   0.6%  100.0%  100.0%   2.4%
u_array.g_lane                  97.2%         1.0%              0.1%   0.3%  100.0%  100.0%   1.4%
u_array.u_shuffle_reverse      100.0%         1.0%              0.4%   0.4%  100.0%  100.0%   1.4%
u_array.u_exponent_tracker     100.0%        44.0%             38.4%  39.4%  100.0%  100.0%  42.5%
u_normalizer                    99.1%       100.0%             54.9%  54.9%  100.0%  100.0%  83.1%
u_store                        100.0%       100.0%             64.3%  64.3%  100.0%  100.0%  86.6%
u_weight_tx                    100.0%       100.0%             97.8%  97.8%    0.0%  100.0%  99.2%
u_link                          99.1%       100.0%            100.0% 100.0%  100.0%   97.8% 100.0%
u_ring                          98.1%       100.0%            100.0% 100.0%  100.0%   96.1% 100.0%
top                             96.3%       100.0%            100.0% 100.0%  100.0%   99.4% 100.0%
============================== ====== ============ ================= ====== ======= ======= ======

The array works at almost every edge of accumulation and of the eigen
passes, so a gate on the whole of ``u_array`` would gain little. The vector
store and the normalizer rest through all of accumulation and at 64.3% and
54.9% of the edges of the eigen passes, and ``u_weight_tx`` rests at 99.2%
of all edges. The front end rests while it holds the next slot. The sample
and estimate buffer controls and the array's operand register rest nearly
always.

Release 1.1 already has three clock gates. The edges that each passed come
from v11's activity of its output, and the idle share of the unit it clocks
from run p03 (the MAC lanes for the first):

=============================== ============ =========
Gate                            Edges passed Unit idle
=============================== ============ =========
``u_array.u_lane_clock_gate``          98.7%      1.4%
``u_front.u_idft.u_clock_gate``        79.9%     73.9%
``u_normalizer.u_clock_gate``          98.8%     83.1%
=============================== ============ =========

The normalizer's gate passes the clock through accumulation, where the
normalizer never loads a value, because its enable includes ``eigen_active``
(``~array_idle``), and ``array_idle`` is low while the array accumulates as
well. The IDFT's gate passes 79.9% of edges while the IDFT is idle at 73.9%.

SRAM accesses
-------------

An access is a cycle whose edge finds the macro's chip enable (``ce_in``)
asserted (run p03). The last column is the share of time that ``ce_in`` was
high in v11's activity:

========================= ===== ============ ================= ===== ======= ======= ===== ================
SRAM                      Reset Accumulation Eigen (slot held) Eigen Weights Between   All ce_in high (v11)
========================= ===== ============ ================= ===== ======= ======= ===== ================
u_bank_array g_bank[0]     0.0%        38.8%             38.4% 38.3%    0.0%    0.0% 38.3%            38.3%
u_bank_array g_bank[1]     0.0%        38.8%             37.3% 37.2%    0.0%    0.0% 37.9%            37.9%
u_bank_array g_bank[2]     0.0%        38.8%             37.4% 37.3%    0.0%    0.0% 38.0%            38.0%
u_bank_array g_bank[3]     0.0%        38.8%             38.3% 38.4%    0.0%    0.0% 38.3%            38.3%
u_bank_array g_bank[4]     0.0%        34.4%             32.7% 32.7%    0.0%    0.0% 33.5%            33.5%
u_bank_array g_bank[5]     0.0%        34.4%             32.6% 32.7%    0.0%    0.0% 33.5%            33.5%
u_bank_array g_bank[6]     0.0%        34.4%             35.0% 34.7%    0.0%    0.0% 34.4%            34.4%
u_bank_array g_bank[7]     0.0%        34.4%             33.9% 33.8%    0.0%    0.0% 34.0%            34.0%
u_front.u_estimate_buffer  0.0%        34.3%              0.4%  0.0%    0.0%    0.0% 21.3%            21.3%
u_front.u_sample_buffer    0.0%        51.3%              1.2%  0.0%    0.0%    0.0% 32.0%            32.0%
========================= ===== ============ ================= ===== ======= ======= ===== ================

The eight covariance banks are accessed at 33.5% to 38.3% of edges, in
accumulation and the eigen passes alike, and never between slots. The sample
and estimate buffers are accessed almost only in accumulation. Because the
SRAM Liberty charges the clock pin at every edge, v11 charges each macro its
2.69 mW of clock power whatever its accesses. Were each macro clocked on its
access cycles only, the same Liberty would charge about 17.7 mW less for the
ten (13.8 mW for the banks and 3.9 mW for the buffers). That figure is an
estimate on the model, since how a real macro's power falls with an idle
clock is not known.

What was estimated or left out
------------------------------

The SRAMs' power rests on their typical-only Liberty (0.70 V, 25 C), read at
SS, which charges the clock pin energy at every edge whatever the chip
enable, and on the specification's fixed addition. Both are estimates, and
together they are 64% of the total. The idle clock figures for registers and
SRAMs are estimates from v11's power per flop and per macro, and count
neither the gates' own power and enable logic nor the clock tree cells that
a gate would stop.

The attribution of combinational cells follows the majority rule above, so
logic that feeds several units is not split. The shares come from the RTL
and not from the netlist. They agree with v11's activity wherever the two
can be compared (single-bit registers and chip enables), but multi-bit
groups were not compared bit by bit. Registers on the ring clock (``u_ring``
and the ring reset synchronizer) are sampled on the core clock, so their
shares are per core edge. The counts cover the whole run, reset and the
final status polls included. Only the workload run at SS was analyzed, and
glitch power is left out, as in p02, because the activity comes from a
simulation without cell delays.

Repeating the run
-----------------

``scripts/power_analysis.py probe`` writes the register groups and SRAMs of
the final netlist into an include file that the probe reads. It reads the
RTL only to find registers that are unpacked arrays of single bits (one,
``u_front.u_descrambler.half_delay``), which must be selected bit by bit. The
first build cast that register as a whole like the others, and its C++
failed to compile.
``scripts/power_analysis.py report`` attributes the cells, checks that its
sums equal v11's report to 0.005 mW, compares the probe with v11's
activity and writes the tables of this record. From the repository root,
with ``V11`` the build folder of run v11 and ``WORK`` a scratch folder::

    git worktree add --detach $WORK/r11 a4be4ee
    S=$V11/signoff/corvo_bfw-eco
    LIBS="$(ls /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_*.lib*) $S/power/macro0.lib $S/power/macro1.lib"
    python3 scripts/power_analysis.py probe --netlist $V11/flow/results/asap7/corvo_bfw/eco/6_final.v \
      --liberty $LIBS --rtl $WORK/r11/rtl/*.sv --out $WORK/probe/power_groups.svh
    MAIN=$PWD; cd $WORK/r11
    verilator --binary --timing -j 4 -Wno-fatal --assert -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      --top-module corvo_power_probe -Mdir $WORK/probe/obj +incdir+$WORK/probe \
      $(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
      tb/models/*.v $MAIN/tests/power/corvo_power_probe.sv
    $WORK/probe/obj/Vcorvo_power_probe +test=workload > $WORK/probe/workload.log
    cd $MAIN
    python3 scripts/power_analysis.py report --netlist $V11/flow/results/asap7/corvo_bfw/eco/6_final.v \
      --liberty $LIBS --instances $S/power/instances.tsv --report $S/report.json \
      --activity $S/activity/activity.tcl --probe $WORK/probe/workload.log --top 24 --out $WORK/probe/tables.rst

The simulator is the two-state one that the bench uses, with its C++
optimized at ``-O1`` to shorten the build, which took 8 to 11 minutes on
four jobs. The run takes 2 s and prints each change of phase as it happens,
then the probe's tables. Each step of the script takes 10 to 20 s. The
report step printed::

    power_analysis: clock tree: 535 cells drive clock nets
    power_analysis: unnamed logic cells: 74907 by the registers they feed, 167 by the registers that drive them (output ports only), 144 reach none
    power_analysis: Liberty power 62.038 mW, SRAM addition 30.40 mW, sign-off 92.438 mW
    power_analysis: group sums agree with the sign-off report
    power_analysis: 178 single-bit registers: probe changes and netlist toggles differ by at most 1.0
    power_analysis: a flop that changes on under 1% of edges draws 0.87 uW
