// ============================================================================
// mbist_ctrl.sv : March C- controller for the ten macros
// ============================================================================

module mbist_ctrl
  import lfnst_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       bist_start,
  input  logic                       lane_drained,
  output bist_request_t [MACROS-1:0] requests,
  input  logic [MACROS-1:0]          fails,
  output logic [11:0]                status,
  output logic                       march_active,
  output logic                       done_pulse
);

  // Words of each macro, in status bit order
  localparam int DEPTH [MACROS] = '{256, 256, 256, 256, 256, 256, 128, 128, 64, 64};

  // Cycles of intake_stop before lane_drained is trusted, as in core_control
  localparam int STOP_SETTLE = 4;

  // The fail of the last read arrives five cycles after its request is
  // loaded, in the cycle in which the pass bits are written.
  localparam int DRAIN_CYCLES = 5;

  // March C- elements
  localparam logic [2:0] ELEMENT_W0      = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0   = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1   = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1 = 3'd4;
  localparam logic [2:0] ELEMENT_R0      = 3'd5;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETTLE,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_FINISH
  } bist_state_t;

  bist_state_t       state_q;
  logic [2:0]        count_q;
  logic [2:0]        element_q;
  logic [7:0]        address_q;
  logic              second_op_q;
  logic              running_q;
  logic              done_q;
  logic [MACROS-1:0] pass_q;
  logic [MACROS-1:0] fail_q;
  logic              march_active_q;
  logic              done_pulse_q;

  // --------------------------------------------------------------------------
  // Operation of the current cycle
  // --------------------------------------------------------------------------

  logic two_ops;
  logic descending;
  logic op_read;
  logic op_write;
  logic read_value;
  logic write_value;
  logic last_op;
  logic last_address;
  logic issuing;

  assign two_ops      = (element_q != ELEMENT_W0) & (element_q != ELEMENT_R0);
  assign descending   = (element_q == ELEMENT_DOWN_R0) | (element_q == ELEMENT_DOWN_R1);
  assign op_read      = (element_q == ELEMENT_R0) | (two_ops & ~second_op_q);
  assign op_write     = (element_q == ELEMENT_W0) | (two_ops & second_op_q);
  assign read_value   = (element_q == ELEMENT_UP_R1) | (element_q == ELEMENT_DOWN_R1);
  assign write_value  = (element_q == ELEMENT_UP_R0) | (element_q == ELEMENT_DOWN_R0);
  assign last_op      = ~two_ops | second_op_q;
  assign last_address = descending ? (address_q == 8'd0) : (address_q == 8'd255);
  assign issuing      = (state_q == STATE_MARCH);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q        <= STATE_IDLE;
      count_q        <= 3'd0;
      element_q      <= ELEMENT_W0;
      address_q      <= 8'd0;
      second_op_q    <= 1'b0;
      running_q      <= 1'b0;
      done_q         <= 1'b0;
      pass_q         <= '0;
      fail_q         <= '0;
      march_active_q <= 1'b0;
      done_pulse_q   <= 1'b0;
    end else if (bist_start) begin
      state_q        <= STATE_SETTLE;
      count_q        <= 3'd0;
      element_q      <= ELEMENT_W0;
      address_q      <= 8'd0;
      second_op_q    <= 1'b0;
      running_q      <= 1'b1;
      done_q         <= 1'b0;
      pass_q         <= '0;
      fail_q         <= '0;
      march_active_q <= 1'b0;
      done_pulse_q   <= 1'b0;
    end else begin
      done_pulse_q <= 1'b0;
      if (running_q) begin
        fail_q <= fail_q | fails;
      end

      case (state_q)
        STATE_SETTLE: begin
          if (count_q != 3'(STOP_SETTLE)) begin
            count_q <= count_q + 3'd1;
          end else if (lane_drained) begin
            march_active_q <= 1'b1;
            state_q        <= STATE_MARCH;
          end
        end

        STATE_MARCH: begin
          second_op_q <= ~last_op;
          if (last_op) begin
            if (!last_address) begin
              address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
            end else if (element_q == ELEMENT_R0) begin
              count_q <= 3'd0;
              state_q <= STATE_DRAIN;
            end else begin
              element_q <= element_q + 3'd1;
              address_q <= (element_q == ELEMENT_UP_R1 || element_q == ELEMENT_DOWN_R0) ? 8'd255 : 8'd0;
            end
          end
        end

        STATE_DRAIN: begin
          count_q <= count_q + 3'd1;
          if (count_q == 3'(DRAIN_CYCLES - 1)) begin
            pass_q       <= ~(fail_q | fails);
            done_pulse_q <= 1'b1;
            state_q      <= STATE_FINISH;
          end
        end

        STATE_FINISH: begin
          running_q      <= 1'b0;
          done_q         <= 1'b1;
          march_active_q <= 1'b0;
          state_q        <= STATE_IDLE;
        end

        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Request registers, one set per macro
  // --------------------------------------------------------------------------

  // The expected value follows each read through the three-cycle latency of
  // the wrappers, so that compare and expect_bit meet its read data.
  logic expect_stage0_q;
  logic expect_stage1_q;
  logic expect_stage2_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_stage0_q <= 1'b0;
      expect_stage1_q <= 1'b0;
      expect_stage2_q <= 1'b0;
    end else begin
      expect_stage0_q <= read_value;
      expect_stage1_q <= expect_stage0_q;
      expect_stage2_q <= expect_stage1_q;
    end
  end

  bist_request_t [MACROS-1:0] requests_q;
  logic          [MACROS-1:0] read_stage1_q;
  logic          [MACROS-1:0] read_stage2_q;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic in_range;

    assign in_range = ({1'b0, address_q} < 9'(DEPTH[macro]));

    always_ff @(posedge clk) begin
      if (rst) begin
        requests_q[macro]    <= '0;
        read_stage1_q[macro] <= 1'b0;
        read_stage2_q[macro] <= 1'b0;
      end else begin
        requests_q[macro].select     <= march_active_q;
        requests_q[macro].read       <= issuing & op_read & in_range;
        requests_q[macro].write      <= issuing & op_write & in_range;
        requests_q[macro].address    <= address_q;
        requests_q[macro].write_bit  <= write_value;
        requests_q[macro].compare    <= read_stage2_q[macro];
        requests_q[macro].expect_bit <= expect_stage2_q;
        read_stage1_q[macro]         <= requests_q[macro].read;
        read_stage2_q[macro]         <= read_stage1_q[macro];
      end
    end
  end

  assign requests     = requests_q;
  assign status       = {running_q, done_q, pass_q};
  assign march_active = march_active_q;
  assign done_pulse   = done_pulse_q;

endmodule
