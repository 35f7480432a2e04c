--- a/tb/lfnst_lane_tb.sv
+++ b/tb/lfnst_lane_tb.sv
@@ -27,8 +27,8 @@
   localparam logic [15:0] ADDRESS_RESULT = 16'h0010;
   localparam logic [15:0] ADDRESS_WINDOW = 16'h8000;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4C46_0002;
-  localparam logic [31:0] IDCODE_VALUE = 32'h24C4_6001;
+  localparam logic [31:0] ID_VALUE     = 32'h4C46_0003;
+  localparam logic [31:0] IDCODE_VALUE = 32'h34C4_6001;
 
   localparam logic [3:0] IDCODE       = 4'b0001;
   localparam logic [3:0] MBIST_START  = 4'b1000;
@@ -2079,12 +2079,13 @@
                done_at, ahb.poll_count, new_from, latest);
   endtask
 
-  // One whole March since falls_before, seen at lmap_ready
-  task automatic check_one_march(input int falls_before, input string what);
+  // Marches since falls_before, seen at lmap_ready, the last one whole
+  task automatic check_marches(input int falls_before, input int marches, input string what);
     wait_cycles(4);
-    if (lmap_falls != falls_before + 1)
-      fail($sformatf("%s: lmap_ready fell %0d times, expected once", what,
-                     lmap_falls - falls_before));
+    if (lmap_falls != falls_before + marches)
+      fail($sformatf("%s: lmap_ready fell %0d times, expected %s", what,
+                     lmap_falls - falls_before,
+                     marches == 1 ? "once" : $sformatf("%0d times", marches)));
     else if (lmap_rise_cycle < lmap_fall_cycle)
       fail($sformatf("%s: lmap_ready still 0 after done", what));
     else if (march_length == 0) begin
@@ -2095,6 +2096,11 @@
                      lmap_rise_cycle - lmap_fall_cycle, march_length));
   endtask
 
+  // One whole March since falls_before
+  task automatic check_one_march(input int falls_before, input string what);
+    check_marches(falls_before, 1, what);
+  endtask
+
   // No test starts for a while, and MBIST_RESULT holds its value
   task automatic check_quiet(input logic [31:0] expected, input string what);
     int falls_before;
@@ -2258,7 +2264,7 @@
     int      waited;
 
     // TAP start in a test started over AHB. STATUS directly behind the
