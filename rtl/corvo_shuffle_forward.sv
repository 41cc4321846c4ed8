// Bank words to lane entries
module corvo_shuffle_forward
  import corvo_pkg::*;
(
  input  logic                     clk,

  input  logic [BANKS-1:0][127:0]  bank_data,
  input  logic [LANES-1:0][2:0]    source_bank,
  input  logic [LANES-1:0]         source_half,

  output logic [LANES-1:0][63:0]   entry
);

  // select one of sixteen entries per lane
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      entry[lane] <= bank_data[source_bank[lane]][source_half[lane] * 64 +: 64];
    end
  end

endmodule
