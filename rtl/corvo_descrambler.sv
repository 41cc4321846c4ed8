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
  input  logic [1:0][15:0]   coefficient_real,
  input  logic [1:0][15:0]   coefficient_imag,
  output logic               out_write,
  output logic               out_seal,
  output logic               out_discard,
  output logic               out_half,
  output logic [2:0]         out_tags,
  output logic [7:0]         out_address,
  output logic [63:0]        out_data
);

  localparam int LATENCY = 3;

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
    logic signed [15:0] factor_real;
    logic signed [15:0] factor_imag;

    assign sample_real = in_data[32*sample +: 16];
    assign sample_imag = in_data[32*sample+16 +: 16];
    assign factor_real = coefficient_real[sample];
    assign factor_imag = coefficient_imag[sample];

    // Form the half products of the four real products
    // Each 16 x 16 product splits into the products of the sample with the two bytes of the
    // coefficient, which fit one cycle, and the next stage adds them.
    logic [1:0][23:0] real_real_half;
    logic [1:0][23:0] imag_imag_half;
    logic [1:0][23:0] real_imag_half;
    logic [1:0][23:0] imag_real_half;

    always_ff @(posedge clk) begin
      real_real_half <= half_products(sample_real, factor_real);
      imag_imag_half <= half_products(sample_imag, factor_imag);
      real_imag_half <= half_products(sample_real, factor_imag);
      imag_real_half <= half_products(sample_imag, factor_real);
    end

    // Combine the halves into the complex product
    // The real part takes the products of the imaginary parts negated.
    logic signed [32:0] product_real;
    logic signed [32:0] product_imag;

    always_ff @(posedge clk) begin
      product_real <= join_halves(real_real_half) - join_halves(imag_imag_half);
      product_imag <= join_halves(real_imag_half) + join_halves(imag_real_half);
    end

    // Round and saturate
    always_ff @(posedge clk) begin
      out_data[32*sample +: 16] <= round_saturate(product_real);
      out_data[32*sample+16 +: 16] <= round_saturate(product_imag);
    end
  end

  // Sample by low byte, unsigned, and sample by high byte
  function automatic logic [1:0][23:0] half_products(input logic signed [15:0] value, input logic signed [15:0] factor);
    logic signed [8:0]  factor_low;
    logic signed [7:0]  factor_high;
    logic signed [23:0] by_low;
    logic signed [23:0] by_high;
    factor_low = {1'b0, factor[7:0]};
    factor_high = factor[15:8];
    by_low = 24'(value) * 24'(factor_low);
    by_high = 24'(value) * 24'(factor_high);
    half_products = {by_high, by_low};
  endfunction

  // Sum the two halves with their weights
  function automatic logic signed [32:0] join_halves(input logic [1:0][23:0] halves);
    join_halves = (33'(signed'(halves[1])) <<< 8) + 33'(signed'(halves[0]));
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
