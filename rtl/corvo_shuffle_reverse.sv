// Lane results to bank words
module corvo_shuffle_reverse
  import corvo_pkg::*;
  import corvo_schedule_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      write_valid,
  input  lane_op_t [LANES-1:0]      op,
  input  logic [7:0]                base,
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

  // Find the written words one stage early, so that the stage before the
  // write-back register only adds the base to their offsets.
  logic [BANKS-1:0][1:0]             covered;
  logic [BANKS-1:0][3:0]             offset_next;
  logic [BANKS-1:0][1:0][LANES-1:0]  source_next;
  logic [BANKS-1:0]                  request;
  logic [BANKS-1:0][3:0]             offset;
  logic [BANKS-1:0][1:0][LANES-1:0]  source_add;
  logic [BANKS-1:0][1:0][LANES-1:0]  source;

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

endmodule
