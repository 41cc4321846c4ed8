// Corvo-BFW parameters
package corvo_pkg;

  // MAC lanes, 3 to 6
  localparam int LANES = 4;

  // Cycles of one rank-one update and one matrix-vector pass
  localparam int UPDATE_CYCLES = (136 + LANES - 1) / LANES;
  localparam int PASS_CYCLES = (256 + LANES - 1) / LANES;

  // Read address to write-back address of an accumulation
  localparam int WRITE_BACK_DISTANCE = 9;

  // Covariance addresses per matrix in every bank
  localparam int MATRIX_WORDS = 9;

  localparam int USERS = 12;
  localparam int MATRICES = 24;
  localparam int ANTENNAS = 16;
  localparam int BANKS = 8;

endpackage
