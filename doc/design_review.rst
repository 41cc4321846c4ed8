Design review
=============

The architecture was reviewed before design work by readers who had no part
in it and were given only the requirements, the plan and the limits. Each
finding below has a failing case worked through the plan, the fix that the
specification now carries, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - At L = 4 the input pauses one cycle in 16, so an update starts one
       cycle late and its reads hit the bank set that the previous update's
       write-backs use for D cycles.
     - serious
     - Every update starts on a cycle of the same parity as the one before;
       an odd idle gap gets one more cycle.
     - schedule proof for gaps 1 to D; bank wrapper assertion; bench run
       ``backpressure`` (one-cycle tvalid gaps)
   * - 2
     - At odd L one bank word is split across two cycles and written whole
       twice, so the first entry's update is lost.
     - serious
     - A split word is read once, and both entries reach the bank in the
       same write-back cycle and are written once. The RTL is built for
       L = 3 to 6.
     - schedule proof for L = 3 to 6; bench at L = 4
   * - 3
     - 64 PRBs and four symbols give 32 updates of up to 2^31 each, so a
       32-bit diagonal saturates after eight updates at -6 dBFS.
     - serious
     - At most four symbols a slot, and each product is shifted right by
       6 bits with rounding before it is added.
     - bench run ``extremes`` (full scale over 32 updates); model
       float comparison
   * - 4
     - With the NR cyclic shift, user n lands in IDFT bin 12 - n, so users
       n and 12 - n would swap weights.
     - serious
     - User u is read from bin (12 - u) mod 12 and the specification names
       the convention.
     - bench run ``shifts``, whose inputs are built from the cyclic-shift
       formula and not from the model's IDFT
   * - 5
     - A core reset in symbol 2 of 4 lets the receiver count a mid-symbol
       beat as antenna pair 0, and 48 wrong vectors leave as valid.
     - serious
     - After a core reset tready stays low until a configuration copy,
       then beats are dropped up to a slot start. A bad tlast count or
       symbol count drops the rest of the slot and is counted in status.
     - bench runs ``core_reset`` and ``malformed``
   * - 6
     - A change of n_prb and root in two ring writes is split by a slot
       boundary, and one slot is descrambled with a mixed configuration.
     - serious
     - Shadow registers and a commit write. The core copies only a
       committed set, at a slot boundary.
     - bench run ``config``
   * - 7
     - After a transfer both toggles are 1. A ring reset clears the ring's
       toggle, and the core sees a transfer that was never sent.
     - serious
     - Each domain's reset is synchronized into the other and resets that
       side's end of both handshakes. No side starts a transfer while the
       other is in reset.
     - bench runs ``core_reset`` and ``ring_reset``; ring unit test
   * - 8
     - The second run's start column was not stored, so the lanes would
       wait about 17 cycles 24 times.
     - minor
     - The vector store keeps each in-flight matrix's rounded start column.
     - lanes-never-wait assertion in the workload run
   * - 9
     - A front-end clock gate that stops between symbols strands the last
       group after the last beat.
     - minor
     - The gate stops only when both buffers are empty and the IDFT is idle.
     - deadline figure of the workload run
   * - 10
     - Port prefixes ``snd_`` and ``wgt_`` were not whole words.
     - minor
     - Renamed to ``sounding_`` and ``weight_``.
     - sign-off ``sdc`` check
   * - 11
     - SRAM input hold at FF has about 4 ps of slack if the SRAM clock
       advance is set at SS.
     - minor
     - The flow sets the advance from FF and keeps a hold margin at the
       SRAM inputs.
     - sign-off hold slack at FF
   * - 12
     - The deadline table counted 850 cycles of pending updates, but up to
       three groups (about 1,300 cycles) can be pending at the last beat.
     - minor
     - Table corrected, 17,460 of 21,360 cycles at L = 4.
     - deadline figure of the workload run
   * - 13
     - The outline example of 248 x 176 um has an aspect of 1.409, outside
       the goal.
     - minor
     - The outline follows from the first synthesis at 48% utilization.
     - aspect goal in sign-off; floorplan check in CI
   * - 14
     - The cell ceiling of 104,000 is twice the estimate of 52,000.
     - none
     - Not changed. The ceiling guards against runaway synthesis, and L is
       chosen to come nearest the estimate.
     - cell count recorded in ``runs/``

Second review
-------------

