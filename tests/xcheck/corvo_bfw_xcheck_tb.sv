// Unknown-state check after reset
`timescale 1ns/1ps
module corvo_bfw_xcheck_tb;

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

  int errors;
  int checked;

  // Check the control outputs on every edge once out of reset
  task automatic check_outputs(input string phase);
    if ($isunknown(sounding_tready)) begin
      errors++;
      $display("ERROR %s at time %0t: sounding_tready is unknown", phase, $time);
    end
    if ($isunknown(weight_tvalid)) begin
      errors++;
      $display("ERROR %s at time %0t: weight_tvalid is unknown", phase, $time);
    end
    if (weight_tvalid === 1'b1 && $isunknown({weight_tlast, weight_tuser})) begin
      errors++;
      $display("ERROR %s at time %0t: weight_tlast or weight_tuser is unknown", phase, $time);
    end
    if ($isunknown(ring_out_valid)) begin
      errors++;
      $display("ERROR %s at time %0t: ring_out_valid is unknown", phase, $time);
    end
    if ($isunknown(ring_out_ready)) begin
      errors++;
      $display("ERROR %s at time %0t: ring_out_ready is unknown", phase, $time);
    end
    if ($isunknown(scan_out)) begin
      errors++;
      $display("ERROR %s at time %0t: scan_out is unknown", phase, $time);
    end
    checked++;
  endtask

  initial begin
    errors = 0;
    checked = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    sounding_tdata = '0;
    sounding_tvalid = 1'b0;
    sounding_tlast = 1'b0;
    sounding_tuser = '0;
    weight_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("xcheck: resets asserted, every register starts unknown");

    // Hold both resets over several ring clock periods
    #60;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("xcheck: resets released at time %0t", $time);

    // Let the reset synchronizers release
    repeat (40) @(posedge ring_clk);
    $display("xcheck: checking control outputs for 2000 core cycles");
    repeat (2000) begin
      @(negedge clk);
      check_outputs("after reset");
    end

    $display("xcheck: %0d samples, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
