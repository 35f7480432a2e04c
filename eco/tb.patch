--- a/tb/lfnst_lane_tb.sv
+++ b/tb/lfnst_lane_tb.sv
@@ -24,10 +24,11 @@
   localparam logic [15:0] ADDRESS_CTRL   = 16'h0004;
   localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
   localparam logic [15:0] ADDRESS_KCMD   = 16'h000C;
+  localparam logic [15:0] ADDRESS_RESULT = 16'h0010;
   localparam logic [15:0] ADDRESS_WINDOW = 16'h8000;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4C46_0001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h14C4_6001;
+  localparam logic [31:0] ID_VALUE     = 32'h4C46_0002;
+  localparam logic [31:0] IDCODE_VALUE = 32'h24C4_6001;
 
   localparam logic [3:0] IDCODE       = 4'b0001;
   localparam logic [3:0] MBIST_START  = 4'b1000;
@@ -39,6 +40,12 @@
   localparam int STATUS_BIST_RUNNING = 2;
   localparam int STATUS_BIST_DONE    = 3;
 
+  localparam logic [31:0] CTRL_MBIST = 32'h2;
+
+  localparam int         RESULT_DONE    = 10;
+  localparam int         RESULT_RUNNING = 11;
+  localparam logic [9:0] ALL_PASS       = 10'h3FF;
+
   localparam int LATENCY_LIMIT  = 232;
   localparam int INTERVAL_LIMIT = 200;
   localparam int SETTLE_PAIRS   = 8;
@@ -71,6 +78,17 @@
   localparam int SCAN_HOLD_CYCLES = 150;
   localparam int LOST_WORDS       = 64;
 
+  // Memory BIST started over AHB, interface document section 5.5: done is
+  // set BIST_CYCLES core cycles after the first edge that samples the
+  // request, and reaches MBIST_RESULT up to RESULT_LAG hclk cycles later
+  localparam int  BIST_CYCLES    = 2575;
+  localparam int  RESULT_LAG     = 4;
+  localparam real HCLK_PERIOD_NS = 2.5;
+  localparam int  POLL_LIMIT     = 3000;
+  localparam int  QUIET_CYCLES   = 300;
+  localparam int  PHASE_STEPS    = 10;
+  localparam real PHASE_STEP_NS  = 0.25;
+
   // --------------------------------------------------------------------------
   // Ports of the lane
   // --------------------------------------------------------------------------
@@ -409,6 +427,7 @@
   // Checks switched on by the sequence
   logic  coef_block        = 1'b0;
   string coef_block_reason = "";
+  logic  march_rule_on     = 1'b0;
 
   // Progress of the current set
   int   cycle           = 0;
@@ -443,6 +462,7 @@
   logic    lmap_ready_seen    = 1'bx;
   int      lmap_fall_cycle    = -1;
   int      lmap_rise_cycle    = -1;
+  int      lmap_falls         = 0;
 
   // Bank wait rule, indexed by the marker that frees the bank
   logic map_rule_on        = 1'b0;
@@ -563,8 +583,10 @@
   endtask
 
   task automatic note_lmap_edges();
-    if (lmap_ready === 1'b0 && lmap_ready_seen === 1'b1)
+    if (lmap_ready === 1'b0 && lmap_ready_seen === 1'b1) begin
       lmap_fall_cycle = cycle;
+      lmap_falls++;
+    end
     if (lmap_ready === 1'b1 && lmap_ready_seen === 1'b0)
       lmap_rise_cycle = cycle;
     lmap_ready_seen = lmap_ready;
