// Single-bit synchronizer

module corvo_sync_bit (
  input  logic clk,
  input  logic reset,
  input  logic in,
  output logic out
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  // Sample the far toggle
  // The third stage delays a toggle past the reset that causes it. The far end clears
  // its toggle one edge after its own reset asserts, while this end's copy of that reset
  // takes up to three edges here, so with two stages the cleared toggle could arrive first
  // and look like a transfer.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
      stage3_q <= 1'b0;
    end else begin
      stage1_q <= in;
      stage2_q <= stage1_q;
      stage3_q <= stage2_q;
    end
  end

  assign out = stage3_q;

endmodule
