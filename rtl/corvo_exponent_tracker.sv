// Matrix exponent tracker
module corvo_exponent_tracker
  import corvo_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   write_valid,
  input  logic [4:0]             write_matrix,
  input  logic                   write_restart,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][63:0] lane_result,

  input  logic [4:0]             query_matrix,
  output logic [4:0]             query_exponent
);

  // The exponent max(0, B - 15) depends only on magnitude bits 30 to 15,
  // so each matrix keeps its exponent so far instead of the OR of its bits.
  logic [MATRICES-1:0][4:0] exponent;
  logic [15:0]              magnitude_bits;
  logic                     written;
  logic [4:0]               written_matrix;
  logic                     restart;
  logic [15:0]              written_bits;
  logic [4:0]               written_exponent;
  logic [4:0]               previous;
  logic [4:0]               selected;

  // collect magnitude bits of written components
  always_comb begin
    magnitude_bits = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane]) begin
        magnitude_bits |= lane_result[lane][30:15] ^ {16{lane_result[lane][31]}};
        magnitude_bits |= lane_result[lane][62:47] ^ {16{lane_result[lane][63]}};
      end
    end
  end

  // Register the bits before the update. The eigen phase asks for an
  // exponent at least four cycles after the last write-back.
  always_ff @(posedge clk) begin
    if (reset) begin
      written <= 1'b0;
    end else begin
      written <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_matrix <= write_matrix;
    restart <= write_restart;
    written_bits <= magnitude_bits;
  end

  // encode the highest magnitude bit
  always_comb begin
    written_exponent = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (written_bits[bit_index]) begin
        written_exponent = 5'(bit_index + 1);
      end
    end
  end

  // read the exponent so far
  always_comb begin
    previous = '0;
    for (int matrix = 0; matrix < MATRICES; matrix++) begin
      if (written_matrix == 5'(matrix)) begin
        previous = exponent[matrix];
      end
    end
  end

  // The first update of a matrix in the slot replaces its exponent. Matrices
  // never updated keep stale ones, because the eigen phase reads none of them.
  always_ff @(posedge clk) begin
    for (int matrix = 0; matrix < MATRICES; matrix++) begin
      if (written && written_matrix == 5'(matrix)) begin
        if (restart || written_exponent > previous) begin
          exponent[matrix] <= written_exponent;
        end
      end
    end
  end

  // select the queried matrix
  always_ff @(posedge clk) begin
    selected <= '0;
    for (int matrix = 0; matrix < MATRICES; matrix++) begin
      if (query_matrix == 5'(matrix)) begin
        selected <= exponent[matrix];
      end
    end
    query_exponent <= selected;
  end

endmodule
