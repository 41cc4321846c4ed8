// Update vector register
module corvo_operand_register (
  input  logic         clk,
  input  logic         reset,

  input  logic         upd_valid,
  input  logic         upd_slot_end,
  input  logic [4:0]   upd_matrix,
  input  logic [511:0] upd_vector,

  input  logic         load,
  input  logic [4:0]   load_matrix,

  output logic [511:0] vector
);

  // The loader holds the update until this load, which comes as the first
  // operation of the update reaches the shuffle register. The last operation
  // of the previous update reads the register in the same cycle.
  always_ff @(posedge clk) begin
    if (load) begin
      vector <= upd_vector;
    end
  end

  // load only the update that was started
  always @(posedge clk) begin
    if (!reset && load) begin
      assert (upd_valid && !upd_slot_end && upd_matrix == load_matrix);
    end
  end

endmodule
