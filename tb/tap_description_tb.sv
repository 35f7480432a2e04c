// ============================================================================
// tap_description_tb.sv : TAP of the netlist against its description
// ============================================================================

`timescale 1ns/1ps

module tap_description_tb;

  localparam real TCK_HALF_NS  = 10.0;
  localparam real HCLK_HALF_NS = 1.25;
  localparam int  CODES        = 16;
  localparam int  FLUSH        = 40;
  localparam int  SEARCH       = 48;
  localparam int  TOLERANCE    = 2;
  localparam int  WATCHDOG_US  = 100;

  localparam logic [7:0] MARKER = 8'b1011_0101;

  // --------------------------------------------------------------------------
  // Lane, idle but for the TAP
  // --------------------------------------------------------------------------

  logic        clk_core   = 1'b0;
  logic        hclk       = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        hresetn    = 1'b0;
  logic        tck        = 1'b0;
  logic        trst_n     = 1'b0;
  logic        tms        = 1'b1;
  logic        tdi        = 1'b0;
  logic        test_mode  = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        coef_ready;
  logic        lmap_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [15:0] scan_out;

  lfnst_lane dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .coef_valid (1'b0),
    .coef_ready (coef_ready),
    .coef_data  (64'd0),
    .lmap_valid (1'b0),
    .lmap_ready (lmap_ready),
    .lmap_data  (32'd0),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .res_data   (res_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (1'b0),
    .haddr      (16'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real period_ns = 0.909;

  // The high phase is cut to whole picoseconds so that the period stays exact
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  always #(HCLK_HALF_NS) hclk = ~hclk;

  // First rising edge of clk_core after the request rose, for the BIST count
  logic    mark_update  = 1'b0;
  realtime request_time = -1.0;
  realtime first_edge   = -1.0;

  always @(posedge clk_core)
    if (request_time >= 0.0 && first_edge < 0.0 && $realtime > request_time)
      first_edge = $realtime;

  // --------------------------------------------------------------------------
  // TAP driver
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("tap: FAIL %0.1f ns: %s", $realtime, message);
  endtask

  realtime last_fall = 0.0;

  // tck rests low between cycles. tms and tdi change after a falling edge,
  // and tdo is taken just before the rising edge.
  task automatic cycle(input logic mode, input logic data_in, output logic data_out);
    tms = mode;
    tdi = data_in;
    #(TCK_HALF_NS);
    data_out = tdo;
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck       = 1'b0;
    last_fall = $realtime;
  endtask

  task automatic walk(input logic mode);
    logic unused;
    cycle(mode, 1'b0, unused);
  endtask

  task automatic reset_tap();
    trst_n = 1'b0;
    repeat (2) walk(1'b1);
    trst_n = 1'b1;
    walk(1'b0);
  endtask

  // One scan from Run-Test/Idle back to it. The last bit leaves Shift with
  // tms at 1, and update_time is the falling edge in Update, where the
  // instruction and the BIST request change.
  realtime update_time;

  task automatic scan(input logic instruction, input logic data_in [], output logic data_out []);
    data_out = new[data_in.size()];
    walk(1'b1);
    if (instruction)
      walk(1'b1);
    walk(1'b0);
    walk(1'b0);
    foreach (data_in[index])
      cycle(index == data_in.size() - 1, data_in[index], data_out[index]);
    walk(1'b1);
    update_time = last_fall;
    if (mark_update)
      request_time = update_time;
    walk(1'b0);
  endtask

  function automatic string bits_text(input logic bits [], input int first, input int count);
    string text = "";
    for (int index = first + count - 1; index >= first; index--)
      text = {text, (index < bits.size()) ? $sformatf("%b", bits[index]) : "-"};
    return text;
  endfunction

  function automatic string value_text(input logic [63:0] value, input int count);
    string text = "";
    for (int index = count - 1; index >= 0; index--)
      text = {text, $sformatf("%b", value[index])};
    return text;
  endfunction

  // The marker is driven after a flush longer than any register, so it shows
  // at tdo after as many cycles as the selected register has bits.
  function automatic int marker_delay(input logic bits [], input logic fill, input logic [7:0] marker);
    for (int start = FLUSH; start + 8 <= bits.size(); start++) begin
      logic found;
      found = 1'b1;
      for (int offset = 0; offset < 8; offset++)
        found &= (bits[start + offset] === marker[offset]);
      if (found)
        return start - FLUSH;
      if (bits[start] !== fill)
        return -1;
    end
    return -1;
  endfunction

  function automatic void stream(ref logic data [], input logic fill, input logic [7:0] marker,
                                 input logic [15:0] tail, input int tail_bits);
    data = new[FLUSH + 8 + SEARCH + tail_bits];
    foreach (data[index])
      data[index] = fill;
    for (int offset = 0; offset < 8; offset++)
      data[FLUSH + offset] = marker[offset];
    for (int offset = 0; offset < tail_bits; offset++)
      data[FLUSH + 8 + SEARCH + offset] = tail[offset];
  endfunction

  // --------------------------------------------------------------------------
  // Description
  // --------------------------------------------------------------------------

  int          ir_length;
  logic [15:0] ir_capture;
  logic [31:0] idcode;
  int          dr_length  [CODES];
  logic [63:0] dr_capture [CODES];
  logic        has_capture [CODES];
  logic [15:0] idcode_code;
  logic [15:0] start_code;
  logic [15:0] status_code;
  int          running_bit;
  int          done_bit;
  int          pass_lsb;
  int          pass_bits;
  int          done_cycles;

  task automatic need(input logic given, input string name);
    if (!given)
      $fatal(1, "TAP DESCRIPTION FAIL: no %s given", name);
  endtask

  task automatic read_description();
    need($value$plusargs("ir_length=%d", ir_length), "ir_length");
    need($value$plusargs("ir_capture=%b", ir_capture), "ir_capture");
    need($value$plusargs("idcode=%h", idcode), "idcode");
    for (int code = 0; code < CODES; code++) begin
      need($value$plusargs($sformatf("dr_length%0d=%%d", code), dr_length[code]),
           $sformatf("dr_length%0d", code));
      has_capture[code] = $value$plusargs($sformatf("dr_capture%0d=%%h", code), dr_capture[code]);
    end
    need($value$plusargs("idcode_code=%b", idcode_code), "idcode_code");
    need($value$plusargs("start_code=%b", start_code), "start_code");
    need($value$plusargs("status_code=%b", status_code), "status_code");
    need($value$plusargs("running_bit=%d", running_bit), "running_bit");
    need($value$plusargs("done_bit=%d", done_bit), "done_bit");
    need($value$plusargs("pass_lsb=%d", pass_lsb), "pass_lsb");
    need($value$plusargs("pass_bits=%d", pass_bits), "pass_bits");
    need($value$plusargs("bist_done_cycles=%d", done_cycles), "bist_done_cycles");
    if (ir_length < 2 || ir_length > 16 || (1 << ir_length) != CODES)
      $fatal(1, "TAP DESCRIPTION FAIL: the bench takes %0d codes, the description %0d bits",
             CODES, ir_length);
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  task automatic load_instruction(input logic [15:0] code);
    logic data_in [];
    logic data_out [];
    data_in = new[ir_length];
    foreach (data_in[index])
      data_in[index] = code[index];
    scan(1'b1, data_in, data_out);
    for (int index = 0; index < ir_length; index++)
      if (data_out[index] !== ir_capture[index]) begin
        fail($sformatf("Capture-IR gave %s, the description %s", bits_text(data_out, 0, ir_length),
                       value_text(ir_capture, ir_length)));
        break;
      end
  endtask

  task automatic check_idcode(input string when);
    logic data_in [];
    logic data_out [];
    logic [31:0] value;
    data_in = new[32];
    foreach (data_in[index])
      data_in[index] = 1'b0;
    scan(1'b0, data_in, data_out);
    foreach (data_out[index])
      value[index] = data_out[index];
    $display("tap: IDCODE %s: %08h", when, value);
    if (value !== idcode)
      fail($sformatf("IDCODE %s is %08h, the description gives %08h", when, value, idcode));
  endtask

  task automatic check_instruction_register();
    logic data_in [];
    logic data_out [];
    int   measured;
    stream(data_in, 1'b1, ~MARKER, 16'hFFFF, 16);
    scan(1'b1, data_in, data_out);
    measured = marker_delay(data_out, 1'b1, ~MARKER);
    $display("tap: instruction register: %0d bits, captures %s", measured,
             bits_text(data_out, 0, ir_length));
    if (measured != ir_length)
      fail($sformatf("instruction register has %0d bits, the description %0d", measured, ir_length));
    for (int index = 0; index < ir_length; index++)
      if (data_out[index] !== ir_capture[index]) begin
        fail($sformatf("Capture-IR gave %s, the description %s", bits_text(data_out, 0, ir_length),
                       value_text(ir_capture, ir_length)));
        break;
      end
  endtask

  task automatic check_data_register(input int code);
    logic data_in [];
    logic data_out [];
    int   measured;
    load_instruction(code[15:0]);
    stream(data_in, 1'b0, MARKER, 16'd0, 0);
    scan(1'b0, data_in, data_out);
    measured = marker_delay(data_out, 1'b0, MARKER);
    $display("tap: code %b: %0d bits, captures %s", code[3:0], measured,
             bits_text(data_out, 0, (dr_length[code] > 0) ? dr_length[code] : 1));
    if (measured != dr_length[code])
      fail($sformatf("code %b selects %0d bits, the description %0d", code[3:0], measured,
                     dr_length[code]));
    if (has_capture[code])
      for (int index = 0; index < dr_length[code] && index < 64; index++)
        if (data_out[index] !== dr_capture[code][index]) begin
          fail($sformatf("code %b captures %s, the description %s", code[3:0],
                         bits_text(data_out, 0, dr_length[code]),
                         value_text(dr_capture[code], dr_length[code])));
          break;
        end
  endtask

  // The BIST runs twice. The status is captured once two core cycles before
  // the edge at which the description has done set and once two after. The
  // first synchronizer stage of tck samples done at the rising edge that
  // leaves Run-Test/Idle, so that edge is placed at the chosen time.
  task automatic check_bist(input int offset);
    logic    data_in [];
    logic    data_out [];
    realtime sample_time;
    logic    running;
    logic    done;
    logic    all_pass;
    logic    no_pass;

    request_time = -1.0;
    first_edge   = -1.0;
    mark_update  = 1'b1;
    load_instruction(start_code);
    mark_update  = 1'b0;
    load_instruction(status_code);
    if (first_edge < 0.0)
      fail("no edge of clk_core after the BIST request");
    sample_time = first_edge + (done_cycles - 1 + offset) * period_ns;
    if ($realtime > sample_time - TCK_HALF_NS)
      $fatal(1, "TAP DESCRIPTION FAIL: the BIST ends before the bench can sample it");
    #(sample_time - TCK_HALF_NS - $realtime);

    data_in = new[dr_length[status_code]];
    if (running_bit >= data_in.size() || done_bit >= data_in.size() ||
        pass_lsb + pass_bits > data_in.size())
      $fatal(1, "TAP DESCRIPTION FAIL: status bits beyond the %0d-bit register", data_in.size());
    foreach (data_in[index])
      data_in[index] = 1'b0;
    scan(1'b0, data_in, data_out);
    running  = data_out[running_bit];
    done     = data_out[done_bit];
    all_pass = 1'b1;
    no_pass  = 1'b1;
    for (int index = pass_lsb; index < pass_lsb + pass_bits; index++) begin
      all_pass &= (data_out[index] === 1'b1);
      no_pass  &= (data_out[index] === 1'b0);
    end
    $display("tap: BIST status %0d core cycles from the request: running %b, done %b, pass %s",
             done_cycles + offset, running, done, bits_text(data_out, pass_lsb, pass_bits));
    if (offset < 0 && (running !== 1'b1 || done !== 1'b0 || !no_pass))
      fail($sformatf("BIST done before %0d core cycles, the description gives %0d",
                     done_cycles + offset, done_cycles));
    if (offset > 0 && (running !== 1'b0 || done !== 1'b1 || !all_pass))
      fail($sformatf("BIST not done with all passes after %0d core cycles, description %0d",
                     done_cycles + offset, done_cycles));

    if ($realtime < first_edge + (done_cycles + 8) * period_ns)
      #(first_edge + (done_cycles + 8) * period_ns - $realtime);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    #(WATCHDOG_US * 1000.0);
    $fatal(1, "TAP DESCRIPTION FAIL: no end after %0d us", WATCHDOG_US);
  end

  initial begin
    repeat (20) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(posedge hclk);
    hresetn = 1'b1;
    repeat (4) @(posedge clk_core);
    reset_tap();

    // The IDCODE read for the description itself
    if ($test$plusargs("read_idcode")) begin
      logic data_in [];
      logic data_out [];
      logic [31:0] value;
      data_in = new[32];
      foreach (data_in[index])
        data_in[index] = 1'b0;
      scan(1'b0, data_in, data_out);
      foreach (data_out[index])
        value[index] = data_out[index];
      if ($isunknown(value) || value[0] !== 1'b1)
        $fatal(1, "TAP READ FAIL: IDCODE %b", value);
      $display("tap: idcode %08h", value);
      $display("TAP READ PASS");
      $finish;
    end

    read_description();

    // IDCODE from Test-Logic-Reset, instruction register, every code
    check_idcode("after trst_n");
    check_instruction_register();
    for (int code = 0; code < CODES; code++)
      check_data_register(code);
    load_instruction(idcode_code);
    check_idcode("selected");

    // Memory BIST and its length
    test_mode = 1'b1;
    repeat (8) @(posedge clk_core);
    check_bist(-TOLERANCE);
    check_bist(TOLERANCE);
    test_mode = 1'b0;

    if (tdo_en !== 1'b0)
      fail($sformatf("tdo_en %b in Run-Test/Idle", tdo_en));
    if (errors != 0)
      $fatal(1, "TAP DESCRIPTION FAIL: %0d differences from the description", errors);
    $display("TAP DESCRIPTION PASS");
    $finish;
  end

endmodule
