// Corvo-BFW testbench

module corvo_bfw_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import corvo_pkg::*;

  localparam int ERROR_LIMIT = 10;
  localparam int STALL_CYCLES = 200000;
  localparam int DRAIN_CYCLES = 200000;
  localparam int QUIET_CYCLES = 400;
  localparam int STATUS_POLLS = 200;
  localparam logic [15:0] RING_ID = 16'hC0B2;

  // Clocks and resets
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit core_clock_run = 1'b1;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = core_clock_run ? ~clk : 1'b0;
  end

  // Start the ring clock 0.3 ns off the core clock grid so that the two never share an edge
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Device under test
  // Every input changes on a falling clock edge and every output is sampled on a rising one. Verilator can
  // commit an assignment made by a task resumed at the rising edge before the DUT samples its inputs.
  logic [63:0] sounding_tdata = '0;
  logic sounding_tvalid = 1'b0;
  logic sounding_tlast = 1'b0;
  logic [1:0] sounding_tuser = '0;
  wire sounding_tready;
  wire [63:0] weight_tdata;
  wire weight_tvalid;
  logic weight_tready = 1'b0;
  wire weight_tlast;
  wire [6:0] weight_tuser;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire ring_out_ready;
  wire [16:0] scan_out;

  corvo_bfw dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .sounding_tdata(sounding_tdata),
    .sounding_tvalid(sounding_tvalid),
    .sounding_tready(sounding_tready),
    .sounding_tlast(sounding_tlast),
    .sounding_tuser(sounding_tuser),
    .weight_tdata(weight_tdata),
    .weight_tvalid(weight_tvalid),
    .weight_tready(weight_tready),
    .weight_tlast(weight_tlast),
    .weight_tuser(weight_tuser),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_out_ready(ring_out_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // Errors and the end of a run
  int errors = 0;
  int weights_taken = 0;

  int vectors_checked = 0;
  int vectors_invalid = 0;
  int pairs_checked = 0;

  function automatic void finish_run();
    $display("cycle %0d: %0d weight beats taken", cycle, weights_taken);
    $display("cycle %0d: %0d vectors checked for norm, %0d flagged invalid, %0d pairs checked for orthogonality",
             cycle, vectors_checked, vectors_invalid, pairs_checked);
    if (errors == 0) begin
      $display("cycle %0d: all checks passed", cycle);
      $display("BENCH PASS");
    end else begin
      $display("cycle %0d: %0d errors", cycle, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic void fatal(string message);
    fail(message);
    finish_run();
  endfunction

  // Random numbers
  // Each stream keeps its own xorshift state, so a seed gives the same stimulus in every simulator.
  int unsigned stream_random = 32'h1;
  int unsigned ready_random = 32'h2;
  int unsigned ring_random = 32'h3;

  function automatic int unsigned xorshift(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    return state ^ (state << 5);
  endfunction

  function automatic int unsigned stream_draw();
    stream_random = xorshift(stream_random);
    return stream_random;
  endfunction

  function automatic int unsigned ready_draw();
    ready_random = xorshift(ready_random);
    return ready_random;
  endfunction

  function automatic int unsigned ring_draw();
    ring_random = xorshift(ring_random);
    return ring_random;
  endfunction

  // Case data
  // Slots of every loaded case are numbered in one sequence.
  string case_name [$];
  int case_first_slot [$];
  int case_slot_total [$];
  logic [63:0] beat_data [$];
  logic [2:0] beat_side [$];
  int slot_case [$];
  int slot_number [$];
  int slot_beat_first [$];
  int slot_beat_total [$];
  int slot_weight_first [$];
  int slot_weight_total [$];
  bit slot_configured [$];
  logic [63:0] slot_config [$];
  longint slot_end_cycle [$];
  longint slot_weight_cycle [$];
  int slot_weights_seen [$];
  logic [63:0] weight_data [$];
  logic [8:0] weight_side [$];

  function automatic int new_case(string name);
    case_name.push_back(name);
    case_first_slot.push_back(slot_case.size());
    case_slot_total.push_back(0);
    return case_name.size() - 1;
  endfunction

  function automatic int new_slot(int id, bit configured, logic [63:0] config_word);
    slot_case.push_back(id);
    slot_number.push_back(case_slot_total[id]);
    slot_beat_first.push_back(beat_data.size());
    slot_beat_total.push_back(0);
    slot_weight_first.push_back(weight_data.size());
    slot_weight_total.push_back(0);
    slot_configured.push_back(configured);
    slot_config.push_back(config_word);
    slot_end_cycle.push_back(0);
    slot_weight_cycle.push_back(0);
    slot_weights_seen.push_back(0);
    case_slot_total[id]++;
    return slot_case.size() - 1;
  endfunction

  task automatic load_case(input string name, output int id);
    int file;
    string line;
    int kind;
    logic [63:0] data;
    logic [8:0] side;
    bit configured;
    logic [63:0] config_word;
    int slot;

    file = $fopen({"tests/cases/", name, ".txt"}, "r");
    if (file == 0)
      fatal($sformatf("cannot open tests/cases/%s.txt", name));
    id = new_case(name);
    configured = 1'b0;
    config_word = '0;
    slot = -1;

    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %h %h", kind, data, side) != 3)
        continue;
      case (kind)
        0: begin
          configured = 1'b1;
          config_word = data;
        end
        1: begin
          if (side[1]) begin
            slot = new_slot(id, configured, config_word);
            configured = 1'b0;
          end
          if (slot < 0)
            fatal($sformatf("case %s has a beat before the first slot start", name));
          beat_data.push_back(data);
          beat_side.push_back(side[2:0]);
          slot_beat_total[slot]++;
        end
        2: begin
          weight_data.push_back(data);
          weight_side.push_back(side);
          slot_weight_total[slot]++;
        end
        default: ;
      endcase
    end
    $fclose(file);

    $display("case %s: %0d slots, %0d sounding beats, %0d weight beats", name, case_slot_total[id],
             beat_data.size() - slot_beat_first[case_first_slot[id]],
             weight_data.size() - slot_weight_first[case_first_slot[id]]);
  endtask

  function automatic int case_slot(int id, int number);
    return case_first_slot[id] + number;
  endfunction

  function automatic string slot_text(int slot);
    return $sformatf("case %s slot %0d", case_name[slot_case[slot]], slot_number[slot]);
  endfunction

  // Expected weight beats
  logic [63:0] expect_data [$];
  logic [8:0] expect_side [$];
  int expect_slot [$];
  int expect_index [$];
  bit vector_separated = 1'b0;
  bit vector_single_update = 1'b0;

  function automatic void expect_weights(int slot);
    for (int i = 0; i < slot_weight_total[slot]; i++) begin
      expect_data.push_back(weight_data[slot_weight_first[slot] + i]);
      expect_side.push_back(weight_side[slot_weight_first[slot] + i]);
      expect_slot.push_back(slot);
      expect_index.push_back(i);
    end
  endfunction

  // Check that a slot's expected weights follow the vector order of its user mask
  // Checking the case file against the mask keeps the order check independent of the model.
  function automatic void check_order(int slot, logic [11:0] users);
    int index;
    logic [6:0] side;
    logic [8:0] listed;

    index = 0;
    for (int user = 0; user < 12; user++) begin
      if (!users[user])
        continue;
      for (int vector = 0; vector < 4; vector++) begin
        for (int beat = 0; beat < 8; beat++) begin
          side = {vector[1], vector[0], 4'(user), beat == 7};
          listed = index < slot_weight_total[slot] ? weight_side[slot_weight_first[slot] + index] : '0;
          if (index < slot_weight_total[slot] && listed[6:0] !== side)
            fail($sformatf("%s vector %0d beat %0d is listed with tuser %h tlast %b, expected %h %b",
                           slot_text(slot), index / 8, index % 8, listed[6:1], listed[0], side[6:1], side[0]));
          index++;
        end
      end
    end
    if (index != slot_weight_total[slot])
      fail($sformatf("%s lists %0d weight beats, its user mask %03h gives %0d", slot_text(slot),
                     slot_weight_total[slot], users, index));
  endfunction

  function automatic void forget_weights();
    expect_data.delete();
    expect_side.delete();
    expect_slot.delete();
    expect_index.delete();
  endfunction

  // Weight stream checks
  bit weight_stalled = 1'b0;
  logic [71:0] weight_stalled_beat = '0;

  function automatic void take_weight();
    logic [7:0] side;
    int slot;
    int index;

    side = {weight_tuser, weight_tlast};
    weights_taken++;
    if (expect_data.size() == 0) begin
      fail($sformatf("unexpected weight beat: tdata %h tuser %h tlast %b", weight_tdata, weight_tuser,
                     weight_tlast));
      return;
    end
    slot = expect_slot.pop_front();
    index = expect_index.pop_front();
    if (weight_tdata !== expect_data[0] || side !== expect_side[0][7:0])
      fail($sformatf("weight mismatch at %s vector %0d beat %0d: tdata %h tuser %h tlast %b, expected %h %h %b",
                     slot_text(slot), index / 8, index % 8, weight_tdata, weight_tuser, weight_tlast,
                     expect_data[0], expect_side[0][7:1], expect_side[0][0]));

    // Hold a second eigenvector to the tight orthogonality limit where the model found the eigenvalues apart
    // Note whether the vector comes from a slot of 8 PRBs and one symbol, whose matrices have one update each.
    if (index % 8 == 0) begin
      vector_separated = expect_side[0][8];
      vector_single_update = slot_config[slot][4:0] == 5'd0;
    end

    void'(expect_data.pop_front());
    void'(expect_side.pop_front());
    slot_weights_seen[slot]++;
    if (index == slot_weight_total[slot] - 1) begin
      slot_weight_cycle[slot] = cycle;
      $display("cycle %0d: %s, %0d weight beats checked", cycle, slot_text(slot), slot_weight_total[slot]);
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      weight_stalled <= 1'b0;
    end else begin
      if (weight_tvalid !== 1'b0 && weight_tvalid !== 1'b1)
        fail("weight_tvalid is unknown");
      if (weight_stalled) begin
        if (weight_tvalid !== 1'b1)
          fail("weight_tvalid fell before the beat was taken");
        else if ({weight_tdata, weight_tuser, weight_tlast} !== weight_stalled_beat)
          fail("weight beat changed while weight_tready was low");
      end
      if (weight_tvalid === 1'b1 && weight_tready)
        take_weight();
      weight_stalled <= weight_tvalid === 1'b1 && !weight_tready;
      weight_stalled_beat <= {weight_tdata, weight_tuser, weight_tlast};
    end
  end

  // Eigenvector properties
  // Every vector not flagged invalid must have a squared norm of 2^28 within NORM_TOLERANCE, and every valid
  // second eigenvector an inner product with the valid first one of its user and subband below
  // INNER_TOLERANCE where the case marks the eigenvalues at least 1% apart, else below
  // INNER_TOLERANCE_LOOSE. A vector flagged invalid must be zero. The limits come from the model's worst cases.
  localparam longint UNIT_ENERGY = 64'd268_435_456;
  localparam longint NORM_TOLERANCE = 64'd536_871;
  localparam real INNER_TOLERANCE = 131072.0;
  localparam real INNER_TOLERANCE_LOOSE = 33554432.0;

  wire weight_invalid = weight_tuser[6];
  int property_beat = 0;
  logic signed [15:0] property_vector [32];
  logic signed [15:0] first_vectors [32][32];
  bit first_valid [32];

  function automatic void check_vector(logic [5:0] tag, bit invalid);
    longint energy;
    real inner_real;
    real inner_imag;
    real limit;
    int pair;
    string name;

    name = $sformatf("user %0d subband %0d eigenvector %0d", tag[3:0], tag[4], tag[5]);
    pair = int'(tag[4:0]);
    energy = 0;
    for (int part = 0; part < 32; part++)
      energy += longint'(property_vector[part]) ** 2;
    vectors_checked++;

    if (invalid) begin
      vectors_invalid++;
      if (energy != 0)
        fail($sformatf("%s is flagged invalid but has a squared norm of %0d", name, energy));
    end else if (energy < UNIT_ENERGY - NORM_TOLERANCE || energy > UNIT_ENERGY + NORM_TOLERANCE) begin
      fail($sformatf("%s has a squared norm of %0d, expected 2^28 within %0d", name, energy, NORM_TOLERANCE));
    end

    // Store a first eigenvector, or compare a second one with it
    if (!tag[5]) begin
      first_valid[pair] = !invalid;
      for (int part = 0; part < 32; part++)
        first_vectors[pair][part] = property_vector[part];
      return;
    end
    // A matrix of a single update has no second eigenvector that the fixed point can resolve
    if (vector_single_update && !invalid)
      fail($sformatf("%s of a slot of 8 PRBs and one symbol is not flagged invalid", name));
    if (invalid || !first_valid[pair])
      return;
    inner_real = 0.0;
    inner_imag = 0.0;
    for (int element = 0; element < 16; element++) begin
      real ur;
      real ui;
      real vr;
      real vi;

      ur = real'(first_vectors[pair][2 * element]);
      ui = real'(first_vectors[pair][2 * element + 1]);
      vr = real'(property_vector[2 * element]);
      vi = real'(property_vector[2 * element + 1]);
      inner_real += ur * vr + ui * vi;
      inner_imag += ur * vi - ui * vr;
    end
    pairs_checked++;
    limit = vector_separated ? INNER_TOLERANCE : INNER_TOLERANCE_LOOSE;
    if (inner_real * inner_real + inner_imag * inner_imag > limit * limit)
      fail($sformatf("%s has an inner product of (%.0f, %.0f) with the first eigenvector, limit %.0f", name,
                     inner_real, inner_imag, limit));
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      property_beat <= 0;
      for (int pair = 0; pair < 32; pair++)
        first_valid[pair] <= 1'b0;
    end else if (weight_tvalid === 1'b1 && weight_tready) begin
      for (int part = 0; part < 4; part++)
        property_vector[4 * (property_beat % 8) + part] = $signed(weight_tdata[16 * part +: 16]);
      if (weight_tlast === 1'b1) begin
        if (property_beat == 7)
          check_vector(weight_tuser[5:0], weight_invalid);
        property_beat <= 0;
      end else begin
        property_beat <= property_beat + 1;
      end
    end
  end

  // Core reset checks
  // Outputs get four clk edges after rst_n falls, because the reset synchronizer asserts on the second edge
  // and the output flops reset synchronously.
  bit reset_seen = 1'b0;
  int reset_edges = 0;
  int since_release = 1000;
  bit hold_off = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_edges <= reset_edges + 1;
      since_release <= 0;
      if (reset_edges >= 4)
        reset_seen <= 1'b1;
      if (reset_seen && reset_edges >= 4) begin
        if (weight_tvalid !== 1'b0)
          fail("weight_tvalid is not low during core reset");
        if (sounding_tready !== 1'b0)
          fail("sounding_tready is not low during core reset");
      end
    end else begin
      reset_edges <= 0;
      if (since_release < 1000)
        since_release <= since_release + 1;
      if (sounding_tready !== 1'b0 && sounding_tready !== 1'b1)
        fail("sounding_tready is unknown");
      if (since_release < 4 && sounding_tready !== 1'b0)
        fail($sformatf("sounding_tready high %0d cycles after core reset release", since_release + 1));
      if (hold_off && sounding_tready !== 1'b0)
        fail("sounding_tready high before a configuration was committed");
    end
  end

  // Weight ready patterns
  // 0 always ready, 1 random half, 2 ready one cycle in eight, 3 random windows of up to 1500 cycles
  int ready_mode = 0;
  int ready_window = 0;

  always @(negedge clk) begin
    case (ready_mode)
      1: weight_tready = ready_draw() % 2 == 0;
      2: weight_tready = ready_draw() % 8 == 0;
      3: begin
        if (ready_window > 0) begin
          ready_window--;
        end else begin
          ready_window = 1 + ready_draw() % 1500;
          weight_tready = !weight_tready;
        end
      end
      default: weight_tready = 1'b1;
    endcase
  end

  // Sounding stream driver
  // 0 no gaps, 1 one idle cycle in every 16, 2 random idle quarter, 3 random bursts
  int gap_mode = 0;
  int burst_left = 0;
  int beats_in_slot = 0;
  bit sounding_taken = 1'b0;
  longint sounding_taken_cycle = 0;

  always @(posedge clk) begin
    sounding_taken <= rst_n === 1'b1 && sounding_tvalid && sounding_tready === 1'b1;
    sounding_taken_cycle <= cycle;
  end

  function automatic bit offer_beat();
    case (gap_mode)
      1: return cycle % 16 != 15;
      2: return stream_draw() % 4 != 0;
      3: begin
        if (burst_left > 0) begin
          burst_left--;
          return 1'b1;
        end
        if (burst_left < 0) begin
          burst_left++;
          return 1'b0;
        end
        burst_left = stream_draw() % 2 == 0 ? 1 + stream_draw() % 40 : -(1 + stream_draw() % 10);
        return 1'b0;
      end
      default: return 1'b1;
    endcase
  endfunction

  // Stream beats first to stop - 1 of a slot, holding every offered beat until it is taken
  // Called while clk is low, the first beat goes out in this cycle.
  task automatic stream_slot(int slot, int first = 0, int stop = -1);
    int beat;
    int last;
    int waited;
    bit holding;

    last = stop < 0 ? slot_beat_total[slot] : stop;
    beat = first;
    holding = 1'b0;
    waited = 0;
    beats_in_slot = first;
    if (clk !== 1'b0)
      @(negedge clk);
    forever begin
      if (!holding) begin
        if (beat == last)
          break;
        if (offer_beat()) begin
          sounding_tvalid = 1'b1;
          sounding_tdata = beat_data[slot_beat_first[slot] + beat];
          {sounding_tuser, sounding_tlast} = beat_side[slot_beat_first[slot] + beat];
          holding = 1'b1;
          waited = 0;
        end else begin
          sounding_tvalid = 1'b0;
          sounding_tdata = {stream_draw(), stream_draw()};
          {sounding_tuser, sounding_tlast} = 3'(stream_draw());
        end
      end
      @(negedge clk);
      if (holding && sounding_taken) begin
        if (beat == 0 && waited > 0)
          $display("cycle %0d: %s first beat held %0d cycles", cycle, slot_text(slot), waited);
        holding = 1'b0;
        beat++;
        beats_in_slot = beat;
        if (beat == slot_beat_total[slot])
          slot_end_cycle[slot] = sounding_taken_cycle;
      end else if (holding) begin
        waited++;
        if (waited > STALL_CYCLES)
          fatal($sformatf("%s beat %0d not taken after %0d cycles", slot_text(slot), beat, STALL_CYCLES));
      end
    end
    sounding_tvalid = 1'b0;
  endtask

  // Wait for every expected weight beat, then check that the stream stays quiet
  task automatic drain();
    int waited;

    waited = 0;
    while (expect_data.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_CYCLES)
        fatal($sformatf("%0d weight beats missing after %0d cycles, next is %s vector %0d beat %0d",
                        expect_data.size(), DRAIN_CYCLES, slot_text(expect_slot[0]), expect_index[0] / 8,
                        expect_index[0] % 8));
    end
    repeat (QUIET_CYCLES) @(posedge clk);
    if (weight_tvalid !== 1'b0)
      fail("weight_tvalid high after the last expected beat");
  endtask

  // Register ring
  // The monitor predicts every word that the node forwards from a model of the node's registers.
  logic [15:0] shadow [1:5];
  bit model_header_next = 1'b1;
  logic [15:0] model_header = '0;
  bit model_served = 1'b0;
  bit model_broadcast = 1'b0;
  bit ring_armed = 1'b0;
  bit ring_was_ready = 1'b0;
  bit ring_reset_seen = 1'b1;
  int ring_release_edges = 0;
  int ring_reset_edges = 0;
  bit ring_words_in_reset = 1'b0;
  bit sent_valid = 1'b0;
  logic [15:0] sent_data = '0;
  logic [15:0] ring_answers [$];
  int commits_driven = 0;

  initial begin
    for (int a = 1; a <= 5; a++)
      shadow[a] = '0;
  end

  function automatic logic [15:0] register_mask(logic [7:0] address);
    case (address)
      8'h01: return 16'h0007;
      8'h02, 8'h03: return 16'h0003;
      8'h04: return 16'h00FF;
      8'h05: return 16'h0FFF;
      default: return 16'h0000;
    endcase
  endfunction

  // Predict the forwarded word and the bits of it that are known
  function automatic void forward_word(input logic [15:0] word, output logic [15:0] expected,
                                       output logic [15:0] known);
    logic [7:0] address;

    known = 16'hFFFF;
    expected = word;
    if (model_header_next) begin
      model_header = word;
      model_served = !word[15] && word[13:8] == 6'd0;
      model_broadcast = word[15:14] == 2'b11 && word[13:8] == 6'd63;
      if (model_served)
        expected = word | 16'h8000;
      else if (!word[15])
        expected = {word[15:14], word[13:8] - 6'd1, word[7:0]};
    end else if (model_served || model_broadcast) begin
      address = model_header[7:0];
      if (model_header[14]) begin
        if (address >= 8'h01 && address <= 8'h05)
          shadow[address[2:0]] = word & register_mask(address);
      end else begin
        case (address)
          8'h00: expected = RING_ID;
          8'h01, 8'h02, 8'h03, 8'h04, 8'h05: expected = shadow[address[2:0]];
          8'h06: begin
            expected = 16'h0000;
            known = 16'hFFFE;
          end
          8'h07: known = 16'h0000;
          default: expected = 16'h0000;
        endcase
      end
    end
    model_header_next = !model_header_next;
  endfunction

  always @(negedge ring_rst_n)
    ring_reset_seen = 1'b1;

  // Check ring_out_ready and predict ring_out from the words the node took
  // Every value read here is the one from before the edge, so ring_out_ready low means that the node ignores
  // the word of this edge and resets its packet phase.
  always @(posedge ring_clk) begin
    logic [15:0] expected;
    logic [15:0] known;

    if (ring_in_valid === 1'b1 && ring_out_ready !== 1'b1 && !ring_words_in_reset)
      fail($sformatf("ring master drove word %h while ring_out_ready was low", ring_in_data));
    if (ring_armed && ring_was_ready && ring_out_ready !== 1'b1 && !ring_reset_seen)
      fail("ring_out_ready fell with no ring reset");
    if (ring_armed && !ring_was_ready && ring_out_ready !== 1'b0 && ring_rst_n !== 1'b1)
      fail("ring_out_ready rose while ring_rst_n is low");

    // Hold the node's release to the fourth or fifth edge after ring_rst_n rises
    if (ring_armed && !ring_was_ready && ring_out_ready === 1'b1 && ring_release_edges < 4)
      fail($sformatf("ring_out_ready rose %0d ring_clk edges after ring_rst_n rose, before the fourth",
                     ring_release_edges));
    if (ring_armed && ring_out_ready !== 1'b1 && ring_release_edges > 5)
      fail($sformatf("ring_out_ready still low %0d ring_clk edges after ring_rst_n rose", ring_release_edges));
    ring_release_edges = ring_rst_n === 1'b1 ? ring_release_edges + 1 : 0;
    ring_reset_edges = ring_rst_n === 1'b0 ? ring_reset_edges + 1 : 0;

    if (ring_out_ready !== 1'b1) begin
      if (ring_armed && !ring_was_ready && ring_out_valid !== 1'b0)
        fail("ring_out_valid is not low during ring reset");
      // Arm once the synchronizer's plain flops have taken the reset, since they power up at random
      if (ring_reset_edges >= 2)
        ring_armed = 1'b1;
      for (int a = 1; a <= 5; a++)
        shadow[a] = '0;
      model_header_next = 1'b1;
      sent_valid = 1'b0;
    end else begin
      if (ring_armed) begin
        if (sent_valid) begin
          if (ring_out_valid === 1'b1) begin
            forward_word(sent_data, expected, known);
            if ((ring_out_data & known) !== (expected & known))
              fail($sformatf("ring forwarded %h for %h, expected %h (mask %h)", ring_out_data, sent_data,
                             expected, known));
            ring_answers.push_back(ring_out_data);
          end else begin
            fail($sformatf("ring word %h was not forwarded", sent_data));
          end
        end else if (ring_out_valid !== 1'b0) begin
          fail($sformatf("ring_out_valid high with no word sent (data %h)", ring_out_data));
        end
      end
      sent_valid = ring_in_valid;
      sent_data = ring_in_data;
      if (!ring_was_ready)
        ring_reset_seen = 1'b0;
    end
    ring_was_ready = ring_out_ready === 1'b1;
  end

  // Send one packet and collect what comes back
  // Called while ring_clk is low. The header goes out in the first cycle with ring_out_ready high. A packet
  // during which ring_out_ready falls is cut, so its data word is held back and cut is set.
  task automatic ring_transfer(input logic [15:0] header, input logic [15:0] data, input int gap,
                               output int answered, output logic [15:0] answer, output bit cut);
    ring_answers.delete();
    cut = 1'b0;
    if (ring_clk !== 1'b0)
      @(negedge ring_clk);
    while (ring_out_ready !== 1'b1)
      @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    repeat (gap + 1) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 16'(ring_draw());
      cut |= ring_out_ready !== 1'b1;
    end
    if (!cut) begin
      ring_in_valid = 1'b1;
      ring_in_data = data;
      if (header == 16'h4006 || header == 16'hFF06)
        commits_driven++;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 16'(ring_draw());
      @(negedge ring_clk);
    end
    answered = ring_answers.size();
    answer = answered == 2 ? ring_answers[1] : 16'h0000;
  endtask

  // Read or write a register of the node, sending a cut packet again
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] value, input int gap = 0);
    int answered;
    bit cut;
    logic [15:0] header;

    header = {2'b00, 6'd0, address};
    header[14] = write;
    ring_transfer(header, data, gap, answered, value, cut);
    while (cut) begin
      $display("cycle %0d: ring packet %h cut by a ring reset, sending it again", cycle, header);
      ring_transfer(header, data, gap, answered, value, cut);
    end
    if (answered != 2)
      fail($sformatf("ring %s of register %02h: %0d of 2 words came back", write ? "write" : "read", address,
                     answered));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data, input int gap = 0);
    logic [15:0] value;
    ring_access(1'b1, address, data, value, gap);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value, input int gap = 0);
    ring_access(1'b0, address, ring_draw(), value, gap);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("register %02h reads %h, expected %h", address, value, expected));
  endtask

  // Send a packet that the node must forward unchanged, sending a cut packet again
  task automatic ring_pass(input logic [15:0] header, input logic [15:0] data, input int gap = 0);
    int answered;
    logic [15:0] value;
    bit cut;

    ring_transfer(header, data, gap, answered, value, cut);
    while (cut) begin
      $display("cycle %0d: ring packet %h cut by a ring reset, sending it again", cycle, header);
      ring_transfer(header, data, gap, answered, value, cut);
    end
    if (answered != 2)
      fail($sformatf("packet %h %h: %0d of 2 words came back", header, data, answered));
    else if (ring_answers[0] !== header || ring_answers[1] !== data)
      fail($sformatf("packet %h %h came back as %h %h", header, data, ring_answers[0], ring_answers[1]));
  endtask

  // Write a register of every node
  task automatic ring_broadcast(input logic [7:0] address, input logic [15:0] data, input int gap = 0);
    ring_pass({2'b11, 6'd63, address}, data, gap);
  endtask

  // Write a configuration word into the shadow registers and commit it
  task automatic configure(input logic [63:0] word);
    $display("cycle %0d: configuration %0d PRBs, %0d symbols, comb %0d, root %0d, users %03h", cycle,
             (word[2:0] + 1) * 8, word[4:3] + 1, word[6:5], word[14:7], word[26:15]);
    write_shadow(word);
    hold_off = 1'b0;
    ring_write(8'h06, 16'h0001);
  endtask

  task automatic write_shadow(input logic [63:0] word);
    ring_write(8'h01, 16'(word[2:0]));
    ring_write(8'h02, 16'(word[4:3]));
    ring_write(8'h03, 16'(word[6:5]));
    ring_write(8'h04, 16'(word[14:7]));
    ring_write(8'h05, 16'(word[26:15]));
  endtask

  // Poll the status register until it shows the expected counts
  // A negative expected count is not compared.
  task automatic wait_status(input int configs, input int dropped, input int good);
    logic [15:0] status;
    bit match;

    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      ring_read(8'h07, status);
      match = (configs < 0 || status[15:12] == 4'(configs)) && (dropped < 0 || status[11:8] == 4'(dropped))
              && (good < 0 || status[7:0] == 8'(good));
      if (match) begin
        $display("cycle %0d: status %h: %0d configurations, %0d dropped slots, %0d good slots", cycle, status,
                 status[15:12], status[11:8], status[7:0]);
        return;
      end
      repeat (10) @(posedge ring_clk);
    end
    fail($sformatf("status reads %h, expected %0d configurations, %0d dropped and %0d good slots", status,
                   configs, dropped, good));
  endtask

  // Resets
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    hold_off = 1'b1;
    repeat (20) @(posedge clk);
    $display("cycle %0d: out of reset", cycle);
  endtask

  // Assert the core reset at once and release it on a falling edge, returning in the first cycle after
  task automatic core_reset(input real hold_ns = 60.0);
    rst_n = 1'b0;
    sounding_tvalid = 1'b0;
    forget_weights();
    $display("cycle %0d: core reset asserted", cycle);
    #(hold_ns);
    @(negedge clk);
    rst_n = 1'b1;
    $display("cycle %0d: core reset released", cycle);
  endtask

  // Assert the ring reset at once and release it on a falling edge, returning in the first cycle after
  task automatic ring_reset(input real hold_ns = 50.0);
    ring_rst_n = 1'b0;
    $display("cycle %0d: ring reset asserted", cycle);
    #(hold_ns);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("cycle %0d: ring reset released", cycle);
  endtask

  // Slot sequences
  // A configuration that precedes a later slot is written while the slot before it streams.
  task automatic run_slots(input int first, input int count, input bit configure_first);
    bit now;
    bit next;
    longint commit_cycle;

    for (int slot = first; slot < first + count; slot++) begin
      now = configure_first && slot == first;
      next = slot + 1 < first + count && slot_configured[slot + 1];
      commit_cycle = 0;
      expect_weights(slot);
      fork
        stream_slot(slot);
        begin
          if (now) begin
            repeat (50) @(posedge clk);
            configure(slot_config[slot]);
          end
          if (next) begin
            wait (beats_in_slot >= 100);
            configure(slot_config[slot + 1]);
            commit_cycle = cycle;
          end
        end
      join
      if (next && commit_cycle > slot_end_cycle[slot])
        fail($sformatf("the commit for %s ended after the slot before it", slot_text(slot + 1)));
      $display("cycle %0d: %s streamed, %0d beats", cycle, slot_text(slot), slot_beat_total[slot]);
    end
  endtask

  // Check the deadline of every slot with weights, for runs with weight_tready held high
  function automatic void check_deadlines(int first, int count);
    longint limit;
    longint cycles;

    limit = 6000 + 61440 / LANES;
    for (int slot = first; slot < first + count; slot++) begin
      if (slot_weight_total[slot] == 0)
        continue;
      cycles = slot_weight_cycle[slot] - slot_end_cycle[slot];
      $display("%s: last weight beat %0d cycles after the last sounding beat", slot_text(slot), cycles);
      if (cycles > limit)
        fail($sformatf("%s missed the deadline: %0d cycles, limit %0d", slot_text(slot), cycles, limit));
    end
  endfunction

  // Tests
  task automatic run_case(input string name, input int configs, input int dropped, input int good);
    int id;

    load_case(name, id);
    power_up();
    run_slots(case_slot(id, 0), case_slot_total[id], 1'b1);
    drain();
    check_deadlines(case_slot(id, 0), case_slot_total[id]);
    wait_status(configs, dropped, good);
  endtask

  // Any case file, named by +case=NAME, with the status counts from the file unless +configs, +dropped or +good
  // give them
  task automatic test_case();
    string name;
    int id;
    int configs;
    int dropped;
    int good;

    if (!$value$plusargs("case=%s", name))
      fatal("+test=case needs +case=NAME");
    load_case(name, id);
    configs = 0;
    for (int number = 0; number < case_slot_total[id]; number++)
      if (slot_configured[case_slot(id, number)])
        configs++;
    dropped = 0;
    good = case_slot_total[id];
    void'($value$plusargs("configs=%d", configs));
    void'($value$plusargs("dropped=%d", dropped));
    void'($value$plusargs("good=%d", good));
    power_up();
    run_slots(case_slot(id, 0), case_slot_total[id], 1'b1);
    drain();
    check_deadlines(case_slot(id, 0), case_slot_total[id]);
    wait_status(configs, dropped, good);
  endtask

  task automatic test_config();
    int config_id;
    int boundary_id;

    load_case("config", config_id);
    load_case("boundary", boundary_id);
    power_up();
    run_slots(case_slot(config_id, 0), case_slot_total[config_id], 1'b1);
    drain();
    check_deadlines(case_slot(config_id, 0), case_slot_total[config_id]);
    wait_status(2, 0, 2);

    // Follow with a subband split that moves between two slots without a gap
    configure(slot_config[case_slot(boundary_id, 0)]);
    wait_status(3, 0, 2);
    run_slots(case_slot(boundary_id, 0), case_slot_total[boundary_id], 1'b0);
    drain();
    check_deadlines(case_slot(boundary_id, 0), case_slot_total[boundary_id]);
    wait_status(4, 0, 4);
  endtask

  task automatic test_extremes();
    int extremes_id;
    int rank_id;

    load_case("extremes", extremes_id);
    load_case("rank_one", rank_id);
    power_up();
    run_slots(case_slot(extremes_id, 0), 1, 1'b1);
    drain();
    check_deadlines(case_slot(extremes_id, 0), 1);
    wait_status(1, 0, 1);

    // Follow with the matrices of a single update, committed before the slot starts
    configure(slot_config[case_slot(rank_id, 0)]);
    wait_status(2, 0, 1);
    run_slots(case_slot(rank_id, 0), 1, 1'b0);
    drain();
    check_deadlines(case_slot(rank_id, 0), 1);
    wait_status(2, 0, 2);
  endtask

  task automatic test_workload();
    int id;
    longint worst;
    longint limit;
    int slot;

    load_case("workload", id);
    power_up();
    run_slots(case_slot(id, 0), case_slot_total[id], 1'b1);
    drain();
    worst = 0;
    for (int number = 0; number < case_slot_total[id]; number++) begin
      slot = case_slot(id, number);
      $display("%s: last weight beat %0d cycles after the last sounding beat", slot_text(slot),
               slot_weight_cycle[slot] - slot_end_cycle[slot]);
      if (slot_weight_cycle[slot] - slot_end_cycle[slot] > worst)
        worst = slot_weight_cycle[slot] - slot_end_cycle[slot];
    end
    limit = 6000 + 61440 / LANES;
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE deadline_cycles %0d", worst);
    $display("FIGURE deadline_margin_cycles %0d", limit - worst);
    if (worst > limit)
      fail($sformatf("deadline missed: %0d cycles, limit %0d", worst, limit));
    wait_status(1, 0, 2);
  endtask

  task automatic test_backpressure(input int seed);
    int small_id;
    int smoke_id;

    load_case("small", small_id);
    load_case("smoke", smoke_id);
    power_up();
    for (int number = 0; number < 3; number++) begin
      gap_mode = number == 0 ? 1 : 2 + (seed + number) % 2;
      ready_mode = 1 + (seed + number) % 3;
      $display("cycle %0d: small slot %0d with gap pattern %0d and ready pattern %0d", cycle, number, gap_mode,
               ready_mode);
      run_slots(case_slot(small_id, number), 1, number == 0);
    end
    drain();
    wait_status(1, 0, 3);

    gap_mode = 3;
    ready_mode = 2;
    configure(slot_config[case_slot(smoke_id, 0)]);
    wait_status(2, 0, 3);
    run_slots(case_slot(smoke_id, 0), 1, 1'b0);
    gap_mode = 1;
    ready_mode = 3;
    run_slots(case_slot(smoke_id, 0), 1, 1'b0);
    drain();
    wait_status(2, 0, 5);
  endtask

  task automatic test_core_reset();
    int small_id;
    int smoke_id;
    int count;

    load_case("small", small_id);
    load_case("smoke", smoke_id);
    power_up();

    $display("cycle %0d: core reset while sounding beats stream", cycle);
    fork
      stream_slot(case_slot(small_id, 0), 0, 700);
      begin
        repeat (50) @(posedge clk);
        configure(slot_config[case_slot(small_id, 0)]);
      end
    join
    core_reset();
    stream_slot(case_slot(small_id, 0), 700);
    expect_weights(case_slot(small_id, 1));
    stream_slot(case_slot(small_id, 1));
    drain();

    $display("cycle %0d: core reset while weights leave", cycle);
    expect_weights(case_slot(small_id, 2));
    stream_slot(case_slot(small_id, 2));
    while (slot_weights_seen[case_slot(small_id, 2)] < 12)
      @(posedge clk);
    core_reset();
    expect_weights(case_slot(small_id, 0));
    stream_slot(case_slot(small_id, 0));
    drain();

    $display("cycle %0d: core reset during a configuration transfer", cycle);
    write_shadow(slot_config[case_slot(smoke_id, 0)]);
    count = commits_driven;
    fork
      ring_write(8'h06, 16'h0001);
      begin
        wait (commits_driven > count);
        #12.0;
        core_reset();
        expect_weights(case_slot(smoke_id, 0));
        stream_slot(case_slot(smoke_id, 0));
      end
    join
    drain();

    $display("cycle %0d: core reset later in a configuration transfer", cycle);
    write_shadow(slot_config[case_slot(small_id, 0)]);
    count = commits_driven;
    fork
      ring_write(8'h06, 16'h0001);
      begin
        wait (commits_driven > count);
        #25.0;
        core_reset();
        expect_weights(case_slot(small_id, 1));
        stream_slot(case_slot(small_id, 1));
      end
    join
    drain();
  endtask

  task automatic test_ring_reset();
    int small_id;
    int words;
    logic [15:0] status;

    load_case("small", small_id);
    power_up();

    $display("cycle %0d: ring reset while sounding beats stream", cycle);
    expect_weights(case_slot(small_id, 0));
    fork
      stream_slot(case_slot(small_id, 0));
      begin
        repeat (50) @(posedge clk);
        configure(slot_config[case_slot(small_id, 0)]);
        wait (beats_in_slot >= 600);
        ring_reset();
        ring_write(8'h04, 16'h005A);
        ring_expect(8'h04, 16'h005A);
        ring_expect(8'h01, 16'h0000);
        ring_expect(8'h05, 16'h0000);
        ring_expect(8'h06, 16'h0000);
      end
    join
    drain();

    $display("cycle %0d: the core keeps its configuration", cycle);
    expect_weights(case_slot(small_id, 1));
    stream_slot(case_slot(small_id, 1));
    drain();

    $display("cycle %0d: ring reset during a commit", cycle);
    configure(slot_config[case_slot(small_id, 0)]);
    ring_reset();
    ring_write(8'h05, 16'h0ABC);
    ring_expect(8'h05, 16'h0ABC);
    ring_expect(8'h04, 16'h0000);
    expect_weights(case_slot(small_id, 2));
    stream_slot(case_slot(small_id, 2));
    drain();
    wait_status(-1, 0, 3);

    // Send data words that also read as write headers, so that a lost header shows up as a wrong register
    $display("cycle %0d: register write in the first cycle with ring_out_ready high", cycle);
    for (int gap = 0; gap <= 2; gap++) begin
      ring_reset();
      ring_write(8'h04, 16'h4005, gap);
      expect_ring_registers(8'h04, 16'h0005);
    end

    $display("cycle %0d: words sent while ring_out_ready is low", cycle);
    for (int hold = 0; hold < 4; hold++) begin
      ring_reset_with_words(30.0 + 10.0 * hold, words);
      $display("cycle %0d: %0d words sent during the reset", cycle, words);
      if (words == 0)
        fail("no word was sent while ring_out_ready was low");
      ring_write(8'h03, 16'h4002, hold % 2);
      expect_ring_registers(8'h03, 16'h0002);
    end

    $display("cycle %0d: ring reset between header and data word", cycle);
    fork
      ring_write(8'h05, 16'h4123, 12);
      begin
        wait (ring_in_valid === 1'b1);
        @(negedge ring_clk);
        ring_reset();
      end
    join
    expect_ring_registers(8'h05, 16'h0123);

    // The core end holds a copy acknowledge and a status request that the ring end has cleared, so a ring end
    // that left reset before the core took the reset would see a set in flight and take a stale status word.
    $display("cycle %0d: ring reset while the core clock is stopped", cycle);
    ring_reset();
    wait_status(-1, 0, 3);
    ring_read(8'h07, status);
    configure(slot_config[case_slot(small_id, 0)]);
    expect_weights(case_slot(small_id, 0));
    stream_slot(case_slot(small_id, 0));
    drain();
    wait_status(int'(status[15:12]) + 1, 0, 4);
    ring_read(8'h07, status);
    @(negedge clk);
    core_clock_run = 1'b0;
    $display("cycle %0d: core clock stopped with status %h", cycle, status);
    ring_reset();
    repeat (20) @(posedge ring_clk);
    ring_expect(8'h07, 16'h0000);
    ring_expect(8'h06, 16'h0000);
    core_clock_run = 1'b1;
    $display("cycle %0d: core clock running again", cycle);
    wait_status(int'(status[15:12]), 0, 4);
    ring_expect(8'h06, 16'h0000);
  endtask

  // Check that one register holds a value and the others their reset value
  task automatic expect_ring_registers(input logic [7:0] written, input logic [15:0] value);
    for (int address = 1; address <= 6; address++)
      ring_expect(8'(address), 8'(address) == written ? value : 16'h0000);
  endtask

  // Reset the ring while a write header goes out in every cycle with ring_out_ready low
  // The loop stops in the first cycle with ring_out_ready high, so the caller's next packet goes out there.
  task automatic ring_reset_with_words(input real hold_ns, output int words);
    words = 0;
    ring_words_in_reset = 1'b1;
    fork
      ring_reset(hold_ns);
      begin
        wait (ring_out_ready !== 1'b1);
        @(negedge ring_clk);
        while (ring_out_ready !== 1'b1) begin
          ring_in_valid = 1'b1;
          ring_in_data = {2'b01, 6'd0, 8'(1 + words % 5)};
          words++;
          @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        ring_in_data = 16'(ring_draw());
      end
    join
    ring_words_in_reset = 1'b0;
  endtask

  task automatic test_registers();
    int smoke_id;
    logic [63:0] word;
    logic [15:0] value;
    int answered;
    bit cut;
    logic [7:0] unmapped [5] = '{8'h08, 8'h0F, 8'h3F, 8'h80, 8'hFF};

    load_case("smoke", smoke_id);
    power_up();

    $display("cycle %0d: register reset values", cycle);
    ring_expect(8'h00, RING_ID);
    for (int address = 1; address <= 7; address++)
      ring_expect(8'(address), 16'h0000);

    $display("cycle %0d: register write and read back", cycle);
    for (int address = 1; address <= 5; address++) begin
      ring_write(8'(address), 16'hFFFF, address % 3);
      ring_expect(8'(address), register_mask(8'(address)));
      ring_write(8'(address), 16'hA5A5);
      ring_write(8'(address), 16'h5A5A, 1);
      ring_expect(8'(address), 16'h5A5A & register_mask(8'(address)));
    end
    ring_write(8'h00, 16'h1234);
    ring_expect(8'h00, RING_ID);
    ring_write(8'h07, 16'hFFFF);
    ring_expect(8'h07, 16'h0000);
    foreach (unmapped[i]) begin
      ring_write(unmapped[i], 16'hFFFF);
      ring_expect(unmapped[i], 16'h0000);
    end

    $display("cycle %0d: packets for other nodes and served packets", cycle);
    for (int hops = 1; hops < 64; hops = hops * 2 + 1) begin
      ring_transfer({2'b01, 6'(hops), 8'h04}, 16'h00FF, hops % 3, answered, value, cut);
      if (answered != 2)
        fail($sformatf("packet with hop count %0d: %0d of 2 words came back", hops, answered));
      ring_transfer({2'b00, 6'(hops), 8'h00}, 16'h0F0F, 0, answered, value, cut);
    end
    ring_transfer(16'hC004, 16'h0011, 0, answered, value, cut);
    ring_transfer(16'h8005, 16'h0022, 2, answered, value, cut);
    ring_transfer(16'h8000, 16'h0033, 0, answered, value, cut);
    for (int address = 1; address <= 5; address++)
      ring_expect(8'(address), 16'h5A5A & register_mask(8'(address)));

    $display("cycle %0d: two commits in flight", cycle);
    word = slot_config[case_slot(smoke_id, 0)];
    expect_weights(case_slot(smoke_id, 0));
    fork
      stream_slot(case_slot(smoke_id, 0));
      begin
        repeat (50) @(posedge clk);
        configure(word);
        wait (sounding_tready === 1'b1);
        repeat (20) @(posedge clk);
        ring_write(8'h04, 16'(word[14:7] + 8'd1));
        ring_write(8'h05, 16'h0800);
        ring_write(8'h06, 16'h0001);
        ring_write(8'h04, 16'(word[14:7]));
        ring_write(8'h05, 16'(word[26:15]));
        ring_write(8'h06, 16'h0001);
      end
    join
    drain();
    wait_status(3, 0, 1);
    ring_expect(8'h06, 16'h0000);
    ring_expect(8'h05, 16'(word[26:15]));
    expect_weights(case_slot(smoke_id, 0));
    stream_slot(case_slot(smoke_id, 0));
    drain();
    wait_status(3, 0, 2);
  endtask

  // Take one register's field from a configuration word
  function automatic logic [15:0] config_field(logic [63:0] word, int address);
    case (address)
      1: return 16'(word[2:0]);
      2: return 16'(word[4:3]);
      3: return 16'(word[6:5]);
      4: return 16'(word[14:7]);
      5: return 16'(word[26:15]);
      default: return 16'h0000;
    endcase
  endfunction

  // Check that the shadow registers hold one configuration word
  task automatic expect_shadow(input logic [63:0] word);
    for (int address = 1; address <= 5; address++)
      ring_expect(8'(address), config_field(word, address));
  endtask

  // Check the committed configuration by the weights of one slot
  task automatic expect_committed(input int slot, input int configs, input int good);
    wait_status(configs, 0, good - 1);
    ring_expect(8'h06, 16'h0000);
    expect_weights(slot);
    stream_slot(slot);
    drain();
    wait_status(configs, 0, good);
  endtask

  task automatic test_broadcast();
    int smoke_id;
    int rank_id;
    int smoke_slot;
    int rank_slot;
    logic [63:0] smoke_word;
    logic [63:0] rank_word;
    logic [15:0] value;
    int answered;
    bit cut;
    logic [7:0] unmapped [5] = '{8'h09, 8'h0D, 8'h44, 8'h83, 8'hFF};

    load_case("smoke", smoke_id);
    load_case("rank_one", rank_id);
    smoke_slot = case_slot(smoke_id, 0);
    rank_slot = case_slot(rank_id, 0);
    smoke_word = slot_config[smoke_slot];
    rank_word = slot_config[rank_slot];
    power_up();

    $display("cycle %0d: id", cycle);
    ring_expect(8'h00, RING_ID);

    // Set the bits above each field, and send data words that also read as write headers
    $display("cycle %0d: broadcasts between addressed packets", cycle);
    for (int address = 1; address <= 5; address++) begin
      ring_write(8'(address), 16'hFFFF);
      ring_broadcast(8'(address), ~register_mask(8'(address)) | config_field(smoke_word, address), address % 3);
      ring_expect(8'(address), config_field(smoke_word, address));
      ring_write(8'(address % 5 + 1), 16'h4000 | config_field(rank_word, address % 5 + 1));
      ring_broadcast(8'(address % 5 + 1), 16'h4000 | config_field(smoke_word, address % 5 + 1));
    end
    expect_shadow(smoke_word);
    ring_expect(8'h06, 16'h0000);

    $display("cycle %0d: broadcast commit between addressed packets", cycle);
    hold_off = 1'b0;
    ring_broadcast(8'h06, 16'h0000);
    ring_read(8'h05, value);
    expect_committed(smoke_slot, 1, 1);

    // Pick unmapped addresses whose low three bits are those of other registers
    $display("cycle %0d: broadcasts to the id, status and unmapped addresses", cycle);
    ring_broadcast(8'h00, 16'hFFFF);
    ring_broadcast(8'h07, 16'hFFFF);
    foreach (unmapped[i])
      ring_broadcast(unmapped[i], 16'hFFFF);
    ring_expect(8'h00, RING_ID);
    ring_expect(8'h07, 16'h1001);
    foreach (unmapped[i])
      ring_expect(unmapped[i], 16'h0000);
    expect_shadow(smoke_word);
    ring_expect(8'h06, 16'h0000);

    $display("cycle %0d: broadcast writes while a commit is in flight", cycle);
    expect_weights(smoke_slot);
    fork
      stream_slot(smoke_slot);
      begin
        wait (beats_in_slot >= 100);
        write_shadow(rank_word);
        ring_write(8'h06, 16'h0001);
        ring_broadcast(8'h05, 16'h0FFF);
        ring_broadcast(8'h04, config_field(rank_word, 4) ^ 16'h0001);
        ring_expect(8'h06, 16'h0001);
      end
    join
    drain();
    expect_committed(rank_slot, 2, 3);

    $display("cycle %0d: broadcast commit while a commit is in flight", cycle);
    expect_weights(rank_slot);
    fork
      stream_slot(rank_slot);
      begin
        wait (beats_in_slot >= 100);
        ring_write(8'h06, 16'h0001);
        for (int address = 1; address <= 5; address++)
          ring_broadcast(8'(address), config_field(smoke_word, address));
        ring_broadcast(8'h06, 16'h0001);
        ring_expect(8'h06, 16'h0001);
      end
    join
    drain();
    expect_committed(smoke_slot, 4, 5);

    // Leave a different set in the shadow registers, so that a commit by any of these shows in the weights
    $display("cycle %0d: headers with done set that write nothing", cycle);
    write_shadow(rank_word);
    for (int address = 0; address <= 8; address++) begin
      for (int hops = 1; hops < 64; hops = hops * 2)
        ring_pass({2'b11, 6'd63 ^ 6'(hops), 8'(address)}, 16'hFFFF);
      ring_pass({2'b10, 6'd63, 8'(address)}, 16'hA5A5);
      ring_transfer({2'b01, 6'd63, 8'(address)}, 16'hFFFF, 0, answered, value, cut);
      if (answered != 2 || ring_answers[0] !== {2'b01, 6'd62, 8'(address)} || ring_answers[1] !== 16'hFFFF)
        fail($sformatf("packet with done 0 and hop count 63 for address %02h did not leave with hop count 62",
                       address));
    end
    expect_shadow(rank_word);
    expect_committed(smoke_slot, 4, 6);

    $display("cycle %0d: broadcast commit cut by a ring reset", cycle);
    fork
      ring_transfer({2'b11, 6'd63, 8'h06}, 16'h0001, 12, answered, value, cut);
      begin
        wait (ring_in_valid === 1'b1);
        @(negedge ring_clk);
        ring_reset();
      end
    join
    if (!cut)
      fail("the ring reset did not cut the broadcast commit");
    expect_ring_registers(8'h00, 16'h0000);

    $display("cycle %0d: broadcast write cut by a ring reset and sent again", cycle);
    fork
      ring_broadcast(8'h04, 16'h4155, 12);
      begin
        wait (ring_in_valid === 1'b1);
        @(negedge ring_clk);
        ring_reset();
      end
    join
    expect_ring_registers(8'h04, 16'h0055);
    ring_expect(8'h00, RING_ID);
    expect_committed(smoke_slot, 4, 7);

    // The reset ends the commit in flight and cancels the broadcast one behind it, so the core keeps its set
    $display("cycle %0d: ring reset while a broadcast commit waits", cycle);
    expect_weights(smoke_slot);
    fork
      stream_slot(smoke_slot);
      begin
        wait (beats_in_slot >= 100);
        write_shadow(rank_word);
        ring_write(8'h06, 16'h0001);
        ring_broadcast(8'h06, 16'h0001);
        ring_expect(8'h06, 16'h0001);
        ring_reset();
        ring_expect(8'h06, 16'h0000);
      end
    join
    drain();
    expect_committed(smoke_slot, 4, 9);
  endtask

  task automatic test_sweep();
    int id;
    int slot;
    logic [63:0] word;
    int gaps [6] = '{2, 0, 3, 1, 0, 2};
    int readies [6] = '{1, 3, 2, 0, 0, 3};

    load_case("sweep", id);
    if (case_slot_total[id] != 6)
      fatal($sformatf("case sweep has %0d slots, expected 6", case_slot_total[id]));
    power_up();
    for (int number = 0; number < 6; number++) begin
      slot = case_slot(id, number);
      word = slot_config[slot];
      if (!slot_configured[slot])
        fatal($sformatf("%s has no configuration record", slot_text(slot)));
      check_order(slot, word[26:15]);
      gap_mode = gaps[number];
      ready_mode = readies[number];
      configure(word);
      wait_status(number + 1, 0, number);
      expect_weights(slot);
      stream_slot(slot);
      drain();
      $display("cycle %0d: %s done, gap pattern %0d, ready pattern %0d", cycle, slot_text(slot), gap_mode,
               ready_mode);
    end
    wait_status(6, 0, 6);
  endtask

  // Run selection and watchdog
  initial begin
    string test;
    int seed;
    real limit_us;

    test = "smoke";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    stream_random = 32'h9E3779B9 ^ seed;
    ready_random = 32'h85EBCA6B ^ (seed << 8);
    ring_random = 32'hC2B2AE35 ^ (seed << 16);
    limit_us = test == "workload" || test == "extremes" || test == "case" ? 1000.0 : 500.0;
    $display("corvo_bfw_tb: test %s, seed %0d, %0d lanes, clk period %.3f ns", test, seed, LANES, period_ns);

    fork
      begin
        #(limit_us * 1000.0);
        fatal($sformatf("watchdog: test %s still running after %.0f us", test, limit_us));
      end
    join_none

    case (test)
      "smoke": run_case("smoke", 1, 0, 1);
      "workload": test_workload();
      "small": run_case("small", 1, 0, 3);
      "backpressure": test_backpressure(seed);
      "shifts": run_case("shifts", 1, 0, 1);
      "extremes": test_extremes();
      "rank_one": run_case("rank_one", 1, 0, 1);
      "malformed": run_case("malformed", 1, 5, 3);
      "config": test_config();
      "boundary": run_case("boundary", 2, 0, 2);
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "registers": begin
        test_registers();
        test_broadcast();
      end
      "broadcast": test_broadcast();
      "sweep": test_sweep();
      "case": test_case();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
