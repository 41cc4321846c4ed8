// Eigen normalizer

module corvo_normalizer (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                eigen_active,

  input  logic                pass_done,
  input  logic                pass_slot,
  input  logic                pass_run,
  input  logic                pass_last,
  input  logic [3:0]          pass_user,
  input  logic                pass_single_update,
  output logic                norm_done,
  output logic                norm_slot,

  input  logic [1215:0]       y_vector,
  input  logic [36:0]         y_magnitude,
  output logic                y_taken,
  input  logic [1:0][511:0]   v_vector,
  input  logic [1:0][511:0]   eigen_vector,
  output logic [3:0]          norm_write_mask,
  output logic [1:0]          norm_write_quad,
  output logic                norm_write_slot,
  output logic                norm_write_eigen,
  output logic [127:0]        norm_write_value,

  output logic                wtx_valid,
  input  logic                wtx_ready,
  output logic [511:0]        wtx_vector,
  output logic [3:0]          wtx_user,
  output logic                wtx_subband,
  output logic                wtx_index,
  output logic                wtx_invalid,
  input  logic                wtx_empty,

  output logic                eigen_busy,
  output logic                weight_fifo_full
);

  // Job schedule in cycles after the start
  // Operands loaded in cycle c give their sums in c + 2, and the results are taken in c + 3. Each unit
  // takes one element a cycle, so a step loads element pair k in its first cycle + k. The first run has
  // no projection or removal and jumps from the last capture to the squares, with a residual exponent
  // of zero.
  localparam int SHIFT = 1;
  localparam int CAPTURE = SHIFT + 1;
  localparam int REMOVE = CAPTURE + 11;
  localparam int ENERGY = REMOVE + 11;
  localparam int NORM_SUM = ENERGY + 10;
  localparam int SEED = NORM_SUM + 2;
  localparam int NEWTON = SEED + 3;
  localparam int SCALE = NEWTON + 3;
  localparam int FINISH = SCALE + 11;

  localparam logic [5:0] CAPTURE_LAST = 6'(CAPTURE + 7);

  typedef struct packed {
    logic [7:0]      shift_row;
    logic [7:0]      u_group;
    logic [1:0][3:0] read_quad;
    logic            read_half;
    logic            project_load;
    logic [7:0]      residual_group;
    logic            residual_length;
    logic            norm_sum;
    logic            seed;
    logic            newton;
    logic            scale_first;
    logic            write_y16;
    logic            write_residual;
    logic            write_rounded;
    logic            write_result;
    logic [3:0]      write_mask;
    logic [1:0]      write_quad;
  } control_t;

  typedef struct packed {
    logic project;
    logic remove;
    logic energy;
    logic scale;
    logic accumulate;
    logic add_y;
    logic round13;
    logic round14;
    logic round15;
    logic round17;
  } unit_control_t;

  function automatic logic in_range(input logic [5:0] count, input int first, input int last);
    return int'(count) >= first && int'(count) <= last;
  endfunction

  function automatic control_t decode(input logic [5:0] count, input logic run, input logic slot);
    control_t value;
    int       first;

    value = '0;
    for (int g = 0; g < 8; g++) begin
      value.shift_row[g] = int'(count) == SHIFT + g;
      value.residual_group[g] = int'(count) == REMOVE + 3 + g;
      value.u_group[g] = (run && int'(count) == CAPTURE + g) || int'(count) == REMOVE + g;
    end

    // One read port on v: y16 for the removal sums, the residual for the squares, then the
    // rounded residual for the scaling, one element pair a cycle
    for (int q = 0; q < 4; q++) begin
      value.read_quad[slot][q] = in_range(count, REMOVE + 2 + 2 * q, REMOVE + 3 + 2 * q)
                                 || in_range(count, ENERGY + 2 * q, ENERGY + 1 + 2 * q)
                                 || in_range(count, SCALE + 2 * q, SCALE + 1 + 2 * q);
    end
    value.read_half = (in_range(count, REMOVE + 2, REMOVE + 9) && (int'(count) - REMOVE - 2) % 2 == 1)
                      || (in_range(count, ENERGY, ENERGY + 7) && (int'(count) - ENERGY) % 2 == 1)
                      || (in_range(count, SCALE, SCALE + 7) && (int'(count) - SCALE) % 2 == 1);
    value.project_load = int'(count) == REMOVE - 1;
    value.residual_length = int'(count) == REMOVE + 10;
    value.norm_sum = int'(count) == NORM_SUM;
    value.seed = int'(count) == SEED;
    value.newton = int'(count) == NEWTON;
    value.scale_first = int'(count) == SCALE;

    // Writes to v of the job's slot in pairs: y16, the residual, the rounded residual and the result
    value.write_y16 = in_range(count, CAPTURE, CAPTURE + 7);
    value.write_residual = in_range(count, REMOVE + 3, REMOVE + 10);
    value.write_rounded = in_range(count, ENERGY, ENERGY + 7);
    value.write_result = in_range(count, SCALE + 3, SCALE + 10);
    if (value.write_y16 || value.write_residual || value.write_rounded || value.write_result) begin
      first = value.write_y16 ? CAPTURE : value.write_residual ? REMOVE + 3 : value.write_rounded ? ENERGY : SCALE + 3;
      value.write_mask = (int'(count) - first) % 2 == 0 ? 4'b0011 : 4'b1100;
      value.write_quad = 2'((int'(count) - first) / 2);
    end
    return value;
  endfunction

  function automatic unit_control_t decode_unit(input logic [5:0] count, input logic run, input int unit);
    unit_control_t value;

    value.project = run && in_range(count, CAPTURE, CAPTURE + 7);
    value.remove = in_range(count, REMOVE, REMOVE + 7);
    value.energy = in_range(count, ENERGY, ENERGY + 7);
    value.scale = in_range(count, SCALE, SCALE + 7);

    // Sums, two cycles after the loads
    value.accumulate = (run && in_range(count, CAPTURE + 3, CAPTURE + 9)) || in_range(count, ENERGY + 3, ENERGY + 9);
    value.add_y = in_range(count, REMOVE + 2, REMOVE + 9);
    value.round13 = unit == 0 && run && int'(count) == CAPTURE + 2;
    value.round14 = int'(count) == NEWTON + 2;
    value.round15 = int'(count) == SEED + 2;
    value.round17 = in_range(count, SCALE + 2, SCALE + 9);
    return value;
  endfunction

  function automatic logic [5:0] bit_length(input logic [36:0] value);
    logic [5:0] length;

    length = '0;
    for (int i = 0; i < 37; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  // Job state
  logic       busy_q;
  logic       pending_q;
  logic       pending_slot_q;
  logic       pending_run_q;
  logic       pending_last_q;
  logic [3:0] pending_user_q;
  logic       pending_unresolved_q;
  logic       job_slot_q;
  logic       job_run_q;
  logic       job_last_q;
  logic [3:0] job_user_q;
  logic       job_unresolved_q;
  logic [5:0] count_q;
  logic       vector_slot_q;

  control_t           control_q;
  unit_control_t [1:0] unit_q;

  // Clock gate
  // The clock also runs while a pass is in work or waiting, so the last pass of the eigen phase
  // finishes after eigen_active falls, and on the pass_done edge that starts a job.
  logic gated_clk;
  logic clock_enable;

  assign clock_enable = eigen_active || busy_q || pending_q || pass_done || reset;

  corvo_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Check that the gate is shut while no eigen pass is active and no job runs or waits
  always @(posedge clk) begin
    assert (!(clock_enable === 1'b1 && reset === 1'b0 && eigen_active === 1'b0 && busy_q === 1'b0
              && pending_q === 1'b0 && pass_done === 1'b0));
  end

  // Requests
  logic       start;
  logic       request_slot;
  logic       request_run;
  logic       request_last;
  logic [3:0] request_user;
  logic       request_unresolved;

  assign start = !busy_q && (pending_q || pass_done);
  assign request_slot = pending_q ? pending_slot_q : pass_slot;
  assign request_run = pending_q ? pending_run_q : pass_run;
  assign request_last = pending_q ? pending_last_q : pass_last;
  assign request_user = pending_q ? pending_user_q : pass_user;

  // Mark the last pass of a second run of a single-update matrix, which has rank one
  assign request_unresolved = pending_q ? pending_unresolved_q : pass_run && pass_last && pass_single_update;

  // Handshakes
  assign norm_done = busy_q && count_q == 6'(FINISH) && (!job_last_q || wtx_ready);
  assign norm_slot = job_slot_q;
  assign wtx_valid = busy_q && count_q == 6'(FINISH) && job_last_q;
  assign wtx_vector = eigen_vector[vector_slot_q];
  assign wtx_user = job_user_q;
  assign wtx_subband = job_slot_q;
  assign wtx_index = job_run_q;
  assign eigen_busy = busy_q || pending_q || !wtx_empty;
  assign weight_fifo_full = !wtx_ready;
  assign y_taken = start;

  // Step counter
  logic [5:0] count_next;
  logic       run_next;
  logic       slot_next;

  always_comb begin
    count_next = count_q;
    if (start) begin
      count_next = 6'd1;
    end else if (norm_done) begin
      count_next = '0;
    end else if (busy_q && count_q != 6'(FINISH)) begin
      count_next = count_q == CAPTURE_LAST && !job_run_q ? 6'(ENERGY) : count_q + 6'd1;
    end
  end

  assign run_next = start ? request_run : job_run_q;
  assign slot_next = start ? request_slot : job_slot_q;

  // Block exponent of y
  logic [5:0] y_length;
  logic [4:0] y_shift_q;

  assign y_length = bit_length(y_magnitude);

  // Shift two rows a cycle
  logic [151:0]      row_pair;
  logic [36:0]       sticky_mask;
  logic [3:0][16:0]  shifted_q;
  logic [3:0]        sticky_q;

  always_comb begin
    row_pair = '0;
    for (int g = 0; g < 8; g++) begin
      row_pair = row_pair | ({152{control_q.shift_row[g]}} & y_vector[152 * g +: 152]);
    end
    for (int i = 0; i < 37; i++) begin
      sticky_mask[i] = i + 1 < int'(y_shift_q);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_shift
    logic signed [37:0] source;
    logic signed [38:0] source_guard;

    assign source = $signed(row_pair[38 * c +: 38]);
    assign source_guard = {source, 1'b0};

    always_ff @(posedge gated_clk) begin
      shifted_q[c] <= 17'(source_guard >>> y_shift_q);
      sticky_q[c] <= |(source[36:0] & sticky_mask);
    end
  end

  // Round to 16 bits, half to even
  // Only +2^15 can overflow, because the shift leaves at most 15 magnitude bits.
  logic [3:0][15:0] y16;

  for (genvar c = 0; c < 4; c++) begin : g_round
    logic [15:0] truncated;
    logic        increment;

    assign truncated = shifted_q[c][16:1];
    assign increment = shifted_q[c][0] && (sticky_q[c] || truncated[0]);
    assign y16[c] = truncated == 16'h7fff && increment ? 16'h7fff : truncated + 16'(increment);
  end

  // Working vector: y16, then the residual, then the rounded residual
  // It is kept in v of the job's slot, which the lanes do not read before norm_done. The residual
  // has 19 bits, so its top three bits are kept here.
  logic [3:0][31:0]       vector_quad;
  logic [15:0][1:0][2:0]  residual_top_q;
  logic [3:0][1:0][2:0]   residual_top;
  logic [1:0][31:0]       half_read;
  logic [1:0][1:0][18:0]  work_read;
  logic [1:0][1:0][18:0]  residual;
  logic [1:0][1:0][15:0]  residual16;
  logic [1:0][31:0]       scaled_value;

  always_comb begin
    vector_quad = '0;
    residual_top = '0;
    for (int slot = 0; slot < 2; slot++) begin
      for (int q = 0; q < 4; q++) begin
        vector_quad = vector_quad | ({128{control_q.read_quad[slot][q]}} & v_vector[slot][128 * q +: 128]);
        residual_top = residual_top | ({24{control_q.read_quad[slot][q]}} & residual_top_q[4 * q +: 4]);
      end
    end
    for (int j = 0; j < 2; j++) begin
      half_read[j] = vector_quad[2 * control_q.read_half + j];
      for (int p = 0; p < 2; p++) begin
        work_read[j][p][15:0] = half_read[j][16 * p +: 16];
        work_read[j][p][18:16] = job_run_q ? residual_top[2 * control_q.read_half + j][p] : {3{half_read[j][16 * p + 15]}};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < 16; e++) begin
      if (control_q.residual_group[e / 2]) begin
        residual_top_q[e][0] <= residual[e % 2][0][18:16];
        residual_top_q[e][1] <= residual[e % 2][1][18:16];
      end
    end
  end

  // Write data, lane l holding element l of the quad
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      norm_write_value[32 * l +: 32] = ({32{control_q.write_y16}} & {y16[2 * (l % 2) + 1], y16[2 * (l % 2)]})
                                       | ({32{control_q.write_residual}}
                                          & {residual[l % 2][1][15:0], residual[l % 2][0][15:0]})
                                       | ({32{control_q.write_rounded}} & {residual16[l % 2][1], residual16[l % 2][0]})
                                       | ({32{control_q.write_result}} & scaled_value[l % 2]);
    end
  end

  // First eigenvector, two elements a cycle
  logic [63:0] u_pair;

  always_comb begin
    u_pair = '0;
    for (int g = 0; g < 8; g++) begin
      u_pair = u_pair | ({64{control_q.u_group[g]}} & wtx_vector[64 * g +: 64]);
    end
  end

  // Multiply units
  // A unit has a shared product that enters both sums and one own product for each sum. The complex
  // products of the projection and the removal put (x.re + x.im) * u.re on the shared product, so they
  // need three multiplies instead of four.
  logic [1:0][19:0]      shared_a_q;
  logic [1:0][15:0]      shared_b_q;
  logic [1:0][1:0][18:0] a_q;
  logic [1:0][1:0][16:0] b_q;
  logic [1:0][1:0][35:0] addend;
  logic [1:0][1:0][35:0] pair_sum;

  for (genvar j = 0; j < 2; j++) begin : g_unit
    corvo_dot_unit u_dot (
      .clk       (gated_clk),
      .shared_a  (shared_a_q[j]),
      .shared_b  (shared_b_q[j]),
      .operand_a (a_q[j]),
      .operand_b (b_q[j]),
      .addend    (addend[j]),
      .pair_sum  (pair_sum[j])
    );
  end

  // Projection on the first eigenvector
  // Unit 0 starts both sums at 2^13, so the rounding of the projection needs no adder.
  logic [35:0]       project_real_sum;
  logic [35:0]       project_imag_sum;
  logic [1:0][18:0]  project_next;
  logic [1:0][18:0]  project_q;
  logic [19:0]       project_negated_sum;

  assign project_real_sum = pair_sum[0][0] + pair_sum[1][0];
  assign project_imag_sum = pair_sum[0][1] + pair_sum[1][1];
  assign project_next[0] = {project_real_sum[32:15], project_real_sum[14] && project_real_sum[13:0] != '0};
  assign project_next[1] = {project_imag_sum[32:15], project_imag_sum[14] && project_imag_sum[13:0] != '0};

  // The removal starts a cycle after the capture, so its shared operand comes from the register
  assign project_negated_sum = -($signed(20'($signed(project_q[0]))) + $signed(20'($signed(project_q[1]))));

  // Residual after the removal
  // The sum holds y16 * 2^14 minus the removed product, plus 2^13 when y16 is even and 2^13 - 1 when
  // it is odd. The rounding then moves by at most the last bit, which gives half to even. The sum takes
  // y16 straight from v, which keeps it until the residual overwrites it a cycle later.
  logic [1:0][1:0]       remove_odd_q;
  logic [17:0]           residual_magnitude;
  logic [2:0]            residual_high_q;
  logic [1:0]            residual_shift_q;

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 2; j++) begin
      for (int p = 0; p < 2; p++) begin
        remove_odd_q[j][p] <= half_read[j][16 * p];
      end
    end
  end

  always_comb begin
    residual_magnitude = '0;
    for (int j = 0; j < 2; j++) begin
      for (int p = 0; p < 2; p++) begin
        logic [35:0] sum;

        sum = pair_sum[j][p];
        residual[j][p][18:1] = sum[32:15];
        residual[j][p][0] = remove_odd_q[j][p] ? sum[14] || sum[13:0] == '1 : sum[14] && sum[13:0] != '0;
        residual_magnitude = residual_magnitude | (residual[j][p][17:0] ^ {18{residual[j][p][18]}});
      end
    end
  end

  // Block shift of the residual, folded into the energy operand loads
  for (genvar e = 0; e < 2; e++) begin : g_residual
    for (genvar p = 0; p < 2; p++) begin : g_part
      logic signed [19:0] source_guard;
      logic [16:0]        shifted;
      logic               sticky;
      logic               increment;

      assign source_guard = {work_read[e][p], 1'b0};
      assign shifted = 17'(source_guard >>> residual_shift_q);
      assign sticky = residual_shift_q == 2'd3 ? |work_read[e][p][1:0] : residual_shift_q == 2'd2 && work_read[e][p][0];
      assign increment = shifted[0] && (sticky || shifted[1]);
      assign residual16[e][p] = shifted[16:1] == 16'h7fff && increment ? 16'h7fff : shifted[16:1] + 16'(increment);
    end
  end

  // Squared norm and the reciprocal square root operand in [2^14, 2^16)
  localparam int SMALL_NORM_BITS = 18;

  logic [35:0] energy;
  logic [35:0] energy_q;
  logic        small_norm_q;
  logic [4:0]  half_shift_q;
  logic [5:0]  energy_length;
  logic [35:0] level;
  logic [16:0] level_rounded;
  logic [15:0] level_rounded_q;

  assign wtx_invalid = small_norm_q;

  assign energy = pair_sum[0][0] + pair_sum[0][1] + pair_sum[1][0] + pair_sum[1][1];
  assign energy_length = bit_length({1'b0, energy});
  assign level = energy_q << {half_shift_q, 1'b0};
  assign level_rounded = 17'(level[35:20]) + 17'(level[19] && (level[18:0] != '0 || level[20]));

  // Seed table and Newton step
  logic [14:0] table_seed;
  logic [15:0] table_square;
  logic [14:0] seed_q;
  logic [16:0] newton_product;
  logic [16:0] newton_factor;
  logic [15:0] gain_next;
  logic [15:0] gain_q;
  logic [15:0] gain;

  corvo_rsqrt_table u_table (
    .index       (level_rounded_q[15:10]),
    .seed        (table_seed),
    .seed_square (table_square)
  );

  assign newton_product = {pair_sum[0][0][32:17], pair_sum[0][0][16] && pair_sum[0][0][15:0] != '0};
  assign newton_factor = 17'd49152 - newton_product;

  // The clamp of the Newton result at 65535 never acts (largest result 32756), so it is left out
  assign gain_next = {pair_sum[0][0][30:16], pair_sum[0][0][15] && pair_sum[0][0][14:0] != '0};
  assign gain = control_q.scale_first ? gain_next : gain_q;

  // Operand loads
  for (genvar j = 0; j < 2; j++) begin : g_operand
    logic [19:0]      shared_a_next;
    logic [15:0]      shared_b_next;
    logic [1:0][18:0] a_next;
    logic [1:0][16:0] b_next;
    logic [1:0][18:0] scaled;
    logic [15:0]      ur;
    logic [15:0]      ui;
    logic [16:0]      u_sum;
    logic [16:0]      u_difference;
    logic [15:0]      yr;
    logic [15:0]      yi;
    logic [16:0]      y_sum;

    assign ur = u_pair[32 * j +: 16];
    assign ui = u_pair[32 * j + 16 +: 16];
    assign u_sum = 17'($signed(ur)) + 17'($signed(ui));
    assign u_difference = 17'($signed(ur)) - 17'($signed(ui));
    assign yr = y16[2 * j];
    assign yi = y16[2 * j + 1];
    assign y_sum = 17'($signed(yr)) + 17'($signed(yi));

    // Scale the rounded residual by 2^k, which keeps it below 2^18 since its square is at most the norm
    for (genvar p = 0; p < 2; p++) begin : g_scaled
      assign scaled[p] = 19'($signed(half_read[j][16 * p +: 16])) << half_shift_q;
    end

    always_comb begin
      // Projection y16 * conj(u)
      // The real part is (yr + yi) ur - yi (ur - ui), the imaginary part (yr + yi) ur - yr (ur + ui).
      shared_a_next = {20{unit_q[j].project}} & 20'($signed(y_sum));
      a_next[0] = {19{unit_q[j].project}} & -19'($signed(yi));
      a_next[1] = {19{unit_q[j].project}} & -19'($signed(yr));
      b_next[0] = {17{unit_q[j].project}} & u_difference;
      b_next[1] = {17{unit_q[j].project}} & u_sum;

      // Removal: the negated product, so that the sum can add y16
      // The real part is -(pr + pi) ur + pi (ur + ui), the imaginary part -(pr + pi) ur + pr (ur - ui).
      shared_a_next = shared_a_next | ({20{unit_q[j].remove}} & project_negated_sum);
      a_next[0] = a_next[0] | ({19{unit_q[j].remove}} & project_q[1]);
      a_next[1] = a_next[1] | ({19{unit_q[j].remove}} & project_q[0]);
      b_next[0] = b_next[0] | ({17{unit_q[j].remove}} & u_sum);
      b_next[1] = b_next[1] | ({17{unit_q[j].remove}} & u_difference);
      shared_b_next = {16{unit_q[j].project || unit_q[j].remove}} & ur;

      // Squares and scaling of one element, with the shared product at zero
      for (int p = 0; p < 2; p++) begin
        a_next[p] = a_next[p] | ({19{unit_q[j].energy}} & 19'($signed(residual16[j][p])));
        b_next[p] = b_next[p] | ({17{unit_q[j].energy}} & 17'($signed(residual16[j][p])));
        a_next[p] = a_next[p] | ({19{unit_q[j].scale}} & scaled[p]);
        b_next[p] = b_next[p] | ({17{unit_q[j].scale && !small_norm_q}} & 17'(gain));
      end

      // Seed and Newton step on the first own product of unit 0
      if (j == 0) begin
        a_next[0] = a_next[0] | ({19{control_q.seed}} & 19'(table_square));
        b_next[0] = b_next[0] | ({17{control_q.seed}} & 17'(level_rounded_q));
        a_next[0] = a_next[0] | ({19{control_q.newton}} & 19'(newton_factor));
        b_next[0] = b_next[0] | ({17{control_q.newton}} & 17'(seed_q));
      end
    end

    // Clock the operands only when they move
    // Between passes and on most cycles of a job the operands repeat, so their gate stays shut.
    logic operand_clock;

    corvo_change_gate #(
      .WIDTH (108)
    ) u_change_gate (
      .clk        (gated_clk),
      .scan_en    (scan_en),
      .next_value ({shared_a_next, shared_b_next, a_next, b_next}),
      .value      ({shared_a_q[j], shared_b_q[j], a_q[j], b_q[j]}),
      .gated_clk  (operand_clock)
    );

    always_ff @(posedge operand_clock) begin
      shared_a_q[j] <= shared_a_next;
      shared_b_q[j] <= shared_b_next;
      a_q[j] <= a_next;
      b_q[j] <= b_next;
    end

    // Addends: running sum, y16 for the removal, or a rounding constant
    for (genvar p = 0; p < 2; p++) begin : g_addend
      logic [15:0] y;

      assign y = half_read[j][16 * p +: 16];
      assign addend[j][p] = ({36{unit_q[j].accumulate}} & pair_sum[j][p])
                            | ({36{unit_q[j].add_y}} & {{6{y[15]}}, y, !y[0], {13{y[0]}}})
                            | 36'({unit_q[j].round17, 1'b0, unit_q[j].round15, unit_q[j].round14, unit_q[j].round13,
                                   13'd0});
    end
  end

  // Scaled output, rounded at bit 18
  // The result has a norm of 2^14 within 0.01 %, so no element reaches the 16-bit limit and no
  // saturation is needed.
  function automatic logic [15:0] scaled_result(input logic [35:0] sum);
    return {sum[33:19], sum[18] && sum[17:0] != '0};
  endfunction

  for (genvar j = 0; j < 2; j++) begin : g_result
    for (genvar p = 0; p < 2; p++) begin : g_part
      assign scaled_value[j][16 * p +: 16] = scaled_result(pair_sum[j][p]);
    end
  end

  assign norm_write_mask = control_q.write_mask;
  assign norm_write_quad = control_q.write_quad;
  assign norm_write_slot = job_slot_q;
  assign norm_write_eigen = control_q.write_result && job_last_q;

  // Control
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      pending_q <= 1'b0;
      pending_slot_q <= 1'b0;
      pending_run_q <= 1'b0;
      pending_last_q <= 1'b0;
      pending_user_q <= '0;
      pending_unresolved_q <= 1'b0;
      job_slot_q <= 1'b0;
      job_run_q <= 1'b0;
      job_last_q <= 1'b0;
      job_user_q <= '0;
      job_unresolved_q <= 1'b0;
      count_q <= '0;
      vector_slot_q <= 1'b0;
      control_q <= '0;
      unit_q <= '0;
    end else begin
      // Accept a pass, or hold it while another is in work
      if (start) begin
        busy_q <= 1'b1;
        job_slot_q <= request_slot;
        job_run_q <= request_run;
        job_last_q <= request_last;
        job_user_q <= request_user;
        job_unresolved_q <= request_unresolved;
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
        pending_unresolved_q <= pass_run && pass_last && pass_single_update;
      end

      // Decode the next step, with own register copies for each unit and for the kept vector select
      count_q <= count_next;
      vector_slot_q <= slot_next;
      control_q <= decode(count_next, run_next, slot_next);
      for (int j = 0; j < 2; j++) begin
        unit_q[j] <= decode_unit(count_next, run_next, j);
      end
    end
  end

  // Data path
  always_ff @(posedge gated_clk) begin
    if (start) begin
      y_shift_q <= y_length > 6'd15 ? 5'(y_length - 6'd15) : 5'd0;
    end

    if (control_q.project_load) begin
      project_q <= project_next;
    end

    // Keep only the magnitude bits from 2^15 up, since the shift is their length
    if (start) begin
      residual_high_q <= '0;
    end else if (|control_q.residual_group) begin
      residual_high_q <= residual_high_q | residual_magnitude[17:15];
    end

    // Take the shift with the last residual group, or zero in a first run
    if (start) begin
      residual_shift_q <= '0;
    end else if (control_q.residual_length) begin
      residual_shift_q <= 2'(bit_length({34'd0, residual_high_q | residual_magnitude[17:15]}));
    end

    if (control_q.norm_sum) begin
      energy_q <= energy;
    end

    // A zero norm gives the largest shift
    if (control_q.norm_sum) begin
      half_shift_q <= 5'((6'd36 - energy_length) >> 1);
    end

    // Flag the last pass of a run below 2^18 as rounding residue, which scales with a zero gain, and the
    // second run of a single-update matrix however large its residue has grown
    // Earlier passes keep a small residue, because the second run starts from the first run's start column
    // and its first residue can be small for a well separated second eigenvector.
    if (control_q.norm_sum) begin
      small_norm_q <= job_last_q && (job_unresolved_q || energy[35:SMALL_NORM_BITS] == '0);
    end

    level_rounded_q <= level_rounded[16] ? 16'hffff : level_rounded[15:0];

    if (control_q.seed) begin
      seed_q <= table_seed;
    end

    if (control_q.scale_first) begin
      gain_q <= gain_next;
    end
  end

  // Design checks
  always_ff @(posedge gated_clk) begin
    if (!reset) begin
      assert (!(pass_done && busy_q && pending_q));
      if (control_q.project_load) begin
        assert (project_real_sum[35:32] == {4{project_real_sum[32]}});
        assert (project_imag_sum[35:32] == {4{project_imag_sum[32]}});
      end
      if (|control_q.residual_group) begin
        for (int j = 0; j < 2; j++) begin
          for (int p = 0; p < 2; p++) begin
            assert (pair_sum[j][p][35:32] == {4{pair_sum[j][p][32]}});
          end
        end
      end
      if (control_q.scale_first) begin
        assert (pair_sum[0][0][35:31] == '0);
      end
      if (control_q.write_result) begin
        for (int j = 0; j < 2; j++) begin
          for (int p = 0; p < 2; p++) begin
            assert (pair_sum[j][p][35:33] == {3{pair_sum[j][p][33]}});
          end
        end
      end
    end
  end

endmodule
