// Channel vector loader

module corvo_vector_loader (
  input  logic         clk,
  input  logic         reset,
  input  logic [11:0]  cfg_users,
  input  logic [1:0]   estimate_full,
  input  logic [5:0]   estimate_tags,
  output logic         read_request,
  output logic [7:0]   read_address,
  input  logic [63:0]  read_data,
  output logic         release_valid,
  output logic         release_half,
  output logic         upd_valid,
  input  logic         upd_ready,
  output logic         upd_slot_end,
  output logic         upd_slot_start,
  output logic [4:0]   upd_matrix,
  output logic [3:0]   upd_user,
  output logic [511:0] upd_vector,
  output logic         loader_idle
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    PRESENT,
    TOKEN
  } state_t;

  state_t     state;
  logic       load_half;
  logic [3:0] user;
  logic [2:0] read_pair;
  logic [2:0] group_tags;
  logic       first_update;
  logic [3:0] next_user;
  logic       next_exists;

  // Find the first user and the one after the current user
  logic [3:0]  first_user;
  logic        any_user;
  logic [12:0] users_above;
  logic [3:0]  following_user;
  logic        following_exists;

  assign users_above = {1'b0, cfg_users} & ~((13'd2 << user) - 13'd1);

  always_comb begin
    first_user = 4'd0;
    any_user = 1'b0;
    for (int candidate = 11; candidate >= 0; candidate--) begin
      if (cfg_users[candidate]) begin
        first_user = 4'(candidate);
        any_user = 1'b1;
      end
    end
  end

  always_comb begin
    following_user = 4'd0;
    following_exists = 1'b0;
    for (int candidate = 11; candidate >= 0; candidate--) begin
      if (users_above[candidate]) begin
        following_user = 4'(candidate);
        following_exists = 1'b1;
      end
    end
  end

  // Handshake and release
  logic group_ready;
  logic handshake;
  logic last_user_done;
  logic empty_group;

  assign group_ready = (state == IDLE) & estimate_full[load_half];
  assign empty_group = group_ready & ~any_user;
  assign handshake = upd_valid & upd_ready;
  assign last_user_done = (state == PRESENT) & handshake & ~next_exists;

  assign release_valid = empty_group | last_user_done;
  assign release_half = load_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      load_half <= 1'b0;
      user <= 4'd0;
      read_pair <= 3'd0;
      group_tags <= 3'd0;
      first_update <= 1'b0;
      next_user <= 4'd0;
      next_exists <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (group_ready) begin
            group_tags <= estimate_tags[3*load_half +: 3];
            first_update <= 1'b1;
            user <= first_user;
            read_pair <= 3'd0;
            if (any_user) begin
              state <= READ;
            end else begin
              load_half <= ~load_half;
              state <= estimate_tags[3*load_half+2] ? TOKEN : IDLE;
            end
          end
        end
        READ: begin
          read_pair <= read_pair + 3'd1;
          next_user <= following_user;
          next_exists <= following_exists;
          if (read_pair == 3'd7) begin
            state <= PRESENT;
          end
        end
        PRESENT: begin
          if (handshake) begin
            first_update <= 1'b0;
            read_pair <= 3'd0;
            user <= next_user;
            if (next_exists) begin
              state <= READ;
            end else begin
              load_half <= ~load_half;
              state <= group_tags[2] ? TOKEN : IDLE;
            end
          end
        end
        default: begin
          if (handshake) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Read the eight words of the user
  logic       capture_valid;
  logic [2:0] capture_pair;

  assign read_request = state == READ;
  assign read_address = {load_half, user, read_pair};

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    capture_pair <= read_pair;

    // Give each pair its own enable. A part-select target with a variable
    // base reads back wrongly once Yosys has flattened the design.
    for (int pair = 0; pair < 8; pair++) begin
      if (capture_valid && capture_pair == 3'(pair)) begin
        upd_vector[64*pair +: 64] <= read_data;
      end
    end
  end

  // Present the update or the slot end token
  assign upd_valid = ((state == PRESENT) & ~capture_valid) | (state == TOKEN);
  assign upd_slot_end = state == TOKEN;
  assign upd_slot_start = (state == PRESENT) & group_tags[1] & first_update;
  assign upd_matrix = {user, group_tags[0]};
  assign upd_user = user;
  assign loader_idle = state == IDLE;

endmodule
