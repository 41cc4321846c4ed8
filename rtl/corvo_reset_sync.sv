// Reset synchronizer

module corvo_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset,
  output logic released
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;
  logic stage4_q;

  // Clear at once, release after two edges
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Retime the level so that assertion is synchronous too
  // The clear reaches stage2_q at any time, so two plain flops sample it before the
  // synchronous-reset registers do. Otherwise registers on either side of an edge can
  // disagree for one cycle about whether reset has begun.
  always_ff @(posedge clk) begin
    stage3_q <= stage2_q;
    stage4_q <= stage3_q;
  end

  // Let scan drive the reset directly
  // The selection is one library cell with test_mode on the pin beside reset_n_in, so that
  // test_mode held low leaves the timer no arc from the reset pin through the bypass.
  AOI22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (reset_n_in),
    .B1 (~test_mode),
    .B2 (stage4_q),
    .Y  (reset)
  );

  // Give the synchronized state without the bypass
  assign released = stage4_q;

endmodule
