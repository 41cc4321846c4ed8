r12: three-lane trials
======================

Three trial builds of the three-lane RTL decided the lane count, the vector
store's partial-sum path and the outline. Each ran from synthesis to GDS in
a worktree of the repository with the lane-range RTL before it was
committed (later commit 09cdaa3), ``LANES`` set to 3 and the outline
derived from its own netlist.

The first synthesis at three lanes gave 89,251 cells, more than the 87,679
of the four-lane netlist. Split by unit (``scripts/unit_area.py``), the
lanes had lost 4,862 cells, but the vector store had gained 3,968 and the
normalizer's side of it 1,806. The store's partial-sum path could add any
lane's result to any of the 16 rows, which built a 16-to-1 row select and
an adder of 76 bits for every lane, and it took the magnitude bits from the
whole y buffer. At three lanes a pass splits only rows 5 and 10. The store
was rewritten to build write paths and adders only for the rows and lanes
that the pass schedule pairs, and to gather the magnitude from each row's
final value. Every run of the bench stayed bit-exact.

======================== ========= ========= ==================
Figure                   first     second    third, with the
                         store     store     reset bypass cell
======================== ========= ========= ==================
synthesized cells        89,251    84,366    83,152
vector store cells       16,875    13,836    not split
normalizer cells         15,951    14,177    not split
flow setup slack, SS     not built +19.7 ps  +61.2 ps
flow hold slack, FF      not built +4.9 ps   +7.3 ps
workload deadline        23,229    23,229    23,229
======================== ========= ========= ==================

Cell counts include the ten SRAMs. The third
build added the reset bypass cell and the packed IDFT and normalizer
registers. Its whole sign-off, run without ``--record``, passed every
check but two::

    FAIL  rebuilt      0 of 4 items passed
    FAIL  record       10 of 20 items passed
            fail setup_slack_ns: 0.068346, recorded as 0.041586 (within 0.02)
            fail synth_cells: 83142, recorded as 87669 (within 1.75e+03)
    SIGNOFF FAIL corvo_bfw (not signed off): 28 passed; failed: rebuilt, record

Both failures were expected: the committed views and the record were those
of the four-lane layout. The run showed that the three-lane design closes
in the derived outline with +68.3 ps of setup slack at SS, so the lane count
was set to 3 and the outline frozen from the netlist of run r13.
