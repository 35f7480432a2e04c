// ============================================================================
// mac_column.sv : one 8x16 multiply and 30-bit accumulate
// ============================================================================

module mac_column
  import lfnst_pkg::*;
(
  input  logic                       clk,
  input  logic                       sum_clk,

  // Issue cycle
  input  logic [7:0]                 weight,

  // Partial product cycle
  input  logic signed [15:0]         coefficient,

  // Accumulate cycle
  input  logic                       accumulate_enable,
  input  logic                       accumulate_first,

  output logic signed [SUM_BITS-1:0] sum
);

  localparam int DIGITS       = 4;
  localparam int PRODUCT_BITS = 24;
  localparam int ROW_BITS     = 17;

  // ==========================================================================
  // Radix-4 recoding and digit registers
  // ==========================================================================

  logic [8:0]        weight_padded;
  logic [DIGITS-1:0] digit_negative;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;

  assign weight_padded = {weight, 1'b0};

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      digit_negative[digit] = weight_padded[2*digit+2];
      digit_one[digit]      = weight_padded[2*digit+1] ^ weight_padded[2*digit];
      digit_two[digit]      = (weight_padded[2*digit+2 -: 3] == 3'b100)
                            | (weight_padded[2*digit+2 -: 3] == 3'b011);
    end
  end

  // The weight is recoded in the issue cycle, which has time to spare, so
  // that the rows are formed and reduced in the next cycle and the
  // carry-propagate add has a cycle of its own
  logic [DIGITS-1:0] digit_negative_q;
  logic [DIGITS-1:0] digit_one_q;
  logic [DIGITS-1:0] digit_two_q;

  always_ff @(posedge clk) begin
    digit_negative_q <= digit_negative;
    digit_one_q      <= digit_one;
    digit_two_q      <= digit_two;
  end

  // ==========================================================================
  // Partial products and carry-save reduction
  // ==========================================================================

  logic [ROW_BITS:0]       coefficient_padded;
  logic [ROW_BITS-1:0]     row_bits [DIGITS];
  logic [PRODUCT_BITS-1:0] row      [DIGITS];
  logic [PRODUCT_BITS-1:0] first_sum;
  logic [PRODUCT_BITS-1:0] first_carry;
  logic [PRODUCT_BITS-1:0] second_sum;
  logic [PRODUCT_BITS-2:0] second_carry;

  assign coefficient_padded = {coefficient[15], coefficient, 1'b0};

  // Each row is the 17-bit multiple of its digit, inverted for a negative
  // digit. The sign extension is folded into constant ones, and the +1 of a
  // negative digit goes into a free low bit of the next row. The +1 of the
  // top digit has no free bit and is added with the carry-save pair.
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      for (int position = 0; position < ROW_BITS; position++) begin
        row_bits[digit][position] = ((digit_one_q[digit] & coefficient_padded[position + 1])
                                   | (digit_two_q[digit] & coefficient_padded[position]))
                                  ^ digit_negative_q[digit];
      end
    end
    row[0] = PRODUCT_BITS'({!row_bits[0][ROW_BITS-1], {2{row_bits[0][ROW_BITS-1]}}, row_bits[0][ROW_BITS-2:0]});
    for (int digit = 1; digit < DIGITS; digit++) begin
      row[digit]                  = PRODUCT_BITS'({1'b1, !row_bits[digit][ROW_BITS-1], row_bits[digit][ROW_BITS-2:0]}) << (2 * digit);
      row[digit][2 * (digit - 1)] = digit_negative_q[digit-1];
    end
  end

  // Two levels of 3:2 counters
  assign first_sum    = row[0] ^ row[1] ^ row[2];
  assign first_carry  = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign second_sum   = first_sum ^ first_carry ^ row[3];
  assign second_carry = (PRODUCT_BITS-1)'((first_sum & first_carry) | (first_sum & row[3]) | (first_carry & row[3]));

  logic [PRODUCT_BITS-1:0] partial_sum_q;
  logic [PRODUCT_BITS-2:0] partial_carry_q;
  logic                    partial_negative_q;

  always_ff @(posedge clk) begin
    partial_sum_q      <= second_sum;
    partial_carry_q    <= second_carry;
    partial_negative_q <= digit_negative_q[DIGITS-1];
  end

  // ==========================================================================
  // Carry-propagate add and product register
  // ==========================================================================

  logic [PRODUCT_BITS-1:0]        product_next;
  logic signed [PRODUCT_BITS-1:0] product_q;

  assign product_next = partial_sum_q
                      + {partial_carry_q, 1'b0}
                      + (PRODUCT_BITS'(partial_negative_q) << (2 * (DIGITS - 1)));

  always_ff @(posedge clk) begin
    product_q <= product_next;
  end

  // ==========================================================================
  // Accumulate loop and finished sum
  // ==========================================================================

  logic signed [SUM_BITS-1:0] accumulator_q;
  logic signed [SUM_BITS-1:0] accumulator_next;

  assign accumulator_next = accumulate_first ? SUM_BITS'(product_q) : accumulator_q + SUM_BITS'(product_q);

  always_ff @(posedge clk) begin
    if (accumulate_enable) begin
      accumulator_q <= accumulator_next;
    end
  end

  // Loaded from the adder output on the last input, so the finished sum is
  // held while the next product starts
  always_ff @(posedge sum_clk) begin
    sum <= accumulator_next;
  end

endmodule