@@ -669,6 +691,8 @@
     coef_taken = coef_valid === 1'b1 && coef_ready === 1'b1;
     if (coef_block && coef_ready === 1'b1)
       fail($sformatf("coef_ready is 1 while pairs must wait (%s)", coef_block_reason));
+    if (march_rule_on && core_outputs_known && lmap_ready === 1'b0 && coef_ready === 1'b1)
+      fail("coef_ready is 1 while memory BIST holds lmap_ready at 0");
     if (coef_valid === 1'b1 && !coef_taken)
       coef_wait++;
     else
@@ -1065,6 +1089,7 @@
     read_status(status);
     if (status !== 32'h0)
       fail($sformatf("boot: STATUS %08h after reset, expected 0", status));
+    read_expect(ADDRESS_RESULT, 32'h0, "boot");
     load_kernels("boot");
   endtask
 
@@ -1443,6 +1468,7 @@
     read_expect(ADDRESS_STATUS, 32'h2, "STATUS after boot");
     read_expect(ADDRESS_CTRL, 32'h0, "CTRL after boot");
     read_expect(ADDRESS_KCMD, 32'h0, "KCMD");
+    read_expect(ADDRESS_RESULT, 32'h0, "MBIST_RESULT before any test");
 
     // A read right behind a write of CTRL returns the new value
     for (int value = 1; value >= 0; value--) begin
@@ -1458,7 +1484,7 @@
     for (int index = 0; index < 8; index++) begin
       logic [15:0] address;
       case (index)
-        0: address = 16'h0010;
+        0: address = 16'h0014;
         1: address = 16'h00FC;
         2: address = 16'h0400;
         3: address = 16'h4000;
@@ -1939,6 +1965,534 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Memory BIST over AHB
+  // --------------------------------------------------------------------------
+
+  int      march_length   = 0;
+  string   fault_text     = "";
+  real     fault_from_ns  = 0.0;
+  real     fault_until_ns = 0.0;
+  logic [9:0] fault_bits = 10'h0;
+
+  // Pass bits of the macros whose wrapper names hold the text of
+  // +macro_fault, in the order of section 6.3
+  task automatic read_fault();
+    string names [10];
+    if (!$value$plusargs("macro_fault=%s", fault_text) ||
+        !$value$plusargs("macro_fault_from_ns=%f", fault_from_ns) ||
+        !$value$plusargs("macro_fault_until_ns=%f", fault_until_ns))
+      abort_run("this run needs +macro_fault, +macro_fault_from_ns and +macro_fault_until_ns");
+    names = '{"u_kernel_ram0", "u_kernel_ram1", "u_kernel_ram2", "u_kernel_ram3", "u_lmap_ram0",
+              "u_lmap_ram1", "u_coef_ram0", "u_coef_ram1", "u_level_ram1", "u_level_ram2"};
+    foreach (names[macro]) begin
+      for (int start = 0; start + fault_text.len() <= names[macro].len(); start++) begin
+        if (names[macro].substr(start, start + fault_text.len() - 1) == fault_text)
+          fault_bits[macro] = 1'b1;
+      end
+    end
+    if (fault_bits == 10'h0)
+      abort_run($sformatf("macro fault %s names no macro", fault_text));
+  endtask
+
+  task automatic wait_until(input real moment_ns, input string what);
+    if ($realtime >= moment_ns)
+      abort_run($sformatf("%s: the run reached it at %0.1f ns, after %0.1f ns", what, $realtime,
+                          moment_ns));
+    while ($realtime < moment_ns)
+      next_cycle();
+  endtask
+
+  function automatic realtime core_cycles_ns(input int cycles);
+    return cycles * period_ns;
+  endfunction
+
+  // Reads of MBIST_RESULT in a poll, from read first on. Until a read shows
+  // done at 0, done may come with old_pass in reads that end by old_until.
+  // Every other done must come with expected, after new_from and, when
+  // latest is above 0, first by latest. With steady set, running stays 1
+  // from the read that first shows it until done.
+  task automatic check_result_poll(input string        what,
+                                   input int           first,
+                                   input logic [9:0]   old_pass,
+                                   input realtime      old_until,
+                                   input logic [9:0]   expected,
+                                   input realtime      new_from,
+                                   input realtime      latest,
+                                   input logic         steady,
+                                   output realtime     done_at);
+    logic [31:0] data;
+    realtime     ended;
+    logic        cleared;
+    logic        running_seen;
+    logic        finished;
+    int          errors_before;
+    cleared       = 1'b0;
+    running_seen  = 1'b0;
+    finished      = 1'b0;
+    done_at       = -1.0;
+    errors_before = error_count;
+    for (int index = first; index < ahb.poll_count && error_count < errors_before + 3; index++) begin
+      data  = ahb.poll_data[index];
+      ended = ahb.poll_end[index];
+      if (data[31:12] !== 20'h0)
+        fail($sformatf("%s: MBIST_RESULT %08h at %0.1f ns sets unused bits", what, data, ended));
+      if (data[RESULT_DONE] !== 1'b1) begin
+        if (data[9:0] !== 10'h0)
+          fail($sformatf("%s: MBIST_RESULT %08h at %0.1f ns shows pass bits without done", what,
+                         data, ended));
+        if (finished)
+          fail($sformatf("%s: done fell again at %0.1f ns (MBIST_RESULT %08h)", what, ended,
+                         data));
+        else if (steady && running_seen && data[RESULT_RUNNING] !== 1'b1)
+          fail($sformatf("%s: running cleared at %0.1f ns before done", what, ended));
+        cleared      = 1'b1;
+        running_seen = running_seen || data[RESULT_RUNNING] === 1'b1;
+      end else if (!cleared && !finished && ended <= old_until) begin
+        if (data[9:0] !== old_pass)
+          fail($sformatf("%s: MBIST_RESULT %08h at %0.1f ns, expected the previous pass bits %03h",
+                         what, data, ended, old_pass));
+      end else begin
+        if (data[9:0] !== expected)
+          fail($sformatf("%s: MBIST_RESULT %08h at %0.1f ns, done with pass bits other than %03h",
+                         what, data, ended, expected));
+        if (data[RESULT_RUNNING] !== 1'b0)
+          fail($sformatf("%s: MBIST_RESULT %08h at %0.1f ns shows done and running", what, data,
+                         ended));
+        if (!finished) begin
+          finished = 1'b1;
+          done_at  = ended;
+          if (ended <= new_from)
+            fail($sformatf("%s: done read at %0.1f ns, before the test could end at %0.1f ns",
+                           what, ended, new_from));
+          if (latest > 0.0 && ended > latest)
+            fail($sformatf("%s: done read first at %0.1f ns, expected by %0.1f ns", what, ended,
+                           latest));
+        end
+      end
+    end
+    if (!finished)
+      fail($sformatf("%s: done never read in %0d reads", what, ahb.poll_count - first));
+    else if (!running_seen)
+      fail($sformatf("%s: running never read before done", what));
+    if (trace)
+      $display("bench: %s: done read at %0.1f ns after %0d reads, bounds %0.1f to %0.1f ns", what,
+               done_at, ahb.poll_count, new_from, latest);
+  endtask
+
+  // One whole March since falls_before, seen at lmap_ready
+  task automatic check_one_march(input int falls_before, input string what);
+    wait_cycles(4);
+    if (lmap_falls != falls_before + 1)
+      fail($sformatf("%s: lmap_ready fell %0d times, expected once", what,
+                     lmap_falls - falls_before));
+    else if (lmap_rise_cycle < lmap_fall_cycle)
+      fail($sformatf("%s: lmap_ready still 0 after done", what));
+    else if (march_length == 0) begin
+      march_length = lmap_rise_cycle - lmap_fall_cycle;
+      $display("bench: a March holds lmap_ready at 0 for %0d cycles", march_length);
+    end else if (lmap_rise_cycle - lmap_fall_cycle != march_length)
+      fail($sformatf("%s: lmap_ready was 0 for %0d cycles, a whole March takes %0d", what,
+                     lmap_rise_cycle - lmap_fall_cycle, march_length));
+  endtask
+
+  // No test starts for a while, and MBIST_RESULT holds its value
+  task automatic check_quiet(input logic [31:0] expected, input string what);
+    int falls_before;
+    falls_before = lmap_falls;
+    wait_cycles(QUIET_CYCLES);
+    if (lmap_falls != falls_before || lmap_ready !== 1'b1)
+      fail($sformatf("%s: a test started where none may", what));
+    read_expect(ADDRESS_RESULT, expected, what);
+  endtask
+
+  task automatic check_tap_status(input logic [11:0] expected, input string what);
+    logic [11:0] bist_status;
+    tap.load_ir(MBIST_STATUS);
+    tap.read_status(bist_status);
+    if (bist_status !== expected)
+      fail($sformatf("%s: MBIST_STATUS %03h, expected %03h", what, bist_status, expected));
+    tap.load_ir(IDCODE);
+  endtask
+
+  // A drained lane, CTRL.MBIST written from 0 to 1 and polled in every
+  // cycle until done. The first read is first_address.
+  task automatic fabric_bist(input logic [9:0] expected, input logic [15:0] first_address,
+                             input string what);
+    realtime done_at;
+    int      falls_before;
+    write_okay(ADDRESS_CTRL, 32'h0, what);
+    falls_before = lmap_falls;
+    ahb.poll(1'b1, ADDRESS_CTRL, CTRL_MBIST, first_address, ADDRESS_RESULT, POLL_LIMIT,
+             RESULT_DONE, 8);
+    check_result_poll(what, first_address == ADDRESS_RESULT ? 0 : 1, 10'h0, 0.0, expected,
+                      ahb.write_end + core_cycles_ns(BIST_CYCLES),
+                      ahb.write_end + core_cycles_ns(BIST_CYCLES + 1) +
+                      (RESULT_LAG + 1) * HCLK_PERIOD_NS, 1'b1, done_at);
+    check_one_march(falls_before, what);
+  endtask
+
+  // Firmware sequence of section 5.5, then a frame from CTU 0
+  task automatic firmware_bist();
+    realtime done_at;
+    logic [31:0] status;
+
+    // Frame ends with its marker, and BIST follows while its pairs finish
+    load_set("short_a");
+    start_set();
+    march_rule_on = 1'b1;
+    while (coef_sent < coef_total || lmap_sent < lmap_total)
+      next_cycle();
+    map_rule_on = 1'b0;
+    if (pairs_done == pair_total)
+      fail("firmware BIST: short_a finished before the start");
+    ahb.poll(1'b1, ADDRESS_CTRL, CTRL_MBIST, ADDRESS_RESULT, ADDRESS_RESULT, POLL_LIMIT,
+             RESULT_DONE, 8);
+    check_result_poll("firmware BIST", 0, 10'h0, 0.0, ALL_PASS,
+                      ahb.write_end + core_cycles_ns(BIST_CYCLES), 0.0, 1'b1, done_at);
+    finish_set();
+    coef_block        = 1'b1;
+    coef_block_reason = "kernel-valid cleared by memory BIST";
+
+    // Status as every domain sees it
+    read_expect(ADDRESS_CTRL, CTRL_MBIST, "CTRL during firmware BIST");
+    read_status(status);
+    if (status !== 32'h8)
+      fail($sformatf("STATUS %08h after firmware BIST, expected 8", status));
+    check_tap_status({2'b01, ALL_PASS}, "firmware BIST");
+    write_okay(ADDRESS_RESULT, 32'h0, "write of MBIST_RESULT");
+    read_expect(ADDRESS_RESULT, {20'h0, 2'b01, ALL_PASS}, "MBIST_RESULT after a write");
+
+    // Release, reload and a frame with CCLM pairs from CTU 0
+    write_okay(ADDRESS_CTRL, 32'h0, "firmware BIST");
+    read_expect(ADDRESS_RESULT, {20'h0, 2'b01, ALL_PASS}, "MBIST_RESULT after CTRL.MBIST fell");
+    march_rule_on = 1'b0;
+    load_kernels("reload after firmware BIST");
+    run_set("lmap");
+    march_rule_on = 1'b1;
+  endtask
+
+  // A second start with a macro fault, then a core reset with the request
+  // standing. Every poll runs in every cycle from the write or the reset.
+  task automatic fault_bist();
+    realtime     done_at;
+    realtime     assert_time;
+    logic [9:0]  faulty;
+    int          falls_before;
+
+    faulty = ALL_PASS & ~fault_bits;
+    wait_until(fault_from_ns, "macro fault");
+    $display("bench: macro fault in %s, pass bits %03h expected", fault_text, faulty);
+    fabric_bist(faulty, ADDRESS_RESULT, "BIST with a macro fault");
+    check_tap_status({2'b01, faulty}, "BIST with a macro fault");
+
+    wait_until(fault_until_ns, "macro repair");
+    falls_before = lmap_falls;
+    fork
+      ahb.poll(1'b0, 16'h0, 32'h0, ADDRESS_RESULT, ADDRESS_RESULT, POLL_LIMIT, RESULT_DONE, 8);
+      begin
+        wait_cycles(12);
+        assert_time = $realtime;
+        pulse_core_reset(20);
+        falls_before = lmap_falls;
+      end
+    join
+    check_result_poll("core reset after a finished test", 0, faulty, reset_rise_time, ALL_PASS,
+                      reset_rise_time + core_cycles_ns(BIST_CYCLES), 0.0, 1'b0, done_at);
+    if (ahb.poll_end[0] > assert_time)
+      fail("core reset after a finished test: the poll began after the reset");
+    check_one_march(falls_before, "core reset after a finished test");
+    check_tap_status({2'b01, ALL_PASS}, "core reset after a finished test");
+  endtask
+
+  // Both requests rise within an hclk cycle of each other, at every phase
+  // step. The TAP's rises on the falling edge of tck in Update-IR.
+  task automatic both_requests(input int step);
+    realtime done_at;
+    realtime update_edge;
+    realtime write_end;
+    realtime earlier;
+    int      falls_before;
+    logic    update_seen;
+
+    tap.load_ir(IDCODE);
+    write_okay(ADDRESS_CTRL, 32'h0, "both requests");
+    tap.shift_clock(PHASE_STEP_NS);
+    falls_before = lmap_falls;
+    update_seen  = 1'b0;
+    fork
+      tap.load_ir(MBIST_START);
+      begin
+        while (!update_seen) begin
+          @(posedge tck);
+          update_edge = $realtime + tap.HALF_PERIOD_NS;
+          #1;
+          update_seen = tap.state.name() == "UPDATE_IR";
+        end
+        write_end = ahb.last_rise +
+                    HCLK_PERIOD_NS * $floor((update_edge - ahb.last_rise) / HCLK_PERIOD_NS + 0.5);
+        #(write_end - 2.0 * HCLK_PERIOD_NS - $realtime);
+        ahb.poll(1'b1, ADDRESS_CTRL, CTRL_MBIST, ADDRESS_RESULT, ADDRESS_RESULT, POLL_LIMIT,
+                 RESULT_DONE, 8);
+        if (ahb.write_end < write_end - 0.01 || ahb.write_end > write_end + 0.01)
+          fail($sformatf("both requests: write ended at %0.3f ns, planned %0.3f ns",
+                         ahb.write_end, write_end));
+      end
+    join
+    earlier = write_end < update_edge ? write_end : update_edge;
+    if (trace)
+      $display("bench: both requests, step %0d: CTRL.MBIST at %0.3f ns, MBIST_START at %0.3f ns",
+               step, write_end, update_edge);
+    check_result_poll($sformatf("both requests, step %0d", step), 0, 10'h0, 0.0, ALL_PASS,
+                      earlier + core_cycles_ns(BIST_CYCLES),
+                      write_end + core_cycles_ns(BIST_CYCLES + 1) +
+                      (RESULT_LAG + 1) * HCLK_PERIOD_NS, 1'b1, done_at);
+    check_one_march(falls_before, $sformatf("both requests, step %0d", step));
+    check_quiet({20'h0, 2'b01, ALL_PASS}, $sformatf("both requests, step %0d", step));
+  endtask
+
+  // A rise of either request while a test runs changes nothing
+  task automatic starts_while_running();
+    realtime done_at;
+    realtime start_time;
+    int      falls_before;
+    int      waited;
+
+    // TAP start in a test started over AHB. STATUS directly behind the
+    // write still shows the previous done, which is not masked.
+    tap.load_ir(IDCODE);
+    write_okay(ADDRESS_CTRL, 32'h0, "TAP start in a test");
+    falls_before = lmap_falls;
+    fork
+      ahb.poll(1'b1, ADDRESS_CTRL, CTRL_MBIST, ADDRESS_STATUS, ADDRESS_RESULT, POLL_LIMIT,
+               RESULT_DONE, 8);
+      begin
+        wait_cycles(BIST_CYCLES / 3);
+        tap.load_ir(MBIST_START);
+      end
+    join
+    if (ahb.poll_data[0][STATUS_BIST_DONE] !== 1'b1)
+      fail($sformatf("STATUS %08h directly behind the write of CTRL.MBIST, expected done",
+                     ahb.poll_data[0]));
+    check_result_poll("TAP start in a test", 1, 10'h0, 0.0, ALL_PASS,
+                      ahb.write_end + core_cycles_ns(BIST_CYCLES),
+                      ahb.write_end + core_cycles_ns(BIST_CYCLES + 1) +
+                      (RESULT_LAG + 1) * HCLK_PERIOD_NS, 1'b1, done_at);
+    check_one_march(falls_before, "TAP start in a test");
+    check_quiet({20'h0, 2'b01, ALL_PASS}, "TAP start in a test");
+
+    // AHB start in a test started by the TAP
+    tap.load_ir(IDCODE);
+    write_okay(ADDRESS_CTRL, 32'h0, "AHB start in a test");
+    falls_before = lmap_falls;
+    tap.load_ir(MBIST_START);
+    start_time = $realtime;
+    wait_cycles(BIST_CYCLES / 3);
+    ahb.poll(1'b1, ADDRESS_CTRL, CTRL_MBIST, ADDRESS_RESULT, ADDRESS_RESULT, POLL_LIMIT,
+             RESULT_DONE, 8);
+    check_result_poll("AHB start in a test", 0, 10'h0, 0.0, ALL_PASS,
+                      start_time + core_cycles_ns(BIST_CYCLES - 40),
+                      start_time + core_cycles_ns(BIST_CYCLES + 1) +
+                      (RESULT_LAG + 1) * HCLK_PERIOD_NS, 1'b1, done_at);
+    check_one_march(falls_before, "AHB start in a test");
+    check_quiet({20'h0, 2'b01, ALL_PASS}, "AHB start in a test");
+
+    // CTRL.MBIST falls and rises again in its own test
+    tap.load_ir(IDCODE);
+    write_okay(ADDRESS_CTRL, 32'h0, "AHB restart in a test");
+    falls_before = lmap_falls;
+    ahb.poll(1'b1, ADDRESS_CTRL, CTRL_MBIST, ADDRESS_RESULT, ADDRESS_RESULT, BIST_CYCLES / 8,
+             RESULT_DONE, 8);
+    start_time = ahb.write_end;
+    write_okay(ADDRESS_CTRL, 32'h0, "AHB restart in a test");
+    ahb.poll(1'b1, ADDRESS_CTRL, CTRL_MBIST, ADDRESS_RESULT, ADDRESS_RESULT, POLL_LIMIT,
+             RESULT_DONE, 8);
+    check_result_poll("AHB restart in a test", 0, 10'h0, 0.0, ALL_PASS,
+                      start_time + core_cycles_ns(BIST_CYCLES),
+                      start_time + core_cycles_ns(BIST_CYCLES + 1) +
+                      (RESULT_LAG + 1) * HCLK_PERIOD_NS, 1'b1, done_at);
+    check_one_march(falls_before, "AHB restart in a test");
+    check_quiet({20'h0, 2'b01, ALL_PASS}, "AHB restart in a test");
+    write_okay(ADDRESS_CTRL, 32'h0, "AHB restart in a test");
+  endtask
+
+  task automatic run_bist_fabric();
+    read_fault();
+
+    // MBIST_START with test_mode 0 starts nothing
+    tap.load_ir(MBIST_START);
+    check_quiet(32'h0, "MBIST_START with test_mode 0");
+    tap.load_ir(IDCODE);
+
+    firmware_bist();
+    fault_bist();
+
+    test_mode = 1'b1;
+    wait_cycles(20);
+    for (int step = 0; step < PHASE_STEPS; step++)
+      both_requests(step);
+    starts_while_running();
+    tap.load_ir(IDCODE);
+    test_mode = 1'b0;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Resets that meet memory BIST
+  // --------------------------------------------------------------------------
+
+  // Core reset mid-test and in the synchronizer delay, with the request
+  // standing: a whole test follows the reset
+  task automatic core_reset_restarts();
+    realtime done_at;
+    int      falls_before;
+
+    write_okay(ADDRESS_CTRL, 32'h0, "core reset mid-test");
+    fork
+      ahb.poll(1'b1, ADDRESS_CTRL, CTRL_MBIST, ADDRESS_RESULT, ADDRESS_RESULT, POLL_LIMIT,
+               RESULT_DONE, 8);
+      begin
+        wait_cycles(BIST_CYCLES / 2);
+        pulse_core_reset(6);
+        falls_before = lmap_falls;
+      end
+    join
+    check_result_poll("core reset mid-test", 0, 10'h0, 0.0, ALL_PASS,
+                      reset_rise_time + core_cycles_ns(BIST_CYCLES), 0.0, 1'b0, done_at);
+    check_one_march(falls_before, "core reset mid-test");
+    check_quiet({20'h0, 2'b01, ALL_PASS}, "core reset mid-test");
+
+    for (int delay = 0; delay < 5; delay++) begin
+      write_okay(ADDRESS_CTRL, 32'h0, "core reset behind the write");
+      ahb.write_sent = 1'b0;
+      fork
+        ahb.poll(1'b1, ADDRESS_CTRL, CTRL_MBIST, ADDRESS_RESULT, ADDRESS_RESULT, POLL_LIMIT,
+                 RESULT_DONE, 8);
+        begin
+          wait (ahb.write_sent === 1'b1);
+          next_cycle();
+          wait_cycles(delay);
+          pulse_core_reset(3);
+          falls_before = lmap_falls;
+        end
+      join
+      check_result_poll($sformatf("core reset %0d cycles behind the write", delay), 0, 10'h0,
+                        0.0, ALL_PASS, reset_rise_time + core_cycles_ns(BIST_CYCLES), 0.0, 1'b0,
+                        done_at);
+      check_one_march(falls_before, $sformatf("core reset %0d cycles behind the write", delay));
+    end
+    check_quiet({20'h0, 2'b01, ALL_PASS}, "core reset behind the write");
+    write_okay(ADDRESS_CTRL, 32'h0, "core reset behind the write");
+  endtask
+
+  // rst_core_n alone stops the test, and nothing starts after it
+  task automatic core_reset_stops();
+    // TAP request standing through the reset
+    test_mode = 1'b1;
+    wait_cycles(20);
+    tap.load_ir(MBIST_START);
+    wait_cycles(BIST_CYCLES / 2);
+    pulse_core_reset(20);
+    ahb.poll(1'b0, 16'h0, 32'h0, ADDRESS_RESULT, ADDRESS_RESULT, 8, RESULT_DONE, 1);
+    for (int index = 0; index < ahb.poll_count; index++) begin
+      if (ahb.poll_data[index] !== 32'h0)
+        fail($sformatf("MBIST_RESULT %08h in read %0d after the core reset, expected 0",
+                       ahb.poll_data[index], index));
+    end
+    wait_cycles(RESET_EDGES + 2);
+    check_quiet(32'h0, "TAP request through a core reset");
+    check_tap_status(12'h0, "TAP request through a core reset");
+    test_mode = 1'b0;
+
+    // AHB request withdrawn during the test, then the reset
+    write_okay(ADDRESS_CTRL, 32'h0, "core reset after CTRL.MBIST fell");
+    ahb.poll(1'b1, ADDRESS_CTRL, CTRL_MBIST, ADDRESS_RESULT, ADDRESS_RESULT, BIST_CYCLES / 4,
+             RESULT_DONE, 8);
+    write_okay(ADDRESS_CTRL, 32'h0, "core reset after CTRL.MBIST fell");
+    ahb.poll(1'b0, 16'h0, 32'h0, ADDRESS_RESULT, ADDRESS_RESULT, 16, RESULT_DONE, 8);
+    for (int index = 0; index < ahb.poll_count; index++) begin
+      if (ahb.poll_data[index] !== {20'h0, 2'b10, 10'h0})
+        fail($sformatf("MBIST_RESULT %08h after CTRL.MBIST fell mid-test, expected running",
+                       ahb.poll_data[index]));
+    end
+    pulse_core_reset(8);
+    wait_cycles(RESET_EDGES + 2);
+    check_quiet(32'h0, "core reset after CTRL.MBIST fell");
+    check_tap_status(12'h0, "core reset after CTRL.MBIST fell");
+  endtask
+
+  // hresetn and trst_n leave a running test alone
+  task automatic other_resets();
+    realtime done_at;
+    realtime start_time;
+    int      falls_before;
+
+    // hresetn, then CTRL and MBIST_RESULT in the first cycle after it
+    write_okay(ADDRESS_CTRL, 32'h0, "hresetn mid-test");
+    falls_before = lmap_falls;
+    ahb.poll(1'b1, ADDRESS_CTRL, CTRL_MBIST, ADDRESS_RESULT, ADDRESS_RESULT, BIST_CYCLES / 6,
+             RESULT_DONE, 8);
+    start_time = ahb.write_end;
+    ahb.bus_reset(3);
+    ahb.poll(1'b0, 16'h0, 32'h0, ADDRESS_CTRL, ADDRESS_RESULT, POLL_LIMIT, RESULT_DONE, 8);
+    if (ahb.poll_data[0] !== 32'h0)
+      fail($sformatf("CTRL %08h in the first transfer after hresetn, expected 0",
+                     ahb.poll_data[0]));
+    check_result_poll("hresetn mid-test", 1, 10'h0, 0.0, ALL_PASS,
+                      start_time + core_cycles_ns(BIST_CYCLES),
+                      start_time + core_cycles_ns(BIST_CYCLES + 1) +
+                      (RESULT_LAG + 1) * HCLK_PERIOD_NS, 1'b0, done_at);
+    check_one_march(falls_before, "hresetn mid-test");
+    check_quiet({20'h0, 2'b01, ALL_PASS}, "hresetn mid-test");
+
+    // trst_n in a test started over AHB, IDCODE right after it
+    write_okay(ADDRESS_CTRL, 32'h0, "trst_n mid-test");
+    falls_before = lmap_falls;
+    fork
+      ahb.poll(1'b1, ADDRESS_CTRL, CTRL_MBIST, ADDRESS_RESULT, ADDRESS_RESULT, POLL_LIMIT,
+               RESULT_DONE, 8);
+      begin
+        wait_cycles(BIST_CYCLES / 3);
+        tap.reset_port(2);
+        check_idcode("first scan after trst_n mid-test");
+      end
+    join
+    check_result_poll("trst_n mid-test", 0, 10'h0, 0.0, ALL_PASS,
+                      ahb.write_end + core_cycles_ns(BIST_CYCLES),
+                      ahb.write_end + core_cycles_ns(BIST_CYCLES + 1) +
+                      (RESULT_LAG + 1) * HCLK_PERIOD_NS, 1'b1, done_at);
+    check_one_march(falls_before, "trst_n mid-test");
+
+    // trst_n in a test started by the TAP
+    write_okay(ADDRESS_CTRL, 32'h0, "trst_n in a TAP test");
+    test_mode = 1'b1;
+    wait_cycles(20);
+    falls_before = lmap_falls;
+    tap.load_ir(MBIST_START);
+    wait_cycles(BIST_CYCLES / 3);
+    tap.reset_port(2);
+    check_idcode("first scan after trst_n in a TAP test");
+    ahb.poll(1'b0, 16'h0, 32'h0, ADDRESS_RESULT, ADDRESS_RESULT, POLL_LIMIT, RESULT_DONE, 8);
+    check_result_poll("trst_n in a TAP test", 0, 10'h0, 0.0, ALL_PASS, 0.0, 0.0, 1'b1, done_at);
+    check_one_march(falls_before, "trst_n in a TAP test");
+    check_quiet({20'h0, 2'b01, ALL_PASS}, "trst_n in a TAP test");
+    check_tap_status({2'b01, ALL_PASS}, "trst_n in a TAP test");
+    test_mode = 1'b0;
+  endtask
+
+  task automatic run_bist_resets();
+    march_rule_on = 1'b1;
+    fabric_bist(ALL_PASS, ADDRESS_RESULT, "first BIST");
+    coef_block        = 1'b1;
+    coef_block_reason = "kernel-valid cleared by memory BIST";
+    core_reset_restarts();
+    core_reset_stops();
+    other_resets();
+
+    // The lane works again after a reload
+    load_kernels("reload after the resets");
+    run_set("short_b");
+  endtask
+
+  // --------------------------------------------------------------------------
   // Main sequence
   // --------------------------------------------------------------------------
 
@@ -1967,6 +2521,8 @@
       "bist":         watchdog_us = 300;
       "tap":          watchdog_us = 200;
       "scan_hold":    watchdog_us = 200;
+      "bist_fabric":  watchdog_us = 400;
+      "bist_resets":  watchdog_us = 300;
       default:        abort_run($sformatf("unknown test %s", test_name));
     endcase
     void'($value$plusargs("watchdog_us=%d", watchdog_us));
@@ -1985,6 +2541,8 @@
       "kernel":       run_kernel();
       "bist":         run_bist();
       "scan_hold":    run_scan_hold();
+      "bist_fabric":  run_bist_fabric();
+      "bist_resets":  run_bist_resets();
       default:        run_tap();
     endcase
     finish_run();
--- a/tb/lfnst_tb_ahb.sv
+++ b/tb/lfnst_tb_ahb.sv
@@ -189,6 +189,102 @@
                      second_address));
   endtask
 
+  // --------------------------------------------------------------------------
+  // Reads in every cycle
+  // --------------------------------------------------------------------------
+
+  localparam int POLL_DEPTH = 4096;
+
+  logic [31:0] poll_data  [POLL_DEPTH];
+  realtime     poll_end   [POLL_DEPTH];
+  int          poll_count = 0;
+  realtime     write_end  = 0.0;
+  logic        write_sent = 1'b0;
+  realtime     last_rise  = 0.0;
+
+  always @(posedge hclk)
+    last_rise = $realtime;
+
+  // An optional write, then reads in every cycle: each address phase lies in
+  // the data phase before it. The first read goes to first_address, the rest
+  // to address. The reads stop at max_reads, or when bit stop_bit of a read
+  // from address rises: extra_reads after the read that follows, since that
+  // one has already started. poll_end holds the rising edge that ends each
+  // data phase, write_end that of the write.
+  task automatic poll(input logic        lead_write,
+                      input logic [15:0] write_address,
+                      input logic [31:0] write_data,
+                      input logic [15:0] first_address,
+                      input logic [15:0] address,
+                      input int          max_reads,
+                      input int          stop_bit,
+                      input int          extra_reads);
+    int   last;
+    int   waits;
+    logic clear_seen;
+
+    poll_count = 0;
+    write_sent = 1'b0;
+    clear_seen = 1'b0;
+    last       = (max_reads > POLL_DEPTH ? POLL_DEPTH : max_reads) - 1;
+
+    // Write
+    @(negedge hclk);
+    hsel   = 1'b1;
+    htrans = NONSEQ;
+    hsize  = WORD;
+    if (lead_write) begin
+      haddr  = write_address;
+      hwrite = 1'b1;
+      wait_ready(write_address, waits);
+      @(negedge hclk);
+      data_phase = 1'b1;
+      write_sent = 1'b1;
+      hwdata     = write_data;
+    end
+
+    // First address phase
+    haddr  = first_address;
+    hwrite = 1'b0;
+    wait_ready(first_address, waits);
+    if (lead_write && hresp !== 1'b0)
+      fail($sformatf("write of 0x%04h ahead of the reads ended with %b", write_address, hresp));
+
+    // Data phase of each read, address phase of the next
+    for (int index = 0; index <= last; index++) begin
+      @(negedge hclk);
+      if (lead_write && index == 0)
+        write_end = last_rise;
+      else if (index > 0)
+        poll_end[index - 1] = last_rise;
+      data_phase = 1'b1;
+      hwdata     = 32'h0;
+      if (index < last) begin
+        haddr = address;
+      end else begin
+        hsel   = 1'b0;
+        htrans = IDLE;
+      end
+      wait_ready(index == 0 ? first_address : address, waits);
+      poll_data[index] = hrdata;
+      poll_count       = index + 1;
+      if (hresp !== 1'b0 || $isunknown(hrdata))
+        fail($sformatf("read %0d of a poll of 0x%04h: response %b, data %08h", index, address,
+                       hresp, hrdata));
+      if (index > 0 || first_address == address) begin
+        if (hrdata[stop_bit] !== 1'b1)
+          clear_seen = 1'b1;
+        else if (clear_seen && last > index + extra_reads + 1)
+          last = index + extra_reads + 1;
+      end
+    end
+    @(posedge hclk);
+    poll_end[last] = $realtime;
+    data_phase     = 1'b0;
+    if (trace)
+      $display("bench: %0.1f ns ahb poll of 0x%04h, %0d reads", $realtime, address, poll_count);
+  endtask
+
   task automatic read(input logic [15:0] address, output logic [31:0] data, output logic error);
     int waits;
     transfer(NONSEQ, 1'b0, address, WORD, 32'h0, data, error, waits);
--- a/tb/lfnst_tb_tap.sv
+++ b/tb/lfnst_tb_tap.sv
@@ -58,6 +58,7 @@
   logic       clock_on    = 1'b0;
   realtime    last_fall   = -1.0;
   realtime    last_reset  = -1.0;
+  real        stretch_ns  = 0.0;
 
   task automatic fail(input string message);
     error_count++;
@@ -81,6 +82,10 @@
     clock_on = 1'b1;
     forever begin
       #(HALF_PERIOD_NS);
+      if (stretch_ns > 0.0) begin
+        #(stretch_ns);
+        stretch_ns = 0.0;
+      end
       if (clock_on)
         tck = 1'b1;
       #(HALF_PERIOD_NS);
@@ -91,6 +96,13 @@
     end
   end
 
+  // Lengthens the next low phase of tck, which moves every later edge
+  // against the other clocks
+  task automatic shift_clock(input real delay_ns);
+    stretch_ns = delay_ns;
+    wait (stretch_ns == 0.0);
+  endtask
+
   task automatic drive_reset(input logic level);
     last_reset = $realtime;
     trst_n     = level;
--- a/tb/macros/fakeram7_256x32.sv
+++ b/tb/macros/fakeram7_256x32.sv
@@ -13,10 +13,42 @@
 
   logic [31:0] memory [0:255];
 
+  // --------------------------------------------------------------------------
+  // Fault hook
+  // --------------------------------------------------------------------------
+
+  // +macro_fault=TEXT inverts bit 0 of every word read by each instance whose
+  // path contains TEXT, from +macro_fault_from_ns until +macro_fault_until_ns.
+  // Without the plusarg the model is unchanged.
+  logic fault_armed    = 1'b0;
+  real  fault_from_ns  = 0.0;
+  real  fault_until_ns = 1.0e15;
+
+  function automatic logic path_contains(input string path, input string text);
+    for (int start = 0; start + text.len() <= path.len(); start++) begin
+      if (path.substr(start, start + text.len() - 1) == text)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  initial begin
+    string text;
+    if ($value$plusargs("macro_fault=%s", text) && text.len() > 0) begin
+      fault_armed = path_contains($sformatf("%m"), text);
+      void'($value$plusargs("macro_fault_from_ns=%f", fault_from_ns));
+      void'($value$plusargs("macro_fault_until_ns=%f", fault_until_ns));
+    end
+  end
+
+  function automatic logic fault_now();
+    return fault_armed && $realtime >= fault_from_ns && $realtime < fault_until_ns;
+  endfunction
+
   // A write returns the old word on rd_out (read before write).
   always_ff @(posedge clk) begin
     if (ce_in) begin
-      rd_out <= memory[addr_in];
+      rd_out <= memory[addr_in] ^ 32'(fault_now());
       if (we_in) begin
         memory[addr_in] <= wd_in;
       end
--- a/tb/macros/fakeram_256x64.sv
+++ b/tb/macros/fakeram_256x64.sv
@@ -13,10 +13,42 @@
 
   logic [63:0] memory [0:255];
 
+  // --------------------------------------------------------------------------
+  // Fault hook
+  // --------------------------------------------------------------------------
+
+  // +macro_fault=TEXT inverts bit 0 of every word read by each instance whose
+  // path contains TEXT, from +macro_fault_from_ns until +macro_fault_until_ns.
+  // Without the plusarg the model is unchanged.
+  logic fault_armed    = 1'b0;
+  real  fault_from_ns  = 0.0;
+  real  fault_until_ns = 1.0e15;
+
+  function automatic logic path_contains(input string path, input string text);
+    for (int start = 0; start + text.len() <= path.len(); start++) begin
+      if (path.substr(start, start + text.len() - 1) == text)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  initial begin
+    string text;
+    if ($value$plusargs("macro_fault=%s", text) && text.len() > 0) begin
+      fault_armed = path_contains($sformatf("%m"), text);
+      void'($value$plusargs("macro_fault_from_ns=%f", fault_from_ns));
+      void'($value$plusargs("macro_fault_until_ns=%f", fault_until_ns));
+    end
+  end
+
+  function automatic logic fault_now();
+    return fault_armed && $realtime >= fault_from_ns && $realtime < fault_until_ns;
+  endfunction
+
   // A write returns the old word on rd_out (read before write).
   always_ff @(posedge clk) begin
     if (ce_in) begin
-      rd_out <= memory[addr_in];
+      rd_out <= memory[addr_in] ^ 64'(fault_now());
       if (we_in) begin
         memory[addr_in] <= wd_in;
       end
--- a/tb/macros/fakeregfile_128x64.sv
+++ b/tb/macros/fakeregfile_128x64.sv
@@ -16,10 +16,42 @@
 
   logic [63:0] memory [0:127];
 
+  // --------------------------------------------------------------------------
+  // Fault hook
+  // --------------------------------------------------------------------------
+
+  // +macro_fault=TEXT inverts bit 0 of every word read by each instance whose
+  // path contains TEXT, from +macro_fault_from_ns until +macro_fault_until_ns.
+  // Without the plusarg the model is unchanged.
+  logic fault_armed    = 1'b0;
+  real  fault_from_ns  = 0.0;
+  real  fault_until_ns = 1.0e15;
+
+  function automatic logic path_contains(input string path, input string text);
+    for (int start = 0; start + text.len() <= path.len(); start++) begin
+      if (path.substr(start, start + text.len() - 1) == text)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  initial begin
+    string text;
+    if ($value$plusargs("macro_fault=%s", text) && text.len() > 0) begin
+      fault_armed = path_contains($sformatf("%m"), text);
+      void'($value$plusargs("macro_fault_from_ns=%f", fault_from_ns));
+      void'($value$plusargs("macro_fault_until_ns=%f", fault_until_ns));
+    end
+  end
+
+  function automatic logic fault_now();
+    return fault_armed && $realtime >= fault_from_ns && $realtime < fault_until_ns;
+  endfunction
+
   // Read port
   always_ff @(posedge rclk) begin
     if (ren_in) begin
-      rdata_out <= memory[raddr_in];
+      rdata_out <= memory[raddr_in] ^ 64'(fault_now());
     end
   end
 
--- a/tb/macros/fakeregfile_64x64.sv
+++ b/tb/macros/fakeregfile_64x64.sv
@@ -16,10 +16,42 @@
 
   logic [63:0] memory [0:63];
 
+  // --------------------------------------------------------------------------
+  // Fault hook
+  // --------------------------------------------------------------------------
+
+  // +macro_fault=TEXT inverts bit 0 of every word read by each instance whose
+  // path contains TEXT, from +macro_fault_from_ns until +macro_fault_until_ns.
+  // Without the plusarg the model is unchanged.
+  logic fault_armed    = 1'b0;
+  real  fault_from_ns  = 0.0;
+  real  fault_until_ns = 1.0e15;
+
+  function automatic logic path_contains(input string path, input string text);
+    for (int start = 0; start + text.len() <= path.len(); start++) begin
+      if (path.substr(start, start + text.len() - 1) == text)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  initial begin
+    string text;
+    if ($value$plusargs("macro_fault=%s", text) && text.len() > 0) begin
+      fault_armed = path_contains($sformatf("%m"), text);
+      void'($value$plusargs("macro_fault_from_ns=%f", fault_from_ns));
+      void'($value$plusargs("macro_fault_until_ns=%f", fault_until_ns));
+    end
+  end
+
+  function automatic logic fault_now();
+    return fault_armed && $realtime >= fault_from_ns && $realtime < fault_until_ns;
+  endfunction
+
   // Read port
   always_ff @(posedge rclk) begin
     if (ren_in) begin
-      rdata_out <= memory[raddr_in];
+      rdata_out <= memory[raddr_in] ^ 64'(fault_now());
     end
   end
 
