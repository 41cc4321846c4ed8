// Sounding stream receiver

module corvo_sounding_rx (
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] sounding_tdata,
  input  logic        sounding_tvalid,
  output logic        sounding_tready,
  input  logic        sounding_tlast,
  input  logic [1:0]  sounding_tuser,
  input  logic [2:0]  cfg_prb_code,
  input  logic [1:0]  cfg_sym_code,
  input  logic [1:0]  cfg_comb,
  input  logic        cfg_valid,
  input  logic        cfg_pending,
  input  logic [1:0]  half_busy,
  input  logic        eigen_pending,
  output logic        open_valid,
  output logic        open_half,
  output logic        zc_symbol_start,
  output logic        zc_advance,
  output logic        item_write,
  output logic        item_seal,
  output logic        item_discard,
  output logic        item_half,
  output logic [2:0]  item_tags,
  output logic [7:0]  item_address,
  output logic [63:0] item_data,
  output logic        between_slots,
  output logic [7:0]  status_good_slots,
  output logic [3:0]  status_dropped_slots
);

  // Framing state
  logic        active;
  logic [12:0] beat_count;
  logic [1:0]  symbol_count;
  logic [3:0]  position;
  logic [3:0]  group;
  logic        owned;
  logic        write_half;
  logic        first_group;

  // Symbol size
  logic [12:0] last_index;
  logic [3:0]  last_group;

  assign last_index = ({10'd0, cfg_prb_code} + 13'd1) * 13'd768 - 13'd1;
  assign last_group = {cfg_prb_code, 1'b1};

  // Accept a beat
  logic accept;
  logic start_mark;
  logic in_slot;

  assign accept = sounding_tvalid & sounding_tready;
  assign start_mark = sounding_tuser[0];
  assign in_slot = active | start_mark;

  // Place the beat in its symbol
  logic [12:0] beat_index;
  logic [1:0]  symbol_index;
  logic [3:0]  position_now;
  logic [3:0]  group_now;
  logic [2:0]  pair;
  logic        comb_beat;
  logic        first_beat;
  logic        last_beat;
  logic        first_group_now;

  assign beat_index = start_mark ? 13'd0 : beat_count;
  assign symbol_index = start_mark ? 2'd0 : symbol_count;
  assign position_now = start_mark ? 4'd0 : position;
  assign group_now = start_mark ? 4'd0 : group;
  assign first_group_now = start_mark | first_group;
  assign pair = beat_index[2:0];
  assign comb_beat = in_slot & (beat_index[4:3] == cfg_comb);
  assign first_beat = beat_index == 13'd0;
  assign last_beat = beat_index == last_index;

  // Check the framing
  logic count_error;
  logic symbol_end;
  logic final_symbol;
  logic mark_error;
  logic frame_error;
  logic slot_done;
  logic restart_drop;

  assign count_error = in_slot & (sounding_tlast != last_beat);
  assign symbol_end = in_slot & sounding_tlast & last_beat;
  assign final_symbol = symbol_index == cfg_sym_code;
  assign mark_error = symbol_end & (sounding_tuser[1] != final_symbol);
  assign frame_error = count_error | mark_error;
  assign slot_done = symbol_end & ~mark_error & sounding_tuser[1];
  assign restart_drop = start_mark & active;

  // Decide the buffer actions
  logic write_word;
  logic open_group;
  logic group_complete;
  logic seal;
  logic discard;
  logic re_end;

  assign write_word = comb_beat & ~frame_error;
  assign open_group = write_word & (pair == 3'd0) & (position_now == 4'd0) & ~owned;
  assign re_end = comb_beat & (pair == 3'd7);
  assign group_complete = write_word & (pair == 3'd7) & (position_now == 4'd11) & (group_now != last_group);
  assign seal = group_complete | (symbol_end & ~mark_error);
  assign discard = frame_error & owned;

  assign open_valid = accept & open_group;
  assign open_half = write_half;
  assign zc_symbol_start = accept & in_slot & first_beat;
  assign zc_advance = accept & re_end;

  // Work out the state after this cycle
  logic        active_next;
  logic        owned_next;
  logic        write_half_next;
  logic [12:0] beat_count_next;
  logic [1:0]  symbol_count_next;
  logic [3:0]  position_next;
  logic [3:0]  group_next;

  always_comb begin
    active_next = active;
    owned_next = owned;
    write_half_next = write_half;
    beat_count_next = beat_count;
    symbol_count_next = symbol_count;
    position_next = position;
    group_next = group;
    if (accept) begin
      active_next = in_slot & ~frame_error & ~slot_done;
      owned_next = (owned | open_group) & ~seal & ~discard;
      write_half_next = write_half ^ seal;
      symbol_count_next = symbol_end ? symbol_index + 2'd1 : symbol_index;
      if (symbol_end) begin
        beat_count_next = 13'd0;
        position_next = 4'd0;
        group_next = 4'd0;
      end else begin
        beat_count_next = beat_index + 13'd1;
        position_next = position_now;
        group_next = group_now;
        if (re_end) begin
          position_next = (position_now == 4'd11) ? 4'd0 : position_now + 4'd1;
          group_next = (position_now == 4'd11) ? group_now + 4'd1 : group_now;
        end
      end
    end
  end

  // Update the framing state
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      beat_count <= 13'd0;
      symbol_count <= 2'd0;
      position <= 4'd0;
      group <= 4'd0;
      owned <= 1'b0;
      write_half <= 1'b0;
      first_group <= 1'b0;
    end else begin
      active <= active_next;
      owned <= owned_next;
      write_half <= write_half_next;
      beat_count <= beat_count_next;
      symbol_count <= symbol_count_next;
      position <= position_next;
      group <= group_next;
      if (accept) begin
        first_group <= first_group_now & ~seal;
      end
    end
  end

  // Count slots
  always_ff @(posedge clk) begin
    if (reset) begin
      status_good_slots <= 8'd0;
      status_dropped_slots <= 4'd0;
    end else if (accept) begin
      status_good_slots <= status_good_slots + {7'd0, slot_done};
      status_dropped_slots <= status_dropped_slots + {3'd0, restart_drop} + {3'd0, frame_error};
    end
  end

  // Register the buffer item
  // The group count has wrapped by the time a 64-PRB symbol ends, so the seal at the symbol end
  // takes subband 1 directly.
  always_ff @(posedge clk) begin
    if (reset) begin
      item_write <= 1'b0;
      item_seal <= 1'b0;
      item_discard <= 1'b0;
    end else begin
      item_write <= accept & write_word;
      item_seal <= accept & seal;
      item_discard <= accept & discard;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      item_half <= write_half;
      item_tags <= {slot_done, first_group_now, symbol_end | (group_now > {1'b0, cfg_prb_code})};
      item_address <= {write_half, position_now[3:0], pair};
      item_data <= sounding_tdata;
    end
  end

  // Hold the stream while a group could need a half that is still busy
  // Ready is registered from the next state but the present busy flags. Only this receiver sets a
  // flag, so a stale flag can only hold the stream one cycle longer.
  logic ready;
  logic next_beat_opens;
  logic group_may_open;
  logic next_beat_ends_slot;

  assign next_beat_opens = active_next & (beat_count_next[4:3] == cfg_comb) & (beat_count_next[2:0] == 3'd0) & (position_next == 4'd0);
  assign group_may_open = ~owned_next & ((cfg_comb == 2'd0) | next_beat_opens);

  // Hold the beat that would end the slot while an earlier slot's eigen phase has not finished
  // Taking it sooner would start this slot's deadline while the array still owes the earlier slot
  // its eigenvectors. A slot of up to four groups otherwise fits whole in the buffers.
  assign next_beat_ends_slot = active_next & (beat_count_next == last_index) & (symbol_count_next == cfg_sym_code);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= cfg_valid & ~(group_may_open & half_busy[write_half_next]) & ~(next_beat_ends_slot & eigen_pending);
    end
  end

  // Keep a waiting configuration out of a new slot in the same cycle
  assign sounding_tready = ready & ~reset & ~(cfg_pending & ~active);

  assign between_slots = ~active;

  // Check the half hand-over
  always_ff @(posedge clk) begin
    if (!reset && accept && open_group) begin
      assert (!half_busy[write_half]);
    end
    if (!reset && accept && symbol_end && !mark_error) begin
      assert (owned);
    end
  end

endmodule
