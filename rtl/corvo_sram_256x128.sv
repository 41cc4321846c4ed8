// SRAM 256 x 128

module corvo_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic chip_enable;
  logic write_strobe;

  // Keep the macro idle during scan shift
  assign chip_enable = (read_enable | write_enable) & ~scan_en;
  assign write_strobe = write_enable & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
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

endmodule