-    // write still shows the previous done, which is not masked.
+    // write reads done 0, although the previous test is done.
     tap.load_ir(IDCODE);
     write_okay(ADDRESS_CTRL, 32'h0, "TAP start in a test");
     falls_before = lmap_falls;
@@ -2270,8 +2276,8 @@
         tap.load_ir(MBIST_START);
       end
     join
-    if (ahb.poll_data[0][STATUS_BIST_DONE] !== 1'b1)
-      fail($sformatf("STATUS %08h directly behind the write of CTRL.MBIST, expected done",
+    if (ahb.poll_data[0][STATUS_BIST_DONE] !== 1'b0)
+      fail($sformatf("STATUS %08h directly behind the write of CTRL.MBIST, expected done 0",
                      ahb.poll_data[0]));
     check_result_poll("TAP start in a test", 1, 10'h0, 0.0, ALL_PASS,
                       ahb.write_end + core_cycles_ns(BIST_CYCLES),
@@ -2493,6 +2499,637 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Clock edges
+  // --------------------------------------------------------------------------
+
+  // The bench's clocks repeat the same delays in every cycle, so the rising
+  // edges of each lie on a grid of whole picoseconds, found from its first
+  // two edges. Core edges are counted from 0.
+  localparam int EDGE_MARGIN_PS = 20;
+
+  longint core_first_ps  = -1;
+  longint core_period_ps = 0;
+  longint hclk_first_ps  = -1;
+  longint hclk_period_ps = 0;
+
+  function automatic longint to_ps(input realtime moment);
+    return longint'($floor(moment * 1000.0 + 0.5));
+  endfunction
+
+  function automatic realtime to_ns(input longint moment_ps);
+    return moment_ps / 1000.0;
+  endfunction
+
+  always @(posedge clk_core) begin
+    if (core_first_ps < 0)
+      core_first_ps = to_ps($realtime);
+    else if (core_period_ps == 0)
+      core_period_ps = to_ps($realtime) - core_first_ps;
+  end
+
+  always @(posedge hclk) begin
+    if (hclk_first_ps < 0)
+      hclk_first_ps = to_ps($realtime);
+    else if (hclk_period_ps == 0)
+      hclk_period_ps = to_ps($realtime) - hclk_first_ps;
+  end
+
+  function automatic longint core_edge_ps(input longint index);
+    return core_first_ps + index * core_period_ps;
+  endfunction
+
+  // First rising edge of clk_core later than moment_ps
+  function automatic longint core_edge_after(input longint moment_ps);
+    if (moment_ps < core_first_ps)
+      return 0;
+    return (moment_ps - core_first_ps) / core_period_ps + 1;
+  endfunction
+
+  function automatic longint core_edge_distance(input longint moment_ps);
+    longint phase;
+    phase = (moment_ps - core_first_ps) % core_period_ps;
+    if (phase < 0)
+      phase += core_period_ps;
+    return phase < core_period_ps - phase ? phase : core_period_ps - phase;
+  endfunction
+
+  // Last rising edge of hclk at or before moment_ps
+  function automatic longint hclk_edge_before(input longint moment_ps);
+    return hclk_first_ps + (moment_ps - hclk_first_ps) / hclk_period_ps * hclk_period_ps;
+  endfunction
+
+  // BIST_CYCLES counts the edge that first samples the request as cycle 1,
+  // as edges are counted for the resets, so done is set on edge
+  // start + BIST_CYCLES - 1. A read whose address phase starts RESULT_LAG
+  // hclk cycles after that returns it, so it ends two cycles later at most.
+  function automatic longint done_edge(input longint start);
+    return start + BIST_CYCLES - 1;
+  endfunction
+
+  function automatic realtime done_time(input longint start);
+    return to_ns(core_edge_ps(done_edge(start)));
+  endfunction
+
+  function automatic realtime read_latest(input longint set_edge);
+    longint address_start;
+    address_start = hclk_edge_before(core_edge_ps(set_edge) + RESULT_LAG * hclk_period_ps +
+                                     hclk_period_ps - 1);
+    return to_ns(address_start + 2 * hclk_period_ps);
+  endfunction
+
+  function automatic realtime done_latest(input longint start);
+    return read_latest(done_edge(start));
+  endfunction
+
+  // First core edge that samples CTRL.MBIST set by a write whose data phase
+  // ends at write_end. Within the margin of an edge either one may be it.
+  task automatic write_start(input realtime write_end, output longint early, output longint late);
+    early = core_edge_after(to_ps(write_end) - EDGE_MARGIN_PS);
+    late  = core_edge_after(to_ps(write_end) + EDGE_MARGIN_PS);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Done through STATUS and MBIST_RESULT
+  // --------------------------------------------------------------------------
+
+  logic stale_read = 1'b0;
+
+  // Reads of a poll from first on, of STATUS, MBIST_RESULT or both in turn,
+  // taken as one done in time order. Done reads 0 in the first read, then 1
+  // with the expected pass bits, first after new_from and, when latest is
+  // above 0, by latest, and stays 1. Running must be read at 1 before that.
+  // With stale set, done may read 1 with stale_pass before new_from and fall
+  // again: the result of a first test, seen while a second one starts. With
+  // steady set, running stays 1 from the read that first shows it until
+  // done. Without need_done the reads may end before done.
+  task automatic check_done_reads(input  string      what,
+                                  input  int         first,
+                                  input  logic       stale,
+                                  input  logic [9:0] stale_pass,
+                                  input  logic [9:0] expected,
+                                  input  realtime    new_from,
+                                  input  realtime    latest,
+                                  input  logic       need_done,
+                                  input  logic       steady,
+                                  output realtime    done_at,
+                                  output logic       last_running);
+    logic [31:0] data;
+    realtime     ended;
+    string       name;
+    logic        done;
+    logic        running;
+    logic        running_seen;
+    logic        pass_read;
+    int          phase;
+    int          errors_before;
+
+    // Phases: 0 clear, 1 the first test's result, 2 clear again, 3 done
+    phase         = 0;
+    stale_read    = 1'b0;
+    running_seen  = 1'b0;
+    done_at       = -1.0;
+    last_running  = 1'bx;
+    errors_before = error_count;
+    for (int index = first; index < ahb.poll_count && error_count < errors_before + 3; index++) begin
+      data  = ahb.poll_data[index];
+      ended = ahb.poll_end[index];
+
+      // One register or the other
+      pass_read = ahb.poll_address[index] == ADDRESS_RESULT;
+      if (pass_read) begin
+        name    = "MBIST_RESULT";
+        done    = data[RESULT_DONE];
+        running = data[RESULT_RUNNING];
+        if (data[31:12] !== 20'h0)
+          fail($sformatf("%s: MBIST_RESULT %08h at %0.1f ns sets unused bits", what, data, ended));
+        if (done !== 1'b1 && data[9:0] !== 10'h0)
+          fail($sformatf("%s: MBIST_RESULT %08h at %0.1f ns shows pass bits without done", what,
+                         data, ended));
+      end else begin
+        name    = "STATUS";
+        done    = data[STATUS_BIST_DONE];
+        running = data[STATUS_BIST_RUNNING];
+        if (data[31:4] !== 28'h0 || data[STATUS_GRANT] !== 1'b0)
+          fail($sformatf("%s: STATUS %08h at %0.1f ns sets GRANT or unused bits", what, data,
+                         ended));
+      end
+      last_running = running;
+      if (done === 1'b1 && running === 1'b1)
+        fail($sformatf("%s: %s %08h at %0.1f ns shows done and running", what, name, data, ended));
+
+      // Done 0
+      if (done !== 1'b1) begin
+        if (phase == 3) begin
+          fail($sformatf("%s: done fell again at %0.1f ns (%s %08h)", what, ended, name, data));
+        end else begin
+          if (phase == 1) begin
+            phase        = 2;
+            running_seen = 1'b0;
+          end
+          if (steady && running_seen && running !== 1'b1)
+            fail($sformatf("%s: running cleared at %0.1f ns before done (%s %08h)", what, ended,
+                           name, data));
+          running_seen = running_seen || running === 1'b1;
+        end
+
+      // Done 1
+      end else if (index == first) begin
+        fail($sformatf("%s: %s %08h at %0.1f ns, the first read, shows done", what, name, data,
+                       ended));
+      end else if ((phase == 0 && stale && ended <= new_from) || phase == 1) begin
+        phase      = 1;
+        stale_read = 1'b1;
+        if (ended > new_from)
+          fail($sformatf("%s: done still 1 from the first test at %0.1f ns, when a second test should have ended (%s %08h)",
+                         what, ended, name, data));
+        if (pass_read && data[9:0] !== stale_pass)
+          fail($sformatf("%s: MBIST_RESULT %08h at %0.1f ns, expected the first test's pass bits %03h",
+                         what, data, ended, stale_pass));
+      end else begin
+        if (phase != 3) begin
+          phase   = 3;
+          done_at = ended;
+          if (!running_seen)
+            fail($sformatf("%s: done read at %0.1f ns before running was read at 1 (%s %08h)",
+                           what, ended, name, data));
+          if (ended <= new_from)
+            fail($sformatf("%s: done read at %0.1f ns, before the test could end at %0.1f ns (%s %08h)",
+                           what, ended, new_from, name, data));
+          if (latest > 0.0 && ended > latest)
+            fail($sformatf("%s: done read first at %0.1f ns, expected by %0.1f ns", what, ended,
+                           latest));
+        end
+        if (pass_read && data[9:0] !== expected)
+          fail($sformatf("%s: MBIST_RESULT %08h at %0.1f ns, done with pass bits other than %03h",
+                         what, data, ended, expected));
+      end
+    end
+
+    if (phase != 3 && need_done)
+      fail($sformatf("%s: done never read in %0d reads", what, ahb.poll_count - first));
+    else if (phase != 3 && latest > 0.0 && ahb.poll_count > first &&
+             ahb.poll_end[ahb.poll_count - 1] > latest)
+      fail($sformatf("%s: done not read by %0.1f ns", what, latest));
+    if (trace)
+      $display("bench: %s: done read at %0.1f ns, bounds %0.1f to %0.1f ns", what, done_at,
+               new_from, latest);
+  endtask
+
+  // CTRL.MBIST from 0 to 1 and STATUS read in every cycle until done, from
+  // directly behind the write or from the cycle after its data phase. The
+  // pass bits are then read from MBIST_RESULT.
+  task automatic status_bist(input logic [9:0] expected, input logic behind, input string what);
+    realtime done_at;
+    realtime write_end;
+    longint  early;
+    longint  late;
+    logic    running;
+    int      falls_before;
+
+    write_okay(ADDRESS_CTRL, 32'h0, what);
+    falls_before = lmap_falls;
+    if (behind) begin
+      ahb.poll(1'b1, ADDRESS_CTRL, CTRL_MBIST, ADDRESS_STATUS, ADDRESS_STATUS, POLL_LIMIT,
+               STATUS_BIST_DONE, 8);
+      write_end = ahb.write_end;
+    end else begin
+      write_okay(ADDRESS_CTRL, CTRL_MBIST, what);
+      write_end = ahb.last_rise + HCLK_PERIOD_NS;
+      ahb.poll(1'b0, 16'h0, 32'h0, ADDRESS_STATUS, ADDRESS_STATUS, POLL_LIMIT, STATUS_BIST_DONE,
+               8);
+      if (ahb.poll_end[0] < write_end + 1.99 * HCLK_PERIOD_NS ||
+          ahb.poll_end[0] > write_end + 2.01 * HCLK_PERIOD_NS)
+        fail($sformatf("%s: first read ended at %0.1f ns, not in the cycle after the write",
+                       what, ahb.poll_end[0]));
+    end
+    write_start(write_end, early, late);
+    check_done_reads(what, 0, 1'b0, 10'h0, expected, done_time(early), done_latest(late), 1'b1,
+                     1'b1, done_at, running);
+    read_expect(ADDRESS_RESULT, {20'h0, 2'b01, expected}, what);
+    check_one_march(falls_before, what);
+  endtask
+
+  // STATUS and MBIST_RESULT in turn in every cycle, from before the write
+  // that raises CTRL.MBIST until after done. Before the write both show the
+  // previous test's result.
+  task automatic alternate_bist(input logic [9:0] old_pass, input logic [9:0] expected,
+                                input string what);
+    realtime done_at;
+    longint  early;
+    longint  late;
+    logic    running;
+    logic    previous;
+    int      falls_before;
+
+    write_okay(ADDRESS_CTRL, 32'h0, what);
+    falls_before = lmap_falls;
+    ahb.poll(1'b0, 16'h0, 32'h0, ADDRESS_STATUS, ADDRESS_RESULT, 16, 31, 0, 1'b1);
+    for (int index = 0; index < ahb.poll_count; index++) begin
+      if (ahb.poll_address[index] == ADDRESS_STATUS)
+        previous = ahb.poll_data[index][STATUS_BIST_DONE] === 1'b1 &&
+                   ahb.poll_data[index][31:4] === 28'h0;
+      else
+        previous = ahb.poll_data[index] === {20'h0, 2'b01, old_pass};
+      if (!previous)
+        fail($sformatf("%s: read %0d of 0x%04h before the write gave %08h, expected the previous result (pass bits %03h)",
+                       what, index, ahb.poll_address[index], ahb.poll_data[index], old_pass));
+    end
+
+    ahb.poll(1'b1, ADDRESS_CTRL, CTRL_MBIST, ADDRESS_STATUS, ADDRESS_RESULT, POLL_LIMIT,
+             RESULT_DONE, 8, 1'b1);
+    write_start(ahb.write_end, early, late);
+    check_done_reads(what, 0, 1'b0, 10'h0, expected, done_time(early), done_latest(late), 1'b1,
+                     1'b1, done_at, running);
+    check_one_march(falls_before, what);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Resets in the wait for done
+  // --------------------------------------------------------------------------
+
+  localparam int CORE_RESET_EDGES = 40;
+
+  // rst_core_n with CTRL.MBIST standing stops the test, STATUS reads 0 in
+  // the reset, and a whole test follows. The poll reads in the first cycle
+  // after the reset too.
+  task automatic core_reset_in_wait();
+    string   what;
+    realtime assert_time;
+    realtime held_from;
+    realtime address_start;
+    realtime done_at;
+    logic    running;
+    int      falls_before;
+    int      after;
+
+    what = "rst_core_n in the wait for done";
+    write_okay(ADDRESS_CTRL, 32'h0, what);
+    fork
+      ahb.poll(1'b1, ADDRESS_CTRL, CTRL_MBIST, ADDRESS_STATUS, ADDRESS_STATUS, POLL_LIMIT,
+               STATUS_BIST_DONE, 8);
+      begin
+        wait_cycles(BIST_CYCLES / 2);
+        assert_time = $realtime;
+        pulse_core_reset(CORE_RESET_EDGES);
+        falls_before = lmap_falls;
+      end
+    join
+    check_done_reads(what, 0, 1'b0, 10'h0, ALL_PASS, reset_rise_time + core_cycles_ns(BIST_CYCLES),
+                     0.0, 1'b1, 1'b0, done_at, running);
+
+    // The core is cleared from edge 3 of the reset, and STATUS follows it
+    // RESULT_LAG hclk cycles later at most
+    held_from = to_ns(core_edge_ps(core_edge_after(to_ps(assert_time)) + RESET_EDGES - 1)) +
+                RESULT_LAG * HCLK_PERIOD_NS;
+    after     = -1;
+    for (int index = 0; index < ahb.poll_count; index++) begin
+      address_start = ahb.poll_end[index] - 2.0 * HCLK_PERIOD_NS;
+      if (address_start >= held_from && ahb.poll_end[index] <= reset_rise_time &&
+          ahb.poll_data[index] !== 32'h0)
+        fail($sformatf("%s: STATUS %08h at %0.1f ns with the core in reset, expected 0", what,
+                       ahb.poll_data[index], ahb.poll_end[index]));
+      if (after < 0 && address_start >= reset_rise_time)
+        after = index;
+    end
+    if (after < 0 || ahb.poll_end[after] - 2.0 * HCLK_PERIOD_NS >= reset_rise_time + HCLK_PERIOD_NS)
+      fail($sformatf("%s: no read in the first cycle after rst_core_n rose", what));
+    else if ((ahb.poll_data[after] & 32'hFFFF_FFFB) !== 32'h0)
+      fail($sformatf("%s: STATUS %08h in the first cycle after rst_core_n, expected 0 but for running",
+                     what, ahb.poll_data[after]));
+    read_expect(ADDRESS_RESULT, {20'h0, 2'b01, ALL_PASS}, what);
+    check_one_march(falls_before, what);
+  endtask
+
+  // hresetn leaves the test running and clears CTRL, so nothing follows it.
+  // STATUS is read from the first cycle after the reset.
+  task automatic fabric_reset_in_wait();
+    string   what;
+    realtime reset_end;
+    realtime done_at;
+    longint  early;
+    longint  late;
+    logic    running;
+    int      falls_before;
+
+    what = "hresetn in the wait for done";
+    write_okay(ADDRESS_CTRL, 32'h0, what);
+    falls_before = lmap_falls;
+    ahb.poll(1'b1, ADDRESS_CTRL, CTRL_MBIST, ADDRESS_STATUS, ADDRESS_STATUS, BIST_CYCLES / 6,
+             STATUS_BIST_DONE, 8);
+    write_start(ahb.write_end, early, late);
+    check_done_reads({what, ", reads before it"}, 0, 1'b0, 10'h0, ALL_PASS, done_time(early),
+                     done_latest(late), 1'b0, 1'b1, done_at, running);
+
+    ahb.bus_reset(3);
+    reset_end = $realtime;
+    ahb.poll(1'b0, 16'h0, 32'h0, ADDRESS_STATUS, ADDRESS_STATUS, POLL_LIMIT, STATUS_BIST_DONE, 8);
+    if (ahb.poll_end[0] > reset_end + 2.51 * HCLK_PERIOD_NS)
+      fail($sformatf("%s: first read ended at %0.1f ns, not in the first cycle after the reset",
+                     what, ahb.poll_end[0]));
+    check_done_reads(what, 0, 1'b0, 10'h0, ALL_PASS, done_time(early), done_latest(late), 1'b1,
+                     1'b0, done_at, running);
+    read_expect(ADDRESS_CTRL, 32'h0, what);
+    read_expect(ADDRESS_ID, ID_VALUE, what);
+    read_expect(ADDRESS_RESULT, {20'h0, 2'b01, ALL_PASS}, what);
+    check_one_march(falls_before, what);
+    check_quiet({20'h0, 2'b01, ALL_PASS}, what);
+  endtask
+
+  // trst_n leaves the test alone, and IDCODE is read from the first rising
+  // edge of tck after the reset
+  task automatic tap_reset_in_wait();
+    string   what;
+    realtime done_at;
+    longint  early;
+    longint  late;
+    logic    running;
+    int      falls_before;
+
+    what = "trst_n in the wait for done";
+    write_okay(ADDRESS_CTRL, 32'h0, what);
+    falls_before = lmap_falls;
+    fork
+      ahb.poll(1'b1, ADDRESS_CTRL, CTRL_MBIST, ADDRESS_STATUS, ADDRESS_STATUS, POLL_LIMIT,
+               STATUS_BIST_DONE, 8);
+      begin
+        wait_cycles(BIST_CYCLES / 3);
+        tap.reset_port(2, 1'b1);
+        check_idcode("first scan after trst_n in the wait for done");
+      end
+    join
+    write_start(ahb.write_end, early, late);
+    check_done_reads(what, 0, 1'b0, 10'h0, ALL_PASS, done_time(early), done_latest(late), 1'b1,
+                     1'b1, done_at, running);
+    read_expect(ADDRESS_RESULT, {20'h0, 2'b01, ALL_PASS}, what);
+    check_one_march(falls_before, what);
+    check_tap_status({2'b01, ALL_PASS}, what);
+    check_quiet({20'h0, 2'b01, ALL_PASS}, what);
+  endtask
+
+  task automatic run_bist_status();
+    logic [9:0] faulty;
+
+    read_fault();
+    faulty        = ALL_PASS & ~fault_bits;
+    march_rule_on = 1'b1;
+
+    // First test of the session, then the reload that firmware makes
+    status_bist(ALL_PASS, 1'b0, "first test through STATUS");
+    coef_block        = 1'b1;
+    coef_block_reason = "kernel-valid cleared by memory BIST";
+    write_okay(ADDRESS_CTRL, 32'h0, "first test through STATUS");
+    load_kernels("reload after the first test");
+
+    // Second test with a macro fault
+    wait_until(fault_from_ns, "macro fault");
+    $display("bench: macro fault in %s, pass bits %03h expected", fault_text, faulty);
+    status_bist(faulty, 1'b0, "second test through STATUS");
+    coef_block = 1'b1;
+    check_tap_status({2'b01, faulty}, "second test through STATUS");
+    wait_until(fault_until_ns, "macro repair");
+
+    status_bist(ALL_PASS, 1'b1, "STATUS directly behind the write");
+    alternate_bist(ALL_PASS, ALL_PASS, "STATUS and MBIST_RESULT in turn");
+
+    core_reset_in_wait();
+    fabric_reset_in_wait();
+    tap_reset_in_wait();
+
+    // The lane works again after a reload
+    write_okay(ADDRESS_CTRL, 32'h0, "reload after the resets");
+    load_kernels("reload after the resets");
+    run_set("short_b");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // AHB start across the end of a TAP test
+  // --------------------------------------------------------------------------
+
+  // F is the first core edge that samples CTRL.MBIST at 1, and E the edge
+  // that sets the TAP test's done. Both come from the grids of the bench's
+  // clocks. The TAP's request rises at the falling edge of tck in Update-IR,
+  // the tenth falling edge of a load_ir begun just after a falling edge in
+  // Run-Test/Idle. tck is stretched so that this edge lies half a core cycle
+  // before core edge m, which then samples the request first, so E is
+  // done_edge(m). The write's data phase ends at an hclk edge W, a whole
+  // number of hclk cycles from the last hclk edge at or before E, and F is
+  // the first core edge after W.
+  localparam int TAP_UPDATE_FALLS = 10;
+  localparam int SWEEP_PHASES     = 3;
+  localparam int SWEEP_FIRST      = -3;
+  localparam int SWEEP_LAST       = 7;
+  localparam int PRE_READS        = 8;
+  localparam int OFFSET_LIMIT     = 24;
+
+  logic offset_seen [-OFFSET_LIMIT:OFFSET_LIMIT];
+  int   masked_steps = 0;
+  int   stale_steps  = 0;
+
+  // Sweep phase p takes an E whose hclk grid gives F - E = -2 - p one hclk
+  // cycle before the last hclk edge at or before E, and -p at that edge.
+  // Together the three phases meet every F - E from the lowest of the sweep
+  // to the highest, and an E is taken only where every W of the sweep lies
+  // clear of the core edges.
+  task automatic plan_tap_end(input  int     sweep,
+                              input  int     offset,
+                              input  longint earliest_ps,
+                              output longint tap_ps,
+                              output longint end_edge,
+                              output longint write_ps);
+    longint anchor;
+    longint first;
+    logic   found;
+
+    found = 1'b0;
+    first = core_edge_after(earliest_ps + core_period_ps / 2);
+    for (longint edge_index = first; edge_index < first + 4000 && !found; edge_index++) begin
+      end_edge = done_edge(edge_index);
+      anchor   = hclk_edge_before(core_edge_ps(end_edge));
+      found    = core_edge_after(anchor - hclk_period_ps) - end_edge == -2 - sweep &&
+                 core_edge_after(anchor) - end_edge == -sweep;
+      for (int step = SWEEP_FIRST; step <= SWEEP_LAST; step++) begin
+        if (core_edge_distance(anchor + step * hclk_period_ps) < EDGE_MARGIN_PS)
+          found = 1'b0;
+      end
+      tap_ps   = core_edge_ps(edge_index) - core_period_ps / 2;
+      write_ps = anchor + offset * hclk_period_ps;
+    end
+    if (!found)
+      abort_run($sformatf("TAP end sweep %0d: no TAP start found for the grid", sweep));
+  endtask
+
+  task automatic tap_end_step(input int sweep, input int offset);
+    string   what;
+    longint  tap_ps;
+    longint  end_edge;
+    longint  write_ps;
+    longint  start_edge;
+    longint  earliest_ps;
+    realtime update_edge;
+    realtime done_at;
+    realtime latest;
+    logic    update_seen;
+    logic    second;
+    logic    running;
+    int      difference;
+    int      reads;
+    int      falls_before;
+
+    what = $sformatf("TAP end sweep %0d, write %0d hclk cycles from E", sweep, offset);
+
+    // Both requests low, the TAP in Run-Test/Idle just after a falling edge
+    tap.load_ir(IDCODE);
+    write_okay(ADDRESS_CTRL, 32'h0, what);
+    @(negedge tck);
+    earliest_ps = to_ps($realtime) + TAP_UPDATE_FALLS * to_ps(2.0 * tap.HALF_PERIOD_NS);
+    plan_tap_end(sweep, offset, earliest_ps, tap_ps, end_edge, write_ps);
+    start_edge = core_edge_after(write_ps);
+    difference = int'(start_edge - end_edge);
+    second     = difference >= -1;
+    if (difference >= -OFFSET_LIMIT && difference <= OFFSET_LIMIT)
+      offset_seen[difference] = 1'b1;
+    $display("bench: %s: F - E = %0d, %s", what, difference,
+             second ? "a second test runs" : "the write is ignored");
+
+    // TAP start
+    falls_before = lmap_falls;
+    update_seen  = 1'b0;
+    tap.shift_clock(to_ns(tap_ps - earliest_ps));
+    fork
+      tap.load_ir(MBIST_START);
+      while (!update_seen) begin
+        @(posedge tck);
+        update_edge = $realtime + tap.HALF_PERIOD_NS;
+        #1;
+        update_seen = tap.state.name() == "UPDATE_IR";
+      end
+    join
+    if (to_ps(update_edge) != tap_ps)
+      fail($sformatf("%s: TAP request rose at %0.3f ns, planned %0.3f ns", what, update_edge,
+                     to_ns(tap_ps)));
+
+    // Reads in turn before the write, which must come directly after them
+    if ($realtime >= to_ns(write_ps) - (PRE_READS + 3) * HCLK_PERIOD_NS)
+      abort_run($sformatf("%s: planned write at %0.3f ns is already past", what,
+                          to_ns(write_ps)));
+    #(to_ns(write_ps) - (PRE_READS + 3) * HCLK_PERIOD_NS - $realtime);
+    ahb.poll(1'b0, 16'h0, 32'h0, ADDRESS_STATUS, ADDRESS_RESULT, PRE_READS, 31, 0, 1'b1);
+    check_done_reads({what, ", reads before the write"}, 0, 1'b0, 10'h0, ALL_PASS,
+                     to_ns(core_edge_ps(end_edge)), 0.0, 1'b0, 1'b0, done_at, running);
+
+    // Write and reads in turn until the last test is done and a little after
+    latest = second ? done_latest(start_edge) : read_latest(end_edge);
+    reads  = int'((latest - to_ns(write_ps)) / HCLK_PERIOD_NS) + 12;
+    ahb.poll(1'b1, ADDRESS_CTRL, CTRL_MBIST, ADDRESS_STATUS, ADDRESS_RESULT, reads, 31, 0, 1'b1);
+    if (to_ps(ahb.write_end) != write_ps)
+      fail($sformatf("%s: write ended at %0.3f ns, planned %0.3f ns", what, ahb.write_end,
+                     to_ns(write_ps)));
+
+    // The first test's result may show before the second test only where
+    // the fabric saw running at 1 up to the write
+    if (second) begin
+      if (running !== 1'b1)
+        masked_steps++;
+      check_done_reads(what, 0, running === 1'b1, ALL_PASS, ALL_PASS, done_time(start_edge),
+                       latest, 1'b1, 1'b0, done_at, running);
+      if (stale_read)
+        stale_steps++;
+      if (trace)
+        $display("bench: %s: the first test's result %s", what,
+                 stale_read ? "was read during the second test" : "was not read after the write");
+    end else
+      check_done_reads(what, 0, 1'b0, 10'h0, ALL_PASS, to_ns(core_edge_ps(end_edge)), latest,
+                       1'b1, 1'b1, done_at, running);
+    check_marches(falls_before, second ? 2 : 1, what);
+    check_quiet({20'h0, 2'b01, ALL_PASS}, what);
+  endtask
+
+  task automatic run_bist_tap_end();
+    string missing;
+    int    lowest;
+    int    highest;
+
+    foreach (offset_seen[difference])
+      offset_seen[difference] = 1'b0;
+    march_rule_on = 1'b1;
+    test_mode     = 1'b1;
+    wait_cycles(20);
+    for (int sweep = 0; sweep < SWEEP_PHASES; sweep++) begin
+      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+        tap_end_step(sweep, offset);
+        coef_block        = 1'b1;
+        coef_block_reason = "kernel-valid cleared by memory BIST";
+      end
+    end
+
+    // Every F - E from the lowest to the highest, both sides of the edge
+    lowest  = OFFSET_LIMIT + 1;
+    highest = -OFFSET_LIMIT - 1;
+    foreach (offset_seen[difference]) begin
+      if (offset_seen[difference] && difference < lowest)
+        lowest = difference;
+      if (offset_seen[difference] && difference > highest)
+        highest = difference;
+    end
+    missing = "";
+    for (int difference = lowest; difference <= highest; difference++) begin
+      if (!offset_seen[difference])
+        missing = {missing, $sformatf(" %0d", difference)};
+    end
+    $display("bench: TAP end sweep met F - E from %0d to %0d", lowest, highest);
+    if (missing != "" || lowest > -3 || highest < 0)
+      fail($sformatf("TAP end sweep: F - E from %0d to %0d, never met:%s", lowest, highest,
+                     missing));
+    $display("bench: TAP end sweep: %0d second tests with done masked from running at 0, %0d with the first result read",
+             masked_steps, stale_steps);
+    if (masked_steps == 0 || stale_steps == 0)
+      fail("TAP end sweep: a write after the fabric saw running at 0, or one that reads the first result, never met");
+    tap.load_ir(IDCODE);
+    write_okay(ADDRESS_CTRL, 32'h0, "end of the TAP end sweep");
+    test_mode = 1'b0;
+  endtask
+
+  // --------------------------------------------------------------------------
   // Main sequence
   // --------------------------------------------------------------------------
 
@@ -2522,7 +3159,9 @@
       "tap":          watchdog_us = 200;
       "scan_hold":    watchdog_us = 200;
       "bist_fabric":  watchdog_us = 400;
-      "bist_resets":  watchdog_us = 300;
+      "bist_resets":  watchdog_us = 700;
+      "bist_status":  watchdog_us = 300;
+      "bist_tap_end": watchdog_us = 300;
       default:        abort_run($sformatf("unknown test %s", test_name));
     endcase
     void'($value$plusargs("watchdog_us=%d", watchdog_us));
@@ -2542,7 +3181,15 @@
       "bist":         run_bist();
       "scan_hold":    run_scan_hold();
       "bist_fabric":  run_bist_fabric();
-      "bist_resets":  run_bist_resets();
+      // The bench may have twelve runs at most, so the STATUS cases of
+      // release 1.2 and the sweep across a TAP test's end share this one
+      "bist_resets": begin
+        run_bist_status();
+        run_bist_resets();
+        run_bist_tap_end();
+      end
+      "bist_status":  run_bist_status();
+      "bist_tap_end": run_bist_tap_end();
       default:        run_tap();
     endcase
     finish_run();
--- a/tb/lfnst_tb_ahb.sv
+++ b/tb/lfnst_tb_ahb.sv
@@ -195,9 +195,10 @@
 
   localparam int POLL_DEPTH = 4096;
 
-  logic [31:0] poll_data  [POLL_DEPTH];
-  realtime     poll_end   [POLL_DEPTH];
-  int          poll_count = 0;
+  logic [31:0] poll_data    [POLL_DEPTH];
+  logic [15:0] poll_address [POLL_DEPTH];
+  realtime     poll_end     [POLL_DEPTH];
+  int          poll_count   = 0;
   realtime     write_end  = 0.0;
   logic        write_sent = 1'b0;
   realtime     last_rise  = 0.0;
@@ -205,12 +206,22 @@
   always @(posedge hclk)
     last_rise = $realtime;
 
+  function automatic logic [15:0] poll_target(input int          index,
+                                              input logic [15:0] first_address,
+                                              input logic [15:0] address,
+                                              input logic        alternate);
+    if (alternate)
+      return index % 2 == 0 ? first_address : address;
+    return index == 0 ? first_address : address;
+  endfunction
+
   // An optional write, then reads in every cycle: each address phase lies in
   // the data phase before it. The first read goes to first_address, the rest
-  // to address. The reads stop at max_reads, or when bit stop_bit of a read
-  // from address rises: extra_reads after the read that follows, since that
-  // one has already started. poll_end holds the rising edge that ends each
-  // data phase, write_end that of the write.
+  // to address, or with alternate set the reads go to the two in turn. The
+  // reads stop at max_reads, or when bit stop_bit of a read from address
+  // rises: extra_reads after the read that follows, since that one has
+  // already started. poll_end holds the rising edge that ends each data
+  // phase, write_end that of the write.
   task automatic poll(input logic        lead_write,
                       input logic [15:0] write_address,
                       input logic [31:0] write_data,
@@ -218,7 +229,8 @@
                       input logic [15:0] address,
                       input int          max_reads,
                       input int          stop_bit,
-                      input int          extra_reads);
+                      input int          extra_reads,
+                      input logic        alternate = 1'b0);
     int   last;
     int   waits;
     logic clear_seen;
@@ -260,18 +272,19 @@
       data_phase = 1'b1;
       hwdata     = 32'h0;
       if (index < last) begin
-        haddr = address;
+        haddr = poll_target(index + 1, first_address, address, alternate);
       end else begin
         hsel   = 1'b0;
         htrans = IDLE;
       end
-      wait_ready(index == 0 ? first_address : address, waits);
+      poll_address[index] = poll_target(index, first_address, address, alternate);
+      wait_ready(poll_address[index], waits);
       poll_data[index] = hrdata;
       poll_count       = index + 1;
       if (hresp !== 1'b0 || $isunknown(hrdata))
-        fail($sformatf("read %0d of a poll of 0x%04h: response %b, data %08h", index, address,
-                       hresp, hrdata));
-      if (index > 0 || first_address == address) begin
+        fail($sformatf("read %0d of a poll of 0x%04h: response %b, data %08h", index,
+                       poll_address[index], hresp, hrdata));
+      if (poll_address[index] == address) begin
         if (hrdata[stop_bit] !== 1'b1)
           clear_seen = 1'b1;
         else if (clear_seen && last > index + extra_reads + 1)
--- a/tb/lfnst_tb_tap.sv
+++ b/tb/lfnst_tb_tap.sv
@@ -194,12 +194,19 @@
     repeat (cycles) walk(1'b0);
   endtask
 
-  task automatic reset_port(input int cycles);
+  // With leave set, tms is 0 as trst_n rises, so that the first rising edge
+  // after the reset takes the controller on to Run-Test/Idle
+  task automatic reset_port(input int cycles, input logic leave = 1'b0);
     @(negedge tck);
     drive_reset(1'b0);
     tms = 1'b1;
     repeat (cycles) @(negedge tck);
     drive_reset(1'b1);
+    if (leave) begin
+      tms = 1'b0;
+      @(posedge tck);
+      #1;
+    end
   endtask
 
   // A trst_n pulse while tck is stopped high. No rising edge sees it, so
