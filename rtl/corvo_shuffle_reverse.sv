// Lane results to bank words
module corvo_shuffle_reverse
  import corvo_pkg::*;
  import corvo_schedule_pkg::*;
  import corvo_array_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      write_valid,
  input  lane_op_t [LANES-1:0]      op,
  input  logic [7:0]                base,
  input  logic [2:0]                wait_valid,
  input  logic [2:0][7:0]           wait_base,
  input  lane_op_t [2:0][LANES-1:0] wait_op,
  input  logic [LANES-1:0][63:0]    result,

  output logic [BANKS-1:0]          write_request,
  output logic [BANKS-1:0][7:0]     write_address,
  output logic [BANKS-1:0][127:0]   write_data
);

  // list the lanes that write each half of each bank in an update
  function automatic logic [BANKS-1:0][1:0][LANES-1:0] writing_lanes();
    logic [BANKS-1:0][1:0][LANES-1:0] lanes;
    lane_op_t                         entry_op;

    lanes = '0;
    for (int cycle = 0; cycle < ACCUMULATE_CYCLES; cycle++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        entry_op = accumulate_op(7'(cycle), 3'(lane));
        if (entry_op.valid) begin
          lanes[entry_op.bank][entry_op.half][lane] = 1'b1;
        end
      end
    end
    return lanes;
  endfunction

  localparam logic [BANKS-1:0][1:0][LANES-1:0] WRITING_LANES = writing_lanes();

  // List the lane results that write each half of each bank, on time
  // (index 0) or after the lane's wait (index 1).
  function automatic logic [BANKS-1:0][1:0][LANES-1:0][1:0] writing_sources();
    logic [BANKS-1:0][1:0][LANES-1:0][1:0] sources;
    lane_op_t                              entry_op;

    sources = '0;
    for (int cycle = 0; cycle < ACCUMULATE_CYCLES; cycle++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        entry_op = accumulate_op(7'(cycle), 3'(lane));
        if (entry_op.valid) begin
          sources[entry_op.bank][entry_op.half][lane][accumulate_wait(cycle, lane) != 0] = 1'b1;
        end
      end
    end
    return sources;
  endfunction

  // Declare the registers of the whole-word write-back here, so that they
  // keep the names they had before other lane counts were built.
  logic [BANKS-1:0]                  request;
  logic [BANKS-1:0][3:0]             offset;
  logic [BANKS-1:0][1:0][LANES-1:0]  source_add;
  logic [BANKS-1:0][1:0][LANES-1:0]  source;

  if (WAIT_STAGES == 0) begin : g_whole
    // Find the written words one stage early, so that the stage before the
    // write-back register only adds the base to their offsets.
    logic [BANKS-1:0][1:0]             covered;
    logic [BANKS-1:0][3:0]             offset_next;
    logic [BANKS-1:0][1:0][LANES-1:0]  source_next;

    always_comb begin
      covered = '0;
      offset_next = '0;
      source_next = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (WRITING_LANES[bank][0][lane] || WRITING_LANES[bank][1][lane]) begin
            if (write_valid && op[lane].valid && op[lane].bank == 3'(bank)) begin
              offset_next[bank] |= op[lane].offset;
              for (int half = 0; half < 2; half++) begin
                if (op[lane].half == 1'(half)) begin
                  covered[bank][half] = 1'b1;
                  source_next[bank][half][lane] = 1'b1;
                end
              end
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        request <= '0;
      end else begin
        for (int bank = 0; bank < BANKS; bank++) begin
          request[bank] <= covered[bank] != 2'b00;
        end
      end
    end

    always_ff @(posedge clk) begin
      offset <= offset_next;
      source_add <= source_next;
      source <= source_add;
    end

    // address the written words
    always_comb begin
      for (int bank = 0; bank < BANKS; bank++) begin
        write_request[bank] = request[bank];
        write_address[bank] = base + 8'(offset[bank]);
      end
    end

    // The lane results reach the banks from the write-back register, a
    // cycle after the address. Halves that only one lane writes are wired.
    always_comb begin
      write_data = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int half = 0; half < 2; half++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (WRITING_LANES[bank][half] == LANES'(1) << lane) begin
              write_data[bank][64 * half +: 64] = result[lane];
            end else if (WRITING_LANES[bank][half][lane] && source[bank][half][lane]) begin
              write_data[bank][64 * half +: 64] |= result[lane];
            end
          end
        end
      end
    end

    // Banks have no write mask, so a written word must carry both entries,
    // and lanes sharing a word must agree on its offset.
    always @(posedge clk) begin
      if (!reset) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          assert (covered[bank] == 2'b00 || covered[bank] == 2'b11);
          for (int lane = 0; lane < LANES; lane++) begin
            if (write_valid && op[lane].valid && op[lane].bank == 3'(bank)) begin
              assert (op[lane].offset == offset_next[bank]);
              assert (WRITING_LANES[bank][op[lane].half][lane]);
            end
          end
        end
      end
    end
  end else begin : g_wait
    localparam logic [BANKS-1:0][1:0][LANES-1:0][1:0] WRITING_SOURCES = writing_sources();

    // Delay each result by its lane's wait. The halves of a split word meet
    // here and leave in one write-back.
    wire [LANES-1:0][1:0][63:0] source_result;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int WAIT = int'(LANE_WAIT[lane]);

      assign source_result[lane][0] = result[lane];

      if (WAIT == 0) begin : g_on_time
        assign source_result[lane][1] = '0;
      end else begin : g_late
        logic [WAIT-1:0][63:0] delayed;

        always_ff @(posedge clk) begin
          delayed[0] <= result[lane];
          for (int step = 1; step < WAIT; step++) begin
            delayed[step] <= delayed[step - 1];
          end
        end

        assign source_result[lane][1] = delayed[WAIT-1];
      end
    end

    // Find the written words one stage early, from the operation as many
    // stages further down as the entry waits. Each address takes the base of
    // its own update, because two updates can write back in one cycle.
    logic [BANKS-1:0][1:0]                 covered;
    logic [BANKS-1:0][7:0]                 address_next;
    logic [BANKS-1:0][3:0]                 offset_next;
    logic [BANKS-1:0][7:0]                 base_next;
    logic [BANKS-1:0][1:0][LANES-1:0][1:0] source_next;
    logic [LANES-1:0][1:0]                 writing;
    lane_op_t [LANES-1:0][1:0]             writing_op;
    logic [LANES-1:0][1:0][7:0]            writing_base;
    logic [BANKS-1:0]                      request;
    logic [BANKS-1:0][7:0]                 address;
    wire  [BANKS-1:0][1:0][LANES-1:0][1:0] selected;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int late = 0; late < 2; late++) begin
          writing_op[lane][late] = wait_op[late * int'(LANE_WAIT[lane])][lane];
          writing_base[lane][late] = wait_base[late * int'(LANE_WAIT[lane])];
          writing[lane][late] = (late == 0 || LANE_WAIT[lane] != 2'd0)
                                && wait_valid[late * int'(LANE_WAIT[lane])]
                                && writing_op[lane][late].valid && writing_op[lane][late].last == 1'(late);
        end
      end
    end

    always_comb begin
      covered = '0;
      offset_next = '0;
      base_next = '0;
      source_next = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int late = 0; late < 2; late++) begin
            if ((WRITING_SOURCES[bank][0][lane][late] || WRITING_SOURCES[bank][1][lane][late])
                && writing[lane][late] && writing_op[lane][late].bank == 3'(bank)) begin
              offset_next[bank] |= writing_op[lane][late].offset;
              base_next[bank] |= writing_base[lane][late];
              for (int half = 0; half < 2; half++) begin
                if (writing_op[lane][late].half == 1'(half)) begin
                  covered[bank][half] = 1'b1;
                  source_next[bank][half][lane][late] = 1'b1;
                end
              end
            end
          end
        end
        address_next[bank] = base_next[bank] + 8'(offset_next[bank]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        request <= '0;
      end else begin
        for (int bank = 0; bank < BANKS; bank++) begin
          request[bank] <= covered[bank] != 2'b00;
        end
      end
    end

    always_ff @(posedge clk) begin
      address <= address_next;
    end

    // register the selects of the sources that can write each half
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      for (genvar half = 0; half < 2; half++) begin : g_half
        for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
          for (genvar late = 0; late < 2; late++) begin : g_late
            if (WRITING_SOURCES[bank][half][lane][late]) begin : g_source
              logic select_add;
              logic select;

              always_ff @(posedge clk) begin
                select_add <= source_next[bank][half][lane][late];
                select <= select_add;
              end

              assign selected[bank][half][lane][late] = select;
            end else begin : g_none
              assign selected[bank][half][lane][late] = 1'b0;
            end
          end
        end
      end
    end

    always_comb begin
      for (int bank = 0; bank < BANKS; bank++) begin
        write_request[bank] = request[bank];
        write_address[bank] = address[bank];
      end
    end

    // The results reach the banks from the write-back and wait registers, a
    // cycle after the address. Halves that only one source writes are wired.
    always_comb begin
      write_data = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int half = 0; half < 2; half++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            for (int late = 0; late < 2; late++) begin
              if (WRITING_SOURCES[bank][half] == (LANES * 2)'(1) << (2 * lane + late)) begin
                write_data[bank][64 * half +: 64] = source_result[lane][late];
              end else if (WRITING_SOURCES[bank][half][lane][late] && selected[bank][half][lane][late]) begin
                write_data[bank][64 * half +: 64] |= source_result[lane][late];
              end
            end
          end
        end
      end
    end

    // Banks have no write mask, so a written word must carry both entries,
    // and results sharing a bank must be of one word.
    always @(posedge clk) begin
      if (!reset) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          assert (covered[bank] == 2'b00 || covered[bank] == 2'b11);
          for (int lane = 0; lane < LANES; lane++) begin
            for (int late = 0; late < 2; late++) begin
              if (writing[lane][late] && writing_op[lane][late].bank == 3'(bank)) begin
                assert (writing_op[lane][late].offset == offset_next[bank]);
                assert (writing_base[lane][late] == base_next[bank]);
                assert (WRITING_SOURCES[bank][writing_op[lane][late].half][lane][late]);
              end
            end
          end
        end
      end
    end
  end

endmodule
