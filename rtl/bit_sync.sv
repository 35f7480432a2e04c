// ============================================================================
// bit_sync.sv : two-stage synchronizer for one bit
// ============================================================================

module bit_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic data_in,
  output logic data_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_q <= RESET_VALUE;
      stage2_q <= RESET_VALUE;
    end else begin
      stage1_q <= data_in;
      stage2_q <= stage1_q;
    end
  end

  assign data_out = stage2_q;

endmodule
