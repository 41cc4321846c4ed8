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

  // add three rows into a sum row and a carry row
  function automatic logic [1:0][WIDTH-1:0] add_three(input logic [WIDTH-1:0] a,
                                                      input logic [WIDTH-1:0] b,
                                                      input logic [WIDTH-1:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  // reduce 18 rows to a sum and a carry row
  function automatic logic [1:0][WIDTH-1:0] carry_save(input logic [17:0][WIDTH-1:0] rows);
    logic [11:0][WIDTH-1:0] twelve;
    logic [7:0][WIDTH-1:0]  eight;
    logic [5:0][WIDTH-1:0]  six;
    logic [3:0][WIDTH-1:0]  four;
    logic [2:0][WIDTH-1:0]  three;

    for (int group = 0; group < 6; group++) begin
      twelve[2 * group +: 2] = add_three(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    for (int group = 0; group < 4; group++) begin
      eight[2 * group +: 2] = add_three(twelve[3 * group], twelve[3 * group + 1], twelve[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      six[2 * group +: 2] = add_three(eight[3 * group], eight[3 * group + 1], eight[3 * group + 2]);
    end
    six[5:4] = eight[7:6];
    for (int group = 0; group < 2; group++) begin
      four[2 * group +: 2] = add_three(six[3 * group], six[3 * group + 1], six[3 * group + 2]);
    end
    three[1:0] = add_three(four[0], four[1], four[2]);
    three[2] = four[3];
    return add_three(three[0], three[1], three[2]);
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

  // The carry row never holds a carry into bits 0 to 4 or 35, so those
  // bits are not registered.
  typedef struct packed {
    logic [WIDTH-1:36] carry_high;
    logic [34:5]       carry_low;
    logic [WIDTH-1:0]  sum;
  } save_t;

  function automatic save_t pack_rows(input logic [1:0][WIDTH-1:0] rows);
    return {rows[1][WIDTH-1:36], rows[1][34:5], rows[0]};
  endfunction

  function automatic logic [1:0][WIDTH-1:0] unpack_rows(input save_t save);
    return {save.carry_high, 1'b0, save.carry_low, 5'b00000, save.sum};
  endfunction

  // form both components in carry-save rows
  save_t                 save_real;
  save_t                 save_imag;
  logic                  old_low_real;
  logic                  old_low_imag;
  logic                  accumulate_5;
  digits_t               real_digits;
  digits_t               imag_digits;

  assign real_digits = recode(b_real);
  assign imag_digits = recode(b_imag);

  always_ff @(posedge clk) begin
    save_real <= pack_rows(carry_save(product_rows({a_imag, a_real}, {imag_digits, real_digits},
                                                   {negate_imag_imag, 1'b0}, old_4[31:0])));
    save_imag <= pack_rows(carry_save(product_rows({a_imag, a_real}, {real_digits, imag_digits},
                                                   {negate_imag_real, accumulate_4}, old_4[63:32])));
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
