// Vector store, normalizer and weight transmitter testbench

`timescale 1ns / 1ps

module normalizer_tb
  import corvo_pkg::*;
  import corvo_schedule_pkg::*;
#(
  parameter bit PARTIAL_SUMS = (16 % LANES) != 0
);

  localparam int PASSES = 10;
  // Turnaround window of a pass at four lanes, ceil(256 / 4) - 11, the shortest that must hold
  localparam int BUDGET = 53;
  localparam int PASS_LENGTH = EIGEN_CYCLES;
  localparam int LANE_DELAY = 6;

  logic clk = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Array side
  logic                   eigen_active = 1'b0;
  logic                   start_valid = 1'b0;
  logic                   start_slot = 1'b0;
  logic [3:0]             start_index = '0;
  logic [31:0]            start_value = '0;
  logic [LANES-1:0]       y_valid = '0;
  logic [LANES-1:0][3:0]  y_index = '0;
  logic [LANES-1:0]       y_first = '0;
  logic [LANES-1:0][75:0] y_value = '0;
  logic                   pass_done = 1'b0;
  logic                   pass_slot = 1'b0;
  logic                   pass_run = 1'b0;
  logic                   pass_last = 1'b0;
  logic [3:0]             pass_user = '0;
  logic                   norm_done;
  logic                   norm_slot;
  logic [1:0][511:0]      v_vector;
  logic                   eigen_busy;
  logic                   weight_fifo_full;

  // Between the eigen units
  logic [1215:0]      y_vector;
  logic [36:0]        y_magnitude;
  logic               y_taken;
  logic [1:0][511:0]  eigen_vector;
  logic [3:0]         norm_write_mask;
  logic [1:0]         norm_write_quad;
  logic               norm_write_slot;
  logic               norm_write_eigen;
  logic [127:0]       norm_write_value;
  logic               wtx_valid;
  logic               wtx_ready;
  logic [511:0]       wtx_vector;
  logic [3:0]         wtx_user;
  logic               wtx_subband;
  logic               wtx_index;
  logic               wtx_invalid;
  logic               wtx_empty;

  // Weight stream
  logic [63:0] weight_tdata;
  logic        weight_tvalid;
  logic        weight_tready = 1'b0;
  logic        weight_tlast;
  logic [6:0]  weight_tuser;

  corvo_vector_store #(
    .PARTIAL_SUMS (PARTIAL_SUMS)
  ) u_store (
    .clk                (clk),
    .reset              (reset),
    .start_valid        (start_valid),
    .start_slot         (start_slot),
    .start_index        (start_index),
    .start_value        (start_value),
    .y_valid            (y_valid),
    .y_index            (y_index),
    .y_first            (y_first),
    .y_value            (y_value),
    .y_taken            (y_taken),
    .norm_write_mask    (norm_write_mask),
    .norm_write_quad    (norm_write_quad),
    .norm_write_slot    (norm_write_slot),
    .norm_write_eigen   (norm_write_eigen),
    .norm_write_value   (norm_write_value),
    .v_vector           (v_vector),
    .y_vector           (y_vector),
    .y_magnitude        (y_magnitude),
    .eigen_vector       (eigen_vector)
  );

  corvo_normalizer u_normalizer (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .eigen_active       (eigen_active),
    .pass_done          (pass_done),
    .pass_slot          (pass_slot),
    .pass_run           (pass_run),
    .pass_last          (pass_last),
    .pass_user          (pass_user),
    .pass_single_update (1'b0),
    .norm_done          (norm_done),
    .norm_slot          (norm_slot),
    .y_vector           (y_vector),
    .y_magnitude        (y_magnitude),
    .y_taken            (y_taken),
    .v_vector           (v_vector),
    .eigen_vector       (eigen_vector),
    .norm_write_mask    (norm_write_mask),
    .norm_write_quad    (norm_write_quad),
    .norm_write_slot    (norm_write_slot),
    .norm_write_eigen   (norm_write_eigen),
    .norm_write_value   (norm_write_value),
    .wtx_valid          (wtx_valid),
    .wtx_ready          (wtx_ready),
    .wtx_vector         (wtx_vector),
    .wtx_user           (wtx_user),
    .wtx_subband        (wtx_subband),
    .wtx_index          (wtx_index),
    .wtx_invalid        (wtx_invalid),
    .wtx_empty          (wtx_empty),
    .eigen_busy         (eigen_busy),
    .weight_fifo_full   (weight_fifo_full)
  );

  corvo_weight_tx u_weight_tx (
    .clk           (clk),
    .reset         (reset),
    .wtx_valid     (wtx_valid),
    .wtx_ready     (wtx_ready),
    .wtx_vector    (wtx_vector),
    .wtx_user      (wtx_user),
    .wtx_subband   (wtx_subband),
    .wtx_index     (wtx_index),
    .wtx_invalid   (wtx_invalid),
    .wtx_empty     (wtx_empty),
    .weight_tdata  (weight_tdata),
    .weight_tvalid (weight_tvalid),
    .weight_tready (weight_tready),
    .weight_tlast  (weight_tlast),
    .weight_tuser  (weight_tuser)
  );

  // Expected data from the fixed-point model
  int          pair_count;
  int          beat_count;
  logic [3:0]  pair_user [];
  logic [31:0] start_word [];
  logic [37:0] y_word [];
  logic [31:0] v_word [];
  logic [63:0] beat_data [];
  logic        beat_last [];
  logic [6:0]  beat_user [];

  task automatic read_cases(input string path);
    int    fd;
    int    count;
    logic [63:0] value;
    int    last;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    count = $fscanf(fd, "%d", pair_count);
    pair_user = new[pair_count];
    start_word = new[pair_count * 32];
    y_word = new[pair_count * 2 * PASSES * 32];
    v_word = new[pair_count * 2 * PASSES * 16];
    for (int pair = 0; pair < pair_count; pair++) begin
      count = $fscanf(fd, "%h", value);
      pair_user[pair] = value[3:0];
      for (int i = 0; i < 32; i++) begin
        count = $fscanf(fd, "%h", value);
        start_word[pair * 32 + i] = value[31:0];
      end
      for (int pass = 0; pass < 2 * PASSES; pass++) begin
        for (int i = 0; i < 32; i++) begin
          count = $fscanf(fd, "%h", value);
          y_word[(pair * 2 * PASSES + pass) * 32 + i] = value[37:0];
        end
        for (int i = 0; i < 16; i++) begin
          count = $fscanf(fd, "%h", value);
          v_word[(pair * 2 * PASSES + pass) * 16 + i] = value[31:0];
        end
      end
    end
    count = $fscanf(fd, "%d", beat_count);
    beat_data = new[beat_count];
    beat_last = new[beat_count];
    beat_user = new[beat_count];
    for (int beat = 0; beat < beat_count; beat++) begin
      count = $fscanf(fd, "%h %d %h", beat_data[beat], last, value);
      beat_last[beat] = last[0];
      beat_user[beat] = value[6:0];
    end
    $fclose(fd);
    $display("cases: %0d pairs, %0d beats from %s", pair_count, beat_count, path);
  endtask

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0d: ERROR %s", cycle, message);
  endtask

  function automatic logic [511:0] expected_vector(input int pair, input int pass);
    logic [511:0] vector;
    for (int i = 0; i < 16; i++) begin
      vector[32 * i +: 32] = v_word[(pair * 2 * PASSES + pass) * 16 + i];
    end
    return vector;
  endfunction

  function automatic logic [511:0] start_vector(input int pair, input int slot);
    logic [511:0] vector;
    for (int i = 0; i < 16; i++) begin
      vector[32 * i +: 32] = start_word[pair * 32 + slot * 16 + i];
    end
    return vector;
  endfunction

  // Pass bookkeeping per slot
  int  current_pair = 0;
  int  slot_pass [2];
  bit  slot_ready [2];
  int  done_cycle [2];
  bit  full_seen [2];
  int  turnarounds = 0;
  int  longest [2] = '{0, 0};
  int  stalled = 0;
  int  vectors_checked = 0;

  // Start column loads, one entry a cycle
  task automatic load_start(input int pair);
    for (int slot = 0; slot < 2; slot++) begin
      for (int i = 0; i < 16; i++) begin
        @(posedge clk);
        start_valid <= 1'b1;
        start_slot <= slot[0];
        start_index <= 4'(i);
        start_value <= start_word[pair * 32 + slot * 16 + i];
      end
    end
    @(posedge clk);
    start_valid <= 1'b0;
  endtask

  // Partial sums waiting to be driven, by cycle
  logic [LANES-1:0]       lane_valid [int];
  logic [LANES-1:0][3:0]  lane_index [int];
  logic [LANES-1:0]       lane_first [int];
  logic [LANES-1:0][75:0] lane_value [int];
  logic [7:0]             pass_end [int];

  always @(posedge clk) begin
    y_valid <= '0;
    pass_done <= 1'b0;
    if (lane_valid.exists(cycle)) begin
      y_valid <= lane_valid[cycle];
      y_index <= lane_index[cycle];
      y_first <= lane_first[cycle];
      y_value <= lane_value[cycle];
      lane_valid.delete(cycle);
    end
    if (pass_end.exists(cycle)) begin
      {pass_done, pass_slot, pass_run, pass_last, pass_user} <= pass_end[cycle];
      pass_end.delete(cycle);
    end
  end

  // One pass as the lanes deliver it, each partial sum in the cycle of the pass schedule that ends it
  task automatic lane_pass(input int pair, input int pass);
    int          slot;
    int          index;
    int          start;
    int          last_cycle;
    lane_op_t    op;
    logic [75:0] partial;
    logic [75:0] remainder [16];
    int          partials [16];
    int          sent [16];

    slot = pass % 2;
    index = pass / 2;
    start = cycle + LANE_DELAY;
    for (int row = 0; row < 16; row++) begin
      remainder[row][37:0] = y_word[(pair * 2 * PASSES + pass) * 32 + 2 * row];
      remainder[row][75:38] = y_word[(pair * 2 * PASSES + pass) * 32 + 2 * row + 1];
      partials[row] = 0;
      sent[row] = 0;
    end

    // Count the partial sums of every row
    last_cycle = 0;
    for (int step = 0; step < EIGEN_CYCLES; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        op = eigen_op(7'(step), 3'(lane));
        if (op.valid && op.last) begin
          partials[op.row]++;
          last_cycle = step;
        end
      end
    end

    // Give every partial sum but the last of its row a random value
    for (int step = 0; step <= last_cycle; step++) begin
      lane_valid[start + step] = '0;
      lane_index[start + step] = '0;
      lane_first[start + step] = '0;
      lane_value[start + step] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        op = eigen_op(7'(step), 3'(lane));
        if (op.valid && op.last) begin
          partial = remainder[op.row];
          if (sent[op.row] + 1 < partials[op.row]) begin
            partial = 76'({$urandom, $urandom, $urandom});
            remainder[op.row][37:0] -= partial[37:0];
            remainder[op.row][75:38] -= partial[75:38];
          end
          lane_valid[start + step][lane] = 1'b1;
          lane_index[start + step][lane] = op.row;
          lane_first[start + step][lane] = sent[op.row] == 0;
          lane_value[start + step][lane] = partial;
          sent[op.row]++;
        end
      end
    end

    // Report the pass one cycle after its last row is stored
    pass_end[start + last_cycle + 1] = {1'b1, slot[0], index >= PASSES / 2,
                                        index % (PASSES / 2) == PASSES / 2 - 1, pair_user[pair]};
  endtask

  // Array schedule A1 B1 A2 B2 ... for one pair
  task automatic run_pair(input int pair);
    current_pair = pair;
    eigen_active <= 1'b1;

    // Hold the weight stream in every other pair, so the second pushes wait for room
    if (pair % 2 == 1) begin
      stall_until = cycle + 1600;
    end
    load_start(pair);
    slot_pass[0] = 0;
    slot_pass[1] = 0;
    slot_ready[0] = 1'b1;
    slot_ready[1] = 1'b1;
    for (int pass = 0; pass < 2 * PASSES; pass++) begin
      while (!slot_ready[pass % 2]) begin
        @(posedge clk);
      end
      slot_ready[pass % 2] = 1'b0;
      lane_pass(pair, pass);
      repeat (PASS_LENGTH) @(posedge clk);
    end
    while (!slot_ready[0] || !slot_ready[1]) begin
      @(posedge clk);
    end
    eigen_active <= 1'b0;
    repeat ($urandom_range(1, 200)) @(posedge clk);
  endtask

  // Check every normalized vector and the turnaround
  always @(posedge clk) begin
    if (!reset) begin
      if (pass_done) begin
        done_cycle[pass_slot] = cycle;
        full_seen[pass_slot] = 1'b0;
      end

      // A pass that waited behind a blocked weight push is exempt from the budget
      if (wtx_valid && !wtx_ready) begin
        full_seen[0] = 1'b1;
        full_seen[1] = 1'b1;
        if (!weight_fifo_full) begin
          fail("push blocked without weight_fifo_full");
        end
      end
      if (norm_done) begin
        int slot;
        int index;
        int pass;
        int latency;
        logic [511:0] expected;

        slot = int'(norm_slot);
        index = slot_pass[slot];
        pass = 2 * index + slot;
        latency = cycle - done_cycle[slot];
        expected = expected_vector(current_pair, pass);
        if (index == PASSES / 2 - 1) begin
          if (eigen_vector[slot] !== expected) begin
            fail($sformatf("pair %0d slot %0d: first eigenvector\n  got      %h\n  expected %h", current_pair, slot,
                           eigen_vector[slot], expected));
          end
          if (v_vector[slot] !== start_vector(current_pair, slot)) begin
            fail($sformatf("pair %0d slot %0d: v not reset to the start column", current_pair, slot));
          end
        end else if (index == PASSES - 1) begin
          if (eigen_vector[slot] !== expected) begin
            fail($sformatf("pair %0d slot %0d: second eigenvector\n  got      %h\n  expected %h", current_pair, slot,
                           eigen_vector[slot], expected));
          end
        end else if (v_vector[slot] !== expected) begin
          fail($sformatf("pair %0d slot %0d pass %0d: v\n  got      %h\n  expected %h", current_pair, slot, index + 1,
                         v_vector[slot], expected));
        end
        vectors_checked++;
        if (full_seen[slot]) begin
          stalled++;
        end else begin
          turnarounds++;
          if (latency > longest[index / (PASSES / 2)]) begin
            longest[index / (PASSES / 2)] = latency;
          end
          if (latency > BUDGET) begin
            fail($sformatf("pair %0d slot %0d pass %0d: turnaround %0d cycles", current_pair, slot, index + 1, latency));
          end
        end
        slot_pass[slot] = index + 1;
        slot_ready[slot] = 1'b1;
      end
    end
  end

  // Normalizer clock, which must stop outside the eigen phase once the last pass is done
  int gated_edges = 0;
  int idle_cycles = 0;

  always @(posedge u_normalizer.gated_clk) begin
    gated_edges++;
  end

  always @(posedge clk) begin
    if (!reset && !eigen_active && !eigen_busy && !pass_done) begin
      idle_cycles++;
    end
  end

  // Weight stream sink with a random ready
  int   beats_seen = 0;
  int   ready_percent = 100;
  int   stall_until = 0;
  logic held_valid = 1'b0;
  logic [63:0] held_data;
  logic held_last;
  logic [6:0] held_user;

  always @(posedge clk) begin
    if (reset) begin
      if (weight_tvalid) begin
        fail("weight_tvalid high in reset");
      end
    end else begin
      if (held_valid && (!weight_tvalid || weight_tdata !== held_data || weight_tlast !== held_last
                         || weight_tuser !== held_user)) begin
        fail("weight beat changed before it was accepted");
      end
      if (weight_tvalid && weight_tready) begin
        if (beats_seen >= beat_count) begin
          fail("more weight beats than expected");
        end else if (weight_tdata !== beat_data[beats_seen] || weight_tlast !== beat_last[beats_seen]
                     || weight_tuser !== beat_user[beats_seen]) begin
          fail($sformatf("beat %0d: %h last %b user %h, expected %h last %b user %h", beats_seen, weight_tdata,
                         weight_tlast, weight_tuser, beat_data[beats_seen], beat_last[beats_seen],
                         beat_user[beats_seen]));
        end
        beats_seen++;
      end
      held_valid <= weight_tvalid && !weight_tready;
      held_data <= weight_tdata;
      held_last <= weight_tlast;
      held_user <= weight_tuser;
    end
    if (cycle % 300 == 0) begin
      case ($urandom_range(0, 5))
        0: ready_percent <= 0;
        1: ready_percent <= 5;
        2: ready_percent <= 60;
        default: ready_percent <= 100;
      endcase
    end
    weight_tready <= cycle >= stall_until && $urandom_range(0, 99) < ready_percent;
  end

  initial begin
    string path;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "normalizer_cases.txt";
    end
    read_cases(path);

    $display("reset");
    repeat (10) @(posedge clk);
    reset <= 1'b0;
    repeat (5) @(posedge clk);

    for (int pair = 0; pair < pair_count; pair++) begin
      $display("pair %0d: user %0d", pair, pair_user[pair]);
      run_pair(pair);
    end

    while (beats_seen < beat_count || eigen_busy) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (beats_seen != beat_count) begin
      fail($sformatf("%0d weight beats, expected %0d", beats_seen, beat_count));
    end

    $display("vectors: %0d checked, %0d passes waited for the FIFO", vectors_checked, stalled);
    $display("turnaround over %0d passes: longest %0d cycles in the first run, %0d in the second, limit %0d",
             turnarounds, longest[0], longest[1], BUDGET);
    $display("beats: %0d checked", beats_seen);
    $display("normalizer clock: %0d edges in %0d cycles, %0d of them idle", gated_edges, cycle, idle_cycles);
    if (gated_edges > cycle - idle_cycles) begin
      fail("normalizer clock ran while idle");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #1ms;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
