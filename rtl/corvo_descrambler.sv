// Sounding descrambler

module corvo_descrambler (
  input  logic               clk,
  input  logic               reset,
  input  logic               in_write,
  input  logic               in_seal,
  input  logic               in_discard,
  input  logic               in_half,
  input  logic [2:0]         in_tags,
  input  logic [7:0]         in_address,
  input  logic [63:0]        in_data,
  input  logic [1:0][15:0]   coefficient_real,
  input  logic [1:0][15:0]   coefficient_imag,
  output logic               out_write,
  output logic               out_seal,
  output logic               out_discard,
  output logic               out_half,
  output logic [2:0]         out_tags,
  output logic [7:0]         out_address,
  output logic [63:0]        out_data
);

  localparam int LATENCY = 4;

  // Delay the markers with the data
  logic [LATENCY-1:0] write_delay;
  logic [LATENCY-1:0] seal_delay;
  logic [LATENCY-1:0] discard_delay;
  logic               half_delay [LATENCY];
  logic [2:0]         tags_delay [LATENCY];
  logic [7:0]         address_delay [LATENCY];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_delay <= '0;
      seal_delay <= '0;
      discard_delay <= '0;
    end else begin
      write_delay <= {write_delay[LATENCY-2:0], in_write};
      seal_delay <= {seal_delay[LATENCY-2:0], in_seal};
      discard_delay <= {discard_delay[LATENCY-2:0], in_discard};
    end
  end

  always_ff @(posedge clk) begin
    half_delay[0] <= in_half;
    tags_delay[0] <= in_tags;
    address_delay[0] <= in_address;
    for (int stage = 1; stage < LATENCY; stage++) begin
      half_delay[stage] <= half_delay[stage-1];
      tags_delay[stage] <= tags_delay[stage-1];
      address_delay[stage] <= address_delay[stage-1];
    end
  end

  assign out_write = write_delay[LATENCY-1];
  assign out_seal = seal_delay[LATENCY-1];
  assign out_discard = discard_delay[LATENCY-1];
  assign out_half = half_delay[LATENCY-1];
  assign out_tags = tags_delay[LATENCY-1];
  assign out_address = address_delay[LATENCY-1];

  // Multiply both samples of the beat
  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    logic [15:0] sample_real;
    logic [15:0] sample_imag;
    logic [15:0] factor_real;
    logic [15:0] factor_imag;

    assign sample_real = in_data[32*sample +: 16];
    assign sample_imag = in_data[32*sample+16 +: 16];
    assign factor_real = coefficient_real[sample];
    assign factor_imag = coefficient_imag[sample];

    // Reduce the partial products of each part to eight rows
    // The real part takes the imaginary product as the product of the inverted sample plus the
    // factor, so that no row needs a negation.
    logic [7:0][32:0] real_rows;
    logic [7:0][32:0] imag_rows;

    always_ff @(posedge clk) begin
      real_rows <= early_tree(part_rows(sample_real, factor_real, ~sample_imag, factor_imag, 1'b1));
      imag_rows <= early_tree(part_rows(sample_real, factor_imag, sample_imag, factor_real, 1'b0));
    end

    // Finish the carry-save sum
    logic [1:0][32:0] real_pair;
    logic [1:0][32:0] imag_pair;

    always_ff @(posedge clk) begin
      real_pair <= late_tree(real_rows);
      imag_pair <= late_tree(imag_rows);
    end

    // Add the low bits and find the rounding
    logic [34:0] real_high;
    logic [34:0] imag_high;

    always_ff @(posedge clk) begin
      real_high <= settle_low(real_pair);
      imag_high <= settle_low(imag_pair);
    end

    // Round, add the high bits and saturate
    always_ff @(posedge clk) begin
      out_data[32*sample +: 16] <= round_saturate(real_high);
      out_data[32*sample+16 +: 16] <= round_saturate(imag_high);
    end
  end

  // Rows of one signed 16 x 16 product
  // Each row holds its partial product with the sign bit inverted, and part_rows adds the constant
  // that restores the sign extension. The last row takes the inverted value, and part_rows adds the
  // missing one.
  function automatic logic [15:0][32:0] product_rows(input logic [15:0] value, input logic [15:0] factor);
    logic [15:0] partial;
    for (int row = 0; row < 16; row++) begin
      partial = factor[row] ? ((row == 15) ? ~value : value) : 16'd0;
      product_rows[row] = 33'({~partial[15], partial[14:0]}) << row;
    end
  endfunction

  // Rows of first value by first factor plus second value by second factor
  function automatic logic [34:0][32:0] part_rows(input logic [15:0] first_value, input logic [15:0] first_factor,
                                                  input logic [15:0] second_value, input logic [15:0] second_factor,
                                                  input logic subtract);
    logic [32:0] offset;
    part_rows[15:0] = product_rows(first_value, first_factor);
    part_rows[31:16] = product_rows(second_value, second_factor);
    part_rows[32] = subtract ? 33'({~second_factor[15], second_factor[14:0]}) : 33'd0;
    part_rows[33] = (33'(first_factor[15]) + 33'(second_factor[15])) << 15;
    offset = subtract ? -(33'd1 << 15) : 33'd0;
    for (int row = 0; row < 16; row++) begin
      offset = offset - (33'd2 << (15 + row));
    end
    part_rows[34] = offset;
  endfunction

  function automatic logic [1:0][32:0] carry_save(input logic [32:0] first, input logic [32:0] second,
                                                   input logic [32:0] third);
    carry_save[0] = first ^ second ^ third;
    carry_save[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Four carry-save levels, 35 rows to 8
  function automatic logic [7:0][32:0] early_tree(input logic [34:0][32:0] rows);
    logic [23:0][32:0] level_1;
    logic [15:0][32:0] level_2;
    logic [10:0][32:0] level_3;
    for (int group = 0; group < 11; group++) begin
      {level_1[2*group+1], level_1[2*group]} = carry_save(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    level_1[22] = rows[33];
    level_1[23] = rows[34];
    for (int group = 0; group < 8; group++) begin
      {level_2[2*group+1], level_2[2*group]} = carry_save(level_1[3*group], level_1[3*group+1], level_1[3*group+2]);
    end
    for (int group = 0; group < 5; group++) begin
      {level_3[2*group+1], level_3[2*group]} = carry_save(level_2[3*group], level_2[3*group+1], level_2[3*group+2]);
    end
    level_3[10] = level_2[15];
    for (int group = 0; group < 3; group++) begin
      {early_tree[2*group+1], early_tree[2*group]} = carry_save(level_3[3*group], level_3[3*group+1], level_3[3*group+2]);
    end
    early_tree[6] = level_3[9];
    early_tree[7] = level_3[10];
  endfunction

  // Four carry-save levels, 8 rows to a sum and a carry row
  function automatic logic [1:0][32:0] late_tree(input logic [7:0][32:0] rows);
    logic [5:0][32:0] level_5;
    logic [3:0][32:0] level_6;
    logic [2:0][32:0] level_7;
    {level_5[1], level_5[0]} = carry_save(rows[0], rows[1], rows[2]);
    {level_5[3], level_5[2]} = carry_save(rows[3], rows[4], rows[5]);
    level_5[5:4] = rows[7:6];
    {level_6[1], level_6[0]} = carry_save(level_5[0], level_5[1], level_5[2]);
    {level_6[3], level_6[2]} = carry_save(level_5[3], level_5[4], level_5[5]);
    {level_7[1], level_7[0]} = carry_save(level_6[0], level_6[1], level_6[2]);
    level_7[2] = level_6[3];
    late_tree = carry_save(level_7[0], level_7[1], level_7[2]);
  endfunction

  // Add bits 16 to 0, keeping bits 16 and 15 and the rounding at bit 15
  // The carry into bit 17 joins the high rows, whose carry row then leaves its lowest bit free for
  // the carry of the rounding.
  function automatic logic [34:0] settle_low(input logic [1:0][32:0] rows);
    logic [32:0] low;
    logic        up;
    logic [1:0][15:0] high;
    low = fast_add({15'd0, rows[0][16:0]}, {15'd0, rows[1][16:0]}, 1'b0);
    up = low[14] & ((|low[13:0]) | low[15]);
    high[0] = rows[0][32:17] ^ rows[1][32:17] ^ {15'd0, low[17]};
    high[1] = ((rows[0][32:17] & rows[1][32:17]) | ({15'd0, low[17]} & (rows[0][32:17] | rows[1][32:17]))) << 1;
    settle_low = {high[1], high[0], low[16:15], up};
  endfunction

  // Parallel-prefix add of two 32-bit words and a carry
  // The sum is written as generate and propagate terms, because synthesis maps a plain add to a
  // ripple-carry chain that takes a whole cycle at 16 bits.
  function automatic logic [32:0] fast_add(input logic [31:0] first, input logic [31:0] second, input logic carry);
    logic [31:0] generate_term;
    logic [31:0] propagate_term;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    logic [32:0] carries;
    generate_term = first & second;
    propagate_term = first ^ second;
    group_generate = generate_term;
    group_propagate = propagate_term;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int bit_index = 31; bit_index >= span; bit_index--) begin
        group_generate[bit_index] = group_generate[bit_index] | (group_propagate[bit_index] & group_generate[bit_index-span]);
        group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index-span];
      end
    end
    carries[0] = carry;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      carries[bit_index+1] = group_generate[bit_index] | (group_propagate[bit_index] & carry);
    end
    fast_add = {carries[32], propagate_term ^ carries[31:0]};
  endfunction

  // Round at bit 15, add bits 32 to 17 and saturate
  function automatic logic [15:0] round_saturate(input logic [34:0] high);
    logic [15:0] sum_row;
    logic [15:0] carry_row;
    logic [2:0]  rounded_low;
    logic [32:0] high_sum;
    logic [17:0] rounded;
    {carry_row, sum_row} = high[34:3];
    rounded_low = {1'b0, high[2:1]} + {2'b00, high[0]};
    high_sum = fast_add({16'd0, sum_row}, {16'd0, carry_row[15:1], rounded_low[2]}, 1'b0);
    rounded = {high_sum[15:0], rounded_low[1:0]};
    if (rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111) begin
      round_saturate = rounded[15:0];
    end else begin
      round_saturate = rounded[17] ? 16'h8000 : 16'h7fff;
    end
  endfunction

endmodule
