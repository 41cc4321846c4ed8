// Reset behind closed clock gates
`timescale 1ns/1ps
module corvo_bfw_gate_reset_tb;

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

  // Spoil the registers behind each gate and close the gates
  // The enables themselves (busy, pending, running) stay low, so nothing but the reset
  // term of each enable can open a gate.
  task automatic spoil();
    dut.u_normalizer.u_clock_gate.u_icg.enable_latched = 1'b0;
    dut.u_normalizer.count_q = 6'd7;
    dut.u_normalizer.control_q = '1;
    dut.u_normalizer.unit_q = '1;
    dut.u_normalizer.job_last_q = 1'b1;
    dut.u_normalizer.vector_slot_q = 1'b1;
    dut.u_front.u_idft.u_clock_gate.u_icg.enable_latched = 1'b0;
    dut.u_front.u_idft.fetch_valid = 1'b1;
    dut.u_front.u_idft.word_valid = 1'b1;
    dut.u_front.u_idft.partial_valid = 1'b1;
    dut.u_front.u_idft.operand_last = 1'b1;
    dut.u_front.u_idft.pass_complete = 1'b1;
    dut.u_front.u_idft.read_pair = 3'd5;
  endtask

  // Compare one register with its reset value
  task automatic expect_value(input string name, input logic [63:0] value, input logic [63:0] reset_value);
    if (value !== reset_value) begin
      errors++;
      $display("ERROR %s is %0h after reset, not %0h", name, value, reset_value);
    end else begin
      $display("gate_reset: %s reset", name);
    end
  endtask

  task automatic check_reset(input string phase);
    $display("gate_reset: checking after %s", phase);
    expect_value("normalizer count", 64'(dut.u_normalizer.count_q), '0);
    expect_value("normalizer control", 64'(dut.u_normalizer.control_q), '0);
    expect_value("normalizer unit control", 64'(dut.u_normalizer.unit_q), '0);
    expect_value("normalizer job last", 64'(dut.u_normalizer.job_last_q), '0);
    expect_value("normalizer vector slot", 64'(dut.u_normalizer.vector_slot_q), '0);
    expect_value("IDFT fetch valid", 64'(dut.u_front.u_idft.fetch_valid), '0);
    expect_value("IDFT word valid", 64'(dut.u_front.u_idft.word_valid), '0);
    expect_value("IDFT partial valid", 64'(dut.u_front.u_idft.partial_valid), '0);
    expect_value("IDFT operand last", 64'(dut.u_front.u_idft.operand_last), '0);
    expect_value("IDFT pass complete", 64'(dut.u_front.u_idft.pass_complete), '0);
    expect_value("IDFT read pair", 64'(dut.u_front.u_idft.read_pair), '0);
  endtask

  initial begin
    errors = 0;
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
    $display("gate_reset: power-up with spoiled registers and closed gates");
    spoil();
    #60;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    check_reset("power-up");

    // Reset the idle core with the gates closed
    @(negedge clk);
    spoil();
    repeat (5) @(posedge clk);
    $display("gate_reset: core reset with spoiled registers and closed gates");
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    check_reset("core reset");

    $display("gate_reset: %0d errors", errors);
    if (errors == 0) begin
      $display("GATE RESET PASS");
    end else begin
      $display("GATE RESET FAIL");
    end
    $finish;
  end

endmodule
