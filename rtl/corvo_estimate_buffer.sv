// Channel estimate buffer

module corvo_estimate_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        claim_valid,
  input  logic        claim_half,
  input  logic        write_request,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic        write_grant,
  input  logic        seal_valid,
  input  logic        seal_half,
  input  logic [2:0]  seal_tags,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,
  input  logic        release_valid,
  input  logic        release_half,
  output logic [1:0]  half_busy,
  output logic [1:0]  half_full,
  output logic [5:0]  half_tags
);

  // Give loader reads the port first
  assign write_grant = write_request & ~read_request;

  corvo_sram_256x64 u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_request),
    .write_enable (write_grant),
    .address      (read_request ? read_address : write_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // Track both halves
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic claimed;
    logic sealed;
    logic released;

    assign claimed = claim_valid & (claim_half == half[0]);
    assign sealed = seal_valid & (seal_half == half[0]);
    assign released = release_valid & (release_half == half[0]);

    always_ff @(posedge clk) begin
      if (reset) begin
        half_busy[half] <= 1'b0;
        half_full[half] <= 1'b0;
      end else begin
        half_busy[half] <= (half_busy[half] | claimed) & ~released;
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
        assert (!(claimed && half_busy[half]));
        assert (!(sealed && !half_busy[half]));
        assert (!(released && !half_full[half]));
      end
    end
  end

endmodule
