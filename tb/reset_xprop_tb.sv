// ============================================================================
// reset_xprop_tb.sv : control outputs known after reset, tck stopped
// ============================================================================

`timescale 1ns/1ps

module reset_xprop_tb;

  localparam real CORE_PERIOD_NS   = 0.909;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int  RESET_CYCLES     = 40;
  localparam int  SETTLE_CYCLES    = 4;
  localparam int  RUN_CYCLES       = 200;

  // --------------------------------------------------------------------------
  // Lane with the TAP left in reset
  // --------------------------------------------------------------------------

  logic        clk_core   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        hclk       = 1'b0;
  logic        hresetn    = 1'b0;
  logic        coef_ready;
  logic        lmap_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        tdo;
  logic        tdo_en;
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
    .res_ready  (1'b0),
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
    .tck        (1'b0),
    .trst_n     (1'b0),
    .tms        (1'b0),
    .tdi        (1'b0),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(FABRIC_PERIOD_NS / 2.0) hclk = ~hclk;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  localparam int OUTPUTS = 7;

  string names [OUTPUTS] = '{"coef_ready", "lmap_ready", "res_valid", "hreadyout", "hresp",
                             "tdo_en", "tdo"};
  logic  values [OUTPUTS];
  int    unknown [OUTPUTS];
  real   first_unknown_ns [OUTPUTS];
  logic  checking = 1'b0;

  always_comb begin
    values[0] = coef_ready;
    values[1] = lmap_ready;
    values[2] = res_valid;
    values[3] = hreadyout;
    values[4] = hresp;
    values[5] = tdo_en;
    values[6] = tdo;
  end

  // Both clock edges of both domains, so a glitch into X between edges shows
  task automatic sample();
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(values[index])) begin
        if (unknown[index] == 0)
          first_unknown_ns[index] = $realtime;
        unknown[index]++;
      end
    end
  endtask

  always @(clk_core or hclk) begin
    #0.05;
    if (checking)
      sample();
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int failed;

    // Both resets act before the check starts
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    repeat (SETTLE_CYCLES) @(posedge hclk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge hclk) hresetn = 1'b1;
    @(negedge clk_core) rst_core_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_core);
    #0.1;
    checking = 1'b0;

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("xprop: %s unknown in %0d samples, first at %0.3f ns", names[index],
                 unknown[index], first_unknown_ns[index]);
        failed++;
      end else begin
        $display("xprop: %s known throughout, now %b", names[index], values[index]);
      end
    end
    if (failed != 0)
      $fatal(1, "XPROP FAIL: %0d control outputs unknown after reset", failed);
    $display("XPROP PASS");
    $finish;
  end

endmodule
