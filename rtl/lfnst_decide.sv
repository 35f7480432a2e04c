// ============================================================================
// lfnst_decide.sv : joint cost and choice of the LFNST index
// ============================================================================

module lfnst_decide
  import lfnst_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Component results
  input  logic                 component_valid,
  input  product_tag_t         component_tag,
  input  logic [39:0]          component_cost,
  input  logic                 component_codable,

  // Descriptor of the pair's slot
  output logic [SLOT_BITS-1:0] params_slot,
  // Only cost0, kernel set and transpose are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  pair_params_t         params,
  /* verilator lint_on UNUSEDSIGNAL */

  // Decision
  output logic                 decision_valid,
  output logic [SLOT_BITS-1:0] decision_slot,
  output logic [1:0]           decision_index,
  output logic [30:0]          decision_cost,
  output logic [1:0]           decision_kernel_set,
  output logic                 decision_transpose,
  output logic                 decision_codable1,
  output logic                 decision_codable2
);

  localparam logic [30:0] COST_MAX = '1;

  assign params_slot = component_tag.slot;

  // ==========================================================================
  // Cb cost of the index and pair parameters
  // ==========================================================================

  logic        cb_component;
  logic        first_component;
  logic [39:0] cb_cost_q;
  logic        cb_codable_q;
  logic [30:0] cost0_q;
  logic [1:0]  kernel_set_q;
  logic        transpose_q;

  assign cb_component    = component_valid & !component_tag.component;
  assign first_component = cb_component & !component_tag.index;

  always_ff @(posedge clk) begin
    if (cb_component) begin
      cb_cost_q    <= component_cost;
      cb_codable_q <= component_codable;
    end
    if (first_component) begin
      cost0_q      <= params.cost0;
      kernel_set_q <= params.kernel_set;
      transpose_q  <= params.transpose;
    end
  end

  // ==========================================================================
  // Joint cost and choice
  // ==========================================================================

  // J < threshold is tested on the unclamped sum. A threshold is at most
  // 2^31 - 1, so the clamp cannot change the outcome.
  logic        cr_component;
  logic [40:0] joint_sum;
  logic [30:0] joint_cost;
  logic        joint_codable;
  logic [30:0] threshold;
  logic        joint_better;
  logic [1:0]  best_index_q;
  logic [30:0] best_cost_q;
  logic        codable1_q;

  assign cr_component  = component_valid & component_tag.component;
  assign joint_sum     = 41'(cb_cost_q) + 41'(component_cost);
  assign joint_cost    = joint_sum > 41'(COST_MAX) ? COST_MAX : joint_sum[30:0];
  assign joint_codable = cb_codable_q | component_codable;
  assign threshold     = component_tag.index ? best_cost_q : cost0_q;
  assign joint_better  = joint_codable & (joint_sum < 41'(threshold));

  always_ff @(posedge clk) begin
    if (cr_component && !component_tag.index) begin
      best_index_q <= joint_better ? 2'd1 : 2'd0;
      best_cost_q  <= joint_better ? joint_cost : cost0_q;
      codable1_q   <= joint_codable;
    end
    if (cr_component && component_tag.last) begin
      decision_slot       <= component_tag.slot;
      decision_index      <= joint_better ? 2'd2 : best_index_q;
      decision_cost       <= joint_better ? joint_cost : best_cost_q;
      decision_kernel_set <= kernel_set_q;
      decision_transpose  <= transpose_q;
      decision_codable1   <= codable1_q;
      decision_codable2   <= joint_codable;
    end
  end

  // decision_valid follows the fourth component_valid by one cycle, and the
  // decision outputs hold until the next decision_valid
  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= cr_component & component_tag.last;
    end
  end

endmodule
