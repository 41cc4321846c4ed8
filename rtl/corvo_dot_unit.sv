// Normalizer multiply unit

module corvo_dot_unit (
  input  logic             clk,

  input  logic [19:0]      shared_a,
  input  logic [15:0]      shared_b,
  input  logic [1:0][18:0] operand_a,
  input  logic [1:0][16:0] operand_b,

  input  logic [1:0][35:0] addend,

  output logic [1:0][35:0] pair_sum
);

  // Stage 1: each product as two partial products, split at bit 8 of b
  logic signed [27:0] shared_low_q;
  logic signed [27:0] shared_high_q;
  logic signed [26:0] low_q [2];
  logic signed [27:0] high_q [2];

  always_ff @(posedge clk) begin
    shared_low_q <= $signed(shared_a) * $signed({1'b0, shared_b[7:0]});
    shared_high_q <= 28'($signed(shared_a) * $signed(shared_b[15:8]));
  end

  for (genvar p = 0; p < 2; p++) begin : g_product
    logic signed [18:0] a;
    logic signed [8:0]  b_low;
    logic signed [8:0]  b_high;

    assign a = $signed(operand_a[p]);
    assign b_low = $signed({1'b0, operand_b[p][7:0]});
    assign b_high = $signed(operand_b[p][16:8]);

    always_ff @(posedge clk) begin
      low_q[p] <= 27'(a * b_low);
      high_q[p] <= a * b_high;
    end
  end

  // Stage 2: the shared product, the own product of each sum and its addend
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      pair_sum[p] <= 36'(shared_low_q) + (36'(shared_high_q) <<< 8) + 36'(low_q[p]) + (36'(high_q[p]) <<< 8)
                     + $signed(addend[p]);
    end
  end

endmodule
