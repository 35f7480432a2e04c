// ============================================================================
// fabric_reset_tb.sv : status and grant across an AHB bus reset
// ============================================================================

`timescale 1ns/1ps

module fabric_reset_tb;

  localparam real FABRIC_PERIOD_NS = 2.5;

  // The core period is 0.909 ns unless +core_period_ns gives another
  function automatic real core_period_from_plusargs();
    real period = 0.909;
    void'($value$plusargs("core_period_ns=%f", period));
    return period;
  endfunction

  real CORE_PERIOD_NS = core_period_from_plusargs();

  localparam int  PHASES          = 64;
  localparam int  MAX_IDLE        = 2;
  localparam int  MAX_RESET_EDGES = 3;
  localparam int  PATTERNS        = 4;
  localparam int  BURST_READS     = 6;
  localparam int  POLL_LIMIT      = 64;
  localparam int  BIST_POLL_LIMIT = 2000;
  localparam int  WAIT_LIMIT      = 12;
  localparam int  SETTLE_CYCLES   = 4;
  localparam int  HOLD_CYCLES     = 1000;
  localparam int  MESSAGE_LIMIT   = 20;
  localparam real SAMPLE_LEAD_NS  = 0.1;
  localparam real WATCHDOG_NS     = 500_000.0;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_KCMD        = 16'h000C;
  localparam logic [15:0] ADDR_RESULT      = 16'h0010;
  localparam logic [15:0] ADDR_KERNEL_LOW  = 16'h8000;
  localparam logic [15:0] ADDR_KERNEL_HIGH = 16'h8004;

  localparam logic [31:0] CTRL_LOAD           = 32'h0000_0001;
  localparam logic [31:0] CTRL_MBIST          = 32'h0000_0002;
  localparam logic [31:0] STATUS_GRANT        = 32'h0000_0001;
  localparam logic [31:0] STATUS_KERNEL_VALID = 32'h0000_0002;
  localparam logic [31:0] STATUS_BIST_DONE    = 32'h0000_0008;
  localparam logic [31:0] RESULT_DONE         = 32'h0000_0400;
  localparam logic [31:0] KERNEL_LOW_DATA     = 32'h1357_9BDF;
  localparam logic [31:0] KERNEL_HIGH_DATA    = 32'h2468_ACE0;

  // Core flags left by the setup: kernels valid, BIST done with all ten
  // macros passed, no grant and no test running
  localparam logic [31:0] STATUS_SETTLED = STATUS_KERNEL_VALID | STATUS_BIST_DONE;
  localparam logic [31:0] RESULT_SETTLED = 32'h0000_07FF;

  // --------------------------------------------------------------------------
  // Lane
  // --------------------------------------------------------------------------

  logic        clk_core   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        hclk       = 1'b0;
  logic        hresetn    = 1'b0;
  logic        hsel       = 1'b0;
  logic [15:0] haddr      = '0;
  logic [1:0]  htrans     = HTRANS_IDLE;
  logic        hwrite     = 1'b0;
  logic [31:0] hwdata     = '0;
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
    .res_ready  (1'b1),
    .res_data   (res_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (3'd2),
    .hwdata     (hwdata),
    .hready     (hreadyout),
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

  always #(FABRIC_PERIOD_NS / 2.0) hclk = ~hclk;

  // The core clock stops low while core_hold is 1 and rises half a period
  // after it is released, which sets its phase against hclk for a trial.
  logic core_hold = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0) clk_core = 1'b1;
      #(CORE_PERIOD_NS / 2.0) clk_core = 1'b0;
      wait (!core_hold);
    end
  end

  realtime last_core_edge = 0.0;

  always @(posedge clk_core)
    last_core_edge = $realtime;

  // First core edge offset_ns after a rising edge of hclk. The core is idle
  // and its flags steady, so a longer low phase changes nothing in it.
  task automatic align_core(input real offset_ns);
    core_hold = 1'b1;
    @(negedge clk_core);
    @(posedge hclk);
    #(FABRIC_PERIOD_NS + offset_ns - CORE_PERIOD_NS / 2.0);
    core_hold = 1'b0;
    @(negedge hclk);
  endtask

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------

  typedef enum int {STATUS_AFTER_RESET, GRANT_HONOURED, ERROR_WITHOUT_GRANT, SETUP, PROPERTIES} property_t;

  string property_names [PROPERTIES] = '{"status after reset", "grant honoured",
                                         "error without grant", "setup"};
  int    failures [PROPERTIES];
  int    trials   [PROPERTIES];
  logic  trace = 1'b0;

  initial trace = $test$plusargs("trace");

  task automatic fail(input property_t failed_property, input string message);
    failures[failed_property]++;
    if (failures[failed_property] <= MESSAGE_LIMIT)
      $display("fabric reset: %s failed: %s", property_names[failed_property], message);
    else if (failures[failed_property] == MESSAGE_LIMIT + 1)
      $display("fabric reset: further %s failures counted only", property_names[failed_property]);
  endtask

  function automatic string register_name(input logic [15:0] address);
    case (address)
      ADDR_CTRL:        return "CTRL";
      ADDR_STATUS:      return "STATUS";
      ADDR_KCMD:        return "KCMD";
      ADDR_RESULT:      return "MBIST_RESULT";
      ADDR_KERNEL_LOW:  return "kernel low half";
      ADDR_KERNEL_HIGH: return "kernel high half";
      default:          return $sformatf("0x%04h", address);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  // Inputs change at the falling edge of hclk, where the slave's registered
  // outputs are read as the next rising edge will take them. Every task
  // starts and ends at a falling edge.
  task automatic next_edge();
    @(posedge hclk);
    @(negedge hclk);
  endtask

  task automatic address_phase(input logic [15:0] address, input logic write);
    hsel   = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr  = address;
    hwrite = write;
  endtask

  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = HTRANS_IDLE;
    haddr  = '0;
    hwrite = 1'b0;
  endtask

  // Data phase to its last edge, the bus left idle. The slave is read
  // before the inputs change.
  task automatic finish_data_phase(input logic [31:0] write_data, output logic okay,
                                   output logic [31:0] read_data, output int waits);
    logic ready;

    ready     = hreadyout;
    okay      = ready && !hresp;
    read_data = hrdata;
    bus_idle();
    hwdata = write_data;
    waits  = 0;
    while (!ready && waits < WAIT_LIMIT) begin
      next_edge();
      ready     = hreadyout;
      okay      = ready && !hresp;
      read_data = hrdata;
      waits++;
    end
    next_edge();
  endtask

  task automatic transfer(input logic [15:0] address, input logic write, input logic [31:0] write_data,
                          output logic okay, output logic [31:0] read_data);
    int waits;
    address_phase(address, write);
    next_edge();
    finish_data_phase(write_data, okay, read_data, waits);
    if (waits >= WAIT_LIMIT)
      fail(SETUP, $sformatf("%0.1f ns: %s %s took more than %0d wait states", $realtime,
                            register_name(address), write ? "write" : "read", WAIT_LIMIT));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic        okay;
    logic [31:0] unused;
    transfer(address, 1'b1, value, okay, unused);
    if (!okay)
      fail(SETUP, $sformatf("%0.1f ns: write of 0x%0h to %s ended with ERROR", $realtime, value,
                            register_name(address)));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic okay;
    transfer(address, 1'b0, 32'd0, okay, value);
    if (!okay)
      fail(SETUP, $sformatf("%0.1f ns: read of %s ended with ERROR", $realtime, register_name(address)));
  endtask

  task automatic poll(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                      input int limit, output logic reached);
    logic [31:0] value;
    reached = 1'b0;
    for (int count = 0; count < limit && !reached; count++) begin
      read_register(address, value);
      reached = ((value & mask) == expected);
    end
  endtask

  // --------------------------------------------------------------------------
  // Setup: BIST done and kernels valid
  // --------------------------------------------------------------------------

  // The fabric's BIST request is left standing, so that the first bus reset
  // clears it. Its fall starts and stops nothing.
  task automatic setup_flags();
    logic        reached;
    logic [31:0] value;

    write_register(ADDR_CTRL, CTRL_MBIST);
    poll(ADDR_RESULT, RESULT_DONE, RESULT_DONE, BIST_POLL_LIMIT, reached);
    if (!reached)
      fail(SETUP, "MBIST_RESULT never showed done");

    write_register(ADDR_CTRL, CTRL_MBIST | CTRL_LOAD);
    poll(ADDR_STATUS, STATUS_GRANT, STATUS_GRANT, POLL_LIMIT, reached);
    if (!reached)
      fail(SETUP, "no grant for the kernel declaration");
    write_register(ADDR_KCMD, 32'h1);
    write_register(ADDR_CTRL, CTRL_MBIST);
    poll(ADDR_STATUS, STATUS_GRANT | STATUS_KERNEL_VALID, STATUS_KERNEL_VALID, POLL_LIMIT, reached);
    if (!reached)
      fail(SETUP, "KERNEL_VALID never rose or GRANT never fell");

    repeat (HOLD_CYCLES) next_edge();

    read_register(ADDR_STATUS, value);
    if (value !== STATUS_SETTLED)
      fail(SETUP, $sformatf("STATUS reads 0x%0h before the bus resets, not 0x%0h", value, STATUS_SETTLED));
    read_register(ADDR_RESULT, value);
    if (value !== RESULT_SETTLED)
      fail(SETUP, $sformatf("MBIST_RESULT reads 0x%0h before the bus resets, not 0x%0h", value,
                            RESULT_SETTLED));
  endtask

  // --------------------------------------------------------------------------
  // Case 1: status after a bus reset
  // --------------------------------------------------------------------------

  function automatic logic [15:0] burst_address(input int pattern, input int index);
    case (pattern)
      0:       return ADDR_STATUS;
      1:       return ADDR_RESULT;
      2:       return (index % 2 == 0) ? ADDR_STATUS : ADDR_RESULT;
      default: return (index % 2 == 0) ? ADDR_RESULT : ADDR_STATUS;
    endcase
  endfunction

  // hresetn is low for reset_edges rising edges and the first read's address
  // is taken on the first edge that samples it high, the rest back to back.
  task automatic status_trial(input int reset_edges, input int pattern);
    logic [15:0] addresses [BURST_READS];
    logic [31:0] values    [BURST_READS];
    logic        served    [BURST_READS];
    logic        ready_at_release;
    logic        failed;
    string       reads;
    logic [31:0] expected;
    logic        okay;
    logic [31:0] unused;
    int          waits;

    for (int index = 0; index < BURST_READS; index++) begin
      addresses[index] = burst_address(pattern, index);
      values[index]    = '0;
      served[index]    = 1'b0;
    end

    hresetn = 1'b0;
    repeat (reset_edges) next_edge();
    hresetn = 1'b1;

    // hready is taken just before the edge that takes the first address
    for (int index = 0; index < BURST_READS; index++) begin
      address_phase(addresses[index], 1'b0);
      if (index == 0) begin
        #(FABRIC_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
        ready_at_release = hreadyout;
      end
      next_edge();
      served[index] = hreadyout && !hresp;
      values[index] = hrdata;
      if (!hreadyout)
        break;
    end
    finish_data_phase(32'd0, okay, unused, waits);

    failed = !ready_at_release;
    reads  = "";
    for (int index = 0; index < BURST_READS; index++) begin
      expected = (addresses[index] == ADDR_STATUS) ? STATUS_SETTLED : RESULT_SETTLED;
      if (!served[index] || values[index] !== expected)
        failed = 1'b1;
      reads = {reads, $sformatf(" %s %s", register_name(addresses[index]),
                                served[index] ? $sformatf("0x%0h", values[index]) : "not served")};
    end

    trials[STATUS_AFTER_RESET]++;
    if (trace)
      $display("fabric reset: trace: hresetn low for %0d edges, reads:%s", reset_edges, reads);
    if (failed)
      fail(STATUS_AFTER_RESET, $sformatf("hresetn low for %0d edges, lane idle%s, reads:%s",
                                         reset_edges, ready_at_release ? "" : ", hreadyout 0 at release",
                                         reads));

    repeat (SETTLE_CYCLES) next_edge();
  endtask

  // --------------------------------------------------------------------------
  // Case 2: a grant read as 1 is honoured
  // --------------------------------------------------------------------------

  int grant_trials [MAX_IDLE + 1];
  int grant_failed [MAX_IDLE + 1];

  // Known state: no load request, the grant read low, and a kernel write
  // refused
  task automatic settle_without_grant(output logic reached);
    logic        okay;
    logic [31:0] unused;

    write_register(ADDR_CTRL, 32'd0);
    poll(ADDR_STATUS, STATUS_GRANT, 32'd0, POLL_LIMIT, reached);
    if (!reached) begin
      fail(SETUP, $sformatf("%0.1f ns: GRANT still reads 1 with CTRL.LOAD at 0", $realtime));
      return;
    end

    transfer(ADDR_KERNEL_LOW, 1'b1, KERNEL_LOW_DATA, okay, unused);
    trials[ERROR_WITHOUT_GRANT]++;
    if (okay)
      fail(ERROR_WITHOUT_GRANT, $sformatf("%0.1f ns: low-half kernel write completed with OKAY after GRANT read 0",
                                          $realtime));
  endtask

  // Edge A is the one rising edge with hresetn low and edge B the next. The
  // CTRL write is taken on B, then idle_cycles idle cycles, then STATUS
  // reads back to back. The master learns a read's data at the end of its
  // data phase, so the kernel write follows the read that returned the grant
  // by two edges, with one more STATUS read already issued between them.
  task automatic grant_trial(input int idle_cycles, input int phase_index);
    typedef enum int {SLOT_IDLE, SLOT_CTRL, SLOT_READ} slot_t;

    logic        reached;
    real         offset_ns;
    real         core_lead_ns;
    int          high_waits;
    string       label;
    slot_t       last_slot;
    logic        grant_learned;
    logic        grant_pending;
    int          grant_edge;
    int          pending_edge;
    int          reads;
    int          slot;
    logic        failed;
    logic        okay;
    logic [31:0] unused;
    int          waits;

    offset_ns = (phase_index + 0.5) * CORE_PERIOD_NS / PHASES;
    failed    = 1'b0;

    settle_without_grant(reached);
    if (!reached)
      return;
    write_register(ADDR_CTRL, CTRL_LOAD);
    poll(ADDR_STATUS, STATUS_GRANT, STATUS_GRANT, POLL_LIMIT, reached);
    if (!reached) begin
      fail(SETUP, $sformatf("%0d idle cycles, phase %0d: no grant before the bus reset", idle_cycles,
                            phase_index));
      return;
    end

    align_core(offset_ns);
    repeat (SETTLE_CYCLES) next_edge();

    // Edge A, and the first core edge after it
    hresetn = 1'b0;
    next_edge();
    hresetn = 1'b1;
    core_lead_ns = last_core_edge - ($realtime - FABRIC_PERIOD_NS / 2.0);
    while (core_lead_ns >= CORE_PERIOD_NS)
      core_lead_ns -= CORE_PERIOD_NS;
    label = $sformatf("%0d idle cycles, core edge %0.3f ns after edge A", idle_cycles, core_lead_ns);
    address_phase(ADDR_CTRL, 1'b1);
    next_edge();

    // From edge B on, one slot a rising edge; the bus now shows the data
    // phase of the slot before this one
    last_slot     = SLOT_CTRL;
    grant_learned = 1'b0;
    grant_pending = 1'b0;
    grant_edge    = -1;
    pending_edge  = -1;
    reads         = 0;
    for (slot = 1; ; slot++) begin
      if (last_slot != SLOT_IDLE && !(hreadyout && !hresp)) begin
        fail(GRANT_HONOURED, $sformatf("%s: %s taken on edge B+%0d not served (hreadyout %b, hresp %b)",
                                       label, last_slot == SLOT_CTRL ? "CTRL write" : "STATUS read",
                                       slot - 1, hreadyout, hresp));
        failed = 1'b1;
        break;
      end
      if (last_slot == SLOT_READ && (hrdata & STATUS_GRANT) != 0) begin
        grant_pending = 1'b1;
        pending_edge  = slot - 1;
      end

      hwdata = (last_slot == SLOT_CTRL) ? CTRL_LOAD : 32'd0;
      if (slot <= idle_cycles) begin
        bus_idle();
        last_slot = SLOT_IDLE;
      end else if (grant_learned) begin
        break;
      end else if (reads >= POLL_LIMIT) begin
        fail(GRANT_HONOURED, $sformatf("%s: GRANT not read 1 in %0d reads after the reset", label, reads));
        failed = 1'b1;
        break;
      end else begin
        address_phase(ADDR_STATUS, 1'b0);
        last_slot = SLOT_READ;
        reads++;
      end

      if (grant_pending && !grant_learned) begin
        grant_learned = 1'b1;
        grant_edge    = pending_edge;
      end
      next_edge();
    end

    if (!failed) begin
      address_phase(ADDR_KERNEL_LOW, 1'b1);
      next_edge();
      finish_data_phase(KERNEL_LOW_DATA, okay, unused, waits);
      if (!okay) begin
        fail(GRANT_HONOURED, $sformatf("%s: GRANT 1 read on edge B+%0d, low-half kernel write on B+%0d ended with ERROR",
                                       label, grant_edge, slot));
        failed = 1'b1;
      end else begin
        address_phase(ADDR_KERNEL_HIGH, 1'b1);
        next_edge();
        finish_data_phase(KERNEL_HIGH_DATA, okay, unused, high_waits);
        if (!okay) begin
          fail(GRANT_HONOURED, $sformatf("%s: GRANT 1 read on edge B+%0d, high-half kernel write ended with %s after %0d wait states",
                                         label, grant_edge, (high_waits >= WAIT_LIMIT) ? "no response" : "ERROR", high_waits));
          failed = 1'b1;
        end else if (trace) begin
          $display("fabric reset: trace: %s: GRANT 1 read on edge B+%0d, kernel writes from B+%0d, high half %0d wait states",
                   label, grant_edge, slot, high_waits);
        end
      end
    end

    bus_idle();
    while (!hreadyout)
      next_edge();
    repeat (SETTLE_CYCLES) next_edge();

    trials[GRANT_HONOURED]++;
    grant_trials[idle_cycles]++;
    if (failed)
      grant_failed[idle_cycles]++;
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  initial begin
    #(WATCHDOG_NS);
    $display("fabric reset: watchdog expired at %0.1f ns", $realtime);
    $error("fabric reset bench stopped by its watchdog");
    $display("FABRIC RESET FAIL");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic reached;
    int   total;

    // Resets
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (SETTLE_CYCLES) next_edge();

    setup_flags();

    for (int reset_edges = 1; reset_edges <= MAX_RESET_EDGES; reset_edges++)
      for (int pattern = 0; pattern < PATTERNS; pattern++)
        status_trial(reset_edges, pattern);

    for (int idle_cycles = 0; idle_cycles <= MAX_IDLE; idle_cycles++)
      for (int phase_index = 0; phase_index < PHASES; phase_index++)
        grant_trial(idle_cycles, phase_index);
    settle_without_grant(reached);

    // Summary
    $display("fabric reset: core period %0.3f ns, %0d phases, %0d status trials, %0d grant trials",
             CORE_PERIOD_NS, PHASES, trials[STATUS_AFTER_RESET], trials[GRANT_HONOURED]);
    if (failures[STATUS_AFTER_RESET] != 0)
      $display("fabric reset: status after reset failed in %0d of %0d trials",
               failures[STATUS_AFTER_RESET], trials[STATUS_AFTER_RESET]);
    for (int idle_cycles = 0; idle_cycles <= MAX_IDLE; idle_cycles++)
      if (grant_failed[idle_cycles] != 0)
        $display("fabric reset: grant honoured failed in %0d of %0d trials with %0d idle cycles",
                 grant_failed[idle_cycles], grant_trials[idle_cycles], idle_cycles);
    if (failures[ERROR_WITHOUT_GRANT] != 0)
      $display("fabric reset: error without grant failed in %0d of %0d writes",
               failures[ERROR_WITHOUT_GRANT], trials[ERROR_WITHOUT_GRANT]);
    if (failures[SETUP] != 0)
      $display("fabric reset: setup failed %0d times", failures[SETUP]);

    total = 0;
    foreach (failures[index])
      total += failures[index];
    if (total != 0 || trials[STATUS_AFTER_RESET] == 0 || trials[GRANT_HONOURED] == 0
        || trials[ERROR_WITHOUT_GRANT] == 0) begin
      $error("%0d fabric reset failures", total);
      $display("FABRIC RESET FAIL");
    end else begin
      $display("FABRIC RESET PASS");
    end
    $finish;
  end

endmodule
