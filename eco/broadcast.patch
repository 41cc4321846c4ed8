--- a/rtl/corvo_ring_node.sv
+++ b/rtl/corvo_ring_node.sv
@@ -27,7 +27,7 @@
   localparam logic [7:0] ADDRESS_USERS = 8'h05;
   localparam logic [7:0] ADDRESS_COMMIT = 8'h06;
   localparam logic [7:0] ADDRESS_STATUS = 8'h07;
-  localparam logic [15:0] NODE_ID = 16'hC0B1;
+  localparam logic [15:0] NODE_ID = 16'hC0B2;
 
   // Bring the core reset into the ring domain
   logic core_reset_n;
@@ -95,12 +95,14 @@
   logic [5:0] header_hops;
   logic [7:0] header_address;
   logic       header_served;
+  logic       header_broadcast;
 
   assign header_done = ring_in_data[15];
   assign header_write = ring_in_data[14];
   assign header_hops = ring_in_data[13:8];
   assign header_address = ring_in_data[7:0];
   assign header_served = ~header_done & (header_hops == 6'd0);
+  assign header_broadcast = header_done & header_write & (header_hops == 6'd63);
 
   // Track the packet phase
   logic       serve_packet;
@@ -116,7 +118,7 @@
     end else if (ring_in_valid) begin
       word_is_data <= ~word_is_data;
       if (!word_is_data) begin
-        serve_packet <= header_served;
+        serve_packet <= header_served | header_broadcast;
         write_packet <= header_write;
         packet_address <= header_address;
       end
--- a/model/corvo_model.py
+++ b/model/corvo_model.py
@@ -7,7 +7,7 @@
 PHASE_BITS = 10
 PHASE_SHIFT = 16
 ROOT3_Q14 = 28378
-STATUS_ID = 0xC0B1
+STATUS_ID = 0xC0B2
 
 
 def zc_phase_gain(n_zc):
--- a/tb/corvo_bfw_tb.sv
+++ b/tb/corvo_bfw_tb.sv
@@ -12,7 +12,7 @@
   localparam int DRAIN_CYCLES = 200000;
   localparam int QUIET_CYCLES = 400;
   localparam int STATUS_POLLS = 200;
-  localparam logic [15:0] RING_ID = 16'hC0B1;
+  localparam logic [15:0] RING_ID = 16'hC0B2;
 
   // Clocks and resets
   real period_ns = 1.0;
@@ -606,6 +606,7 @@
   bit model_header_next = 1'b1;
   logic [15:0] model_header = '0;
   bit model_served = 1'b0;
+  bit model_broadcast = 1'b0;
   bit ring_armed = 1'b0;
   bit ring_was_ready = 1'b0;
   bit ring_reset_seen = 1'b1;
@@ -642,11 +643,12 @@
     if (model_header_next) begin
       model_header = word;
       model_served = !word[15] && word[13:8] == 6'd0;
+      model_broadcast = word[15:14] == 2'b11 && word[13:8] == 6'd63;
       if (model_served)
         expected = word | 16'h8000;
       else if (!word[15])
         expected = {word[15:14], word[13:8] - 6'd1, word[7:0]};
-    end else if (model_served) begin
+    end else if (model_served || model_broadcast) begin
       address = model_header[7:0];
       if (model_header[14]) begin
         if (address >= 8'h01 && address <= 8'h05)
@@ -749,7 +751,7 @@
     if (!cut) begin
       ring_in_valid = 1'b1;
       ring_in_data = data;
-      if (header == 16'h4006)
+      if (header == 16'h4006 || header == 16'hFF06)
         commits_driven++;
       @(negedge ring_clk);
       ring_in_valid = 1'b0;
@@ -795,6 +797,28 @@
       fail($sformatf("register %02h reads %h, expected %h", address, value, expected));
   endtask
 
+  // Send a packet that the node must forward unchanged, sending a cut packet again
+  task automatic ring_pass(input logic [15:0] header, input logic [15:0] data, input int gap = 0);
+    int answered;
+    logic [15:0] value;
+    bit cut;
+
+    ring_transfer(header, data, gap, answered, value, cut);
+    while (cut) begin
+      $display("cycle %0d: ring packet %h cut by a ring reset, sending it again", cycle, header);
+      ring_transfer(header, data, gap, answered, value, cut);
+    end
+    if (answered != 2)
+      fail($sformatf("packet %h %h: %0d of 2 words came back", header, data, answered));
+    else if (ring_answers[0] !== header || ring_answers[1] !== data)
+      fail($sformatf("packet %h %h came back as %h %h", header, data, ring_answers[0], ring_answers[1]));
+  endtask
+
+  // Write a register of every node
+  task automatic ring_broadcast(input logic [7:0] address, input logic [15:0] data, input int gap = 0);
+    ring_pass({2'b11, 6'd63, address}, data, gap);
+  endtask
+
   // Write a configuration word into the shadow registers and commit it
   task automatic configure(input logic [63:0] word);
     $display("cycle %0d: configuration %0d PRBs, %0d symbols, comb %0d, root %0d, users %03h", cycle,
@@ -1269,6 +1293,180 @@
     wait_status(3, 0, 2);
   endtask
 
+  // Take one register's field from a configuration word
+  function automatic logic [15:0] config_field(logic [63:0] word, int address);
+    case (address)
+      1: return 16'(word[2:0]);
+      2: return 16'(word[4:3]);
+      3: return 16'(word[6:5]);
+      4: return 16'(word[14:7]);
+      5: return 16'(word[26:15]);
+      default: return 16'h0000;
+    endcase
+  endfunction
+
+  // Check that the shadow registers hold one configuration word
+  task automatic expect_shadow(input logic [63:0] word);
+    for (int address = 1; address <= 5; address++)
+      ring_expect(8'(address), config_field(word, address));
+  endtask
+
+  // Check the committed configuration by the weights of one slot
+  task automatic expect_committed(input int slot, input int configs, input int good);
+    wait_status(configs, 0, good - 1);
+    ring_expect(8'h06, 16'h0000);
+    expect_weights(slot);
+    stream_slot(slot);
+    drain();
+    wait_status(configs, 0, good);
+  endtask
+
+  task automatic test_broadcast();
+    int smoke_id;
+    int rank_id;
+    int smoke_slot;
+    int rank_slot;
+    logic [63:0] smoke_word;
+    logic [63:0] rank_word;
+    logic [15:0] value;
+    int answered;
+    bit cut;
+    logic [7:0] unmapped [5] = '{8'h09, 8'h0D, 8'h44, 8'h83, 8'hFF};
+
+    load_case("smoke", smoke_id);
+    load_case("rank_one", rank_id);
+    smoke_slot = case_slot(smoke_id, 0);
+    rank_slot = case_slot(rank_id, 0);
+    smoke_word = slot_config[smoke_slot];
+    rank_word = slot_config[rank_slot];
+    power_up();
+
+    $display("cycle %0d: id", cycle);
+    ring_expect(8'h00, RING_ID);
+
+    // Set the bits above each field, and send data words that also read as write headers
+    $display("cycle %0d: broadcasts between addressed packets", cycle);
+    for (int address = 1; address <= 5; address++) begin
+      ring_write(8'(address), 16'hFFFF);
+      ring_broadcast(8'(address), ~register_mask(8'(address)) | config_field(smoke_word, address), address % 3);
+      ring_expect(8'(address), config_field(smoke_word, address));
+      ring_write(8'(address % 5 + 1), 16'h4000 | config_field(rank_word, address % 5 + 1));
+      ring_broadcast(8'(address % 5 + 1), 16'h4000 | config_field(smoke_word, address % 5 + 1));
+    end
+    expect_shadow(smoke_word);
+    ring_expect(8'h06, 16'h0000);
+
+    $display("cycle %0d: broadcast commit between addressed packets", cycle);
+    hold_off = 1'b0;
+    ring_broadcast(8'h06, 16'h0000);
+    ring_read(8'h05, value);
+    expect_committed(smoke_slot, 1, 1);
+
+    // Pick unmapped addresses whose low three bits are those of other registers
+    $display("cycle %0d: broadcasts to the id, status and unmapped addresses", cycle);
+    ring_broadcast(8'h00, 16'hFFFF);
+    ring_broadcast(8'h07, 16'hFFFF);
+    foreach (unmapped[i])
+      ring_broadcast(unmapped[i], 16'hFFFF);
+    ring_expect(8'h00, RING_ID);
+    ring_expect(8'h07, 16'h1001);
+    foreach (unmapped[i])
+      ring_expect(unmapped[i], 16'h0000);
+    expect_shadow(smoke_word);
+    ring_expect(8'h06, 16'h0000);
+
+    $display("cycle %0d: broadcast writes while a commit is in flight", cycle);
+    expect_weights(smoke_slot);
+    fork
+      stream_slot(smoke_slot);
+      begin
+        wait (beats_in_slot >= 100);
+        write_shadow(rank_word);
+        ring_write(8'h06, 16'h0001);
+        ring_broadcast(8'h05, 16'h0FFF);
+        ring_broadcast(8'h04, config_field(rank_word, 4) ^ 16'h0001);
+        ring_expect(8'h06, 16'h0001);
+      end
+    join
+    drain();
+    expect_committed(rank_slot, 2, 3);
+
+    $display("cycle %0d: broadcast commit while a commit is in flight", cycle);
+    expect_weights(rank_slot);
+    fork
+      stream_slot(rank_slot);
+      begin
+        wait (beats_in_slot >= 100);
+        ring_write(8'h06, 16'h0001);
+        for (int address = 1; address <= 5; address++)
+          ring_broadcast(8'(address), config_field(smoke_word, address));
+        ring_broadcast(8'h06, 16'h0001);
+        ring_expect(8'h06, 16'h0001);
+      end
+    join
+    drain();
+    expect_committed(smoke_slot, 4, 5);
+
+    // Leave a different set in the shadow registers, so that a commit by any of these shows in the weights
+    $display("cycle %0d: headers with done set that write nothing", cycle);
+    write_shadow(rank_word);
+    for (int address = 0; address <= 8; address++) begin
+      for (int hops = 1; hops < 64; hops = hops * 2)
+        ring_pass({2'b11, 6'd63 ^ 6'(hops), 8'(address)}, 16'hFFFF);
+      ring_pass({2'b10, 6'd63, 8'(address)}, 16'hA5A5);
+      ring_transfer({2'b01, 6'd63, 8'(address)}, 16'hFFFF, 0, answered, value, cut);
+      if (answered != 2 || ring_answers[0] !== {2'b01, 6'd62, 8'(address)} || ring_answers[1] !== 16'hFFFF)
+        fail($sformatf("packet with done 0 and hop count 63 for address %02h did not leave with hop count 62",
+                       address));
+    end
+    expect_shadow(rank_word);
+    expect_committed(smoke_slot, 4, 6);
+
+    $display("cycle %0d: broadcast commit cut by a ring reset", cycle);
+    fork
+      ring_transfer({2'b11, 6'd63, 8'h06}, 16'h0001, 12, answered, value, cut);
+      begin
+        wait (ring_in_valid === 1'b1);
+        @(negedge ring_clk);
+        ring_reset();
+      end
+    join
+    if (!cut)
+      fail("the ring reset did not cut the broadcast commit");
+    expect_ring_registers(8'h00, 16'h0000);
+
+    $display("cycle %0d: broadcast write cut by a ring reset and sent again", cycle);
+    fork
+      ring_broadcast(8'h04, 16'h4155, 12);
+      begin
+        wait (ring_in_valid === 1'b1);
+        @(negedge ring_clk);
+        ring_reset();
+      end
+    join
+    expect_ring_registers(8'h04, 16'h0055);
+    ring_expect(8'h00, RING_ID);
+    expect_committed(smoke_slot, 4, 7);
+
+    // The reset ends the commit in flight and cancels the broadcast one behind it, so the core keeps its set
+    $display("cycle %0d: ring reset while a broadcast commit waits", cycle);
+    expect_weights(smoke_slot);
+    fork
+      stream_slot(smoke_slot);
+      begin
+        wait (beats_in_slot >= 100);
+        write_shadow(rank_word);
+        ring_write(8'h06, 16'h0001);
+        ring_broadcast(8'h06, 16'h0001);
+        ring_expect(8'h06, 16'h0001);
+        ring_reset();
+        ring_expect(8'h06, 16'h0000);
+      end
+    join
+    drain();
+    expect_committed(smoke_slot, 4, 9);
+  endtask
+
   task automatic test_sweep();
     int id;
     int slot;
@@ -1335,7 +1533,11 @@
       "boundary": run_case("boundary", 2, 0, 2);
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
-      "registers": test_registers();
+      "registers": begin
+        test_registers();
+        test_broadcast();
+      end
+      "broadcast": test_broadcast();
       "sweep": test_sweep();
       default: fail($sformatf("unknown test %s", test));
     endcase
--- a/tests/unit/ring_link_tb.sv
+++ b/tests/unit/ring_link_tb.sv
@@ -55,6 +55,8 @@
   localparam int START_EDGES = 3;
   localparam int TAKE_EDGES = 4;
 
+  localparam logic [15:0] NODE_ID = 16'hC0B2;
+
   // Devices under test
   logic        ring_in_valid = 1'b0;
   logic [15:0] ring_in_data = 16'd0;
@@ -292,13 +294,12 @@
   end
 
   // Ring access helpers
-  task automatic ring_access(input logic write, input logic [5:0] hops, input logic [7:0] address,
-                             input logic [15:0] data, input int gap,
+  task automatic ring_packet(input logic [15:0] header, input logic [15:0] data, input int gap,
                              output logic [15:0] header_out, output logic [15:0] data_out);
     @(negedge ring_clk);
     out_words.delete();
     ring_in_valid = 1'b1;
-    ring_in_data = {1'b0, write, hops, address};
+    ring_in_data = header;
     @(negedge ring_clk);
     ring_in_valid = 1'b0;
     repeat (gap) @(negedge ring_clk);
@@ -317,6 +318,48 @@
     end
   endtask
 
+  task automatic ring_access(input logic write, input logic [5:0] hops, input logic [7:0] address,
+                             input logic [15:0] data, input int gap,
+                             output logic [15:0] header_out, output logic [15:0] data_out);
+    ring_packet({1'b0, write, hops, address}, data, gap, header_out, data_out);
+  endtask
+
+  // Send a packet that the node must forward unchanged
+  task automatic expect_pass(input logic [15:0] header, input logic [15:0] data, input int gap);
+    logic [15:0] header_out;
+    logic [15:0] data_out;
+    ring_packet(header, data, gap, header_out, data_out);
+    if (header_out !== header || data_out !== data) begin
+      fail($sformatf("packet %h %h out as %h %h", header, data, header_out, data_out));
+    end
+  endtask
+
+  task automatic ring_broadcast(input logic [7:0] address, input logic [15:0] data, input int gap = 0);
+    expect_pass({2'b11, 6'd63, address}, data, gap);
+  endtask
+
+  // Send words back to back and compare every word that comes out
+  task automatic expect_stream(input logic [15:0] words[$], input logic [15:0] expected[$]);
+    @(negedge ring_clk);
+    out_words.delete();
+    foreach (words[i]) begin
+      ring_in_valid = 1'b1;
+      ring_in_data = words[i];
+      @(negedge ring_clk);
+    end
+    ring_in_valid = 1'b0;
+    wait_ring(2);
+    if (out_words.size() != expected.size()) begin
+      fail($sformatf("%0d ring words out for %0d in", out_words.size(), words.size()));
+    end else begin
+      foreach (expected[i]) begin
+        if (out_words[i] !== expected[i]) begin
+          fail($sformatf("word %0d in %h out %h, expected %h", i, words[i], out_words[i], expected[i]));
+        end
+      end
+    end
+  endtask
+
   task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
     logic [15:0] header_out;
     logic [15:0] data_out;
@@ -455,7 +498,7 @@
   task automatic test_registers();
     // Identify the node
     $display("registers: id, shadow, unmapped");
-    expect_read(8'h00, 16'hC0B1);
+    expect_read(8'h00, NODE_ID);
     expect_read(8'h06, 16'h0000);
     expect_read(8'h07, 16'h0000);
 
@@ -476,7 +519,7 @@
     ring_write(8'h07, 16'h1234);
     ring_write(8'h08, 16'h1234);
     ring_write(8'hF1, 16'h1234);
-    expect_read(8'h00, 16'hC0B1);
+    expect_read(8'h00, NODE_ID);
     expect_read(8'h07, 16'h0000);
     expect_read(8'h08, 16'h0000);
     expect_read(8'hF1, 16'h0000);
@@ -574,6 +617,173 @@
     check_quiet(set_c);
   endtask
 
+  task automatic test_broadcast();
+    config_set_t set_d;
+    logic [15:0] words[$];
+    logic [15:0] expected[$];
+
+    // Write every register by broadcast
+    $display("broadcast: shadow registers, id, status, unmapped");
+    copy_allowed = 1'b0;
+    copies_before = copy_count;
+    ring_broadcast(8'h01, 16'hFFFF, 0);
+    ring_broadcast(8'h02, 16'hFFFF, 1);
+    ring_broadcast(8'h03, 16'hFFFF, 2);
+    ring_broadcast(8'h04, 16'hFFFF, 0);
+    ring_broadcast(8'h05, 16'hFFFF, 3);
+    expect_read(8'h01, 16'h0007);
+    expect_read(8'h02, 16'h0003);
+    expect_read(8'h03, 16'h0003);
+    expect_read(8'h04, 16'h00FF);
+    expect_read(8'h05, 16'h0FFF);
+    ring_broadcast(8'h00, 16'h1234);
+    ring_broadcast(8'h07, 16'h1234);
+    ring_broadcast(8'h09, 16'h1234);
+    ring_broadcast(8'hFD, 16'h1234);
+    ring_broadcast(8'hFF, 16'h1234);
+    expect_read(8'h00, NODE_ID);
+    expect_read(8'h07, status_word);
+    expect_read(8'h09, 16'h0000);
+    expect_read(8'hFD, 16'h0000);
+    expect_read(8'hFF, 16'h0000);
+    expect_read(8'h01, 16'h0007);
+    expect_read(8'h05, 16'h0FFF);
+    expect_read(8'h06, 16'h0000);
+    if (cfg_pending || copy_count != copies_before) begin
+      fail("a broadcast outside the commit register started a transfer");
+    end
+
+    // Mix broadcasts, packets for this node and packets for later nodes word by word
+    // Data words that read as write headers show a node that has lost the packet phase.
+    $display("broadcast: back to back with addressed packets");
+    set_d = '{users: 12'h3C5, root: 8'd141, comb: 2'd1, symbols: 2'd2, prb: 3'd6};
+    words = '{{2'b11, 6'd63, 8'h01}, {13'h0800, set_d.prb},
+              {2'b00, 6'd0, 8'h01}, 16'h5A5A,
+              {2'b11, 6'd63, 8'h05}, {4'h4, set_d.users},
+              {2'b01, 6'd2, 8'h05}, 16'h0123,
+              {2'b01, 6'd0, 8'h04}, {8'h40, set_d.root},
+              {2'b11, 6'd63, 8'h02}, {14'h1000, set_d.symbols},
+              {2'b11, 6'd63, 8'h03}, {14'h1001, set_d.comb},
+              {2'b00, 6'd0, 8'h05}, 16'h4006,
+              {2'b11, 6'd63, 8'h06}, 16'h4006,
+              {2'b00, 6'd0, 8'h06}, 16'h0000,
+              {2'b00, 6'd0, 8'h04}, 16'h0000};
+    expected = words;
+    expected[2] = {2'b10, 6'd0, 8'h01};
+    expected[3] = {13'd0, set_d.prb};
+    expected[6] = {2'b01, 6'd1, 8'h05};
+    expected[8] = {2'b11, 6'd0, 8'h04};
+    expected[14] = {2'b10, 6'd0, 8'h05};
+    expected[15] = {4'd0, set_d.users};
+    expected[18] = {2'b10, 6'd0, 8'h06};
+    expected[19] = 16'h0001;
+    expected[20] = {2'b10, 6'd0, 8'h04};
+    expected[21] = {8'd0, set_d.root};
+    expect_stream(words, expected);
+    copy_allowed = 1'b1;
+    wait_copies(copies_before + 1, 100);
+    expect_active(set_d);
+
+    // Broadcast while a commit waits at the core
+    $display("broadcast: writes and commit while a commit is in flight");
+    copy_allowed = 1'b0;
+    copies_before = copy_count;
+    write_shadow(set_a);
+    ring_write(8'h06, 16'h0000);
+    ring_broadcast(8'h05, 16'h0FFF);
+    ring_broadcast(8'h04, 16'h0000);
+    if (config_held !== set_a) begin
+      fail("a broadcast changed the set in flight");
+    end
+    expect_read(8'h06, 16'h0001);
+    ring_broadcast(8'h01, {13'd0, set_b.prb});
+    ring_broadcast(8'h02, {14'd0, set_b.symbols});
+    ring_broadcast(8'h03, {14'd0, set_b.comb});
+    ring_broadcast(8'h04, {8'd0, set_b.root});
+    ring_broadcast(8'h05, {4'd0, set_b.users});
+    ring_broadcast(8'h06, 16'h0001);
+    expect_read(8'h06, 16'h0001);
+    if (copy_count != copies_before) begin
+      fail("copy while copy_allowed is low");
+    end
+    copy_allowed = 1'b1;
+    wait_copies(copies_before + 1, 100);
+    expect_active(set_a);
+    wait_copies(copies_before + 2, 200);
+    expect_active(set_b);
+    wait_ring(4);
+    if (copy_count != copies_before + 2) begin
+      fail("extra copies after a queued broadcast commit");
+    end
+    expect_read(8'h06, 16'h0000);
+
+    // Pass other headers with done set, and writes for the 64th node, writing nothing
+    $display("broadcast: other headers with done set");
+    copies_before = copy_count;
+    for (int address = 0; address <= 8; address++) begin
+      for (int hops = 1; hops < 64; hops = hops * 2) begin
+        expect_pass({2'b11, 6'd63 ^ 6'(hops), 8'(address)}, 16'hFFFF, address % 2);
+      end
+      expect_pass({2'b10, 6'd63, 8'(address)}, 16'hA5A5, address % 3);
+      ring_access(1'b1, 6'd63, 8'(address), 16'hFFFF, 0, header_out, data_out);
+      if (header_out !== {2'b01, 6'd62, 8'(address)} || data_out !== 16'hFFFF) begin
+        fail($sformatf("write with hop count 63 out as %h %h", header_out, data_out));
+      end
+    end
+    expect_read(8'h01, {13'd0, set_b.prb});
+    expect_read(8'h02, {14'd0, set_b.symbols});
+    expect_read(8'h03, {14'd0, set_b.comb});
+    expect_read(8'h04, {8'd0, set_b.root});
+    expect_read(8'h05, {4'd0, set_b.users});
+    expect_read(8'h06, 16'h0000);
+    wait_ring(8);
+    if (cfg_pending || copy_count != copies_before) begin
+      fail("a header with done set and not a broadcast started a transfer");
+    end
+    expect_active(set_b);
+
+    // Reset the ring with a commit in flight and a broadcast commit waiting behind it
+    $display("broadcast: ring reset while a broadcast commit waits");
+    copy_allowed = 1'b0;
+    write_shadow(set_a);
+    ring_write(8'h06, 16'h0000);
+    ring_broadcast(8'h06, 16'h0000);
+    expect_read(8'h06, 16'h0001);
+    pulse_ring_reset(RING_RESET_PS);
+    wait (!ring_out_ready);
+    wait (ring_out_ready);
+    copy_allowed = 1'b1;
+    wait_ring(20);
+    if (cfg_pending || copy_count != copies_before) begin
+      fail("a commit ended or cancelled by a ring reset reached the core");
+    end
+    expect_active(set_b);
+    expect_read(8'h06, 16'h0000);
+
+    // Cut a broadcast commit between its header and data word
+    // The next broadcast's data word reads as a commit header, so a node still in the old packet would commit.
+    $display("broadcast: commit cut by a ring reset");
+    @(negedge ring_clk);
+    ring_in_valid = 1'b1;
+    ring_in_data = {2'b11, 6'd63, 8'h06};
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    pulse_ring_reset(RING_RESET_PS);
+    wait (!ring_out_ready);
+    wait (ring_out_ready);
+    ring_broadcast(8'h04, 16'h4006);
+    wait_ring(12);
+    if (cfg_pending || copy_count != copies_before) begin
+      fail("a broadcast commit cut by a ring reset reached the core");
+    end
+    expect_active(set_b);
+    expect_read(8'h01, 16'h0000);
+    expect_read(8'h04, 16'h0006);
+    expect_read(8'h05, 16'h0000);
+    expect_read(8'h00, NODE_ID);
+    check_quiet(set_b);
+  endtask
+
   task automatic test_core_reset();
     // Reset the core alone while a set is in flight
     $display("core reset: mid-handshake, shorter than a ring cycle");
@@ -664,7 +874,7 @@
     @(negedge ring_clk);
     ring_in_valid = 1'b0;
     wait_ring(2);
-    if (out_words.size() != 2 || out_words[0] !== {2'b10, 6'd0, 8'h00} || out_words[1] !== 16'hC0B1) begin
+    if (out_words.size() != 2 || out_words[0] !== {2'b10, 6'd0, 8'h00} || out_words[1] !== NODE_ID) begin
       fail("ring access in the first cycle after the ring reset");
     end
     copy_allowed = 1'b1;
@@ -821,6 +1031,7 @@
     test_forwarding();
     test_commit();
     test_status();
+    test_broadcast();
     test_core_reset();
     test_ring_reset();
     test_stopped_clocks();
