e02: sign-off of the release 1.1 ECO
====================================

Run e02 ran ``make eco-all ECO_SIGNOFF_FLAGS=--record`` in the working tree
at commit fd46a9e, on the base of run e01, which equals release 1.0's
database. Its make calls from the views on took the ECO variant's final
stamp as old (commit 3ef3c95), which changes no result. It rebuilt the ECO's views, ran the
project's own checks on the ECO netlist and the changed copy, and then the
whole sign-off of ``signoff/corvo_bfw_eco.toml``, writing its figures to
``runs/signoff.csv`` under ``corvo_bfw-eco``. It took 30 minutes and ends::

    SIGNOFF PASS corvo_bfw-eco: 31 passed; not applicable: antenna, levels, record

Own checks on the ECO: the scan shift passed on all 17 chains and caught
the swapped inputs of chain 3, the four-state reset check, the gate reset
test and the reset trace passed on the changed RTL, and ``make
eco-check-views`` found the release 1.1 models within 0.65 ps of the flat
ECO layout at every corner.

=========================== =================== ===================
Figure                      release 1.0 (s05)   release 1.1 (e02)
=========================== =================== ===================
setup at SS (func)          +38.9 ps            +38.9 ps
hold at FF / SS             +8.0 / +23.9 ps     +8.0 / +23.9 ps
setup in shift at SS        +725 ps             +723 ps
cells added, removed,       (none)              0, 0, 0, 0
resized, moved
nets routed again           (none)              42 (at most 52)
router violations           0                   0
DRC                         0 (108 of 540       0 (108 of 540
                            windows)            windows)
static IR drop              1.07%               1.07%
power on the workload (SS)  92.4 mW             92.4 mW
synthesized cells           82,828              82,683 (changed copy)
coverage, lines / branches  98.7 / 97.2%        98.7 / 97.2%
mutants, all / control      93.3 / 95.0%        93.3 / 100%
=========================== =================== ===================

.. image:: e02_eco.png
   :width: 600

The picture (``make eco-image``, on the ECO layout that e02 signed off)
shows the upper half of the die with the 41 nets that the ECO routed again
highlighted. They fan out from the ring node under the ring pins at the top
centre to the five spare clusters along y = 170 um and one at y = 122 um.

The frozen table held the ports, pins, pin order, outline, clock tree,
placement and base layers of the release 1.0 database, with 0 changes in
each. Equivalence with the changed copy's synthesized netlist and the RTL
check against the changed RTL passed, as did the crossings, structure,
electrical and gate-level checks. The changed copy's synthesis has 145
fewer cells than the base's, from its own draw of the same script, and
none of that netlist's cells go into the layout: only the 18 spares do.

The two surviving mutants are those of s05 and v1 (``runs/s05_signoff.rst``):
lane 2's ``last`` raised early, seen only by an RTL assertion, and the ring
reset synchronizer's first stage stuck at 1. The broadcast cases of the
changed bench (run ``registers``) left no survivor in the ring node.

Not judged: DRC ran on a draw of 108 of the 540 windows, which need not
hold the ECO's five clusters; the detailed router reported no violation on
the rerouted nets. Paths and power through the SRAMs rest on their typical
views, as in release 1.0.
