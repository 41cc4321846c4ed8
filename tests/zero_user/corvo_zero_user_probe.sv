// Zero-user slot probe

module corvo_zero_user_probe;

  timeunit 1ns;
  timeprecision 1ps;

  // The bench's boundary run drives the zero-user case, which the make target puts in that case's place.
  // Slot 0 has no user enabled, and the set of slot 1 is committed while slot 0 streams.
  corvo_bfw_tb bench ();

  localparam int ZERO_SLOT = 0;

  int slot_starts = 0;
  int slot_ends = 0;
  int slot_beats = 0;
  longint zero_first_cycle = -1;
  longint zero_end_cycle = -1;
  int commits = 0;
  longint commit_cycle = -1;
  int commit_beat = -1;
  int copies = 0;
  longint copy_cycle = -1;
  logic [11:0] copy_users = '0;
  longint token_cycle = -1;
  longint take_cycle = -1;
  int eigen_starts = 0;
  longint eigen_cycle = -1;
  logic [11:0] eigen_users = '0;
  bit pending_before = 1'b0;
  bit token_before = 1'b0;
  int vector_phase [$];
  int zero_beats = 0;
  int other_beats = 0;
  int unplaced_beats = 0;

  // Follow the sounding stream of each slot
  always @(posedge bench.clk) begin
    if (bench.rst_n === 1'b1 && bench.sounding_tvalid === 1'b1 && bench.sounding_tready === 1'b1) begin
      if (bench.sounding_tuser[0] === 1'b1) begin
        slot_starts++;
        slot_beats = 0;
        if (slot_starts - 1 == ZERO_SLOT) begin
          zero_first_cycle = bench.cycle;
          $display("zero-user: cycle %0d: first sounding beat of slot %0d taken", bench.cycle, ZERO_SLOT);
        end
      end
      slot_beats++;
      if (bench.sounding_tlast === 1'b1 && bench.sounding_tuser[1] === 1'b1) begin
        slot_ends++;
        if (slot_ends - 1 == ZERO_SLOT) begin
          zero_end_cycle = bench.cycle;
          $display("zero-user: cycle %0d: last sounding beat of slot %0d taken, beat %0d", bench.cycle, ZERO_SLOT,
                   slot_beats);
        end
      end
    end
  end

  // Record commits, copies, the slot end token and each eigen phase start
  always @(posedge bench.clk) begin
    if (bench.rst_n === 1'b1) begin
      if (bench.dut.cfg_pending === 1'b1 && !pending_before) begin
        commits++;
        $display("zero-user: cycle %0d: commit %0d pending in the core, %0d slots started, %0d ended, beat %0d",
                 bench.cycle, commits, slot_starts, slot_ends, slot_beats);
        if (commits == 2) begin
          commit_cycle = bench.cycle;
          commit_beat = slot_beats;
        end
      end
      pending_before = bench.dut.cfg_pending === 1'b1;

      if (bench.dut.u_link.copy === 1'b1) begin
        copies++;
        $display("zero-user: cycle %0d: copy %0d of users %03h over %03h, array_idle %b, accumulate idle %b",
                 bench.cycle, copies, bench.dut.config_held[26:15], bench.dut.cfg_users, bench.dut.array_idle,
                 bench.dut.u_array.accumulate_idle);
        if (copies == 2) begin
          copy_cycle = bench.cycle;
          copy_users = bench.dut.config_held[26:15];
        end
      end

      if (bench.dut.upd_valid === 1'b1 && bench.dut.upd_slot_end === 1'b1 && !token_before) begin
        $display("zero-user: cycle %0d: loader presents the slot end token", bench.cycle);
        if (token_cycle < 0)
          token_cycle = bench.cycle;
      end
      token_before = bench.dut.upd_valid === 1'b1 && bench.dut.upd_slot_end === 1'b1;

      if (bench.dut.u_array.token_take === 1'b1) begin
        $display("zero-user: cycle %0d: accumulate sequencer takes the token", bench.cycle);
        if (take_cycle < 0)
          take_cycle = bench.cycle;
      end

      if (bench.dut.u_array.eigen_start === 1'b1) begin
        eigen_starts++;
        $display("zero-user: cycle %0d: eigen phase of slot %0d starts with users %03h", bench.cycle,
                 eigen_starts - 1, bench.dut.u_array.u_eigen_sequencer.cfg_users);
        if (eigen_starts - 1 == ZERO_SLOT) begin
          eigen_cycle = bench.cycle;
          eigen_users = bench.dut.u_array.u_eigen_sequencer.cfg_users;
        end
      end
    end
  end

  // Give every weight vector the slot of the eigen phase that made it
  always @(posedge bench.clk) begin
    if (bench.rst_n === 1'b1) begin
      if (bench.weight_tvalid === 1'b1 && bench.weight_tready === 1'b1) begin
        if (vector_phase.size() == 0) begin
          unplaced_beats++;
          $display("zero-user: cycle %0d: weight beat with no vector entered: tdata %h tuser %h tlast %b",
                   bench.cycle, bench.weight_tdata, bench.weight_tuser, bench.weight_tlast);
        end else if (vector_phase[0] == ZERO_SLOT) begin
          zero_beats++;
          $display("zero-user: cycle %0d: slot %0d weight beat %0d: tdata %h tuser %h tlast %b", bench.cycle,
                   ZERO_SLOT, zero_beats - 1, bench.weight_tdata, bench.weight_tuser, bench.weight_tlast);
        end else begin
          other_beats++;
        end
        if (bench.weight_tlast === 1'b1 && vector_phase.size() > 0)
          void'(vector_phase.pop_front());
      end
      if (bench.dut.wtx_valid === 1'b1 && bench.dut.wtx_ready === 1'b1)
        vector_phase.push_back(eigen_starts - 1);
    end
  end

  // Judge the run once the bench finishes
  final begin
    int expected;
    bit streamed;
    bit copied_after;

    expected = bench.weight_data.size();
    streamed = commit_cycle >= 0 && zero_first_cycle >= 0 && commit_cycle > zero_first_cycle
               && zero_end_cycle >= 0 && commit_cycle < zero_end_cycle;
    copied_after = copy_cycle >= 0 && copy_cycle > zero_end_cycle;

    $display("zero-user: slot %0d streamed from cycle %0d to %0d, commit of the next set pending at cycle %0d (beat %0d)",
             ZERO_SLOT, zero_first_cycle, zero_end_cycle, commit_cycle, commit_beat);
    $display("zero-user: token at cycle %0d, taken at %0d, copy of users %03h at %0d, eigen start at %0d with users %03h",
             token_cycle, take_cycle, copy_users, copy_cycle, eigen_cycle, eigen_users);
    if (token_cycle >= 0 && copy_cycle >= 0 && eigen_cycle >= 0)
      $display("zero-user: copy at token + %0d, eigen start at token + %0d", copy_cycle - token_cycle,
               eigen_cycle - token_cycle);
    $display("zero-user: %0d weight beats from slot %0d, %0d from later slots, %0d unplaced, %0d expected in all",
             zero_beats, ZERO_SLOT, other_beats, unplaced_beats, expected);
    if (bench.errors >= bench.ERROR_LIMIT)
      $display("zero-user: the bench stopped at its error limit, so later weight beats were not seen");

    if (zero_beats > 0)
      $display("ZERO USER FAIL: slot %0d with users 000 sent %0d weight beats", ZERO_SLOT, zero_beats);
    else if (!streamed)
      $display("ZERO USER FAIL: the next set was not committed while slot %0d streamed", ZERO_SLOT);
    else if (!copied_after)
      $display("ZERO USER FAIL: the next set was not copied after slot %0d ended", ZERO_SLOT);
    else if (eigen_cycle < 0)
      $display("ZERO USER FAIL: slot %0d had no eigen phase", ZERO_SLOT);
    else if (unplaced_beats > 0 || other_beats != expected)
      $display("ZERO USER FAIL: %0d weight beats taken, %0d expected", other_beats + unplaced_beats, expected);
    else if (bench.errors != 0)
      $display("ZERO USER FAIL: the bench found %0d errors", bench.errors);
    else
      $display("ZERO USER PASS: slot %0d sent no weight beat, slot 1 sent %0d of %0d", ZERO_SLOT, other_beats,
               expected);
  end

endmodule
