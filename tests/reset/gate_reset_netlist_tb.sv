// Register values after reset
`timescale 1ns/1ps
module gate_reset_netlist_tb;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic [63:0] sounding_tdata;
  logic        sounding_tvalid;
  logic        sounding_tready;
  logic        sounding_tlast;
  logic [1:0]  sounding_tuser;
  logic [63:0] weight_tdata;
  logic        weight_tvalid;
  logic        weight_tready;
  logic        weight_tlast;
  logic [6:0]  weight_tuser;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        ring_out_ready;
  logic        scan_en;
  logic        test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  corvo_bfw dut (.*);

  // Clocks
  initial clk = 1'b0;
  always #0.5 clk = ~clk;
  initial ring_clk = 1'b0;
  always #5.03 ring_clk = ~ring_clk;

  int dump;

  // Gate list and register list, written for each run
  `include "gate_reset_close.svh"
  `include "gate_reset_dump.svh"

  initial begin
    string path;
    if (!$value$plusargs("dump=%s", path)) $fatal(1, "gate_reset_netlist: no +dump=FILE given");
    dump = $fopen(path, "w");
    if (dump == 0) $fatal(1, "gate_reset_netlist: cannot write %s", path);

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    sounding_tdata = '0;
    sounding_tvalid = 1'b0;
    sounding_tlast = 1'b0;
    sounding_tuser = '0;
    weight_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Power up with the gates closed
    // Values are also written while the reset is held, because some registers that the reset
    // clears load unreset data again right after it.
    $display("gate_reset_netlist: power-up with %0d clock gates closed", GATES);
    close_gates();
    repeat (60) @(negedge clk);
    dump_registers("power_up_reset");
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(negedge clk);
    dump_registers("after_power_up");
    $display("gate_reset_netlist: %0d values written in and after the power-up reset", REGISTERS);

    // Reset the idle core with the gates closed
    repeat (5) @(negedge clk);
    $display("gate_reset_netlist: core reset with the clock gates closed");
    close_gates();
    rst_n = 1'b0;
    repeat (30) @(negedge clk);
    dump_registers("core_reset");
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    dump_registers("after_core_reset");
    $display("gate_reset_netlist: %0d values written in and after the core reset", REGISTERS);

    $fclose(dump);
    $display("gate_reset_netlist: done");
    $finish;
  end

endmodule
