i01: integrating the speed grade, runs i1 to i8
===============================================

The six unit changes of the plan's "Speed grade" section were integrated one
after the other, and each step was built through the whole flow at 833 ps
(``make layout FLOW_VARIANT=iN``, 8 threads, 4 for i7 and i8). Slacks are
the flow's own reports at SS (setup, ``func``) and FF (hold), with the
router's extraction. The figures that sign off are the release run's.

====== ================================ ====== ====== ======== ======== ===== ========= =====================================
Run    Change over the run before       Cells  Regs   Place ps Route ps Hold  Skew SS   Result
====== ================================ ====== ====== ======== ======== ===== ========= =====================================
i1     receiver, Zadoff-Chu,            81,121 16,941 -76.7    (placed)                 only the lanes fail
       descrambler, IDFT and
       normalizer changes
i2     the lane change                  82,102 18,324 -76.6    -78.6    +7.2  42.1      ripple adders from synthesis
i3     synthesis to a 10% late derate   82,305 18,324 +4.7     -33.7    +7.1  36.9      operand gate enable, pair sum
i4     i3 with 50 ps setup uncertainty  90,100 18,324 -137.0   (placed)                 rejected
       in synthesis too
i5     operand gates split, 20 ps       82,763 18,324 +35.2    +11.9    +8.1  42.4      clock slew 65.9 ps at TT, skew
       repair margin, buffers moved                                                     (buffer moves dropped)
       towards the supply stacks
i6     without the buffer moves, port   81,780 18,324 +15.4    +5.0     +6.7  41.4      skew over 40 ps
       ready fixed (review row 48)
i7     i6 with ``-max_skew`` 12         81,780 18,324 +15.4    +5.0     +6.7  41.4      same tree as i6
i8     i6 with a BUFx16f tree           81,780 18,324 +15.4    +7.8     +6.8  23.8      every flow check passes
====== ================================ ====== ====== ======== ======== ===== ========= =====================================

With all six changes (run i2) the lanes' own paths met 833 ps, but three
other paths failed where synthesis had built plain ripple adders. The worst
IDFT product path ran through 16 full adders in a row, 740 ps of carry
chain::

    u_front.u_idft.word_carries[93] (SDFHx1, clock to QN)       67.9
    _118674_/CON (FAx1) ... _148079_/CON (FAx1), 16 stages     720.3
    u_front.u_idft.product_low[67]/D                           788.2   slack -32.2

The normalizer's pair sum (-76.6 ps) and the vector store's magnitude bits
(-40.6 ps) ran through full-adder chains of the same kind. Synthesis times
plain flip-flops with estimated wires and trades any speed that its
estimate does not need for area, and layout then swaps in scan flip-flops
and routes longer wires. With a late derate 5% above the layout's in
synthesis only (``constraints/corvo_bfw_synth.sdc``, run i3), placement met
833 ps with 4.7 ps to spare for 0.2% more cells. A setup uncertainty of
50 ps on top (run i4) made synthesis build 90,100 cells, and placement
missed by 137 ps.

Run i3's routed layout missed by 33.7 ps at the enable of a normalizer
operand gate. The gate covered 140 bits, so it sat two levels high in the
unit's gated tree, 99.7 ps ahead of the registers that launch its enable,
and the enable is a wide comparison behind the operand selects. Each
product's operands now have a gate of their own (four per unit, 35 bits
each), and the repairs leave 20 ps of setup margin for routing, which had
taken 38 ps from the worst path between placement and route in run i3.

Run i5 also moved every clock buffer that stood more than 2.7 um past the
last supply stack of its rails back towards it, to lower the static drop.
On a layout of the same RTL built with the moves, sign-off's power and drop
checks gave 0.96% on VSS and 0.88% on VDD, but in run i5 the moves left
65.9 ps of slew at a clock gate at TT, over the 60 ps that sign-off allows,
and 5 ps more skew. The moves were dropped; the drop
without them is within the 3% limit (``runs/p04_ir_rise.rst``).

Run i6 is the RTL of the release with the port's own ready (review row 48).
Its tree of BUFx12 reached 41.4 ps of skew at SS against the flow's 40 ps.
A tighter ``-max_skew`` built the same tree (run i7, the tree builder
reported 22.5 ps before routing in both), and a tree of BUFx16f gave
23.8 ps with 41 ps less mean latency (run i8), which the flow now uses.

Not checked in these runs: sign-off (other than the drop check on i5), the
views, and the gate-level simulation. The release run does all of them.
