// MAC array testbench

module mac_array_tb;

  import corvo_pkg::*;
  import corvo_schedule_pkg::*;

  localparam longint TIMEOUT = 400000;

  logic                   clk = 1'b0;
  logic                   reset = 1'b1;
  logic [USERS-1:0]       cfg_users = '0;
  logic                   upd_valid = 1'b0;
  logic                   upd_ready;
  logic                   upd_slot_end = 1'b0;
  logic                   upd_slot_start = 1'b0;
  logic [4:0]             upd_matrix = '0;
  logic [3:0]             upd_user = '0;
  logic [511:0]           upd_vector = '0;
  logic                   start_valid;
  logic                   start_slot;
  logic [3:0]             start_index;
  logic [31:0]            start_value;
  logic [LANES-1:0]       y_valid;
  logic [LANES-1:0][3:0]  y_index;
  logic [LANES-1:0]       y_first;
  logic [LANES-1:0][75:0] y_value;
  logic                   y_slot;
  logic                   pass_done;
  logic                   pass_slot;
  logic                   pass_run;
  logic                   pass_last;
  logic [3:0]             pass_user;
  logic [1:0][511:0]      v_vector = '0;
  logic                   norm_done = 1'b0;
  logic                   norm_slot = 1'b0;
  logic                   weight_fifo_full = 1'b0;
  logic                   array_idle;

  always #1 clk = !clk;

  corvo_mac_array dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .cfg_users        (cfg_users),
    .cfg_single_update (1'b0),
    .upd_valid        (upd_valid),
    .upd_ready        (upd_ready),
    .upd_slot_end     (upd_slot_end),
    .upd_slot_start   (upd_slot_start),
    .upd_matrix       (upd_matrix),
    .upd_user         (upd_user),
    .upd_vector       (upd_vector),
    .start_valid      (start_valid),
    .start_slot       (start_slot),
    .start_index      (start_index),
    .start_value      (start_value),
    .y_valid          (y_valid),
    .y_index          (y_index),
    .y_first          (y_first),
    .y_value          (y_value),
    .y_slot           (y_slot),
    .pass_done        (pass_done),
    .pass_slot        (pass_slot),
    .pass_run         (pass_run),
    .pass_last        (pass_last),
    .pass_user        (pass_user),
    .v_vector         (v_vector),
    .norm_done        (norm_done),
    .norm_slot        (norm_slot),
    .weight_fifo_full (weight_fifo_full),
    .array_idle       (array_idle)
  );

  // count check results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endfunction

  // read the case file
  typedef struct {
    bit           token;
    bit           slot_start;
    int           matrix;
    int           user;
    logic [511:0] vector;
  } update_t;

  typedef struct {
    int phase;
    int user;
  } pair_t;

  update_t      updates [$];
  logic [11:0]  masks [$];
  pair_t        pairs [$];
  int           expected_exponent [int];
  int           expected_column [int];
  logic [511:0] expected_start [int];
  logic [511:0] expected_v [int];
  logic [75:0]  expected_y [int];
  logic [63:0]  expected_entry [int];
  int           entry_keys [int][$];
  int           phases = 0;

  function automatic int matrix_key(input int phase, input int matrix);
    return phase * 32 + matrix;
  endfunction

  function automatic int pass_key(input int phase, input int matrix, input int number);
    return matrix_key(phase, matrix) * 16 + number;
  endfunction

  task automatic read_case(input string path);
    int           file;
    int           code;
    string        kind;
    int           phase;
    int           matrix;
    int           user;
    int           number;
    int           flag;
    int           exponent;
    int           column;
    logic [511:0] vector;
    logic [75:0]  sum;
    logic [11:0]  mask;
    update_t      update;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%s", kind) == 1) begin
      case (kind)
        "M": begin
          code = $fscanf(file, "%h", mask);
          masks.push_back(mask);
          phases++;
        end
        "U": begin
          code = $fscanf(file, "%d %d %d %h", flag, matrix, user, vector);
          update = '{token: 1'b0, slot_start: flag[0], matrix: matrix, user: user, vector: vector};
          updates.push_back(update);
        end
        "E": begin
          update = '{token: 1'b1, slot_start: 1'b0, matrix: 0, user: 0, vector: '0};
          updates.push_back(update);
        end
        "X": begin
          code = $fscanf(file, "%d %d %d %d %h", phase, matrix, exponent, column, vector);
          expected_exponent[matrix_key(phase, matrix)] = exponent;
          expected_column[matrix_key(phase, matrix)] = column;
          expected_start[matrix_key(phase, matrix)] = vector;
          if (matrix % 2 == 0) begin
            pairs.push_back('{phase: phase, user: matrix / 2});
          end
        end
        "C": begin
          code = $fscanf(file, "%d %d", phase, matrix);
          entry_keys[phase].push_back(matrix_key(phase, matrix));
          for (int index = 0; index < 136; index++) begin
            code = $fscanf(file, "%h", expected_entry[matrix_key(phase, matrix) * 136 + index]);
          end
        end
        "V": begin
          code = $fscanf(file, "%d %d %d %h", phase, matrix, number, vector);
          expected_v[pass_key(phase, matrix, number)] = vector;
        end
        "Y": begin
          code = $fscanf(file, "%d %d %d", phase, matrix, number);
          for (int index = 0; index < 16; index++) begin
            code = $fscanf(file, "%h", sum);
            expected_y[pass_key(phase, matrix, number) * 16 + index] = sum;
          end
        end
        default: begin
          $fatal(1, "bad line kind %s", kind);
        end
      endcase
    end
    $fclose(file);
    $display("read %0d updates and tokens, %0d phases, %0d matrix pairs", updates.size(), phases, pairs.size());
  endtask

  // count cycles
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drive the loader interface on the falling edge, because upd_ready comes
  // from registers only.
  int  gap_minimum = 0;
  int  gap_limit = 4;
  bit  loader_done = 1'b0;

  task automatic run_loader();
    foreach (updates[index]) begin
      repeat ($urandom_range(gap_minimum, gap_limit)) @(negedge clk);
      upd_valid = 1'b1;
      upd_slot_end = updates[index].token;
      upd_slot_start = updates[index].slot_start;
      upd_matrix = 5'(updates[index].matrix);
      upd_user = 4'(updates[index].user);
      upd_vector = updates[index].vector;
      while (!upd_ready) @(negedge clk);
      @(negedge clk);
      upd_valid = 1'b0;
      if (updates[index].token) begin
        $display("cycle %0d: slot end token accepted", cycle);
      end
    end
    loader_done = 1'b1;
  endtask

  // switch to the next phase's users at each eigen start
  int eigen_phase = 0;
  longint eigen_start_cycle [int];
  longint eigen_done_cycle [int];

  always @(posedge clk) begin
    if (dut.eigen_start) begin
      $display("cycle %0d: eigen phase %0d starts, users %03x", cycle, eigen_phase, cfg_users);
      eigen_start_cycle[eigen_phase] = cycle;
      eigen_phase <= eigen_phase + 1;
      if (eigen_phase + 1 < masks.size()) begin
        cfg_users <= masks[eigen_phase + 1];
      end
    end
    if (dut.eigen_done) begin
      eigen_done_cycle[eigen_phase - 1] = cycle;
      $display("cycle %0d: eigen phase %0d done", cycle, eigen_phase - 1);
    end
  end

  // keep a copy of every bank write
  logic [127:0] bank_copy [BANKS][256];

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (dut.u_bank_array.port_write[bank]) begin
        bank_copy[bank][dut.u_bank_array.port_address[bank]] = dut.u_bank_array.write_data[bank];
      end
    end
  end

  // check the stored entries of every matrix when its slot's eigen phase starts
  always @(posedge clk) begin
    int         matrix;
    int         index;
    int         bad;
    logic [7:0] location;
    logic [7:0] address;

    if (dut.eigen_start && entry_keys.exists(eigen_phase)) begin
      foreach (entry_keys[eigen_phase][key]) begin
        matrix = entry_keys[eigen_phase][key] % 32;
        index = 0;
        bad = 0;
        for (int row = 0; row < 16; row++) begin
          for (int col = row; col < 16; col++) begin
            location = entry_location(4'(row), 4'(col));
            address = 8'(MATRIX_WORDS * matrix) + 8'(location[4:1]);
            if (bank_copy[location[7:5]][address][64 * location[0] +: 64]
                != expected_entry[entry_keys[eigen_phase][key] * 136 + index]) begin
              bad++;
            end
            index++;
          end
        end
        check(bad == 0, $sformatf("entries of phase %0d matrix %0d, %0d wrong", eigen_phase, matrix, bad));
      end
    end
  end

  // count handshakes as the array sees them
  int handshakes = 0;

  always @(posedge clk) begin
    if (!reset && upd_valid && upd_ready) begin
      handshakes++;
    end
  end

  // measure update spacing
  longint last_update_start = -1;
  longint update_distance_min = 1000000;
  longint update_distance_max = 0;
  int     update_count = 0;

  always @(posedge clk) begin
    if (!reset && dut.u_accumulate_sequencer.start_update) begin
      if (last_update_start >= 0) begin
        if (cycle - last_update_start < update_distance_min) begin
          update_distance_min = cycle - last_update_start;
        end
        if (cycle - last_update_start > update_distance_max) begin
          update_distance_max = cycle - last_update_start;
        end
      end
      last_update_start = cycle;
      update_count++;
    end
  end

  // count bank accesses
  int conflicts = 0;
  int reads = 0;
  int writes = 0;

  always @(posedge clk) begin
    if (!reset) begin
      conflicts += $countones(dut.read_request & dut.write_request);
      reads += $countones(dut.read_request);
      writes += $countones(dut.write_request);
    end
  end

  // collect and check start columns
  logic [1:0][511:0] start_vector;
  int                start_count [2];
  int                start_pair = -1;
  int                slot_pair [2];

  always @(posedge clk) begin
    int key;

    if (!reset && start_valid) begin
      if (start_slot == 1'b0 && start_index == 4'd0) begin
        start_pair++;
      end
      slot_pair[start_slot] = start_pair;
      if (start_index == 4'd0) begin
        start_count[start_slot] = 0;
      end
      check(start_count[start_slot] == int'(start_index), "start column in index order");
      start_vector[start_slot][32 * start_index +: 32] = start_value;
      start_count[start_slot]++;
      if (start_index == 4'd15) begin
        key = matrix_key(pairs[start_pair].phase, 2 * pairs[start_pair].user + int'(start_slot));
        check(dut.u_eigen_sequencer.exponent[start_slot] == 5'(expected_exponent[key]),
              $sformatf("exponent of matrix %0d", 2 * pairs[start_pair].user + int'(start_slot)));
        check(dut.u_eigen_sequencer.best_index[start_slot] == 4'(expected_column[key]),
              $sformatf("start column index of matrix %0d", 2 * pairs[start_pair].user + int'(start_slot)));
        check(start_vector[start_slot] == expected_start[key],
              $sformatf("start column of matrix %0d", 2 * pairs[start_pair].user + int'(start_slot)));
        $display("cycle %0d: phase %0d matrix %0d start column %0d exponent %0d loaded", cycle,
                 pairs[start_pair].phase, 2 * pairs[start_pair].user + int'(start_slot),
                 expected_column[key], expected_exponent[key]);
        v_vector[start_slot] <= start_vector[start_slot];
      end
    end
  end

  // accumulate y as the vector store does
  logic signed [37:0] y_real [2][16];
  logic signed [37:0] y_imag [2][16];

  always @(posedge clk) begin
    if (!reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (y_valid[lane]) begin
          if (y_first[lane]) begin
            y_real[y_slot][y_index[lane]] = y_value[lane][37:0];
            y_imag[y_slot][y_index[lane]] = y_value[lane][75:38];
          end else begin
            y_real[y_slot][y_index[lane]] += y_value[lane][37:0];
            y_imag[y_slot][y_index[lane]] += y_value[lane][75:38];
          end
        end
      end
    end
  end

  // check passes and answer them like the normalizer, one at a time
  typedef struct {
    bit     slot;
    int     key;
    bit     last;
    bit     long_wait;
    longint ready;
  } norm_request_t;

  norm_request_t norm_queue [$];
  int            norm_delay_minimum = 1;
  int            norm_delay_maximum = 46;
  int            long_wait_percent = 10;
  int            long_waits = 0;
  int            pass_count [int];
  int            pass_pair = 0;
  int            passes_checked = 0;
  longint        last_pass_done = -1;
  longint        pass_distance_max = 0;

  always @(posedge clk) begin
    int            count;
    int            phase;
    int            user;
    int            number;
    int            key;
    bit            good;
    norm_request_t request;

    if (!reset && pass_done) begin
      phase = pairs[pass_pair].phase;
      user = pairs[pass_pair].user;
      count = pass_count.exists(pass_pair) ? pass_count[pass_pair] : 0;
      number = count / 2;
      check(pass_user == 4'(user), "pass user");
      check(pass_slot == 1'(count % 2), "pass slot order");
      check(pass_run == (number >= 5), "pass run");
      check(pass_last == (number == 4 || number == 9), "pass last");
      key = pass_key(phase, 2 * user + int'(pass_slot), number);
      good = 1'b1;
      for (int index = 0; index < 16; index++) begin
        if ({y_imag[pass_slot][index], y_real[pass_slot][index]} != expected_y[key * 16 + index]) begin
          good = 1'b0;
        end
      end
      check(good, $sformatf("y of phase %0d matrix %0d pass %0d", phase, 2 * user + int'(pass_slot), number + 1));
      passes_checked++;
      if (last_pass_done >= 0 && cycle - last_pass_done > pass_distance_max) begin
        pass_distance_max = cycle - last_pass_done;
      end
      last_pass_done = cycle;

      // answer later, sometimes with the weight FIFO full
      request.slot = pass_slot;
      request.key = key + 1;
      request.last = number == 9;
      request.long_wait = $urandom_range(0, 99) < long_wait_percent;
      if (request.long_wait) begin
        request.ready = cycle + longint'($urandom_range(60, 160));
        weight_fifo_full <= 1'b1;
        long_waits++;
      end else begin
        request.ready = cycle + longint'($urandom_range(norm_delay_minimum, norm_delay_maximum));
      end
      norm_queue.push_back(request);
      pass_count[pass_pair] = count + 1;
      if (count + 1 == 20) begin
        pass_pair++;
      end
    end
  end

  always @(posedge clk) begin
    norm_done <= 1'b0;
    if (!reset && norm_queue.size() > 0 && cycle >= norm_queue[0].ready) begin
      norm_done <= 1'b1;
      norm_slot <= norm_queue[0].slot;
      if (!norm_queue[0].last) begin
        v_vector[norm_queue[0].slot] <= expected_v[norm_queue[0].key];
      end
      if (norm_queue[0].long_wait) begin
        long_waits--;
        if (long_waits == 0) begin
          weight_fifo_full <= 1'b0;
        end
      end
      void'(norm_queue.pop_front());
    end
  end

  // run the case
  string case_path;

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "missing +case=FILE");
    end
    void'($value$plusargs("gap_min=%d", gap_minimum));
    void'($value$plusargs("gap=%d", gap_limit));
    void'($value$plusargs("norm_min=%d", norm_delay_minimum));
    void'($value$plusargs("norm_max=%d", norm_delay_maximum));
    void'($value$plusargs("long_wait=%d", long_wait_percent));
    read_case(case_path);
    cfg_users = masks[0];
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    check(upd_ready == 1'b0, "no update taken before one is offered");

    fork
      run_loader();
    join_none

    while (!(loader_done && pass_pair == pairs.size() && norm_queue.size() == 0) && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    check(cycle < TIMEOUT, "finished before the timeout");
    check(array_idle == 1'b1, "array idle at the end");
    check(conflicts == 0, "no bank conflicts");
    check(passes_checked == 20 * pairs.size(), "every pass checked");
    check(handshakes == updates.size(), "one handshake per update and token");

    $display("updates: %0d, start distance %0d to %0d cycles", update_count, update_distance_min,
             update_distance_max);
    $display("bank reads %0d, writes %0d, conflicts %0d", reads, writes, conflicts);
    $display("largest distance between pass completions: %0d cycles", pass_distance_max);
    for (int phase = 0; phase < phases; phase++) begin
      if (eigen_start_cycle.exists(phase) && eigen_done_cycle.exists(phase)) begin
        $display("eigen phase %0d: %0d users, %0d cycles, %0d over %0d passes of %0d cycles",
                 phase, $countones(masks[phase]), eigen_done_cycle[phase] - eigen_start_cycle[phase],
                 eigen_done_cycle[phase] - eigen_start_cycle[phase]
                   - 20 * $countones(masks[phase]) * EIGEN_CYCLES,
                 20 * $countones(masks[phase]), EIGEN_CYCLES);
      end
    end
    $display("mac_array_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "mac_array_tb failed");
    end
    $finish;
  end

endmodule
