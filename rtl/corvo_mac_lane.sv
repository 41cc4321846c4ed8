// Complex multiply-accumulate lane
module corvo_mac_lane (
  input  logic                clk,

  input  logic [63:0]         entry,
  input  logic [511:0]        vector_h,
  input  logic [511:0]        vector_b,
  input  logic [3:0]          row,
  input  logic [3:0]          col,
  input  logic                conj,
  input  logic                accumulate,
  input  logic                keep_old,
  input  logic [4:0]          exponent,

  input  logic                sum_first,

  output logic signed [15:0]  operand_real,
  output logic signed [15:0]  operand_imag,
  output logic [75:0]         result
);

  // Rows are summed modulo 2^39, enough for old * 64 plus a product.
  localparam int WIDTH = 39;

  // Each Booth row has its sign bit inverted and owes -2^16 at its weight,
  // and the old row owes -2^37. These debts form one constant row.
  localparam logic [WIDTH-1:0] ROW_DEBT = WIDTH'(39'h0_5555_0000);
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = -(ROW_DEBT << 1) - (WIDTH'(1) << 37);

  // Bit i tells that bits i-1 to 0 are all set. The explicit prefix tree
  // keeps the rounding increment out of a ripple chain.
  function automatic logic [15:0] low_ones(input logic [15:0] bits);
    logic [15:0] ones;

    ones = {bits[14:0], 1'b1};
    for (int span = 1; span < 16; span *= 2) begin
      ones &= (ones << span) | 16'((1 << span) - 1);
    end
    return ones;
  endfunction

  // sat(rne(value, shift), 16), with -32767 as the low bound when the
  // caller negates the result afterwards. The matrix exponent keeps every
  // entry within 16 + shift bits, so only the round-up can saturate.
  function automatic logic signed [15:0] round_entry(input logic signed [31:0] value,
                                                     input logic [4:0] shift,
                                                     input logic symmetric);
    logic [31:0] below;
    logic        guard;
    logic        sticky;
    logic [15:0] shifted;
    logic        up;

    below = shift[4] ? 32'h0000_FFFF : (32'd1 << shift[3:0]) - 32'd1;
    guard = |(value & (below ^ (below >> 1)));
    sticky = |(value & (below >> 1));
    shifted = shift[4] ? value[31:16] : 16'(value >>> shift[3:0]);
    up = guard && (sticky || shifted[0]);
    if (shifted == 16'h7FFF && up) begin
      return 16'sd32767;
    end
    if (symmetric && shifted == 16'h8000 && !up) begin
      return -16'sd32767;
    end
    return shifted ^ (low_ones(shifted) & {16{up}});
  endfunction

  // recode a multiplier into radix-4 Booth digits
  typedef struct packed {
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] negative;
  } digits_t;

  function automatic digits_t recode(input logic [15:0] multiplier);
    logic [16:0] bits;
    digits_t     digits;

    bits = {multiplier, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      digits.one[digit] = bits[2 * digit + 1] ^ bits[2 * digit];
      digits.two[digit] = (bits[2 * digit + 2] && !bits[2 * digit + 1] && !bits[2 * digit])
                          || (!bits[2 * digit + 2] && bits[2 * digit + 1] && bits[2 * digit]);
      digits.negative[digit] = bits[2 * digit + 2];
    end
    return digits;
  endfunction

  // Rows of the sum of two products, plus old * 64 and the sign constant.
  // A row is the selected multiple, inverted when its digit is negative or
  // its product is negated, with the sign bit inverted once more. The +1 of
  // an inverted row goes into a free bit of the next row of its product.
  function automatic logic [17:0][WIDTH-1:0] product_rows(input logic [1:0][15:0] multiplicand,
                                                         input digits_t [1:0] digits,
                                                         input logic [1:0] negate,
                                                         input logic [31:0] old);
    logic [17:0][WIDTH-1:0] rows;
    logic [1:0]             carry;
    logic                   negative;
    logic [16:0]            value;

    rows = '0;
    carry = '0;
    for (int digit = 0; digit < 8; digit++) begin
      for (int product = 0; product < 2; product++) begin
        negative = digits[product].negative[digit] ^ negate[product];
        value = ({17{digits[product].one[digit]}} & {multiplicand[product][15], multiplicand[product]})
                | ({17{digits[product].two[digit]}} & {multiplicand[product], 1'b0});
        value ^= {17{negative}};
        rows[2 * digit + product] = WIDTH'({!value[16], value[15:0]}) << (2 * digit);
        if (digit > 0) begin
          rows[2 * digit + product][2 * digit - 2] = carry[product];
        end
        carry[product] = negative;
      end
    end
    rows[16] = {1'b0, !old[31], old[30:0], 6'b000000};
    rows[17] = SIGN_CONSTANT | (WIDTH'(carry[0] ^ carry[1]) << 14) | (WIDTH'(carry[0] && carry[1]) << 15);
    return rows;
  endfunction

  // Reduce the rows column by column, Dadda's way: each level adds only
  // as many bits as it must to bring every column down to its target
  // height, so no adder just moves two bits along. The plan of adders is
  // fixed by which bits of the rows can be set.
  localparam int ROWS = 18;
  localparam int LEVELS = 6;
  localparam int HEAP = 64;

  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;

  typedef struct packed {
    logic [LEVELS:0][WIDTH-1:0][5:0]  height;
    logic [LEVELS-1:0][WIDTH-1:0][5:0] full;
    logic [LEVELS-1:0][WIDTH-1:0][5:0] half;
    logic [ROWS-1:0][WIDTH-1:0][5:0]  slot;
    logic [WIDTH-1:0][7:0]           position;
  } plan_t;

  // mark the bits of the rows that can be set
  function automatic rows_t live_rows();
    rows_t live;

    live = '0;
    for (int digit = 0; digit < 8; digit++) begin
      for (int product = 0; product < 2; product++) begin
        live[2 * digit + product] = WIDTH'(17'h1_FFFF) << (2 * digit);
        if (digit > 0) begin
          live[2 * digit + product][2 * digit - 2] = 1'b1;
        end
      end
    end
    live[16] = WIDTH'(32'hFFFF_FFFF) << 6;
    live[17] = SIGN_CONSTANT | (WIDTH'(2'b11) << 14);
    return live;
  endfunction

  localparam rows_t LIVE = live_rows();

  // plan the adders of every level, with Dadda's targets 13, 9, 6, 4, 3, 2
  function automatic plan_t make_plan();
    plan_t plan;
    int    targets [LEVELS];
    int    carry_in;
    int    total;
    int    excess;
    int    count;
    int    source;

    targets = '{13, 9, 6, 4, 3, 2};
    // The sign constant and old rows are ready first, so they take the
    // first slots and go into the first adders.
    for (int column = 0; column < WIDTH; column++) begin
      count = 0;
      for (int step = 0; step < ROWS; step++) begin
        source = (step + ROWS - 2) % ROWS;
        plan.slot[source][column] = 6'(count);
        count += int'(LIVE[source][column]);
      end
      plan.height[0][column] = 6'(count);
    end

    for (int level = 0; level < LEVELS; level++) begin
      carry_in = 0;
      for (int column = 0; column < WIDTH; column++) begin
        total = int'(plan.height[level][column]) + carry_in;
        excess = total > targets[level] ? total - targets[level] : 0;
        plan.full[level][column] = 6'(excess / 2);
        plan.half[level][column] = 6'(excess % 2);
        plan.height[level + 1][column] = 6'(total - excess);
        carry_in = excess / 2 + excess % 2;
      end
    end

    count = 0;
    for (int column = 0; column < WIDTH; column++) begin
      plan.position[column] = 8'(count);
      count += int'(plan.height[LEVELS][column]);
    end
    return plan;
  endfunction

  localparam plan_t PLAN = make_plan();
  localparam int SAVE_BITS = int'(PLAN.position[WIDTH-1]) + int'(PLAN.height[LEVELS][WIDTH-1]);

  // reduce the rows to the bits of at most two per column
  function automatic logic [SAVE_BITS-1:0] carry_save(input rows_t rows);
    logic [WIDTH-1:0][HEAP-1:0] heap;
    logic [WIDTH-1:0][HEAP-1:0] next;
    logic [SAVE_BITS-1:0]       save;
    int                         full;
    int                         half;
    int                         passed;
    int                         above;
    logic [2:0]                 bits;

    // gather the bits that can be set into their columns
    heap = '0;
    for (int column = 0; column < WIDTH; column++) begin
      for (int source = 0; source < ROWS; source++) begin
        if (LIVE[source][column]) begin
          heap[column][PLAN.slot[source][column]] = rows[source][column];
        end
      end
    end

    // Each column puts the bits it passes on first, since they are ready
    // earliest, then its sums, and then the carries of the column below.
    for (int level = 0; level < LEVELS; level++) begin
      next = '0;
      for (int column = 0; column < WIDTH; column++) begin
        full = int'(PLAN.full[level][column]);
        half = int'(PLAN.half[level][column]);
        passed = int'(PLAN.height[level][column]) - 3 * full - 2 * half;
        above = column + 1 < WIDTH ? int'(PLAN.height[level][column + 1]) - 2 * int'(PLAN.full[level][column + 1])
                                     - int'(PLAN.half[level][column + 1]) : 0;
        for (int index = 0; index < HEAP / 2; index++) begin
          if (index < passed) begin
            next[column][index] = heap[column][3 * full + 2 * half + index];
          end
        end
        for (int index = 0; index < HEAP / 3; index++) begin
          if (index < full) begin
            bits = heap[column][3 * index +: 3];
            next[column][passed + index] = ^bits;
            if (column + 1 < WIDTH) begin
              next[column + 1][above + index] = bits[0] & bits[1] | bits[0] & bits[2] | bits[1] & bits[2];
            end
          end
        end
        if (half > 0) begin
          bits = {1'b0, heap[column][3 * full +: 2]};
          next[column][passed + full] = ^bits;
          if (column + 1 < WIDTH) begin
            next[column + 1][above + full] = bits[0] & bits[1];
          end
        end
      end
      heap = next;
    end

    for (int column = 0; column < WIDTH; column++) begin
      for (int index = 0; index < 2; index++) begin
        if (index < int'(PLAN.height[LEVELS][column])) begin
          save[int'(PLAN.position[column]) + index] = heap[column][index];
        end
      end
    end
    return save;
  endfunction

  // lay the saved bits out as two rows for the adder
  function automatic logic [1:0][WIDTH-1:0] unpack_rows(input logic [SAVE_BITS-1:0] save);
    logic [1:0][WIDTH-1:0] rows;

    rows = '0;
    for (int column = 0; column < WIDTH; column++) begin
      for (int index = 0; index < 2; index++) begin
        if (index < int'(PLAN.height[LEVELS][column])) begin
          rows[index][column] = save[int'(PLAN.position[column]) + index];
        end
      end
    end
    return rows;
  endfunction

  // register operands at stage 4
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic [15:0]        b_real;
  logic [15:0]        b_imag;
  logic [63:0]        old_4;
  logic               accumulate_4;
  logic               negate_imag_imag;
  logic               negate_imag_real;

  always_ff @(posedge clk) begin
    if (accumulate) begin
      a_real <= vector_h[32 * row +: 16];
      a_imag <= vector_h[32 * row + 16 +: 16];
    end else begin
      a_real <= round_entry(entry[31:0], exponent, 1'b0);
      a_imag <= round_entry(entry[63:32], exponent, conj);
    end
    b_real <= vector_b[32 * col +: 16];
    b_imag <= vector_b[32 * col + 16 +: 16];
    old_4 <= keep_old ? entry : '0;
    accumulate_4 <= accumulate;

    // choose signs for h[row] conj(h[col]), conj(entry) v or entry v
    negate_imag_imag <= !accumulate && !conj;
    negate_imag_real <= !accumulate && conj;
  end

  assign operand_real = a_real;
  assign operand_imag = a_imag;

  // form both components in carry-save rows
  logic [SAVE_BITS-1:0]  save_real;
  logic [SAVE_BITS-1:0]  save_imag;
  logic                  old_low_real;
  logic                  old_low_imag;
  logic                  accumulate_5;
  digits_t               real_digits;
  digits_t               imag_digits;

  assign real_digits = recode(b_real);
  assign imag_digits = recode(b_imag);

  always_ff @(posedge clk) begin
    save_real <= carry_save(product_rows({a_imag, a_real}, {imag_digits, real_digits},
                                         {negate_imag_imag, 1'b0}, old_4[31:0]));
    save_imag <= carry_save(product_rows({a_imag, a_real}, {real_digits, imag_digits},
                                         {negate_imag_real, accumulate_4}, old_4[63:32]));
    old_low_real <= old_4[0];
    old_low_imag <= old_4[32];
    accumulate_5 <= accumulate_4;
  end

  // Sum with a carry in, by a Brent-Kung prefix tree. The synthesis area
  // recovery turns a plain + into a ripple chain as deep as the clock allows,
  // while this form keeps its depth.
  function automatic logic [WIDTH-1:0] prefix_add(input logic [WIDTH-1:0] a,
                                                  input logic [WIDTH-1:0] b,
                                                  input logic carry_in);
    logic [WIDTH-1:0] propagate_bits;
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    int               top;

    propagate_bits = a ^ b;
    group_generate = a & b;
    group_generate[0] = group_generate[0] || (propagate_bits[0] && carry_in);
    group_propagate = propagate_bits;

    // combine spans of doubling length up the tree
    top = 1;
    for (int span = 1; span < WIDTH; span *= 2) begin
      for (int index = 2 * span - 1; index < WIDTH; index += 2 * span) begin
        group_generate[index] = group_generate[index]
                                || (group_propagate[index] && group_generate[index - span]);
        group_propagate[index] = group_propagate[index] && group_propagate[index - span];
      end
      top = span;
    end

    // fill in the remaining bits down the tree
    for (int span = top / 2; span >= 1; span /= 2) begin
      for (int index = 3 * span - 1; index < WIDTH; index += 2 * span) begin
        group_generate[index] = group_generate[index]
                                || (group_propagate[index] && group_generate[index - span]);
      end
    end

    return propagate_bits ^ {group_generate[WIDTH-2:0], carry_in};
  endfunction

  // Add the rows. An update keeps old + rne(product, 6), whose rounding
  // needs bit 6 of the product alone, so the old bit there is taken out.
  // The round-up bit goes along in bit 0.
  function automatic logic [33:0] resolve(input logic [1:0][WIDTH-1:0] save,
                                          input logic old_low,
                                          input logic update);
    logic [WIDTH-1:0] total;
    logic             odd;

    total = prefix_add(save[0], save[1], 1'b0);
    odd = total[6] ^ old_low;
    if (update) begin
      return {total[38:6], total[5] && (total[4:0] != '0 || odd)};
    end
    return {total[32:0], 1'b0};
  endfunction

  logic [33:0] high_real;
  logic [33:0] high_imag;
  logic        accumulate_6;

  always_ff @(posedge clk) begin
    high_real <= resolve(unpack_rows(save_real), old_low_real, accumulate_5);
    high_imag <= resolve(unpack_rows(save_imag), old_low_imag, accumulate_5);
    accumulate_6 <= accumulate_5;
  end

  // Put the bound in place of an update that leaves 32 bits once rounded
  // up. An update always starts a new sum, so the add stage passes the bound
  // on unchanged.
  function automatic logic [33:0] saturate(input logic [33:0] high, input logic update);
    logic ones;

    ones = &high[31:1] && high[0];
    if (update && !high[33] && (high[32] || ones)) begin
      return {33'h0_7FFF_FFFF, 1'b0};
    end
    if (update && high[33] && !high[32] && !ones) begin
      return {33'h1_8000_0000, 1'b0};
    end
    return high;
  endfunction

  logic [33:0] rounded_real;
  logic [33:0] rounded_imag;

  always_ff @(posedge clk) begin
    rounded_real <= saturate(high_real, accumulate_6);
    rounded_imag <= saturate(high_imag, accumulate_6);
  end

  // start or extend the partial sum
  function automatic logic signed [36:0] extend(input logic signed [36:0] total,
                                               input logic first,
                                               input logic [33:0] rounded);
    logic [WIDTH-1:0] sum;

    sum = prefix_add(first ? '0 : WIDTH'(total), WIDTH'(signed'(rounded[33:1])), rounded[0]);
    return sum[36:0];
  endfunction

  logic signed [36:0] total_real;
  logic signed [36:0] total_imag;

  always_ff @(posedge clk) begin
    total_real <= extend(total_real, sum_first, rounded_real);
    total_imag <= extend(total_imag, sum_first, rounded_imag);
  end

  assign result = {38'(total_imag), 38'(total_real)};

endmodule
