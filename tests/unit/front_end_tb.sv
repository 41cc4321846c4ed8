// Front end testbench

module front_end_tb;

  timeunit 1ns;
  timeprecision 10ps;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic [63:0]  sounding_tdata = '0;
  logic         sounding_tvalid = 1'b0;
  logic         sounding_tready;
  logic         sounding_tlast = 1'b0;
  logic [1:0]   sounding_tuser = 2'd0;
  logic [2:0]   cfg_prb_code = 3'd0;
  logic [1:0]   cfg_sym_code = 2'd0;
  logic [1:0]   cfg_comb = 2'd0;
  logic [7:0]   cfg_root = 8'd0;
  logic [11:0]  cfg_users = 12'd0;
  logic         cfg_valid = 1'b0;
  logic         cfg_pending = 1'b0;
  logic         upd_valid;
  logic         upd_ready = 1'b0;
  logic         upd_slot_end;
  logic         upd_slot_start;
  logic [4:0]   upd_matrix;
  logic [3:0]   upd_user;
  logic [511:0] upd_vector;
  logic         between_slots;
  logic         front_idle;
  logic [7:0]   status_good_slots;
  logic [3:0]   status_dropped_slots;

  always #0.5 clk = ~clk;

  corvo_front_end dut (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .sounding_tdata       (sounding_tdata),
    .sounding_tvalid      (sounding_tvalid),
    .sounding_tready      (sounding_tready),
    .sounding_tlast       (sounding_tlast),
    .sounding_tuser       (sounding_tuser),
    .cfg_prb_code         (cfg_prb_code),
    .cfg_sym_code         (cfg_sym_code),
    .cfg_comb             (cfg_comb),
    .cfg_root             (cfg_root),
    .cfg_users            (cfg_users),
    .cfg_valid            (cfg_valid),
    .cfg_pending          (cfg_pending),
    .upd_valid            (upd_valid),
    .upd_ready            (upd_ready),
    .upd_slot_end         (upd_slot_end),
    .upd_slot_start       (upd_slot_start),
    .upd_matrix           (upd_matrix),
    .upd_user             (upd_user),
    .upd_vector           (upd_vector),
    .between_slots        (between_slots),
    .front_idle           (front_idle),
    .status_good_slots    (status_good_slots),
    .status_dropped_slots (status_dropped_slots)
  );

  // Expected updates
  int           expect_kind [$];
  int           expect_matrix [$];
  int           expect_user [$];
  int           expect_start [$];
  logic [511:0] expect_vector [$];
  int           expect_good;
  int           after_reset = 0;
  int           expect_dropped;
  int           received = 0;
  int           slot_ends = 0;
  int           passed = 0;
  int           failed = 0;
  longint       cycle = 0;

  // Case lines
  int          case_kind [$];
  logic [63:0] case_word [$];
  int          case_extra [$];
  bit          pending_at [];

  // Options
  int pending_beats = 0;
  int reset_at = -1;
  int gap_percent = 10;
  int ready_percent = 60;
  int update_cycles = 0;
  int seed = 1;
  int transform_limit = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  task automatic load_expect(input string path);
    int           fd;
    int           kind;
    int           matrix;
    int           user;
    int           start;
    logic [511:0] vector;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(fd, "%d %d %d %d %h\n", kind, matrix, user, start, vector) == 5) begin
      if (kind == 3) begin
        expect_good = matrix;
        expect_dropped = user;
      end else if (kind == 4) begin
        after_reset = expect_kind.size();
      end else begin
        expect_kind.push_back(kind);
        expect_matrix.push_back(matrix);
        expect_user.push_back(user);
        expect_start.push_back(start);
        expect_vector.push_back(vector);
      end
    end
    $fclose(fd);
    $display("loaded %0d expected updates and slot ends from %s", expect_kind.size(), path);
  endtask

  // Count cycles and watch the transform time of each group
  int idft_cycles = 0;
  int idft_longest = 0;
  int idft_groups = 0;
  int stall_cycles = 0;
  int gated_cycles = 0;

  always @(posedge clk) begin
    cycle++;
    if (dut.u_idft.running) begin
      idft_cycles++;
    end else if (idft_cycles != 0) begin
      idft_groups++;
      if (idft_cycles > idft_longest) begin
        idft_longest = idft_cycles;
      end
      idft_cycles = 0;
    end
    if (sounding_tvalid && !sounding_tready) begin
      stall_cycles++;
    end
    if (dut.u_idft.clock_enable) begin
      gated_cycles++;
    end
  end

  // Check that the receiver frames no beat while the reset is asserted
  // A beat that the port took just before the reset waits in the receiver's beat register.
  always @(posedge clk) begin
    if (reset) begin
      check(!dut.u_sounding_rx.accept, "beat framed during a reset");
    end
  end

  // Check that no beat enters between slots while a configuration waits
  always @(posedge clk) begin
    if (sounding_tvalid && sounding_tready && cfg_pending && between_slots) begin
      check(1'b0, "beat accepted between slots while a configuration waits");
    end
  end

  // Check every update against the model
  int busy_left = 0;

  always @(posedge clk) begin
    if (upd_valid && upd_ready && !reset) begin
      busy_left = update_cycles;
      if (received >= expect_kind.size()) begin
        check(1'b0, "update beyond the expected sequence");
      end else begin
        if (expect_kind[received] == 2) begin
          check(upd_slot_end == 1'b1, $sformatf("item %0d: slot end expected", received));
          if (upd_slot_end) begin
            slot_ends++;
            $display("slot end %0d at cycle %0d after %0d items", slot_ends, cycle, received + 1);
          end
        end else begin
          check(upd_slot_end == 1'b0, $sformatf("item %0d: update expected, slot end seen", received));
          check(upd_matrix == 5'(expect_matrix[received]), $sformatf("item %0d: matrix %0d, expected %0d", received, upd_matrix, expect_matrix[received]));
          check(upd_user == 4'(expect_user[received]), $sformatf("item %0d: user %0d, expected %0d", received, upd_user, expect_user[received]));
          check(upd_slot_start == 1'(expect_start[received]), $sformatf("item %0d: slot start %0d, expected %0d", received, upd_slot_start, expect_start[received]));
          check(upd_vector == expect_vector[received], $sformatf("item %0d: vector %h, expected %h", received, upd_vector, expect_vector[received]));
        end
      end
      received++;
    end else if (busy_left > 0) begin
      busy_left--;
    end
  end

  // Drive the update handshake
  always @(negedge clk) begin
    upd_ready <= !reset && (busy_left == 0) && ($urandom_range(99) < ready_percent);
  end

  // Wait until a beat is accepted
  task automatic send_beat(input logic [63:0] data, input logic last, input logic [1:0] user);
    bit accepted;
    while ($urandom_range(99) < gap_percent) begin
      sounding_tvalid = 1'b0;
      @(negedge clk);
    end
    sounding_tdata = data;
    sounding_tlast = last;
    sounding_tuser = user;
    sounding_tvalid = 1'b1;
    do begin
      #0.1;
      accepted = sounding_tready;
      @(negedge clk);
    end while (!accepted);
    sounding_tvalid = 1'b0;
  endtask

  // Reset in the middle of the stream and skip the updates that the reset cuts off
  task automatic reset_front_end();
    $display("reset at cycle %0d after %0d of %0d items", cycle, received, after_reset);
    check(received <= after_reset, "more updates than the stream before the reset gives");
    reset = 1'b1;
    cfg_valid = 1'b0;
    repeat (6) @(negedge clk);
    check(sounding_tready == 1'b0, "ready during a reset in the stream");
    check(upd_valid == 1'b0, "update valid during a reset");
    check(front_idle && between_slots, "front end not empty after a reset");
    received = after_reset;
    reset = 1'b0;
    repeat (3) @(negedge clk);
    cfg_valid = 1'b1;
  endtask

  // Apply a configuration, at a slot boundary once one has been used
  task automatic apply_config(input logic [63:0] word);
    if (cfg_valid) begin
      cfg_pending = 1'b1;
      do begin
        @(negedge clk);
      end while (!(between_slots && front_idle));
      check(sounding_tready == 1'b0, "ready while a configuration waits between slots");
    end
    cfg_prb_code = word[2:0];
    cfg_sym_code = word[4:3];
    cfg_comb = word[6:5];
    cfg_root = word[14:7];
    cfg_users = word[26:15];
    cfg_valid = 1'b1;
    cfg_pending = 1'b0;
    $display("configuration n_prb %0d, n_sym %0d, comb %0d, root %0d, users %03h", 8 * (word[2:0] + 1), word[4:3] + 1, word[6:5], word[14:7], word[26:15]);
  endtask

  initial begin
    string case_path;
    string expect_path;
    int    fd;
    int    kind;
    int    beats;
    int    back;
    int    status;
    logic [63:0] word;
    int    extra;
    string line;

    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "give +case=FILE");
    end
    if (!$value$plusargs("expect=%s", expect_path)) begin
      $fatal(1, "give +expect=FILE");
    end
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("update_cycles=%d", update_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pending=%d", pending_beats));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("transform_limit=%d", transform_limit));
    void'($urandom(seed));
    load_expect(expect_path);
    beats = 0;

    // Hold reset and check that the stream is held off
    repeat (8) @(negedge clk);
    check(sounding_tready == 1'b0, "ready during reset");
    reset = 1'b0;
    repeat (4) @(negedge clk);
    check(sounding_tready == 1'b0, "ready before a configuration");

    // Read the case
    fd = $fopen(case_path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", case_path);
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      status = $sscanf(line, "%d %h %h", kind, word, extra);
      if (status != 3 || kind == 2) begin
        continue;
      end
      if (kind == 3) begin
        break;
      end
      case_kind.push_back(kind);
      case_word.push_back(word);
      case_extra.push_back(extra);
    end
    $fclose(fd);

    // Raise the pending flag some beats ahead of every later configuration, after its slot started
    pending_at = new[case_kind.size()];
    if (pending_beats > 0) begin
      for (int index = 1; index < case_kind.size(); index++) begin
        if (case_kind[index] == 0) begin
          back = index;
          for (int count = 0; count < pending_beats && case_kind[back-1] == 1 && case_extra[back-1][1] == 0; count++) begin
            back--;
          end
          pending_at[back] = 1'b1;
        end
      end
    end

    // Stream the case
    for (int index = 0; index < case_kind.size(); index++) begin
      if (pending_at[index] && cfg_valid) begin
        cfg_pending = 1'b1;
        $display("configuration pending from cycle %0d", cycle);
      end
      if (case_kind[index] == 0) begin
        apply_config(case_word[index]);
      end else begin
        send_beat(case_word[index], case_extra[index][0], case_extra[index][2:1]);
        beats++;
        if (beats == reset_at) begin
          reset_front_end();
        end
        if (beats % 5000 == 0) begin
          $display("sent %0d beats, %0d items checked", beats, received);
        end
      end
    end
    $display("sent %0d beats at cycle %0d", beats, cycle);

    // Drain
    fork
      begin
        wait (received >= expect_kind.size() && front_idle);
      end
      begin
        repeat (200000) @(negedge clk);
        check(1'b0, "timeout while draining");
      end
    join_any
    disable fork;
    repeat (50) @(negedge clk);

    check(received == expect_kind.size(), $sformatf("%0d items received, %0d expected", received, expect_kind.size()));
    check(status_good_slots == 8'(expect_good), $sformatf("good slots %0d, expected %0d", status_good_slots, expect_good));
    check(status_dropped_slots == 4'(expect_dropped), $sformatf("dropped slots %0d, expected %0d", status_dropped_slots, expect_dropped));
    check(front_idle && between_slots, "front end not idle at the end");
    $display("transform: %0d groups, longest %0d cycles, clock on for %0d of %0d cycles; stream held for %0d cycles", idft_groups, idft_longest, gated_cycles, cycle, stall_cycles);
    if (transform_limit > 0) begin
      check(idft_longest <= transform_limit, $sformatf("a group took %0d cycles to transform, more than %0d", idft_longest, transform_limit));
    end
    $display("front end: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "front end test failed");
    end
    $finish;
  end

endmodule
