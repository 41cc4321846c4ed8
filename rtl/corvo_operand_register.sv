// Update vector double buffer
module corvo_operand_register (
  input  logic         clk,
  input  logic         reset,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic         upd_slot_end,
  input  logic         upd_slot_start,
  input  logic [4:0]   upd_matrix,
  input  logic [511:0] upd_vector,

  output logic         head_valid,
  output logic         head_slot_end,
  output logic         head_slot_start,
  output logic [4:0]   head_matrix,
  output logic         head_buffer,
  input  logic         head_take,

  input  logic         release_valid,
  input  logic         release_buffer,

  input  logic         read_buffer,
  output logic [511:0] read_vector,

  output logic         empty
);

  logic [1:0]         loaded;
  logic [1:0]         active;
  logic [1:0]         slot_end;
  logic [1:0]         slot_start;
  logic [1:0][4:0]    matrix;
  logic [1:0][511:0]  vector;
  logic               write_pointer;
  logic               read_pointer;
  logic               accept;

  assign upd_ready = !loaded[write_pointer] && !active[write_pointer];
  assign accept = upd_valid && upd_ready;

  assign head_valid = loaded[read_pointer];
  assign head_slot_end = slot_end[read_pointer];
  assign head_slot_start = slot_start[read_pointer];
  assign head_matrix = matrix[read_pointer];
  assign head_buffer = read_pointer;

  assign read_vector = vector[read_buffer];
  assign empty = loaded == 2'b00 && active == 2'b00;

  // track buffer states
  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= '0;
      active <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (accept) begin
        loaded[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (head_take) begin
        loaded[read_pointer] <= 1'b0;
        active[read_pointer] <= !slot_end[read_pointer];
        read_pointer <= !read_pointer;
      end
      if (release_valid) begin
        active[release_buffer] <= 1'b0;
      end
    end
  end

  // store entry contents
  always_ff @(posedge clk) begin
    if (accept) begin
      slot_end[write_pointer] <= upd_slot_end;
      slot_start[write_pointer] <= upd_slot_start;
      matrix[write_pointer] <= upd_matrix;
      vector[write_pointer] <= upd_vector;
    end
  end

  // take only a loaded entry, release only an active one
  always @(posedge clk) begin
    if (!reset && head_take) begin
      assert (loaded[read_pointer]);
    end
    if (!reset && release_valid) begin
      assert (active[release_buffer]);
    end
  end

endmodule
