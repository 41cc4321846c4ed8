r14: release 1.6, three port rules and the SRAM check derate
============================================================

Release 1.5 (commit 6300a61) broke three rules at its ports with legal
input, and its constraints left the SRAMs' setup and hold checks without
the 10% derate that the guides count. Release 1.6 mends all four in one
new layout of the same outline. The locked testbench was copied first, and
a case run that fails on release 1.5 stands for each rule.

Runs
----

============ ============================================================
Run          What ran
============ ============================================================
bench before the locked testbench of commit a32c3ee on release 1.5's RTL
             (``make sim`` build), each new case on its own
p1           ``make layout`` of the RTL with the first two mends only and
             the new constraints (trial, ``build/flow_trial``)
p2           ``make layout`` of the whole new RTL (trial,
             ``build/flow_trial2``)
s6           ``make signoff-record`` in the working tree with sixteen bench
             runs; stopped once design had failed on the run count
s7           ``make signoff-record`` in the working tree at commit
             648c048 with the run list of twelve: SIGNOFF PASS, the record
============ ============================================================

Every layout ran at 8 threads. s7's layout (``make layout`` and ``make
views`` before it in the working tree) is byte-equal to p2's at the routed
DEF.

Single-update second eigenvector
--------------------------------

The last pass of a run flagged its vector invalid below a squared norm of
2^18, a threshold derived for the second run's first pass only. Later
passes normalize that rounding residue back to a norm of 2^14, and it
grows past the threshold, so 27 of the 96 second eigenvectors of a slot of
small channels and three of random samples (8 PRBs, one symbol, 12 users)
left valid. The matrix of a single update has rank one, so the core now
flags the second run's last pass of such a matrix whatever its norm. The
MAC array takes the flag from the configuration (``n_prb`` 8 and
``n_sym`` 1) with the slot's end token and hands it to the normalizer with
each pass; the model counts each matrix's updates.

``model/eigen_tolerances.py`` (4,000 matrices a class, default seed):

=========== ================================ ==================
Class       Valid second eigenvectors of a   l2 >= l1/100 and
            single update, release 1.5 / 1.6 flagged, 1.6
=========== ================================ ==================
full rank   none                             0
two paths   none                             0
rank one    1,156 / 0                        (rank one)
one antenna 0 / 0                            (rank one)
equal       none                             0
few LSB     none                             168
=========== ================================ ==================

Two classes are new. ``equal`` repeats one vector 2 to 32 times: it has
rank one too, and 1,438 of its 4,000 second eigenvectors still leave valid
with rounding residue, in both releases. ``few LSB`` has entries of a few
LSB, where the 2^18 threshold flags 259 second eigenvectors, 168 of them
with l2 >= l1/100; the interface now lists that case.

