// Normalizer multiply unit

module corvo_dot_unit (
  input  logic               clk,

  input  logic signed [22:0] first_a,
  input  logic signed [16:0] first_b,
  input  logic signed [22:0] second_a,
  input  logic signed [16:0] second_b,

  input  logic               pair,
  input  logic signed [40:0] addend,

  output logic signed [40:0] first_out,
  output logic signed [40:0] second_out
);

  logic signed [22:0] operand_a [2];
  logic signed [16:0] operand_b [2];

  logic        [19:0] low_low_q [2];
  logic signed [21:0] low_high_q [2];
  logic signed [19:0] high_low_q [2];
  logic signed [19:0] high_high_q [2];

  logic signed [31:0] gated_low_low;
  logic signed [31:0] gated_low_high;
  logic signed [29:0] gated_high_low;
  logic signed [29:0] gated_high_high;

  logic signed [31:0] low_sum_q;
  logic signed [29:0] high_sum_q;
  logic signed [31:0] second_low_q;
  logic signed [29:0] second_high_q;

  assign operand_a[0] = first_a;
  assign operand_a[1] = second_a;
  assign operand_b[0] = first_b;
  assign operand_b[1] = second_b;

  // Stage 1: four short products per operand pair
  for (genvar p = 0; p < 2; p++) begin : g_product
    logic        [11:0] a_low;
    logic signed [10:0] a_high;
    logic        [7:0]  b_low;
    logic signed [8:0]  b_high;

    assign a_low = operand_a[p][11:0];
    assign a_high = operand_a[p][22:12];
    assign b_low = operand_b[p][7:0];
    assign b_high = operand_b[p][16:8];

    always_ff @(posedge clk) begin
      low_low_q[p] <= a_low * b_low;
      low_high_q[p] <= $signed({1'b0, a_low}) * b_high;
      high_low_q[p] <= a_high * $signed({1'b0, b_low});
      high_high_q[p] <= a_high * b_high;
    end
  end

  // Stage 2: halves of each product, or of their sum
  assign gated_low_low = pair ? 32'sd0 : $signed({12'd0, low_low_q[1]});
  assign gated_low_high = pair ? 32'sd0 : 32'(low_high_q[1]) <<< 8;
  assign gated_high_low = pair ? 30'sd0 : 30'(high_low_q[1]);
  assign gated_high_high = pair ? 30'sd0 : 30'(high_high_q[1]) <<< 8;

  always_ff @(posedge clk) begin
    low_sum_q <= 32'($signed({1'b0, low_low_q[0]})) + (32'(low_high_q[0]) <<< 8) + gated_low_low + gated_low_high;
    high_sum_q <= 30'(high_low_q[0]) + (30'(high_high_q[0]) <<< 8) + gated_high_low + gated_high_high;
    second_low_q <= 32'($signed({1'b0, low_low_q[1]})) + (32'(low_high_q[1]) <<< 8);
    second_high_q <= 30'(high_low_q[1]) + (30'(high_high_q[1]) <<< 8);
  end

  // Stage 3: join the halves and add the rounding constant
  always_ff @(posedge clk) begin
    first_out <= 41'(low_sum_q) + (41'(high_sum_q) <<< 12) + addend;
    second_out <= 41'(second_low_q) + (41'(second_high_q) <<< 12) + addend;
  end

endmodule
