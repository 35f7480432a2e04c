// ============================================================================
// core_control.sv : grant, kernel-valid flag and BIST start
// ============================================================================

module core_control (
  input  logic clk,
  input  logic rst,

  // Kernel bridge, core side
  input  logic c_load,
  input  logic c_fabric_saw_low,
  input  logic c_idle,
  input  logic c_request,
  input  logic c_write,
  input  logic c_command,

  // Lane and test
  input  logic lane_drained,
  input  logic test_mode,
  input  logic bist_request_sync,
  input  logic bist_done_pulse,

  output logic grant,
  output logic kernel_valid,
  output logic intake_stop,
  output logic bist_start,
  output logic command_done
);

  // The ingress may accept one more header in the cycles after intake_stop
  // rises. The grant and the March wait this many cycles of intake_stop
  // before they trust lane_drained.
  localparam int STOP_SETTLE = 4;

  logic       bist_request_copy_q;
  logic       bist_start_q;
  logic       bist_active_q;
  logic       intake_stop_q;
  logic [2:0] stop_age_q;
  logic       stop_settled;
  logic       grant_q;
  logic       kernel_valid_q;
  logic       command_done_q;

  // --------------------------------------------------------------------------
  // BIST start
  // --------------------------------------------------------------------------

  // The copy follows the synchronizer during rst as well, so a request that
  // stands at reset is never seen as a rise.
  always_ff @(posedge clk) begin
    bist_request_copy_q <= bist_request_sync;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_start_q  <= 1'b0;
      bist_active_q <= 1'b0;
    end else begin
      bist_start_q <= test_mode & bist_request_sync & ~bist_request_copy_q;
      if (bist_start_q) begin
        bist_active_q <= 1'b1;
      end else if (bist_done_pulse) begin
        bist_active_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Intake stop
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_stop_q <= 1'b1;
    end else begin
      intake_stop_q <= ~kernel_valid_q | c_load | grant_q | ~c_idle | ~c_fabric_saw_low
                       | bist_start_q | bist_active_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !intake_stop_q) begin
      stop_age_q <= '0;
    end else if (!stop_settled) begin
      stop_age_q <= stop_age_q + 1'b1;
    end
  end

  assign stop_settled = (stop_age_q == 3'(STOP_SETTLE));

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= 1'b0;
    end else if (!c_load || bist_start_q) begin
      grant_q <= 1'b0;
    end else if (!grant_q && lane_drained && stop_settled && !bist_active_q && c_fabric_saw_low && c_idle) begin
      grant_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Kernel-valid flag and KCMD
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      kernel_valid_q <= 1'b0;
      command_done_q <= 1'b0;
    end else begin
      command_done_q <= c_request & c_command;
      if (bist_done_pulse) begin
        kernel_valid_q <= 1'b0;
      end else if (c_request && c_command) begin
        kernel_valid_q <= 1'b1;
      end else if (c_request && c_write) begin
        kernel_valid_q <= 1'b0;
      end
    end
  end

  assign grant        = grant_q;
  assign kernel_valid = kernel_valid_q;
  assign intake_stop  = intake_stop_q;
  assign bist_start   = bist_start_q;
  assign command_done = command_done_q;

endmodule
