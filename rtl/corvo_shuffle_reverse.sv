// Lane results to bank words
module corvo_shuffle_reverse
  import corvo_pkg::*;
  import corvo_schedule_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      write_valid,
  input  logic [7:0]                base,
  input  lane_op_t [LANES-1:0]      op,
  input  logic [LANES-1:0][63:0]    result,

  output logic [BANKS-1:0]          write_request,
  output logic [BANKS-1:0][7:0]     write_address,
  output logic [BANKS-1:0][127:0]   write_data
);

  logic [BANKS-1:0][1:0] covered;
  logic [BANKS-1:0][3:0] offset;

  // assemble whole words from the lanes
  always_comb begin
    covered = '0;
    offset = '0;
    write_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_valid && op[lane].valid && op[lane].bank == 3'(bank)) begin
          covered[bank][op[lane].half] = 1'b1;
          offset[bank] = op[lane].offset;
          write_data[bank][op[lane].half * 64 +: 64] = result[lane];
        end
      end
      write_request[bank] = covered[bank] != 2'b00;
      write_address[bank] = base + 8'(offset[bank]);
    end
  end

  // Banks have no write mask, so a written word must carry both entries.
  always @(posedge clk) begin
    if (!reset) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (covered[bank] == 2'b00 || covered[bank] == 2'b11);
      end
    end
  end

endmodule