A rule on the residue scaled back by the block shifts (squared norm times
``4^(s_y + s_z)`` against 2^36, with or without a second bound against the
first run's level) also flags the ``equal`` class. Tried in the model, it
changes one expected second eigenvector in each of two locked case files:
``shifts`` (user 5, subband 0) and ``malformed`` (its third slot, user 1,
subband 0), both of matrices of two nearly equal updates whose residue had
grown past 2^18. The locked files stay as they are, so that rule is not
used and the ``equal`` class stays a known limit.

Zero-user slot
--------------

The eigen sequencer loaded its user mask from the live configuration at
the eigen phase's start. After a slot with no user, the MAC array's
registered idle flag still read idle in the cycle after the accumulate
sequencer took the end token, so a waiting set was copied just as the mask
was loaded, and the empty slot sent the next set's user as zeros ahead of
the next slot's own vectors. The MAC array now holds the mask from the
token's cycle. No other unit of the eigen phase, the normalizer or the
weight transmitter reads the configuration.

Short slots
-----------

A slot of up to four groups fits whole in the sample and estimate buffers,
so its last beat was taken while the previous slot's eigen phase held the
banks, and its deadline ran through that phase. The receiver now holds the
beat that ends a slot while the previous good slot has not ended its eigen
phase. The front end follows that slot from its last group's seal through
its end token to the array going idle, skipping the cycle in which the
registered idle flag still reads idle after the token. Two assertions check
that one slot at a time is followed. The workload's pacing did not move
(``make pacing``: 4.57% and 42.13% at four lanes, 28.47% and 56.85% at
three).

Bench
-----

The four cases were first separate runs, which made sixteen. Sign-off's
design check allows twelve (run s6: ``fail bench/runs: 16 runs (at most
12)``), so the model writes them into one case, ``ports``, whose first slot
is the smoke slot byte for byte, and its run takes the place of the smoke
run. ``smoke.txt`` still runs under backpressure, core_reset and registers.

============================= ====================== =====================
Case (first failing line)     Release 1.5            Release 1.6
============================= ====================== =====================
single_update, slot 0         vector 2 sent valid    all 96 second vectors
                              (``tuser 20``,          flagged
                              expected ``60``)
zero_user, slot 1             zeros of user 1 sent   slot 1's 32 beats only
                              first (``tuser 41``)
short_slots, slot 1, L = 4    33,580 cycles          18,021 cycles
short_eight, slot 1, L = 4    33,492 cycles          17,205 cycles
short_slots, slot 1, L = 3    44,944 cycles          23,879 cycles
short_eight, slot 1, L = 3    44,624 cycles          22,775 cycles
============================= ====================== =====================

The deadline is 21,360 cycles at four lanes and 26,480 at three. The L = 3
figures for release 1.5 come from a copy of the bench with a higher error
limit, since the bench stops after ten errors. With the run list of twelve,
``make sim LANES=4`` and ``LANES=3`` pass 12 of 12, and ``ports`` fails on
release 1.5's RTL at slot 1, vector 2.

SRAM check derate
-----------------

Both mode constraints derated the SRAM cells with ``-cell_delay`` only,
which leaves the library's 50 ps setup and hold checks alone. They now add
``-cell_check`` factors of 1.10, early and late. Timed on the SRAM Liberty
alone the setup becomes 55 ps, and the hold 55 ps as well, since the timer
scales a hold check by the early factor (0.90 there would have eased it to
45 ps).

At the SRAM pins, from the flow's final reports of s7's layout (router's
extraction)::

    setup SS  u_array.u_bank_array.g_bank[2].u_sram.u_macro/wd_in[10]        42.9 ps
    hold  FF  u_front.u_estimate_buffer.u_sram.u_macro/wd_in[42]           23.6 ps

Sign-off
--------

Run s7's report::

    PASS  design       14 of 14 items passed, 90 s
    PASS  bench        16 of 16 items passed, 242 s
    PASS  slack        36 of 36 items passed, 271 s
    PASS  gatesim      24 of 24 items passed, 745 s
    PASS  mutants      2 of 2 items passed, 564 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS corvo_bfw: 31 passed; not applicable: antenna, levels, record

============================== ============== ==============
Figure                         s3 (1.5)       s7 (1.6)
============================== ============== ==============
synthesized cells              68,858         68,951
registers                      13,943         13,961
final cell area                12,162.6 um2   12,253.8 um2
setup, SS                      +21.4 ps       +21.2 ps
hold, FF / SS                  +6.0 / +19.5   +7.5 / +22.1 ps
shift setup, SS                +763.8 ps      +681.9 ps
clock latency, skew (SS)       324, 31 ps     358, 32 ps
power, SS                      69.40 mW       70.00 mW
power, TT / FF                 75.0 / 84.4    75.7 / 85.3 mW
workload energy                5,995 nJ       6,047 nJ
IR drop, VDD / VSS             0.71 / 0.65%   0.62 / 0.64%
SLVT share                     7.3%           8.5%
deadline, workload             17,418         17,418 cycles
============================== ============== ==============

TT and FF come from ``scripts/power_corner.tcl`` on s7's final DEF, its
parasitics and activity, one session a corner, and at SS it gives
sign-off's 70.00 mW. ``make equiv-units`` proved the 25 units that the
changes leave alone equal to release 1.5; the top, the front end, the
receiver, the MAC array, the eigen sequencer and the normalizer rest on
the bench, coverage (98.3% of lines, 97.0% of branches) and mutants
(96.7%, control 100%). ``make check-views`` passed within 0.78 ps.

Open
----

- Matrices of several equal or nearly equal updates can leave a valid
  second eigenvector of rounding residue (class ``equal``).
- The front end's unit bench leaves the new array-busy input unconnected,
  so the hold is simulated only in the whole-design bench.
- The hold relies on the MAC array's idle flag lagging the accumulate
  sequencer by exactly one register.
