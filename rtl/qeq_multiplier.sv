// Two-stage multiplier, product = a * b + addend. The first stage forms radix-4
// Booth partial products of the signed a and reduces them with a carry-save tree
// to a sum and a carry row, which it registers. The second stage adds the two rows
// and the addend with one carry-save level and a single carry-propagate adder.
module qeq_multiplier #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 32,
  parameter bit B_SIGNED = 1'b1,
  parameter int RESULT_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic                           clk,
  input  logic signed [A_WIDTH-1:0]      a,
  input  logic        [B_WIDTH-1:0]      b,
  input  logic signed [RESULT_WIDTH-1:0] addend,
  output logic signed [RESULT_WIDTH-1:0] product
);

  // An unsigned b needs one more bit so that its top digit sees a zero sign
  localparam int B_EXTENDED = B_WIDTH + (B_SIGNED ? 0 : 1);
  localparam int DIGITS = (B_EXTENDED + 1) / 2;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + (count % 3);
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  // Booth digits of b
  logic [2*DIGITS:0]       b_bits;
  logic [RESULT_WIDTH-1:0] a_wide;

  if (B_SIGNED) begin : g_signed_b
    assign b_bits = {(2*DIGITS)'($signed(b)), 1'b0};
  end else begin : g_unsigned_b
    assign b_bits = {(2*DIGITS)'(b), 1'b0};
  end

  assign a_wide = RESULT_WIDTH'(a);

  // Partial products, each a one's complement with its +1 in the last row
  logic [RESULT_WIDTH-1:0] tree [LEVELS+1][ROWS];
  logic [RESULT_WIDTH-1:0] negate_row;

  always_comb begin
    negate_row = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      negate_row[2*digit] = b_bits[2*digit+2];
    end
  end

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic                    one;
    logic                    two;
    logic                    negate;
    logic [RESULT_WIDTH-1:0] magnitude;

    assign one = b_bits[2*digit+1] ^ b_bits[2*digit];
    assign two = (b_bits[2*digit+2] & ~b_bits[2*digit+1] & ~b_bits[2*digit])
               | (~b_bits[2*digit+2] & b_bits[2*digit+1] & b_bits[2*digit]);
    assign negate = b_bits[2*digit+2];
    assign magnitude = one ? a_wide : (two ? (a_wide << 1) : '0);
    assign tree[0][digit] = (negate ? ~magnitude : magnitude) << (2 * digit);
  end

  assign tree[0][DIGITS] = negate_row;

  // Carry-save tree, three rows into two at each level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN = rows_at(level);
    localparam int GROUPS = IN / 3;
    localparam int LEFT = IN % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [RESULT_WIDTH-1:0] first;
      logic [RESULT_WIDTH-1:0] second;
      logic [RESULT_WIDTH-1:0] third;

      assign first = tree[level][3*group];
      assign second = tree[level][3*group+1];
      assign third = tree[level][3*group+2];
      assign tree[level+1][2*group] = first ^ second ^ third;
      assign tree[level+1][2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar rest = 0; rest < LEFT; rest++) begin : g_rest
      assign tree[level+1][2*GROUPS+rest] = tree[level][3*GROUPS+rest];
    end
  end

  // First stage registers
  logic [RESULT_WIDTH-1:0] sum_row;
  logic [RESULT_WIDTH-1:0] carry_row;
  logic [RESULT_WIDTH-1:0] addend_row;

  always_ff @(posedge clk) begin
    sum_row <= tree[LEVELS][0];
    carry_row <= tree[LEVELS][1];
    addend_row <= addend;
  end

  // Second stage: one carry-save level and the final adder
  logic [RESULT_WIDTH-1:0] merged_sum;
  logic [RESULT_WIDTH-1:0] merged_carry;

  assign merged_sum = sum_row ^ carry_row ^ addend_row;
  assign merged_carry = ((sum_row & carry_row) | (sum_row & addend_row) | (carry_row & addend_row)) << 1;

  always_ff @(posedge clk) begin
    product <= merged_sum + merged_carry;
  end

endmodule
