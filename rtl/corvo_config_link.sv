// Core end of the ring handshakes

module corvo_config_link (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        ring_reset,
  input  logic        core_in_reset,
  output logic        ring_in_reset,
  input  logic        config_request,
  input  logic [26:0] config_held,
  output logic        config_acknowledge,
  output logic        status_request,
  output logic [15:0] status_held,
  input  logic        status_acknowledge,
  input  logic        copy_allowed,
  input  logic [15:0] status_word,
  output logic [2:0]  cfg_prb_code,
  output logic [1:0]  cfg_sym_code,
  output logic [1:0]  cfg_comb,
  output logic [7:0]  cfg_root,
  output logic [11:0] cfg_users,
  output logic        cfg_valid,
  output logic        cfg_pending,
  output logic        cfg_copied
);

  // Bring the ring reset into the core domain
  logic ring_reset_n;

  assign ring_reset_n = ~ring_reset;

  corvo_reset_sync u_ring_reset_sync (
    .clk        (clk),
    .reset_n_in (ring_reset_n),
    .test_mode  (test_mode),
    .reset      (ring_in_reset),
    .released   ()
  );

  // Bring back the ring's view of the core reset
  // Keep the core end in reset until the ring end has taken the core reset,
  // because a core reset can end before the next ring clock edge.
  logic core_in_reset_n;
  logic core_reset_returned;

  assign core_in_reset_n = ~core_in_reset;

  corvo_reset_sync u_core_reset_return (
    .clk        (clk),
    .reset_n_in (core_in_reset_n),
    .test_mode  (test_mode),
    .reset      (core_reset_returned),
    .released   ()
  );

  // Wait for the ring end to take each core reset
  // A core reset can end before the ring end's synchronizer has seen it, or while ring_clk is
  // stopped, so the core end stays in reset until the ring's view of it has come back.
  logic return_awaited;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_awaited <= 1'b1;
    end else if (core_reset_returned) begin
      return_awaited <= 1'b0;
    end
  end

  // Hold the handshake ends while either side is in reset
  logic link_reset;
  logic link_ready;

  assign link_reset = reset | ring_in_reset | core_reset_returned | return_awaited;

  // Register the gate so that an asynchronous reset assertion cannot split a
  // load of status_held.
  always_ff @(posedge clk) begin
    if (link_reset) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= 1'b1;
    end
  end

  // Detect a waiting set
  // The held set is stable from the request toggle until the acknowledge
  // returns to the ring, so the synchronized toggle qualifies its capture.
  logic config_request_sync;
  logic copy;

  corvo_sync_bit u_config_request_sync (
    .clk   (clk),
    .reset (link_reset),
    .in    (config_request),
    .out   (config_request_sync)
  );

  assign cfg_pending = config_request_sync ^ config_acknowledge;
  assign copy = cfg_pending & copy_allowed;

  // Acknowledge the copy
  always_ff @(posedge clk) begin
    if (link_reset) begin
      config_acknowledge <= 1'b0;
    end else if (copy) begin
      config_acknowledge <= ~config_acknowledge;
    end
  end

  // Copy the held set
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_prb_code <= 3'd0;
      cfg_sym_code <= 2'd0;
      cfg_comb <= 2'd0;
      cfg_root <= 8'd0;
      cfg_users <= 12'd0;
      cfg_valid <= 1'b0;
      cfg_copied <= 1'b0;
    end else begin
      cfg_copied <= copy;
      if (copy) begin
        cfg_prb_code <= config_held[2:0];
        cfg_sym_code <= config_held[4:3];
        cfg_comb <= config_held[6:5];
        cfg_root <= config_held[14:7];
        cfg_users <= config_held[26:15];
        cfg_valid <= 1'b1;
      end
    end
  end

  // Watch the status handshake
  logic status_acknowledge_sync;
  logic status_in_flight;
  logic status_sent;
  logic status_start;

  corvo_sync_bit u_status_acknowledge_sync (
    .clk   (clk),
    .reset (link_reset),
    .in    (status_acknowledge),
    .out   (status_acknowledge_sync)
  );

  assign status_in_flight = status_request ^ status_acknowledge_sync;
  assign status_start = link_ready & ~status_in_flight & (~status_sent | (status_word != status_held));

  // Send a changed status word
  // The first word after any reset of either end is always sent, so the ring
  // never keeps a word that the core has since lost or never sent.
  always_ff @(posedge clk) begin
    if (status_start) begin
      status_held <= status_word;
    end
  end

  always_ff @(posedge clk) begin
    if (link_reset) begin
      status_request <= 1'b0;
      status_sent <= 1'b0;
    end else if (status_start) begin
      status_request <= ~status_request;
      status_sent <= 1'b1;
    end
  end

endmodule
