// ============================================================================
// lfnst_lane_tb.sv : self-checking testbench of the decision lane
// ============================================================================

`timescale 1ns/1ps

module lfnst_lane_tb;

  // --------------------------------------------------------------------------
  // Sizes and constants
  // --------------------------------------------------------------------------

  localparam int COEF_DEPTH   = 16384;
  localparam int LMAP_DEPTH   = 16384;
  localparam int RESULT_DEPTH = 16384;
  localparam int PAIR_DEPTH   = 1024;
  localparam int CTU_DEPTH    = 64;
  localparam int KERNEL_WORDS = 1024;
  localparam int MAP_WORDS    = 256;
  localparam int PAIR_BEATS   = 34;


  localparam logic [15:0] ADDRESS_ID     = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL   = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_KCMD   = 16'h000C;
  localparam logic [15:0] ADDRESS_WINDOW = 16'h8000;

  localparam logic [31:0] ID_VALUE     = 32'h4C46_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h14C4_6001;

  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] MBIST_START  = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] BYPASS       = 4'b1111;

  localparam int STATUS_GRANT        = 0;
  localparam int STATUS_KERNEL_VALID = 1;
  localparam int STATUS_BIST_RUNNING = 2;
  localparam int STATUS_BIST_DONE    = 3;

  localparam int LATENCY_LIMIT  = 232;
  localparam int INTERVAL_LIMIT = 200;
  localparam int SETTLE_PAIRS   = 8;

  // The bench drives core inputs at the falling edge, samples outputs
  // sample_ns later and lets the sequence act ACT_NS after that. A run with cell
  // delays moves the sample towards the next rising edge (+sample_ns), since
  // the outputs then settle up to the block's share of the period after the
  // registers' clock.
  localparam real ACT_NS    = 0.1;
  real            sample_ns = 0.1;

  localparam logic [63:0] EMPTY_BEAT = 64'hDEAD_BEEF_0BAD_F00D;

  // Stream timing of the interface document, in clk_core cycles and edges
  localparam int RESET_EDGES      = 3;
  localparam int MARKER_TO_READY  = 3;
  localparam int READY_TO_HEADER  = 19;
  localparam int HEADER_IDLE      = 3;
  localparam int PAIRS_IN_FRONT   = 3;
  localparam int EDGE_COUNT_LIMIT = 1000;

  // Core reset sweep step, finer than an hclk cycle
  localparam real SWEEP_STEP_NS = 0.4;

  // The ten macros run the March side by side, one operation a cycle, so w0
  // takes 256 core cycles and the macros of 64 words pass it in the first
  // 64. scan_en is held from MBIST_START for SCAN_HOLD_CYCLES, well inside
  // that window.
  localparam int SCAN_HOLD_CYCLES = 150;
  localparam int LOST_WORDS       = 64;

  // --------------------------------------------------------------------------
  // Ports of the lane
  // --------------------------------------------------------------------------

  logic        clk_core   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        coef_valid = 1'b0;
  logic        coef_ready;
  logic [63:0] coef_data  = '0;
  logic        lmap_valid = 1'b0;
  logic        lmap_ready;
  logic [31:0] lmap_data  = '0;
  logic        res_valid;
  logic        res_ready  = 1'b0;
  logic [63:0] res_data;
  logic        hclk       = 1'b0;
  logic        hresetn;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_en;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [15:0] scan_in    = '0;
  logic [15:0] scan_out;

  assign hready = hreadyout;

  lfnst_lane dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_data  (coef_data),
    .lmap_valid (lmap_valid),
    .lmap_ready (lmap_ready),
    .lmap_data  (lmap_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  lfnst_tb_ahb ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (hsel),
    .haddr   (haddr),
    .htrans  (htrans),
    .hwrite  (hwrite),
    .hsize   (hsize),
    .hwdata  (hwdata),
    .hready  (hready),
    .hresp   (hresp),
    .hrdata  (hrdata)
  );

  lfnst_tb_tap tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .tdo_en (tdo_en)
  );

  // --------------------------------------------------------------------------
  // Run settings and verdict
  // --------------------------------------------------------------------------

  string       test_name    = "workload";
  string       vector_dir   = "tests/cases/vectors";
  int          seed         = 1;
  logic        trace        = 1'b0;
  int          watchdog_us  = 0;
  real         period_ns    = 0.909;
  int          error_count  = 0;
  int unsigned random_state = 32'h2545_F491;

  function automatic int total_errors();
    return error_count + ahb.error_count + tap.error_count;
  endfunction

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    repeat (8) @(negedge clk_core);
    if (total_errors() == 0) begin
      $display("bench: %s done at %0.1f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
    end
    $finish;
  endtask

  // The calling process waits here until the simulator ends the run
  task automatic abort_run(input string message);
    fail(message);
    $display("BENCH FAIL %s: aborted", test_name);
    $finish;
    wait (error_count < 0);
  endtask

  always begin
    #100;
    if (total_errors() >= 12) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, total_errors());
      $finish;
    end
  end

  initial begin
    wait (watchdog_us > 0);
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL %s: watchdog at %0d us", test_name, watchdog_us);
    $finish;
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  initial begin
    forever begin
      #1.25;
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Vector sets
  // --------------------------------------------------------------------------

  logic [63:0] kernels      [KERNEL_WORDS];
  logic [63:0] coef_beats   [COEF_DEPTH];
  logic [31:0] lmap_words   [LMAP_DEPTH];
  logic [63:0] result_beats [RESULT_DEPTH];
  logic [31:0] meta         [8];

  string set_name      = "";
  int    coef_total    = 0;
  int    lmap_total    = 0;
  int    result_total  = 0;
  int    pair_total    = 0;
  int    ctu_total     = 0;
  int    latency_beat  = 0;
  int    beat_pair     [COEF_DEPTH];
  int    marker_beat   [CTU_DEPTH];
  int    marker_pairs  [CTU_DEPTH];
  int    result_pair   [RESULT_DEPTH];
  int    result_offset [RESULT_DEPTH];
  int    pair_length   [PAIR_DEPTH];

  task automatic read_kernels();
    string file_name;
    file_name = {vector_dir, "/kernels.hex"};
    for (int index = 0; index < KERNEL_WORDS; index++)
      kernels[index] = EMPTY_BEAT;
    $readmemh(file_name, kernels);
    if (kernels[0] === EMPTY_BEAT || kernels[KERNEL_WORDS - 1] === EMPTY_BEAT)
      abort_run($sformatf("%s is missing or short", file_name));
  endtask

  task automatic load_set(input string name);
    string base;
    int    beat;
    int    pairs;
    int    ctus;
    int    pair_beats;
    base = {vector_dir, "/", name};
    set_name = name;
    for (int index = 0; index < 8; index++)
      meta[index] = 32'hFFFF_FFFF;
    $readmemh({base, ".meta.hex"}, meta, 0, 5);
    if (meta[5] === 32'hFFFF_FFFF)
      abort_run($sformatf("%s.meta.hex is missing or short", base));
    coef_total   = int'(meta[0]);
    lmap_total   = int'(meta[1]);
    result_total = int'(meta[2]);
    pair_total   = int'(meta[3]);
    ctu_total    = int'(meta[4]);
    latency_beat = int'(meta[5]);
    if (coef_total < 1 || coef_total > COEF_DEPTH || lmap_total > LMAP_DEPTH ||
        result_total > RESULT_DEPTH || pair_total > PAIR_DEPTH || ctu_total > CTU_DEPTH)
      abort_run($sformatf("%s does not fit the bench's arrays", name));

    // Streams
    coef_beats[coef_total - 1] = EMPTY_BEAT;
    $readmemh({base, ".coef.hex"}, coef_beats, 0, coef_total - 1);
    if (coef_beats[coef_total - 1] === EMPTY_BEAT)
      abort_run($sformatf("%s.coef.hex is missing or short", base));
    if (lmap_total > 0) begin
      lmap_words[lmap_total - 1] = 32'hDEAD_BEEF;
      $readmemh({base, ".lmap.hex"}, lmap_words, 0, lmap_total - 1);
      if (lmap_words[lmap_total - 1] === 32'hDEAD_BEEF)
        abort_run($sformatf("%s.lmap.hex is missing or short", base));
    end
    if (result_total > 0) begin
      result_beats[result_total - 1] = EMPTY_BEAT;
      $readmemh({base, ".res.hex"}, result_beats, 0, result_total - 1);
      if (result_beats[result_total - 1] === EMPTY_BEAT)
        abort_run($sformatf("%s.res.hex is missing or short", base));
    end

    // Messages of the coefficient stream
    beat  = 0;
    pairs = 0;
    ctus  = 0;
    while (beat < coef_total) begin
      if (coef_beats[beat][6:0] == 7'd127) begin
        beat_pair[beat] = -1;
        if (ctus < CTU_DEPTH) begin
          marker_beat[ctus]  = beat;
          marker_pairs[ctus] = pairs;
        end
        ctus++;
        beat++;
      end else begin
        for (int offset = 0; offset < PAIR_BEATS && beat + offset < coef_total; offset++)
          beat_pair[beat + offset] = -1;
        beat_pair[beat] = pairs;
        pairs++;
        beat += PAIR_BEATS;
      end
    end
    if (beat != coef_total || pairs != pair_total || ctus != ctu_total ||
        lmap_total != MAP_WORDS * ctu_total)
      abort_run($sformatf("%s: stream holds %0d pairs and %0d markers, meta says %0d and %0d",
                          name, pairs, ctus, pair_total, ctu_total));
    if (latency_beat >= coef_total || beat_pair[latency_beat] < 0)
      abort_run($sformatf("%s: meta line 5 does not point at a pair", name));

    // Results
    beat  = 0;
    pairs = 0;
    while (beat < result_total && pairs < PAIR_DEPTH) begin
      pair_beats = result_beats[beat][1:0] == 2'd0 ? 1 : 9;
      if (result_beats[beat][1:0] == 2'd3)
        abort_run($sformatf("%s: result header %0d holds index 3", name, beat));
      pair_length[pairs] = pair_beats;
      for (int offset = 0; offset < pair_beats && beat + offset < RESULT_DEPTH; offset++) begin
        result_pair[beat + offset]   = pairs;
        result_offset[beat + offset] = offset;
      end
      beat += pair_beats;
      pairs++;
    end
    if (beat != result_total || pairs != pair_total)
      abort_run($sformatf("%s: result stream holds %0d pairs in %0d beats, meta says %0d in %0d",
                          name, pairs, beat, pair_total, result_total));
    $display("bench: set %s, %0d pairs over %0d CTUs, %0d coefficient beats, %0d result beats",
             name, pair_total, ctu_total, coef_total, result_total);
  endtask

  // --------------------------------------------------------------------------
  // Stream engine
  // --------------------------------------------------------------------------

  // Policy of the current set
  logic stream_on         = 1'b0;
  logic results_allowed   = 1'b0;
  int   coef_rate         = 100;
  int   lmap_rate         = 100;
  int   ready_rate        = 100;
  int   stall_rate        = 0;
  int   coef_map_wait     = 0;
  logic lmap_hold         = 1'b0;
  logic lmap_late         = 1'b0;
  int   late_delay        = 400;
  logic marker_late       = 1'b0;
  int   marker_delay      = 300;

  // Checks switched on by the sequence
  logic  coef_block        = 1'b0;
  string coef_block_reason = "";

  // Progress of the current set
  int   cycle           = 0;
  int   coef_sent       = 0;
  int   lmap_sent       = 0;
  int   results_seen    = 0;
  int   pairs_accepted  = 0;
  int   pairs_done      = 0;
  logic coef_taken      = 1'b0;
  logic lmap_taken      = 1'b0;
  int   stall_left      = 0;
  int   coef_wait       = 0;
  int   map_release     = -1;
  int   map_release_ctu = -1;
  int   markers_taken   = 0;
  int   marker_release  = -1;
  int   marker_held     = -1;
  int   accept_cycle    [PAIR_DEPTH];
  int   latency_cycles  = -1;
  logic at_boundary     = 1'b1;

  // Result hold rule
  logic        hold_pending = 1'b0;
  logic [63:0] held_data    = '0;

  // Core reset window
  int      reset_rise         = -1;
  realtime reset_rise_time    = 0.0;
  logic    core_outputs_known = 1'b0;
  int      reset_edges        = 0;
  int      release_edges      = 0;
  logic    lmap_ready_seen    = 1'bx;
  int      lmap_fall_cycle    = -1;
  int      lmap_rise_cycle    = -1;

  // Bank wait rule, indexed by the marker that frees the bank
  logic map_rule_on        = 1'b0;
  logic map_ready_last     = 1'bx;
  int   marker_cycle       [CTU_DEPTH];
  int   map_boundary       [CTU_DEPTH];
  logic map_boundary_ready [CTU_DEPTH];
  int   map_rise           [CTU_DEPTH];
  int   header_cycle       [PAIR_DEPTH];
  logic header_idle        [PAIR_DEPTH];
  int   last_valid_cycle   = -100;
  int   map_rises_checked  = 0;
  int   map_rises_marker   = 0;

  // A late marker is offered marker_delay cycles after the map of the CTU
  // behind it is complete, so that it finds the lane idle and both banks full
  function automatic logic marker_allowed();
    int words;
    if (!marker_late || markers_taken >= ctu_total || coef_sent != marker_beat[markers_taken])
      return 1'b1;
    words = MAP_WORDS * (markers_taken + 2);
    if (words > lmap_total)
      words = lmap_total;
    if (lmap_sent < words)
      return 1'b0;
    if (marker_held != markers_taken) begin
      marker_held    = markers_taken;
      marker_release = cycle + marker_delay;
    end
    return cycle >= marker_release;
  endfunction

  task automatic drive_coef();
    if (coef_valid === 1'b1 && !coef_taken && stream_on)
      return;
    coef_valid = 1'b0;
    coef_data  = {next_random(), next_random()};
    if (stream_on && coef_sent < coef_total && lmap_sent >= coef_map_wait && marker_allowed() &&
        chance(coef_rate)) begin
      coef_valid = 1'b1;
      coef_data  = coef_beats[coef_sent];
    end
  endtask

  // A late map is released late_delay cycles after the marker of its CTU has
  // been taken. If the coefficient stream stalls for long before that, the
  // map is released anyway so that the set can finish.
  function automatic logic map_allowed();
    int ctu;
    if (lmap_hold)
      return 1'b0;
    if (!lmap_late || lmap_sent % MAP_WORDS != 0)
      return 1'b1;
    ctu = lmap_sent / MAP_WORDS;
    if (map_release_ctu != ctu) begin
      map_release_ctu = ctu;
      map_release     = -1;
    end
    if (map_release < 0 && (coef_sent > marker_beat[ctu] || coef_wait > 2000)) begin
      if (coef_sent <= marker_beat[ctu])
        $display("bench: note: map %0d released early, coefficient stream stalled", ctu);
      map_release = cycle + late_delay;
      if (trace)
        $display("bench: cycle %0d map %0d held until cycle %0d", cycle, ctu, map_release);
    end
    return map_release >= 0 && cycle >= map_release;
  endfunction

  task automatic drive_lmap();
    if (lmap_valid === 1'b1 && !lmap_taken && stream_on)
      return;
    lmap_valid = 1'b0;
    lmap_data  = next_random();
    if (stream_on && lmap_sent < lmap_total && map_allowed() && chance(lmap_rate)) begin
      lmap_valid = 1'b1;
      lmap_data  = lmap_words[lmap_sent];
    end
  endtask

  task automatic drive_result_ready();
    if (stall_left > 0) begin
      stall_left--;
      res_ready = 1'b0;
    end else if (stall_rate > 0 && chance(stall_rate)) begin
      stall_left = 20 + int'(next_random() % 150);
      res_ready  = 1'b0;
    end else begin
      res_ready = chance(ready_rate);
    end
  endtask

  // Edges are counted from 1 at the first edge that samples rst_core_n at 0,
  // and again at the first that samples it at 1 after that
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      if (release_edges > 0)
        reset_edges = 0;
      release_edges = 0;
    end else if (reset_edges > 0 && release_edges < EDGE_COUNT_LIMIT) begin
      release_edges++;
    end
    if ((rst_core_n !== 1'b1 || reset_edges > 0) && reset_edges < EDGE_COUNT_LIMIT)
      reset_edges++;
  end

  task automatic check_core_reset();
    if (reset_edges >= RESET_EDGES && release_edges < RESET_EDGES &&
        (coef_ready !== 1'b0 || lmap_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("core reset, edge %0d after the fall and %0d after the rise: coef_ready %b lmap_ready %b res_valid %b, all must be 0",
                     reset_edges, release_edges, coef_ready, lmap_ready, res_valid));
    if (release_edges == RESET_EDGES && lmap_ready !== 1'b1)
      fail($sformatf("core reset: lmap_ready is %b on edge %0d after rst_core_n rose, where it must rise",
                     lmap_ready, RESET_EDGES));
    core_outputs_known = release_edges >= RESET_EDGES;
    if (core_outputs_known && $isunknown({coef_ready, lmap_ready, res_valid}))
      fail($sformatf("unknown stream control: coef_ready %b lmap_ready %b res_valid %b",
                     coef_ready, lmap_ready, res_valid));
  endtask

  task automatic note_lmap_edges();
    if (lmap_ready === 1'b0 && lmap_ready_seen === 1'b1)
      lmap_fall_cycle = cycle;
    if (lmap_ready === 1'b1 && lmap_ready_seen === 1'b0)
      lmap_rise_cycle = cycle;
    lmap_ready_seen = lmap_ready;
  endtask

  // lmap_ready may be 0 only at the start of map k >= 2, while the bank of
  // CTU k - 2 waits for its marker. Memory BIST can take the banks at any
  // time while test_mode is 1, so the rule is left off from then to the end
  // of the set.
  task automatic check_map_ready();
    int   marker;
    logic waiting;
    if (test_mode !== 1'b0)
      map_rule_on = 1'b0;
    if (!map_rule_on || !core_outputs_known) begin
      map_ready_last = 1'bx;
      return;
    end
    marker  = lmap_sent / MAP_WORDS - 2;
    waiting = lmap_sent % MAP_WORDS == 0 && marker >= 0;
    if (waiting && map_boundary[marker] < 0) begin
      map_boundary[marker]       = cycle - 1;
      map_boundary_ready[marker] = lmap_ready;
    end
    if (lmap_ready === 1'b0 && !waiting)
      fail($sformatf("%s: lmap_ready is 0 at word %0d of map %0d, with no complete bank ahead",
                     set_name, lmap_sent % MAP_WORDS, lmap_sent / MAP_WORDS));
    else if (lmap_ready === 1'b0 && map_rise[marker] >= 0)
      fail($sformatf("%s: lmap_ready fell again before map %0d", set_name, marker + 2));
    if (lmap_ready === 1'b1 && map_ready_last === 1'b0 && map_rise[marker] < 0) begin
      map_rise[marker] = cycle;
      if (trace)
        $display("bench: cycle %0d lmap_ready rises for map %0d", cycle, marker + 2);
    end
    map_ready_last = lmap_ready;
  endtask

  // The bank of CTU k is free from the later of two cycles: three after its
  // marker is taken, and 19 before the result header of the third pair ahead
  // of the marker, when the port was idle for three cycles before that
  // header. A busy port only delays the header, which leaves a bound.
  task automatic check_map_rule();
    int   expected;
    int   latest;
    int   third;
    int   header;
    logic exact;
    int   bounded;
    if (!map_rule_on)
      return;
    map_rises_checked = 0;
    map_rises_marker  = 0;
    bounded           = 0;
    for (int marker = 0; marker + 2 <= ctu_total && marker < CTU_DEPTH; marker++) begin
      if (map_boundary[marker] < 0 || marker_cycle[marker] < 0)
        continue;
      expected = marker_cycle[marker] + MARKER_TO_READY;
      latest   = expected;
      exact    = 1'b1;
      third    = marker_pairs[marker] - PAIRS_IN_FRONT;
      header   = -1;
      if (third >= 0) begin
        header = header_cycle[third];
        if (header < 0)
          continue;
        if (header_idle[third] && header - READY_TO_HEADER > expected)
          expected = header - READY_TO_HEADER;
        else if (!header_idle[third] && header - READY_TO_HEADER - 1 > latest)
          latest = header - READY_TO_HEADER - 1;
        exact = header_idle[third];
      end
      if (map_boundary_ready[marker] === 1'b1) begin
        if (exact && expected > map_boundary[marker] + 1)
          fail($sformatf("%s: lmap_ready stayed 1 after map %0d was complete at cycle %0d, expected 0 until cycle %0d",
                         set_name, marker + 1, map_boundary[marker], expected));
      end else if (exact) begin
        if (map_rise[marker] != expected)
          fail($sformatf("%s: lmap_ready rose at cycle %0d for map %0d, expected %0d (marker %0d taken at %0d, header of pair %0d at %0d)",
                         set_name, map_rise[marker], marker + 2, expected, marker,
                         marker_cycle[marker], third, header));
        map_rises_checked++;
        if (expected == marker_cycle[marker] + MARKER_TO_READY)
          map_rises_marker++;
      end else begin
        if (map_rise[marker] < expected || map_rise[marker] > latest)
          fail($sformatf("%s: lmap_ready rose at cycle %0d for map %0d, expected %0d to %0d with the result port busy",
                         set_name, map_rise[marker], marker + 2, expected, latest));
        bounded++;
      end
    end
    $display("bench: set %s, %0d lmap_ready rises checked, %0d of them timed by the marker, %0d within bounds",
             set_name, map_rises_checked, map_rises_marker, bounded);
  endtask

  logic last_coef_ready = 1'b0;

  task automatic sample_coef();
    int pair;
    if (trace && coef_ready !== last_coef_ready)
      $display("bench: cycle %0d coef_ready %b", cycle, coef_ready);
    last_coef_ready = coef_ready;
    coef_taken = coef_valid === 1'b1 && coef_ready === 1'b1;
    if (coef_block && coef_ready === 1'b1)
      fail($sformatf("coef_ready is 1 while pairs must wait (%s)", coef_block_reason));
    if (coef_valid === 1'b1 && !coef_taken)
      coef_wait++;
    else
      coef_wait = 0;
    if (!coef_taken)
      return;
    pair = beat_pair[coef_sent];
    if (markers_taken < ctu_total && markers_taken < CTU_DEPTH &&
        coef_sent == marker_beat[markers_taken]) begin
      marker_cycle[markers_taken] = cycle;
      markers_taken++;
    end
    if (pair >= 0) begin
      accept_cycle[pair] = cycle;
      pairs_accepted++;
      if (trace)
        $display("bench: cycle %0d pair %0d accepted", cycle, pair);
    end
    coef_sent++;
    at_boundary = coef_sent >= coef_total || coef_beats[coef_sent][6:0] == 7'd127 ||
                  beat_pair[coef_sent] >= 0;
  endtask

  // A map word may go only to a bank that the marker of the CTU two back has
  // freed, and that marker must have been taken first.
  task automatic sample_lmap();
    int ctu;
    lmap_taken = lmap_valid === 1'b1 && lmap_ready === 1'b1;
    if (!lmap_taken)
      return;
    ctu = lmap_sent / MAP_WORDS;
    if (ctu >= 2 && coef_sent <= marker_beat[ctu - 2])
      fail($sformatf("%s: map word %0d of CTU %0d taken before the marker of CTU %0d", set_name,
                     lmap_sent % MAP_WORDS, ctu, ctu - 2));
    lmap_sent++;
  endtask

  task automatic sample_results();
    int   pair;
    int   offset;
    logic hold_pending_before;
    if (reset_rise < 0)
      return;
    if (hold_pending && rst_core_n === 1'b1) begin
      if (res_valid !== 1'b1)
        fail("res_valid fell before its beat was taken");
      else if (res_data !== held_data)
        fail($sformatf("res_data changed from %016h to %016h while held", held_data, res_data));
    end
    hold_pending_before = hold_pending;
    hold_pending = res_valid === 1'b1 && res_ready !== 1'b1;
    held_data    = res_data;
    if (res_valid !== 1'b1)
      return;
    if (!results_allowed) begin
      fail($sformatf("result beat %016h while none is expected", res_data));
      return;
    end
    if (results_seen >= result_total) begin
      fail($sformatf("%s: result beat %016h beyond the expected %0d", set_name, res_data,
                     result_total));
      return;
    end
    pair   = result_pair[results_seen];
    offset = result_offset[results_seen];
    if (offset == 0 && pair == beat_pair[latency_beat] && latency_cycles < 0)
      latency_cycles = cycle - accept_cycle[pair];
    if (offset == 0 && !hold_pending_before) begin
      header_cycle[pair] = cycle;
      header_idle[pair]  = last_valid_cycle < cycle - HEADER_IDLE;
    end
    if (trace && offset == 0 && !hold_pending_before)
      $display("bench: cycle %0d result of pair %0d valid", cycle, pair);
    if (res_ready !== 1'b1)
      return;
    if (res_data !== result_beats[results_seen])
      fail($sformatf("%s: pair %0d beat %0d: got %016h, expected %016h", set_name, pair, offset,
                     res_data, result_beats[results_seen]));
    results_seen++;
    if (offset == pair_length[pair] - 1)
      pairs_done++;
  endtask

  always begin
    @(negedge clk_core);
    cycle++;
    drive_coef();
    drive_lmap();
    drive_result_ready();
    #(sample_ns);
    check_core_reset();
    check_map_ready();
    note_lmap_edges();
    sample_coef();
    sample_lmap();
    sample_results();
    if (res_valid === 1'b1)
      last_valid_cycle = cycle;
  end

  // --------------------------------------------------------------------------
  // Sequence helpers
  // --------------------------------------------------------------------------

  task automatic next_cycle();
    @(negedge clk_core);
    #(sample_ns + ACT_NS);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic set_policy(input int coef_percent, input int lmap_percent,
                            input int ready_percent, input int stall_percent);
    coef_rate  = coef_percent;
    lmap_rate  = lmap_percent;
    ready_rate = ready_percent;
    stall_rate = stall_percent;
  endtask

  task automatic start_set();
    coef_sent       = 0;
    lmap_sent       = 0;
    results_seen    = 0;
    pairs_accepted  = 0;
    pairs_done      = 0;
    latency_cycles  = -1;
    map_release     = -1;
    map_release_ctu = -1;
    at_boundary     = 1'b1;
    markers_taken   = 0;
    marker_held     = -1;
    for (int marker = 0; marker < CTU_DEPTH; marker++) begin
      marker_cycle[marker] = -1;
      map_boundary[marker] = -1;
      map_rise[marker]     = -1;
    end
    for (int pair = 0; pair < PAIR_DEPTH; pair++)
      header_cycle[pair] = -1;
    last_valid_cycle = -100;
    map_ready_last   = 1'bx;
    map_rule_on      = 1'b1;
    results_allowed  = 1'b1;
    stream_on        = 1'b1;
  endtask

  function automatic logic set_complete();
    return coef_sent == coef_total && lmap_sent == lmap_total && results_seen == result_total;
  endfunction

  task automatic finish_set();
    int limit;
    int waited;
    limit  = 4000 + 600 * pair_total + 1200 * ctu_total;
    if (ready_rate < 100 || stall_rate > 0 || coef_rate < 100 || lmap_late)
      limit = limit * 4;
    waited = 0;
    while (!set_complete() && waited < limit) begin
      next_cycle();
      waited++;
    end
    if (!set_complete())
      fail($sformatf("%s stalled: coefficient beats %0d of %0d, map words %0d of %0d, results %0d of %0d (%0d pairs done)",
                     set_name, coef_sent, coef_total, lmap_sent, lmap_total, results_seen,
                     result_total, pairs_done));
    wait_cycles(40);
    check_map_rule();
    map_rule_on = 1'b0;
    stream_on   = 1'b0;
    $display("bench: set %s checked, %0d pairs, %0d result beats", set_name, pairs_done,
             results_seen);
  endtask

  task automatic run_set(input string name);
    load_set(name);
    start_set();
    finish_set();
  endtask

  task automatic wait_until_pairs_done(input int pairs, input string what);
    int waited;
    waited = 0;
    while (pairs_done < pairs && waited < 20000) begin
      next_cycle();
      waited++;
    end
    if (pairs_done < pairs)
      fail($sformatf("%s: %0d pairs were never done", what, pairs));
  endtask

  task automatic core_reset_assert();
    rst_core_n  = 1'b0;
    map_rule_on = 1'b0;
  endtask

  task automatic core_reset_release();
    rst_core_n      = 1'b1;
    reset_rise      = cycle;
    reset_rise_time = $realtime;
  endtask

  // rst_core_n low for the given number of rising edges
  task automatic pulse_core_reset(input int edges);
    core_reset_assert();
    wait_cycles(edges);
    core_reset_release();
  endtask

  // --------------------------------------------------------------------------
  // AHB helpers
  // --------------------------------------------------------------------------

  function automatic logic [15:0] kernel_address(input int index, input logic high_half);
    logic [1:0] macro;
    logic [7:0] word;
    macro = 2'(index / 256);
    word  = 8'(index % 256);
    return ADDRESS_WINDOW | {3'b000, macro, word, high_half, 2'b00};
  endfunction

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    logic        error;
    ahb.read(address, data, error);
    if (error !== 1'b0)
      fail($sformatf("%s: read of 0x%04h ended with ERROR", what, address));
    else if (data !== expected)
      fail($sformatf("%s: read of 0x%04h gave %08h, expected %08h", what, address, data,
                     expected));
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data,
                            input string what);
    logic error;
    ahb.write(address, data, error);
    if (error !== 1'b0)
      fail($sformatf("%s: write of 0x%04h ended with ERROR", what, address));
  endtask

  // An access refused by the slave ends at once, with the two ERROR cycles
  task automatic access_error(input logic write, input logic [15:0] address,
                              input logic [2:0] size, input logic [31:0] data,
                              input string what);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    string       kind;
    kind = write ? "write" : "read";
    ahb.transfer(2'b10, write, address, size, data, read_data, error, waits);
    if (error !== 1'b1)
      fail($sformatf("%s: %s of 0x%04h ended with OKAY, expected ERROR", what, kind, address));
    else if (waits != 1)
      fail($sformatf("%s: ERROR for 0x%04h came after %0d wait states, expected at once", what,
                     address, waits));
  endtask

  task automatic read_error(input logic [15:0] address, input string what);
    access_error(1'b0, address, 3'd2, 32'h0, what);
  endtask

  task automatic write_error(input logic [15:0] address, input logic [31:0] data,
                             input string what);
    access_error(1'b1, address, 3'd2, data, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    logic error;
    ahb.read(ADDRESS_STATUS, status, error);
    if (error !== 1'b0)
      fail("STATUS read ended with ERROR");
  endtask

  // Poll one STATUS bit
  task automatic poll_status(input int bit_index, input logic value, input int limit,
                             input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    read_status(status);
    while (status[bit_index] !== value && polls < limit) begin
      repeat (4) @(negedge hclk);
      read_status(status);
      polls++;
    end
    if (status[bit_index] !== value)
      fail($sformatf("%s: STATUS bit %0d never became %b (STATUS %08h)", what, bit_index, value,
                     status));
  endtask

  // Both halves of a kernel word go back to back
  task automatic write_kernel_word(input int index, input logic [63:0] value, input string what);
    logic [31:0] unused_low;
    logic [31:0] unused_high;
    logic        low_error;
    logic        high_error;
    ahb.transfer_pair(1'b1, kernel_address(index, 1'b0), value[31:0],
                      1'b1, kernel_address(index, 1'b1), value[63:32],
                      unused_low, low_error, unused_high, high_error);
    if (low_error !== 1'b0 || high_error !== 1'b0)
      fail($sformatf("%s: write of kernel word %0d ended with %b %b, expected OKAY", what, index,
                     low_error, high_error));
  endtask

  task automatic check_kernel_word(input int index, input logic [63:0] expected,
                                   input string what);
    logic [31:0] low;
    logic [31:0] high;
    logic        low_error;
    logic        high_error;
    ahb.transfer_pair(1'b0, kernel_address(index, 1'b0), 32'h0,
                      1'b0, kernel_address(index, 1'b1), 32'h0,
                      low, low_error, high, high_error);
    if (low_error !== 1'b0 || high_error !== 1'b0)
      fail($sformatf("%s: read of kernel word %0d ended with %b %b, expected OKAY", what, index,
                     low_error, high_error));
    else if ({high, low} !== expected)
      fail($sformatf("%s: kernel word %0d read %08h_%08h, expected %016h", what, index, high,
                     low, expected));
  endtask

  task automatic write_all_kernels(input string what);
    for (int index = 0; index < KERNEL_WORDS; index++)
      write_kernel_word(index, kernels[index], what);
  endtask

  // Kernel load sequence
  task automatic load_kernels(input string what);
    logic [31:0] status;
    write_okay(ADDRESS_CTRL, 32'h1, what);
    poll_status(STATUS_GRANT, 1'b1, 2000, what);
    write_all_kernels(what);
    write_okay(ADDRESS_KCMD, 32'h1, what);
    write_okay(ADDRESS_CTRL, 32'h0, what);
    coef_block = 1'b0;
    poll_status(STATUS_GRANT, 1'b0, 200, what);
    read_status(status);
    if (status[STATUS_KERNEL_VALID] !== 1'b1)
      fail($sformatf("%s: KERNEL_VALID is 0 after the load (STATUS %08h)", what, status));
  endtask

  // A spread of words over every macro, the first and last ones included
  task automatic check_kernel_sample(input logic zero, input string what);
    int index;
    for (int step = 0; step < 32; step++) begin
      index = step * 33 % KERNEL_WORDS;
      if (step == 31)
        index = KERNEL_WORDS - 1;
      check_kernel_word(index, zero ? 64'h0 : kernels[index], what);
    end
  endtask

  // --------------------------------------------------------------------------
  // TAP helpers
  // --------------------------------------------------------------------------

  task automatic check_idcode(input string what);
    logic [63:0] captured;
    tap.scan_dr(40, 64'h00A5, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE %08h, expected %08h", what, captured[31:0], IDCODE_VALUE));
    if (captured[39:32] !== 8'hA5)
      fail($sformatf("%s: IDCODE register is not 32 bits long", what));
  endtask

  task automatic check_bypass(input string what);
    logic [63:0] captured;
    logic [63:0] pattern;
    pattern = {next_random(), next_random()};
    tap.scan_dr(40, pattern, captured);
    if (captured[39:0] !== {pattern[38:0], 1'b0})
      fail($sformatf("%s: BYPASS shifted %010h for %010h", what, captured[39:0], pattern[39:0]));
  endtask

  // --------------------------------------------------------------------------
  // Boot
  // --------------------------------------------------------------------------

  task automatic reset_all();
    rst_core_n = 1'b0;
    fork
      ahb.bus_reset(6);
      tap.reset_port(3);
      wait_cycles(12);
    join
    next_cycle();
    core_reset_release();
    wait_cycles(8);
  endtask

  task automatic boot();
    logic [31:0] status;
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("boot: STATUS %08h after reset, expected 0", status));
    load_kernels("boot");
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic run_workload();
    int interval;
    int longest;
    int longest_pair;
    load_set("workload");
    set_policy(100, 100, 100, 0);
    coef_map_wait = MAP_WORDS;
    start_set();
    finish_set();
    coef_map_wait = 0;
    if (map_rises_checked != ctu_total - 1)
      fail($sformatf("workload: %0d lmap_ready rises checked against their markers, expected %0d",
                     map_rises_checked, ctu_total - 1));
    longest      = -1;
    longest_pair = -1;
    for (int pair = SETTLE_PAIRS + 1; pair < pair_total; pair++) begin
      interval = accept_cycle[pair] - accept_cycle[pair - 1];
      if (trace)
        $display("bench: pair %0d accepted at cycle %0d, %0d after the one before", pair,
                 accept_cycle[pair], interval);
      if (interval > longest) begin
        longest      = interval;
        longest_pair = pair;
      end
    end
    $display("bench: longest interval ends at pair %0d", longest_pair);
    $display("FIGURE pair_latency_cycles %0d", latency_cycles);
    $display("FIGURE pair_interval_cycles %0d", longest);
    if (latency_cycles < 0 || latency_cycles > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles, limit %0d", latency_cycles, LATENCY_LIMIT));
    if (longest < 0 || longest > INTERVAL_LIMIT)
      fail($sformatf("pair interval %0d cycles, limit %0d", longest, INTERVAL_LIMIT));
  endtask

  task automatic run_random();
    load_set("random");
    set_policy(70, 60, 65, 2);
    start_set();
    finish_set();
  endtask

  task automatic run_extremes();
    run_set("extremes");
    set_policy(85, 100, 80, 0);
    run_set("review");
  endtask

  task automatic run_lmap();
    lmap_late  = 1'b1;
    late_delay = 400;
    run_set("lmap");
    lmap_late = 1'b0;
    run_set("lmap");

    // Markers that come after both banks are full
    marker_late = 1'b1;
    run_set("lmap");
    marker_late = 1'b0;
    if (map_rises_marker == 0)
      fail("lmap: no lmap_ready rise was timed by a late marker");
  endtask

  task automatic run_reset_core();
    logic [31:0] status;
    int          waited;

    // Reset in mid-traffic, with a result on the port if one comes in time
    load_set("short_a");
    start_set();
    wait_until_pairs_done(2, "reset_core");
    waited = 0;
    while (res_valid !== 1'b1 && waited < 400) begin
      next_cycle();
      waited++;
    end
    $display("bench: core reset at pair %0d of %0d, %0d pairs accepted", pairs_done, pair_total,
             pairs_accepted);
    core_reset_assert();
    stream_on = 1'b0;
    wait_cycles(4);
    results_allowed = 1'b0;

    // Kernel accesses and STATUS while the core is in reset
    read_error(kernel_address(3, 1'b0), "kernel read in core reset");
    write_error(ADDRESS_KCMD, 32'h1, "KCMD in core reset");
    repeat (6) @(negedge hclk);
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %08h in core reset, expected 0", status));
    wait_cycles(10);

    // A beat is offered from the first cycle after the reset
    load_set("short_b");
    coef_block        = 1'b1;
    coef_block_reason = "kernel-valid cleared by the core reset";
    start_set();
    next_cycle();
    core_reset_release();
    if (coef_valid !== 1'b1)
      fail("bench: header 0 of short_b was not offered as the reset ended");
    wait_cycles(20);
    load_kernels("reload after core reset");
    finish_set();

    // Short resets, and resets that meet the end of memory BIST
    sweep_reset_lengths();
    load_kernels("reload after the reset sweep");
    run_set("short_b");
  endtask

  // Returns the cycle in which the March takes lmap_ready low
  task automatic start_march(output int start);
    int previous_fall;
    int waited;
    previous_fall = lmap_fall_cycle;
    tap.load_ir(IDCODE);
    tap.load_ir(MBIST_START);
    waited = 0;
    while (lmap_fall_cycle == previous_fall && waited < 1000) begin
      next_cycle();
      waited++;
    end
    start = lmap_fall_cycle;
    if (start == previous_fall)
      fail("reset sweep: memory BIST did not take lmap_ready low");
  endtask

  // Core resets of one to three edges at idle, early in the March and swept
  // across its last cycles, where the core reset must still stop it. Each
  // reset is placed against the end that a whole March shows at lmap_ready.
  task automatic sweep_reset_lengths();
    logic [31:0] status;
    int          start;
    int          march_cycles;
    int          waited;
    int          offsets [12];

    // At idle
    for (int edges = 1; edges <= 3; edges++) begin
      wait_cycles(5 + edges);
      pulse_core_reset(edges);
      wait_cycles(RESET_EDGES + 4);
      coef_block        = 1'b1;
      coef_block_reason = "kernel-valid cleared by the core reset";
    end

    // Length of a whole March
    test_mode = 1'b1;
    wait_cycles(20);
    start_march(start);
    waited = 0;
    while (lmap_rise_cycle < start && waited < 4000) begin
      next_cycle();
      waited++;
    end
    march_cycles = lmap_rise_cycle - start;
    if (lmap_rise_cycle < start)
      fail("reset sweep: lmap_ready did not rise after the March");
    $display("bench: March holds lmap_ready low for %0d cycles", march_cycles);

    // Early in the March, then across its end
    offsets[0] = -march_cycles / 2;
    offsets[1] = -40;
    for (int index = 2; index < 12; index++)
      offsets[index] = index - 10;
    for (int edges = 1; edges <= 3; edges++) begin
      foreach (offsets[index]) begin
        start_march(start);
        while (cycle < start + march_cycles + offsets[index])
          next_cycle();
        pulse_core_reset(edges);
        wait_cycles(RESET_EDGES + 4);
        repeat (8) @(negedge hclk);
        read_status(status);
        if (status !== 32'h0)
          fail($sformatf("reset sweep: STATUS %08h after a reset of %0d edges at %0d cycles from the end of the March, expected 0",
                         status, edges, offsets[index]));
      end
    end
    test_mode = 1'b0;
    tap.load_ir(IDCODE);
    $display("bench: core reset sweep over the end of the March done");
  endtask

  task automatic run_reset_fabric();
    logic [31:0] data;
    logic        error;
    logic [31:0] status;

    // hresetn in mid-traffic, then a transfer in the first cycle after it
    load_set("short_a");
    start_set();
    wait_until_pairs_done(1, "reset_fabric");
    ahb.bus_reset(4);
    ahb.read(ADDRESS_ID, data, error);
    if (error !== 1'b0 || data !== ID_VALUE)
      fail($sformatf("first transfer after hresetn: %s, ID %08h", error ? "ERROR" : "OKAY",
                     data));
    read_status(status);
    if (status !== 32'h2)
      fail($sformatf("STATUS %08h after hresetn, expected 2", status));
    finish_set();

    // A load cut short by hresetn after its first kernel write
    write_okay(ADDRESS_CTRL, 32'h1, "cut-short load");
    poll_status(STATUS_GRANT, 1'b1, 2000, "cut-short load");
    write_kernel_word(0, kernels[0], "cut-short load");
    write_okay(kernel_address(1, 1'b0), kernels[1][31:0], "staged half");
    ahb.bus_reset(4);
    read_expect(ADDRESS_CTRL, 32'h0, "CTRL after hresetn");
    poll_status(STATUS_GRANT, 1'b0, 200, "grant after hresetn");
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %08h after a cut-short load, expected 0", status));
    write_error(ADDRESS_KCMD, 32'h1, "KCMD without grant");
    read_error(kernel_address(0, 1'b1), "kernel read without grant");
    repeat (6) @(negedge hclk);
    read_status(status);
    if (status[STATUS_KERNEL_VALID] !== 1'b0)
      fail("KCMD without grant set KERNEL_VALID");

    // Pairs stay blocked until a complete load
    load_set("short_b");
    coef_block        = 1'b1;
    coef_block_reason = "load cut short by hresetn";
    start_set();
    wait_cycles(600);

    // hresetn cleared the staged low half
    write_okay(ADDRESS_CTRL, 32'h1, "load after hresetn");
    poll_status(STATUS_GRANT, 1'b1, 2000, "load after hresetn");
    write_okay(kernel_address(1, 1'b1), kernels[1][63:32], "high half alone");
    check_kernel_word(1, {kernels[1][63:32], 32'h0}, "staging after hresetn");
    load_kernels("load after hresetn");
    finish_set();
  endtask

  task automatic run_reset_tap();
    logic [31:0] status;
    logic [11:0] bist_status;

    // trst_n in mid-traffic and a TAP access right after it
    load_set("short_a");
    start_set();
    wait_until_pairs_done(1, "reset_tap");
    tap.reset_port(2);
    check_idcode("after trst_n");
    finish_set();

    // BIST while MBIST_START stays selected, then a reload
    test_mode = 1'b1;
    wait_cycles(20);
    tap.load_ir(MBIST_START);
    poll_status(STATUS_BIST_DONE, 1'b1, 4000, "BIST");
    read_status(status);
    if (status !== 32'h8)
      fail($sformatf("STATUS %08h after BIST, expected 8", status));
    load_kernels("reload after BIST");

    // trst_n with tck running in mid-traffic must start nothing
    load_set("short_b");
    start_set();
    wait_until_pairs_done(1, "reset_tap after BIST");
    tap.reset_port(2);
    tap.idle(8);
    read_status(status);
    if (status !== 32'hA)
      fail($sformatf("STATUS %08h after trst_n, expected A (done, kernels valid)", status));
    finish_set();
    tap.load_ir(MBIST_STATUS);
    tap.read_status(bist_status);
    if (bist_status !== 12'h7FF)
      fail($sformatf("MBIST_STATUS %03h after trst_n, expected 7FF", bist_status));
    check_kernel_sample_granted("kernels after trst_n");
    test_mode = 1'b0;
  endtask

  // A core reset swept across two kernel reads sent back to back, in steps
  // finer than an hclk cycle, so that the grant falls at every point of the
  // pair. Each read ends with OKAY and its word or with ERROR. Once the
  // first has ended with ERROR the second cannot find the grant again, and
  // no read is served across the reset.
  task automatic sweep_core_reset();
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic        first_error;
    logic        second_error;
    realtime     start;
    realtime     finish;
    real         span_ns;
    int          index;
    int          both_okay;
    int          second_cut;
    int          both_error;

    write_okay(ADDRESS_CTRL, 32'h1, "reset sweep");
    poll_status(STATUS_GRANT, 1'b1, 2000, "reset sweep");
    start = $realtime;
    ahb.transfer_pair(1'b0, kernel_address(77, 1'b0), 32'h0, 1'b0, kernel_address(77, 1'b1),
                      32'h0, first_data, first_error, second_data, second_error);
    span_ns = $realtime - start;
    if (first_error !== 1'b0 || second_error !== 1'b0 || {second_data, first_data} !== kernels[77])
      fail("reset sweep: reads without a reset failed");

    both_okay  = 0;
    second_cut = 0;
    both_error = 0;
    for (int offset = 0; offset * SWEEP_STEP_NS < span_ns; offset++) begin
      index = (offset * 37 + 11) % KERNEL_WORDS;
      poll_status(STATUS_GRANT, 1'b1, 2000, "reset sweep");
      fork
        begin
          ahb.transfer_pair(1'b0, kernel_address(index, 1'b0), 32'h0,
                            1'b0, kernel_address(index, 1'b1), 32'h0,
                            first_data, first_error, second_data, second_error);
          finish = $realtime;
        end
        begin
          @(negedge hclk);
          #(offset * SWEEP_STEP_NS);
          core_reset_assert();
          wait_cycles(20);
          core_reset_release();
        end
      join
      if (first_error === 1'b0 && first_data !== kernels[index][31:0])
        fail($sformatf("reset sweep step %0d: low half of word %0d read %08h, expected %08h",
                       offset, index, first_data, kernels[index][31:0]));
      if (second_error === 1'b0 && second_data !== kernels[index][63:32])
        fail($sformatf("reset sweep step %0d: high half of word %0d read %08h, expected %08h",
                       offset, index, second_data, kernels[index][63:32]));
      if (first_error === 1'b1 && second_error !== 1'b1)
        fail($sformatf("reset sweep step %0d: second read served after the first lost the grant",
                       offset));
      if (second_error === 1'b0 && finish > reset_rise_time)
        fail($sformatf("reset sweep step %0d: second read served across the core reset", offset));
      if (first_error === 1'b0 && second_error === 1'b0)
        both_okay++;
      else if (first_error === 1'b0)
        second_cut++;
      else
        both_error++;
    end
    $display("bench: core reset sweep over %0.1f ns: %0d pairs served, %0d cut in the second read, %0d in the first",
             span_ns, both_okay, second_cut, both_error);
    if (second_cut == 0 || both_error == 0)
      fail("reset sweep: the core reset never cut one of the two reads");
    poll_status(STATUS_GRANT, 1'b1, 2000, "reset sweep");
  endtask

  task automatic check_kernel_sample_granted(input string what);
    write_okay(ADDRESS_CTRL, 32'h1, what);
    poll_status(STATUS_GRANT, 1'b1, 2000, what);
    check_kernel_sample(1'b0, what);
    write_okay(ADDRESS_CTRL, 32'h0, what);
    poll_status(STATUS_GRANT, 1'b0, 200, what);
  endtask

  task automatic run_kernel();
    logic [31:0] data;
    logic        error;
    int          waits;
    logic [31:0] status;
    logic [63:0] changed;

    // Registers
    read_expect(ADDRESS_ID, ID_VALUE, "ID");
    read_expect(16'h0003, ID_VALUE, "ID with haddr[1:0] set");
    read_expect(ADDRESS_STATUS, 32'h2, "STATUS after boot");
    read_expect(ADDRESS_CTRL, 32'h0, "CTRL after boot");
    read_expect(ADDRESS_KCMD, 32'h0, "KCMD");

    // A read right behind a write of CTRL returns the new value
    for (int value = 1; value >= 0; value--) begin
      logic [31:0] unused;
      logic        write_error_seen;
      ahb.transfer_pair(1'b1, ADDRESS_CTRL, 32'(value), 1'b0, ADDRESS_CTRL, 32'h0, unused,
                        write_error_seen, data, error);
      if (write_error_seen !== 1'b0 || error !== 1'b0 || data !== 32'(value))
        fail($sformatf("CTRL read behind a write of %0d: %08h, responses %b %b", value, data,
                       write_error_seen, error));
    end
    poll_status(STATUS_GRANT, 1'b0, 200, "CTRL written back to 0");
    for (int index = 0; index < 8; index++) begin
      logic [15:0] address;
      case (index)
        0: address = 16'h0010;
        1: address = 16'h00FC;
        2: address = 16'h0400;
        3: address = 16'h4000;
        4: address = 16'h7FFC;
        5: address = 16'hA000;
        6: address = 16'hC008;
        default: address = 16'hFFFC;
      endcase
      write_okay(address, 32'hFFFF_FFFF, "unmapped write");
      read_expect(address, 32'h0, "unmapped read");
    end
    ahb.write(ADDRESS_ID, 32'h0, error);
    read_expect(ADDRESS_ID, ID_VALUE, "ID after a write");

    // Sizes other than a word, IDLE and BUSY
    for (int size = 0; size < 8; size++) begin
      if (size != 2)
        access_error(1'b0, ADDRESS_ID, 3'(size), 32'h0, $sformatf("read of size %0d", size));
    end
    access_error(1'b1, ADDRESS_CTRL, 3'd0, 32'h1, "byte write of CTRL");
    read_expect(ADDRESS_CTRL, 32'h0, "CTRL after a byte write");
    for (int trans = 0; trans < 2; trans++) begin
      ahb.transfer(2'(trans), 1'b1, ADDRESS_CTRL, 3'd2, 32'h1, data, error, waits);
      if (error !== 1'b0 || waits != 0)
        fail($sformatf("htrans %0d: response %b after %0d wait states, expected OKAY at once",
                       trans, error, waits));
    end
    read_expect(ADDRESS_CTRL, 32'h0, "CTRL after IDLE and BUSY writes");

    // Kernel window and KCMD without the grant
    changed = ~kernels[5];
    write_error(kernel_address(5, 1'b0), changed[31:0], "kernel write low without grant");
    write_error(kernel_address(5, 1'b1), changed[63:32], "kernel write high without grant");
    read_error(kernel_address(5, 1'b0), "kernel read without grant");
    read_error(16'h9FFC, "kernel read without grant");
    write_error(ADDRESS_KCMD, 32'h1, "KCMD without grant");
    read_expect(ADDRESS_STATUS, 32'h2, "STATUS after accesses without grant");

    // Load request in mid-traffic
    load_set("short_a");
    start_set();
    while (coef_sent < PAIR_BEATS + 6)
      next_cycle();
    read_error(kernel_address(40, 1'b1), "kernel read in traffic");
    write_okay(ADDRESS_CTRL, 32'h1, "load request in traffic");
    poll_status(STATUS_GRANT, 1'b1, 4000, "grant in traffic");
    coef_block        = 1'b1;
    coef_block_reason = "grant high";
    if (pairs_done != pairs_accepted)
      fail($sformatf("grant seen with %0d pairs accepted and %0d done", pairs_accepted,
                     pairs_done));
    if (!at_boundary)
      fail("grant seen in the middle of a pair");
    $display("bench: grant after %0d of %0d pairs", pairs_accepted, pair_total);
    check_kernel_sample(1'b0, "read-back under grant");
    check_kernel_word(5, kernels[5], "word written without grant");

    // Write and read one word in AHB order, then restore it
    write_kernel_word(200, changed, "changed word");
    check_kernel_word(200, changed, "changed word");
    repeat (6) @(negedge hclk);
    read_status(status);
    if (status[STATUS_KERNEL_VALID] !== 1'b0)
      fail($sformatf("kernel write under grant left KERNEL_VALID set (STATUS %08h)", status));

    // KCMD with bit 0 at 0 declares nothing
    write_okay(ADDRESS_KCMD, 32'h0, "KCMD of 0");
    repeat (6) @(negedge hclk);
    read_status(status);
    if (status[STATUS_KERNEL_VALID] !== 1'b0)
      fail($sformatf("KCMD of 0 set KERNEL_VALID (STATUS %08h)", status));

    // Restore the word and release the grant
    write_kernel_word(200, kernels[200], "restored word");
    check_kernel_word(200, kernels[200], "restored word");
    write_okay(ADDRESS_KCMD, 32'h1, "KCMD under grant");
    write_okay(ADDRESS_CTRL, 32'h0, "release in traffic");
    coef_block = 1'b0;
    poll_status(STATUS_GRANT, 1'b0, 200, "release in traffic");
    read_expect(ADDRESS_STATUS, 32'h2, "STATUS after the release");
    finish_set();

    // Core reset during a kernel access that waits in the bridge
    write_okay(ADDRESS_CTRL, 32'h1, "load before core reset");
    poll_status(STATUS_GRANT, 1'b1, 2000, "load before core reset");
    fork
      begin
        ahb.read(kernel_address(77, 1'b1), data, error);
        if (error !== 1'b1)
          fail("kernel read cut by the core reset ended with OKAY, expected ERROR");
      end
      begin
        wait (ahb.data_phase === 1'b1);
        next_cycle();
        core_reset_assert();
      end
    join
    wait_cycles(30);
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %08h in core reset, expected 0", status));
    read_expect(ADDRESS_CTRL, 32'h1, "CTRL in core reset");
    next_cycle();
    core_reset_release();
    poll_status(STATUS_GRANT, 1'b1, 2000, "grant after core reset");
    read_status(status);
    if (status[STATUS_KERNEL_VALID] !== 1'b0)
      fail($sformatf("KERNEL_VALID set after the core reset (STATUS %08h)", status));
    sweep_core_reset();

    // A normal load then works
    load_set("short_b");
    coef_block        = 1'b1;
    coef_block_reason = "load after core reset";
    start_set();
    write_all_kernels("load after core reset");
    write_okay(ADDRESS_KCMD, 32'h1, "load after core reset");
    write_okay(ADDRESS_CTRL, 32'h0, "load after core reset");
    coef_block = 1'b0;
    poll_status(STATUS_GRANT, 1'b0, 200, "load after core reset");
    finish_set();
  endtask

  task automatic run_bist();
    logic [31:0] status;
    logic [11:0] bist_status;
    logic        seen_running;
    int          polls;
    int          waited;

    // With test_mode 0, MBIST_START starts nothing
    tap.load_ir(MBIST_START);
    load_set("short_a");
    start_set();
    finish_set();
    read_status(status);
    if (status !== 32'h2)
      fail($sformatf("STATUS %08h with MBIST_START and test_mode 0, expected 2", status));
    tap.load_ir(MBIST_STATUS);
    tap.read_status(bist_status);
    if (bist_status !== 12'h0)
      fail($sformatf("MBIST_STATUS %03h with test_mode 0, expected 0", bist_status));
    tap.load_ir(IDCODE);

    // BIST in mid-traffic, started while a CCLM pair waits for its map
    test_mode = 1'b1;
    wait_cycles(20);
    load_set("short_a");
    lmap_hold = 1'b1;
    start_set();
    waited = 0;
    while (coef_sent < coef_total && waited < 1000) begin
      next_cycle();
      waited++;
    end
    if (coef_sent < coef_total) begin
      $display("bench: note: %0d of %0d beats taken with the map held, map released first",
               coef_sent, coef_total);
      lmap_hold = 1'b0;
      while (coef_sent < coef_total || lmap_sent < lmap_total)
        next_cycle();
    end
    tap.load_ir(MBIST_START);
    if (pairs_done == pair_total)
      fail("bench: short_a finished before BIST started");
    tap.load_ir(MBIST_STATUS);
    tap.read_status(bist_status);
    if (bist_status[11] !== 1'b1 || bist_status[10] !== 1'b0)
      fail($sformatf("MBIST_STATUS %03h after the start, expected running", bist_status));
    lmap_hold = 1'b0;

    // A load request during BIST gets the grant only after it
    write_okay(ADDRESS_CTRL, 32'h1, "load request during BIST");
    finish_set();
    load_set("short_b");
    coef_block        = 1'b1;
    coef_block_reason = "BIST";
    lmap_hold         = 1'b1;
    start_set();

    // trst_n leaves the running BIST alone
    tap.reset_port(2);
    tap.load_ir(MBIST_STATUS);
    seen_running = 1'b0;
    polls        = 0;
    tap.read_status(bist_status);
    while (bist_status[10] !== 1'b1 && polls < 400) begin
      if (bist_status[11] === 1'b1)
        seen_running = 1'b1;
      read_status(status);
      if (status[STATUS_GRANT] === 1'b1 && status[STATUS_BIST_RUNNING] === 1'b1)
        fail($sformatf("grant during BIST (STATUS %08h)", status));
      tap.read_status(bist_status);
      polls++;
    end
    $display("bench: BIST done after %0d status polls", polls);
    if (!seen_running)
      fail("MBIST_STATUS never showed running after trst_n");
    if (bist_status !== 12'h7FF)
      fail($sformatf("MBIST_STATUS %03h at the end, expected 7FF", bist_status));
    lmap_hold = 1'b0;

    // Kernels read as zero, then a reload releases pairs
    poll_status(STATUS_GRANT, 1'b1, 2000, "grant after BIST");
    read_status(status);
    if (status !== 32'h9)
      fail($sformatf("STATUS %08h after BIST under grant, expected 9", status));
    check_kernel_sample(1'b1, "kernels after BIST");
    write_all_kernels("reload after BIST");
    write_okay(ADDRESS_KCMD, 32'h1, "reload after BIST");
    write_okay(ADDRESS_CTRL, 32'h0, "reload after BIST");
    coef_block = 1'b0;
    poll_status(STATUS_GRANT, 1'b0, 200, "reload after BIST");
    finish_set();

    // BIST started during a load drops the grant
    write_okay(ADDRESS_CTRL, 32'h1, "load before BIST");
    poll_status(STATUS_GRANT, 1'b1, 2000, "load before BIST");
    tap.load_ir(MBIST_START);
    poll_status(STATUS_BIST_RUNNING, 1'b1, 200, "BIST during a load");
    repeat (6) @(negedge hclk);
    read_status(status);
    if (status[STATUS_GRANT] !== 1'b0)
      fail($sformatf("grant still high after BIST started (STATUS %08h)", status));
    read_error(kernel_address(9, 1'b0), "kernel read during BIST");
    write_okay(ADDRESS_CTRL, 32'h0, "load withdrawn during BIST");

    // Core reset in BIST, with the request standing
    core_reset_assert();
    wait_cycles(20);
    next_cycle();
    core_reset_release();
    wait_cycles(3000);
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %08h after a core reset in BIST, expected 0", status));
    tap.load_ir(MBIST_STATUS);
    tap.read_status(bist_status);
    if (bist_status !== 12'h0)
      fail($sformatf("MBIST_STATUS %03h after a core reset in BIST, expected 0", bist_status));
    load_kernels("reload after a stopped BIST");
    run_set("short_b");
    test_mode = 1'b0;
  endtask

  task automatic run_tap();
    logic [63:0] captured;
    logic [3:0]  ir_captured;
    logic [11:0] bist_status;
    logic [31:0] status;

    // IDCODE after trst_n, and the instruction capture
    check_idcode("after trst_n");
    tap.scan_ir(IDCODE, ir_captured);
    if (ir_captured !== 4'b0101)
      fail($sformatf("Capture-IR gave %b, expected 0101", ir_captured));
    check_idcode("IDCODE selected");

    // A data scan through Pause-DR keeps the bits in order
    tap.scan_dr(40, 64'h00C3, captured, 13);
    if (captured[31:0] !== IDCODE_VALUE || captured[39:32] !== 8'hC3)
      fail($sformatf("IDCODE scan through Pause-DR gave %010h", captured[39:0]));

    // Capture-DR straight to Exit1-DR leaves IDCODE selected
    tap.scan_dr(0, 64'h0, captured);
    check_idcode("after an empty data scan");

    // A trst_n pulse that no rising edge of tck sees leaves the scan intact
    tap.scan_dr(40, 64'h003C, captured, 0, 17);
    if (captured[31:0] !== IDCODE_VALUE || captured[39:32] !== 8'h3C)
      fail($sformatf("IDCODE scan across a trst_n pulse gave %010h", captured[39:0]));

    // Capture-IR straight to Exit1-IR updates the captured 0101, a BYPASS code
    tap.scan_ir(IDCODE, ir_captured, 0, 0);
    check_bypass("after an empty instruction scan");

    // Instruction scans through Pause-IR, back to Shift-IR and on to Update-IR
    tap.scan_ir(MBIST_STATUS, ir_captured, 2);
    if (ir_captured !== 4'b0101)
      fail($sformatf("Capture-IR through Pause-IR gave %b, expected 0101", ir_captured));
    tap.scan_dr(20, 64'hA5, captured);
    if (captured[11:0] !== 12'h0 || captured[19:12] !== 8'hA5)
      fail($sformatf("MBIST_STATUS loaded through Pause-IR, scan gave %05h", captured[19:0]));
    tap.scan_ir(IDCODE, ir_captured, 4);
    if (ir_captured !== 4'b0101)
      fail($sformatf("Capture-IR ending in Pause-IR gave %b, expected 0101", ir_captured));
    check_idcode("IDCODE loaded through Exit2-IR");

    // BYPASS, and every code that is not implemented
    tap.load_ir(BYPASS);
    check_bypass("BYPASS");
    for (int code = 0; code < 15; code++) begin
      if (code == 1 || code == 8 || code == 9)
        continue;
      tap.load_ir(4'(code));
      check_bypass($sformatf("code %04b", 4'(code)));
    end

    // MBIST_STATUS and MBIST_START registers
    tap.load_ir(MBIST_STATUS);
    tap.scan_dr(20, 64'h5A, captured);
    if (captured[11:0] !== 12'h0 || captured[19:12] !== 8'h5A)
      fail($sformatf("MBIST_STATUS scan gave %05h", captured[19:0]));
    tap.load_ir(MBIST_START);
    tap.scan_dr(8, 64'h96, captured);
    if (captured[7:0] !== 8'h2C)
      fail($sformatf("MBIST_START data register shifted %02h for 96", captured[7:0]));
    tap.reset_by_mode();
    read_status(status);
    if (status !== 32'h2)
      fail($sformatf("STATUS %08h after MBIST_START with test_mode 0, expected 2", status));

    // Test-Logic-Reset by tms selects IDCODE
    tap.load_ir(BYPASS);
    tap.reset_by_mode();
    check_idcode("after five tms cycles");

    // trst_n in Shift-DR and in Shift-IR
    tap.load_ir(BYPASS);
    tap.enter_shift(1'b0);
    tap.reset_port(1);
    check_idcode("after trst_n in Shift-DR");
    tap.load_ir(MBIST_STATUS);
    tap.enter_shift(1'b1);
    tap.reset_port(1);
    check_idcode("after trst_n in Shift-IR");
    tap.load_ir(MBIST_STATUS);
    tap.read_status(bist_status);
    if (bist_status !== 12'h0)
      fail($sformatf("MBIST_STATUS %03h, expected 0", bist_status));
    tap.reset_by_mode();
  endtask

  function automatic logic [63:0] pair_header(input int pair);
    for (int beat = 0; beat < coef_total; beat++) begin
      if (beat_pair[beat] == pair)
        return coef_beats[beat];
    end
    return '0;
  endfunction

  // Marks the word of input 0 in every macro for the set and class of each
  // pair from first_pair on, so that a change of these words changes the
  // products of those pairs
  logic word_marked [KERNEL_WORDS];

  task automatic mark_input_words(input int first_pair, output int marked);
    logic [63:0] header;
    int          word;
    for (int index = 0; index < KERNEL_WORDS; index++)
      word_marked[index] = 1'b0;
    for (int beat = 0; beat < result_total; beat++) begin
      if (result_offset[beat] == 0 && result_pair[beat] >= first_pair) begin
        header = pair_header(result_pair[beat]);
        word   = 64 * int'(result_beats[beat][3:2]);
        if (header[20:19] == 2'd0 || header[22:21] == 2'd0)
          word += 48;
        for (int macro = 0; macro < 4; macro++)
          word_marked[256 * macro + word] = 1'b1;
      end
    end
    marked = 0;
    for (int index = 0; index < KERNEL_WORDS; index++)
      marked += int'(word_marked[index]);
  endtask

  // The w0 writes are lost while scan_en is 1, so up(r0, w1) reads the old
  // words. A macro known to hold a nonzero word in its first LOST_WORDS must
  // fail: the kernel macros, map bank 0 with the map of short_b (the only
  // CTU since the last BIST) and each level macro when the last pair of
  // short_b is codable at its index. Map bank 1 is still all zero and must
  // pass. The coefficient macros are not judged.
  task automatic bist_under_scan_enable();
    logic [11:0] expected;
    logic [11:0] checked;
    logic [11:0] bist_status;
    logic [63:0] header;
    int          polls;

    expected = 12'b01_0000100000;
    checked  = 12'b11_0000100000;
    for (int macro = 0; macro < 4; macro++) begin
      for (int word = 0; word < LOST_WORDS; word++) begin
        if (kernels[256 * macro + word] != 64'h0)
          checked[macro] = 1'b1;
      end
    end
    for (int word = 0; word < LOST_WORDS; word++) begin
      if (lmap_words[word] != 32'h0)
        checked[4] = 1'b1;
    end
    for (int beat = 0; beat < result_total; beat++) begin
      if (result_offset[beat] == 0 && result_pair[beat] == pair_total - 1)
        header = result_beats[beat];
    end
    checked[8] = header[8];
    checked[9] = header[9];
    if (checked[9:8] == 2'b00)
      fail("BIST under scan_en: the last pair of short_b is codable at neither index");

    scan_en = 1'b1;
    wait_cycles(4);
    tap.load_ir(MBIST_START);
    wait_cycles(SCAN_HOLD_CYCLES);
    scan_en = 1'b0;
    tap.load_ir(MBIST_STATUS);
    polls = 0;
    tap.read_status(bist_status);
    while (bist_status[10] !== 1'b1 && polls < 100) begin
      tap.read_status(bist_status);
      polls++;
    end
    $display("bench: BIST under scan_en: MBIST_STATUS %03h, checked bits %03h", bist_status,
             checked);
    if ((bist_status & checked) !== (expected & checked))
      fail($sformatf("BIST under scan_en: MBIST_STATUS %03h, expected %03h in bits %03h",
                     bist_status, expected, checked));
  endtask

  task automatic run_scan_hold();
    logic [31:0] status;
    logic [11:0] bist_status;
    int          marked;

    // Kernel writes under scan_en, in mid-traffic under the grant
    load_set("short_a");
    start_set();
    while (coef_sent < PAIR_BEATS + 6)
      next_cycle();
    write_okay(ADDRESS_CTRL, 32'h1, "load request under traffic");
    poll_status(STATUS_GRANT, 1'b1, 4000, "grant under traffic");
    coef_block        = 1'b1;
    coef_block_reason = "grant high";

    // The writes end with OKAY and are lost. The words are ones that the
    // pairs still to come read, so the results show a word that changed.
    mark_input_words(pairs_accepted, marked);
    if (marked == 0)
      fail("scan_en writes: no pair of short_a is left after the grant");
    scan_en = 1'b1;
    for (int index = 0; index < KERNEL_WORDS; index++) begin
      if (word_marked[index])
        write_kernel_word(index, ~kernels[index], "kernel write under scan_en");
    end
    scan_en = 1'b0;
    for (int index = 0; index < KERNEL_WORDS; index++) begin
      if (word_marked[index])
        check_kernel_word(index, kernels[index], "word written under scan_en");
    end
    $display("bench: %0d kernel words written under scan_en", marked);
    write_okay(ADDRESS_KCMD, 32'h1, "KCMD after scan_en writes");
    write_okay(ADDRESS_CTRL, 32'h0, "release after scan_en writes");
    coef_block = 1'b0;
    poll_status(STATUS_GRANT, 1'b0, 200, "release after scan_en writes");
    read_expect(ADDRESS_STATUS, 32'h2, "STATUS after scan_en writes");
    finish_set();

    // A normal BIST leaves every macro at zero, then short_b fills map bank 0
    test_mode = 1'b1;
    wait_cycles(20);
    tap.load_ir(MBIST_START);
    poll_status(STATUS_BIST_DONE, 1'b1, 4000, "BIST before scan_en");
    tap.load_ir(MBIST_STATUS);
    tap.read_status(bist_status);
    if (bist_status !== 12'h7FF)
      fail($sformatf("MBIST_STATUS %03h before scan_en, expected 7FF", bist_status));
    load_kernels("reload before BIST under scan_en");
    run_set("short_b");
    bist_under_scan_enable();

    // The March leaves zeros, so a reload brings traffic back
    read_status(status);
    if (status !== 32'h8)
      fail($sformatf("STATUS %08h after BIST under scan_en, expected 8", status));
    load_kernels("reload after BIST under scan_en");
    run_set("short_b");
    test_mode = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("sample_ns=%f", sample_ns));
    if (!$value$plusargs("vectors=%s", vector_dir))
      vector_dir = "tests/cases/vectors";
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    case (test_name)
      "workload":     watchdog_us = 200;
      "random":       watchdog_us = 300;
      "extremes":     watchdog_us = 200;
      "lmap":         watchdog_us = 300;
      "reset_core":   watchdog_us = 400;
      "reset_fabric": watchdog_us = 250;
      "reset_tap":    watchdog_us = 300;
      "kernel":       watchdog_us = 300;
      "bist":         watchdog_us = 300;
      "tap":          watchdog_us = 200;
      "scan_hold":    watchdog_us = 200;
      default:        abort_run($sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    $display("bench: test %s, seed %0d, core clock %.3f ns", test_name, seed, period_ns);
    read_kernels();
    reset_all();
    boot();
    case (test_name)
      "workload":     run_workload();
      "random":       run_random();
      "extremes":     run_extremes();
      "lmap":         run_lmap();
      "reset_core":   run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_tap":    run_reset_tap();
      "kernel":       run_kernel();
      "bist":         run_bist();
      "scan_hold":    run_scan_hold();
      default:        run_tap();
    endcase
    finish_run();
  end

endmodule
