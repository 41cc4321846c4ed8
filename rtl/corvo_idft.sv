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

  localparam int BINS = 12;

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

  // Group control
  logic       read_half;
  logic       estimate_half;
  logic [2:0] group_tags;
  logic [3:0] pairs_copied;
  logic [3:0] hold_count;
  logic       out_valid;
  logic       start;
  logic       finish;

  assign start = ~running & sample_full[read_half] & ~estimate_busy[estimate_half];
  assign finish = running & (pairs_copied == 4'd8) & (hold_count == 4'd0) & ~out_valid;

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

  // Read the group pair by pair
  logic [2:0] read_pair;
  logic [3:0] read_position;
  logic       reads_done;

  // Hold back the last word of a pair until the previous pair has left the hold registers
  assign sample_read_request = running & ~reads_done & ((read_position != 4'd11) | (hold_count == 4'd0));
  assign sample_read_address = {read_half, read_position, read_pair};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_pair <= 3'd0;
      read_position <= 4'd0;
      reads_done <= 1'b0;
    end else if (start) begin
      read_pair <= 3'd0;
      read_position <= 4'd0;
      reads_done <= 1'b0;
    end else if (sample_read_grant) begin
      if (read_position == 4'd11) begin
        read_position <= 4'd0;
        read_pair <= read_pair + 3'd1;
        reads_done <= read_pair == 3'd7;
      end else begin
        read_position <= read_position + 4'd1;
      end
    end
  end

  // Capture the word in the cycle after its read
  logic        fetch_valid;
  logic [3:0]  fetch_position;
  logic        word_valid;
  logic [3:0]  word_position;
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
    word_position <= fetch_position;
    if (fetch_valid) begin
      word <= sample_read_data;
    end
  end

  // Multiply by the root-three constant
  logic               product_valid;
  logic [3:0]         product_position;
  logic [63:0]        product_word;
  logic signed [30:0] root3_product [4];
  logic               scaled_valid;
  logic [3:0]         scaled_position;
  logic [63:0]        scaled_word;
  logic signed [16:0] root3_value [4];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      product_valid <= word_valid;
      scaled_valid <= product_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_position <= word_position;
    product_word <= word;
    scaled_position <= product_position;
    scaled_word <= product_word;
    for (int component = 0; component < 4; component++) begin
      root3_product[component] <= times_root3(word[16*component +: 16]);
      root3_value[component] <= round_root3(root3_product[component]);
    end
  end

  // Combine the two products of every twiddle
  // The cosine and sine terms of one twiddle always share a pair of operands, so six sums per
  // antenna cover all twelve twiddles up to sign and each bin then needs a single add.
  logic               combined_valid;
  logic [3:0]         combined_position;
  logic signed [17:0] term [2][6];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      combined_valid <= 1'b0;
    end else begin
      combined_valid <= scaled_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    combined_position <= scaled_position;
    for (int antenna = 0; antenna < 2; antenna++) begin
      term[antenna][0] <= twice(scaled_word[32*antenna +: 16]);
      term[antenna][1] <= widen(root3_value[2*antenna]) + extend(scaled_word[32*antenna+16 +: 16]);
      term[antenna][2] <= extend(scaled_word[32*antenna +: 16]) + widen(root3_value[2*antenna+1]);
      term[antenna][3] <= twice(scaled_word[32*antenna+16 +: 16]);
      term[antenna][4] <= widen(root3_value[2*antenna+1]) - extend(scaled_word[32*antenna +: 16]);
      term[antenna][5] <= extend(scaled_word[32*antenna+16 +: 16]) - widen(root3_value[2*antenna]);
    end
  end

  // Decode the twiddle of every bin
  logic [2:0] real_select [BINS];
  logic       real_negative [BINS];
  logic [2:0] imag_select [BINS];
  logic       imag_negative [BINS];

  always_ff @(posedge gated_clk) begin
    for (int bin = 0; bin < BINS; bin++) begin
      real_select[bin] <= real_term(twiddle_index(bin, scaled_position));
      real_negative[bin] <= real_sign(twiddle_index(bin, scaled_position));
      imag_select[bin] <= imag_term(twiddle_index(bin, scaled_position));
      imag_negative[bin] <= imag_sign(twiddle_index(bin, scaled_position));
    end
  end

  // Accumulate every bin of both antennas
  logic               accumulate_first;
  logic               accumulate_last;
  logic               accumulation_complete;
  logic signed [21:0] sum_real [BINS][2];
  logic signed [21:0] sum_imag [BINS][2];

  assign accumulate_first = combined_position == 4'd0;
  assign accumulate_last = combined_valid & (combined_position == 4'd11);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      accumulation_complete <= 1'b0;
    end else begin
      accumulation_complete <= accumulate_last;
    end
  end

  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
      logic signed [21:0] real_term_value;
      logic signed [21:0] imag_term_value;
      logic signed [21:0] base_real;
      logic signed [21:0] base_imag;

      assign real_term_value = 22'(pick_term(term[antenna], real_select[bin]));
      assign imag_term_value = 22'(pick_term(term[antenna], imag_select[bin]));
      assign base_real = accumulate_first ? 22'sd0 : sum_real[bin][antenna];
      assign base_imag = accumulate_first ? 22'sd0 : sum_imag[bin][antenna];

      always_ff @(posedge gated_clk) begin
        if (combined_valid) begin
          sum_real[bin][antenna] <= real_negative[bin] ? base_real - real_term_value : base_real + real_term_value;
          sum_imag[bin][antenna] <= imag_negative[bin] ? base_imag - imag_term_value : base_imag + imag_term_value;
        end
      end
    end
  end

  // Hold a finished pair while the next one accumulates
  logic [87:0] hold [BINS];
  logic [3:0]  hold_bin;
  logic [2:0]  hold_pair;
  logic        out_taken;
  logic        out_load;

  assign out_taken = out_valid & estimate_write_grant;
  assign out_load = (hold_count != 4'd0) & (~out_valid | out_taken);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      hold_count <= 4'd0;
      pairs_copied <= 4'd0;
      hold_bin <= 4'd0;
      hold_pair <= 3'd0;
    end else if (start) begin
      pairs_copied <= 4'd0;
    end else if (accumulation_complete) begin
      hold_count <= 4'd12;
      hold_bin <= 4'd0;
      hold_pair <= pairs_copied[2:0];
      pairs_copied <= pairs_copied + 4'd1;
    end else if (out_load) begin
      hold_count <= hold_count - 4'd1;
      hold_bin <= hold_bin + 4'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accumulation_complete) begin
      for (int bin = 0; bin < BINS; bin++) begin
        hold[bin] <= {sum_imag[bin][1], sum_real[bin][1], sum_imag[bin][0], sum_real[bin][0]};
      end
    end else if (out_load) begin
      for (int bin = 0; bin < BINS - 1; bin++) begin
        hold[bin] <= hold[bin+1];
      end
    end
  end

  // Round the head of the hold registers into an estimate word
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (out_taken) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_load) begin
      estimate_write_address <= {estimate_half, hold_bin, hold_pair};
      for (int component = 0; component < 4; component++) begin
        estimate_write_data[16*component +: 16] <= round_estimate(hold[0][22*component +: 22]);
      end
    end
  end

  assign estimate_write_request = out_valid;

  // Check that a finished pair never overwrites the hold registers
  always_ff @(posedge gated_clk) begin
    if (!reset && accumulation_complete) begin
      assert (hold_count == 4'd0);
    end
  end

  function automatic logic signed [30:0] times_root3(input logic signed [15:0] value);
    logic signed [30:0] wide_value;
    wide_value = {{15{value[15]}}, value};
    times_root3 = wide_value * 31'sd28378;
  endfunction

  function automatic logic signed [16:0] round_root3(input logic signed [30:0] product);
    logic up;
    up = product[13] & ((|product[12:0]) | product[14]);
    round_root3 = product[30:14] + {16'd0, up};
  endfunction

  function automatic logic [3:0] twiddle_index(input int bin, input logic [3:0] position);
    twiddle_index = 4'((bin * int'(position)) % 12);
  endfunction

  // Real part: 2x, R3(x)+y, x+R3(y), 2y, R3(y)-x, y-R3(x), negated from index 6 on
  function automatic logic [2:0] real_term(input logic [3:0] index);
    real_term = (index >= 4'd6) ? 3'(index - 4'd6) : index[2:0];
  endfunction

  function automatic logic real_sign(input logic [3:0] index);
    real_sign = index >= 4'd6;
  endfunction

  // Imaginary part: 2y, R3(y)-x, y-R3(x), -2x, -(R3(x)+y), -(x+R3(y)), negated from index 6 on
  function automatic logic [2:0] imag_term(input logic [3:0] index);
    case (real_term(index))
      3'd0: imag_term = 3'd3;
      3'd1: imag_term = 3'd4;
      3'd2: imag_term = 3'd5;
      3'd3: imag_term = 3'd0;
      3'd4: imag_term = 3'd1;
      default: imag_term = 3'd2;
    endcase
  endfunction

  function automatic logic imag_sign(input logic [3:0] index);
    imag_sign = (index >= 4'd6) ^ (real_term(index) >= 3'd3);
  endfunction

  function automatic logic signed [17:0] widen(input logic signed [16:0] value);
    widen = {value[16], value};
  endfunction

  function automatic logic signed [17:0] pick_term(input logic signed [17:0] terms [6], input logic [2:0] select);
    case (select)
      3'd0: pick_term = terms[0];
      3'd1: pick_term = terms[1];
      3'd2: pick_term = terms[2];
      3'd3: pick_term = terms[3];
      3'd4: pick_term = terms[4];
      default: pick_term = terms[5];
    endcase
  endfunction

  function automatic logic signed [17:0] extend(input logic [15:0] value);
    extend = {{2{value[15]}}, value};
  endfunction

  function automatic logic signed [17:0] twice(input logic signed [15:0] value);
    twice = {value[15], value, 1'b0};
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
