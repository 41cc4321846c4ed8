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

    // Finish the carry-save sum and add the low nibble
    logic [1:0]  real_nibble;
    logic [1:0]  imag_nibble;
    logic [57:0] real_upper_rows;
    logic [57:0] imag_upper_rows;

    always_ff @(posedge clk) begin
      {real_upper_rows, real_nibble} <= settle_low(late_tree(real_rows));
      {imag_upper_rows, imag_nibble} <= settle_low(late_tree(imag_rows));
    end

    // Add the middle bits and find the rounding
    logic [35:0] real_high;
    logic [35:0] imag_high;

    always_ff @(posedge clk) begin
      real_high <= settle_middle(real_upper_rows, real_nibble);
      imag_high <= settle_middle(imag_upper_rows, imag_nibble);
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

  // Keep bits 32 to 4 of both rows, the carry out of the low nibble and whether the nibble is nonzero
  function automatic logic [59:0] settle_low(input logic [1:0][32:0] rows);
    logic [4:0] low;
    low = {1'b0, rows[0][3:0]} + {1'b0, rows[1][3:0]};
    settle_low = {rows[1][32:4], rows[0][32:4], low[4], |low[3:0]};
  endfunction

  // Add bits 16 to 4, keeping bits 16 and 15, the carry into bit 17 and the rounding at bit 15
  function automatic logic [35:0] settle_middle(input logic [57:0] rows, input logic [1:0] low);
    logic [28:0] sum_row;
    logic [28:0] carry_row;
    logic [13:0] middle;
    logic        sticky;
    logic        up;
    {carry_row, sum_row} = rows;
    middle = {1'b0, sum_row[12:0]} + {1'b0, carry_row[12:0]} + {13'd0, low[1]};
    sticky = low[0] | (|middle[9:0]);
    up = middle[10] & (sticky | middle[11]);
    settle_middle = {carry_row[28:13], sum_row[28:13], middle[13], middle[12:11], up};
  endfunction

  // Round at bit 15 and add bits 32 to 17 in two halves, the upper one for both carries
  function automatic logic [15:0] round_saturate(input logic [35:0] high);
    logic [15:0]      sum_row;
    logic [15:0]      carry_row;
    logic [2:0]       rounded_low;
    logic [1:0]       carry_in;
    logic [1:0][15:0] upper;
    logic [8:0]       lower_half;
    logic [7:0]       upper_half;
    logic [7:0]       upper_half_carry;
    logic [17:0]      rounded;
    {carry_row, sum_row} = high[35:4];
    rounded_low = {1'b0, high[2:1]} + {2'b00, high[0]};
    carry_in = {1'b0, high[3]} + {1'b0, rounded_low[2]};
    upper[0] = sum_row ^ carry_row ^ {14'd0, carry_in};
    upper[1] = ((sum_row & carry_row) | (sum_row & {14'd0, carry_in}) | (carry_row & {14'd0, carry_in})) << 1;
    lower_half = {1'b0, upper[0][7:0]} + {1'b0, upper[1][7:0]};
    upper_half = upper[0][15:8] + upper[1][15:8];
    upper_half_carry = upper[0][15:8] + upper[1][15:8] + 8'd1;
    rounded = {lower_half[8] ? upper_half_carry : upper_half, lower_half[7:0], rounded_low[1:0]};
    if (rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111) begin
      round_saturate = rounded[15:0];
    end else begin
      round_saturate = rounded[17] ? 16'h8000 : 16'h7fff;
    end
  endfunction

endmodule
