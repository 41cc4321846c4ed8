// Sounding descrambler

module corvo_descrambler (
  input  logic               clk,
  input  logic               reset,
  input  logic               in_write,
  input  logic               in_seal,
  input  logic               in_discard,
  input  logic               in_half,
  input  logic [2:0]         in_tags,
  input  logic [7:0]         in_address,
  input  logic [63:0]        in_data,
  input  logic signed [15:0] coefficient_real,
  input  logic signed [15:0] coefficient_imag,
  output logic               out_write,
  output logic               out_seal,
  output logic               out_discard,
  output logic               out_half,
  output logic [2:0]         out_tags,
  output logic [7:0]         out_address,
  output logic [63:0]        out_data
);

  localparam int LATENCY = 4;

  // Delay the markers with the data
  logic [LATENCY-1:0] write_delay;
  logic [LATENCY-1:0] seal_delay;
  logic [LATENCY-1:0] discard_delay;
  logic               half_delay [LATENCY];
  logic [2:0]         tags_delay [LATENCY];
  logic [7:0]         address_delay [LATENCY];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_delay <= '0;
      seal_delay <= '0;
      discard_delay <= '0;
    end else begin
      write_delay <= {write_delay[LATENCY-2:0], in_write};
      seal_delay <= {seal_delay[LATENCY-2:0], in_seal};
      discard_delay <= {discard_delay[LATENCY-2:0], in_discard};
    end
  end

  always_ff @(posedge clk) begin
    half_delay[0] <= in_half;
    tags_delay[0] <= in_tags;
    address_delay[0] <= in_address;
    for (int stage = 1; stage < LATENCY; stage++) begin
      half_delay[stage] <= half_delay[stage-1];
      tags_delay[stage] <= tags_delay[stage-1];
      address_delay[stage] <= address_delay[stage-1];
    end
  end

  assign out_write = write_delay[LATENCY-1];
  assign out_seal = seal_delay[LATENCY-1];
  assign out_discard = discard_delay[LATENCY-1];
  assign out_half = half_delay[LATENCY-1];
  assign out_tags = tags_delay[LATENCY-1];
  assign out_address = address_delay[LATENCY-1];

  // Multiply both samples of the beat
  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    logic signed [15:0] sample_real;
    logic signed [15:0] sample_imag;

    assign sample_real = in_data[32*sample +: 16];
    assign sample_imag = in_data[32*sample+16 +: 16];

    // Form byte partial products of the four real products
    logic signed [23:0] real_real_low;
    logic signed [23:0] real_real_high;
    logic signed [23:0] imag_imag_low;
    logic signed [23:0] imag_imag_high;
    logic signed [23:0] real_imag_low;
    logic signed [23:0] real_imag_high;
    logic signed [23:0] imag_real_low;
    logic signed [23:0] imag_real_high;

    always_ff @(posedge clk) begin
      real_real_low <= times_low_byte(sample_real, coefficient_real[7:0]);
      real_real_high <= times_high_byte(sample_real, coefficient_real[15:8]);
      imag_imag_low <= times_low_byte(sample_imag, coefficient_imag[7:0]);
      imag_imag_high <= times_high_byte(sample_imag, coefficient_imag[15:8]);
      real_imag_low <= times_low_byte(sample_real, coefficient_imag[7:0]);
      real_imag_high <= times_high_byte(sample_real, coefficient_imag[15:8]);
      imag_real_low <= times_low_byte(sample_imag, coefficient_real[7:0]);
      imag_real_high <= times_high_byte(sample_imag, coefficient_real[15:8]);
    end

    // Join the halves
    logic signed [31:0] real_real;
    logic signed [31:0] imag_imag;
    logic signed [31:0] real_imag;
    logic signed [31:0] imag_real;

    always_ff @(posedge clk) begin
      real_real <= join_halves(real_real_low, real_real_high);
      imag_imag <= join_halves(imag_imag_low, imag_imag_high);
      real_imag <= join_halves(real_imag_low, real_imag_high);
      imag_real <= join_halves(imag_real_low, imag_real_high);
    end

    // Combine into the complex product
    logic signed [32:0] product_real;
    logic signed [32:0] product_imag;

    always_ff @(posedge clk) begin
      product_real <= 33'(real_real) - 33'(imag_imag);
      product_imag <= 33'(real_imag) + 33'(imag_real);
    end

    // Round and saturate
    always_ff @(posedge clk) begin
      out_data[32*sample +: 16] <= round_saturate(product_real);
      out_data[32*sample+16 +: 16] <= round_saturate(product_imag);
    end
  end

  function automatic logic signed [23:0] times_low_byte(input logic signed [15:0] value, input logic [7:0] part);
    logic signed [23:0] wide_value;
    logic signed [23:0] wide_part;
    wide_value = {{8{value[15]}}, value};
    wide_part = {16'd0, part};
    times_low_byte = wide_value * wide_part;
  endfunction

  function automatic logic signed [23:0] times_high_byte(input logic signed [15:0] value, input logic [7:0] part);
    logic signed [23:0] wide_value;
    logic signed [23:0] wide_part;
    wide_value = {{8{value[15]}}, value};
    wide_part = {{16{part[7]}}, part};
    times_high_byte = wide_value * wide_part;
  endfunction

  function automatic logic signed [31:0] join_halves(input logic signed [23:0] low, input logic signed [23:0] high);
    logic signed [31:0] wide_low;
    logic signed [31:0] wide_high;
    wide_low = {{8{low[23]}}, low};
    wide_high = {high, 8'd0};
    join_halves = wide_low + wide_high;
  endfunction

  function automatic logic [15:0] round_saturate(input logic signed [32:0] value);
    logic signed [17:0] rounded;
    logic               up;
    up = value[14] & ((|value[13:0]) | value[15]);
    rounded = value[32:15] + {17'd0, up};
    if (rounded > 18'sd32767) begin
      round_saturate = 16'h7fff;
    end else if (rounded < -18'sd32768) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = rounded[15:0];
    end
  endfunction

endmodule
