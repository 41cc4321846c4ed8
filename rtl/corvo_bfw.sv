// Corvo-BFW top
module corvo_bfw
  import corvo_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  input  logic [63:0] sounding_tdata,
  input  logic        sounding_tvalid,
  output logic        sounding_tready,
  input  logic        sounding_tlast,
  input  logic [1:0]  sounding_tuser,

  output logic [63:0] weight_tdata,
  output logic        weight_tvalid,
  input  logic        weight_tready,
  output logic        weight_tlast,
  output logic [6:0]  weight_tuser,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // Resets
  logic reset;
  logic ring_reset;

  corvo_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (reset),
    .released   ()
  );

  corvo_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .test_mode  (test_mode),
    .reset      (ring_reset),
    .released   (ring_out_ready)
  );

  // Take ring words only out of reset
  // Ready is the ring node's reset in the functional mode, so it is low on exactly the edges at which the
  // node ignores a word. It skips the scan bypass of the reset, which would give ring_rst_n a path to the
  // port that only the held test_mode blocks.

  // Register ring and configuration transfer
  logic        core_in_reset;
  logic        ring_in_reset;
  logic        config_request;
  logic [26:0] config_held;
  logic        config_acknowledge;
  logic        status_request;
  logic [15:0] status_held;
  logic        status_acknowledge;

  corvo_ring_node u_ring (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .test_mode          (test_mode),
    .core_reset         (reset),
    .ring_in_reset      (ring_in_reset),
    .core_in_reset      (core_in_reset),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .config_request     (config_request),
    .config_held        (config_held),
    .config_acknowledge (config_acknowledge),
    .status_request     (status_request),
    .status_held        (status_held),
    .status_acknowledge (status_acknowledge)
  );

  logic [2:0]  cfg_prb_code;
  logic [1:0]  cfg_sym_code;
  logic [1:0]  cfg_comb;
  logic [7:0]  cfg_root;
  logic [11:0] cfg_users;
  logic        cfg_valid;
  logic        cfg_pending;
  logic        cfg_copied;
  logic        copy_allowed;
  logic [15:0] status_word;
  logic [3:0]  copy_count;

  corvo_config_link u_link (
    .clk                (clk),
    .reset              (reset),
    .test_mode          (test_mode),
    .ring_reset         (ring_reset),
    .core_in_reset      (core_in_reset),
    .ring_in_reset      (ring_in_reset),
    .config_request     (config_request),
    .config_held        (config_held),
    .config_acknowledge (config_acknowledge),
    .status_request     (status_request),
    .status_held        (status_held),
    .status_acknowledge (status_acknowledge),
    .copy_allowed       (copy_allowed),
    .status_word        (status_word),
    .cfg_prb_code       (cfg_prb_code),
    .cfg_sym_code       (cfg_sym_code),
    .cfg_comb           (cfg_comb),
    .cfg_root           (cfg_root),
    .cfg_users          (cfg_users),
    .cfg_valid          (cfg_valid),
    .cfg_pending        (cfg_pending),
    .cfg_copied         (cfg_copied)
  );

  // Count configuration copies for status
  always_ff @(posedge clk) begin
    if (reset) begin
      copy_count <= '0;
    end else if (cfg_copied) begin
      copy_count <= copy_count + 4'd1;
    end
  end

  // Front end
  logic         upd_valid;
  logic         upd_ready;
  logic         upd_slot_end;
  logic         upd_slot_start;
  logic [4:0]   upd_matrix;
  logic [3:0]   upd_user;
  logic [511:0] upd_vector;
  logic         between_slots;
  logic         front_idle;
  logic         array_busy;
  logic [7:0]   status_good_slots;
  logic [3:0]   status_dropped_slots;

  corvo_front_end u_front (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .sounding_tdata       (sounding_tdata),
    .sounding_tvalid      (sounding_tvalid),
    .sounding_tready      (sounding_tready),
    .sounding_tlast       (sounding_tlast),
    .sounding_tuser       (sounding_tuser),
    .cfg_prb_code         (cfg_prb_code),
    .cfg_sym_code         (cfg_sym_code),
    .cfg_comb             (cfg_comb),
    .cfg_root             (cfg_root),
    .cfg_users            (cfg_users),
    .cfg_valid            (cfg_valid),
    .cfg_pending          (cfg_pending),
    .upd_valid            (upd_valid),
    .upd_ready            (upd_ready),
    .upd_slot_end         (upd_slot_end),
    .upd_slot_start       (upd_slot_start),
    .upd_matrix           (upd_matrix),
    .upd_user             (upd_user),
    .upd_vector           (upd_vector),
    .array_busy           (array_busy),
    .between_slots        (between_slots),
    .front_idle           (front_idle),
    .status_good_slots    (status_good_slots),
    .status_dropped_slots (status_dropped_slots)
  );

  // MAC array
  logic                   start_valid;
  logic                   start_slot;
  logic [3:0]             start_index;
  logic [31:0]            start_value;
  logic [LANES-1:0]       y_valid;
  logic [LANES-1:0][3:0]  y_index;
  logic [LANES-1:0]       y_first;
  logic [LANES-1:0][75:0] y_value;
  logic                   y_slot;
  logic                   pass_done;
  logic                   pass_slot;
  logic                   pass_run;
  logic                   pass_last;
  logic [3:0]             pass_user;
  logic                   pass_single_update;
  logic [1:0][511:0]      v_vector;
  logic                   norm_done;
  logic                   norm_slot;
  logic                   weight_fifo_full;
  logic                   array_idle;

  corvo_mac_array u_array (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .cfg_users        (cfg_users),
    .cfg_single_update (cfg_prb_code == 3'd0 && cfg_sym_code == 2'd0),
    .upd_valid        (upd_valid),
    .upd_ready        (upd_ready),
    .upd_slot_end     (upd_slot_end),
    .upd_slot_start   (upd_slot_start),
    .upd_matrix       (upd_matrix),
    .upd_user         (upd_user),
    .upd_vector       (upd_vector),
    .start_valid      (start_valid),
    .start_slot       (start_slot),
    .start_index      (start_index),
    .start_value      (start_value),
    .y_valid          (y_valid),
    .y_index          (y_index),
    .y_first          (y_first),
    .y_value          (y_value),
    .y_slot           (y_slot),
    .pass_done        (pass_done),
    .pass_slot        (pass_slot),
    .pass_run         (pass_run),
    .pass_last        (pass_last),
    .pass_user        (pass_user),
    .pass_single_update (pass_single_update),
    .v_vector         (v_vector),
    .norm_done        (norm_done),
    .norm_slot        (norm_slot),
    .weight_fifo_full (weight_fifo_full),
    .array_idle       (array_idle)
  );

  // Vector store and normalizer
  logic [1215:0]      y_vector;
  logic [36:0]        y_magnitude;
  logic               y_taken;
  logic [1:0][511:0]  eigen_vector;
  logic [3:0]         norm_write_mask;
  logic [1:0]         norm_write_quad;
  logic               norm_write_slot;
  logic               norm_write_eigen;
  logic [127:0]       norm_write_value;
  logic               eigen_busy;
  logic               wtx_valid;
  logic               wtx_ready;
  logic [511:0]       wtx_vector;
  logic [3:0]         wtx_user;
  logic               wtx_subband;
  logic               wtx_index;
  logic               wtx_invalid;
  logic               wtx_empty;

  corvo_vector_store u_store (
    .clk                (clk),
    .reset              (reset),
    .start_valid        (start_valid),
    .start_slot         (start_slot),
    .start_index        (start_index),
    .start_value        (start_value),
    .y_valid            (y_valid),
    .y_index            (y_index),
    .y_first            (y_first),
    .y_value            (y_value),
    .y_taken            (y_taken),
    .norm_write_mask    (norm_write_mask),
    .norm_write_quad    (norm_write_quad),
    .norm_write_slot    (norm_write_slot),
    .norm_write_eigen   (norm_write_eigen),
    .norm_write_value   (norm_write_value),
    .v_vector           (v_vector),
    .y_vector           (y_vector),
    .y_magnitude        (y_magnitude),
    .eigen_vector       (eigen_vector)
  );

  corvo_normalizer u_normalizer (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .eigen_active       (~array_idle),
    .pass_done          (pass_done),
    .pass_slot          (pass_slot),
    .pass_run           (pass_run),
    .pass_last          (pass_last),
    .pass_user          (pass_user),
    .pass_single_update (pass_single_update),
    .norm_done          (norm_done),
    .norm_slot          (norm_slot),
    .y_vector           (y_vector),
    .y_magnitude        (y_magnitude),
    .y_taken            (y_taken),
    .v_vector           (v_vector),
    .eigen_vector       (eigen_vector),
    .norm_write_mask    (norm_write_mask),
    .norm_write_quad    (norm_write_quad),
    .norm_write_slot    (norm_write_slot),
    .norm_write_eigen   (norm_write_eigen),
    .norm_write_value   (norm_write_value),
    .wtx_valid          (wtx_valid),
    .wtx_ready          (wtx_ready),
    .wtx_vector         (wtx_vector),
    .wtx_user           (wtx_user),
    .wtx_subband        (wtx_subband),
    .wtx_index          (wtx_index),
    .wtx_invalid        (wtx_invalid),
    .wtx_empty          (wtx_empty),
    .eigen_busy         (eigen_busy),
    .weight_fifo_full   (weight_fifo_full)
  );

  // Weight stream
  corvo_weight_tx u_weight_tx (
    .clk           (clk),
    .reset         (reset),
    .wtx_valid     (wtx_valid),
    .wtx_ready     (wtx_ready),
    .wtx_vector    (wtx_vector),
    .wtx_user      (wtx_user),
    .wtx_subband   (wtx_subband),
    .wtx_index     (wtx_index),
    .wtx_invalid   (wtx_invalid),
    .wtx_empty     (wtx_empty),
    .weight_tdata  (weight_tdata),
    .weight_tvalid (weight_tvalid),
    .weight_tready (weight_tready),
    .weight_tlast  (weight_tlast),
    .weight_tuser  (weight_tuser)
  );

  // Array state for the slot hold
  assign array_busy = ~array_idle;

  // Configuration copy at a slot boundary with the core idle
  assign copy_allowed = between_slots & front_idle & array_idle & ~eigen_busy;

  // Status word
  assign status_word = {copy_count, status_dropped_slots, status_good_slots};

  // Scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
