// Normalizer multiply unit

module corvo_dot_unit #(
  parameter int FIRST_B_BITS = 16
) (
  input  logic             clk,

  input  logic [3:0][18:0] operand_a,
  input  logic [3:0][16:0] operand_b,

  input  logic             pair,
  input  logic [1:0][35:0] addend,

  output logic [1:0][35:0] pair_sum,
  output logic [1:0][33:0] single_sum
);

  localparam int WIDTH = 36;
  localparam int ROWS = 9;

  // Fill bits of the Booth rows
  // Each row has its sign bit inverted, which owes 2^19 at the row's weight. Row 0 carries two of those
  // bits as {~s, s, s}, and the rest of the debt is placed in the free bit above each other row.
  function automatic logic [WIDTH-1:0] fill_bits(input int digits);
    logic [WIDTH-1:0] debt;

    debt = '0;
    for (int digit = 0; digit < digits; digit++) begin
      debt += WIDTH'(1) << (19 + 2 * digit);
    end
    return -debt - (WIDTH'(3) << 19);
  endfunction

  // add three rows into a sum row and a carry row
  function automatic logic [1:0][WIDTH-1:0] add_three(input logic [WIDTH-1:0] first,
                                                      input logic [WIDTH-1:0] second,
                                                      input logic [WIDTH-1:0] third);
    return {(first & second | first & third | second & third) << 1, first ^ second ^ third};
  endfunction

  // Sum of two rows by a Kogge-Stone prefix tree, written out so that synthesis keeps its depth
  function automatic logic [WIDTH-1:0] prefix_add(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second);
    logic [WIDTH-1:0] propagate_bits;
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;

    propagate_bits = first ^ second;
    group_generate = first & second;
    group_propagate = propagate_bits;
    for (int span = 1; span < WIDTH; span *= 2) begin
      group_generate = group_generate | (group_propagate & (group_generate << span));
      group_propagate = group_propagate & ((group_propagate << span) | WIDTH'((64'd1 << span) - 1));
    end
    return propagate_bits ^ {group_generate[WIDTH-2:0], 1'b0};
  endfunction

  // Stage 1: each product as a sum and a carry row, and each odd product again for the pair sum
  // The pair sum takes the odd product only while pair is set, so that copy is cleared here rather than
  // in stage 2, where the gate would sit on the carry chain. The +1 of a negative Booth digit goes into
  // a free low bit of the next row, and the last digit's +1 into a row of its own.
  logic [1:0][WIDTH-1:0] product_q [4];
  logic [1:0][WIDTH-1:0] odd_pair_q [2];

  for (genvar m = 0; m < 4; m++) begin : g_product
    localparam int B_BITS = m == 0 ? FIRST_B_BITS : 16;
    localparam int DIGITS = (B_BITS + 1) / 2;
    localparam logic [WIDTH-1:0] FILL = fill_bits(DIGITS);

    logic signed [19:0]         multiplicand;
    logic [2 * DIGITS:0]        multiplier;
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [DIGITS-1:0]          negative;
    logic [5:0][WIDTH-1:0]      six;
    logic [3:0][WIDTH-1:0]      four;
    logic [2:0][WIDTH-1:0]      three;
    logic [1:0][WIDTH-1:0]      product;

    assign multiplicand = 20'($signed(operand_a[m]));
    assign multiplier = {(2 * DIGITS)'($signed(operand_b[m][B_BITS-1:0])), 1'b0};

    // Recode b into radix-4 digits and select the multiple of a for each
    always_comb begin
      rows = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        logic [2:0]  triple;
        logic        one;
        logic        two;
        logic [19:0] value;

        triple = multiplier[2 * digit +: 3];
        one = triple[1] ^ triple[0];
        two = (triple == 3'b011) || (triple == 3'b100);
        negative[digit] = triple[2];

        // A 17-bit b is either a sign-extended 16-bit value or an unsigned one, so its ninth digit is
        // 0 or +1. Taking it so saves the carry of a negative ninth digit, which has no free column.
        if (digit == 8) begin
          one = triple[0] && !triple[2];
          negative[digit] = 1'b0;
        end
        value = ({20{one}} & multiplicand) | ({20{two}} & {multiplicand[18:0], 1'b0});
        value ^= {20{negative[digit]}};
        if (digit == 0) begin
          rows[digit] = WIDTH'({!value[19], value[19], value[19], value[18:0]});
        end else begin
          rows[digit] = WIDTH'({!value[19], value[18:0]}) << (2 * digit);
          rows[digit][2 * digit - 2] = negative[digit - 1];
        end
      end
      for (int index = 22; index < WIDTH; index++) begin
        if (FILL[index]) begin
          rows[(index - 20) / 2][index] = 1'b1;
        end
      end
      if (DIGITS < ROWS) begin
        rows[ROWS-1][2 * DIGITS - 2] = negative[DIGITS-1];
      end
    end

    // Reduce the rows, nine to six, four, three and two
    always_comb begin
      for (int group = 0; group < 3; group++) begin
        six[2 * group +: 2] = add_three(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
      end
      for (int group = 0; group < 2; group++) begin
        four[2 * group +: 2] = add_three(six[3 * group], six[3 * group + 1], six[3 * group + 2]);
      end
      three[1:0] = add_three(four[0], four[1], four[2]);
      three[2] = four[3];
    end

    assign product = add_three(three[0], three[1], three[2]);

    always_ff @(posedge clk) begin
      product_q[m] <= product;
    end

    if (m % 2 == 1) begin : g_odd
      always_ff @(posedge clk) begin
        odd_pair_q[m / 2] <= {2 * WIDTH{pair}} & product;
      end
    end
  end

  // Stage 2: products in pairs with an addend, and the odd products alone with the scaling's rounding constant
  // The addend comes last, since the running sum it may carry is selected in this cycle.
  for (genvar p = 0; p < 2; p++) begin : g_sum
    logic [1:0][WIDTH-1:0] first_rows;
    logic [1:0][WIDTH-1:0] middle_rows;
    logic [1:0][WIDTH-1:0] last_rows;
    logic [1:0][WIDTH-1:0] single_rows;
    logic [WIDTH-1:0]      single_total;

    assign first_rows = add_three(product_q[2 * p][0], product_q[2 * p][1], odd_pair_q[p][0]);
    assign middle_rows = add_three(first_rows[0], first_rows[1], odd_pair_q[p][1]);
    assign last_rows = add_three(middle_rows[0], middle_rows[1], addend[p]);
    assign single_rows = add_three(product_q[2 * p + 1][0], product_q[2 * p + 1][1], WIDTH'(131072));
    assign single_total = prefix_add(single_rows[0], single_rows[1]);

    always_ff @(posedge clk) begin
      pair_sum[p] <= prefix_add(last_rows[0], last_rows[1]);
      single_sum[p] <= single_total[33:0];
    end
  end

endmodule
