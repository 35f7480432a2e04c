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

  // Product cycle
  input  logic signed [15:0]         coefficient,

  // Accumulate cycle
  input  logic                       accumulate_enable,
  input  logic                       accumulate_first,

  output logic signed [SUM_BITS-1:0] sum
);

  localparam int DIGITS        = 4;
  localparam int PRODUCT_BITS  = 24;

  // ==========================================================================
  // Weight register and radix-4 recoding
  // ==========================================================================

  logic [7:0]        weight_q;
  logic [DIGITS-1:0] digit_negative_q;
  logic [DIGITS-1:0] digit_one_q;
  logic [DIGITS-1:0] digit_two_q;

  logic [8:0]        weight_padded;
  logic [DIGITS-1:0] digit_negative;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;

  assign weight_padded = {weight_q, 1'b0};

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      digit_negative[digit] = weight_padded[2*digit+2];
      digit_one[digit]      = weight_padded[2*digit+1] ^ weight_padded[2*digit];
      digit_two[digit]      = (weight_padded[2*digit+2 -: 3] == 3'b100)
                            | (weight_padded[2*digit+2 -: 3] == 3'b011);
    end
  end

  always_ff @(posedge clk) begin
    weight_q         <= weight;
    digit_negative_q <= digit_negative;
    digit_one_q      <= digit_one;
    digit_two_q      <= digit_two;
  end

  // ==========================================================================
  // Partial products and product register
  // ==========================================================================

  logic signed [PRODUCT_BITS-1:0] coefficient_wide;
  logic        [PRODUCT_BITS-1:0] row [DIGITS];
  logic        [PRODUCT_BITS-1:0] row_correction;
  logic        [PRODUCT_BITS-1:0] product_next;
  logic signed [PRODUCT_BITS-1:0] product_q;

  assign coefficient_wide = PRODUCT_BITS'(coefficient);

  // A negative digit inverts its row, and the missing +1 of each row goes
  // into a correction word, so the four rows and it form one adder tree
  always_comb begin
    row_correction = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (digit_one_q[digit]) begin
        row[digit] = coefficient_wide;
      end else if (digit_two_q[digit]) begin
        row[digit] = coefficient_wide << 1;
      end else begin
        row[digit] = '0;
      end
      row[digit]                 = (row[digit] ^ {PRODUCT_BITS{digit_negative_q[digit]}}) << (2 * digit);
      row_correction[2 * digit]  = digit_negative_q[digit];
    end
  end

  assign product_next = row[0] + row[1] + row[2] + row[3] + row_correction;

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