A second reading of the plan against the requirements gave five more cases.
Each was first run as a test on the design as it stood, and the design was
changed only where that test failed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 15
     - A commit for a slot with another subband split arrives while the
       previous slot streams, and the next slot follows without a gap. If
       the set were copied at the slot boundary, groups still in work would
       be added to the other subband's matrices.
     - serious
     - None needed. The copy already waits until the front end, the MAC
       array and the normalizer are idle, and ``sounding_tready`` holds the
       next slot's first beat until then. The rule is now stated in the
       specification.
     - bench run ``config``, boundary case (32 PRBs, then 64 PRBs without
       a gap; the first beat of the second slot is held until the copy)
   * - 16
     - A clock gate that is closed at power-up and stays closed through
       reset leaves the registers behind it in their power-up state.
     - serious
     - None needed. Every gate's enable already contains the synchronized
       core reset. The lanes have no reset registers.
     - ``make gate-reset`` (gates closed and registers set wrong at
       power-up and before a core reset); planted fault
       ``tests/faults/idft_gate_reset.patch`` makes it fail
   * - 17
     - The synchronized reset was asserted asynchronously but read by
       synchronous logic, so near a clock edge the two ends of a handshake
       could leave reset one cycle apart and see a false transfer.
     - serious
     - Two plain flops after each reset synchronizer make assertion
       synchronous. The toggle synchronizers have a third stage, so a
       toggle cleared by a reset arrives no earlier than that reset.
     - ``make resets`` (failed on the earlier RTL at 1,215 register input
       bits, passes now; self-test with planted structures); bench runs
       ``core_reset`` and ``ring_reset``
   * - 18
     - A vector to be normalized is zero or only rounding residue, as in
       the second run of a rank-one matrix (8 PRBs, one symbol) or for a
       quiet cyclic shift, and leaves scaled to full power, neither
       orthogonal to the first eigenvector nor marked.
     - serious
     - The last pass of a run with a squared norm below 2^18 sends a zero
       vector flagged invalid on ``weight_tuser[6]``, in the model and the
       RTL, and so does the last pass of the second run of a matrix with a
       single update, whatever its norm. The threshold lies above the
       rank-one residue of the second run's first pass only: later passes
       renormalize it and it can grow past 2^18, which left 27 of 96 second
       eigenvectors of four single-update slots valid until release 1.6.
       No second eigenvector of several updates whose eigenvalue is at least
       1% of the first is flagged, except for entries of a few LSB.
     - bench: norm and orthogonality of every vector in every run (failed
       on ten runs of the earlier design); ``rank_one`` case in the
       ``extremes`` run; the single-update slots of the ``ports`` run, whose
       every second eigenvector must be flagged
   * - 19
     - Words sent in the first ``ring_clk`` cycles after ``ring_rst_n``
       rises are lost while the node is still in reset, and a lost header
       makes the node take the data word as a header.
     - serious
     - New output ``ring_out_ready``, low while the node's synchronized
       ring reset is asserted. A ring master starts no packet until it is
       high at every node, and sends a packet cut by a reset again.
     - bench run ``ring_reset``: a write in the first cycle with ready
       high, words driven during reset, a packet cut by a reset (the first
       of these failed on the earlier design); bench assertion that no word
       is driven while ready is low

Review of the three-lane change
-------------------------------

