// ============================================================================
// ahb_regs.sv : AHB-Lite slave, registers and kernel window
// ============================================================================

module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Kernel bridge, fabric side
  output logic        f_load,
  input  logic        f_grant,
  input  logic        f_kernel_valid,
  input  logic        f_bist_running,
  input  logic        f_bist_done,
  output logic        f_request,
  output logic        f_write,
  output logic        f_command,
  output logic [1:0]  f_macro,
  output logic [7:0]  f_address,
  output logic [63:0] f_write_data,
  input  logic        f_busy,
  input  logic        f_done,
  input  logic        f_abort,
  input  logic [63:0] f_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h4C46_0001;

  localparam logic [1:0] REG_ID     = 2'd0;
  localparam logic [1:0] REG_CTRL   = 2'd1;
  localparam logic [1:0] REG_STATUS = 2'd2;
  localparam logic [1:0] REG_KCMD   = 2'd3;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_ERROR
  } bus_state_t;

  // --------------------------------------------------------------------------
  // Address phase decode
  // --------------------------------------------------------------------------

  logic       transfer;
  logic       size_ok;
  logic       in_registers;
  logic       in_window;
  logic [1:0] register_index;
  logic       kcmd_write;
  logic       needs_grant;
  logic       staging_write;

  assign transfer       = hsel & hready & htrans[1];
  assign size_ok        = (hsize == 3'b010);
  assign in_registers   = (haddr[15:4] == 12'h000);
  assign in_window      = (haddr[15:13] == 3'b100);
  assign register_index = haddr[3:2];
  assign kcmd_write     = in_registers & (register_index == REG_KCMD) & hwrite;
  assign needs_grant    = in_window | kcmd_write;
  assign staging_write  = in_window & hwrite & ~haddr[2];

  // --------------------------------------------------------------------------
  // Register read data
  // --------------------------------------------------------------------------

  logic        ctrl_load_q;
  logic        ctrl_pending_q;
  logic        ctrl_value;
  logic [31:0] register_data;

  // A CTRL read right behind a CTRL write returns the value being written.
  assign ctrl_value = ctrl_pending_q ? hwdata[0] : ctrl_load_q;

  always_comb begin
    register_data = 32'h0000_0000;
    if (in_registers) begin
      case (register_index)
        REG_ID:     register_data = ID_VALUE;
        REG_CTRL:   register_data = {31'd0, ctrl_value};
        REG_STATUS: register_data = {28'd0, f_bist_done, f_bist_running, f_kernel_valid, f_grant};
        default:    register_data = 32'h0000_0000;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------

  bus_state_t  state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        staging_pending_q;
  logic [31:0] staging_q;
  logic        access_write_q;
  logic        access_command_q;
  logic        access_high_q;
  logic [1:0]  access_macro_q;
  logic [7:0]  access_address_q;
  logic        command_empty;

  // A KCMD write with bit 0 at 0 declares nothing and ends without a request.
  assign command_empty = access_command_q & ~hwdata[0];
  assign f_request     = (state_q == STATE_ISSUE) & f_grant & ~f_busy & ~command_empty;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state_q           <= STATE_IDLE;
      hreadyout_q       <= 1'b1;
      hresp_q           <= 1'b0;
      hrdata_q          <= 32'h0000_0000;
      ctrl_load_q       <= 1'b0;
      ctrl_pending_q    <= 1'b0;
      staging_pending_q <= 1'b0;
      staging_q         <= 32'h0000_0000;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          ctrl_pending_q    <= 1'b0;
          staging_pending_q <= 1'b0;
          hreadyout_q       <= 1'b1;
          hresp_q           <= 1'b0;

          // Data phase of a register or staging write
          if (ctrl_pending_q) begin
            ctrl_load_q <= hwdata[0];
          end
          if (staging_pending_q) begin
            staging_q <= hwdata;
          end

          // Address phase
          if (transfer) begin
            if (!size_ok || (needs_grant && !f_grant)) begin
              hreadyout_q <= 1'b0;
              hresp_q     <= 1'b1;
              state_q     <= STATE_ERROR;
            end else if (staging_write) begin
              staging_pending_q <= 1'b1;
            end else if (needs_grant) begin
              hreadyout_q <= 1'b0;
              state_q     <= STATE_ISSUE;
            end else if (hwrite) begin
              ctrl_pending_q <= in_registers & (register_index == REG_CTRL);
            end else begin
              hrdata_q <= register_data;
            end
          end
        end

        STATE_ISSUE: begin
          if (!f_grant) begin
            hresp_q <= 1'b1;
            state_q <= STATE_ERROR;
          end else if (command_empty) begin
            hreadyout_q <= 1'b1;
            state_q     <= STATE_IDLE;
          end else if (!f_busy) begin
            state_q <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (f_done) begin
            hreadyout_q <= 1'b1;
            state_q     <= STATE_IDLE;
            if (!access_write_q) begin
              hrdata_q <= access_high_q ? f_read_data[63:32] : f_read_data[31:0];
            end
          end else if (f_abort) begin
            hresp_q <= 1'b1;
            state_q <= STATE_ERROR;
          end
        end

        default: begin
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b1;
          state_q     <= STATE_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Kernel access held for the bridge
  // --------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if ((state_q == STATE_IDLE) && transfer && needs_grant) begin
      access_write_q   <= hwrite;
      access_command_q <= ~in_window;
      access_high_q    <= haddr[2];
      access_macro_q   <= haddr[12:11];
      access_address_q <= haddr[10:3];
    end
  end

  assign f_load       = ctrl_load_q;
  assign f_write      = access_write_q;
  assign f_command    = access_command_q;
  assign f_macro      = access_macro_q;
  assign f_address    = access_address_q;
  assign f_write_data = {hwdata, staging_q};

  assign hreadyout = hreadyout_q;
  assign hresp     = hresp_q;
  assign hrdata    = hrdata_q;

endmodule
