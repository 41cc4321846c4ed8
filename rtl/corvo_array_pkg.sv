// MAC array pipeline types
package corvo_array_pkg;

  import corvo_pkg::*;
  import corvo_schedule_pkg::*;

  // operation kinds in the lane pipeline
  typedef enum logic [1:0] {
    KIND_ACCUMULATE = 2'd0,
    KIND_DIAGONAL = 2'd1,
    KIND_COLUMN = 2'd2,
    KIND_PASS = 2'd3
  } op_kind_t;

  // fields shared by every lane of one pipeline cycle
  typedef struct packed {
    logic       valid;
    op_kind_t   kind;
    logic [4:0] matrix;
    logic [7:0] base;
    logic       first_update;
    logic       update_start;
    logic       slot;
    logic [4:0] exponent;
    logic [3:0] user;
    logic       run;
    logic       pass_last;
    logic       pass_end;
  } array_tag_t;

  // bank word read in an update cycle
  typedef struct packed {
    logic       valid;
    logic [2:0] bank;
    logic [3:0] offset;
  } word_read_t;

  // Set when the lane's entry comes from a word read in the cycle before
  function automatic bit accumulate_held(input int cycle, input int lane);
    lane_op_t entry;

    entry = accumulate_op(7'(cycle), 3'(lane));
    return entry.valid && int'(accumulate_read_cycle(7'(cycle), 3'(lane))) != cycle;
  endfunction

  // cycles that the lane's entry waits beyond the pipeline before its write-back
  function automatic int accumulate_wait(input int cycle, input int lane);
    lane_op_t entry;

    entry = accumulate_op(7'(cycle), 3'(lane));
    if (!entry.valid) begin
      return 0;
    end
    return int'(accumulate_write_cycle(7'(cycle), 3'(lane))) - cycle - WRITE_BACK_DISTANCE;
  endfunction

  // lanes that ever take a held entry
  function automatic logic [LANES-1:0] held_lanes();
    logic [LANES-1:0] lanes;

    lanes = '0;
    for (int cycle = 0; cycle < ACCUMULATE_CYCLES; cycle++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (accumulate_held(cycle, lane)) begin
          lanes[lane] = 1'b1;
        end
      end
    end
    return lanes;
  endfunction

  // The one wait other than zero that a lane's entries take, 0 if none
  function automatic logic [LANES-1:0][1:0] lane_waits();
    logic [LANES-1:0][1:0] waits;

    waits = '0;
    for (int cycle = 0; cycle < ACCUMULATE_CYCLES; cycle++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (accumulate_wait(cycle, lane) != 0) begin
          waits[lane] = 2'(accumulate_wait(cycle, lane));
        end
      end
    end
    return waits;
  endfunction

  // most words read in one update cycle
  function automatic int most_reads();
    int        most;
    int        count;
    bit [7:0]  banks;
    lane_op_t  entry;

    most = 1;
    for (int cycle = 0; cycle < ACCUMULATE_CYCLES; cycle++) begin
      banks = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        entry = accumulate_op(7'(cycle), 3'(lane));
        if (entry.valid && !accumulate_held(cycle, lane)) begin
          banks[entry.bank] = 1'b1;
        end
        entry = accumulate_op(7'(cycle + 1), 3'(lane));
        if (cycle + 1 < ACCUMULATE_CYCLES && accumulate_held(cycle + 1, lane)) begin
          banks[entry.bank] = 1'b1;
        end
      end
      count = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        count += int'(banks[bank]);
      end
      most = count > most ? count : most;
    end
    return most;
  endfunction

  localparam logic [LANES-1:0]      HELD_LANES = held_lanes();
  localparam logic [LANES-1:0][1:0] LANE_WAIT = lane_waits();

  // Words are read apart from the lane operations when some are held
  localparam bit READ_LIST = HELD_LANES != '0;
  localparam int READ_PORTS = READ_LIST ? most_reads() : 1;

  // longest wait of any lane
  function automatic int longest_wait();
    int longest;

    longest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      longest = int'(LANE_WAIT[lane]) > longest ? int'(LANE_WAIT[lane]) : longest;
    end
    return longest;
  endfunction

  localparam int WAIT_STAGES = longest_wait();

  // held and waiting entries of every update cycle
  typedef logic [LANES-1:0] lane_bits_t;

  function automatic lane_bits_t [ACCUMULATE_CYCLES-1:0] mark_table(input bit wait_marks);
    lane_bits_t [ACCUMULATE_CYCLES-1:0] marks;

    marks = '0;
    for (int row = 0; row < ACCUMULATE_CYCLES; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        marks[row][lane] = wait_marks ? accumulate_wait(row, lane) != 0 : accumulate_held(row, lane);
      end
    end
    return marks;
  endfunction

  // words read in every update cycle
  typedef word_read_t [READ_PORTS-1:0] cycle_reads_t;

  function automatic cycle_reads_t [ACCUMULATE_CYCLES-1:0] read_table();
    cycle_reads_t [ACCUMULATE_CYCLES-1:0] reads;
    lane_op_t                             entry;
    int                                   port;
    bit                                   seen;

    reads = '0;
    for (int row = 0; row < ACCUMULATE_CYCLES; row++) begin
      port = 0;
      for (int lane = 0; lane < 2 * LANES; lane++) begin
        entry = accumulate_op(7'(row + lane / LANES), 3'(lane % LANES));
        if (entry.valid && row + lane / LANES < ACCUMULATE_CYCLES
            && accumulate_held(row + lane / LANES, lane % LANES) == (lane >= LANES)) begin
          seen = 1'b0;
          for (int other = 0; other < port; other++) begin
            seen |= reads[row][other].bank == entry.bank;
          end
          if (!seen && port < READ_PORTS) begin
            reads[row][port] = '{valid: 1'b1, bank: entry.bank, offset: entry.offset};
            port++;
          end
        end
      end
    end
    return reads;
  endfunction

endpackage
