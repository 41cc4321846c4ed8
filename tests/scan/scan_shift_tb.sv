// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;

  // Chain lengths from the layout's chain file
  `include "scan_chains.svh"

  localparam int PERIOD = 10;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [63:0] sounding_tdata = '0;
  logic        sounding_tvalid = 1'b0;
  logic        sounding_tready;
  logic        sounding_tlast = 1'b0;
  logic [1:0]  sounding_tuser = '0;
  logic [63:0] weight_tdata;
  logic        weight_tvalid;
  logic        weight_tready = 1'b0;
  logic        weight_tlast;
  logic [6:0]  weight_tuser;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        ring_out_ready;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  corvo_bfw dut (.*);

  // Both clocks shift together, as the tester runs them at 10 ns
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  int longest;
  int cycles;
  int mismatches [CHAINS];
  int checked [CHAINS];
  bit pattern [CHAINS][];

  initial begin
    int seed;
    int failed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    foreach (LENGTH[chain]) longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    cycles = 2 * longest + 32;
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles, seed %0d", CHAINS, longest, cycles, seed);

    // Draw a random pattern for each chain
    void'($urandom(seed));
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      foreach (pattern[chain][bit_index]) pattern[chain][bit_index] = $urandom_range(0, 1);
      mismatches[chain] = 0;
      checked[chain] = 0;
    end

    // Shift: drive each bit ahead of its edge, and read the chain end after the edge
    // Every flop gives QN, so a bit leaves a chain of odd length inverted.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      foreach (pattern[chain]) scan_in[chain] = pattern[chain][cycle];
      @(posedge clk);
      #1;
      foreach (pattern[chain]) begin
        int first;
        logic expected;
        first = cycle - LENGTH[chain] + 1;
        if (first < 0) continue;
        expected = pattern[chain][first] ^ (LENGTH[chain] % 2);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 3)
            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          mismatches[chain]++;
        end
      end
    end

    // Report each chain
    failed = 0;
    foreach (pattern[chain]) begin
      $display("scan_shift: chain %0d, %0d flops, %0d bits checked, %0d wrong: %s", chain, LENGTH[chain],
               checked[chain], mismatches[chain], mismatches[chain] ? "FAIL" : "pass");
      if (mismatches[chain] || !checked[chain]) failed++;
    end
    if (failed) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
