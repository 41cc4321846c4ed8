// Windowed 12-point inverse DFT

module corvo_idft (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [1:0]  sample_busy,
  input  logic [1:0]  sample_full,
  input  logic [5:0]  sample_tags,
  output logic        sample_read_request,
  output logic [7:0]  sample_read_address,
  input  logic        sample_read_grant,
  input  logic [63:0] sample_read_data,
  output logic        sample_release_valid,
  output logic        sample_release_half,
  input  logic [1:0]  estimate_busy,
  output logic        estimate_claim_valid,
  output logic        estimate_claim_half,
  output logic        estimate_write_request,
  output logic [7:0]  estimate_write_address,
  output logic [63:0] estimate_write_data,
  input  logic        estimate_write_grant,
  output logic        estimate_seal_valid,
  output logic        estimate_seal_half,
  output logic [2:0]  estimate_seal_tags,
  output logic        idft_idle
);

  localparam int SLOTS = 3;
  localparam int WORDS_PER_PASS = 2 * SLOTS;

  localparam logic [1:0] ZERO = 2'd0;
  localparam logic [1:0] ONE = 2'd1;
  localparam logic [1:0] TWO = 2'd2;
  localparam logic [1:0] ROOT3 = 2'd3;

  // Gate the clock while there is nothing to transform
  logic running;
  logic clock_enable;
  logic gated_clk;

  assign clock_enable = reset | (|sample_busy) | (|sample_full) | running;

  corvo_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Check that the gate is shut while no sample half is held and no pass runs
  always @(posedge clk) begin
    assert (!(clock_enable === 1'b1 && reset === 1'b0 && sample_busy === '0 && sample_full === '0
              && running === 1'b0));
  end

  // Group control
  logic       read_half;
  logic       estimate_half;
  logic [2:0] group_tags;
  logic [4:0] passes_held;
  logic [2:0] hold_count;
  logic       out_valid;
  logic       start;
  logic       finish;

  assign start = ~running & sample_full[read_half] & ~estimate_busy[estimate_half];
  assign finish = running & (passes_held == 5'd16) & (hold_count == 3'd0) & ~out_valid;

  assign estimate_claim_valid = start;
  assign estimate_claim_half = estimate_half;
  assign estimate_seal_valid = finish;
  assign estimate_seal_half = estimate_half;
  assign estimate_seal_tags = group_tags;
  assign sample_release_valid = finish;
  assign sample_release_half = read_half;
  assign idft_idle = ~running;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      running <= 1'b0;
      read_half <= 1'b0;
      estimate_half <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (finish) begin
      running <= 1'b0;
      read_half <= ~read_half;
      estimate_half <= ~estimate_half;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      group_tags <= sample_tags[3*read_half +: 3];
    end
  end

  // Read every pair twice, once for each half of the bins
  logic [2:0] read_pair;
  logic       read_pass;
  logic [3:0] read_position;
  logic       reads_done;

  // Hold back the last word of a pass until the previous pass has left the hold registers
  assign sample_read_request = running & ~reads_done & ((read_position != 4'd11) | (hold_count == 3'd0));
  assign sample_read_address = {read_half, read_position, read_pair};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_pair <= 3'd0;
      read_pass <= 1'b0;
      read_position <= 4'd0;
      reads_done <= 1'b0;
    end else if (start) begin
      read_pair <= 3'd0;
      read_pass <= 1'b0;
      read_position <= 4'd0;
      reads_done <= 1'b0;
    end else if (sample_read_grant) begin
      if (read_position == 4'd11) begin
        read_position <= 4'd0;
        read_pass <= ~read_pass;
        read_pair <= read_pair + {2'd0, read_pass};
        reads_done <= read_pass & (read_pair == 3'd7);
      end else begin
        read_position <= read_position + 4'd1;
      end
    end
  end

  // Capture the word in the cycle after its read
  logic        fetch_valid;
  logic [3:0]  fetch_position;
  logic        fetch_pass;
  logic [2:0]  fetch_pair;
  logic        word_valid;
  logic [3:0]  word_position;
  logic        word_pass;
  logic [2:0]  word_pair;
  logic [63:0] word;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      fetch_valid <= sample_read_grant;
      word_valid <= fetch_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    fetch_position <= read_position;
    fetch_pass <= read_pass;
    fetch_pair <= read_pair;
    word_position <= fetch_position;
    word_pass <= fetch_pass;
    word_pair <= fetch_pair;
    if (fetch_valid) begin
      word <= sample_read_data;
    end
  end

  // Multiply by the root-three constant
  // 28378 is 2^15 - 2^12 - 2^8 - 2^5 - 2^2 - 2^1, so the product is one sum of six shifted samples.
  // Only the bits from the rounding bit up and the sticky bit of those below it are kept.
  logic               partial_valid;
  logic [3:0]         partial_position;
  logic               partial_pass;
  logic [2:0]         partial_pair;
  logic [63:0]        partial_word;
  logic [3:0][18:0]   partial_product;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= word_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    partial_position <= word_position;
    partial_pass <= word_pass;
    partial_pair <= word_pair;
    partial_word <= word;
    for (int component = 0; component < 4; component++) begin
      partial_product[component] <= root3_product(word[16*component +: 16]);
    end
  end

  // Round the product and decode the twiddles of the pass
  // The decoded twiddles are kept once for each antenna to halve their load.
  logic               operand_last;
  logic               operand_pass;
  logic [2:0]         operand_pair;
  logic [63:0]        operand_word;
  logic [3:0][16:0]   root3_high;
  logic [3:0]         root3_up;
  logic [SLOTS-1:0][1:0]      operand_first;
  logic [SLOTS-1:0][1:0][1:0] cosine_magnitude;
  logic [SLOTS-1:0][1:0]      cosine_negative;
  logic [SLOTS-1:0][1:0][1:0] sine_magnitude;
  logic [SLOTS-1:0][1:0]      sine_negative;
  logic [1:0]                 swap_sine;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      operand_last <= 1'b0;
    end else begin
      operand_last <= partial_valid & (partial_position == 4'd11);
    end
  end

  always_ff @(posedge gated_clk) begin
    operand_pass <= partial_pass;
    operand_pair <= partial_pair;
    operand_word <= partial_word;
    for (int component = 0; component < 4; component++) begin
      {root3_high[component], root3_up[component]} <= round_root3(partial_product[component]);
    end
    for (int antenna = 0; antenna < 2; antenna++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        operand_first[slot][antenna] <= partial_valid & (partial_position == 4'd0);
        cosine_magnitude[slot][antenna] <= partial_valid ? cosine_term(slot_twiddle(partial_pass, slot, partial_position)) : ZERO;
        cosine_negative[slot][antenna] <= cosine_sign(slot_twiddle(partial_pass, slot, partial_position));
        sine_magnitude[slot][antenna] <= partial_valid ? sine_term(slot_twiddle(partial_pass, slot, partial_position)) : ZERO;
        sine_negative[slot][antenna] <= sine_sign(slot_twiddle(partial_pass, slot, partial_position));
      end
      swap_sine[antenna] <= ~partial_pass;
    end
  end

  // Accumulate three pairs of bins for both antennas
  // A slot holds the cosine sums P of x and R of y and the sine sums Q of y and S of x for bins u
  // and 12 - u, which are P + Q, R - S and P - Q, R + S. The first pass takes u = 1 and 2, the
  // second u = 3, 4 and 5. The first slot of the first pass holds bins 6 and 0 instead. Its Q and
  // S take x and y, and Q is negated, so the same sums apply.
  logic [SLOTS-1:0][1:0][20:0] sum_p;
  logic [SLOTS-1:0][1:0][20:0] sum_q;
  logic [SLOTS-1:0][1:0][20:0] sum_r;
  logic [SLOTS-1:0][1:0][20:0] sum_s;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
      logic signed [15:0] x;
      logic signed [15:0] y;
      logic signed [16:0] root3_x;
      logic signed [16:0] root3_y;
      logic               up_x;
      logic               up_y;
      logic [1:0]         cosine_code;
      logic [1:0]         sine_code;
      logic signed [15:0] sine_of_q;
      logic signed [15:0] sine_of_s;
      logic               q_negative;
      logic               s_negative;
      logic               first;

      assign first = operand_first[slot][antenna];
      assign x = operand_word[32*antenna +: 16];
      assign y = operand_word[32*antenna+16 +: 16];
      assign root3_x = root3_high[2*antenna];
      assign root3_y = root3_high[2*antenna+1];
      assign up_x = root3_up[2*antenna];
      assign up_y = root3_up[2*antenna+1];

      // Keep the first slot to the doubled sample, which is all that bins 0, 3, 6 and 9 use
      if (slot == 0) begin : g_even
        assign cosine_code = {cosine_magnitude[slot][antenna][1], 1'b0};
        assign sine_code = {sine_magnitude[slot][antenna][1], 1'b0};
        assign sine_of_q = swap_sine[antenna] ? x : y;
        assign sine_of_s = swap_sine[antenna] ? y : x;
        assign q_negative = sine_negative[slot][antenna] | swap_sine[antenna];
        assign s_negative = sine_negative[slot][antenna] & ~swap_sine[antenna];
      end else begin : g_odd
        assign cosine_code = cosine_magnitude[slot][antenna];
        assign sine_code = sine_magnitude[slot][antenna];
        assign sine_of_q = y;
        assign sine_of_s = x;
        assign q_negative = sine_negative[slot][antenna];
        assign s_negative = sine_negative[slot][antenna];
      end

      always_ff @(posedge gated_clk) begin
        sum_p[slot][antenna] <= add_term(first ? 21'sd0 : sum_p[slot][antenna], cosine_code, cosine_negative[slot][antenna], x, root3_x, up_x);
        sum_r[slot][antenna] <= add_term(first ? 21'sd0 : sum_r[slot][antenna], cosine_code, cosine_negative[slot][antenna], y, root3_y, up_y);
        sum_q[slot][antenna] <= add_term(first ? 21'sd0 : sum_q[slot][antenna], sine_code, q_negative, sine_of_q, root3_y, up_y);
        sum_s[slot][antenna] <= add_term(first ? 21'sd0 : sum_s[slot][antenna], sine_code, s_negative, sine_of_s, root3_x, up_x);
      end
    end
  end

  // Hold a finished pass while the next one accumulates
  logic               pass_complete;
  logic               complete_pass;
  logic [2:0]         complete_pair;
  logic [SLOTS-1:0][1:0][20:0] hold_p;
  logic [SLOTS-1:0][1:0][20:0] hold_q;
  logic [SLOTS-1:0][1:0][20:0] hold_r;
  logic [SLOTS-1:0][1:0][20:0] hold_s;
  logic               hold_pass;
  logic [2:0]         hold_pair;
  logic               sum_load;
  logic               out_taken;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pass_complete <= 1'b0;
    end else begin
      pass_complete <= operand_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    complete_pass <= operand_pass;
    complete_pair <= operand_pair;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      hold_count <= 3'd0;
      passes_held <= 5'd0;
    end else if (start) begin
      passes_held <= 5'd0;
    end else if (pass_complete) begin
      hold_count <= 3'(WORDS_PER_PASS);
      passes_held <= passes_held + 5'd1;
    end else if (sum_load) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pass_complete) begin
      hold_p <= sum_p;
      hold_q <= sum_q;
      hold_r <= sum_r;
      hold_s <= sum_s;
      hold_pass <= complete_pass;
      hold_pair <= complete_pair;
    end else if (sum_load && hold_count[0]) begin
      for (int slot = 0; slot < SLOTS - 1; slot++) begin
        hold_p[slot] <= hold_p[slot+1];
        hold_q[slot] <= hold_q[slot+1];
        hold_r[slot] <= hold_r[slot+1];
        hold_s[slot] <= hold_s[slot+1];
      end
    end
  end

  // Round the bin sums of the first slot into an estimate word, u on an even count and 12 - u on an odd one
  logic difference;

  assign difference = hold_count[0];
  assign out_taken = out_valid & estimate_write_grant;
  assign sum_load = (hold_count != 3'd0) & (~out_valid | out_taken);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (sum_load) begin
      out_valid <= 1'b1;
    end else if (out_taken) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sum_load) begin
      estimate_write_address <= {estimate_half, drain_bin(hold_pass, hold_count), hold_pair};
      for (int antenna = 0; antenna < 2; antenna++) begin
        estimate_write_data[32*antenna +: 16] <= round_estimate(difference ? widen(hold_p[0][antenna]) - widen(hold_q[0][antenna]) : widen(hold_p[0][antenna]) + widen(hold_q[0][antenna]));
        estimate_write_data[32*antenna+16 +: 16] <= round_estimate(difference ? widen(hold_r[0][antenna]) + widen(hold_s[0][antenna]) : widen(hold_r[0][antenna]) - widen(hold_s[0][antenna]));
      end
    end
  end

  assign estimate_write_request = out_valid;

  // Check that a finished pass never overwrites the hold registers
  always_ff @(posedge gated_clk) begin
    if (!reset && pass_complete) begin
      assert (hold_count == 3'd0);
    end
  end

  // Form x * 28378 as bits 30 to 13 and the OR of bits 12 to 0
  function automatic logic [18:0] root3_product(input logic signed [15:0] value);
    logic signed [30:0] sample;
    logic signed [30:0] product;
    sample = 31'(value);
    product = (sample <<< 15) - (sample <<< 12) - (sample <<< 8) - (sample <<< 5) - (sample <<< 2) - (sample <<< 1);
    root3_product = {product[30:13], |product[12:0]};
  endfunction

  // Round the product by 2^14 half to even, as the high part and a carry
  function automatic logic [17:0] round_root3(input logic [18:0] product);
    logic up;
    up = product[1] & (product[0] | product[2]);
    round_root3 = {product[18:2], up};
  endfunction

  // Twiddle index u * r mod 12 of a slot
  // The first slot of the first pass takes index 0 on even positions and 3 on odd ones, which
  // gives the doubled sample to its cosine sums and its sine sums in turn.
  function automatic logic [3:0] slot_twiddle(input logic pass, input int slot, input logic [3:0] position);
    int bin;
    bin = pass ? slot + 3 : slot;
    if (!pass && slot == 0) begin
      slot_twiddle = position[0] ? 4'd3 : 4'd0;
    end else begin
      slot_twiddle = 4'((bin * int'(position)) % 12);
    end
  endfunction

  // Twice the cosine and sine of index t as 2, root 3, 1 or 0 times the sample
  function automatic logic [1:0] cosine_term(input logic [3:0] index);
    case (index)
      4'd0, 4'd6: cosine_term = TWO;
      4'd1, 4'd5, 4'd7, 4'd11: cosine_term = ROOT3;
      4'd2, 4'd4, 4'd8, 4'd10: cosine_term = ONE;
      default: cosine_term = ZERO;
    endcase
  endfunction

  function automatic logic cosine_sign(input logic [3:0] index);
    cosine_sign = (index >= 4'd4) & (index <= 4'd8);
  endfunction

  function automatic logic [1:0] sine_term(input logic [3:0] index);
    case (index)
      4'd3, 4'd9: sine_term = TWO;
      4'd2, 4'd4, 4'd8, 4'd10: sine_term = ROOT3;
      4'd1, 4'd5, 4'd7, 4'd11: sine_term = ONE;
      default: sine_term = ZERO;
    endcase
  endfunction

  function automatic logic sine_sign(input logic [3:0] index);
    sine_sign = index >= 4'd7;
  endfunction

  // Add or subtract one term, with the rounding carry of a root-three product as the carry in
  function automatic logic signed [20:0] add_term(input logic signed [20:0] base, input logic [1:0] magnitude, input logic negative, input logic signed [15:0] value, input logic signed [16:0] root3_value, input logic root3_carry);
    logic signed [20:0] term;
    logic               carry;
    case (magnitude)
      ONE: term = 21'(value);
      TWO: term = 21'(value) <<< 1;
      ROOT3: term = 21'(root3_value);
      default: term = 21'sd0;
    endcase
    carry = negative ^ ((magnitude == ROOT3) & root3_carry);
    add_term = base + (negative ? ~term : term) + 21'(carry);
  endfunction

  // Bin of a drained word: the first slot gives bins 6 and 0 in the first pass
  function automatic logic [3:0] drain_bin(input logic pass, input logic [2:0] count);
    logic [1:0] slot;
    slot = 2'((3'(WORDS_PER_PASS) - count) >> 1);
    if (!pass && slot == 2'd0) begin
      drain_bin = count[0] ? 4'd0 : 4'd6;
    end else begin
      drain_bin = count[0] ? 4'd12 - (4'(slot) + {3'd0, pass} * 4'd3) : 4'(slot) + {3'd0, pass} * 4'd3;
    end
  endfunction

  // Sign-extend a held sum by one bit
  function automatic logic [21:0] widen(input logic [20:0] sum);
    widen = {sum[20], sum};
  endfunction

  function automatic logic [15:0] round_estimate(input logic [21:0] sum);
    logic signed [16:0] rounded;
    logic               up;
    up = sum[4] & ((|sum[3:0]) | sum[5]);
    rounded = sum[21:5] + {16'd0, up};
    if (rounded > 17'sd32767) begin
      round_estimate = 16'h7fff;
    end else if (rounded < -17'sd32768) begin
      round_estimate = 16'h8000;
    end else begin
      round_estimate = rounded[15:0];
    end
  endfunction

endmodule
