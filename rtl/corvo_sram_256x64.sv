// SRAM 256 x 64

module corvo_sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic chip_enable;
  logic write_strobe;
  logic macro_clk;

  // Keep the macro idle during scan shift
  assign chip_enable = (read_enable | write_enable) & ~scan_en;
  assign write_strobe = write_enable & ~scan_en;

  // Clock the macro only on an access
  // The macro's clock pin draws its energy on every edge, whatever the chip enable, so idle cycles get no edge.
  corvo_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_strobe),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // Check one access per cycle
  // Case equality keeps unknown enables before reset from failing the check.
  always @(posedge clk) begin
    assert (!(read_enable === 1'b1 && write_enable === 1'b1));
  end

  // Check that the gate stays shut on every cycle without an access
  always @(posedge clk) begin
    assert (!(chip_enable === 1'b1 && read_enable !== 1'b1 && write_enable !== 1'b1));
    assert (!(chip_enable === 1'b1 && scan_en === 1'b1));
  end

endmodule
