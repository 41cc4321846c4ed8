// Eigen vector store

module corvo_vector_store
  import corvo_pkg::*;
  import corvo_schedule_pkg::*;
#(
  parameter bit PARTIAL_SUMS = (16 % LANES) != 0
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   start_valid,
  input  logic                   start_slot,
  input  logic [3:0]             start_index,
  input  logic [31:0]            start_value,

  input  logic [LANES-1:0]       y_valid,
  input  logic [LANES-1:0][3:0]  y_index,
  input  logic [LANES-1:0]       y_first,
  input  logic [LANES-1:0][75:0] y_value,
  input  logic                   y_taken,

  input  logic [3:0]             norm_write_mask,
  input  logic [1:0]             norm_write_quad,
  input  logic                   norm_write_slot,
  input  logic                   norm_write_eigen,
  input  logic [127:0]           norm_write_value,

  output logic [1:0][511:0]      v_vector,
  output logic [1215:0]          y_vector,
  output logic [36:0]            y_magnitude,
  output logic [1:0][511:0]      eigen_vector
);

  // One y buffer serves both slots. The normalizer reads the rows in the first nine cycles of a
  // job, before the next pass writes any row.
  logic [15:0][75:0] y_q;

  assign y_vector = y_q;

  // list the lanes that write or add to each row in a pass
  function automatic logic [15:0][LANES-1:0] row_lanes(input logic adding);
    logic [15:0][LANES-1:0] lanes;
    lane_op_t               product_op;

    lanes = '0;
    for (int cycle = 0; cycle < EIGEN_CYCLES; cycle++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        product_op = eigen_op(7'(cycle), 3'(lane));
        if (product_op.valid && product_op.last && eigen_store_write(7'(cycle), 3'(lane)) != adding) begin
          lanes[product_op.row][lane] = 1'b1;
        end
      end
    end
    return lanes;
  endfunction

  if (PARTIAL_SUMS) begin : g_partial
    localparam logic [15:0][LANES-1:0] WRITING_LANES = row_lanes(1'b0);
    localparam logic [15:0][LANES-1:0] ADDING_LANES = row_lanes(1'b1);

    logic [15:0]            row_split;
    logic [LANES-1:0][36:0] lane_magnitude;
    logic [15:0][36:0]      sum_magnitude;
    logic [36:0]            written_magnitude;
    logic [36:0]            magnitude_q;

    for (genvar row = 0; row < 16; row++) begin : g_row
      logic        row_write;
      logic [75:0] row_value;

      assign row_split[row] = ADDING_LANES[row] != '0;

      // Write a row from its first partial sum, or add its later one
      // Only the lanes that the pass schedule sends to this row get a path, and only the
      // rows split between two lanes get an adder.
      always_comb begin
        row_write = 1'b0;
        row_value = y_value[0];
        sum_magnitude[row] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (y_valid[lane] && y_index[lane] == 4'(row)) begin
            if (WRITING_LANES[row][lane] && y_first[lane]) begin
              row_write = 1'b1;
              row_value = y_value[lane];
            end
            if (ADDING_LANES[row][lane] && !y_first[lane]) begin
              row_write = 1'b1;
              row_value[37:0] = y_q[row][37:0] + y_value[lane][37:0];
              row_value[75:38] = y_q[row][75:38] + y_value[lane][75:38];
              sum_magnitude[row] = (row_value[36:0] ^ {37{row_value[37]}})
                                   | (row_value[74:38] ^ {37{row_value[75]}});
            end
          end
        end
      end

      always_ff @(posedge clk) begin
        if (row_write) begin
          y_q[row] <= row_value;
        end
      end
    end

    // Gather the magnitude bits of every finished row as it is written
    always_comb begin
      written_magnitude = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_magnitude[lane] = (y_value[lane][36:0] ^ {37{y_value[lane][37]}})
                               | (y_value[lane][74:38] ^ {37{y_value[lane][75]}});
        if (y_valid[lane] && y_first[lane] && !row_split[y_index[lane]]) begin
          written_magnitude = written_magnitude | lane_magnitude[lane];
        end
      end
      for (int row = 0; row < 16; row++) begin
        written_magnitude = written_magnitude | sum_magnitude[row];
      end
    end

    always_ff @(posedge clk) begin
      if (reset || y_taken) begin
        magnitude_q <= '0;
      end else begin
        magnitude_q <= magnitude_q | written_magnitude;
      end
    end

    assign y_magnitude = magnitude_q;

    // Every partial sum must reach a row that the pass schedule gives its lane
    always_ff @(posedge clk) begin
      if (!reset) begin
        for (int lane = 0; lane < LANES; lane++) begin
          assert (!y_valid[lane] || (y_first[lane] ? WRITING_LANES[y_index[lane]][lane]
                                                   : ADDING_LANES[y_index[lane]][lane]));
        end
      end
    end
  end else begin : g_whole
    logic [36:0] magnitude_q;
    logic [36:0] written_magnitude;

    // Every row arrives whole, and lane l writes rows l, l + LANES and so on
    for (genvar row = 0; row < 16; row++) begin : g_row
      localparam int LANE = row % LANES;

      always_ff @(posedge clk) begin
        if (y_valid[LANE] && y_index[LANE] == 4'(row)) begin
          y_q[row] <= y_value[LANE];
        end
      end
    end

    // Gather the magnitude bits while the rows arrive
    always_comb begin
      written_magnitude = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (y_valid[lane]) begin
          written_magnitude = written_magnitude | (y_value[lane][36:0] ^ {37{y_value[lane][37]}})
                              | (y_value[lane][74:38] ^ {37{y_value[lane][75]}});
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset || y_taken) begin
        magnitude_q <= '0;
      end else begin
        magnitude_q <= magnitude_q | written_magnitude;
      end
    end

    assign y_magnitude = magnitude_q;

    always_ff @(posedge clk) begin
      if (!reset) begin
        for (int lane = 0; lane < LANES; lane++) begin
          assert (!y_valid[lane] || (y_first[lane] && int'(y_index[lane]) % LANES == lane));
        end
      end
    end
  end

  // The normalizer reads rows 2g and 2g + 1 in the (g + 1)-th cycle after
  // y_taken, so none may be written from the next pass before then.
  always @(posedge clk) begin
    if (!reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (y_valid[lane]) begin
          assert (!y_taken);
        end
      end
    end
  end

  for (genvar step = 1; step < 8; step++) begin : g_read_order
    always @(posedge clk) begin
      if (!reset) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (y_valid[lane] && int'(y_index[lane]) / 2 >= step) begin
            assert (!$past(y_taken, step));
          end
        end
      end
    end
  end

  // Current vector, and the start column that becomes the first eigenvector
  // While the normalizer works on a slot, v of that slot holds its working vector. An eigenvector
  // write swaps: v takes back the start column, and the kept vector takes the result.
  logic [1:0][15:0][31:0] v_q;
  logic [1:0][15:0][31:0] keep_q;

  assign v_vector = v_q;
  assign eigen_vector = keep_q;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar element = 0; element < 16; element++) begin : g_element
      logic start_hit;
      logic norm_hit;

      assign start_hit = start_valid && start_slot == 1'(slot) && start_index == 4'(element);
      assign norm_hit = norm_write_mask[element % 4] && norm_write_slot == 1'(slot)
                        && norm_write_quad == 2'(element / 4);

      always_ff @(posedge clk) begin
        if (start_hit) begin
          v_q[slot][element] <= start_value;
          keep_q[slot][element] <= start_value;
        end else if (norm_hit && norm_write_eigen) begin
          v_q[slot][element] <= keep_q[slot][element];
          keep_q[slot][element] <= norm_write_value[32 * (element % 4) +: 32];
        end else if (norm_hit) begin
          v_q[slot][element] <= norm_write_value[32 * (element % 4) +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(start_valid && norm_write_mask != '0 && start_slot == norm_write_slot));
    end
  end

endmodule
