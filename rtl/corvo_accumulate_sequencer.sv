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

  // Updates may only be started from a cycle of even parity. Read and
  // write-back then fall into opposite bank sets for every pair of updates.
  assign free = state == STATE_IDLE || (state == STATE_UPDATE && cycle == LAST_CYCLE);
  assign start_update = free && head_valid && !head_slot_end && !parity;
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
          issue_op[lane] <= accumulate_op(cycle, 3'(lane));
        end
      end
    end
  end

  // Check that every word is read and written back in its lanes' own cycles,
  // because the array keeps no read data for a later cycle. The loader moves
  // to the next update only once the vector is loaded, three cycles after
  // the start, so an update must take longer than that.
  always @(posedge clk) begin
    if (!reset) begin
      assert (ACCUMULATE_CYCLES > 3);
    end
    if (!reset && state == STATE_UPDATE) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (accumulate_op(cycle, 3'(lane)) != '0) begin
          assert (accumulate_read_cycle(cycle, 3'(lane)) == cycle);
          assert (accumulate_write_cycle(cycle, 3'(lane)) == cycle + 7'(WRITE_BACK_DISTANCE));
        end
      end
    end
  end

endmodule
