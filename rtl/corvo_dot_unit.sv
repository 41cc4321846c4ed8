// Normalizer multiply unit

module corvo_dot_unit #(
  parameter int FIRST_B_BITS = 16
) (
  input  logic             clk,

  input  logic [3:0][18:0] operand_a,
  input  logic [3:0][16:0] operand_b,

  input  logic [1:0][35:0] addend,

  output logic [1:0][35:0] pair_sum
);

  // Stage 1: each product as two partial products, split at bit 8 of b
  logic signed [26:0] low_q [4];
  logic signed [27:0] high_q [4];

  for (genvar m = 0; m < 4; m++) begin : g_product
    localparam int HIGH_BITS = (m == 0 ? FIRST_B_BITS : 16) - 8;

    logic signed [18:0]          a;
    logic signed [8:0]           b_low;
    logic signed [HIGH_BITS-1:0] b_high;

    assign a = $signed(operand_a[m]);
    assign b_low = $signed({1'b0, operand_b[m][7:0]});
    assign b_high = $signed(operand_b[m][8 +: HIGH_BITS]);

    always_ff @(posedge clk) begin
      low_q[m] <= 27'(a * b_low);
      high_q[m] <= 28'(a * b_high);
    end
  end

  // Stage 2: products in pairs with an addend
  // A step that needs single products loads zero into the odd operands.
  logic signed [35:0] low_sum [4];
  logic signed [35:0] high_sum [4];

  for (genvar m = 0; m < 4; m++) begin : g_term
    assign low_sum[m] = 36'(low_q[m]);
    assign high_sum[m] = 36'(high_q[m]) <<< 8;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      pair_sum[p] <= low_sum[2 * p] + high_sum[2 * p] + low_sum[2 * p + 1] + high_sum[2 * p + 1] + $signed(addend[p]);
    end
  end

endmodule
