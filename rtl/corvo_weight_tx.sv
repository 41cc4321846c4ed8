// Weight stream transmitter

module corvo_weight_tx (
  input  logic         clk,
  input  logic         reset,

  input  logic         wtx_valid,
  output logic         wtx_ready,
  input  logic [511:0] wtx_vector,
  input  logic [3:0]   wtx_user,
  input  logic         wtx_subband,
  input  logic         wtx_index,
  input  logic         wtx_invalid,
  output logic         wtx_empty,

  output logic [63:0]  weight_tdata,
  output logic         weight_tvalid,
  input  logic         weight_tready,
  output logic         weight_tlast,
  output logic [6:0]   weight_tuser
);

  logic [1:0]        full_q;
  logic [1:0][511:0] vector_q;
  logic [1:0][6:0]   tag_q;
  logic              write_pointer_q;
  logic              read_pointer_q;
  logic [2:0]        beat_q;
  logic              advance;

  assign wtx_ready = !full_q[write_pointer_q];
  assign wtx_empty = full_q == 2'b00 && !weight_tvalid;

  // Move the next beat into the output register when it is free
  assign advance = full_q[read_pointer_q] && (!weight_tvalid || weight_tready);

  // Vector entries
  always_ff @(posedge clk) begin
    if (wtx_valid && wtx_ready) begin
      vector_q[write_pointer_q] <= wtx_vector;
      tag_q[write_pointer_q] <= {wtx_invalid, wtx_index, wtx_subband, wtx_user};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      full_q <= 2'b00;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      beat_q <= '0;
    end else begin
      if (wtx_valid && wtx_ready) begin
        full_q[write_pointer_q] <= 1'b1;
        write_pointer_q <= !write_pointer_q;
      end
      if (advance) begin
        beat_q <= beat_q + 3'd1;
        if (beat_q == 3'd7) begin
          full_q[read_pointer_q] <= 1'b0;
          read_pointer_q <= !read_pointer_q;
        end
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      weight_tvalid <= 1'b0;
    end else if (advance) begin
      weight_tvalid <= 1'b1;
    end else if (weight_tready) begin
      weight_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      weight_tdata <= vector_q[read_pointer_q][64 * beat_q +: 64];
      weight_tlast <= beat_q == 3'd7;
      weight_tuser <= tag_q[read_pointer_q];
    end
  end

endmodule
