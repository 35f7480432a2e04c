// ============================================================================
// tap_ctrl.sv : IEEE 1149.1 test access port controller
// ============================================================================

module tap_ctrl #(
  parameter logic [31:0] IDCODE = 32'h14C4_6001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bist_request,
  input  logic [11:0] bist_status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  // Instruction codes
  localparam logic [3:0] INSTR_IDCODE       = 4'b0001;
  localparam logic [3:0] INSTR_MBIST_START  = 4'b1000;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE         = 4'b0101;

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------

  tap_state_t state_q;
  tap_state_t state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  logic [3:0] ir_shift_q;
  logic [3:0] instruction_q;
  logic       bist_request_q;

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // The instruction and the BIST request change on the falling edge in
  // Update-IR and Test-Logic-Reset, as the standard places them.
  always_ff @(negedge tck) begin
    if (state_q == TEST_LOGIC_RESET) begin
      instruction_q  <= INSTR_IDCODE;
      bist_request_q <= 1'b0;
    end else if (state_q == UPDATE_IR) begin
      instruction_q  <= ir_shift_q;
      bist_request_q <= (ir_shift_q == INSTR_MBIST_START);
    end
  end

  assign bist_request = bist_request_q;

  // --------------------------------------------------------------------------
  // BIST status into tck
  // --------------------------------------------------------------------------

  logic tap_rst;
  logic running_sync;
  logic done_sync;

  assign tap_rst = ~trst_n;

  bit_sync u_sync_running (
    .clk      (tck),
    .rst      (tap_rst),
    .data_in  (bist_status[11]),
    .data_out (running_sync)
  );

  bit_sync u_sync_done (
    .clk      (tck),
    .rst      (tap_rst),
    .data_in  (bist_status[10]),
    .data_out (done_sync)
  );

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  // One shift register serves every data register. It shifts across the
  // length of the selected one, and tdo always takes bit 0.
  logic [31:0] dr_shift_q;
  logic [9:0]  captured_pass;

  // The pass bits are taken only behind a synchronized done, which the core
  // sets one cycle after they are final.
  assign captured_pass = done_sync ? bist_status[9:0] : 10'd0;

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      case (instruction_q)
        INSTR_IDCODE:       dr_shift_q <= IDCODE;
        INSTR_MBIST_STATUS: dr_shift_q <= {20'd0, running_sync, done_sync, captured_pass};
        default:            dr_shift_q <= 32'd0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (instruction_q)
        INSTR_IDCODE:       dr_shift_q        <= {tdi, dr_shift_q[31:1]};
        INSTR_MBIST_STATUS: dr_shift_q[11:0]  <= {tdi, dr_shift_q[11:1]};
        default:            dr_shift_q[0]     <= tdi;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Test data out, falling edge
  // --------------------------------------------------------------------------

  logic tdo_q;
  logic tdo_en_q;

  always_ff @(negedge tck) begin
    if (state_q == SHIFT_IR) begin
      tdo_q    <= ir_shift_q[0];
      tdo_en_q <= 1'b1;
    end else if (state_q == SHIFT_DR) begin
      tdo_q    <= dr_shift_q[0];
      tdo_en_q <= 1'b1;
    end else begin
      tdo_q    <= 1'b0;
      tdo_en_q <= 1'b0;
    end
  end

  // Both outputs are forced low while trst_n is low. With tck stopped the
  // falling-edge registers are never loaded, and the TDO driver must stay off.
  assign tdo    = tdo_q & trst_n;
  assign tdo_en = tdo_en_q & trst_n;

endmodule
