// ============================================================================
// reset_sync.sv : core reset synchronizer, active-high output
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  // The first stage samples the raw reset and the second samples the first,
  // so assertion and release each take two edges and the reset is held
  // without an asynchronous path.
  always_ff @(posedge clk) begin
    stage1_q <= reset_n_in;
    stage2_q <= stage1_q;
  end

  assign rst = ~stage2_q;

endmodule
