// Single-bit synchronizer

module corvo_sync_bit (
  input  logic clk,
  input  logic reset,
  input  logic in,
  output logic out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= in;
      stage2_q <= stage1_q;
    end
  end

  assign out = stage2_q;

endmodule
