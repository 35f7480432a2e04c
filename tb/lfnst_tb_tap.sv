// ============================================================================
// lfnst_tb_tap.sv : TAP driver and tdo monitor
// ============================================================================

`timescale 1ns/1ps

module lfnst_tb_tap (
  output logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en
);

  localparam real HALF_PERIOD_NS = 10.0;
  localparam real SETTLE_NS      = 0.1;

  // With cell delays (+output_window_ns, the block's share of the tdo path in
  // the integration notes), tdo and tdo_en may move up to that long after the
  // edge or the trst_n change that causes it. Without, they move at once.
  function automatic real output_window_ns();
    real window;
    if (!$value$plusargs("output_window_ns=%f", window)) window = 0.0;
    return window;
  endfunction

  function automatic real settle_ns();
    return (output_window_ns() > SETTLE_NS) ? output_window_ns() : SETTLE_NS;
  endfunction

  function automatic bit caused_by(input realtime moment);
    return moment >= 0.0 && $realtime >= moment && $realtime <= moment + output_window_ns();
  endfunction

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  int         error_count = 0;
  tap_state_t state       = TEST_LOGIC_RESET;
  logic       model_valid = 1'b0;
  logic       clock_on    = 1'b0;
  realtime    last_fall   = -1.0;
  realtime    last_reset  = -1.0;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %0.1f ns tap: %s", $realtime, message);
  endtask

  // --------------------------------------------------------------------------
  // Test clock
  // --------------------------------------------------------------------------

  // tck starts high and stopped for two periods, with trst_n low, so that
  // tdo and tdo_en are seen before any falling edge has loaded their
  // registers. The clock keeps its phase while stopped, at either level.
  initial begin
    trst_n     = 1'b0;
    last_reset = $realtime;
    tms        = 1'b1;
    tdi        = 1'b0;
    tck        = 1'b1;
    #(4 * HALF_PERIOD_NS);
    clock_on = 1'b1;
    forever begin
      #(HALF_PERIOD_NS);
      if (clock_on)
        tck = 1'b1;
      #(HALF_PERIOD_NS);
      if (clock_on) begin
        last_fall = $realtime;
        tck = 1'b0;
      end
    end
  end

  task automatic drive_reset(input logic level);
    last_reset = $realtime;
    trst_n     = level;
  endtask

  // --------------------------------------------------------------------------
  // Controller model
  // --------------------------------------------------------------------------

  function automatic tap_state_t next_state(input tap_state_t current, input logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // tdo_en is registered at the falling edge inside each state, so at the
  // next rising edge it must show whether that state was a shift state.
  always @(posedge tck) begin
    if (model_valid) begin
      if (tdo_en !== (trst_n === 1'b1 && (state == SHIFT_DR || state == SHIFT_IR)))
        fail($sformatf("tdo_en is %b in state %s with trst_n %b", tdo_en, state.name(), trst_n));
      if (tdo_en === 1'b0 && tdo !== 1'b0)
        fail("tdo is not 0 while tdo_en is 0");
    end
    if (trst_n === 1'b0) begin
      state       = TEST_LOGIC_RESET;
      model_valid = 1'b1;
    end else begin
      state = next_state(state, tms);
    end
  end

  // tdo and tdo_en may change only at a falling edge of tck, or as trst_n
  // falls or rises
  always @(tdo or tdo_en) begin
    if (model_valid && !(tck === 1'b0 && caused_by(last_fall)) && !caused_by(last_reset))
      fail("tdo or tdo_en changed away from a falling edge of tck and from trst_n");
  end

  // Both are held at 0 while trst_n is 0, from power-up on, whether tck runs
  // or not
  always begin
    wait (trst_n === 1'b0);
    #(settle_ns());
    while (trst_n === 1'b0) begin
      if (tdo !== 1'b0 || tdo_en !== 1'b0)
        fail($sformatf("tdo %b and tdo_en %b while trst_n is 0", tdo, tdo_en));
      #1;
    end
  end

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------

  // One tck cycle. tms and tdi change at the falling edge, tdo is taken at
  // the rising edge before the controller shifts. The task returns after the
  // model has taken the edge.
  task automatic step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    #1;
  endtask

  task automatic walk(input logic mode);
    logic unused;
    step(mode, 1'b0, unused);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) walk(1'b0);
  endtask

  task automatic reset_port(input int cycles);
    @(negedge tck);
    drive_reset(1'b0);
    tms = 1'b1;
    repeat (cycles) @(negedge tck);
    drive_reset(1'b1);
  endtask

  // A trst_n pulse while tck is stopped high. No rising edge sees it, so
  // the controller goes on, and only the outputs drop for its length.
  task automatic reset_pulse_stopped();
    logic data_before;
    clock_on = 1'b0;
    #(HALF_PERIOD_NS);
    data_before = tdo;
    if (tdo_en !== 1'b1)
      fail($sformatf("tdo_en is %b before the trst_n pulse, expected 1", tdo_en));
    drive_reset(1'b0);
    #(settle_ns());
    if (tdo !== 1'b0 || tdo_en !== 1'b0)
      fail($sformatf("tdo %b and tdo_en %b just after trst_n fell, expected 0 at once", tdo,
                     tdo_en));
    #(5 * HALF_PERIOD_NS);
    drive_reset(1'b1);
    #(settle_ns());
    if (tdo !== data_before || tdo_en !== 1'b1)
      fail($sformatf("tdo %b and tdo_en %b after the trst_n pulse, expected %b and 1", tdo,
                     tdo_en, data_before));
    #(HALF_PERIOD_NS);
    clock_on = 1'b1;
  endtask

  task automatic reset_by_mode();
    repeat (5) walk(1'b1);
    if (state != TEST_LOGIC_RESET)
      fail($sformatf("five cycles of tms 1 left the model in %s", state.name()));
  endtask

  task automatic to_idle();
    if (state == TEST_LOGIC_RESET || state == UPDATE_DR || state == UPDATE_IR)
      walk(1'b0);
    if (state != RUN_TEST_IDLE)
      fail($sformatf("driver expected Run-Test/Idle, model in %s", state.name()));
  endtask

  // From Exit1 to Pause, held there, then to Exit2 and back to Shift
  task automatic pause(input logic resume);
    walk(1'b0);
    walk(1'b0);
    walk(1'b1);
    if (resume)
      walk(1'b0);
  endtask

  // Instruction scan from Run-Test/Idle back to Run-Test/Idle. A length of
  // 0 goes from Capture-IR straight to Exit1-IR. With pause_at > 0 the scan
  // pauses after that many bits, and one paused after its last bit goes on
  // from Exit2-IR to Update-IR.
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured,
                         input int pause_at = 0, input int length = 4);
    captured = '0;
    to_idle();
    walk(1'b1);
    walk(1'b1);
    walk(1'b0);
    walk(length == 0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      step(bit_index == length - 1 || bit_index == pause_at - 1, code[bit_index],
           captured[bit_index]);
      if (bit_index == pause_at - 1)
        pause(bit_index != length - 1);
    end
    walk(1'b1);
    walk(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    scan_ir(code, captured);
    if (captured !== 4'b0101)
      fail($sformatf("Capture-IR gave %b, expected 0101", captured));
  endtask

  // Data scan of up to 64 bits, in the same way as scan_ir. With
  // pulse_at > 0, trst_n is pulsed with tck stopped after that many bits.
  task automatic scan_dr(input int length, input logic [63:0] data_in,
                         output logic [63:0] data_out, input int pause_at = 0,
                         input int pulse_at = 0);
    data_out = '0;
    to_idle();
    walk(1'b1);
    walk(1'b0);
    walk(length == 0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      step(bit_index == length - 1 || bit_index == pause_at - 1,
           data_in[bit_index], data_out[bit_index]);
      if (bit_index == pulse_at - 1)
        reset_pulse_stopped();
      if (bit_index == pause_at - 1)
        pause(bit_index != length - 1);
    end
    walk(1'b1);
    walk(1'b0);
  endtask

  // Moves from Run-Test/Idle to Shift-DR or Shift-IR and stays there
  task automatic enter_shift(input logic instruction);
    to_idle();
    walk(1'b1);
    if (instruction)
      walk(1'b1);
    walk(1'b0);
    walk(1'b0);
    walk(1'b0);
  endtask

  task automatic read_status(output logic [11:0] status);
    logic [63:0] captured;
    scan_dr(12, 64'h0, captured);
    status = captured[11:0];
  endtask

endmodule
