s04: sign-off of record on a clean rebuild
==========================================

``make signoff-record`` ran in a fresh clone of commit 6967ac0 with an
empty build folder. It rebuilt every stage from synthesis to GDS (the
layout of run r11, RTL of commit f5dc5e8), ran the project's own checks and
then the whole sign-off with ``--record``, which wrote ``runs/signoff.csv``.
Nothing else used that clone or its build folder while it ran (07:05 to
08:00). It ends::

    SIGNOFF PASS corvo_bfw: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, record

This is the single clean rebuild that s02 lacked, since s02's checks read
two layouts. The same command on commit 276cf7f, before the reset trace
moved to the generic netlist and the bench gained the ring release check,
had also passed, with the same figures. The layout came out the same as in
r11: the flow repeats exactly at 8 threads.

Own checks of the run, in the order ``make signoff`` runs them:

======================= ==============================================
Check                   Result
======================= ==============================================
``make xcheck``         XCHECK PASS, 2,000 samples, 0 errors
``make gate-reset``     GATE RESET PASS, 0 errors
``make resets``         RESETS PASS, six samplers and no other input
``make scan-sim``       SCAN PASS, 17 of 17 chains
``make scan-sim-break`` chain 3 alone fails, as planted
schedule proof          all schedules proved for L = 3 to 6
======================= ==============================================

============================== ================ ================
Figure                         s02              s04
============================== ================ ================
setup slack, func, SS          +70.3 ps         +41.6 ps
setup slack, func, TT / FF     +199 / +257 ps   +194 / +249 ps
setup slack, shift, SS / FF    +745 / +884 ps   +706 / +864 ps
hold slack, FF (both modes)    +6.3 ps          +7.2 ps
hold slack, SS (both modes)    +19.9 ps         +24.7 ps
clock latency, skew (SS)       300, 34 ps       310, 31 ps
clock pin slew (TT)            27.2 ps          26.7 ps
port skew                      18.1 ps          14.7 ps
router violations, DRC         0, 0             0, 0
power (workload, SS)           96.2 mW          95.5 mW
of it in the SRAMs, leakage    59.7, 2.2 mW     59.7, 2.1 mW
static IR drop                 1.23%            1.73% (10.9 mV)
utilization                    51.5%            51.4%
synthesized cells              87,350           87,669
placed cells                   95,649           96,084
wire length                    0.872 m          0.888 m
mutants, all / control         96.7 / 95.0%     100 / 100%
coverage, lines / branches     98.3 / 96.0%     98.7 / 97.0%
deadline margin                4,027 cycles     4,027 cycles
============================== ================ ================

First path of each setup and hold report (``timing/MODE/CORNER``):

===== ====== ======================================================================================== ============
Mode  Corner Path                                                                                     Slack
===== ====== ======================================================================================== ============
func  SS     setup, ``rst_n`` to ``u_array.u_eigen_sequencer.state`` (1 ns bound on the reset pins)   +290 ps
func  FF     setup, ``rst_n`` to ``sounding_tready``                                                  +439 ps
func  SS     hold, lane 3 ``b_imag[2]`` to ``b_imag[4]``                                              +24.7 ps
func  FF     hold, descrambler quarter product to its neighbour                                       +7.2 ps
shift SS/FF  setup, ``u_ring.config_held[11]`` to ``u_link.cfg_root``                                 +706/+864 ps
===== ====== ======================================================================================== ============

The worst register-to-register setup endpoint at SS is +41.6 ps
(``setup_slack_func_SS_ns``), against +29.7 ps in the flow's own report.

Notes of the run, as printed and in short: SRAM timing views are typical
only, so paths through them and their power and IR figures are estimates;
IR drop is static with ideal supplies at the 25 M9 pin shapes of each rail;
LVS traced metal and vias to the cells' pins (ASAP7 has no LVS deck) with
the SRAMs as their LEF pins; DRC ran on 112 of the die's 560 windows and
left 52,041 markers in 13 rules that stock blocks also break; the crossing
of the reset pins through the synchronizers' scan bypass is listed with a
reason and not verified by the command (``make resets`` traces it); the RTL
check rests 1,207 of 48,433 compare points on 20,000 random cycles; the
mutants check set aside 29 mutants by rule and drew others; glitch power is
left out. Not run: DRC on the other 448 windows, and antenna rules, which
the kit does not have.
