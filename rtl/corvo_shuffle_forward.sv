// Bank words to lane entries
module corvo_shuffle_forward
  import corvo_pkg::*;
  import corvo_schedule_pkg::*;
  import corvo_array_pkg::*;
(
  input  logic                     clk,

  input  logic [BANKS-1:0][127:0]  bank_data,
  input  logic [LANES-1:0][2:0]    source_bank,
  input  logic [LANES-1:0]         source_half,
  input  logic [LANES-1:0]         source_held,
  input  logic [LANES-1:0][2:0]    hold_bank,
  input  logic [LANES-1:0]         hold_half,

  output logic [LANES-1:0][63:0]   entry
);

  // list the entries that each lane takes held in an update
  function automatic logic [LANES-1:0][BANKS-1:0][1:0] held_entries();
    logic [LANES-1:0][BANKS-1:0][1:0] entries;
    lane_op_t                         entry_op;

    entries = '0;
    for (int cycle = 0; cycle < ACCUMULATE_CYCLES; cycle++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        entry_op = accumulate_op(7'(cycle), 3'(lane));
        if (accumulate_held(cycle, lane)) begin
          entries[lane][entry_op.bank][entry_op.half] = 1'b1;
        end
      end
    end
    return entries;
  endfunction

  localparam logic [LANES-1:0][BANKS-1:0][1:0] HELD_ENTRIES = held_entries();

  // select one of sixteen entries per lane
  if (!READ_LIST) begin : g_direct
    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        entry[lane] <= bank_data[source_bank[lane]][source_half[lane] * 64 +: 64];
      end
    end
  end else begin : g_held
    wire [LANES-1:0][63:0] held;

    // Keep the entry of a word read in the cycle before, from the few
    // entries that the lane ever takes held.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (HELD_LANES[lane]) begin : g_keep
        logic [63:0] held_next;
        logic [63:0] held_q;

        always_comb begin
          held_next = '0;
          for (int bank = 0; bank < BANKS; bank++) begin
            for (int half = 0; half < 2; half++) begin
              if (HELD_ENTRIES[lane][bank][half] && hold_bank[lane] == 3'(bank) && hold_half[lane] == 1'(half)) begin
                held_next |= bank_data[bank][64 * half +: 64];
              end
            end
          end
        end

        always_ff @(posedge clk) begin
          held_q <= held_next;
        end

        assign held[lane] = held_q;
      end else begin : g_none
        assign held[lane] = '0;
      end
    end

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        entry[lane] <= source_held[lane] ? held[lane] : bank_data[source_bank[lane]][source_half[lane] * 64 +: 64];
      end
    end
  end

endmodule