The move to three lanes, the lane range in the MAC array and vector store,
the three-lane deadline budget and the spare cells were reviewed by a reader
who had no part in them and was given only the requirements and the changed
sections of the plan. Rows 20 to 29 are its findings. Row 30 was found by
the ring link unit testbench in the same change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 20
     - At L = 3 the second entry of a split word read in update cycle 44
       reaches its operand register in cycle 49, one cycle later than other
       entries. Counted as stages 0 to 5 this is six cycles against the
       bound of five.
     - serious
     - The plan now counts latency from the read address register (cycle
       0) to the cycle in which the operand register holds the entry: 4
       cycles, or 5 for a held entry. The specification's bound of 5
       cycles holds for both.
     - read-latency assertion on every lane operation at every L; bench at
       L = 3 (12 runs bit-exact)
   * - 21
     - Held and waiting entries are marked in the ``conj`` and ``last``
       fields of an update's operations. If the lane conjugated in an
       update, a held entry with imaginary part +5 plus +3 would give -2
       instead of +8.
     - serious
     - The lane applies ``conj`` and the vector store reads ``last`` only
       in an eigen pass. The plan's bank schedules document says where the
       marks act.
     - bench at L = 3: 23 split and 12 held words an update, every weight
       bit-exact in all 12 runs
   * - 22
     - The turnaround window was given as ``256/L - 4`` (48 at L = 5) in one
       section and as the pass less 11 cycles (41 at L = 5) in another. At
       L = 5 the second run's turnaround of 46 cycles fits the first and
       not the second, and the lanes wait.
     - moderate
     - One rule, ``ceil(256 / L) - 11``: 75 cycles at L = 3, 53 at L = 4.
       At L = 5 and 6 the lanes wait for the normalizer, so those counts
       stay listed as open.
     - ``make sim-lanes``: L = 3 and 4 pass, L = 5 and 6 stop on the
       lanes-never-wait assertion; ``signoff/pending`` row ``lane_counts``
   * - 23
     - A three-lane update pattern with two idle lane slots needs 22 split
       words and no held word, against 23 split and 12 held in the proved
       schedule, which costs a hold register and its selects.
     - minor
     - Not adopted at this freeze. The proved schedule meets every bank
       and latency rule, and the saving is one 64-bit hold register and
       its selects in lane 1, about 0.3% of the cells.
     - schedule proof for L = 3 to 6; open in the lane-count record
   * - 24
     - At L = 3 a group's 12 updates take 552 cycles against its 384 input
       beats, so full-rate input must stall, and no section said so.
     - moderate
     - The plan states that the updates pace the input
       (``sounding_tready`` low about 30% of a full-rate slot at three
       lanes, 6% at four) and that the deadline counts from the last beat.
     - bench run ``workload`` (full-rate back-to-back slots, deadline
       checked at L = 3)
   * - 25
     - A spare flop taken by an ECO would be a flop in no scan chain, so the
       design would no longer be full scan.
     - moderate
     - The spare flops are scan flops (``SDFHx1``) with D, SI, SE and clock
       tied, which an ECO stitches into a chain in metal.
     - layout r13; sign-off ``structure``, ``clocks`` and ``constrained``
       checks in run s05
   * - 26
     - The bench arms its ring reset checks two ``ring_clk`` edges into the
       reset, so a transfer at the first edge of a ring reset would go
       unchecked.
     - minor
     - The bench arms them once, in the power-up reset, because the
       synchronizer's plain flops start at random in the gate-level runs.
       Every later reset is checked from its first edge, and the interface
       states that a reset takes effect on the second or third edge and
       that the ports behave as before it until then.
     - bench run ``ring_reset`` (reset while a slot streams and after a
       commit); sign-off gate-level runs in s05
   * - 27
     - The spare clusters were placed to reach every row point within 40 um
       before legalization, which moves cells by up to 2 um, so a placed
       cell could lie 40.5 um away.
     - minor
     - The script aims at 38 um before legalization (37.8 um reached in
       r13).
     - layout r13 (``spares.txt`` and the place log)
   * - 28
     - The deadline budget's 1,760 and 1,300 cycles of pending updates imply
       38 updates, while three groups of 12 users give 36.
     - minor
     - The plan derives them: 35 updates plus the last one's write-back
       span, 1,670 cycles at L = 3 and 1,240 at L = 4.
     - bench run ``workload`` (23,229 cycles at L = 3 against 26,480)
   * - 29
     - The 200 spare cells serve no function until an ECO takes them, while
       the requirements ask that every cell serve the function.
     - minor
     - They are kept for metal-only changes, written down with that reason
       in the layout guide, and counted apart from the synthesized cells.
     - layout r13; sign-off placement count in s05
   * - 30
     - A core reset of three ``clk`` cycles ends before the ring end's
       synchronizer has seen it, and the core end leaves reset first and
       takes the ring's old acknowledge as a new one. A reset while the
       other clock is stopped was never taken by that clock's end.
     - serious
     - Each end of the ring handshakes stays in reset after its own reset
       until the other side's view of that reset has come back through the
       return synchronizer.
     - ``make unit``: ring link testbench (short resets, stopped clocks,
       200 random resets; failed on the earlier RTL)

Review of the release 1.1 change
--------------------------------

