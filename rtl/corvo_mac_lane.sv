// Complex multiply-accumulate lane
module corvo_mac_lane (
  input  logic                clk,

  input  logic [63:0]         entry,
  input  logic [511:0]        vector_h,
  input  logic [511:0]        vector_v,
  input  logic [3:0]          row,
  input  logic [3:0]          col,
  input  logic                conj,
  input  logic                accumulate,
  input  logic [4:0]          exponent,

  input  logic                sum_enable,
  input  logic                sum_first,

  output logic signed [15:0]  operand_real,
  output logic signed [15:0]  operand_imag,
  output logic [75:0]         result
);

  // sat(rne(value, shift), 16), with -32767 as the low bound when the
  // caller negates the result afterwards. The range is judged on the
  // shifted value so that only a 16-bit increment follows the shifter.
  function automatic logic signed [15:0] round_entry(input logic signed [31:0] value,
                                                     input logic [4:0] shift,
                                                     input logic symmetric);
    logic [31:0]        below;
    logic               guard;
    logic               sticky;
    logic signed [31:0] shifted;
    logic               up;
    logic               above_range;
    logic               below_range;

    below = (32'd1 << shift) - 32'd1;
    guard = |(value & (below ^ (below >> 1)));
    sticky = |(value & (below >> 1));
    shifted = value >>> shift;
    up = guard && (sticky || shifted[0]);
    above_range = !shifted[31] && shifted[30:15] != '0;
    below_range = shifted[31] && shifted[30:15] != '1;
    if (above_range) begin
      return 16'sd32767;
    end
    if (below_range) begin
      return symmetric ? -16'sd32767 : -16'sd32768;
    end
    if (shifted[15:0] == 16'h7FFF && up) begin
      return 16'sd32767;
    end
    if (symmetric && shifted[15:0] == 16'h8000 && !up) begin
      return -16'sd32767;
    end
    return shifted[15:0] + 16'(up);
  endfunction

  // rne(value, 6)
  function automatic logic signed [33:0] round_product(input logic signed [33:0] value);
    logic signed [27:0] shifted;

    shifted = value[33:6];
    return 34'(shifted) + 34'(value[5] && (value[4:0] != '0 || shifted[0]));
  endfunction

  // sat(old + sum, 32)
  function automatic logic signed [37:0] add_entry(input logic signed [31:0] old,
                                                  input logic signed [33:0] sum);
    logic signed [34:0] total;

    total = 35'(old) + 35'(sum);
    if (total > 35'sh0_7FFF_FFFF) begin
      return 38'sh0_7FFF_FFFF;
    end
    if (total < -35'sh0_8000_0000) begin
      return -38'sh0_8000_0000;
    end
    return 38'(total);
  endfunction

  // register operands at stage 4
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;
  logic [63:0]        old_4;
  logic               subtract_y;
  logic               negate_z;
  logic               negate_w;
  logic               accumulate_4;

  always_ff @(posedge clk) begin
    if (accumulate) begin
      a_real <= vector_h[32 * row +: 16];
      a_imag <= vector_h[32 * row + 16 +: 16];
      b_real <= vector_h[32 * col +: 16];
      b_imag <= vector_h[32 * col + 16 +: 16];
    end else begin
      a_real <= round_entry(entry[31:0], exponent, 1'b0);
      a_imag <= round_entry(entry[63:32], exponent, conj);
      b_real <= vector_v[32 * col +: 16];
      b_imag <= vector_v[32 * col + 16 +: 16];
    end
    old_4 <= entry;
    accumulate_4 <= accumulate;

    // choose signs for h[row] conj(h[col]), conj(entry) v or entry v
    subtract_y <= !accumulate && !conj;
    negate_z <= accumulate;
    negate_w <= !accumulate && conj;
  end

  assign operand_real = a_real;
  assign operand_imag = a_imag;

  // multiply by the signed high and unsigned low byte of b
  logic signed [7:0]  b_real_high;
  logic signed [8:0]  b_real_low;
  logic signed [7:0]  b_imag_high;
  logic signed [8:0]  b_imag_low;
  logic signed [23:0] x_high;
  logic signed [23:0] x_low;
  logic signed [23:0] y_high;
  logic signed [23:0] y_low;
  logic signed [23:0] z_high;
  logic signed [23:0] z_low;
  logic signed [23:0] w_high;
  logic signed [23:0] w_low;
  logic [63:0]        old_5;
  logic               subtract_y_5;
  logic               negate_z_5;
  logic               negate_w_5;
  logic               accumulate_5;

  assign b_real_high = b_real[15:8];
  assign b_real_low = {1'b0, b_real[7:0]};
  assign b_imag_high = b_imag[15:8];
  assign b_imag_low = {1'b0, b_imag[7:0]};

  always_ff @(posedge clk) begin
    x_high <= a_real * b_real_high;
    x_low <= a_real * b_real_low;
    y_high <= a_imag * b_imag_high;
    y_low <= a_imag * b_imag_low;
    z_high <= a_real * b_imag_high;
    z_low <= a_real * b_imag_low;
    w_high <= a_imag * b_real_high;
    w_low <= a_imag * b_real_low;
    old_5 <= old_4;
    subtract_y_5 <= subtract_y;
    negate_z_5 <= negate_z;
    negate_w_5 <= negate_w;
    accumulate_5 <= accumulate_4;
  end

  // add partial products, negating by inverted bits plus two
  logic signed [33:0] x_term_high;
  logic signed [33:0] x_term_low;
  logic signed [33:0] y_term_high;
  logic signed [33:0] y_term_low;
  logic signed [33:0] z_term_high;
  logic signed [33:0] z_term_low;
  logic signed [33:0] w_term_high;
  logic signed [33:0] w_term_low;
  logic signed [33:0] product_real;
  logic signed [33:0] product_imag;
  logic [63:0]        old_6;
  logic               accumulate_6;

  assign x_term_high = 34'(x_high) <<< 8;
  assign x_term_low = 34'(x_low);
  assign y_term_high = (34'(y_high) <<< 8) ^ {34{subtract_y_5}};
  assign y_term_low = 34'(y_low) ^ {34{subtract_y_5}};
  assign z_term_high = (34'(z_high) <<< 8) ^ {34{negate_z_5}};
  assign z_term_low = 34'(z_low) ^ {34{negate_z_5}};
  assign w_term_high = (34'(w_high) <<< 8) ^ {34{negate_w_5}};
  assign w_term_low = 34'(w_low) ^ {34{negate_w_5}};

  always_ff @(posedge clk) begin
    product_real <= x_term_high + x_term_low + y_term_high + y_term_low
                    + {32'd0, subtract_y_5, 1'b0};
    product_imag <= z_term_high + z_term_low + w_term_high + w_term_low
                    + {32'd0, negate_z_5, 1'b0} + {32'd0, negate_w_5, 1'b0};
    old_6 <= old_5;
    accumulate_6 <= accumulate_5;
  end

  // round covariance products, keep pass products exact
  logic signed [33:0] sum_real;
  logic signed [33:0] sum_imag;
  logic [63:0]        old_7;
  logic               accumulate_7;

  always_ff @(posedge clk) begin
    if (accumulate_6) begin
      sum_real <= round_product(product_real);
      sum_imag <= round_product(product_imag);
    end else begin
      sum_real <= product_real;
      sum_imag <= product_imag;
    end
    old_7 <= old_6;
    accumulate_7 <= accumulate_6;
  end

  // form the new entry or partial sum
  logic signed [37:0] total_real;
  logic signed [37:0] total_imag;

  always_ff @(posedge clk) begin
    if (sum_enable) begin
      if (accumulate_7) begin
        total_real <= sum_first ? 38'(sum_real) : add_entry(old_7[31:0], sum_real);
        total_imag <= sum_first ? 38'(sum_imag) : add_entry(old_7[63:32], sum_imag);
      end else begin
        total_real <= sum_first ? 38'(sum_real) : total_real + 38'(sum_real);
        total_imag <= sum_first ? 38'(sum_imag) : total_imag + 38'(sum_imag);
      end
    end
  end

  assign result = {total_imag, total_real};

endmodule
