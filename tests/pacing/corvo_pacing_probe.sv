// Sounding input pacing probe

module corvo_pacing_probe;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 16;

  corvo_bfw_tb bench ();

  longint slot_cycles [SLOTS];
  longint slot_refused [SLOTS];
  longint slot_before [SLOTS];
  longint slot_longest [SLOTS];
  longint refused_run = 0;
  int slots = 0;
  bit streaming = 1'b0;

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_cycles[slot] = 0;
      slot_refused[slot] = 0;
      slot_before[slot] = 0;
      slot_longest[slot] = 0;
    end
  end

  // Count each slot's cycles from its first beat taken to its last, and those with a beat held off
  // A slot's first beat can wait for the previous slot's eigen phase; that wait is counted apart.
  always @(posedge bench.clk) begin
    if (bench.rst_n === 1'b1 && bench.sounding_tvalid === 1'b1 && slots < SLOTS) begin
      if (bench.sounding_tready === 1'b1) begin
        if (!streaming && bench.sounding_tuser[0] === 1'b1) begin
          streaming = 1'b1;
          slot_before[slots] = refused_run;
        end else if (streaming) begin
          slot_cycles[slots]++;
        end
        if (streaming && bench.sounding_tlast === 1'b1 && bench.sounding_tuser[1] === 1'b1) begin
          streaming = 1'b0;
          slots++;
        end
        refused_run = 0;
      end else begin
        refused_run++;
        if (streaming) begin
          slot_cycles[slots]++;
          slot_refused[slots]++;
          if (refused_run > slot_longest[slots])
            slot_longest[slots] = refused_run;
        end
      end
    end
  end

  final begin
    longint cycles;
    longint refused;

    cycles = 0;
    refused = 0;
    for (int slot = 0; slot < slots; slot++) begin
      $display("PACING slot %0d: %0d cycles, tready low in %0d (%.2f%%), longest hold %0d, %0d cycles held before its first beat",
               slot, slot_cycles[slot], slot_refused[slot], 100.0 * slot_refused[slot] / slot_cycles[slot],
               slot_longest[slot], slot_before[slot]);
      cycles += slot_cycles[slot];
      refused += slot_refused[slot];
    end
    if (slots == 0 || cycles == 0)
      $display("PACING FAIL: no whole slot was taken");
    else
      $display("PACING %0d slots: %0d cycles, tready low in %0d (%.2f%%)", slots, cycles, refused,
               100.0 * refused / cycles);
  end

endmodule
