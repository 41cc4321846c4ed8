s02: sign-off of record
=======================

The whole sign-off started on the layout of run r10 (variant ``base`` of
``make layout``, RTL of commit 4780b62), with the configuration of commit
11ec3a6. It was run with ``--record``, which
wrote ``runs/signoff.csv``.

::

    SIGNOFF PASS corvo_bfw: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, record

The three items that failed in s01 now pass: ``sdc`` with the scan ports
listed, ``rtl`` with the unpaired unpacked-array registers listed as retimed
(1,204 of 48,371 compare points rest on 20,000 random cycles), and
``record``, which was written by this run and so not compared.

============================== ============ ============
Figure                         s01          s02
============================== ============ ============
setup slack, func, SS          +56.7 ps     +70.3 ps
setup slack, func, TT / FF     +199 / +253  +199 / +257
setup slack, shift, SS / FF    +749 / +885  +745 / +884
hold slack, FF (both modes)    +7.1 ps      +6.3 ps
hold slack, SS (both modes)    +20.3 ps     +19.9 ps
clock latency, skew (SS)       288, 18 ps   300, 34 ps
clock pin slew (TT)            32.8 ps      27.2 ps
port skew                      7.1 ps       18.1 ps
router violations, DRC         0, 0         0, 0
power (workload, SS)           96.1 mW      96.2 mW
of it in the SRAMs, leakage    59.5, 2.2 mW 59.7, 2.2 mW
static IR drop                 1.05%        1.23% (7.8 mV)
utilization                    51.9%        51.5%
placed cells                   98,101       95,649
wire length                    1.005 m      0.872 m
mutants, all / control         96.7 / 95.0% 96.7 / 95.0%
coverage, lines / branches     98.3 / 96.0% 98.3 / 96.0%
deadline margin                4,027        4,027 cycles
============================== ============ ============

Notes of the run, as printed: SRAM timing views are typical only, so
paths through them and their power and IR figures are estimates; LVS traced
metal and vias to the cells' pins (ASAP7 has no LVS deck) with the SRAMs as
their LEF pins; DRC ran on 112 of the die's 560 windows and left 52,527
markers in 13 rules that stock blocks also break; the crossing of the reset
pins' asynchronous assertion is listed with a reason and not verified;
mutant survivors are two stuck-at-1 faults on reset synchronizer stages.

The run is not a sign-off of one layout. While it ran (02:57 to 03:47), the
layout in the working tree was rebuilt with the global-routing change of
commit 8335d23 (the new DEF and GDS were written at 03:39 and 03:40), so
the checks that read the database or the GDS after that time judged the
rebuilt layout, and the earlier ones the r10 layout. Both were made by the
same flow apart from the routing reserve on M4, and each passed the checks
it was read by, but no single layout has passed them all. Not run: a
rebuild of every stage from a clean checkout through this sign-off
(``make signoff``).

First path of each timing report of s02 (``timing/MODE/CORNER/*.rpt``):

===== ====== ======================================================= =======
Mode  Corner Path                                                    Slack
===== ====== ======================================================= =======
func  SS     setup, ``rst_n`` to ``sounding_tready`` (1 ns bound)    +274 ps
func  FF     setup, same path                                        +427 ps
func  SS/FF  hold, descrambler quarter product to its neighbour      +20/+6
shift SS/FF  setup, ``u_ring.config_held[7]`` to ``u_link.cfg_root`` +745/+884
shift SS/FF  hold, same descrambler path as func                     +20/+6
===== ====== ======================================================= =======

The worst setup endpoint over all register paths at SS is +70.3 ps
(``setup_slack_func_SS_ns``).

After s02, the timing checks alone were run on the rebuilt layout (run s03,
``--only slack,electrical,clocks,sdc,constrained``): ``slack`` passed 39 of
39 items and ``electrical`` 13 of 13. The other three checks of that run
had not finished when this record was written, and no other check was run
on that layout by itself.
