// MAC array
module corvo_mac_array
  import corvo_pkg::*;
  import corvo_schedule_pkg::*;
  import corvo_array_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic [USERS-1:0]          cfg_users,
  input  logic                      cfg_single_update,

  input  logic                      upd_valid,
  output logic                      upd_ready,
  input  logic                      upd_slot_end,
  input  logic                      upd_slot_start,
  input  logic [4:0]                upd_matrix,
  input  logic [3:0]                upd_user,
  input  logic [511:0]              upd_vector,

  output logic                      start_valid,
  output logic                      start_slot,
  output logic [3:0]                start_index,
  output logic [31:0]               start_value,

  output logic [LANES-1:0]          y_valid,
  output logic [LANES-1:0][3:0]     y_index,
  output logic [LANES-1:0]          y_first,
  output logic [LANES-1:0][75:0]    y_value,
  output logic                      y_slot,

  output logic                      pass_done,
  output logic                      pass_slot,
  output logic                      pass_run,
  output logic                      pass_last,
  output logic [3:0]                pass_user,
  output logic                      pass_single_update,

  input  logic [1:0][511:0]         v_vector,
  input  logic                      norm_done,
  input  logic                      norm_slot,
  input  logic                      weight_fifo_full,

  output logic                      array_idle
);

  // Stage n holds an operation n cycles after its bank read address was
  // registered. The SRAM is read at stage 1, the bank register, shuffle and
  // operand load at 2, 3 and 4, the multiplier runs from 5 to 7, the sum at 8
  // and the write-back or y at 9.
  localparam int LAST_STAGE = 10;
  localparam int LANE_STAGES = 8;

  array_tag_t                       tag_stage [0:LAST_STAGE];
  lane_op_t [LANES-1:0]             op_stage [0:LANE_STAGES];
  logic [LANES-1:0]                 store_write_stage [0:LANE_STAGES];

  // The loader holds each update until its first operation reaches the bank
  // register, and the operand register takes the vector then. The update
  // sequencer reads the matrix and slot flags from the loader meanwhile.
  logic                             token_take;
  logic                             operand_load;
  logic [511:0]                     vector_h;
  logic                             write_back_pending;
  logic                             eigen_start;
  logic                             eigen_done;
  logic                             accumulate_idle;
  array_tag_t                       accumulate_tag;
  lane_op_t [LANES-1:0]             accumulate_op_issue;
  word_read_t [READ_PORTS-1:0]      accumulate_read;

  assign operand_load = tag_stage[2].valid && tag_stage[2].kind == KIND_ACCUMULATE
                        && tag_stage[2].update_start;
  assign upd_ready = operand_load || token_take;

  corvo_operand_register u_operand_register (
    .clk          (clk),
    .reset        (reset),
    .upd_valid    (upd_valid),
    .upd_slot_end (upd_slot_end),
    .upd_matrix   (upd_matrix),
    .upd_vector   (upd_vector),
    .load         (operand_load),
    .load_matrix  (tag_stage[2].matrix),
    .vector       (vector_h)
  );

  corvo_accumulate_sequencer u_accumulate_sequencer (
    .clk                (clk),
    .reset              (reset),
    .head_valid         (upd_valid),
    .head_slot_end      (upd_slot_end),
    .head_slot_start    (upd_slot_start),
    .head_matrix        (upd_matrix),
    .token_take         (token_take),
    .write_back_pending (write_back_pending),
    .eigen_start        (eigen_start),
    .eigen_done         (eigen_done),
    .issue_tag          (accumulate_tag),
    .issue_op           (accumulate_op_issue),
    .issue_read         (accumulate_read),
    .idle               (accumulate_idle)
  );

  // Keep the slot's user mask and update count from its end token
  // The idle flag is a register, so a waiting set can be copied in the cycle after the token is taken, ahead of
  // the slot's eigen phase. The normalizer takes the count with each pass, since the next token can be taken
  // while it still finishes the slot's last vectors.
  logic [USERS-1:0]                 slot_users;
  logic                             slot_single_update;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_users <= '0;
      slot_single_update <= 1'b0;
    end else if (token_take) begin
      slot_users <= cfg_users;
      slot_single_update <= cfg_single_update;
    end
  end

  // sequence the eigen phase
  logic [4:0]                       exponent_matrix;
  logic [4:0]                       exponent_value;
  logic                             diagonal_valid;
  logic                             column_valid;
  logic                             pipeline_empty;
  logic                             eigen_idle;
  array_tag_t                       eigen_tag;
  lane_op_t [LANES-1:0]             eigen_op_issue;
  logic [LANES-1:0]                 eigen_store_write_issue;
  logic signed [15:0]               operand_real [LANES];
  logic signed [15:0]               operand_imag [LANES];

  assign diagonal_valid = tag_stage[4].valid && tag_stage[4].kind == KIND_DIAGONAL && op_stage[4][0].valid;
  assign column_valid = tag_stage[4].valid && tag_stage[4].kind == KIND_COLUMN && op_stage[4][0].valid;

  corvo_eigen_sequencer u_eigen_sequencer (
    .clk               (clk),
    .reset             (reset),
    .slot_users        (slot_users),
    .eigen_start       (eigen_start),
    .eigen_done        (eigen_done),
    .exponent_matrix   (exponent_matrix),
    .exponent_value    (exponent_value),
    .diagonal_valid    (diagonal_valid),
    .diagonal_slot     (tag_stage[4].slot),
    .diagonal_index    (op_stage[4][0].row),
    .diagonal_value    (operand_real[0]),
    .column_valid      (column_valid),
    .column_slot       (tag_stage[4].slot),
    .column_index      (op_stage[4][0].row),
    .norm_done         (norm_done),
    .norm_slot         (norm_slot),
    .weight_fifo_full  (weight_fifo_full),
    .pipeline_empty    (pipeline_empty),
    .issue_tag         (eigen_tag),
    .issue_op          (eigen_op_issue),
    .issue_store_write (eigen_store_write_issue),
    .idle              (eigen_idle)
  );

  // issue from one sequencer at a time
  array_tag_t                       issue_tag;
  lane_op_t [LANES-1:0]             issue_op;
  logic [LANES-1:0]                 issue_store_write;

  always_comb begin
    if (accumulate_tag.valid) begin
      issue_tag = accumulate_tag;
      issue_op = accumulate_op_issue;
      issue_store_write = '0;
    end else begin
      issue_tag = eigen_tag;
      issue_op = eigen_op_issue;
      issue_store_write = eigen_store_write_issue;
    end
  end

  // shift pipeline tags
  always_ff @(posedge clk) begin
    tag_stage[0] <= issue_tag;
    for (int stage = 1; stage <= LAST_STAGE; stage++) begin
      tag_stage[stage] <= tag_stage[stage - 1];
    end
    if (reset) begin
      for (int stage = 0; stage <= LAST_STAGE; stage++) begin
        tag_stage[stage].valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    op_stage[0] <= issue_op;
    store_write_stage[0] <= issue_store_write;
    for (int stage = 1; stage <= LANE_STAGES; stage++) begin
      op_stage[stage] <= op_stage[stage - 1];
      store_write_stage[stage] <= store_write_stage[stage - 1];
    end
  end

  // Results that wait for their write-back keep an update in flight for up
  // to WAIT_STAGES more cycles after the last tag stage that holds it.
  localparam int TAIL_STAGES = 9 + WAIT_STAGES - LAST_STAGE;

  logic write_back_tail;

  if (TAIL_STAGES > 0) begin : g_tail
    logic [TAIL_STAGES-1:0] tail_stage;

    always_ff @(posedge clk) begin
      if (reset) begin
        tail_stage <= '0;
      end else begin
        tail_stage <= TAIL_STAGES'({tail_stage, tag_stage[LAST_STAGE].valid
                                                && tag_stage[LAST_STAGE].kind == KIND_ACCUMULATE});
      end
    end

    assign write_back_tail = tail_stage != '0;
  end else begin : g_no_tail
    assign write_back_tail = 1'b0;
  end

  // detect work in flight
  always_comb begin
    pipeline_empty = !issue_tag.valid;
    write_back_pending = issue_tag.valid && issue_tag.kind == KIND_ACCUMULATE || write_back_tail;
    for (int stage = 0; stage <= LAST_STAGE; stage++) begin
      if (tag_stage[stage].valid) begin
        pipeline_empty = 1'b0;
        if (tag_stage[stage].kind == KIND_ACCUMULATE && stage <= 9 + WAIT_STAGES) begin
          write_back_pending = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      array_idle <= 1'b0;
    end else begin
      array_idle <= accumulate_idle && eigen_idle && pipeline_empty;
    end
  end

  // request bank reads
  logic [BANKS-1:0]                 read_request;
  logic [BANKS-1:0][7:0]            read_address;
  logic [BANKS-1:0]                 write_request;
  logic [BANKS-1:0][7:0]            write_address;
  logic [BANKS-1:0][127:0]          write_data;
  logic [BANKS-1:0][127:0]          bank_data;
  logic [BANKS-1:0][7:0]            bank_data_address;
  logic [BANKS-1:0]                 bank_data_fresh;

  // Lanes that share a bank read the same word, so their offsets are ORed.
  // Where words are held, an update reads from its own list instead.
  logic [BANKS-1:0][3:0]            read_offset;
  logic                             lane_reads;

  assign lane_reads = !READ_LIST || issue_tag.kind != KIND_ACCUMULATE;

  always_comb begin
    read_request = '0;
    read_offset = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (issue_tag.valid && lane_reads && issue_op[lane].valid && issue_op[lane].bank == 3'(bank)) begin
          read_request[bank] = 1'b1;
          read_offset[bank] |= issue_op[lane].offset;
        end
      end
      if (READ_LIST) begin
        for (int port = 0; port < READ_PORTS; port++) begin
          if (accumulate_read[port].valid && accumulate_read[port].bank == 3'(bank)) begin
            read_request[bank] = 1'b1;
            read_offset[bank] |= accumulate_read[port].offset;
          end
        end
      end
      read_address[bank] = issue_tag.base + 8'(read_offset[bank]);
    end
  end

  corvo_bank_array u_bank_array (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .read_request      (read_request),
    .read_address      (read_address),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .bank_data         (bank_data),
    .bank_data_address (bank_data_address),
    .bank_data_fresh   (bank_data_fresh)
  );

  // route bank words to lanes
  logic [LANES-1:0][2:0]            source_bank;
  logic [LANES-1:0]                 source_half;
  logic [LANES-1:0]                 source_held;
  logic [LANES-1:0][2:0]            hold_bank;
  logic [LANES-1:0]                 hold_half;
  logic [LANES-1:0][63:0]           lane_entry;

  // A held entry is taken from the bank register one stage early.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      source_bank[lane] = op_stage[2][lane].bank;
      source_half[lane] = op_stage[2][lane].half;
      source_held[lane] = HELD_LANES[lane] && tag_stage[2].kind == KIND_ACCUMULATE && op_stage[2][lane].conj;
      hold_bank[lane] = op_stage[1][lane].bank;
      hold_half[lane] = op_stage[1][lane].half;
    end
  end

  corvo_shuffle_forward u_shuffle_forward (
    .clk         (clk),
    .bank_data   (bank_data),
    .source_bank (source_bank),
    .source_half (source_half),
    .source_held (source_held),
    .hold_bank   (hold_bank),
    .hold_half   (hold_half),
    .entry       (lane_entry)
  );

  // gate the lane clock
  logic lane_enable;
  logic lane_clock;

  always_comb begin
    lane_enable = reset;
    for (int stage = 3; stage <= 7; stage++) begin
      lane_enable |= tag_stage[stage].valid;
    end
  end

  corvo_clock_gate u_lane_clock_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clock)
  );

  // Check that the lane gate is shut while no valid tag is in stages 3 to 7
  always @(posedge clk) begin
    assert (!(lane_enable === 1'b1 && reset === 1'b0 && tag_stage[3].valid === 1'b0 && tag_stage[4].valid === 1'b0
              && tag_stage[5].valid === 1'b0 && tag_stage[6].valid === 1'b0 && tag_stage[7].valid === 1'b0));
  end

  // instantiate lanes
  logic [511:0]                     vector_b;
  logic                             keep_old;
  logic [LANES-1:0]                 sum_first;
  logic [LANES-1:0][75:0]           lane_result;
  logic [LANES-1:0][63:0]           lane_entry_result;
  logic [LANES-1:0][63:0]           write_back_entry;

  // The second operand is h in an update and v of the pass's slot otherwise.
  // One select here saves a second selection in every lane.
  assign vector_b = tag_stage[3].kind == KIND_ACCUMULATE ? vector_h : v_vector[tag_stage[3].slot];
  assign keep_old = tag_stage[3].kind == KIND_ACCUMULATE && !tag_stage[3].first_update;

  // Give every lane its own copy of the exponent, which steers two
  // rounding shifters there.
  logic [LANES-1:0][4:0]            lane_exponent;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_exponent[lane] <= tag_stage[2].exponent;
    end
  end

  // Register the start of each partial sum, because it fans out to a whole
  // adder input. An update never adds to the sum.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum_first[lane] <= tag_stage[6].kind == KIND_ACCUMULATE || op_stage[6][lane].first;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_entry_result[lane] = {lane_result[lane][69:38], lane_result[lane][31:0]};
      write_back_entry[lane] = {y_value[lane][69:38], y_value[lane][31:0]};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    corvo_mac_lane u_lane (
      .clk          (lane_clock),
      .entry        (lane_entry[lane]),
      .vector_h     (vector_h),
      .vector_b     (vector_b),
      .row          (op_stage[3][lane].row),
      .col          (op_stage[3][lane].col),
      .conj         (op_stage[3][lane].conj),
      .accumulate   (tag_stage[3].kind == KIND_ACCUMULATE),
      .keep_old     (keep_old),
      .exponent     (lane_exponent[lane]),
      .sum_first    (sum_first[lane]),
      .operand_real (operand_real[lane]),
      .operand_imag (operand_imag[lane]),
      .result       (lane_result[lane])
    );
  end

  // write lane results back
  logic [LANES-1:0]                 write_lane_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_lane_valid[lane] = op_stage[8][lane].valid;
    end
  end

  // Entries that wait for their write-back are found WAIT_STAGES stages
  // later. Only lanes that wait two cycles need the operation one stage past
  // the lane pipeline, and only its location.
  logic [2:0]                       wait_valid;
  logic [2:0][7:0]                  wait_base;
  lane_op_t [LANES-1:0]             wait_op_two;

  always_comb begin
    for (int late = 0; late < 3; late++) begin
      wait_valid[late] = tag_stage[7 + late].valid && tag_stage[7 + late].kind == KIND_ACCUMULATE;
      wait_base[late] = tag_stage[7 + late].base;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_wait_op
    if (LANE_WAIT[lane] == 2'd2) begin : g_two
      logic       valid;
      logic [2:0] bank;
      logic [3:0] offset;
      logic       half;
      logic       late;

      always_ff @(posedge clk) begin
        valid <= op_stage[8][lane].valid;
        bank <= op_stage[8][lane].bank;
        offset <= op_stage[8][lane].offset;
        half <= op_stage[8][lane].half;
        late <= op_stage[8][lane].last;
      end

      assign wait_op_two[lane] = {valid, 8'd0, bank, offset, half, 2'd0, late};
    end else begin : g_none
      assign wait_op_two[lane] = '0;
    end
  end

  corvo_shuffle_reverse u_shuffle_reverse (
    .clk           (clk),
    .reset         (reset),
    .write_valid   (tag_stage[7].valid && tag_stage[7].kind == KIND_ACCUMULATE),
    .op            (op_stage[7]),
    .base          (tag_stage[8].base),
    .wait_valid    (wait_valid),
    .wait_base     (wait_base),
    .wait_op       ({wait_op_two, op_stage[8], op_stage[7]}),
    .result        (write_back_entry),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data)
  );

  corvo_exponent_tracker u_exponent_tracker (
    .clk            (clk),
    .reset          (reset),
    .write_valid    (tag_stage[8].valid && tag_stage[8].kind == KIND_ACCUMULATE),
    .write_matrix   (tag_stage[8].matrix),
    .write_restart  (tag_stage[8].first_update && tag_stage[8].update_start),
    .lane_valid     (write_lane_valid),
    .lane_result    (lane_entry_result),
    .query_matrix   (exponent_matrix),
    .query_exponent (exponent_value)
  );

  // send start column entries
  always_ff @(posedge clk) begin
    if (reset) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    start_slot <= tag_stage[4].slot;
    start_index <= op_stage[4][0].row;
    start_value[15:0] <= operand_real[0];
    start_value[31:16] <= op_stage[4][0].conj ? -operand_imag[0] : operand_imag[0];
  end

  // send y and pass completion
  always_ff @(posedge clk) begin
    if (reset) begin
      y_valid <= '0;
      pass_done <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        y_valid[lane] <= tag_stage[8].valid && tag_stage[8].kind == KIND_PASS
                         && op_stage[8][lane].valid && op_stage[8][lane].last;
      end
      pass_done <= tag_stage[9].valid && tag_stage[9].kind == KIND_PASS && tag_stage[9].pass_end;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      y_index[lane] <= op_stage[8][lane].row;
      y_first[lane] <= store_write_stage[8][lane];
      y_value[lane] <= lane_result[lane];
    end
    y_slot <= tag_stage[8].slot;
    pass_slot <= tag_stage[9].slot;
    pass_run <= tag_stage[9].run;
    pass_last <= tag_stage[9].pass_last;
    pass_user <= tag_stage[9].user;
    pass_single_update <= slot_single_update;
  end

  // Every lane operand must come from the word its own op read two cycles
  // earlier, or three for a held entry, and two reads may share a bank only
  // on the same word. An entry
  // read in the eigen phase must fit in 16 bits once shifted by its matrix
  // exponent, because the lanes saturate only the round-up. The user of an
  // update is checked against its matrix number.
  always @(posedge clk) begin
    if (!reset) begin
      if (upd_valid && upd_ready && !upd_slot_end) begin
        assert (upd_matrix[4:1] == upd_user);
      end
      assert (!(accumulate_tag.valid && eigen_tag.valid));
      for (int lane = 0; lane < LANES; lane++) begin
        if (tag_stage[2].valid && op_stage[2][lane].valid && !source_held[lane]) begin
          assert (bank_data_fresh[op_stage[2][lane].bank]);
          assert (bank_data_address[op_stage[2][lane].bank]
                  == tag_stage[2].base + 8'(op_stage[2][lane].offset));
        end
        if (tag_stage[1].valid && tag_stage[1].kind == KIND_ACCUMULATE && op_stage[1][lane].valid
            && op_stage[1][lane].conj) begin
          assert (HELD_LANES[lane]);
          assert (bank_data_fresh[op_stage[1][lane].bank]);
          assert (bank_data_address[op_stage[1][lane].bank]
                  == tag_stage[1].base + 8'(op_stage[1][lane].offset));
        end
        if (tag_stage[3].valid && tag_stage[3].kind != KIND_ACCUMULATE && op_stage[3][lane].valid) begin
          for (int half = 0; half < 2; half++) begin
            assert (($signed(lane_entry[lane][32 * half +: 32]) >>> (tag_stage[3].exponent + 15)) == 0
                    || ($signed(lane_entry[lane][32 * half +: 32]) >>> (tag_stage[3].exponent + 15)) == -1);
          end
        end
        for (int other = 0; other < lane; other++) begin
          if (issue_tag.valid && lane_reads && issue_op[lane].valid && issue_op[other].valid
              && issue_op[lane].bank == issue_op[other].bank) begin
            assert (issue_op[lane].offset == issue_op[other].offset);
          end
        end
      end
      for (int port = 0; port < READ_PORTS; port++) begin
        if (READ_LIST && accumulate_read[port].valid) begin
          assert (accumulate_tag.valid);
          for (int other = 0; other < port; other++) begin
            assert (!accumulate_read[other].valid || accumulate_read[other].bank != accumulate_read[port].bank);
          end
        end
      end
    end
  end

endmodule
