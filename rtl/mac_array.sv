// ============================================================================
// mac_array.sv : multiply-accumulate columns and sum holding registers
// ============================================================================

module mac_array
  import lfnst_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // Issue
  input  logic                        issue_valid,
  input  logic                        issue_first,
  input  logic                        issue_last,
  input  logic signed [15:0]          issue_coefficient,
  input  logic [COLUMNS*8-1:0]        issue_weights,
  input  product_tag_t                issue_tag,

  // Finished sums
  output logic                        sums_valid,
  output logic [COLUMNS*SUM_BITS-1:0] sums,
  output product_tag_t                sums_tag
);

  localparam int GROUP_COLUMNS = 4;
  localparam int GROUPS        = COLUMNS / GROUP_COLUMNS;

  // ==========================================================================
  // Centre registers
  // ==========================================================================

  logic         valid_centre_q;
  logic         first_centre_q;
  logic         last_centre_q;
  product_tag_t tag_centre_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_centre_q <= 1'b0;
      first_centre_q <= 1'b0;
      last_centre_q  <= 1'b0;
    end else begin
      valid_centre_q <= issue_valid;
      first_centre_q <= issue_first;
      last_centre_q  <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid && issue_last) begin
      tag_centre_q <= issue_tag;
    end
  end

  // ==========================================================================
  // Product and accumulate control
  // ==========================================================================

  // sums_valid comes four cycles after issue_last, behind the centre and
  // group, carry-save, product and accumulate registers. sums and sums_tag
  // then hold until the next sums_valid.

  logic         last_product_q;
  logic         finish_q;
  product_tag_t tag_product_q;
  product_tag_t tag_finish_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_product_q <= 1'b0;
      finish_q       <= 1'b0;
      sums_valid     <= 1'b0;
    end else begin
      last_product_q <= valid_centre_q & last_centre_q;
      finish_q       <= last_product_q;
      sums_valid     <= finish_q;
    end
  end

  always_ff @(posedge clk) begin
    if (last_product_q) begin
      tag_finish_q <= tag_product_q;
    end
    if (valid_centre_q && last_centre_q) begin
      tag_product_q <= tag_centre_q;
    end
    if (finish_q) begin
      sums_tag <= tag_finish_q;
    end
  end

  // ==========================================================================
  // Sum holding clock
  // ==========================================================================

  logic sum_clk;

  clock_gate u_clock_gate_sum (
    .clk       (clk),
    .enable    (finish_q),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // ==========================================================================
  // Column groups
  // ==========================================================================

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group

    logic signed [15:0] coefficient_group_q;
    logic               valid_product_q;
    logic               first_product_q;
    logic               valid_accumulate_q;
    logic               group_enable;
    logic               group_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_product_q    <= 1'b0;
        first_product_q    <= 1'b0;
        valid_accumulate_q <= 1'b0;
      end else begin
        valid_product_q    <= valid_centre_q;
        first_product_q    <= first_centre_q;
        valid_accumulate_q <= valid_product_q;
      end
    end

    // Open while an input of this group is in any stage
    assign group_enable = issue_valid | valid_centre_q | valid_product_q | valid_accumulate_q;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (group_enable),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    // Each group loads its own copy of the coefficient in the issue cycle,
    // because the partial products of the next cycle read it 32 times a bit
    always_ff @(posedge group_clk) begin
      if (issue_valid) begin
        coefficient_group_q <= issue_coefficient;
      end
    end

    for (genvar offset = 0; offset < GROUP_COLUMNS; offset++) begin : gen_column

      localparam int COLUMN = group * GROUP_COLUMNS + offset;

      // Each column has its own copy of the accumulate controls, because
      // each bit of them steers all 30 bits of the loop
      logic accumulate_valid_q;
      logic accumulate_first_q;

      always_ff @(posedge clk) begin
        if (rst) begin
          accumulate_valid_q <= 1'b0;
          accumulate_first_q <= 1'b0;
        end else begin
          accumulate_valid_q <= valid_product_q;
          accumulate_first_q <= first_product_q;
        end
      end

      mac_column u_mac_column (
        .clk               (group_clk),
        .sum_clk           (sum_clk),
        .weight            (issue_weights[COLUMN*8 +: 8]),
        .coefficient       (coefficient_group_q),
        .accumulate_enable (accumulate_valid_q),
        .accumulate_first  (accumulate_first_q),
        .sum               (sums[COLUMN*SUM_BITS +: SUM_BITS])
      );

    end

  end

endmodule
