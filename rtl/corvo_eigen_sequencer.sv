// Eigen phase sequencer
module corvo_eigen_sequencer
  import corvo_pkg::*;
  import corvo_schedule_pkg::*;
  import corvo_array_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic [USERS-1:0]         slot_users,
  input  logic                     eigen_start,
  output logic                     eigen_done,

  output logic [4:0]               exponent_matrix,
  input  logic [4:0]               exponent_value,

  input  logic                     diagonal_valid,
  input  logic                     diagonal_slot,
  input  logic [3:0]               diagonal_index,
  input  logic signed [15:0]       diagonal_value,

  input  logic                     column_valid,
  input  logic                     column_slot,
  input  logic [3:0]               column_index,

  input  logic                     norm_done,
  input  logic                     norm_slot,
  input  logic                     weight_fifo_full,
  input  logic                     pipeline_empty,

  output array_tag_t               issue_tag,
  output lane_op_t [LANES-1:0]     issue_op,
  output logic [LANES-1:0]         issue_store_write,
  output logic                     idle
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_DIAGONAL,
    STATE_COLUMN,
    STATE_PASS,
    STATE_FINISH
  } state_t;

  localparam logic [6:0] LAST_PASS_CYCLE = 7'(EIGEN_CYCLES - 1);
  localparam logic [4:0] LAST_PASS = 5'd19;

  state_t               state;
  logic [USERS-1:0]     users_left;
  logic [3:0]           user;
  logic [3:0]           next_user;
  logic [2:0]           setup_step;
  logic [1:0][4:0]      exponent;
  logic [1:0][7:0]      base;
  logic [6:0]           counter;
  logic                 column_slot_now;
  logic [4:0]           pass_index;
  logic [1:0]           diagonal_done;
  logic [1:0][3:0]      best_index;
  logic signed [15:0]   best_value;
  logic [1:0]           column_done;
  logic [1:0]           norm_pending;
  logic [1:0]           slot_free;
  logic                 pass_slot;
  logic                 column_issue;
  logic                 pass_issue;
  logic                 pass_wait;

  // find the lowest user left
  always_comb begin
    next_user = '0;
    for (int index = USERS - 1; index >= 0; index--) begin
      if (users_left[index]) begin
        next_user = 4'(index);
      end
    end
  end

  // A slot is free once the normalizer has answered its last pass.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_free[slot] = !norm_pending[slot] || (norm_done && norm_slot == 1'(slot));
    end
  end

  assign pass_slot = pass_index[0];
  assign column_issue = state == STATE_COLUMN && diagonal_done[column_slot_now] && slot_free[column_slot_now];
  assign pass_issue = state == STATE_PASS && (counter != '0 || (column_done[pass_slot] && slot_free[pass_slot]));
  assign pass_wait = state == STATE_PASS && counter == '0 && column_done[pass_slot] && !slot_free[pass_slot];
  assign idle = state == STATE_IDLE && norm_pending == 2'b00;

  // look up the exponents of the pair
  always_comb begin
    exponent_matrix = {user, setup_step == 3'd2};
  end

  // step the phase
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      users_left <= '0;
      setup_step <= '0;
      counter <= '0;
      column_slot_now <= 1'b0;
      pass_index <= '0;
      eigen_done <= 1'b0;
    end else begin
      eigen_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (eigen_start) begin
            users_left <= slot_users;
            setup_step <= '0;
            state <= slot_users != '0 ? STATE_SETUP : STATE_FINISH;
          end
        end
        STATE_SETUP: begin
          setup_step <= setup_step + 3'd1;
          if (setup_step == 3'd0) begin
            users_left[next_user] <= 1'b0;
          end
          if (setup_step == 3'd4) begin
            counter <= '0;
            state <= STATE_DIAGONAL;
          end
        end
        STATE_DIAGONAL: begin
          counter <= counter + 7'd1;
          if (counter == 7'd31) begin
            counter <= '0;
            column_slot_now <= 1'b0;
            state <= STATE_COLUMN;
          end
        end
        STATE_COLUMN: begin
          if (column_issue) begin
            counter <= counter + 7'd1;
            if (counter == 7'd15) begin
              counter <= '0;
              column_slot_now <= 1'b1;
              if (column_slot_now) begin
                pass_index <= '0;
                state <= STATE_PASS;
              end
            end
          end
        end
        STATE_PASS: begin
          if (pass_issue) begin
            counter <= counter + 7'd1;
            if (counter == LAST_PASS_CYCLE) begin
              counter <= '0;
              pass_index <= pass_index + 5'd1;
              if (pass_index == LAST_PASS) begin
                setup_step <= '0;
                state <= users_left != '0 ? STATE_SETUP : STATE_FINISH;
              end
            end
          end
        end
        STATE_FINISH: begin
          if (pipeline_empty) begin
            eigen_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // latch pair parameters
  always_ff @(posedge clk) begin
    if (state == STATE_SETUP) begin
      if (setup_step == 3'd0) begin
        user <= next_user;
        base[0] <= {next_user, 4'b0000} + {3'b000, next_user, 1'b0};
        base[1] <= {next_user, 4'b0000} + {3'b000, next_user, 1'b0} + 8'd9;
      end
      if (setup_step == 3'd3) begin
        exponent[0] <= exponent_value;
      end
      if (setup_step == 3'd4) begin
        exponent[1] <= exponent_value;
      end
    end
  end

  // track diagonal searches and column loads
  always_ff @(posedge clk) begin
    if (reset) begin
      diagonal_done <= '0;
      column_done <= '0;
    end else begin
      if (state == STATE_SETUP && setup_step == 3'd0) begin
        diagonal_done <= '0;
        column_done <= '0;
      end
      if (diagonal_valid && diagonal_index == 4'd15) begin
        diagonal_done[diagonal_slot] <= 1'b1;
      end
      if (column_valid && column_index == 4'd15) begin
        column_done[column_slot] <= 1'b1;
      end
    end
  end

  // keep the largest real diagonal, lowest index on ties
  always_ff @(posedge clk) begin
    if (diagonal_valid && (diagonal_index == '0 || diagonal_value > best_value)) begin
      best_value <= diagonal_value;
      best_index[diagonal_slot] <= diagonal_index;
    end
  end

  // track normalizer turnaround
  always_ff @(posedge clk) begin
    if (reset) begin
      norm_pending <= '0;
    end else begin
      if (norm_done) begin
        norm_pending[norm_slot] <= 1'b0;
      end
      if (pass_issue && counter == '0) begin
        norm_pending[pass_slot] <= 1'b1;
      end
    end
  end

  // register lane operations
  always_ff @(posedge clk) begin
    logic       slot;
    logic [3:0] row;
    logic [3:0] col;

    if (reset) begin
      issue_tag <= '0;
      issue_op <= '0;
      issue_store_write <= '0;
    end else begin
      issue_tag <= '0;
      issue_op <= '0;
      issue_store_write <= '0;
      slot = 1'b0;
      row = counter[3:0];
      col = counter[3:0];
      case (state)
        STATE_DIAGONAL: begin
          slot = counter[4];
          issue_tag.valid <= 1'b1;
          issue_tag.kind <= KIND_DIAGONAL;
        end
        STATE_COLUMN: begin
          slot = column_slot_now;
          col = best_index[column_slot_now];
          issue_tag.valid <= column_issue;
          issue_tag.kind <= KIND_COLUMN;
        end
        STATE_PASS: begin
          slot = pass_slot;
          issue_tag.valid <= pass_issue;
          issue_tag.kind <= KIND_PASS;
        end
        default: begin
        end
      endcase
      issue_tag.matrix <= {user, slot};
      issue_tag.base <= base[slot];
      issue_tag.slot <= slot;
      issue_tag.exponent <= exponent[slot];
      issue_tag.user <= user;
      issue_tag.run <= pass_index >= 5'd10;
      issue_tag.pass_last <= pass_index[4:1] == 4'd4 || pass_index[4:1] == 4'd9;
      issue_tag.pass_end <= counter == LAST_PASS_CYCLE;

      // read diagonal and start column through lane 0
      if (state == STATE_DIAGONAL || column_issue) begin
        issue_op[0].valid <= 1'b1;
        issue_op[0].row <= row;
        issue_op[0].col <= col;
        {issue_op[0].bank, issue_op[0].offset, issue_op[0].half} <= entry_location(row, col);
        issue_op[0].conj <= row > col;
      end
      if (pass_issue) begin
        for (int lane = 0; lane < LANES; lane++) begin
          issue_op[lane] <= eigen_op(counter, 3'(lane));
          issue_store_write[lane] <= eigen_store_write(counter, 3'(lane));
        end
      end
    end
  end

  // The normalizer answers within one pass of the other slot, so a pass
  // waits for it only while the weight FIFO is full.
  always @(posedge clk) begin
    if (!reset && pass_wait) begin
      assert (weight_fifo_full);
    end
  end

endmodule
