// Ring node and configuration link testbench

`timescale 1ns / 1ps

module ring_link_tb #(
  parameter realtime CORE_HALF_PERIOD = 0.5
);

  // Clocks with a slow phase drift between them, each able to stop low
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_clock_run = 1'b1;
  logic ring_clock_run = 1'b1;

  always #(CORE_HALF_PERIOD) clk = core_clock_run ? ~clk : 1'b0;

  initial begin
    #0.3;
    forever #5.004 ring_clk = ring_clock_run ? ~ring_clk : 1'b0;
  end

  // Resets
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic reset;
  logic ring_reset;
  logic ring_out_ready;

  corvo_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (reset),
    .released   ()
  );

  corvo_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .test_mode  (test_mode),
    .reset      (ring_reset),
    .released   (ring_out_ready)
  );

  // Shortest legal reset pulses, in picoseconds
  localparam int RING_PERIOD_PS = 10008;
  localparam int CORE_RESET_PS = int'(6000.0 * CORE_HALF_PERIOD) + 100;
  localparam int RING_RESET_PS = 3 * RING_PERIOD_PS + 100;

  // Edges of the far domain within which it may still act on a transfer
  // The far copy of a reset is asserted no later than the third edge of its domain, and
  // that end clears its toggles on the edge after, so a transfer in flight can still
  // start up to the third edge and complete up to the fourth.
  localparam int START_EDGES = 3;
  localparam int TAKE_EDGES = 4;

  localparam logic [15:0] NODE_ID = 16'hC0B2;

  // Devices under test
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'd0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        core_in_reset;
  logic        ring_in_reset;
  logic        config_request;
  logic [26:0] config_held;
  logic        config_acknowledge;
  logic        status_request;
  logic [15:0] status_held;
  logic        status_acknowledge;
  logic        copy_allowed = 1'b0;
  logic [15:0] status_word = 16'd0;
  logic [2:0]  cfg_prb_code;
  logic [1:0]  cfg_sym_code;
  logic [1:0]  cfg_comb;
  logic [7:0]  cfg_root;
  logic [11:0] cfg_users;
  logic        cfg_valid;
  logic        cfg_pending;
  logic        cfg_copied;

  corvo_ring_node u_node (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .test_mode          (test_mode),
    .core_reset         (reset),
    .ring_in_reset      (ring_in_reset),
    .core_in_reset      (core_in_reset),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .config_request     (config_request),
    .config_held        (config_held),
    .config_acknowledge (config_acknowledge),
    .status_request     (status_request),
    .status_held        (status_held),
    .status_acknowledge (status_acknowledge)
  );

  corvo_config_link u_link (
    .clk                (clk),
    .reset              (reset),
    .test_mode          (test_mode),
    .ring_reset         (ring_reset),
    .core_in_reset      (core_in_reset),
    .ring_in_reset      (ring_in_reset),
    .config_request     (config_request),
    .config_held        (config_held),
    .config_acknowledge (config_acknowledge),
    .status_request     (status_request),
    .status_held        (status_held),
    .status_acknowledge (status_acknowledge),
    .copy_allowed       (copy_allowed),
    .status_word        (status_word),
    .cfg_prb_code       (cfg_prb_code),
    .cfg_sym_code       (cfg_sym_code),
    .cfg_comb           (cfg_comb),
    .cfg_root           (cfg_root),
    .cfg_users          (cfg_users),
    .cfg_valid          (cfg_valid),
    .cfg_pending        (cfg_pending),
    .cfg_copied         (cfg_copied)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0.3f ns: ERROR %s", $realtime, message);
  endtask

  // Collect ring output words
  logic [15:0] out_words[$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      out_words.push_back(ring_out_data);
    end
  end

  // Score configuration transfers
  // A send is abandoned when a link reset follows it. Only the far end's first
  // TAKE_EDGES edges after that reset may still take it.
  int          send_count = 0;
  int          stale_send = 0;
  int          stale_edges = 0;
  int          copied_send = 0;
  int          copy_count = 0;
  logic [26:0] send_data;
  int          core_reset_edges = 0;
  int          ring_reset_edges = 0;

  // Count each domain's earlier edges in the other domain's reset
  always @(posedge ring_clk) begin
    core_reset_edges <= reset ? core_reset_edges + 1 : 0;
  end

  always @(posedge clk) begin
    ring_reset_edges <= ring_reset ? ring_reset_edges + 1 : 0;
  end

  always @(posedge ring_clk) begin
    if ((u_node.send_commit || u_node.send_resend) && !u_node.link_reset) begin
      if (core_reset_edges >= START_EDGES) begin
        fail("configuration sent while the core is in reset");
      end
      send_count++;
      send_data = u_node.send_commit ? {u_node.shadow_users, u_node.shadow_root, u_node.shadow_comb,
                                        u_node.shadow_symbols, u_node.shadow_prb} : config_held;
    end
  end

  always @(posedge u_node.link_reset) begin
    stale_send = send_count;
    stale_edges = 0;
  end

  always @(posedge clk) begin
    stale_edges++;
    if (u_link.copy) begin
      copy_count++;
      if (copied_send == send_count) begin
        fail("configuration copied twice or never sent");
      end else if (stale_send == send_count && stale_edges > TAKE_EDGES) begin
        fail("configuration copied from an abandoned transfer");
      end else if (config_held !== send_data) begin
        fail($sformatf("copied set %h differs from sent set %h", config_held, send_data));
      end
      if (ring_reset_edges >= TAKE_EDGES) begin
        fail("configuration copied while the ring is in reset");
      end
      copied_send = send_count;
    end
  end

  // Check the copied set and its pulse
  logic        copy_before = 1'b0;
  logic [26:0] copy_data;

  always @(posedge clk) begin
    if (reset === 1'b0 && cfg_copied !== copy_before) begin
      fail("cfg_copied does not follow the copy");
    end
    if (copy_before && !reset) begin
      if ({cfg_users, cfg_root, cfg_comb, cfg_sym_code, cfg_prb_code} !== copy_data || !cfg_valid) begin
        fail("active set differs from the copied set");
      end
    end
    copy_before = u_link.copy && !reset;
    copy_data = config_held;
  end

  // Keep every set that the core copies
  logic [26:0] copied_sets[$];

  always @(posedge clk) begin
    if (u_link.copy) begin
      copied_sets.push_back(config_held);
    end
  end

  // Count copies in status bits 15:12 as the core does, when asked to
  logic count_copies = 1'b0;

  always @(negedge clk) begin
    if (count_copies && cfg_copied && !reset) begin
      status_word[15:12] = status_word[15:12] + 4'd1;
    end
  end

  // Score status transfers
  int          status_sends = 0;
  int          status_stale = 0;
  int          status_stale_edges = 0;
  int          status_taken = 0;
  int          status_captures = 0;
  logic [15:0] status_data;

  always @(posedge clk) begin
    if (u_link.status_start && !u_link.link_reset) begin
      if (ring_reset_edges >= START_EDGES) begin
        fail("status sent while the ring is in reset");
      end
      status_sends++;
      status_data = status_word;
    end
  end

  always @(posedge u_link.link_reset) begin
    status_stale = status_sends;
    status_stale_edges = 0;
  end

  always @(posedge ring_clk) begin
    status_stale_edges++;
    if (u_node.status_capture) begin
      status_captures++;
      if (status_taken == status_sends) begin
        fail("status taken twice or never sent");
      end else if (status_stale == status_sends && status_stale_edges > TAKE_EDGES) begin
        fail("status taken from an abandoned transfer");
      end else if (status_held !== status_data) begin
        fail($sformatf("status %h taken, %h sent", status_held, status_data));
      end
      if (core_reset_edges >= TAKE_EDGES) begin
        fail("status taken while the core is in reset");
      end
      status_taken = status_sends;
    end
  end

  // Check that each end leaves reset only after the other end has cleared its toggles
  logic ring_end_cleared = 1'b1;
  logic core_end_cleared = 1'b1;

  always @(posedge reset) begin
    ring_end_cleared = u_node.link_reset;
  end

  always @(posedge u_node.link_reset) begin
    ring_end_cleared = 1'b1;
  end

  always @(negedge u_link.link_reset) begin
    if (!ring_end_cleared) begin
      fail("core end left reset before the ring end took the core reset");
    end
  end

  always @(posedge ring_reset) begin
    core_end_cleared = u_link.link_reset;
  end

  always @(posedge u_link.link_reset) begin
    core_end_cleared = 1'b1;
  end

  always @(negedge u_node.link_reset) begin
    if (!core_end_cleared) begin
      fail("ring end left reset before the core end took the ring reset");
    end
  end

  // Check that the node takes words exactly when it is out of reset
  always @(posedge ring_clk) begin
    if (ring_out_ready !== !ring_reset) begin
      fail($sformatf("ring_out_ready %b with the ring reset at %b", ring_out_ready, ring_reset));
    end
  end

  // Ring access helpers
  task automatic ring_packet(input logic [15:0] header, input logic [15:0] data, input int gap,
                             output logic [15:0] header_out, output logic [15:0] data_out);
    @(negedge ring_clk);
    out_words.delete();
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (gap) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (2) @(negedge ring_clk);
    if (out_words.size() != 2) begin
      fail($sformatf("%0d ring words out for one packet", out_words.size()));
      header_out = 16'hxxxx;
      data_out = 16'hxxxx;
    end else begin
      header_out = out_words[0];
      data_out = out_words[1];
    end
  endtask

  task automatic ring_access(input logic write, input logic [5:0] hops, input logic [7:0] address,
                             input logic [15:0] data, input int gap,
                             output logic [15:0] header_out, output logic [15:0] data_out);
    ring_packet({1'b0, write, hops, address}, data, gap, header_out, data_out);
  endtask

  // Send a packet that the node must forward unchanged
  task automatic expect_pass(input logic [15:0] header, input logic [15:0] data, input int gap);
    logic [15:0] header_out;
    logic [15:0] data_out;
    ring_packet(header, data, gap, header_out, data_out);
    if (header_out !== header || data_out !== data) begin
      fail($sformatf("packet %h %h out as %h %h", header, data, header_out, data_out));
    end
  endtask

  task automatic ring_broadcast(input logic [7:0] address, input logic [15:0] data, input int gap = 0);
    expect_pass({2'b11, 6'd63, address}, data, gap);
  endtask

  // Send words back to back and compare every word that comes out
  task automatic expect_stream(input logic [15:0] words[$], input logic [15:0] expected[$]);
    @(negedge ring_clk);
    out_words.delete();
    foreach (words[i]) begin
      ring_in_valid = 1'b1;
      ring_in_data = words[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    wait_ring(2);
    if (out_words.size() != expected.size()) begin
      fail($sformatf("%0d ring words out for %0d in", out_words.size(), words.size()));
    end else begin
      foreach (expected[i]) begin
        if (out_words[i] !== expected[i]) begin
          fail($sformatf("word %0d in %h out %h, expected %h", i, words[i], out_words[i], expected[i]));
        end
      end
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] header_out;
    logic [15:0] data_out;
    ring_access(1'b1, 6'd0, address, data, 0, header_out, data_out);
    if (header_out !== {2'b11, 6'd0, address} || data_out !== data) begin
      fail($sformatf("write %h: header %h data %h out", address, header_out, data_out));
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [15:0] header_out;
    ring_access(1'b0, 6'd0, address, 16'h5A5A, 0, header_out, value);
    if (header_out !== {2'b10, 6'd0, address}) begin
      fail($sformatf("read %h: header %h out", address, header_out));
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  // Configuration helpers
  typedef struct packed {
    logic [11:0] users;
    logic [7:0]  root;
    logic [1:0]  comb;
    logic [1:0]  symbols;
    logic [2:0]  prb;
  } config_set_t;

  task automatic write_shadow(input config_set_t set);
    ring_write(8'h01, {13'd0, set.prb});
    ring_write(8'h02, {14'd0, set.symbols});
    ring_write(8'h03, {14'd0, set.comb});
    ring_write(8'h04, {8'd0, set.root});
    ring_write(8'h05, {4'd0, set.users});
  endtask

  task automatic broadcast_shadow(input config_set_t set);
    ring_broadcast(8'h01, {13'd0, set.prb});
    ring_broadcast(8'h02, {14'd0, set.symbols});
    ring_broadcast(8'h03, {14'd0, set.comb});
    ring_broadcast(8'h04, {8'd0, set.root});
    ring_broadcast(8'h05, {4'd0, set.users});
  endtask

  task automatic expect_active(input config_set_t set);
    if (!cfg_valid || {cfg_users, cfg_root, cfg_comb, cfg_sym_code, cfg_prb_code} !== set) begin
      fail($sformatf("active set %h valid %b, expected %h", {cfg_users, cfg_root, cfg_comb, cfg_sym_code,
                     cfg_prb_code}, cfg_valid, set));
    end
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_copies(input int target, input int limit);
    int waited = 0;
    while (copy_count < target && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (copy_count != target) begin
      fail($sformatf("%0d copies, expected %0d", copy_count, target));
    end
  endtask

  task automatic change_status(input logic [15:0] value);
    @(negedge clk);
    status_word = value;
  endtask

  // Wait for both links to settle and check that they agree
  task automatic check_quiet(input config_set_t set);
    wait_ring(12);
    if (cfg_pending) begin
      fail("a set still waits after the link settled");
    end
    expect_active(set);
    expect_read(8'h06, 16'h0000);
    expect_read(8'h07, status_word);
  endtask

  // Pulse one reset for a given number of picoseconds
  task automatic wait_ps(input int delay);
    repeat (delay) #1ps;
  endtask

  task automatic pulse_core_reset(input int width);
    rst_n = 1'b0;
    wait_ps(width);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int width);
    ring_rst_n = 1'b0;
    wait_ps(width);
    ring_rst_n = 1'b1;
  endtask

  // Reset the core as a request leaves, and again as it is sent again
  event reset_twice_start;
  logic reset_twice_done = 1'b0;

  initial begin
    @(reset_twice_start);
    @(posedge config_request or negedge config_request);
    wait_ps(300);
    pulse_core_reset(CORE_RESET_PS);
    @(posedge config_request);
    wait_ps(300);
    pulse_core_reset(CORE_RESET_PS);
    status_word = 16'h0000;
    reset_twice_done = 1'b1;
  end

  config_set_t set_a;
  config_set_t set_b;
  config_set_t set_c;
  logic [15:0] header_out;
  logic [15:0] data_out;
  int          copies_before;
  int          captures_before;
  int          seed = 7;

  task automatic test_power_up();
    // Power up with both resets
    $display("start: both resets");
    #40.2;
    rst_n = 1'b1;
    #13.7;
    ring_rst_n = 1'b1;
    wait_ring(6);
    if (cfg_valid || cfg_pending || cfg_copied) begin
      fail("core configuration not clear after power-up");
    end
  endtask

  task automatic test_registers();
    // Identify the node
    $display("registers: id, shadow, unmapped");
    expect_read(8'h00, NODE_ID);
    expect_read(8'h06, 16'h0000);
    expect_read(8'h07, 16'h0000);

    // Write every shadow register with all ones
    ring_write(8'h01, 16'hFFFF);
    ring_write(8'h02, 16'hFFFF);
    ring_write(8'h03, 16'hFFFF);
    ring_write(8'h04, 16'hFFFF);
    ring_write(8'h05, 16'hFFFF);
    expect_read(8'h01, 16'h0007);
    expect_read(8'h02, 16'h0003);
    expect_read(8'h03, 16'h0003);
    expect_read(8'h04, 16'h00FF);
    expect_read(8'h05, 16'h0FFF);

    // Ignore writes to read-only and unmapped addresses
    ring_write(8'h00, 16'h1234);
    ring_write(8'h07, 16'h1234);
    ring_write(8'h08, 16'h1234);
    ring_write(8'hF1, 16'h1234);
    expect_read(8'h00, NODE_ID);
    expect_read(8'h07, 16'h0000);
    expect_read(8'h08, 16'h0000);
    expect_read(8'hF1, 16'h0000);
    if (cfg_pending || config_request) begin
      fail("a write outside the commit register started a transfer");
    end
  endtask

  task automatic test_forwarding();
    // Forward packets for later nodes
    $display("forwarding: hop count and served packets");
    ring_access(1'b1, 6'd3, 8'h01, 16'hBEEF, 0, header_out, data_out);
    if (header_out !== {2'b01, 6'd2, 8'h01} || data_out !== 16'hBEEF) begin
      fail($sformatf("hop packet out as %h %h", header_out, data_out));
    end
    ring_access(1'b0, 6'd63, 8'h00, 16'h1111, 3, header_out, data_out);
    if (header_out !== {2'b00, 6'd62, 8'h00} || data_out !== 16'h1111) begin
      fail($sformatf("hop read out as %h %h", header_out, data_out));
    end
    @(negedge ring_clk);
    out_words.delete();
    ring_in_valid = 1'b1;
    ring_in_data = {2'b11, 6'd0, 8'h01};
    @(negedge ring_clk);
    ring_in_data = 16'h0002;
    @(negedge ring_clk);
    ring_in_data = {2'b10, 6'd5, 8'h00};
    @(negedge ring_clk);
    ring_in_data = 16'h7777;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    wait_ring(2);
    if (out_words.size() != 4 || out_words[0] !== {2'b11, 6'd0, 8'h01} || out_words[1] !== 16'h0002 ||
        out_words[2] !== {2'b10, 6'd5, 8'h00} || out_words[3] !== 16'h7777) begin
      fail("served packets were changed");
    end
    expect_read(8'h01, 16'h0007);
    ring_access(1'b0, 6'd0, 8'h05, 16'h0000, 4, header_out, data_out);
    if (data_out !== 16'h0FFF) begin
      fail("read with a gap before the data word");
    end
  endtask

  task automatic test_commit();
    // Commit and copy at a slot boundary
    $display("commit: copy waits for copy_allowed");
    set_a = '{users: 12'hA5C, root: 8'd77, comb: 2'd2, symbols: 2'd3, prb: 3'd5};
    write_shadow(set_a);
    ring_write(8'h06, 16'h0001);
    expect_read(8'h06, 16'h0001);
    if (!cfg_pending || cfg_valid || copy_count != 0) begin
      fail("committed set not pending in the core");
    end
    copy_allowed = 1'b1;
    wait_copies(1, 100);
    copy_allowed = 1'b0;
    wait_ring(2);
    expect_active(set_a);
    expect_read(8'h06, 16'h0000);

    // Commit twice while the first is in flight
    $display("commit: second commit while the first is in flight");
    set_b = '{users: 12'h001, root: 8'd3, comb: 2'd1, symbols: 2'd0, prb: 3'd0};
    set_c = '{users: 12'hFFF, root: 8'd250, comb: 2'd3, symbols: 2'd1, prb: 3'd7};
    write_shadow(set_b);
    ring_write(8'h06, 16'h0000);
    write_shadow(set_a);
    ring_write(8'h06, 16'h0000);
    write_shadow(set_c);
    expect_read(8'h06, 16'h0001);
    expect_active(set_a);
    copy_allowed = 1'b1;
    wait_copies(2, 100);
    expect_active(set_b);
    wait_copies(3, 200);
    expect_active(set_c);
    wait_ring(4);
    if (copy_count != 3) begin
      fail("extra copies after a queued commit");
    end
    expect_read(8'h06, 16'h0000);
  endtask

  task automatic test_status();
    // Send status changes
    $display("status: changes reach register 0x07");
    change_status(16'h1234);
    wait_ring(6);
    expect_read(8'h07, 16'h1234);
    change_status(16'h1235);
    change_status(16'h1236);
    change_status(16'h2236);
    wait_ring(8);
    expect_read(8'h07, 16'h2236);
    check_quiet(set_c);
  endtask

  task automatic test_broadcast();
    config_set_t set_d;
    logic [15:0] words[$];
    logic [15:0] expected[$];

    // Write every register by broadcast
    $display("broadcast: shadow registers, id, status, unmapped");
    copy_allowed = 1'b0;
    copies_before = copy_count;
    ring_broadcast(8'h01, 16'hFFFF, 0);
    ring_broadcast(8'h02, 16'hFFFF, 1);
    ring_broadcast(8'h03, 16'hFFFF, 2);
    ring_broadcast(8'h04, 16'hFFFF, 0);
    ring_broadcast(8'h05, 16'hFFFF, 3);
    expect_read(8'h01, 16'h0007);
    expect_read(8'h02, 16'h0003);
    expect_read(8'h03, 16'h0003);
    expect_read(8'h04, 16'h00FF);
    expect_read(8'h05, 16'h0FFF);
    ring_broadcast(8'h00, 16'h1234);
    ring_broadcast(8'h07, 16'h1234);
    ring_broadcast(8'h09, 16'h1234);
    ring_broadcast(8'hFD, 16'h1234);
    ring_broadcast(8'hFF, 16'h1234);
    expect_read(8'h00, NODE_ID);
    expect_read(8'h07, status_word);
    expect_read(8'h09, 16'h0000);
    expect_read(8'hFD, 16'h0000);
    expect_read(8'hFF, 16'h0000);
    expect_read(8'h01, 16'h0007);
    expect_read(8'h05, 16'h0FFF);
    expect_read(8'h06, 16'h0000);
    if (cfg_pending || copy_count != copies_before) begin
      fail("a broadcast outside the commit register started a transfer");
    end

    // Mix broadcasts, packets for this node and packets for later nodes word by word
    // Data words that read as write headers show a node that has lost the packet phase.
    $display("broadcast: back to back with addressed packets");
    set_d = '{users: 12'h3C5, root: 8'd141, comb: 2'd1, symbols: 2'd2, prb: 3'd6};
    words = '{{2'b11, 6'd63, 8'h01}, {13'h0800, set_d.prb},
              {2'b00, 6'd0, 8'h01}, 16'h5A5A,
              {2'b11, 6'd63, 8'h05}, {4'h4, set_d.users},
              {2'b01, 6'd2, 8'h05}, 16'h0123,
              {2'b01, 6'd0, 8'h04}, {8'h40, set_d.root},
              {2'b11, 6'd63, 8'h02}, {14'h1000, set_d.symbols},
              {2'b11, 6'd63, 8'h03}, {14'h1001, set_d.comb},
              {2'b00, 6'd0, 8'h05}, 16'h4006,
              {2'b11, 6'd63, 8'h06}, 16'h4006,
              {2'b00, 6'd0, 8'h06}, 16'h0000,
              {2'b00, 6'd0, 8'h04}, 16'h0000};
    expected = words;
    expected[2] = {2'b10, 6'd0, 8'h01};
    expected[3] = {13'd0, set_d.prb};
    expected[6] = {2'b01, 6'd1, 8'h05};
    expected[8] = {2'b11, 6'd0, 8'h04};
    expected[14] = {2'b10, 6'd0, 8'h05};
    expected[15] = {4'd0, set_d.users};
    expected[18] = {2'b10, 6'd0, 8'h06};
    expected[19] = 16'h0001;
    expected[20] = {2'b10, 6'd0, 8'h04};
    expected[21] = {8'd0, set_d.root};
    expect_stream(words, expected);
    copy_allowed = 1'b1;
    wait_copies(copies_before + 1, 100);
    expect_active(set_d);

    // Broadcast while a commit waits at the core
    $display("broadcast: writes and commit while a commit is in flight");
    copy_allowed = 1'b0;
    copies_before = copy_count;
    write_shadow(set_a);
    ring_write(8'h06, 16'h0000);
    ring_broadcast(8'h05, 16'h0FFF);
    ring_broadcast(8'h04, 16'h0000);
    if (config_held !== set_a) begin
      fail("a broadcast changed the set in flight");
    end
    expect_read(8'h06, 16'h0001);
    ring_broadcast(8'h01, {13'd0, set_b.prb});
    ring_broadcast(8'h02, {14'd0, set_b.symbols});
    ring_broadcast(8'h03, {14'd0, set_b.comb});
    ring_broadcast(8'h04, {8'd0, set_b.root});
    ring_broadcast(8'h05, {4'd0, set_b.users});
    ring_broadcast(8'h06, 16'h0001);
    expect_read(8'h06, 16'h0001);
    if (copy_count != copies_before) begin
      fail("copy while copy_allowed is low");
    end
    copy_allowed = 1'b1;
    wait_copies(copies_before + 1, 100);
    expect_active(set_a);
    wait_copies(copies_before + 2, 200);
    expect_active(set_b);
    wait_ring(4);
    if (copy_count != copies_before + 2) begin
      fail("extra copies after a queued broadcast commit");
    end
    expect_read(8'h06, 16'h0000);

    // Pass other headers with done set, and writes for the 64th node, writing nothing
    $display("broadcast: other headers with done set");
    copies_before = copy_count;
    for (int address = 0; address <= 8; address++) begin
      for (int hops = 1; hops < 64; hops = hops * 2) begin
        expect_pass({2'b11, 6'd63 ^ 6'(hops), 8'(address)}, 16'hFFFF, address % 2);
      end
      expect_pass({2'b10, 6'd63, 8'(address)}, 16'hA5A5, address % 3);
      ring_access(1'b1, 6'd63, 8'(address), 16'hFFFF, 0, header_out, data_out);
      if (header_out !== {2'b01, 6'd62, 8'(address)} || data_out !== 16'hFFFF) begin
        fail($sformatf("write with hop count 63 out as %h %h", header_out, data_out));
      end
    end
    expect_read(8'h01, {13'd0, set_b.prb});
    expect_read(8'h02, {14'd0, set_b.symbols});
    expect_read(8'h03, {14'd0, set_b.comb});
    expect_read(8'h04, {8'd0, set_b.root});
    expect_read(8'h05, {4'd0, set_b.users});
    expect_read(8'h06, 16'h0000);
    wait_ring(8);
    if (cfg_pending || copy_count != copies_before) begin
      fail("a header with done set and not a broadcast started a transfer");
    end
    expect_active(set_b);

    // Reset the ring with a commit in flight and a broadcast commit waiting behind it
    $display("broadcast: ring reset while a broadcast commit waits");
    copy_allowed = 1'b0;
    write_shadow(set_a);
    ring_write(8'h06, 16'h0000);
    ring_broadcast(8'h06, 16'h0000);
    expect_read(8'h06, 16'h0001);
    pulse_ring_reset(RING_RESET_PS);
    wait (!ring_out_ready);
    wait (ring_out_ready);
    copy_allowed = 1'b1;
    wait_ring(20);
    if (cfg_pending || copy_count != copies_before) begin
      fail("a commit ended or cancelled by a ring reset reached the core");
    end
    expect_active(set_b);
    expect_read(8'h06, 16'h0000);

    // Cut a broadcast commit between its header and data word
    // The next broadcast's data word reads as a commit header, so a node still in the old packet would commit.
    $display("broadcast: commit cut by a ring reset");
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'b11, 6'd63, 8'h06};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    pulse_ring_reset(RING_RESET_PS);
    wait (!ring_out_ready);
    wait (ring_out_ready);
    ring_broadcast(8'h04, 16'h4006);
    wait_ring(12);
    if (cfg_pending || copy_count != copies_before) begin
      fail("a broadcast commit cut by a ring reset reached the core");
    end
    expect_active(set_b);
    expect_read(8'h01, 16'h0000);
    expect_read(8'h04, 16'h0006);
    expect_read(8'h05, 16'h0000);
    expect_read(8'h00, NODE_ID);
    check_quiet(set_b);
  endtask

  // Report one case of the release 1.1 review
  task automatic case_result(input string name, input int errors_before);
    if (errors == errors_before) begin
      $display("%s: PASS", name);
    end else begin
      $display("%s: FAIL, %0d errors", name, errors - errors_before);
    end
  endtask

  task automatic test_review_cut_resend();
    // Review row 31: a node that took a broadcast commit cut by a ring reset commits again when it is resent
    string       name = "broadcast: cut commit sent again";
    int          errors_before = errors;
    config_set_t set_e = '{users: 12'h96B, root: 8'd200, comb: 2'd3, symbols: 2'd1, prb: 3'd2};
    $display("%s", name);
    copy_allowed = 1'b1;
    change_status(16'h7C3A);
    wait_ring(8);
    expect_read(8'h07, 16'h7C3A);
    count_copies = 1'b1;
    copies_before = copy_count;

    // This node takes the whole broadcast and its core copies the set, then a ring reset cuts the
    // broadcast at a later node
    broadcast_shadow(set_e);
    ring_broadcast(8'h06, 16'h0000);
    wait_copies(copies_before + 1, 100);
    pulse_ring_reset(RING_RESET_PS);
    wait (!ring_out_ready);
    wait (ring_out_ready);
    wait_ring(12);
    if (cfg_pending || copy_count != copies_before + 1) begin
      fail($sformatf("%0d copies after the cut commit, expected 1", copy_count - copies_before));
    end
    expect_active(set_e);
    expect_read(8'h01, 16'h0000);
    expect_read(8'h05, 16'h0000);
    expect_read(8'h06, 16'h0000);
    expect_read(8'h07, 16'h8C3A);

    // Write the shadow registers again and send the commit again
    broadcast_shadow(set_e);
    ring_broadcast(8'h06, 16'h0000);
    wait_copies(copies_before + 2, 100);
    wait_ring(12);
    if (copy_count != copies_before + 2) begin
      fail($sformatf("%0d copies after the resend, expected 2", copy_count - copies_before));
    end
    if (copied_sets[$] !== set_e) begin
      fail($sformatf("resent commit copied %h, expected %h", copied_sets[$], set_e));
    end
    expect_active(set_e);
    expect_read(8'h06, 16'h0000);
    expect_read(8'h07, 16'h9C3A);
    count_copies = 1'b0;
    case_result(name, errors_before);
  endtask

  task automatic test_review_acknowledge_edge();
    // Review row 34: a write taken at the edge where the acknowledge is seen is not in the waiting commit's set
    string       name = "broadcast: write at the acknowledge edge";
    int          errors_before = errors;
    int          sets_before;
    int          waited = 0;
    logic [15:0] header;
    logic [15:0] data;
    config_set_t set_g = '{users: 12'h5A1, root: 8'd19, comb: 2'd0, symbols: 2'd2, prb: 3'd4};
    config_set_t set_h = '{users: 12'h0F0, root: 8'h42, comb: 2'd2, symbols: 2'd3, prb: 3'd1};
    config_set_t set_w = '{users: 12'h0F0, root: 8'hBD, comb: 2'd2, symbols: 2'd3, prb: 3'd1};
    $display("%s", name);
    copy_allowed = 1'b0;
    copies_before = copy_count;
    sets_before = copied_sets.size();

    // One commit held at the core and a broadcast commit waiting behind it
    broadcast_shadow(set_g);
    ring_broadcast(8'h06, 16'h0000);
    broadcast_shadow(set_h);
    ring_broadcast(8'h06, 16'h0000);
    expect_read(8'h06, 16'h0001);
    if (!cfg_pending || config_held !== set_g) begin
      fail($sformatf("set in flight %h pending %b, expected %h", config_held, cfg_pending, set_g));
    end

    // Hold a broadcast write of root between its words, let the core copy, and give the data word
    // in the cycle that ends at the edge where the node sees the acknowledge and sends the waiting commit
    header = {2'b11, 6'd63, 8'h04};
    data = {8'h00, set_w.root};
    @(negedge ring_clk);
    out_words.delete();
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    copy_allowed = 1'b1;
    while (!u_node.send_commit && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!u_node.send_commit) begin
      fail("waiting commit not sent after the acknowledge");
    end
    ring_in_valid = 1'b1;
    ring_in_data = data;
    #1;
    if (!u_node.register_write || !u_node.send_commit) begin
      fail("the write is not taken at the edge where the waiting commit is sent");
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    wait_ring(2);
    if (out_words.size() != 2 || out_words[0] !== header || out_words[1] !== data) begin
      fail("broadcast at the acknowledge edge not passed unchanged");
    end

    // The waiting commit carries the old root, the write is in the shadow register
    wait_copies(copies_before + 2, 200);
    if (copied_sets.size() != sets_before + 2) begin
      fail($sformatf("%0d sets copied, expected 2", copied_sets.size() - sets_before));
    end else begin
      if (copied_sets[sets_before] !== set_g) begin
        fail($sformatf("first copy %h, expected %h", copied_sets[sets_before], set_g));
      end
      if (copied_sets[sets_before + 1] !== set_h) begin
        fail($sformatf("waiting commit copied %h, expected %h without the write at the acknowledge edge",
                       copied_sets[sets_before + 1], set_h));
      end
    end
    expect_active(set_h);
    expect_read(8'h04, {8'd0, set_w.root});

    // A second commit carries the write
    ring_broadcast(8'h06, 16'h0000);
    wait_copies(copies_before + 3, 200);
    wait_ring(8);
    if (copy_count != copies_before + 3) begin
      fail($sformatf("%0d copies, expected 3", copy_count - copies_before));
    end
    if (copied_sets[$] !== set_w) begin
      fail($sformatf("second commit copied %h, expected %h", copied_sets[$], set_w));
    end
    expect_active(set_w);
    expect_read(8'h06, 16'h0000);
    case_result(name, errors_before);
  endtask

  task automatic test_review_core_reset_commit();
    // Review row 37: a broadcast commit written during a core reset waits, is sent after it, and
    // commit bit 0 reads 1 until it is acknowledged
    string       name = "broadcast: commit during a core reset";
    int          errors_before = errors;
    int          sets_before;
    int          waited = 0;
    config_set_t set_f = '{users: 12'hC3E, root: 8'd7, comb: 2'd1, symbols: 2'd0, prb: 3'd3};
    $display("%s", name);
    copy_allowed = 1'b0;
    copies_before = copy_count;
    sets_before = copied_sets.size();
    expect_read(8'h06, 16'h0000);

    // Write and commit by broadcast with the core in reset
    rst_n = 1'b0;
    status_word = 16'h0000;
    wait_ring(4);
    broadcast_shadow(set_f);
    ring_broadcast(8'h06, 16'h0000);
    expect_read(8'h06, 16'h0001);
    wait_ring(20);
    expect_read(8'h06, 16'h0001);
    if (cfg_pending || cfg_valid || copy_count != copies_before) begin
      fail("a commit reached the core in reset");
    end

    // Leave reset: the commit is sent and reads 1 until the core acknowledges it
    rst_n = 1'b1;
    while (!cfg_pending && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!cfg_pending || config_held !== set_f) begin
      fail($sformatf("set %h pending %b after the core reset, expected %h", config_held, cfg_pending, set_f));
    end
    wait_ring(4);
    expect_read(8'h06, 16'h0001);
    copy_allowed = 1'b1;
    wait_copies(copies_before + 1, 100);
    wait_ring(8);
    if (copy_count != copies_before + 1) begin
      fail($sformatf("%0d copies, expected 1", copy_count - copies_before));
    end
    if (copied_sets.size() != sets_before + 1 || copied_sets[$] !== set_f) begin
      fail($sformatf("core copied %h, expected %h", copied_sets[$], set_f));
    end
    expect_read(8'h06, 16'h0000);
    check_quiet(set_f);
    case_result(name, errors_before);
  endtask

  task automatic test_core_reset();
    // Reset the core alone while a set is in flight
    $display("core reset: mid-handshake, shorter than a ring cycle");
    copy_allowed = 1'b0;
    write_shadow(set_a);
    ring_write(8'h06, 16'h0000);
    wait (cfg_pending);
    copies_before = copy_count;
    pulse_core_reset(CORE_RESET_PS);
    status_word = 16'h0000;
    @(posedge clk);
    @(negedge clk);
    if (cfg_valid || cfg_pending) begin
      fail("core reset did not clear the active set");
    end
    wait_ring(1);
    expect_read(8'h06, 16'h0001);
    wait_ring(4);
    if (copy_count != copies_before) begin
      fail("copy while copy_allowed is low");
    end
    if (!cfg_pending) begin
      fail("committed set not sent again after the core reset");
    end
    copy_allowed = 1'b1;
    wait_copies(copies_before + 1, 100);
    check_quiet(set_a);

    // Reset the core while a request crosses, with copies allowed
    // Reset again during the re-send, so that a rising toggle is hit too.
    $display("core reset: request in flight, copies allowed");
    write_shadow(set_c);
    copies_before = copy_count;
    -> reset_twice_start;
    ring_write(8'h06, 16'h0000);
    wait (reset_twice_done);
    wait_copies(copies_before + 1, 200);
    check_quiet(set_c);

    // Reset the core just after a copy, before the acknowledge returns
    $display("core reset: acknowledge in flight, access in the first cycle after");
    write_shadow(set_b);
    copies_before = copy_count;
    fork
      ring_write(8'h06, 16'h0000);
      begin
        wait (copy_count > copies_before);
        wait_ps(2100);
        pulse_core_reset(4000);
        status_word = 16'h0000;
        @(negedge reset);
        @(negedge clk);
        status_word = 16'h00AA;
      end
    join
    wait_copies(copies_before + 2, 200);
    check_quiet(set_b);
  endtask

  task automatic test_ring_reset();
    // Reset the ring alone while a set is in flight
    $display("ring reset: mid-handshake, access in the first cycle after");
    copy_allowed = 1'b0;
    write_shadow(set_c);
    ring_write(8'h06, 16'h0000);
    wait (cfg_pending);
    copies_before = copy_count;
    #3.3;
    fork
      pulse_ring_reset(RING_RESET_PS);
    join_none

    // Offer write packets on every cycle that the node is not ready
    wait (!ring_out_ready);
    @(negedge ring_clk);
    out_words.delete();
    ring_in_valid = 1'b1;
    ring_in_data = {2'b01, 6'd0, 8'h01};
    while (!ring_out_ready) begin
      @(negedge ring_clk);
      ring_in_data = ring_in_data[14] ? 16'h0005 : {2'b01, 6'd0, 8'h01};
    end

    // Read the id in the first cycle with ready high
    ring_in_data = {2'b00, 6'd0, 8'h00};
    @(negedge ring_clk);
    ring_in_data = 16'h0000;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    wait_ring(2);
    if (out_words.size() != 2 || out_words[0] !== {2'b10, 6'd0, 8'h00} || out_words[1] !== NODE_ID) begin
      fail("ring access in the first cycle after the ring reset");
    end
    copy_allowed = 1'b1;
    wait_ring(20);
    if (copy_count != copies_before || cfg_pending) begin
      fail("core copied a set abandoned by the ring reset");
    end
    expect_active(set_b);
    expect_read(8'h01, 16'h0000);
    expect_read(8'h05, 16'h0000);
    expect_read(8'h06, 16'h0000);
    expect_read(8'h07, 16'h00AA);

    // Reset the ring alone while a status word is in flight
    $display("ring reset: status in flight");
    change_status(16'h0BCD);
    @(posedge status_request or negedge status_request);
    #1.7;
    pulse_ring_reset(RING_RESET_PS);
    wait_ring(12);
    expect_read(8'h07, 16'h0BCD);
    expect_active(set_b);
  endtask

  task automatic test_stopped_clocks();
    // Reset the ring while the core clock stands with its toggles high
    $display("stopped clock: ring reset while the core clock stands");
    copy_allowed = 1'b1;
    if (!status_request) begin
      change_status(status_word + 16'd1);
      wait_ring(8);
    end
    if (!config_acknowledge) begin
      ring_write(8'h06, 16'h0000);
      wait_ring(8);
    end
    captures_before = status_captures;
    @(negedge clk);
    core_clock_run = 1'b0;
    wait_ps(3000);
    pulse_ring_reset(RING_RESET_PS);
    wait_ring(20);
    if (status_captures != captures_before || u_node.commit_busy) begin
      fail("ring end left reset before the core end");
    end
    core_clock_run = 1'b1;
    wait_ring(12);
    expect_read(8'h07, status_word);
    expect_read(8'h06, 16'h0000);

    // Reset the core while the ring clock stands with its request high
    $display("stopped clock: core reset while the ring clock stands");
    write_shadow(set_b);
    ring_write(8'h06, 16'h0000);
    wait_ring(8);
    if (!config_request) begin
      ring_write(8'h06, 16'h0000);
      wait_ring(8);
    end
    copies_before = copy_count;
    @(negedge ring_clk);
    ring_clock_run = 1'b0;
    wait_ps(2000);
    pulse_core_reset(CORE_RESET_PS);
    status_word = 16'h0000;
    wait_ps(50000);
    if (copy_count != copies_before) begin
      fail("core end left reset before the ring end");
    end
    ring_clock_run = 1'b1;
    wait_copies(copies_before + 1, 200);
    check_quiet(set_b);
  endtask

  task automatic test_sweep();
    // Sweep resets of each side across the handshake
    $display("sweep: 200 resets of one or both sides at drifting phases");
    for (int trial = 0; trial < 200; trial++) begin
      int          side;
      int          delay;
      int          width;
      int          ring_width;
      int          errors_before;
      config_set_t set;
      errors_before = errors;
      side = $urandom(seed + trial) % 3;
      delay = $urandom % 40000;
      width = CORE_RESET_PS + $urandom % 25000;
      ring_width = RING_RESET_PS + $urandom % 25000;
      set = config_set_t'(27'($urandom));
      copy_allowed = ($urandom % 2) == 1;
      write_shadow(set);
      ring_write(8'h06, 16'h0000);
      fork
        begin
          wait_ps(delay);
          if (side == 0) begin
            pulse_core_reset(width);
            status_word = 16'h0000;
          end else if (side == 1) begin
            pulse_ring_reset(ring_width);
          end else begin
            rst_n = 1'b0;
            wait_ps(width);
            ring_rst_n = 1'b0;
            wait_ps(ring_width);
            rst_n = 1'b1;
            wait_ps((delay % 7) * 1000);
            ring_rst_n = 1'b1;
            status_word = 16'h0000;
          end
        end
        begin
          repeat (5) begin
            change_status(16'($urandom));
            repeat ($urandom % 30) @(negedge clk);
          end
        end
      join
      copy_allowed = 1'b1;
      wait_ring(12);
      if (side == 0) begin
        expect_active(set);
      end else if (!cfg_valid && side == 1) begin
        fail("ring reset cleared the active set");
      end
      if (cfg_pending) begin
        fail("a set still waits after the sweep trial");
      end
      expect_read(8'h07, status_word);
      expect_read(8'h06, 16'h0000);
      if (side != 0) begin
        write_shadow(set);
        ring_write(8'h06, 16'h0000);
        wait_ring(8);
        expect_active(set);
      end
      if (errors != errors_before) begin
        $display("sweep: trial %0d failed, side %0d, delay %0d ps, widths %0d and %0d ps", trial, side, delay, width,
                 ring_width);
      end
      if (errors > 20) begin
        break;
      end
    end
    $display("sweep: %0d sends, %0d copies, %0d status words sent, %0d taken", send_count, copy_count,
             status_sends, status_captures);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    test_power_up();
    test_registers();
    test_forwarding();
    test_commit();
    test_status();
    test_broadcast();
    test_review_cut_resend();
    test_review_acknowledge_edge();
    test_review_core_reset_commit();
    test_core_reset();
    test_ring_reset();
    test_stopped_clocks();
    test_sweep();

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