The broadcast write and the new id of release 1.1 were reviewed by a reader
who had no part in them and was given only the requirements and the changed
register ring section of the interface. Rows 31 to 38 are its findings. Each
fix is a rule of the interface. The RTL already behaved so, and none of them
changed it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 31
     - A ring reset cuts a broadcast commit while an earlier commit is in
       flight at one node and the broadcast waits there. The section did
       not say whether the waiting commit survives the reset, in which case
       it would later send the cleared shadow registers, or what the core
       keeps.
     - serious
     - A ring reset cancels a waiting commit, ends one that the core has
       not copied, and leaves the core's last copied set. A cut broadcast
       commit sent again commits a second time at the nodes that had
       taken it, and their status counts both.
     - bench run ``registers`` and the ring link unit bench (broadcast
       commit cut by a ring reset, and a ring reset while a broadcast
       commit waits behind one in flight, the core's set then checked),
       ``ring_reset`` (commit and reset); ``make unit``: ring link unit
       bench case ``broadcast: cut commit sent again`` (second commit
       after the resend, the core's set and status bits 15:12 checked)
   * - 32
     - A commit waits behind one in flight, and a broadcast then writes a
       shadow register. One sentence sent the waiting commit with the new
       value, another said the core copies the set that was committed.
     - moderate
     - The set in flight does not change, and a commit that waits takes
       the shadow values at the moment it is sent.
     - bench run ``registers`` (broadcast writes and a broadcast commit
       while a commit is in flight, each checked in the weights)
   * - 33
     - A third commit arrives while one is in flight and one waits. Whether
       it joins the waiting one or queues behind it was not given.
     - moderate
     - At most one commit waits, and a later one joins it.
     - bench run ``registers`` (two commits in flight, with the copy count
       and the final set checked)
   * - 34
     - The acknowledgement of the commit in flight arrives in the cycle in
       which a shadow write is taken. Whether the waiting commit sends the
       old or the new value was not given.
     - moderate
     - The waiting commit takes the shadow registers at the edge where the
       acknowledgement is seen, so a write at that edge is not in the set.
       A ring master cannot see that edge, so it commits again after such
       a write.
     - ``make unit``: ring link unit bench case
       ``broadcast: write at the acknowledge edge`` (the copied set checked
       bit for bit, then a second commit carries the write)
   * - 35
     - In a ring of release 1.0 and 1.1 nodes a broadcast comes back
       unchanged whether any node wrote or not, so a master cannot learn
       its outcome from the returned packet.
     - moderate
     - A broadcast is not acknowledged. Read each node's id first, write
       release 1.0 nodes with addressed packets, and confirm a broadcast
       commit by commit bit 0 and status bits 15:12 at each node.
     - bench run ``registers`` (id read, and the broadcast passes
       unchanged at ``ring_out``)
   * - 36
     - Nodes take a broadcast commit at their own slot boundaries, so eight
       instances can switch in different slots. The section suggested that
       they switch together.
     - moderate
     - Stated, with how to confirm each node's switch. A common switch
       would be an architecture change and is not made.
     - none: a property of the ring, stated
   * - 37
     - A broadcast commit reaches a node whose core is in reset. Whether it
       is kept, and what commit bit 0 reads, was not given.
     - moderate
     - The commit waits, is sent once the core has left reset, and commit
       bit 0 reads 1 until it is acknowledged.
     - bench run ``core_reset`` (a commit in flight across a core reset is
       sent again); ``make unit``: ring link unit bench case
       ``broadcast: commit during a core reset`` (commit bit 0 and the
       copied set checked)
   * - 38
     - A broadcast write to the id or status register had no stated
       result.
     - minor
     - The id and status registers ignore writes.
     - bench run ``registers`` (broadcasts to id and status, then read)

Review of the release 1.2 clock gating
--------------------------------------

The clock gating of release 1.2 was reviewed by a reader who had no part in
it and was given only the requirements and the plan's sections "Clocks,
resets and modes" and "Power". Rows 39 to 47 are its findings. The RTL was
not changed for any of them; the plan was corrected or completed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 39
     - A unit gate is shut in cycle n while a register behind it must load
       at edge n+1: the first lane operand when stages 3 to 7 are empty,
       or a setting that the configuration copy loads while every unit is
       idle.
     - serious
     - No fault in the design: the lanes' first registers load on the edge
       that moves a valid tag out of stage 3, which the lane enable holds,
       and the copied configuration sits in the link's registers on the
       ungated clock. The plan now states the rule that a unit gate's
       enable must hold every load behind it.
     - every bench run, bit-exact (sign-off ``bench``); gate-level runs of
       the final netlist (sign-off ``gatesim``)
   * - 40
     - The plan put the synchronized reset into every gate's enable, and
       said the holding banks need none. With it the SRAM assertion would
       fire in reset; without it a reset register could keep a wrong
       value behind a closed gate.
     - moderate
     - A table in the plan gives each gate kind's reset term. Only the
       three unit gates carry the reset; no register behind a holding bank
       has a reset; the SRAM requests are reset, so the chip enable is low.
       The netlist check fails on any reset register that misses its value.
     - ``make gate-reset`` (RTL and netlist runs: 1,318 reset registers
       behind 5 of 566 gates, and 3,499 ungated ones, checked)
   * - 41
     - The plan asserted the SRAM gates shut while ``scan_en`` is high, but
       their test enable opens them in shift, so the assertion would fire
       in every shift.
     - moderate
     - The assertion is on the gate's enable, the chip enable, which is
       low in shift. The plan now says that the test enable opens the gate
       and the SRAM sees edges with its chip enable low. Every gate stays
       open in shift.
     - ``make scan-sim`` (every chain shifted on the final netlist)
   * - 42
     - Enable timing was not budgeted: a gate's enable is checked at its
       own clock pin, ahead of its registers, and port-driven enables
       (``sounding_tvalid``, ``weight_tready``) and the 128-bit comparison
       behind the SRAM read data have less time than the hold
       multiplexers had.
     - moderate
     - Sign-off times every clock-gating check in both modes and at every
       corner; the plan says so. Change gates are used only where the
       comparison fits (IDFT sums, Zadoff-Chu and descrambler registers
       stay ungated for that reason).
     - sign-off ``slack`` (gating checks included)
   * - 43
     - The bank output gates open on 34% of the cycles, more than the read
       share that the bank clocks (at most 36%) allow.
     - serious
     - No fault: a write also returns the old word, so the output
       register changes after writes as well as reads, and 34% is below
       the access share. The plan now says so.
     - sign-off's activity on the final netlist (run s08)
   * - 44
     - The release 1.1 breakdown summed to 94.4 mW, since leakage was
       listed beside groups that already hold it, and the SRAM saving was
       not marked as resting on the typical SRAM model.
     - moderate
     - The plan now gives leakage as part of each group and marks the SRAM
       figures as estimates. Sign-off's ``macro_power_mw`` holds the
       Liberty power and the specification's fixed power of each macro.
     - run p03; sign-off ``power``
   * - 45
     - A gate over n bits that is open on a share s costs more than it
       saves unless n(1 - s) is over 2, and some holding banks are open on
       79% of the cycles.
     - minor
     - Checked on the workload: all but one of the 543 synthesized gates
       meet the rule. The one, a 9-bit bank of the Zadoff-Chu generator
       open on 79% of the cycles, costs about 0.1 uW, and synthesis has no
       way to know the open share; it is left as it is.
     - sign-off's activity on the final netlist (run s08)
   * - 46
     - The synthesized gates are not behind the RTL's gate wrapper, and a
       holding gate held open need not fail a bit-exact check.
     - minor
     - The RTL's own gates are all behind ``corvo_clock_gate``. The
       synthesized gates come from the RTL's load enables on the same
       cell, and the equivalence with release 1.1, gate as enable, covers
       them in place of an assertion.
     - ``make equiv-release``
   * - 47
     - "Every register uses the synchronized reset" contradicted the
       reset-free lanes and banks.
     - minor
     - Now "every register that has a reset".
     - none needed: wording

Review of the release 1.3 speed grade
-------------------------------------

The plan's section "Speed grade" was reviewed by a reader who had no part in
it and was given the requirements and that section, with the rest of the
plan and the RTL to check its claims against. The reader worked the added
port stage against back-pressure on both streams, the configuration copy
between slots, core and ring reset, scan shift and capture, the gates whose
enables moved, the read-latency bound and the lanes-never-wait rule at three
and four lanes. Rows 48 to 54 are its findings. Only row 48 changed the RTL.
The reader found no fault in back-pressure on either stream, in the copy
when a slot start precedes the pending configuration, in either reset alone
or in mid-traffic, in scan, in the lane and normalizer gates, in the read
latency (4 cycles, 5 for a held entry at three lanes) or in the
turnarounds (33 and 46 cycles against 75 and 53).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 48
     - A configuration is pending while slot k streams. The port takes
       slot k's last beat in cycle c; in cycle c+1 the framing still has
       ``active`` high, so the port takes the next slot's start, which is
       then held as a begun slot and framed with the old configuration.
       Release 1.2 refused that start, since its framing had already left
       the slot.
     - serious
     - The port now refuses a beat while a configuration waits and no
       slot runs after the held beat (``active`` and the held beat not
       ending the slot). The framing keeps its own ready, so a held start
       is still framed.
     - bench run ``config``: seen failing on the RTL before the fix (64
       weight beats missing at cycle 207,388), passes after it
   * - 49
     - No check run on release 1.3 could see row 48: the front-end unit
       bench always leaves a gap before it applies a configuration, and
       the plan quoted only the workload run.
     - moderate
     - Every bench run is rerun on the final RTL and netlist for the
       release. The locked bench's ``config`` run catches row 48, as the
       failing run showed.
     - bench, all runs, on the RTL and the final netlist (release run)
   * - 50
     - The added registers fill the frozen die past the 49% start
       utilization that the floorplan check allowed.
     - moderate
     - Measured at 49.7% (run i6). The die is frozen by the requirements,
       so it stays. The floorplan check now allows two points over 48%,
       and the placed utilization stays under its 60% limit. No area was
       recovered for it.
     - ``scripts/check_floorplan.py`` in every layout (run i6)
   * - 51
     - The section said that the change gates' comparisons are not
       changed, and then split the normalizer's operand gate; the IDFT
       change puts carry-save levels on the sample buffer's read data; the
       Power table's open share of the operand gates is release 1.2's.
     - minor
     - The plan now names the split gates and the IDFT stage, and gives
       the open share of release 1.2 as such.
     - none needed: wording
   * - 52
     - Runs i2 and i3 and the workload's 23,230 cycles were cited without
       a record.
     - minor
     - The integration record gives runs i1 to i8 with their figures, and
       the release record the workload's cycles.
     - ``runs/i01_integration.rst``; release run
   * - 53
     - The deadline goal of 24,000 cycles would let through up to 770
       cycles that the plan does not claim.
     - minor
     - The goal is the one that the release was given. Sign-off's record
       check holds the measured 23,230 cycles, so any other count fails
       it.
     - sign-off ``record`` (``bench_deadline_cycles``)
   * - 54
     - The interface and integration documents still gave a 1.0 GHz
       ``clk``, and the plan gave no power, energy or drop at 1.2 GHz.
     - minor
     - Both documents now name release 1.3 and its clock. The release
       record gives power, energy and drop at 1.2 GHz and the power at
       1.0 GHz.
     - release run

Area recovery (release 1.4)
---------------------------

The plan's section "Area recovery" was reviewed by a reader who had no part
in it and was given only the requirements and that section. The reader
worked bit-exactness at the extremes, the lanes-never-wait rule and the
deadline at three and four lanes, the read-latency bound, the configuration
copy, both resets, scan, the gate enables, the routability of the smaller
core and the weight port under backpressure. Rows 55 to 64 are its findings.
None changed the RTL. The reader's cases 1 to 5 became unit testbench runs,
each checked bit for bit against the model and seen failing on a planted
fault in a scratch copy of the RTL. The reader found no fault in the deadline
arithmetic (23,313 cycles at three lanes, 17,417 at four), the read latency
(4 cycles, 5 for a held entry), the descrambler's byte split (an unsigned low
byte), the configuration copy, either reset or scan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 55
     - Two antennas at (-32768, -32768) give a product with a real part of
       2^31. If the lane's stage 7 saturated the product and stage 8 then
       added the stored entry, an entry of -1,000 would end one LSB low.
     - none found
     - The lane adds the stored entry to the rounded product in stage 6 and
       saturates that 33-bit sum, as release 1.2 did. Stage 7 now puts the
       bound in place of the sum, and stage 8 passes it, since an update
       always starts a new sum. The plan names the stages.
     - unit bench ``mac_array`` run ``corners``: 13,473 high and 2,085 low
       saturations, 105 sums rounded up into the top bound; fails with the
       top bound's round-up term removed
   * - 56
     - Registers called constant may carry the conjugate's +1 of a mirrored
       entry in the eigen passes; tied to 0, an imaginary part of 7 would
       become -8.
     - none found
     - The registers left out are carry-row bits 0 to 4 and 35, which the
       Booth row layout never sets. The conjugate's +1 stays in the rows.
     - ``mac_array`` run ``corners``: mirrored imaginary parts odd and even of
       both signs, stored -32768 and 32767, operands at -32768; fails with the
       -32767 clamp of a conjugated entry removed
   * - 57
     - A complex product from three multiplies needs 17-bit pre-adders and
       33-bit products; at a = b = c = -32768 a 32-bit product would lose
       2^31, and a conjugate of -32768 needs 17 bits.
     - none found
     - Each dot unit's shared product takes a 20-bit pre-added operand and
       its own products 19 x 17 bits, and every sum is 36 bits wide, so no
       bit is lost. The first eigenvector has a norm of 2^14, so u stays
       within 16,378 of zero, and y16 carries the full-scale values.
     - unit bench ``normalizer`` run ``corners``: y16 at all 16 corner
       combinations against every sign of u; fails with y16 negated in 16
       bits in the shared product
   * - 58
     - Keeping only the rounding bits of the IDFT's root-three product, or
       removing rounders in the normalizer, rounds a value just above a tie
       as a tie.
     - none found
     - The IDFT's product keeps every bit down to the rounding point that the
       model's half-to-even rounding needs. The normalizer keeps its rounding
       points: its squares take one element a cycle, so two of its four
       residual rounders serve them, and the plan says so.
     - unit bench ``front_end`` run ``root3_ties``: samples on, and 2 steps
       either side of, every tie for both signs; fails with half-up rounding
   * - 59
     - A slot with comb offset 3 whose last RE is a comb RE, followed with no
       gap by a slot with comb offset 0, needs the Zadoff-Chu coefficient
       1 cycle after the RE ends, against the 8 and 9 cycles it takes.
     - none found
     - A configuration is copied only while the front end, the array and
       the eigen phase are idle, and the receiver holds the stream while one
       is pending, so a comb change always follows a gap (about 400 cycles).
       Back-to-back slots keep their comb offset.
     - ``front_end`` runs ``slot_boundary_full_rate`` (comb 3 to comb 3 and
       comb 0 to comb 0 with no gap, full-scale edges) and
       ``slot_boundary_pending``
   * - 60
     - The outline is frozen before a routed check, and the centre keeps
       the same 2,000 bits of bank data in a core 6.7% smaller.
     - moderate
     - The frozen netlist was placed and routed in the derived outline
       before the freeze: no overflow after global routing (17.3% of the
       resources, M4 the fullest at 22.1%), no violation after detailed
       routing, setup +12.3 ps at SS.
     - run f2; the release run
   * - 61
     - With one buffered vector, ``weight_tready`` may stay low for only
       about 78 cycles at three lanes after a vector ends before the passes
       stop; software cannot tell releases 1.2 and 1.4 apart by the id.
     - moderate
     - No requirement breaks: the beats stay stable in the output register,
       and the deadline holds ``weight_tready`` high. The id stays 0xC0B2,
       as the release must keep it. The interface and integration guides
       say where a stall stops the passes.
     - bench run ``backpressure`` (random ``weight_tready`` with long
       stalls), on the RTL and the final netlist
   * - 62
     - The second run's turnaround fills the 53 cycles at four lanes; one
       more cycle makes the lanes wait in every pass pair.
     - minor
     - The turnaround is a fixed schedule in the RTL, not a timing figure,
       so the layout cannot move it. The plan says that there is no cycle to
       spare at four lanes.
     - bench at four lanes (``make sim LANES=4``, in CI), whose lanes-never-
       wait assertion fires at a turnaround of 54
   * - 63
     - Removing the second vector and the normalizer's 64-bit copy may leave
       clock gates with nothing behind them.
     - none found
     - Synthesis puts its gates in front of the banks that exist, and went
       from 566 gates to 528. Every gate of the frozen netlist drives
       registers, but the ten SRAM gates, which drive their SRAM's clock.
     - ``make gate-reset-netlist`` on the frozen netlist (528 gates listed
       with their registers)
   * - 64
     - The area figures mixed medium and high effort, the die cost per um2
       of cells was given as 2.1, and the timing column gave changes at
       synthesis without a routed slack.
     - minor
     - The plan now gives the 975 um2 that the RTL saves at high effort
       apart from the 189 of the effort, 2.2 um2 of die per um2 of cells, and
       the routed slack of run f2.
     - none needed: wording; run f2

Four lanes (release 1.5)
------------------------

The four-lane plan was reviewed by a reader who had no part in it and was
given the requirements, the specification's sections on sizing, bank map
and schedules, read latency, eigen phase, deadline, and vector store and
normalizer, and the four-lane record (``runs/a03_four_lanes.rst``). The
reader could read the RTL, the benches and the schedule prover, ran the
prover once, and ran no simulation or layout. Rows 65 to 74 are its
findings. Rows 66 and 67 changed the plan's text, and rows 68 and 69 are
open. None changed release 1.5's RTL, since that release had to build
release 1.4 at three lanes (specification, "RTL freeze"). Row 65 was a
fault of every release up to 1.5 and is fixed in release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 65
     - A slot with no user enabled (``cfg_users`` 0x000) while the next
       configuration, with a user, is committed during its stream. The
       loader releases the slot's last group as empty and the accumulate
       sequencer takes the token, but ``array_idle`` is a register and
       still reads idle one cycle later, so the configuration copy lands
       in the cycle in which the eigen sequencer loads its user mask. The
       empty slot then runs user 0 on stale banks and sends four weight
       vectors that are not due. With any user enabled the copy cannot
       land there.
     - serious
     - Fixed in release 1.6. The MAC array holds the slot's user mask from
       the cycle in which the accumulate sequencer takes the token and gives
       that copy to the eigen sequencer (12 registers). Release 1.5 and
       earlier keep the fault.
     - bench run ``ports`` (a zero-user slot and a commit during its
       stream, among its slots), whose zero-user case fails on release 1.5
   * - 66
     - The plan's share of cycles with ``sounding_tready`` low (30% at
       three lanes, 6% at four) is the steady share within one slot, while
       the workload offers its slots back to back, so the second slot's
       beats wait through the first slot's eigen phase once the two
       buffers hold four groups.
     - minor
     - The plan now gives the share for each slot of the workload, as
       measured, and says that the buffers absorb about four groups, not a
       whole symbol.
     - ``make pacing`` and ``make pacing LANES=3`` (run a03)
   * - 67
     - After a user's last pass, the next user's start-column load needs
       the normalizer's last result of the previous user, which arrives 11
       cycles after the diagonal search ends, so the lanes wait 11 cycles
       at every user boundary (121 cycles a slot of 12 users), against the
       rule that the lanes never wait.
     - minor
     - No RTL change. The wait is inside the measured deadline (17,418
       cycles against 21,360). The plan names the exception: the rule
       covers the passes, and a user boundary costs 80 cycles, not 69. The
       lanes-never-wait assertion covers only the passes.
     - bench run ``workload`` (deadline figure, which includes the waits);
       not asserted on its own
   * - 68
     - The normalizer's clock gate opens whenever the MAC array is busy,
       so about 877 of its 1,093 registers are clocked with no job through
       every accumulation, about 26,000 cycles of a workload slot.
     - minor
     - No RTL change in release 1.5, whose function and gates are release
       1.4's. The power figures of the release include the waste, and the
       goal of at most 82 mW at SS leaves room for it. A later release can
       drop the term from the enable once a check holds the gate shut
       while updates run and no job is busy or pending.
     - release run (power by group); no check of the gate during
       accumulation
   * - 69
     - In scan capture the bank output registers are clocked through
       change gates whose enable compares SRAM read data, which is unknown
       with the SRAMs as black boxes, and a pattern can set a bank's read
       and write requests together, which fires the SRAM wrapper's
       one-access assertion.
     - minor
     - The requirements ask for full scan with shift checked, and shift is
       unaffected. Capture coverage of the eight comparators and of the
       bank output registers is not measured; it is listed as open.
     - ``make scan-sim`` (shift only); capture not simulated
   * - 70
     - The bank schedule and the read latency at four lanes: every cycle
       reads two whole words from distinct banks of one set, and an entry
       reaches its operand register 4 cycles after its read address, with
       no held entry.
     - none found
     - None needed. No multicycle path is declared.
     - schedule proof (``make schedule``); the MAC array's latency
       assertion in every bench run
   * - 71
     - Write-back at even L: both halves of every word are written from
       one stage, 9 cycles after the read, so always into the other bank
       set, and updates start on a fixed parity, so any input gap is safe.
     - none found
     - None needed.
     - schedule proof for gaps 0 to 10; bank wrapper assertion; bench runs
       ``backpressure`` and ``sweep``
   * - 72
     - Weight backpressure with the one-vector buffer at four lanes: a job
       stalls at its end with ``weight_tready`` low, the next waits as
       pending, and the following pass waits with the buffer full.
     - none found
     - None needed. The weights keep their order, and the y buffer is read
       before the next pass's first row arrives.
     - bench run ``backpressure``; lanes-never-wait assertion
   * - 73
     - The second run's turnaround of exactly 53 cycles at four lanes.
     - none found
     - As row 62: the spare is exactly zero, and the y buffer reads end
       before the first new row.
     - lanes-never-wait assertion in every bench run;
       ``make unit-normalizer`` (53 of 53 cycles)
   * - 74
     - Routability of the centre with four lanes' read and write-back data
       (2,048 bits at the bank pins), and the outline's room to grow: the
       die's aspect is 1.391, so one more width step would pass 1.4.
     - none found
     - None needed at this size: run q1's global route left nothing over
       and its tightest area reads 107% (release 1.4: 114%). Any further
       growth of the netlist must go into the core's height.
     - runs q1 and the release run (global route, router violations,
       sign-off ``drc`` and ``routing``)
