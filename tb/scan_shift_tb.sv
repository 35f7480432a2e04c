// ============================================================================
// scan_shift_tb.sv : shift of random bits through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 16;
  localparam int  MAX_LENGTH = 4096;
  localparam real PERIOD_NS  = 10.0;
  localparam real SKEW_NS    = 2.0;
  localparam int  MARGIN     = 32;

  // --------------------------------------------------------------------------
  // Lane in shift mode
  // --------------------------------------------------------------------------

  logic        tester_clock = 1'b0;
  logic        clk_core     = 1'b0;
  logic        hclk         = 1'b0;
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
    .tck        (1'b0),
    .trst_n     (1'b0),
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
  real core_delay_ns   = 0.0;
  real fabric_delay_ns = 0.0;

  always @(tester_clock) begin
    clk_core <= #(core_delay_ns) tester_clock;
    hclk     <= #(fabric_delay_ns) tester_clock;
  end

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
  // Scan cells
  // --------------------------------------------------------------------------

  scan_cell_probe probe ();

  int cell_errors;
  int cells_checked;

  // Before clock n, the cell at position p holds the bit driven for clock
  // n - p, inverted as the description gives, and shows its complement on QN.
  task automatic check_cells(input int clock);
    for (int index = 0; index < probe.CELLS; index++) begin
      logic expected;
      expected = ~(driven[clock - probe.position[index]][probe.chain[index]]
                   ^ probe.load_inversion[index]);
      if (probe.qn[index] !== expected) begin
        if (cell_errors < 8)
          $display("scan: chain %0d, position %0d, before clock %0d: QN %b, expected %b",
                   probe.chain[index], probe.position[index], clock, probe.qn[index], expected);
        cell_errors++;
      end
      cells_checked++;
    end
  endtask

  initial begin
    int clock;
    int failed;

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
