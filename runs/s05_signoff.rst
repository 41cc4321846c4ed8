s05: sign-off of the three-lane design on a clean rebuild
=========================================================

``make signoff-record`` ran in a fresh clone of commit 8f10628, the RTL
freeze with three lanes, with an empty build folder. It rebuilt every stage
from synthesis to GDS (the layout of run r13), built the hand-off views,
ran the project's own checks and then the whole sign-off with
``--record``, which wrote ``runs/signoff.csv``. Nothing else used that clone
or its build folder. The run took 30 minutes and ends::

    SIGNOFF PASS corvo_bfw: 30 passed; not applicable: frozen, antenna,
    levels, record

The committed views equalled the rebuilt ones (``rebuilt``, 4 of 4), so
the layout repeated r13 exactly at 8 threads.

Own checks of the run, in the order ``make signoff`` runs them:

======================= ==============================================
Check                   Result
======================= ==============================================
``make xcheck``         XCHECK PASS, 2,000 samples, 0 errors
``make gate-reset``     GATE RESET PASS
``make resets``         RESETS PASS
``make scan-sim``       SCAN PASS, 17 of 17 chains
``make scan-sim-break`` chain 3 alone fails, as planted
``make check-views``    MODEL CHECK PASS, SS, TT and FF
schedule proof          all schedules proved for L = 3 to 6
======================= ==============================================

============================== ================ ================
Figure                         s04 (L = 4)      s05 (L = 3)
============================== ================ ================
die                            273.02 x 198.72  270.00 x 196.56
setup slack, func, SS          +41.6 ps         +38.9 ps
setup slack, func, TT / FF     +194 / +249 ps   +192 / +240 ps
setup slack, shift, SS / FF    +706 / +864 ps   +725 / +871 ps
hold slack, FF (both modes)    +7.2 ps          +8.0 ps
hold slack, SS (both modes)    +24.7 ps         +23.9 ps
clock latency, skew (SS)       310, 31 ps       315, 22 ps
clock pin slew                 26.7 ps          26.8 ps
port skew                      14.7 ps          13.9 ps
router violations, DRC         0, 0             0, 0
power (workload, SS)           95.5 mW          92.4 mW
of it in the SRAMs, leakage    59.7, 2.1 mW     59.4, 2.0 mW
static IR drop                 1.73% (10.9 mV)  1.07% (6.8 mV)
utilization                    51.4%            51.4%
synthesized cells              87,669           82,828
placed cells                   96,084           91,211
wire length                    0.888 m          0.793 m
excepted endpoints             2,000            216
mutants, all / control         100 / 100%       93.3 / 95.0%
coverage, lines / branches     98.7 / 97.0%     98.7 / 97.2%
deadline, margin (cycles)      17,333, 4,027    23,229, 3,251
============================== ================ ================

First path of each report (``timing/MODE/CORNER``):

===== ====== ====================================================================== ========
Mode  Corner Path                                                                   Slack
===== ====== ====================================================================== ========
func  SS     setup, ``u_ring.config_held[9]`` to ``u_link.cfg_root[2]`` (bound      +725 ps
             of 1 ns on the held configuration)
func  SS     setup, worst of clk: ``sounding_tuser[0]`` to the receiver's status    +38.9 ps
func  FF     hold, descrambler quarter product to its neighbour                     +8.0 ps
func  SS     hold, lane 1 ``b_real[12]`` to ``a_imag[8]``                           +23.9 ps
===== ====== ====================================================================== ========

The path from ``rst_n`` through a reset synchronizer's scan bypass, which
headed s04's SS setup report, is gone: the bypass is one library cell that
the held ``test_mode`` blocks, and the crossing entry of scheme "other" is
no longer needed. The excepted endpoints fell from 2,000 to 216 with it.
The RTL check pairs every register; 1,187 of 47,365 compare points rest on
20,000 random cycles (descrambler quarter products and other arithmetic),
against 1,207 of 48,433 in s04, and no ``[[retimed]]`` entry remains.

Notes of the run, as printed and in short: SRAM timing and power views are
typical only, so paths through them, their power and the drop are
estimates; the drop is static, with ideal supplies at the M9 pin shapes
(24 of VDD, 25 of VSS); LVS traced metal and vias to the cells' pins with
the SRAMs as their LEF pins; DRC ran on 108 of the die's 540 windows and
left 51,152 markers in 16 rules that stock blocks also break.

Mutants: the check passed, with three survivors that need better tests::

    note: survivor 11 (all): rtl/corvo_eigen_sequencer.sv:234: u_array.u_eigen_sequencer.issue_op[40] stuck at 1
    note: survivor 22 (all): rtl/corvo_reset_sync.sv:17: u_link.u_ring_reset_sync.stage1_q stuck at 1
    note: survivor 105 (control): rtl/corvo_ring_node.sv:71: u_ring.return_awaited stuck at 0 in 'return_awaited <= 1'b0;', in the logic of u_ring.return_awaited

The 12 runs of the bench kept both clocks running, so the ring end's wait
for the core's view of a ring reset (105) changed nothing that they saw.
The ``ring_reset`` run now ends with a ring reset while ``clk`` is stopped,
after which the status and commit registers must read zero. With the
mutation made by hand the run fails (``register 07 reads 3004, expected
0000``), and sign-off's mutants check alone, run on the new bench, reports
105 caught (all 93.3%, control 100%).

The other two change nothing at the ports. Mutant 11 raises lane 2's
``last`` on products that end no row. The vector store has no write path
or adder for them, so only its assertion that every partial sum reaches a
row of its lane sees it, and ``make sim`` stops there, while sign-off's
netlist has no assertions. Mutant 22 releases the core's copy of the ring
reset one ``clk`` edge earlier and costs one synchronizer stage on release.
The interface leaves that latency open, and the lost stage is a
metastability margin that no simulation shows. Both stay in the survivor
list with this argument.
