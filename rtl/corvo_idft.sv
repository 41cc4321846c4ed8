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

  // Decode the twiddles of every bin
  logic [1:0] cosine_select [BINS];
  logic       cosine_negative [BINS];
  logic [1:0] sine_select [BINS];
  logic       sine_negative [BINS];

  always_ff @(posedge gated_clk) begin
    for (int bin = 0; bin < BINS; bin++) begin
      cosine_select[bin] <= cosine_magnitude(twiddle_index(bin, product_position));
      cosine_negative[bin] <= cosine_sign(twiddle_index(bin, product_position));
      sine_select[bin] <= sine_magnitude(twiddle_index(bin, product_position));
      sine_negative[bin] <= sine_sign(twiddle_index(bin, product_position));
    end
  end

  // Accumulate every bin of both antennas
  logic               accumulate_first;
  logic               accumulate_last;
  logic               accumulation_complete;
  logic signed [21:0] sum_real [BINS][2];
  logic signed [21:0] sum_imag [BINS][2];

  assign accumulate_first = scaled_position == 4'd0;
  assign accumulate_last = scaled_valid & (scaled_position == 4'd11);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      accumulation_complete <= 1'b0;
    end else begin
      accumulation_complete <= accumulate_last;
    end
  end

  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
      logic signed [15:0] sample_real;
      logic signed [15:0] sample_imag;
      logic signed [16:0] real_root3;
      logic signed [16:0] imag_root3;
      logic signed [17:0] real_cosine;
      logic signed [17:0] imag_sine;
      logic signed [17:0] imag_cosine;
      logic signed [17:0] real_sine;
      logic signed [21:0] base_real;
      logic signed [21:0] base_imag;

      assign sample_real = scaled_word[32*antenna +: 16];
      assign sample_imag = scaled_word[32*antenna+16 +: 16];
      assign real_root3 = root3_value[2*antenna];
      assign imag_root3 = root3_value[2*antenna+1];

      assign real_cosine = twiddle_term(sample_real, real_root3, cosine_select[bin], cosine_negative[bin]);
      assign imag_sine = twiddle_term(sample_imag, imag_root3, sine_select[bin], sine_negative[bin]);
      assign imag_cosine = twiddle_term(sample_imag, imag_root3, cosine_select[bin], cosine_negative[bin]);
      assign real_sine = twiddle_term(sample_real, real_root3, sine_select[bin], ~sine_negative[bin]);

      assign base_real = accumulate_first ? 22'sd0 : sum_real[bin][antenna];
      assign base_imag = accumulate_first ? 22'sd0 : sum_imag[bin][antenna];

      always_ff @(posedge gated_clk) begin
        if (scaled_valid) begin
          sum_real[bin][antenna] <= base_real + 22'(real_cosine) + 22'(imag_sine);
          sum_imag[bin][antenna] <= base_imag + 22'(imag_cosine) + 22'(real_sine);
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

  // Magnitude codes: 0 zero, 1 x, 2 twice x, 3 root three times x
  function automatic logic [1:0] cosine_magnitude(input logic [3:0] index);
    case (index)
      4'd0: cosine_magnitude = 2'd2;
      4'd1: cosine_magnitude = 2'd3;
      4'd2: cosine_magnitude = 2'd1;
      4'd3: cosine_magnitude = 2'd0;
      4'd4: cosine_magnitude = 2'd1;
      4'd5: cosine_magnitude = 2'd3;
      4'd6: cosine_magnitude = 2'd2;
      4'd7: cosine_magnitude = 2'd3;
      4'd8: cosine_magnitude = 2'd1;
      4'd9: cosine_magnitude = 2'd0;
      4'd10: cosine_magnitude = 2'd1;
      default: cosine_magnitude = 2'd3;
    endcase
  endfunction

  function automatic logic cosine_sign(input logic [3:0] index);
    cosine_sign = (index >= 4'd4) & (index <= 4'd8);
  endfunction

  function automatic logic [1:0] sine_magnitude(input logic [3:0] index);
    case (index)
      4'd0: sine_magnitude = 2'd0;
      4'd1: sine_magnitude = 2'd1;
      4'd2: sine_magnitude = 2'd3;
      4'd3: sine_magnitude = 2'd2;
      4'd4: sine_magnitude = 2'd3;
      4'd5: sine_magnitude = 2'd1;
      4'd6: sine_magnitude = 2'd0;
      4'd7: sine_magnitude = 2'd1;
      4'd8: sine_magnitude = 2'd3;
      4'd9: sine_magnitude = 2'd2;
      4'd10: sine_magnitude = 2'd3;
      default: sine_magnitude = 2'd1;
    endcase
  endfunction

  function automatic logic sine_sign(input logic [3:0] index);
    sine_sign = index >= 4'd7;
  endfunction

  function automatic logic signed [17:0] twiddle_term(input logic signed [15:0] value, input logic signed [16:0] value_root3, input logic [1:0] select, input logic negative);
    logic signed [17:0] magnitude;
    case (select)
      2'd0: magnitude = 18'sd0;
      2'd1: magnitude = {{2{value[15]}}, value};
      2'd2: magnitude = {value[15], value, 1'b0};
      default: magnitude = {value_root3[16], value_root3};
    endcase
    twiddle_term = negative ? -magnitude : magnitude;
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
