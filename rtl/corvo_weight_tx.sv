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

  logic         full_q;
  logic [511:0] vector_q;
  logic [6:0]   tag_q;
  logic [3:0]   beat_q;
  logic [7:0]   beat_select;
  logic [63:0]  beat_data;
  logic         advance;

  // Take wtx_ready from the entry flag alone, to keep weight_tready off the
  // normalizer's paths. A vector is taken in the cycle after the last beat of
  // the one before has moved to the output register.
  assign wtx_ready = !full_q;
  assign wtx_empty = !full_q && !weight_tvalid;

  // Move the next beat into the output register when it is free
  assign advance = full_q && (!weight_tvalid || weight_tready);

  // Vector entry
  always_ff @(posedge clk) begin
    if (wtx_valid && wtx_ready) begin
      vector_q <= wtx_vector;
      tag_q <= {wtx_invalid, wtx_index, wtx_subband, wtx_user};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      full_q <= 1'b0;
      beat_q <= '0;
    end else begin
      if (wtx_valid && wtx_ready) begin
        full_q <= 1'b1;
      end
      if (advance) begin
        beat_q <= {beat_q[2:0], !beat_q[3]};
        if (beat_select[7]) begin
          full_q <= 1'b0;
        end
      end
    end
  end

  // Count beats in a Johnson code so that weight_tready reaches each count
  // register through one select. With a binary count, synthesis placed the
  // carry chain after weight_tready, on the port's input path.
  assign beat_select[0] = !beat_q[3] && !beat_q[0];
  assign beat_select[1] = beat_q[0] && !beat_q[1];
  assign beat_select[2] = beat_q[1] && !beat_q[2];
  assign beat_select[3] = beat_q[2] && !beat_q[3];
  assign beat_select[4] = beat_q[3] && beat_q[0];
  assign beat_select[5] = beat_q[1] && !beat_q[0];
  assign beat_select[6] = beat_q[2] && !beat_q[1];
  assign beat_select[7] = beat_q[3] && !beat_q[2];

  // Select the beat
  always_comb begin
    beat_data = '0;
    for (int beat = 0; beat < 8; beat++) begin
      beat_data |= {64{beat_select[beat]}} & vector_q[64 * beat +: 64];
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
      weight_tdata <= beat_data;
      weight_tlast <= beat_select[7];
      weight_tuser <= tag_q;
    end
  end

endmodule
