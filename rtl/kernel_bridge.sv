// ============================================================================
// kernel_bridge.sv : fabric to core crossing for kernel accesses
// ============================================================================

module kernel_bridge (
  // Fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        f_load,
  output logic        f_grant,
  output logic        f_kernel_valid,
  output logic        f_bist_running,
  output logic        f_bist_done,
  input  logic        f_request,
  input  logic        f_write,
  input  logic        f_command,
  input  logic [1:0]  f_macro,
  input  logic [7:0]  f_address,
  input  logic [63:0] f_write_data,
  output logic        f_busy,
  output logic        f_done,
  output logic        f_abort,
  output logic [63:0] f_read_data,

  // Core side
  input  logic        clk,
  input  logic        rst,
  input  logic        c_grant,
  output logic        c_load,
  output logic        c_fabric_saw_low,
  output logic        c_idle,
  input  logic        c_kernel_valid,
  input  logic        c_bist_running,
  input  logic        c_bist_done,
  output logic        c_request,
  output logic        c_write,
  output logic        c_command,
  output logic [1:0]  c_macro,
  output logic [7:0]  c_address,
  output logic [63:0] c_write_data,
  input  logic        c_done,
  input  logic [63:0] c_read_data
);

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  logic fabric_rst;

  assign fabric_rst = ~hresetn;

  // --------------------------------------------------------------------------
  // Synchronizers into hclk
  // --------------------------------------------------------------------------

  logic        grant_sync;
  logic        acknowledge_sync;
  logic        acknowledge_line_q;
  logic [63:0] c_read_data_q;

  bit_sync u_sync_grant (
    .clk      (hclk),
    .rst      (fabric_rst),
    .data_in  (c_grant),
    .data_out (grant_sync)
  );

  // Held high through hresetn, so that an acknowledge still standing from an
  // access cut off by the bus reset keeps the bridge busy.
  bit_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_acknowledge (
    .clk      (hclk),
    .rst      (fabric_rst),
    .data_in  (acknowledge_line_q),
    .data_out (acknowledge_sync)
  );

  bit_sync u_sync_kernel_valid (
    .clk      (hclk),
    .rst      (fabric_rst),
    .data_in  (c_kernel_valid),
    .data_out (f_kernel_valid)
  );

  bit_sync u_sync_bist_running (
    .clk      (hclk),
    .rst      (fabric_rst),
    .data_in  (c_bist_running),
    .data_out (f_bist_running)
  );

  bit_sync u_sync_bist_done (
    .clk      (hclk),
    .rst      (fabric_rst),
    .data_in  (c_bist_done),
    .data_out (f_bist_done)
  );

  // --------------------------------------------------------------------------
  // Grant seen by the fabric
  // --------------------------------------------------------------------------

  // After hresetn the grant counts only once it has been seen low. A grant
  // left high from before the bus reset may still have an access of the
  // core side in flight, while a new grant comes only with the core idle.
  logic grant_armed_q;

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      grant_armed_q <= 1'b0;
    end else if (!grant_sync) begin
      grant_armed_q <= 1'b1;
    end
  end

  assign f_grant = grant_sync & grant_armed_q;

  // --------------------------------------------------------------------------
  // Request and hold registers
  // --------------------------------------------------------------------------

  logic        request_line_q;
  logic        hold_write_q;
  logic        hold_command_q;
  logic [1:0]  hold_macro_q;
  logic [7:0]  hold_address_q;
  logic [63:0] hold_write_data_q;
  logic        fabric_done_q;
  logic        fabric_abort_q;
  logic [63:0] fabric_read_data_q;

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      request_line_q <= 1'b0;
      fabric_done_q  <= 1'b0;
      fabric_abort_q <= 1'b0;
    end else begin
      fabric_done_q  <= 1'b0;
      fabric_abort_q <= 1'b0;
      if (f_request) begin
        request_line_q <= 1'b1;
      end else if (request_line_q && acknowledge_sync) begin
        request_line_q <= 1'b0;
        fabric_done_q  <= 1'b1;
      end else if (request_line_q && !f_grant) begin
        request_line_q <= 1'b0;
        fabric_abort_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (f_request) begin
      hold_write_q      <= f_write;
      hold_command_q    <= f_command;
      hold_macro_q      <= f_macro;
      hold_address_q    <= f_address;
      hold_write_data_q <= f_write_data;
    end
  end

  // The core holds its read register from the acknowledge until the next
  // request, so it is stable whenever the synchronized acknowledge is high.
  always_ff @(posedge hclk) begin
    if (request_line_q && acknowledge_sync) begin
      fabric_read_data_q <= c_read_data_q;
    end
  end

  assign f_busy      = request_line_q | acknowledge_sync;
  assign f_done      = fabric_done_q;
  assign f_abort     = fabric_abort_q;
  assign f_read_data = fabric_read_data_q;

  // ==========================================================================
  // Core side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Synchronizers into clk
  // --------------------------------------------------------------------------

  logic load_sync;
  logic grant_echo_sync;
  logic request_sync;

  bit_sync u_sync_load (
    .clk      (clk),
    .rst      (rst),
    .data_in  (f_load),
    .data_out (load_sync)
  );

  // Reset to 1 (fabric still sees the grant), so that the grant stays low
  // after rst until the fabric has really seen it low.
  bit_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_grant_echo (
    .clk      (clk),
    .rst      (rst),
    .data_in  (grant_sync),
    .data_out (grant_echo_sync)
  );

  // Reset to 1 with the copy below, so that the line reads as already seen
  // until its true level has passed both stages.
  bit_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_request (
    .clk      (clk),
    .rst      (rst),
    .data_in  (request_line_q),
    .data_out (request_sync)
  );

  assign c_load           = load_sync;
  assign c_fabric_saw_low = ~grant_echo_sync;

  // --------------------------------------------------------------------------
  // Request detection and acknowledge
  // --------------------------------------------------------------------------

  logic request_copy_q;
  logic take_request;
  logic c_request_q;
  logic pending_q;

  assign take_request = request_sync & ~request_copy_q & c_grant & ~pending_q & ~acknowledge_line_q;

  // The copy is set during rst, so that a request line standing across the
  // reset is never taken as new.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_copy_q <= 1'b1;
    end else begin
      request_copy_q <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_request_q        <= 1'b0;
      pending_q          <= 1'b0;
      acknowledge_line_q <= 1'b0;
    end else begin
      c_request_q <= take_request;
      if (take_request) begin
        pending_q <= 1'b1;
      end else if (c_done && pending_q) begin
        pending_q          <= 1'b0;
        acknowledge_line_q <= 1'b1;
      end else if (acknowledge_line_q && !request_sync) begin
        acknowledge_line_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Captured access and read data
  // --------------------------------------------------------------------------

  logic        c_write_q;
  logic        c_command_q;
  logic [1:0]  c_macro_q;
  logic [7:0]  c_address_q;
  logic [63:0] c_write_data_q;

  // The fabric hold registers have been stable since the request line rose,
  // two or more clk edges before the synchronized level is seen here.
  always_ff @(posedge clk) begin
    if (take_request) begin
      c_write_q      <= hold_write_q;
      c_command_q    <= hold_command_q;
      c_macro_q      <= hold_macro_q;
      c_address_q    <= hold_address_q;
      c_write_data_q <= hold_write_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (c_done && pending_q) begin
      c_read_data_q <= c_read_data;
    end
  end

  assign c_request    = c_request_q;
  assign c_write      = c_write_q;
  assign c_command    = c_command_q;
  assign c_macro      = c_macro_q;
  assign c_address    = c_address_q;
  assign c_write_data = c_write_data_q;
  assign c_idle       = ~pending_q & ~acknowledge_line_q & ~request_sync;

endmodule
