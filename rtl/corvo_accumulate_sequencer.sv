// Covariance update sequencer
module corvo_accumulate_sequencer
  import corvo_pkg::*;
  import corvo_schedule_pkg::*;
  import corvo_array_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     head_valid,
  input  logic                     head_slot_end,
  input  logic                     head_slot_start,
  input  logic [4:0]               head_matrix,
  output logic                     token_take,

  input  logic                     write_back_pending,
  output logic                     eigen_start,
  input  logic                     eigen_done,

  output array_tag_t               issue_tag,
  output lane_op_t [LANES-1:0]     issue_op,
  output word_read_t [READ_PORTS-1:0] issue_read,
  output logic                     idle
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_UPDATE,
    STATE_DRAIN,
    STATE_EIGEN
  } state_t;

  localparam logic [6:0] LAST_CYCLE = 7'(ACCUMULATE_CYCLES - 1);

  state_t              state;
  logic [6:0]          cycle;
  logic [4:0]          matrix;
  logic [7:0]          base;
  logic                first_update;
  logic [MATRICES-1:0] written;
  logic                parity;
  logic                free;
  logic                matrix_written;
  logic                start_update;
  logic                token_seen;
  lane_op_t [LANES-1:0] update_op;

  // Updates may only be started from a cycle of even parity. Read and
  // write-back then fall into opposite bank sets for every pair of updates.
  // The six-lane schedule allows any gap.
  assign free = state == STATE_IDLE || (state == STATE_UPDATE && cycle == LAST_CYCLE);
  assign start_update = free && head_valid && !head_slot_end && (!ACCUMULATE_PARITY || !parity);
  assign token_take = state == STATE_IDLE && token_seen;
  assign idle = state == STATE_IDLE;

  always_comb begin
    matrix_written = 1'b0;
    for (int index = 0; index < MATRICES; index++) begin
      if (head_matrix == 5'(index)) begin
        matrix_written = written[index];
      end
    end
  end

  // toggle cycle parity
  always_ff @(posedge clk) begin
    if (reset) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  // The loader holds a token until it is taken, so one seen in the last
  // cycle is still there. Taking it a cycle late keeps upd_ready free of
  // paths from the loader.
  always_ff @(posedge clk) begin
    if (reset) begin
      token_seen <= 1'b0;
    end else begin
      token_seen <= head_valid && head_slot_end && !token_take;
    end
  end

  // step update and slot state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      cycle <= '0;
      written <= '0;
      eigen_start <= 1'b0;
    end else begin
      eigen_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (token_take) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_UPDATE: begin
          cycle <= cycle + 7'd1;
          if (cycle == LAST_CYCLE && !start_update) begin
            state <= STATE_IDLE;
          end
        end
        STATE_DRAIN: begin
          if (!write_back_pending) begin
            eigen_start <= 1'b1;
            state <= STATE_EIGEN;
          end
        end
        STATE_EIGEN: begin
          if (eigen_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase

      // mark matrices written in the slot
      if (start_update) begin
        state <= STATE_UPDATE;
        cycle <= '0;
        for (int index = 0; index < MATRICES; index++) begin
          if (head_matrix == 5'(index)) begin
            written[index] <= 1'b1;
          end else if (head_slot_start) begin
            written[index] <= 1'b0;
          end
        end
      end
    end
  end

  // latch update parameters
  always_ff @(posedge clk) begin
    if (start_update) begin
      matrix <= head_matrix;
      base <= {head_matrix, 3'b000} + {3'b000, head_matrix};
      first_update <= head_slot_start || !matrix_written;
    end
  end

  // An update has no conjugate and no partial sum. Where the schedule holds
  // words or delays write-backs, conj marks an entry of a word read in the
  // cycle before, and last an entry that waits LANE_WAIT cycles for its
  // write-back.
  logic [LANES-1:0] held_mark;
  logic [LANES-1:0] wait_mark;

  if (READ_LIST || WAIT_STAGES != 0) begin : g_marks
    localparam lane_bits_t [ACCUMULATE_CYCLES-1:0] HELD_MARKS = mark_table(1'b0);
    localparam lane_bits_t [ACCUMULATE_CYCLES-1:0] WAIT_MARKS = mark_table(1'b1);

    assign held_mark = HELD_MARKS[cycle] & HELD_LANES;
    assign wait_mark = WAIT_MARKS[cycle];
  end else begin : g_no_marks
    assign held_mark = '0;
    assign wait_mark = '0;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      update_op[lane] = accumulate_op(cycle, 3'(lane));
      update_op[lane].conj = held_mark[lane];
      update_op[lane].last = wait_mark[lane];
    end
  end

  // register lane operations
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_tag <= '0;
      issue_op <= '0;
    end else begin
      issue_tag <= '0;
      issue_op <= '0;
      if (state == STATE_UPDATE) begin
        issue_tag.valid <= 1'b1;
        issue_tag.kind <= KIND_ACCUMULATE;
        issue_tag.matrix <= matrix;
        issue_tag.base <= base;
        issue_tag.first_update <= first_update;
        issue_tag.update_start <= cycle == '0;
        for (int lane = 0; lane < LANES; lane++) begin
          issue_op[lane] <= update_op[lane];
        end
      end
    end
  end

  // list the words read in each update cycle
  if (READ_LIST) begin : g_read_list
    localparam cycle_reads_t [ACCUMULATE_CYCLES-1:0] READS = read_table();

    always_ff @(posedge clk) begin
      if (reset || state != STATE_UPDATE) begin
        issue_read <= '0;
      end else begin
        issue_read <= READS[cycle];
      end
    end
  end else begin : g_lane_reads
    assign issue_read = '0;
  end

  // Check that every entry is computed in the cycle its word is read, or in
  // the next one for a held entry, and written back exactly WRITE_BACK_DISTANCE
  // cycles after that, or its lane's wait later, because the array keeps read
  // data and results no longer. The loader moves to the next update only once
  // the vector is loaded, three cycles after the start, so an update must take
  // longer than that.
  always @(posedge clk) begin
    if (!reset) begin
      assert (ACCUMULATE_CYCLES > 3);
    end
    if (!reset && state == STATE_UPDATE) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (accumulate_op(cycle, 3'(lane)) != '0) begin
          if (accumulate_held(int'(cycle), lane)) begin
            assert (HELD_LANES[lane]);
            assert (accumulate_read_cycle(cycle, 3'(lane)) == cycle - 7'd1);
          end else begin
            assert (accumulate_read_cycle(cycle, 3'(lane)) == cycle);
          end
          assert (accumulate_wait(int'(cycle), lane) == 0
                  || accumulate_wait(int'(cycle), lane) == int'(LANE_WAIT[lane]));
        end
      end
    end
  end

endmodule
