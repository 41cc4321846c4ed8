// Eigen vector store

module corvo_vector_store
  import corvo_pkg::*;
#(
  parameter bit PARTIAL_SUMS = (16 % LANES) != 0
) (
  input  logic                   clk,

  input  logic                   start_valid,
  input  logic                   start_slot,
  input  logic [3:0]             start_index,
  input  logic [31:0]            start_value,

  input  logic [LANES-1:0]       y_valid,
  input  logic [LANES-1:0][3:0]  y_index,
  input  logic [LANES-1:0]       y_first,
  input  logic [LANES-1:0][75:0] y_value,
  input  logic                   y_slot,

  input  logic                   norm_write_valid,
  input  logic                   norm_write_slot,
  input  logic                   norm_write_eigen,
  input  logic                   norm_write_half,
  input  logic [255:0]           norm_write_value,
  input  logic                   norm_restart_valid,
  input  logic                   norm_restart_slot,

  output logic [1:0][511:0]      v_vector,
  output logic [1:0][1215:0]     y_vector,
  output logic [1:0][511:0]      eigen_vector
);

  logic [1:0][15:0][31:0] start_q;
  logic [1:0][15:0][31:0] v_q;
  logic [1:0][15:0][31:0] eigen_q;
  logic [1:0][15:0][75:0] y_q;

  assign v_vector = v_q;
  assign y_vector = y_q;
  assign eigen_vector = eigen_q;

  // Lane results, written or added to a partial sum
  // Without partial sums (LANES divides 16) every row arrives whole, so the adders are left out.
  logic [LANES-1:0][75:0] lane_result;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (y_first[lane] || !PARTIAL_SUMS) begin
        lane_result[lane] = y_value[lane];
      end else begin
        lane_result[lane][37:0] = y_q[y_slot][y_index[lane]][37:0] + y_value[lane][37:0];
        lane_result[lane][75:38] = y_q[y_slot][y_index[lane]][75:38] + y_value[lane][75:38];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (y_valid[lane]) begin
        y_q[y_slot][y_index[lane]] <= lane_result[lane];
      end
      assert (PARTIAL_SUMS || !y_valid[lane] || y_first[lane]);
    end
  end

  // Start column, current vector and first eigenvector
  always_ff @(posedge clk) begin
    if (norm_restart_valid) begin
      v_q[norm_restart_slot] <= start_q[norm_restart_slot];
    end
    if (norm_write_valid && !norm_write_eigen) begin
      v_q[norm_write_slot][8 * norm_write_half +: 8] <= norm_write_value;
    end
    if (norm_write_valid && norm_write_eigen) begin
      eigen_q[norm_write_slot][8 * norm_write_half +: 8] <= norm_write_value;
    end
    if (start_valid) begin
      start_q[start_slot][start_index] <= start_value;
      v_q[start_slot][start_index] <= start_value;
    end
  end

endmodule
