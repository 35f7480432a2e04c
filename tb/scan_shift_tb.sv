// ============================================================================
// scan_shift_tb.sv : shift of random bits through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS           = 16;
  localparam int  MAX_LENGTH       = 4096;
  localparam real PERIOD_NS        = 10.0;
  localparam real SKEW_NS          = 2.0;
  localparam int  MARGIN           = 32;
  localparam real TCK_PERIOD_NS    = 20.0;
  localparam int  TAP_RESET_CYCLES = 5;
  localparam int  DOMAIN_PULSES    = 3;

  // --------------------------------------------------------------------------
  // Lane in shift mode
  // --------------------------------------------------------------------------

  logic        tester_clock = 1'b0;
  logic        clk_core     = 1'b0;
  logic        hclk         = 1'b0;
  logic        tck          = 1'b0;
  logic        trst_n       = 1'b0;
  logic [15:0] scan_in      = '0;
  logic [15:0] scan_out;
  logic        coef_ready;
  logic        lmap_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        tdo;
  logic        tdo_en;

  lfnst_lane dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .coef_valid (1'b0),
    .coef_ready (coef_ready),
    .coef_data  (64'd0),
    .lmap_valid (1'b0),
    .lmap_ready (lmap_ready),
    .lmap_data  (32'd0),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data),
    .hclk       (hclk),
    .hresetn    (1'b1),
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
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Tester clock
  // --------------------------------------------------------------------------

  // Each domain clock follows the tester clock after its own delay. Running
  // one domain late puts every lockup latch in the path of a hold race.
  real  core_delay_ns   = 0.0;
  real  fabric_delay_ns = 0.0;
  logic core_on         = 1'b1;
  logic fabric_on       = 1'b1;

  always @(tester_clock) begin
    clk_core <= #(core_delay_ns) tester_clock & core_on;
    hclk     <= #(fabric_delay_ns) tester_clock & fabric_on;
  end

  // --------------------------------------------------------------------------
  // TAP held in reset
  // --------------------------------------------------------------------------

  // trst_n acts only on a rising edge of tck, so a few cycles run with it low
  // before the first shift clock, and tck then stops.
  task automatic reset_tap();
    repeat (TAP_RESET_CYCLES) begin
      #(TCK_PERIOD_NS / 2.0) tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0) tck = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Expected chains
  // --------------------------------------------------------------------------

  int   length    [CHAINS];
  logic inversion [CHAINS];
  int   longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inversion%0d=%%d", chain), inversion[chain]))
        $fatal(1, "SCAN FAIL: no length or inversion given for chain %0d", chain);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Bits of every chain, indexed by the clock that loads them
  logic [15:0] driven [int];
  int unsigned random_state = 32'h1F35_9D27;
  int          errors [CHAINS];
  int          compared;

  function automatic logic [15:0] next_bits();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[15:0] ^ random_state[31:16];
  endfunction

  // Bits go in after the late edge of the previous cycle, and scan_out is
  // read at the start of a cycle, after every domain clock has risen.
  task automatic shift_cycle(input int clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clock > length[chain]) begin
        logic expected;
        expected = driven[clock - length[chain]][chain] ^ inversion[chain];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 4)
            $display("scan: chain %0d, clock %0d: scan_out %b, expected %b", chain, clock,
                     scan_out[chain], expected);
          errors[chain]++;
        end
        compared++;
      end
    end
    driven[clock] = next_bits();
    scan_in = driven[clock];
    #(PERIOD_NS / 2.0) tester_clock = 1'b1;
    #(PERIOD_NS / 2.0) tester_clock = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Scan cells and lockup latches
  // --------------------------------------------------------------------------

  scan_cell_probe probe ();

  int cell_errors;
  int cells_checked;

  task automatic cell_error(input string message);
    if (cell_errors < 8)
      $display("scan: %s", message);
    cell_errors++;
  endtask

  // Before clock n, the cell at position p holds the bit driven for clock
  // n - p, inverted as the description gives, and shows its complement on
  // QN. A lockup latch after position p is open while its clock is low and
  // holds the same bit. The check waits for the late clock to fall.
  task automatic check_cells(input int clock);
    #(SKEW_NS + 1.0);
    for (int index = 0; index < probe.CELLS; index++) begin
      logic expected;
      expected = ~(driven[clock - probe.position[index]][probe.chain[index]]
                   ^ probe.load_inversion[index]);
      if (probe.qn[index] !== expected)
        cell_error($sformatf("chain %0d, position %0d, before clock %0d: QN %b, expected %b",
                             probe.chain[index], probe.position[index], clock, probe.qn[index],
                             expected));
      cells_checked++;
    end
    for (int index = 0; index < probe.USED_LATCHES; index++) begin
      logic expected;
      expected = driven[clock - probe.latch_after[index]][probe.latch_chain[index]]
                 ^ probe.latch_inversion[index];
      if (probe.q[index] !== expected)
        cell_error($sformatf("chain %0d, lockup after %0d, before clock %0d: Q %b, expected %b",
                             probe.latch_chain[index], probe.latch_after[index], clock,
                             probe.q[index], expected));
      cells_checked++;
    end
  endtask

  // A pulse of one domain alone moves every cell of that domain one place on
  // and leaves every other cell as it was, which checks the domain of each
  // cell in the description.
  task automatic domain_pulse(input int domain);
    logic [15:0] bits;
    logic        earlier [];
    earlier = new[probe.CELLS];
    for (int index = 0; index < probe.CELLS; index++)
      earlier[index] = probe.qn[index];
    bits      = next_bits();
    scan_in   = bits;
    core_on   = (domain == 0);
    fabric_on = (domain == 1);
    #(PERIOD_NS / 2.0) tester_clock = 1'b1;
    #(PERIOD_NS / 2.0) tester_clock = 1'b0;
    #(SKEW_NS + 1.0);
    for (int index = 0; index < probe.CELLS; index++) begin
      logic expected;
      if (probe.domain[index] != domain)
        expected = earlier[index];
      else if (probe.previous[index] < 0)
        expected = ~(bits[probe.chain[index]] ^ probe.load_inversion[index]);
      else
        expected = earlier[probe.previous[index]] ^ probe.load_inversion[probe.previous[index]]
                   ^ probe.load_inversion[index];
      if (probe.qn[index] !== expected)
        cell_error($sformatf("chain %0d, position %0d, %s alone: QN %b, expected %b",
                             probe.chain[index], probe.position[index],
                             domain == 0 ? "clk_core" : "hclk", probe.qn[index], expected));
      cells_checked++;
    end
    core_on   = 1'b1;
    fabric_on = 1'b1;
  endtask

  initial begin
    int clock;
    int failed;

    reset_tap();
    #(PERIOD_NS);
    clock = 1;

    // Aligned clocks, then each domain late in turn
    for (int phase = 0; phase < 3; phase++) begin
      core_delay_ns   = (phase == 2) ? SKEW_NS : 0.0;
      fabric_delay_ns = (phase == 1) ? SKEW_NS : 0.0;
      repeat (longest + MARGIN) begin
        shift_cycle(clock);
        clock++;
      end
      check_cells(clock);
    end
    shift_cycle(clock);

    // Each domain alone, with the other clock held low
    core_delay_ns   = 0.0;
    fabric_delay_ns = 0.0;
    for (int pulse = 0; pulse < DOMAIN_PULSES; pulse++) begin
      domain_pulse(0);
      domain_pulse(1);
    end

    if (tdo !== 1'b0 || tdo_en !== 1'b0)
      cell_error($sformatf("tdo %b and tdo_en %b with the TAP in reset", tdo, tdo_en));

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d  length %4d  inversion %b  errors %0d", chain, length[chain],
               inversion[chain], errors[chain]);
      if (errors[chain] != 0)
        failed++;
    end
    $display("scan: %0d bits compared at scan_out over %0d shift clocks", compared, clock);
    $display("scan: %0d cell states compared, %0d wrong", cells_checked, cell_errors);
    if (failed != 0 || compared == 0 || cell_errors != 0 || cells_checked == 0)
      $fatal(1, "SCAN FAIL: %0d chains shift wrongly, %0d cell states wrong", failed, cell_errors);
    $display("SCAN PASS");
    $finish;
  end

endmodule
