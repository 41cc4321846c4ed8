// Register ring node

module corvo_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        test_mode,
  input  logic        core_reset,
  input  logic        ring_in_reset,
  output logic        core_in_reset,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        config_request,
  output logic [26:0] config_held,
  input  logic        config_acknowledge,
  input  logic        status_request,
  input  logic [15:0] status_held,
  output logic        status_acknowledge
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_PRB = 8'h01;
  localparam logic [7:0] ADDRESS_SYMBOLS = 8'h02;
  localparam logic [7:0] ADDRESS_COMB = 8'h03;
  localparam logic [7:0] ADDRESS_ROOT = 8'h04;
  localparam logic [7:0] ADDRESS_USERS = 8'h05;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h06;
  localparam logic [7:0] ADDRESS_STATUS = 8'h07;
  localparam logic [15:0] NODE_ID = 16'hC0B2;

  // Bring the core reset into the ring domain
  logic core_reset_n;

  assign core_reset_n = ~core_reset;

  corvo_reset_sync u_core_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (core_reset_n),
    .test_mode  (test_mode),
    .reset      (core_in_reset),
    .released   ()
  );

  // Bring back the core's view of the ring reset
  // Keep the ring end in reset until the core end has taken the ring reset,
  // because the core clock can be slow or stopped while the ring resets and
  // the core toggles would otherwise still hold their old values.
  logic ring_in_reset_n;
  logic ring_reset_returned;

  assign ring_in_reset_n = ~ring_in_reset;

  corvo_reset_sync u_ring_reset_return (
    .clk        (ring_clk),
    .reset_n_in (ring_in_reset_n),
    .test_mode  (test_mode),
    .reset      (ring_reset_returned),
    .released   ()
  );

  // Wait for the core end to take each ring reset
  // A ring reset can end before the core end's synchronizer has seen it, or while clk is
  // stopped, so the ring end stays in reset until the core's view of it has come back.
  logic return_awaited;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      return_awaited <= 1'b1;
    end else if (ring_reset_returned) begin
      return_awaited <= 1'b0;
    end
  end

  // Hold the handshake ends while either side is in reset
  logic link_reset;
  logic link_ready;

  assign link_reset = ring_reset | core_in_reset | ring_reset_returned | return_awaited;

  // Register the gate so that an asynchronous reset assertion cannot split a
  // load of config_held.
  always_ff @(posedge ring_clk) begin
    if (link_reset) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= 1'b1;
    end
  end

  // Split the incoming word
  logic       word_is_data;
  logic       header_done;
  logic       header_write;
  logic [5:0] header_hops;
  logic [7:0] header_address;
  logic       header_served;
  logic       header_broadcast;

  assign header_done = ring_in_data[15];
  assign header_write = ring_in_data[14];
  assign header_hops = ring_in_data[13:8];
  assign header_address = ring_in_data[7:0];
  assign header_served = ~header_done & (header_hops == 6'd0);
  assign header_broadcast = header_done & header_write & (header_hops == 6'd63);

  // Track the packet phase
  logic       serve_packet;
  logic       write_packet;
  logic [7:0] packet_address;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      word_is_data <= 1'b0;
      serve_packet <= 1'b0;
      write_packet <= 1'b0;
      packet_address <= 8'd0;
    end else if (ring_in_valid) begin
      word_is_data <= ~word_is_data;
      if (!word_is_data) begin
        serve_packet <= header_served | header_broadcast;
        write_packet <= header_write;
        packet_address <= header_address;
      end
    end
  end

  // Decode register accesses
  logic register_write;
  logic commit_write;

  assign register_write = ring_in_valid & word_is_data & serve_packet & write_packet;
  assign commit_write = register_write & (packet_address == ADDRESS_COMMIT);

  // Write the shadow registers
  logic [2:0]  shadow_prb;
  logic [1:0]  shadow_symbols;
  logic [1:0]  shadow_comb;
  logic [7:0]  shadow_root;
  logic [11:0] shadow_users;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      shadow_prb <= 3'd0;
      shadow_symbols <= 2'd0;
      shadow_comb <= 2'd0;
      shadow_root <= 8'd0;
      shadow_users <= 12'd0;
    end else if (register_write) begin
      case (packet_address)
        ADDRESS_PRB: shadow_prb <= ring_in_data[2:0];
        ADDRESS_SYMBOLS: shadow_symbols <= ring_in_data[1:0];
        ADDRESS_COMB: shadow_comb <= ring_in_data[1:0];
        ADDRESS_ROOT: shadow_root <= ring_in_data[7:0];
        ADDRESS_USERS: shadow_users <= ring_in_data[11:0];
        default: ;
      endcase
    end
  end

  // Watch the configuration handshake
  logic config_acknowledge_sync;
  logic config_in_flight;

  corvo_sync_bit u_config_acknowledge_sync (
    .clk   (ring_clk),
    .reset (link_reset),
    .in    (config_acknowledge),
    .out   (config_acknowledge_sync)
  );

  assign config_in_flight = config_request ^ config_acknowledge_sync;

  // Choose when to send a set
  logic commit_waiting;
  logic resend_waiting;
  logic ever_committed;
  logic commit_wanted;
  logic send_commit;
  logic send_resend;
  logic commit_busy;

  assign commit_wanted = commit_waiting | commit_write;
  assign send_commit = link_ready & ~config_in_flight & commit_wanted;
  assign send_resend = link_ready & ~config_in_flight & ~commit_wanted & resend_waiting;
  assign commit_busy = config_in_flight | commit_waiting | resend_waiting;

  // Load the committed set
  // A commit that had to wait takes the shadow registers as they are when it
  // is sent, not as they were when it was written.
  always_ff @(posedge ring_clk) begin
    if (send_commit) begin
      config_held <= {shadow_users, shadow_root, shadow_comb, shadow_symbols, shadow_prb};
    end
  end

  // Keep the commit bookkeeping
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      commit_waiting <= 1'b0;
      resend_waiting <= 1'b0;
      ever_committed <= 1'b0;
    end else begin
      commit_waiting <= commit_wanted & ~send_commit;
      if (send_commit) begin
        ever_committed <= 1'b1;
      end
      if (link_reset) begin
        resend_waiting <= ever_committed | send_commit;
      end else if (send_commit | send_resend) begin
        resend_waiting <= 1'b0;
      end
    end
  end

  // Toggle the configuration request
  always_ff @(posedge ring_clk) begin
    if (link_reset) begin
      config_request <= 1'b0;
    end else if (send_commit | send_resend) begin
      config_request <= ~config_request;
    end
  end

  // Take a status word from the core
  logic        status_request_sync;
  logic        status_capture;
  logic [15:0] status_value;

  corvo_sync_bit u_status_request_sync (
    .clk   (ring_clk),
    .reset (link_reset),
    .in    (status_request),
    .out   (status_request_sync)
  );

  assign status_capture = status_request_sync ^ status_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (link_reset) begin
      status_acknowledge <= 1'b0;
    end else if (status_capture) begin
      status_acknowledge <= ~status_acknowledge;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_value <= 16'd0;
    end else if (status_capture) begin
      status_value <= status_held;
    end
  end

  // Select the read value
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'd0;
    case (packet_address)
      ADDRESS_ID: read_value = NODE_ID;
      ADDRESS_PRB: read_value[2:0] = shadow_prb;
      ADDRESS_SYMBOLS: read_value[1:0] = shadow_symbols;
      ADDRESS_COMB: read_value[1:0] = shadow_comb;
      ADDRESS_ROOT: read_value[7:0] = shadow_root;
      ADDRESS_USERS: read_value[11:0] = shadow_users;
      ADDRESS_COMMIT: read_value[0] = commit_busy;
      ADDRESS_STATUS: read_value = status_value;
      default: ;
    endcase
  end

  // Form the outgoing word
  logic [15:0] out_word;

  always_comb begin
    out_word = ring_in_data;
    if (!word_is_data) begin
      if (header_served) begin
        out_word[15] = 1'b1;
      end else if (!header_done) begin
        out_word[13:8] = header_hops - 6'd1;
      end
    end else if (serve_packet && !write_packet) begin
      out_word = read_value;
    end
  end

  // Forward one cycle later
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= out_word;
    end
  end

endmodule
