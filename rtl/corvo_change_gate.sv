// Clock gate opened by a change

module corvo_change_gate #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] next_value,
  input  logic [WIDTH-1:0] value,
  output logic             gated_clk
);

  logic changed;

  // Open only on cycles where the bank takes a value that differs from the one it holds
  assign changed = |(next_value ^ value);

  corvo_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (changed),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Check that the gate stays shut while the bank holds its value
  always @(posedge clk) begin
    assert (!(changed === 1'b1 && next_value === value));
  end

endmodule
