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

    // Reduce the partial products of each part to six rows
    // The real part takes the imaginary product as the product of the inverted sample plus the
    // factor, so that no row needs a negation.
    logic [5:0][32:0] real_rows;
    logic [5:0][32:0] imag_rows;

    always_ff @(posedge clk) begin
      real_rows <= early_tree(part_rows(sample_real, factor_real, ~sample_imag, factor_imag, 1'b1));
      imag_rows <= early_tree(part_rows(sample_real, factor_imag, sample_imag, factor_real, 1'b0));
    end

    // Finish the carry-save sum and add the low byte
    logic [1:0]  real_byte;
    logic [1:0]  imag_byte;
    logic [49:0] real_upper_rows;
    logic [49:0] imag_upper_rows;

    always_ff @(posedge clk) begin
      {real_upper_rows, real_byte} <= settle_low(late_tree(real_rows));
      {imag_upper_rows, imag_byte} <= settle_low(late_tree(imag_rows));
    end

    // Add the middle bits and round
    logic [33:0] real_high;
    logic [33:0] imag_high;

    always_ff @(posedge clk) begin
      real_high <= settle_middle(real_upper_rows, real_byte);
      imag_high <= settle_middle(imag_upper_rows, imag_byte);
    end

    // Add the high bits and saturate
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

  // Five carry-save levels, 35 rows to 6
  function automatic logic [5:0][32:0] early_tree(input logic [34:0][32:0] rows);
    logic [23:0][32:0] level_1;
    logic [15:0][32:0] level_2;
    logic [10:0][32:0] level_3;
    logic [7:0][32:0]  level_4;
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
      {level_4[2*group+1], level_4[2*group]} = carry_save(level_3[3*group], level_3[3*group+1], level_3[3*group+2]);
    end
    level_4[6] = level_3[9];
    level_4[7] = level_3[10];
    for (int group = 0; group < 2; group++) begin
      {early_tree[2*group+1], early_tree[2*group]} = carry_save(level_4[3*group], level_4[3*group+1], level_4[3*group+2]);
    end
    early_tree[4] = level_4[6];
    early_tree[5] = level_4[7];
  endfunction

  // Three carry-save levels, 6 rows to a sum and a carry row
  function automatic logic [1:0][32:0] late_tree(input logic [5:0][32:0] rows);
    logic [3:0][32:0] level_6;
    logic [2:0][32:0] level_7;
    {level_6[1], level_6[0]} = carry_save(rows[0], rows[1], rows[2]);
    {level_6[3], level_6[2]} = carry_save(rows[3], rows[4], rows[5]);
    {level_7[1], level_7[0]} = carry_save(level_6[0], level_6[1], level_6[2]);
    level_7[2] = level_6[3];
    late_tree = carry_save(level_7[0], level_7[1], level_7[2]);
  endfunction

  // Keep bits 32 to 8 of both rows, the carry out of the low byte and whether the byte is nonzero
  function automatic logic [51:0] settle_low(input logic [1:0][32:0] rows);
    logic [8:0] low;
    low = {1'b0, rows[0][7:0]} + {1'b0, rows[1][7:0]};
    settle_low = {rows[1][32:8], rows[0][32:8], low[8], |low[7:0]};
  endfunction

  // Add bits 16 to 8, round at bit 15 and leave bits 32 to 17 in carry-save form
  function automatic logic [33:0] settle_middle(input logic [49:0] rows, input logic [1:0] low);
    logic [24:0] sum_row;
    logic [24:0] carry_row;
    logic [9:0]  middle;
    logic        sticky;
    logic        up;
    logic [2:0]  rounded_low;
    logic [15:0] carry_in;
    logic [1:0][15:0] high;
    {carry_row, sum_row} = rows;
    middle = {1'b0, sum_row[8:0]} + {1'b0, carry_row[8:0]} + {9'd0, low[1]};
    sticky = low[0] | (|middle[5:0]);
    up = middle[6] & (sticky | middle[7]);
    rounded_low = {1'b0, middle[8:7]} + {2'b00, up};
    carry_in = {15'd0, middle[9]} + {15'd0, rounded_low[2]};
    high[0] = sum_row[24:9] ^ carry_row[24:9] ^ carry_in;
    high[1] = ((sum_row[24:9] & carry_row[24:9]) | (sum_row[24:9] & carry_in) | (carry_row[24:9] & carry_in)) << 1;
    settle_middle = {high[1], high[0], rounded_low[1:0]};
  endfunction

  function automatic logic [15:0] round_saturate(input logic [33:0] high);
    logic signed [17:0] rounded;
    rounded = {high[33:18] + high[17:2], high[1:0]};
    if (rounded > 18'sd32767) begin
      round_saturate = 16'h7fff;
    end else if (rounded < -18'sd32768) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = rounded[15:0];
    end
  endfunction

endmodule
