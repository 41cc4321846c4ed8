// Descrambled sample buffer

module corvo_sample_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        open_valid,
  input  logic        open_half,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        seal_valid,
  input  logic        discard_valid,
  input  logic        marker_half,
  input  logic [2:0]  seal_tags,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic        read_grant,
  output logic [63:0] read_data,
  input  logic        release_valid,
  input  logic        release_half,
  output logic [1:0]  half_busy,
  output logic [1:0]  half_full,
  output logic [5:0]  half_tags
);

  // Give descrambler writes the port first
  assign read_grant = read_request & ~write_valid;

  corvo_sram_256x64 u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_grant),
    .write_enable (write_valid),
    .address      (write_valid ? write_address : read_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // Track both halves
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic opened;
    logic sealed;
    logic discarded;
    logic released;

    assign opened = open_valid & (open_half == half[0]);
    assign sealed = seal_valid & (marker_half == half[0]);
    assign discarded = discard_valid & (marker_half == half[0]);
    assign released = release_valid & (release_half == half[0]);

    always_ff @(posedge clk) begin
      if (reset) begin
        half_busy[half] <= 1'b0;
        half_full[half] <= 1'b0;
      end else begin
        half_busy[half] <= (half_busy[half] | opened) & ~discarded & ~released;
        half_full[half] <= (half_full[half] | sealed) & ~released;
      end
    end

    always_ff @(posedge clk) begin
      if (sealed) begin
        half_tags[3*half +: 3] <= seal_tags;
      end
    end

    // Check the hand-over rules
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(opened && half_busy[half]));
        assert (!(sealed && !half_busy[half]));
        assert (!(released && !half_full[half]));
      end
    end
  end

endmodule
