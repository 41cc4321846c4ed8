// Eigen normalizer

module corvo_normalizer (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               eigen_active,

  input  logic               pass_done,
  input  logic               pass_slot,
  input  logic               pass_run,
  input  logic               pass_last,
  input  logic [3:0]         pass_user,
  output logic               norm_done,
  output logic               norm_slot,

  input  logic [1:0][1215:0] y_vector,
  input  logic [1:0][511:0]  eigen_vector,
  output logic               norm_write_valid,
  output logic               norm_write_slot,
  output logic               norm_write_eigen,
  output logic               norm_write_half,
  output logic [255:0]       norm_write_value,
  output logic               norm_restart_valid,
  output logic               norm_restart_slot,

  output logic               wtx_valid,
  input  logic               wtx_ready,
  output logic [511:0]       wtx_vector,
  output logic [3:0]         wtx_user,
  output logic               wtx_subband,
  output logic               wtx_index,
  input  logic               wtx_empty,

  output logic               eigen_busy,
  output logic               weight_fifo_full
);

  // Multiply unit jobs
  localparam logic [2:0] PHASE_PROJECT = 3'd0;
  localparam logic [2:0] PHASE_REMOVE = 3'd1;
  localparam logic [2:0] PHASE_ENERGY = 3'd2;
  localparam logic [2:0] PHASE_SEED = 3'd3;
  localparam logic [2:0] PHASE_NEWTON = 3'd4;
  localparam logic [2:0] PHASE_SCALE = 3'd5;

  localparam int UNITS = 8;

  // Job state
  logic       busy_q;
  logic       pending_q;
  logic       pending_slot_q;
  logic       pending_run_q;
  logic       pending_last_q;
  logic [3:0] pending_user_q;
  logic       job_slot_q;
  logic       job_run_q;
  logic       job_last_q;
  logic [3:0] job_user_q;
  logic       finish_q;

  // Stage tokens
  logic       exponent_go_q;
  logic       exponent_source_q;
  logic       shift_go_q;
  logic       shift_source_q;
  logic       round_go_q;
  logic       round_source_q;
  logic       final_go_q;
  logic       energy_length_go_q;
  logic       energy_shift_go_q;
  logic       level_go_q;
  logic       table_go_q;
  logic       load_active_q;
  logic [2:0] load_phase_q;
  logic [1:0] load_group_q;
  logic       operand_valid_q;
  logic [2:0] operand_phase_q;
  logic [1:0] operand_group_q;
  logic       stage1_valid_q;
  logic [2:0] stage1_phase_q;
  logic [1:0] stage1_group_q;
  logic       stage2_valid_q;
  logic [2:0] stage2_phase_q;
  logic [1:0] stage2_group_q;
  logic       out_valid_q;
  logic [2:0] out_phase_q;
  logic [1:0] out_group_q;

  // Data path registers
  logic [36:0]               magnitude_q;
  logic [4:0]                shift_amount_q;
  logic [31:0][15:0]         shifted_q;
  logic [31:0]               guard_q;
  logic [31:0]               sticky_q;
  logic [15:0][31:0]         block_q;
  logic signed [37:0]        sum_real_q;
  logic signed [37:0]        sum_imag_q;
  logic signed [22:0]        project_real_q;
  logic signed [22:0]        project_imag_q;
  logic [31:0][24:0]         remainder_q;
  logic [34:0]               energy_half_q;
  logic [35:0]               energy_q;
  logic [4:0]                half_shift_q;
  logic [4:0]                scale_shift_q;
  logic [35:0]               energy_shifted_q;
  logic [15:0]               level_q;
  logic [14:0]               seed_q;
  logic [15:0]               gain_q;
  // Clock gate
  // The clock also runs while a pass is in work or waiting, so the last pass of the eigen phase
  // finishes after eigen_active falls, and on the pass_done edge that starts a job.
  logic gated_clk;

  corvo_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (eigen_active || busy_q || pending_q || pass_done || reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Requests
  logic       start;
  logic       request_slot;
  logic       request_run;
  logic       request_last;
  logic [3:0] request_user;

  assign start = !busy_q && (pending_q || pass_done);
  assign request_slot = pending_q ? pending_slot_q : pass_slot;
  assign request_run = pending_q ? pending_run_q : pass_run;
  assign request_last = pending_q ? pending_last_q : pass_last;
  assign request_user = pending_q ? pending_user_q : pass_user;

  // Handshakes
  assign wtx_valid = finish_q && job_last_q;
  assign wtx_vector = eigen_vector[job_slot_q];
  assign wtx_user = job_user_q;
  assign wtx_subband = job_slot_q;
  assign wtx_index = job_run_q;
  assign norm_done = finish_q && (!job_last_q || wtx_ready);
  assign norm_slot = job_slot_q;
  assign eigen_busy = busy_q || pending_q || !wtx_empty;
  assign weight_fifo_full = !wtx_ready;

  // Largest magnitude of the finished y
  logic [1215:0] request_y;
  logic [36:0]   request_magnitude;

  assign request_y = y_vector[request_slot];

  always_comb begin
    request_magnitude = '0;
    for (int c = 0; c < 32; c++) begin
      request_magnitude = request_magnitude | (request_y[38 * c +: 37] ^ {37{request_y[38 * c + 37]}});
    end
  end

  // Block exponent
  logic [5:0] magnitude_length;
  logic [4:0] shift_amount_next;

  always_comb begin
    magnitude_length = '0;
    for (int i = 0; i < 37; i++) begin
      if (magnitude_q[i]) begin
        magnitude_length = 6'(i + 1);
      end
    end
  end

  assign shift_amount_next = magnitude_length > 6'd15 ? 5'(magnitude_length - 6'd15) : 5'd0;

  // Block shift and rounding, all 32 components at once
  logic [36:0]       sticky_mask;
  logic [31:0][15:0] shifted_next;
  logic [31:0]       guard_next;
  logic [31:0]       sticky_next;
  logic [15:0][31:0] block_next;

  always_comb begin
    for (int i = 0; i < 37; i++) begin
      sticky_mask[i] = (i + 1) < int'(shift_amount_q);
    end
  end

  for (genvar c = 0; c < 32; c++) begin : g_component
    logic signed [37:0] source;
    logic [38:0]        source_guard;
    logic [16:0]        rounded;

    assign source = shift_source_q ? 38'($signed(remainder_q[c])) : $signed(y_vector[job_slot_q][38 * c +: 38]);
    assign source_guard = {source, 1'b0};
    assign shifted_next[c] = 16'(source >>> shift_amount_q);
    assign guard_next[c] = source_guard[{1'b0, shift_amount_q}];
    assign sticky_next[c] = |(source[36:0] & sticky_mask);

    // Only +2^15 can overflow, because the shift leaves at most 15 magnitude bits
    assign rounded = {shifted_q[c][15], shifted_q[c]} + 17'(guard_q[c] && (sticky_q[c] || shifted_q[c][0]));
    assign block_next[c / 2][16 * (c % 2) +: 16] = rounded[16] != rounded[15] ? 16'h7fff : rounded[15:0];
  end

  // Operand loads
  // The first group of a job is loaded straight from the stage that produces its data, one cycle
  // before that data reaches its register, to keep the turnaround within budget.
  logic       load;
  logic [2:0] load_phase;
  logic [1:0] load_group;
  logic       load_from_round;
  logic       load_from_final;
  logic       load_from_newton;
  logic [1:0] load_last_group;

  always_comb begin
    load = 1'b1;
    load_phase = load_phase_q;
    load_group = load_group_q;
    load_from_round = 1'b0;
    load_from_final = 1'b0;
    load_from_newton = 1'b0;
    if (round_go_q) begin
      load_phase = !round_source_q && job_run_q ? PHASE_PROJECT : PHASE_ENERGY;
      load_group = 2'd0;
      load_from_round = 1'b1;
    end else if (final_go_q) begin
      load_phase = PHASE_REMOVE;
      load_group = 2'd0;
      load_from_final = 1'b1;
    end else if (table_go_q) begin
      load_phase = PHASE_SEED;
      load_group = 2'd0;
    end else if (out_valid_q && out_phase_q == PHASE_SEED) begin
      load_phase = PHASE_NEWTON;
      load_group = 2'd0;
    end else if (out_valid_q && out_phase_q == PHASE_NEWTON) begin
      load_phase = PHASE_SCALE;
      load_group = 2'd0;
      load_from_newton = 1'b1;
    end else if (!load_active_q) begin
      load = 1'b0;
    end
  end

  always_comb begin
    case (load_phase)
      PHASE_PROJECT: load_last_group = 2'd3;
      PHASE_REMOVE: load_last_group = 2'd3;
      PHASE_ENERGY: load_last_group = 2'd1;
      PHASE_SCALE: load_last_group = 2'd1;
      default: load_last_group = 2'd0;
    endcase
  end

  // Operand sources
  logic               unit_pair;
  logic signed [40:0] unit_addend;
  logic signed [40:0] first_out [UNITS];
  logic signed [40:0] second_out [UNITS];

  logic [15:0][31:0]  block_source;
  logic signed [22:0] project_real;
  logic signed [22:0] project_imag;
  logic signed [22:0] project_real_next;
  logic signed [22:0] project_imag_next;
  logic [15:0]        gain;
  logic [15:0]        gain_next;
  logic [14:0]        table_seed;
  logic [15:0]        table_square;
  logic [16:0]        newton_factor;

  assign block_source = load_from_round ? block_next : block_q;
  assign project_real = load_from_final ? project_real_next : project_real_q;
  assign project_imag = load_from_final ? project_imag_next : project_imag_q;
  assign gain = load_from_newton ? gain_next : gain_q;

  corvo_rsqrt_table u_table (
    .index       (level_q[15:10]),
    .seed        (table_seed),
    .seed_square (table_square)
  );

  for (genvar u = 0; u < UNITS; u++) begin : g_operand
    logic [3:0]         narrow_element;
    logic [3:0]         wide_element;
    logic signed [15:0] narrow_real;
    logic signed [15:0] narrow_imag;
    logic signed [15:0] wide_real;
    logic signed [15:0] wide_imag;
    logic signed [15:0] eigen_real;
    logic signed [15:0] eigen_imag;
    logic               enable;
    logic signed [22:0] first_a_q;
    logic signed [16:0] first_b_q;
    logic signed [22:0] second_a_q;
    logic signed [16:0] second_b_q;

    // Four elements a group for complex products, eight for the rest
    assign narrow_element = {load_group, 2'(u % 4)};
    assign wide_element = {load_group[0], 3'(u)};
    assign narrow_real = $signed(block_source[narrow_element][15:0]);
    assign narrow_imag = $signed(block_source[narrow_element][31:16]);
    assign wide_real = $signed(block_source[wide_element][15:0]);
    assign wide_imag = $signed(block_source[wide_element][31:16]);
    assign eigen_real = $signed(eigen_vector[job_slot_q][32 * narrow_element +: 16]);
    assign eigen_imag = $signed(eigen_vector[job_slot_q][32 * narrow_element + 16 +: 16]);
    assign enable = load && (u == 0 || (load_phase != PHASE_SEED && load_phase != PHASE_NEWTON));

    always_ff @(posedge gated_clk) begin
      if (enable) begin
        case (load_phase)
          PHASE_PROJECT: begin
            first_a_q <= u < 4 ? 23'(narrow_real) : 23'(narrow_imag);
            first_b_q <= 17'(eigen_real);
            second_a_q <= u < 4 ? 23'(narrow_imag) : 23'(narrow_real);
            second_b_q <= u < 4 ? 17'(eigen_imag) : -17'(eigen_imag);
          end
          PHASE_REMOVE: begin
            first_a_q <= project_real;
            first_b_q <= u < 4 ? 17'(eigen_real) : 17'(eigen_imag);
            second_a_q <= project_imag;
            second_b_q <= u < 4 ? -17'(eigen_imag) : 17'(eigen_real);
          end
          PHASE_ENERGY: begin
            first_a_q <= 23'(wide_real);
            first_b_q <= 17'(wide_real);
            second_a_q <= 23'(wide_imag);
            second_b_q <= 17'(wide_imag);
          end
          PHASE_SEED: begin
            first_a_q <= $signed({7'd0, level_q});
            first_b_q <= $signed({1'b0, table_square});
            second_a_q <= '0;
            second_b_q <= '0;
          end
          PHASE_NEWTON: begin
            first_a_q <= $signed({8'd0, seed_q});
            first_b_q <= $signed(newton_factor);
            second_a_q <= '0;
            second_b_q <= '0;
          end
          default: begin
            first_a_q <= 23'(wide_real);
            first_b_q <= $signed({1'b0, gain});
            second_a_q <= 23'(wide_imag);
            second_b_q <= $signed({1'b0, gain});
          end
        endcase
      end
    end

    corvo_dot_unit u_dot (
      .clk        (gated_clk),
      .first_a    (first_a_q),
      .first_b    (first_b_q),
      .second_a   (second_a_q),
      .second_b   (second_b_q),
      .pair       (unit_pair),
      .addend     (unit_addend),
      .first_out  (first_out[u]),
      .second_out (second_out[u])
    );
  end

  // Multiply unit modes
  // The addend is half an LSB of the shift that follows the units, so no rounding adder comes after them.
  assign unit_pair = stage1_phase_q == PHASE_SCALE;

  always_comb begin
    case (stage2_phase_q)
      PHASE_REMOVE: unit_addend = 41'sd1 <<< 13;
      PHASE_SEED: unit_addend = 41'sd1 <<< 15;
      PHASE_NEWTON: unit_addend = 41'sd1 <<< 14;
      PHASE_SCALE: unit_addend = 41'sd1 <<< (scale_shift_q - 5'd1);
      default: unit_addend = '0;
    endcase
  end

  // Projection on the first eigenvector
  logic signed [37:0] project_sum_real;
  logic signed [37:0] project_sum_imag;
  logic signed [37:0] sum_real_base;
  logic signed [37:0] sum_imag_base;

  // Start both sums at half an LSB of the projection, so its rounding needs no adder
  assign sum_real_base = out_group_q == 2'd0 ? 38'sd8192 : sum_real_q;
  assign sum_imag_base = out_group_q == 2'd0 ? 38'sd8192 : sum_imag_q;
  assign project_sum_real = sum_real_base + 38'(first_out[0]) + 38'(first_out[1]) + 38'(first_out[2])
                            + 38'(first_out[3]);
  assign project_sum_imag = sum_imag_base + 38'(first_out[4]) + 38'(first_out[5]) + 38'(first_out[6])
                            + 38'(first_out[7]);

  // Clear the LSB on an exact half, for round half to even
  assign project_real_next = 23'(sum_real_q >>> 14) & {22'h3fffff, sum_real_q[13:0] != 14'd0};
  assign project_imag_next = 23'(sum_imag_q >>> 14) & {22'h3fffff, sum_imag_q[13:0] != 14'd0};

  // Residual after removing the projection
  logic [3:0][1:0][24:0] remainder_next;
  logic [36:0]           remainder_magnitude;

  for (genvar u = 0; u < 4; u++) begin : g_remove
    logic [3:0]         element;
    logic signed [26:0] removed_real;
    logic signed [26:0] removed_imag;

    assign element = {out_group_q, 2'(u)};
    assign removed_real = 27'(first_out[u] >>> 14) & {26'h3ffffff, first_out[u][13:0] != 14'd0};
    assign removed_imag = 27'(first_out[u + 4] >>> 14) & {26'h3ffffff, first_out[u + 4][13:0] != 14'd0};
    assign remainder_next[u][0] = 25'($signed(block_q[element][15:0]) - removed_real);
    assign remainder_next[u][1] = 25'($signed(block_q[element][31:16]) - removed_imag);
  end

  always_comb begin
    remainder_magnitude = out_group_q == 2'd0 ? '0 : magnitude_q;
    for (int u = 0; u < 4; u++) begin
      for (int part = 0; part < 2; part++) begin
        remainder_magnitude[23:0] = remainder_magnitude[23:0]
                                    | (remainder_next[u][part][23:0] ^ {24{remainder_next[u][part][24]}});
      end
    end
  end

  // Squared norm
  logic [34:0] energy_group;
  logic [5:0]  energy_length;
  logic [4:0]  half_shift_next;

  always_comb begin
    energy_group = '0;
    for (int u = 0; u < UNITS; u++) begin
      energy_group = energy_group + 35'(first_out[u][31:0]);
    end
  end

  always_comb begin
    energy_length = '0;
    for (int i = 0; i < 36; i++) begin
      if (energy_q[i]) begin
        energy_length = 6'(i + 1);
      end
    end
  end

  // A zero norm comes only from a zero vector, which scales to zero with any gain
  assign half_shift_next = energy_length == 6'd0 ? 5'd17 : 5'((6'd36 - energy_length) >> 1);

  // Reciprocal square root operand in [2^14, 2^16)
  logic [36:0] level_rounded;
  logic [16:0] level_next;

  assign level_rounded = {1'b0, energy_shifted_q} + 37'h80000;
  assign level_next = level_rounded[36:20] & {16'hffff, level_rounded[19:0] != 20'd0};

  // Newton step
  logic [17:0] newton_product;

  assign newton_product = first_out[0][33:16] & {17'h1ffff, first_out[0][15:0] != 16'd0};
  assign newton_factor = 17'(18'd49152 - newton_product);

  // The clamp of the Newton result at 65535 never acts (largest result 32756), so it is left out
  assign gain_next = first_out[0][30:15] & {15'h7fff, first_out[0][14:0] != 15'd0};

  // Scaled output
  logic [17:0]      scale_mask;
  logic [7:0][31:0] scale_value;

  always_comb begin
    for (int i = 0; i < 18; i++) begin
      scale_mask[i] = i < int'(scale_shift_q);
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_scale
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [33:0] product;
      logic signed [15:0] shifted;

      // The result has a norm of 2^14 within 0.01 %, so no element reaches the 16-bit limit
      assign product = part == 0 ? first_out[u][33:0] : second_out[u][33:0];
      assign shifted = 16'(product >>> scale_shift_q);
      assign scale_value[u][16 * part +: 16] = shifted & {15'h7fff, (product[17:0] & scale_mask) != 18'd0};
    end
  end

  // Results to the vector store
  assign norm_write_valid = out_valid_q && out_phase_q == PHASE_SCALE;
  assign norm_write_slot = job_slot_q;
  assign norm_write_eigen = job_last_q;
  assign norm_write_half = out_group_q[0];
  assign norm_write_value = scale_value;
  assign norm_restart_valid = norm_write_valid && out_group_q[0] && job_last_q && !job_run_q;
  assign norm_restart_slot = job_slot_q;

  // Control
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      pending_q <= 1'b0;
      pending_slot_q <= 1'b0;
      pending_run_q <= 1'b0;
      pending_last_q <= 1'b0;
      pending_user_q <= '0;
      job_slot_q <= 1'b0;
      job_run_q <= 1'b0;
      job_last_q <= 1'b0;
      job_user_q <= '0;
      finish_q <= 1'b0;
      exponent_go_q <= 1'b0;
      exponent_source_q <= 1'b0;
      shift_go_q <= 1'b0;
      shift_source_q <= 1'b0;
      round_go_q <= 1'b0;
      round_source_q <= 1'b0;
      final_go_q <= 1'b0;
      energy_length_go_q <= 1'b0;
      energy_shift_go_q <= 1'b0;
      level_go_q <= 1'b0;
      table_go_q <= 1'b0;
      load_active_q <= 1'b0;
      load_phase_q <= PHASE_PROJECT;
      load_group_q <= '0;
      operand_valid_q <= 1'b0;
      operand_phase_q <= PHASE_PROJECT;
      operand_group_q <= '0;
      stage1_valid_q <= 1'b0;
      stage1_phase_q <= PHASE_PROJECT;
      stage1_group_q <= '0;
      stage2_valid_q <= 1'b0;
      stage2_phase_q <= PHASE_PROJECT;
      stage2_group_q <= '0;
      out_valid_q <= 1'b0;
      out_phase_q <= PHASE_PROJECT;
      out_group_q <= '0;
    end else begin
      // Accept a pass, or hold it while another is in work
      if (start) begin
        busy_q <= 1'b1;
        job_slot_q <= request_slot;
        job_run_q <= request_run;
        job_last_q <= request_last;
        job_user_q <= request_user;
      end else if (norm_done) begin
        busy_q <= 1'b0;
      end
      if (start && pending_q) begin
        pending_q <= 1'b0;
      end
      if (pass_done && (busy_q || pending_q)) begin
        pending_q <= 1'b1;
        pending_slot_q <= pass_slot;
        pending_run_q <= pass_run;
        pending_last_q <= pass_last;
        pending_user_q <= pass_user;
      end

      // Block shift of y, then of the residual
      exponent_go_q <= start || (out_valid_q && out_phase_q == PHASE_REMOVE && out_group_q == 2'd3);
      exponent_source_q <= !start;
      shift_go_q <= exponent_go_q;
      shift_source_q <= exponent_source_q;
      round_go_q <= shift_go_q;
      round_source_q <= shift_source_q;

      // Projection complete
      final_go_q <= out_valid_q && out_phase_q == PHASE_PROJECT && out_group_q == 2'd3;

      // Norm to reciprocal square root operand
      energy_length_go_q <= out_valid_q && out_phase_q == PHASE_ENERGY && out_group_q == 2'd1;
      energy_shift_go_q <= energy_length_go_q;
      level_go_q <= energy_shift_go_q;
      table_go_q <= level_go_q;

      // Operand groups after the first
      if (load) begin
        load_active_q <= load_group != load_last_group;
        load_phase_q <= load_phase;
        load_group_q <= load_group + 2'd1;
      end

      // Multiply unit tags
      operand_valid_q <= load;
      operand_phase_q <= load_phase;
      operand_group_q <= load_group;
      stage1_valid_q <= operand_valid_q;
      stage1_phase_q <= operand_phase_q;
      stage1_group_q <= operand_group_q;
      stage2_valid_q <= stage1_valid_q;
      stage2_phase_q <= stage1_phase_q;
      stage2_group_q <= stage1_group_q;
      out_valid_q <= stage2_valid_q;
      out_phase_q <= stage2_phase_q;
      out_group_q <= stage2_group_q;

      // Result written, wait for the weight transmitter on a last pass
      if (norm_write_valid && out_group_q[0]) begin
        finish_q <= 1'b1;
      end else if (norm_done) begin
        finish_q <= 1'b0;
      end
    end
  end

  // Data path
  always_ff @(posedge gated_clk) begin
    if (start) begin
      magnitude_q <= request_magnitude;
    end else if (out_valid_q && out_phase_q == PHASE_REMOVE) begin
      magnitude_q <= remainder_magnitude;
    end

    if (exponent_go_q) begin
      shift_amount_q <= shift_amount_next;
    end

    if (shift_go_q) begin
      shifted_q <= shifted_next;
      guard_q <= guard_next;
      sticky_q <= sticky_next;
    end

    if (round_go_q) begin
      block_q <= block_next;
    end

    if (out_valid_q && out_phase_q == PHASE_PROJECT) begin
      sum_real_q <= project_sum_real;
      sum_imag_q <= project_sum_imag;
    end

    if (final_go_q) begin
      project_real_q <= project_real_next;
      project_imag_q <= project_imag_next;
    end

    if (out_valid_q && out_phase_q == PHASE_REMOVE) begin
      for (int u = 0; u < 4; u++) begin
        remainder_q[{out_group_q, 2'(u), 1'b0}] <= remainder_next[u][0];
        remainder_q[{out_group_q, 2'(u), 1'b1}] <= remainder_next[u][1];
      end
    end

    if (out_valid_q && out_phase_q == PHASE_ENERGY) begin
      if (out_group_q == 2'd0) begin
        energy_half_q <= energy_group;
      end else begin
        energy_q <= 36'(energy_half_q) + 36'(energy_group);
      end
    end

    if (energy_length_go_q) begin
      half_shift_q <= half_shift_next;
      scale_shift_q <= 5'd18 - half_shift_next;
    end

    if (energy_shift_go_q) begin
      energy_shifted_q <= energy_q << {half_shift_q, 1'b0};
    end

    if (level_go_q) begin
      level_q <= level_next[16] ? 16'hffff : level_next[15:0];
    end

    if (table_go_q) begin
      seed_q <= table_seed;
    end

    if (out_valid_q && out_phase_q == PHASE_NEWTON) begin
      gain_q <= gain_next;
    end
  end

  // Design checks
  always_ff @(posedge gated_clk) begin
    if (!reset) begin
      assert (!(pass_done && busy_q && pending_q));
      assert (!(load_active_q && (round_go_q || final_go_q || table_go_q
                                  || (out_valid_q && (out_phase_q == PHASE_SEED || out_phase_q == PHASE_NEWTON)))));
    end
  end

endmodule
