// Matrix exponent tracker
module corvo_exponent_tracker
  import corvo_pkg::*;
(
  input  logic                   clk,

  input  logic                   write_valid,
  input  logic [4:0]             write_matrix,
  input  logic                   write_restart,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][63:0] lane_result,

  input  logic [4:0]             query_matrix,
  output logic [4:0]             query_exponent
);

  logic [MATRICES-1:0][30:0] magnitude;
  logic [30:0]               written_bits;
  logic [30:0]               selected;

  // collect magnitude bits of written components
  always_comb begin
    written_bits = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane]) begin
        written_bits |= lane_result[lane][30:0] ^ {31{lane_result[lane][31]}};
        written_bits |= lane_result[lane][62:32] ^ {31{lane_result[lane][63]}};
      end
    end
  end

  // The first update of a matrix in the slot replaces its bits. Matrices
  // never updated keep stale bits, because the eigen phase reads none of them.
  always_ff @(posedge clk) begin
    for (int matrix = 0; matrix < MATRICES; matrix++) begin
      if (write_valid && write_matrix == 5'(matrix)) begin
        magnitude[matrix] <= write_restart ? written_bits : magnitude[matrix] | written_bits;
      end
    end
  end

  // select and encode the queried matrix
  always_ff @(posedge clk) begin
    selected <= '0;
    for (int matrix = 0; matrix < MATRICES; matrix++) begin
      if (query_matrix == 5'(matrix)) begin
        selected <= magnitude[matrix];
      end
    end
  end

  always_ff @(posedge clk) begin
    query_exponent <= '0;
    for (int bit_index = 15; bit_index < 31; bit_index++) begin
      if (selected[bit_index]) begin
        query_exponent <= 5'(bit_index - 14);
      end
    end
  end

endmodule
