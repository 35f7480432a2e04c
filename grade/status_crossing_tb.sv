// ============================================================================
// status_crossing_tb.sv : BIST running and done into hclk and tck
// ============================================================================

`timescale 1ns/1ps

module status_crossing_tb;

  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real TCK_PERIOD_NS    = 20.0;
  localparam real PS               = 0.001;

  // The new state must show from the third reader edge after the later
  // arrival on. Two edges are the synchronizer's, and the third is the hold
  // of running, which a core reset during a test waits out in full.
  localparam int BOUND_EDGES = 3;

  // The core period is 0.833 ns unless +core_period_ns gives another; the
  // widest skew is one core period.
  function automatic real core_period_from_plusargs();
    real period = 0.833;
    void'($value$plusargs("core_period_ns=%f", period));
    return period;
  endfunction

  localparam int SKEWS = 7;
  real CORE_PERIOD_NS  = core_period_from_plusargs();
  int  SKEW_PS [SKEWS] = '{2, 5, 20, 100, 300, 600, $rtoi(core_period_from_plusargs() * 1000.0 + 0.5)};

  localparam int SETTLE_EDGES  = 4;
  localparam int WATCH_EDGES   = 7;
  localparam int SPLIT_EDGES   = 6;
  localparam int IDLE_STEPS    = 10;
  localparam int MESSAGE_LIMIT = 40;

  localparam logic [3:0] INSTR_MBIST_STATUS = 4'b1001;
  localparam logic [9:0] PASS_BITS          = 10'b10_1100_0101;

  // --------------------------------------------------------------------------
  // Views and changes
  // --------------------------------------------------------------------------

  // A view is {running, done} as one read shows it
  localparam logic [1:0] IDLE    = 2'b00;
  localparam logic [1:0] DONE    = 2'b01;
  localparam logic [1:0] RUNNING = 2'b10;
  localparam logic [1:0] BOTH    = 2'b11;

  typedef enum int {TEST_END, START_FROM_DONE, START_FROM_IDLE, CORE_RESET} change_t;

  localparam int FABRIC = 0;
  localparam int TAP    = 1;

  typedef enum int {TOGETHER, HELD, ORDER, BOUND, PASS, UNKNOWN, SETUP, CHECKS} check_t;

  string side_names  [2]      = '{"fabric", "tap"};
  string check_names [CHECKS] = '{"together", "held", "order", "bound", "pass", "unknown", "setup"};

  function automatic logic [1:0] old_view(input change_t change);
    case (change)
      TEST_END, CORE_RESET: return RUNNING;
      START_FROM_DONE:      return DONE;
      default:              return IDLE;
    endcase
  endfunction

  function automatic logic [1:0] new_view(input change_t change);
    case (change)
      TEST_END:   return DONE;
      CORE_RESET: return IDLE;
      default:    return RUNNING;
    endcase
  endfunction

  // Position of a view in the only order a change may show, or -1
  function automatic int rank(input change_t change, input logic [1:0] view);
    case (change)
      TEST_END:        return (view == RUNNING) ? 0 : (view == DONE) ? 1 : -1;
      START_FROM_DONE: return (view == DONE) ? 0 : (view == IDLE) ? 1 : (view == RUNNING) ? 2 : -1;
      START_FROM_IDLE: return (view == IDLE) ? 0 : (view == RUNNING) ? 1 : -1;
      default:         return (view == RUNNING) ? 0 : (view == IDLE) ? 1 : -1;
    endcase
  endfunction

  function automatic string view_name(input logic [1:0] view);
    if ($isunknown(view))
      return $sformatf("%b", view);
    case (view)
      IDLE:    return "idle";
      DONE:    return "done";
      RUNNING: return "running";
      default: return "running and done";
    endcase
  endfunction

  function automatic string change_name(input change_t change);
    case (change)
      TEST_END:        return "test end";
      START_FROM_DONE: return "start from done";
      START_FROM_IDLE: return "start from idle";
      default:         return "core reset";
    endcase
  endfunction

  // Reader edges at view_edge and before it that come after arrival
  function automatic int edges_since(input realtime arrival, input realtime view_edge,
                                     input real period);
    int count = 0;
    while (view_edge - count * period > arrival)
      count++;
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------

  int failures [2][CHECKS];
  int shown    [2];
  int failure_total = 0;

  task automatic fail(input int side, input check_t check, input string message);
    failures[side][check]++;
    failure_total++;
    shown[side]++;
    if (shown[side] <= MESSAGE_LIMIT)
      $display("status crossing: %s %s: %s", side_names[side], check_names[check], message);
    else if (shown[side] == MESSAGE_LIMIT + 1)
      $display("status crossing: %s: further messages counted only", side_names[side]);
  endtask

  // One view of one case. A reader that cannot yet have passed the first
  // arrival through both stages must show the old state.
  task automatic judge(input int side, input string label, input change_t change,
                       input logic [1:0] view, input int after_first, input int after_later,
                       inout int last_rank);
    int view_rank;

    if ($isunknown(view)) begin
      fail(side, UNKNOWN, $sformatf("%s shows %s", label, view_name(view)));
      return;
    end

    view_rank = rank(change, view);
    if (view == BOTH)
      fail(side, TOGETHER, $sformatf("%s shows running and done together", label));
    else if (change == TEST_END && view == IDLE)
      fail(side, HELD, $sformatf("%s shows neither running nor done", label));
    else if (view_rank < 0)
      fail(side, ORDER, $sformatf("%s shows %s, which a %s never passes through", label,
                                  view_name(view), change_name(change)));
    else if (view_rank < last_rank)
      fail(side, ORDER, $sformatf("%s shows %s again", label, view_name(view)));
    else if (after_first <= 1 && view != old_view(change))
      fail(side, ORDER, $sformatf("%s shows %s before the change can cross", label,
                                  view_name(view)));

    if (after_later >= BOUND_EDGES && view != new_view(change))
      fail(side, BOUND, $sformatf("%s shows %s %0d edges after the later arrival, not %s", label,
                                  view_name(view), after_later, view_name(new_view(change))));

    if (view_rank > last_rank)
      last_rank = view_rank;
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  // The first arrival lies first_offset_ps from the reader's split edge and
  // the second skew_ps after it. A change of one bit has no second arrival.
  typedef struct {
    change_t change;
    logic    running_first;
    int      first_offset_ps;
    int      skew_ps;
  } case_t;

  case_t cases [$];

  function automatic void add_case(input change_t change, input logic running_first,
                                   input int first_offset_ps, input int skew_ps);
    case_t entry;
    entry.change          = change;
    entry.running_first   = running_first;
    entry.first_offset_ps = first_offset_ps;
    entry.skew_ps         = skew_ps;
    cases.push_back(entry);
  endfunction

  // The split edge lies 1 ps after the first arrival, midway, and 1 ps
  // before the second
  function automatic void plan_cases();
    change_t both_bits [2] = '{TEST_END, START_FROM_DONE};
    change_t one_bit   [2] = '{START_FROM_IDLE, CORE_RESET};
    int      leads     [3];

    foreach (both_bits[change_index]) begin
      for (int order = 0; order < 2; order++) begin
        for (int skew_index = 0; skew_index < SKEWS; skew_index++) begin
          leads = '{1, SKEW_PS[skew_index] / 2, SKEW_PS[skew_index] - 1};
          for (int lead_index = 0; lead_index < 3; lead_index++) begin
            if (lead_index > 0 && leads[lead_index] == leads[lead_index - 1])
              continue;
            add_case(both_bits[change_index], order == 0, -leads[lead_index], SKEW_PS[skew_index]);
          end
        end
      end
    end

    foreach (one_bit[change_index]) begin
      add_case(one_bit[change_index], 1'b1, -1, 0);
      add_case(one_bit[change_index], 1'b1, 1, 0);
    end
  endfunction

  function automatic string case_label(input int side, input case_t entry);
    if ((old_view(entry.change) ^ new_view(entry.change)) != 2'b11)
      return $sformatf("%s %s, arrival %0d ps from the split edge", side_names[side],
                       change_name(entry.change), entry.first_offset_ps);
    return $sformatf("%s %s, %s first, skew %0d ps, lead %0d ps", side_names[side],
                     change_name(entry.change), entry.running_first ? "running" : "done",
                     entry.skew_ps, -entry.first_offset_ps);
  endfunction

  function automatic realtime later_arrival(input case_t entry, input realtime split_time);
    if ((old_view(entry.change) ^ new_view(entry.change)) != 2'b11)
      return split_time + entry.first_offset_ps * PS;
    return split_time + (entry.first_offset_ps + entry.skew_ps) * PS;
  endfunction

  // --------------------------------------------------------------------------
  // BIST controller model
  // --------------------------------------------------------------------------

  logic        c_bist_running = 1'b0;
  logic        c_bist_done    = 1'b0;
  logic [11:0] bist_status    = {2'b00, PASS_BITS};

  // bit_index 1 is running and 0 is done, as in a view
  task automatic arrive(input int side, input int bit_index, input logic value);
    if (side == TAP)
      bist_status[10 + bit_index] = value;
    else if (bit_index == 1)
      c_bist_running = value;
    else
      c_bist_done = value;
  endtask

  // Both bits in one time step, as no reader edge can split them
  task automatic preset(input int side, input logic [1:0] view);
    arrive(side, 1, view[1]);
    arrive(side, 0, view[0]);
  endtask

  task automatic arrivals(input int side, input case_t entry, input realtime split_time);
    logic [1:0] old_state;
    logic [1:0] new_state;
    int         first;

    old_state = old_view(entry.change);
    new_state = new_view(entry.change);
    if ((old_state ^ new_state) == 2'b11)
      first = entry.running_first ? 1 : 0;
    else
      first = ((old_state ^ new_state) == RUNNING) ? 1 : 0;

    #(split_time + entry.first_offset_ps * PS - $realtime);
    arrive(side, first, new_state[first]);
    if ((old_state ^ new_state) == 2'b11) begin
      #(entry.skew_ps * PS);
      arrive(side, 1 - first, new_state[1 - first]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Bridge and TAP
  // --------------------------------------------------------------------------

  logic        hclk     = 1'b0;
  logic        hresetn  = 1'b0;
  logic        clk_core = 1'b0;
  logic        rst_core = 1'b1;
  logic        tck      = 1'b0;
  logic        trst_n   = 1'b0;
  logic        tms      = 1'b1;
  logic        tdi      = 1'b0;
  logic        f_grant;
  logic        f_kernel_valid;
  logic        f_bist_running;
  logic        f_bist_done;
  logic        f_busy;
  logic        f_done;
  logic        f_abort;
  logic [63:0] f_read_data;
  logic        c_load;
  logic        c_fabric_saw_low;
  logic        c_idle;
  logic        c_request;
  logic        c_write;
  logic        c_command;
  logic [1:0]  c_macro;
  logic [7:0]  c_address;
  logic [63:0] c_write_data;
  logic        tdo;
  logic        tdo_en;
  logic        bist_request;

  kernel_bridge u_kernel_bridge (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .f_load           (1'b0),
    .f_grant          (f_grant),
    .f_kernel_valid   (f_kernel_valid),
    .f_bist_running   (f_bist_running),
    .f_bist_done      (f_bist_done),
    .f_request        (1'b0),
    .f_write          (1'b0),
    .f_command        (1'b0),
    .f_macro          (2'd0),
    .f_address        (8'd0),
    .f_write_data     (64'd0),
    .f_busy           (f_busy),
    .f_done           (f_done),
    .f_abort          (f_abort),
    .f_read_data      (f_read_data),
    .clk              (clk_core),
    .rst              (rst_core),
    .c_grant          (1'b0),
    .c_load           (c_load),
    .c_fabric_saw_low (c_fabric_saw_low),
    .c_idle           (c_idle),
    .c_kernel_valid   (1'b0),
    .c_bist_running   (c_bist_running),
    .c_bist_done      (c_bist_done),
    .c_request        (c_request),
    .c_write          (c_write),
    .c_command        (c_command),
    .c_macro          (c_macro),
    .c_address        (c_address),
    .c_write_data     (c_write_data),
    .c_done           (1'b0),
    .c_read_data      (64'd0)
  );

  tap_ctrl u_tap_ctrl (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .bist_request (bist_request),
    .bist_status  (bist_status)
  );

  always #(FABRIC_PERIOD_NS / 2.0) hclk = ~hclk;
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(TCK_PERIOD_NS / 2.0) tck = ~tck;

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  // Edges outside a case are checked here, edges inside by the case itself
  logic fabric_checking = 1'b0;
  logic fabric_in_case  = 1'b0;

  always @(posedge hclk) begin
    #(PS);
    if (fabric_checking && !fabric_in_case) begin
      if ($isunknown({f_bist_running, f_bist_done}))
        fail(FABRIC, UNKNOWN, $sformatf("%0.3f ns: running %b, done %b", $realtime,
                                        f_bist_running, f_bist_done));
      else if (f_bist_running && f_bist_done)
        fail(FABRIC, TOGETHER, $sformatf("%0.3f ns: running and done together", $realtime));
    end
  end

  int fabric_cases = 0;

  task automatic fabric_case(input case_t entry);
    string      label;
    realtime    split_time;
    realtime    first_time;
    realtime    later_time;
    realtime    edge_time;
    int         last_rank;
    logic [1:0] view;

    label = case_label(FABRIC, entry);
    preset(FABRIC, old_view(entry.change));
    repeat (SETTLE_EDGES) @(posedge hclk);

    fabric_in_case = 1'b1;
    last_rank      = 0;
    split_time     = $realtime + 2 * FABRIC_PERIOD_NS;
    first_time     = split_time + entry.first_offset_ps * PS;
    later_time     = later_arrival(entry, split_time);
    fork
      arrivals(FABRIC, entry, split_time);
      repeat (WATCH_EDGES) begin
        @(posedge hclk);
        edge_time = $realtime;
        #(PS);
        view = {f_bist_running, f_bist_done};
        judge(FABRIC, $sformatf("%s, split edge %0d", label,
                                $rtoi((edge_time - split_time) / FABRIC_PERIOD_NS)),
              entry.change, view, edges_since(first_time, edge_time, FABRIC_PERIOD_NS),
              edges_since(later_time, edge_time, FABRIC_PERIOD_NS), last_rank);
      end
    join
    fabric_in_case = 1'b0;
    fabric_cases++;
  endtask

  // --------------------------------------------------------------------------
  // TAP driver
  // --------------------------------------------------------------------------

  // tms and tdi change at the falling edge and tdo is taken at the rising
  // edge. Every step returns at its rising edge.
  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_walk(input logic mode);
    logic unused;
    tap_step(mode, 1'b0, unused);
  endtask

  task automatic tap_idle(input int steps);
    repeat (steps) tap_walk(1'b0);
  endtask

  task automatic tap_reset();
    trst_n = 1'b0;
    tms    = 1'b1;
    repeat (3) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    repeat (5) tap_walk(1'b1);
    tap_walk(1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic load_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_walk(1'b1);
    tap_walk(1'b1);
    tap_walk(1'b0);
    tap_walk(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      tap_step(bit_index == 3, code[bit_index], captured[bit_index]);
    tap_walk(1'b1);
    tap_walk(1'b0);
    if (captured !== 4'b0101)
      fail(TAP, SETUP, $sformatf("Capture-IR gave %b, not 0101", captured));
  endtask

  // The capture edge is the one that leaves Capture-DR
  task automatic read_status(output logic [11:0] status, output realtime capture_time);
    tap_walk(1'b1);
    tap_walk(1'b0);
    tap_walk(1'b0);
    capture_time = $realtime;
    for (int bit_index = 0; bit_index < 12; bit_index++)
      tap_step(bit_index == 11, 1'b0, status[bit_index]);
    tap_walk(1'b1);
    tap_walk(1'b0);
  endtask

  // --------------------------------------------------------------------------
  // TAP side
  // --------------------------------------------------------------------------

  int tap_captures = 0;

  // One read for each split edge from the capture edge back, so that the
  // reads of one case pass from the old state to the new one
  task automatic tap_case(input case_t entry);
    string       label;
    realtime     expected_capture;
    realtime     capture_time;
    realtime     split_time;
    realtime     first_time;
    realtime     later_time;
    int          last_rank;
    logic [11:0] status;
    logic [9:0]  expected_pass;

    last_rank = 0;
    for (int split_edge = 0; split_edge < SPLIT_EDGES; split_edge++) begin
      label = $sformatf("%s, split %0d edges before capture", case_label(TAP, entry), split_edge);
      tap_idle(1);
      preset(TAP, old_view(entry.change));
      expected_capture = $realtime + (IDLE_STEPS + 3) * TCK_PERIOD_NS;
      split_time       = expected_capture - split_edge * TCK_PERIOD_NS;
      first_time       = split_time + entry.first_offset_ps * PS;
      later_time       = later_arrival(entry, split_time);
      fork
        arrivals(TAP, entry, split_time);
        begin
          tap_idle(IDLE_STEPS);
          read_status(status, capture_time);
        end
      join

      if (capture_time != expected_capture)
        fail(TAP, SETUP, $sformatf("%s: capture at %0.3f ns, planned at %0.3f ns", label,
                                   capture_time, expected_capture));

      // The capture loads the view left by the edge before it
      judge(TAP, label, entry.change, status[11:10],
            edges_since(first_time, capture_time - TCK_PERIOD_NS, TCK_PERIOD_NS),
            edges_since(later_time, capture_time - TCK_PERIOD_NS, TCK_PERIOD_NS), last_rank);

      expected_pass = (status[10] === 1'b1) ? PASS_BITS : 10'd0;
      if (status[9:0] !== expected_pass)
        fail(TAP, PASS, $sformatf("%s: pass bits %b with done %b", label, status[9:0],
                                  status[10]));
      tap_captures++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    plan_cases();

    // Resets
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_core);
    rst_core = 1'b0;
    tap_reset();
    load_instruction(INSTR_MBIST_STATUS);
    repeat (SETTLE_EDGES) @(posedge hclk);
    fabric_checking = 1'b1;

    foreach (cases[index])
      fabric_case(cases[index]);

    foreach (cases[index])
      tap_case(cases[index]);

    // Summary
    $display("status crossing: %0d cases, %0d fabric runs, %0d TAP captures, bound %0d reader edges, core period %0.3f ns",
             cases.size(), fabric_cases, tap_captures, BOUND_EDGES, CORE_PERIOD_NS);
    for (int side = 0; side < 2; side++)
      for (int check = 0; check < CHECKS; check++)
        if (failures[side][check] != 0)
          $display("status crossing: %s %s failed %0d times", side_names[side],
                   check_names[check], failures[side][check]);

    if (fabric_cases == 0 || tap_captures == 0 || failure_total != 0) begin
      $error("%0d status crossing failures", failure_total);
      $display("STATUS CROSSING FAIL");
    end else begin
      $display("STATUS CROSSING PASS");
    end
    $finish;
  end

endmodule
