// Sounding front end

module corvo_front_end (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [63:0]  sounding_tdata,
  input  logic         sounding_tvalid,
  output logic         sounding_tready,
  input  logic         sounding_tlast,
  input  logic [1:0]   sounding_tuser,
  input  logic [2:0]   cfg_prb_code,
  input  logic [1:0]   cfg_sym_code,
  input  logic [1:0]   cfg_comb,
  input  logic [7:0]   cfg_root,
  input  logic [11:0]  cfg_users,
  input  logic         cfg_valid,
  input  logic         cfg_pending,
  output logic         upd_valid,
  input  logic         upd_ready,
  output logic         upd_slot_end,
  output logic         upd_slot_start,
  output logic [4:0]   upd_matrix,
  output logic [3:0]   upd_user,
  output logic [511:0] upd_vector,
  input  logic         array_busy,
  output logic         between_slots,
  output logic         front_idle,
  output logic [7:0]   status_good_slots,
  output logic [3:0]   status_dropped_slots
);

  // Receiver to descrambler
  logic        open_valid;
  logic        open_half;
  logic        zc_symbol_start;
  logic        zc_advance;
  logic        item_write;
  logic        item_seal;
  logic        item_discard;
  logic        item_half;
  logic [2:0]  item_tags;
  logic [7:0]  item_address;
  logic [63:0] item_data;

  // Coefficient
  logic [1:0][15:0] coefficient_real;
  logic [1:0][15:0] coefficient_imag;

  // Descrambler to sample buffer
  logic        sample_write;
  logic        sample_seal;
  logic        sample_discard;
  logic        sample_half;
  logic [2:0]  sample_tags_in;
  logic [7:0]  sample_address;
  logic [63:0] sample_data;

  // Sample buffer to transform
  logic [1:0]  sample_busy;
  logic [1:0]  sample_full;
  logic [5:0]  sample_tags;
  logic        sample_read_request;
  logic [7:0]  sample_read_address;
  logic        sample_read_grant;
  logic [63:0] sample_read_data;
  logic        sample_release_valid;
  logic        sample_release_half;

  // Transform to estimate buffer
  logic [1:0]  estimate_busy;
  logic [1:0]  estimate_full;
  logic [5:0]  estimate_tags;
  logic        estimate_claim_valid;
  logic        estimate_claim_half;
  logic        estimate_write_request;
  logic [7:0]  estimate_write_address;
  logic [63:0] estimate_write_data;
  logic        estimate_write_grant;
  logic        estimate_seal_valid;
  logic        estimate_seal_half;
  logic [2:0]  estimate_seal_tags;
  logic        idft_idle;

  // Estimate buffer to loader
  logic        estimate_read_request;
  logic [7:0]  estimate_read_address;
  logic [63:0] estimate_read_data;
  logic        estimate_release_valid;
  logic        estimate_release_half;
  logic        loader_idle;

  // Slot tracking to receiver
  logic        eigen_pending;

  corvo_sounding_rx u_sounding_rx (
    .clk                  (clk),
    .reset                (reset),
    .sounding_tdata       (sounding_tdata),
    .sounding_tvalid      (sounding_tvalid),
    .sounding_tready      (sounding_tready),
    .sounding_tlast       (sounding_tlast),
    .sounding_tuser       (sounding_tuser),
    .cfg_prb_code         (cfg_prb_code),
    .cfg_sym_code         (cfg_sym_code),
    .cfg_comb             (cfg_comb),
    .cfg_valid            (cfg_valid),
    .cfg_pending          (cfg_pending),
    .half_busy            (sample_busy),
    .eigen_pending        (eigen_pending),
    .open_valid           (open_valid),
    .open_half            (open_half),
    .zc_symbol_start      (zc_symbol_start),
    .zc_advance           (zc_advance),
    .item_write           (item_write),
    .item_seal            (item_seal),
    .item_discard         (item_discard),
    .item_half            (item_half),
    .item_tags            (item_tags),
    .item_address         (item_address),
    .item_data            (item_data),
    .between_slots        (between_slots),
    .status_good_slots    (status_good_slots),
    .status_dropped_slots (status_dropped_slots)
  );

  corvo_zc_gen u_zc_gen (
    .clk              (clk),
    .reset            (reset),
    .cfg_prb_code     (cfg_prb_code),
    .cfg_root         (cfg_root),
    .zc_symbol_start  (zc_symbol_start),
    .zc_advance       (zc_advance),
    .coefficient_real (coefficient_real),
    .coefficient_imag (coefficient_imag)
  );

  corvo_descrambler u_descrambler (
    .clk              (clk),
    .reset            (reset),
    .in_write         (item_write),
    .in_seal          (item_seal),
    .in_discard       (item_discard),
    .in_half          (item_half),
    .in_tags          (item_tags),
    .in_address       (item_address),
    .in_data          (item_data),
    .coefficient_real (coefficient_real),
    .coefficient_imag (coefficient_imag),
    .out_write        (sample_write),
    .out_seal         (sample_seal),
    .out_discard      (sample_discard),
    .out_half         (sample_half),
    .out_tags         (sample_tags_in),
    .out_address      (sample_address),
    .out_data         (sample_data)
  );

  corvo_sample_buffer u_sample_buffer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .open_valid    (open_valid),
    .open_half     (open_half),
    .write_valid   (sample_write),
    .write_address (sample_address),
    .write_data    (sample_data),
    .seal_valid    (sample_seal),
    .discard_valid (sample_discard),
    .marker_half   (sample_half),
    .seal_tags     (sample_tags_in),
    .read_request  (sample_read_request),
    .read_address  (sample_read_address),
    .read_grant    (sample_read_grant),
    .read_data     (sample_read_data),
    .release_valid (sample_release_valid),
    .release_half  (sample_release_half),
    .half_busy     (sample_busy),
    .half_full     (sample_full),
    .half_tags     (sample_tags)
  );

  corvo_idft u_idft (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .sample_busy            (sample_busy),
    .sample_full            (sample_full),
    .sample_tags            (sample_tags),
    .sample_read_request    (sample_read_request),
    .sample_read_address    (sample_read_address),
    .sample_read_grant      (sample_read_grant),
    .sample_read_data       (sample_read_data),
    .sample_release_valid   (sample_release_valid),
    .sample_release_half    (sample_release_half),
    .estimate_busy          (estimate_busy),
    .estimate_claim_valid   (estimate_claim_valid),
    .estimate_claim_half    (estimate_claim_half),
    .estimate_write_request (estimate_write_request),
    .estimate_write_address (estimate_write_address),
    .estimate_write_data    (estimate_write_data),
    .estimate_write_grant   (estimate_write_grant),
    .estimate_seal_valid    (estimate_seal_valid),
    .estimate_seal_half     (estimate_seal_half),
    .estimate_seal_tags     (estimate_seal_tags),
    .idft_idle              (idft_idle)
  );

  corvo_estimate_buffer u_estimate_buffer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .claim_valid   (estimate_claim_valid),
    .claim_half    (estimate_claim_half),
    .write_request (estimate_write_request),
    .write_address (estimate_write_address),
    .write_data    (estimate_write_data),
    .write_grant   (estimate_write_grant),
    .seal_valid    (estimate_seal_valid),
    .seal_half     (estimate_seal_half),
    .seal_tags     (estimate_seal_tags),
    .read_request  (estimate_read_request),
    .read_address  (estimate_read_address),
    .read_data     (estimate_read_data),
    .release_valid (estimate_release_valid),
    .release_half  (estimate_release_half),
    .half_busy     (estimate_busy),
    .half_full     (estimate_full),
    .half_tags     (estimate_tags)
  );

  corvo_vector_loader u_vector_loader (
    .clk            (clk),
    .reset          (reset),
    .cfg_users      (cfg_users),
    .estimate_full  (estimate_full),
    .estimate_tags  (estimate_tags),
    .read_request   (estimate_read_request),
    .read_address   (estimate_read_address),
    .read_data      (estimate_read_data),
    .release_valid  (estimate_release_valid),
    .release_half   (estimate_release_half),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_slot_end   (upd_slot_end),
    .upd_slot_start (upd_slot_start),
    .upd_matrix     (upd_matrix),
    .upd_user       (upd_user),
    .upd_vector     (upd_vector),
    .loader_idle    (loader_idle)
  );

  // Follow the last good slot to the end of its eigen phase
  // The array's idle flag is a register and can still read idle in the cycle after the end token is
  // taken, so that cycle is skipped. An update taken after the token also shows that the phase is over.
  typedef enum logic [1:0] {
    SLOT_CLEAR,
    SLOT_QUEUED,
    SLOT_TAKEN,
    SLOT_EIGEN
  } slot_state_t;

  slot_state_t slot_state;
  logic        slot_sealed;
  logic        token_taken;
  logic        update_taken;

  assign slot_sealed = item_seal & item_tags[2];
  assign token_taken = upd_valid & upd_ready & upd_slot_end;
  assign update_taken = upd_valid & upd_ready & ~upd_slot_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_state <= SLOT_CLEAR;
    end else begin
      case (slot_state)
        SLOT_CLEAR: begin
          if (slot_sealed) begin
            slot_state <= SLOT_QUEUED;
          end
        end
        SLOT_QUEUED: begin
          if (token_taken) begin
            slot_state <= SLOT_TAKEN;
          end
        end
        SLOT_TAKEN: begin
          slot_state <= SLOT_EIGEN;
        end
        default: begin
          if (!array_busy || update_taken) begin
            slot_state <= SLOT_CLEAR;
          end
        end
      endcase
    end
  end

  assign eigen_pending = slot_state != SLOT_CLEAR;

  // Check that one good slot at a time waits for its eigen phase
  always_ff @(posedge clk) begin
    if (!reset && slot_sealed) begin
      assert (slot_state == SLOT_CLEAR);
    end
    if (!reset && token_taken) begin
      assert (slot_state == SLOT_QUEUED);
    end
  end

  // Report idle when no group is anywhere in the front end
  assign front_idle = ~(|sample_busy) & ~(|sample_full) & ~(|estimate_busy) & ~(|estimate_full) & idft_idle & loader_idle;

endmodule
