s01: first full sign-off
========================

The first whole sign-off run on a routed corvo_bfw. The RTL is that of
commit ed1b1a1 (87,360 cells after synthesis), laid out by ``make layout``
into a variant folder of its own and judged with every check of the sign-off
configuration as it stood at commit 0e8d3d0.

Verdict
-------

::

    SIGNOFF FAIL corvo_bfw (not signed off): 27 passed; failed: rtl, sdc,
    record; not applicable: frozen, antenna, rebuilt, levels

Every layout, timing, power and deck check passed. Three failed:

- ``rtl``: 92 of 14,651 registers' next states differ from the RTL, all in
  the IDFT, and 1,000 registers of each side have no partner. The unpaired
  ones are the bits of unpacked-array registers (``hold_p``, ``hold_s`` in
  the IDFT, ``residual_magnitude_q`` in the normalizer), which synthesis and
  the RTL reader name apart; the registers that differ are fed by them. The
  equivalence tool proves the synthesized netlist equal to the RTL
  (``make equiv``: equivalent, exit 0), and the ``equiv`` check of this run
  proves the final netlist equal to the synthesized one. The two modules are
  now listed as retimed with that reason.
- ``sdc``: the scan ports had a driver, load and delay in the functional
  constraints but no entry in the configuration. Entries were added.
- ``record``: ``runs/signoff.csv`` did not exist yet.

Figures
-------

============================== ==================
Figure                         s01
============================== ==================
setup slack, func, SS / TT     +56.7 / +199.1 ps
setup slack, func, FF          +253.1 ps
setup slack, shift, SS         +749.1 ps
hold slack, func and shift, FF +7.1 ps
hold slack, SS                 +20.3 ps
clock latency / skew (clk, SS) 288 / 18 ps
clock slew                     32.8 ps
router violations, DRC         0, 0
power (workload, SS)           96.1 mW, 59.5 mW of it in the SRAMs
static IR drop                 1.05% (6.6 mV)
die                            273.02 x 198.72 um, aspect 1.374
utilization                    51.9% (cells, taps and SRAMs)
cells                          87,350 synthesized, 98,101 placed
mutants                        96.7% all, 95.0% control
coverage                       98.3% lines, 96.0% branches
deadline margin                4,027 cycles
============================== ==================

The shift mode first failed ``sounding_tready`` by 3.86 ns in the flow's
own report: with ``test_mode`` high the reset pins reach that output without
a synchronizer, and the 1 ns reset bound applied. The shift constraints now
hold both resets inactive, as a tester does while the chains shift, and the
run above was made with that change.

Notes of the run: the SRAM timing views are typical only, so paths through
them and their power are estimates; the IR drop is fed at the 25 M9 pin
shapes of each supply; 49,633 DRC markers lie in 14 rules that stock blocks
also break and are not judged by the deck check.
