// ============================================================================
// sequencer_order_tb.sv : pair sequencer inputs, buffer reads and waits
// ============================================================================

`timescale 1ns/1ps

module sequencer_order_tb;

  import lfnst_pkg::*;

  localparam real PERIOD_NS      = 1.0;
  localparam int  RESET_CYCLES   = 4;
  localparam int  READ_LATENCY   = 3;
  localparam int  SLOT_WORDS     = 32;
  localparam int  FILL_INTERVAL  = 6;
  localparam int  ENERGY_DELAY   = 60;
  localparam int  TIMEOUT_CYCLES = 20000;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic                    clk = 1'b0;
  logic                    rst = 1'b1;

  logic                    pair_valid      = 1'b0;
  logic [SLOT_BITS-1:0]    pair_slot       = '0;
  logic [1:0]              pair_kernel_set = '0;
  logic                    pair_transpose  = 1'b0;
  logic                    pair_class8     = 1'b0;
  logic                    pair_accept;

  logic [SLOT_BITS-1:0]    fill_slot       = '0;
  logic [5:0]              fill_count      = 6'd32;
  logic [SLOTS-1:0]        cb_energy_ready = '1;
  logic [SLOTS-1:0]        cr_energy_ready = '1;

  logic [1:0]              buffer_read_enable;
  logic [6:0]              buffer_read_address;
  logic [63:0]             buffer_read_data [2];

  logic                    kernel_read_enable;
  logic                    kernel_read_index;
  logic [7:0]              kernel_read_address;
  logic [COLUMNS*8-1:0]    kernel_read_data;

  logic                    issue_valid;
  logic                    issue_first;
  logic                    issue_last;
  logic signed [15:0]      issue_coefficient;
  logic [COLUMNS*8-1:0]    issue_weights;
  product_tag_t            issue_tag;

  pair_sequencer dut (
    .clk                 (clk),
    .rst                 (rst),
    .pair_valid          (pair_valid),
    .pair_slot           (pair_slot),
    .pair_kernel_set     (pair_kernel_set),
    .pair_transpose      (pair_transpose),
    .pair_class8         (pair_class8),
    .pair_accept         (pair_accept),
    .fill_slot           (fill_slot),
    .fill_count          (fill_count),
    .cb_energy_ready     (cb_energy_ready),
    .cr_energy_ready     (cr_energy_ready),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data0   (buffer_read_data[0]),
    .buffer_read_data1   (buffer_read_data[1]),
    .kernel_read_enable  (kernel_read_enable),
    .kernel_read_index   (kernel_read_index),
    .kernel_read_address (kernel_read_address),
    .kernel_read_data    (kernel_read_data),
    .issue_valid         (issue_valid),
    .issue_first         (issue_first),
    .issue_last          (issue_last),
    .issue_coefficient   (issue_coefficient),
    .issue_weights       (issue_weights),
    .issue_tag           (issue_tag)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // --------------------------------------------------------------------------
  // Stored values
  // --------------------------------------------------------------------------

  // Every slot's contents carry a generation number. A word of fill_slot at
  // or past fill_count still holds the previous generation, so a read of an
  // unwritten word also shows up as a wrong coefficient.
  int slot_generation [SLOTS];

  function automatic logic [15:0] coefficient_value(int generation, bit macro,
                                                    logic [6:0] address, logic [1:0] lane);
    logic [5:0] stamp;
    stamp = 6'(generation);
    return {stamp, macro, address, lane};
  endfunction

  function automatic logic [63:0] buffer_word(bit macro, logic [6:0] address);
    logic [SLOT_BITS-1:0] slot;
    int                   generation;
    slot       = {address[6:5], macro};
    generation = slot_generation[slot];
    if (slot == fill_slot && {1'b0, address[4:0]} >= fill_count) begin
      generation = generation - 1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      buffer_word[16*lane +: 16] = coefficient_value(generation, macro, address, 2'(lane));
    end
  endfunction

  function automatic logic [COLUMNS*8-1:0] kernel_row(bit index, logic [7:0] address);
    for (int column = 0; column < COLUMNS; column++) begin
      kernel_row[8*column +: 8] = (address ^ 8'(37 * column)) + 8'(index * column);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Coefficient buffer macros
  // --------------------------------------------------------------------------

  logic        buffer_address_valid [2];
  logic [6:0]  buffer_address [2];
  logic        buffer_array_valid [2];
  logic [63:0] buffer_array_word [2];

  initial begin
    for (int macro = 0; macro < 2; macro++) begin
      buffer_address_valid[macro] = 1'b0;
      buffer_array_valid[macro]   = 1'b0;
      buffer_read_data[macro]     = '0;
    end
  end

  // The output register keeps its word until the next read of the macro
  always @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      buffer_address_valid[macro] <= buffer_read_enable[macro];
      if (buffer_read_enable[macro]) begin
        buffer_address[macro] <= buffer_read_address;
      end
      buffer_array_valid[macro] <= buffer_address_valid[macro];
      if (buffer_address_valid[macro]) begin
        buffer_array_word[macro] <= buffer_word(macro[0], buffer_address[macro]);
      end
      if (buffer_array_valid[macro]) begin
        buffer_read_data[macro] <= buffer_array_word[macro];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Kernel store
  // --------------------------------------------------------------------------

  logic                 kernel_address_valid = 1'b0;
  logic                 kernel_index;
  logic [7:0]           kernel_address;
  logic                 kernel_array_valid = 1'b0;
  logic [COLUMNS*8-1:0] kernel_array_row;

  initial kernel_read_data = '0;

  always @(posedge clk) begin
    kernel_address_valid <= kernel_read_enable;
    if (kernel_read_enable) begin
      kernel_index   <= kernel_read_index;
      kernel_address <= kernel_read_address;
    end
    kernel_array_valid <= kernel_address_valid;
    if (kernel_address_valid) begin
      kernel_array_row <= kernel_row(kernel_index, kernel_address);
    end
    if (kernel_array_valid) begin
      kernel_read_data <= kernel_array_row;
    end
  end

  // --------------------------------------------------------------------------
  // Expected products
  // --------------------------------------------------------------------------

  typedef struct {
    int pair;
    int slot;
    int kernel_set;
    bit transpose;
    bit class8;
    int product;
    int generation;
  } product_t;

  product_t product_queue [$];

  function automatic int product_inputs(product_t item);
    return item.class8 ? 48 : 16;
  endfunction

  // Raster input to block position, then to buffer word and kernel row
  function automatic logic [143:0] input_key(product_t item, int raster);
    logic [5:0]           index;
    logic [2:0]           raster_row;
    logic [2:0]           raster_column;
    logic [2:0]           block_row;
    logic [2:0]           block_column;
    logic [SLOT_BITS-1:0] slot;
    logic                 component;
    logic [6:0]           word_address;
    logic [7:0]           kernel_address;
    logic [1:0]           kernel_set;
    logic [15:0]          coefficient;

    index = 6'(raster);
    if (!item.class8) begin
      raster_row    = {1'b0, index[3:2]};
      raster_column = {1'b0, index[1:0]};
    end else if (raster < 32) begin
      raster_row    = {1'b0, index[4:3]};
      raster_column = index[2:0];
    end else begin
      raster_row    = 3'd4 + {1'b0, index[3:2]};
      raster_column = {1'b0, index[1:0]};
    end
    block_row    = item.transpose ? raster_column : raster_row;
    block_column = item.transpose ? raster_row : raster_column;

    slot         = SLOT_BITS'(item.slot);
    component    = item.product[0];
    word_address = {slot[2:1], component, block_row, block_column[2]};
    coefficient  = coefficient_value(item.generation, slot[0], word_address, block_column[1:0]);

    kernel_set     = 2'(item.kernel_set);
    kernel_address = {kernel_set, item.class8 ? index : {2'b11, index[3:0]}};
    return {coefficient, kernel_row(item.product[1], kernel_address)};
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int errors = 0;

  function automatic void report_error(string text);
    errors++;
    $display("sequencer order: %s", text);
  endfunction

  function automatic string product_name(product_t item);
    return $sformatf("pair %0d product %0d (slot %0d, %s%s, set %0d)", item.pair, item.product,
                     item.slot, item.class8 ? "8x8" : "4x4", item.transpose ? " transposed" : "",
                     item.kernel_set);
  endfunction

  int              pairs_accepted      = 0;
  int              products_checked    = 0;
  int              wait_cycles         = 0;
  int              fill_overlap_reads  = 0;
  int              energy_late_seen    = 0;
  int              case_seen [2][2];
  int              macro_seen [2];
  int              kernel_set_seen [4];

  int              buffer_history [READ_LATENCY];
  int              kernel_history [READ_LATENCY];
  logic [SLOTS-1:0] cb_history [READ_LATENCY];
  logic [SLOTS-1:0] cr_history [READ_LATENCY];
  int              buffer_reads        = 0;
  int              kernel_reads        = 0;

  bit              in_product          = 1'b0;
  bit              energy_waited;
  product_t        current;
  int              issued;
  int              expected_inputs [logic [143:0]];

  initial begin
    for (int stage = 0; stage < READ_LATENCY; stage++) begin
      buffer_history[stage] = 0;
      kernel_history[stage] = 0;
      cb_history[stage]     = '1;
      cr_history[stage]     = '1;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_generation[slot] = 0;
    end
  end

  function automatic void close_product(bit last_seen);
    int missing;
    int reads_expected;

    if (!last_seen) begin
      report_error($sformatf("%s: no issue_last on input %0d", product_name(current), issued));
    end

    missing = 0;
    foreach (expected_inputs[key]) begin
      missing += expected_inputs[key];
    end
    if (missing != 0) begin
      report_error($sformatf("%s: %0d inputs never issued", product_name(current), missing));
    end

    reads_expected = product_inputs(current) / 4;
    if (buffer_reads != reads_expected) begin
      report_error($sformatf("%s: read count %0d buffer reads, expected %0d",
                             product_name(current), buffer_reads, reads_expected));
    end
    if (kernel_reads != product_inputs(current)) begin
      report_error($sformatf("%s: %0d kernel reads, expected %0d", product_name(current),
                             kernel_reads, product_inputs(current)));
    end

    if (energy_waited) begin
      energy_late_seen++;
    end
    buffer_reads = 0;
    kernel_reads = 0;
    products_checked++;
    in_product = 1'b0;
  endfunction

  always @(posedge clk) begin
    logic [SLOT_BITS-1:0] read_slot;
    logic [5:0]           read_word;
    logic [SLOTS-1:0]     cb_sampled;
    logic [SLOTS-1:0]     cr_sampled;
    logic [143:0]         key;
    product_tag_t         expected_tag;
    bit                   energy_ready;

    if (!rst) begin

      // Accepted pairs
      if (pair_valid && pair_accept) begin
        for (int product = 0; product < 4; product++) begin
          product_queue.push_back('{pairs_accepted, int'(pair_slot), int'(pair_kernel_set),
                                    pair_transpose, pair_class8, product,
                                    slot_generation[pair_slot]});
        end
        pairs_accepted++;
        case_seen[pair_class8][pair_transpose]++;
        macro_seen[pair_slot[0]]++;
        kernel_set_seen[pair_kernel_set]++;
      end
      if (pair_valid && !pair_accept && (in_product || product_queue.size() != 0)) begin
        wait_cycles++;
      end

      // Buffer reads against the write progress
      if (buffer_read_enable == 2'b11) begin
        report_error("both buffer macros read in one cycle");
      end
      for (int macro = 0; macro < 2; macro++) begin
        if (buffer_read_enable[macro]) begin
          read_slot = {buffer_read_address[6:5], macro[0]};
          read_word = {1'b0, buffer_read_address[4:0]};
          if (read_slot == fill_slot && read_word >= fill_count) begin
            report_error($sformatf("slot %0d word %0d read with only %0d words written",
                                   read_slot, read_word, fill_count));
          end
          if (read_slot == fill_slot && fill_count < 6'(SLOT_WORDS)) begin
            fill_overlap_reads++;
          end
        end
      end

      // Reads and energy flags aligned to the issue
      buffer_reads += buffer_history[READ_LATENCY-1];
      kernel_reads += kernel_history[READ_LATENCY-1];
      cb_sampled    = cb_history[READ_LATENCY-1];
      cr_sampled    = cr_history[READ_LATENCY-1];
      for (int stage = READ_LATENCY - 1; stage > 0; stage--) begin
        buffer_history[stage] = buffer_history[stage-1];
        kernel_history[stage] = kernel_history[stage-1];
        cb_history[stage]     = cb_history[stage-1];
        cr_history[stage]     = cr_history[stage-1];
      end
      buffer_history[0] = $countones(buffer_read_enable);
      kernel_history[0] = int'(kernel_read_enable);
      cb_history[0]     = cb_energy_ready;
      cr_history[0]     = cr_energy_ready;

      // Issued inputs
      if (!issue_valid && (issue_first || issue_last)) begin
        report_error("issue_first or issue_last without issue_valid");
      end

      if (issue_valid) begin
        if (!in_product) begin
          if (product_queue.size() == 0) begin
            report_error("input issued with no pair accepted");
          end else begin
            current = product_queue.pop_front();
            in_product    = 1'b1;
            energy_waited = 1'b0;
            issued        = 0;
            expected_inputs.delete();
            for (int raster = 0; raster < product_inputs(current); raster++) begin
              key = input_key(current, raster);
              if (expected_inputs.exists(key)) begin
                expected_inputs[key]++;
              end else begin
                expected_inputs[key] = 1;
              end
            end
            if (!issue_first) begin
              report_error($sformatf("%s: issue_first low on its first input",
                                     product_name(current)));
            end
          end
        end else if (issue_first) begin
          report_error($sformatf("%s: issue_first on input %0d", product_name(current), issued));
        end

        if (in_product) begin
          expected_tag = {SLOT_BITS'(current.slot), current.product[0], current.product[1],
                          current.product == 3};
          if (issue_tag !== expected_tag) begin
            report_error($sformatf("%s: tag %b, expected %b", product_name(current), issue_tag,
                                   expected_tag));
          end

          key = {issue_coefficient, issue_weights};
          if (expected_inputs.exists(key) && expected_inputs[key] > 0) begin
            expected_inputs[key]--;
          end else begin
            report_error($sformatf("%s: input set has no coefficient %h with kernel row %h",
                                   product_name(current), issue_coefficient, issue_weights));
          end
          issued++;

          energy_ready = current.product[0] ? cr_sampled[current.slot] : cb_sampled[current.slot];
          if (issue_last && !energy_ready) begin
            report_error($sformatf("%s: last input read before its energy flag",
                                   product_name(current)));
          end

          if (issue_last) begin
            if (issued != product_inputs(current)) begin
              report_error($sformatf("%s: issue_last on input %0d of %0d", product_name(current),
                                     issued, product_inputs(current)));
            end
            close_product(1'b1);
          end else if (issued == product_inputs(current)) begin
            close_product(1'b0);
          end
        end
      end

      // Products started while their energy flag was still clear
      if (in_product && !(current.product[0] ? cr_energy_ready[current.slot]
                                             : cb_energy_ready[current.slot])) begin
        energy_waited = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Inputs change on the falling edge, so the rising edge always samples
  // settled values, whichever order the simulator runs the processes in.
  task automatic offer_pair(int slot, int kernel_set, bit transpose, bit class8);
    int accepted_before;
    accepted_before = pairs_accepted;
    pair_valid      = 1'b1;
    pair_slot       = SLOT_BITS'(slot);
    pair_kernel_set = 2'(kernel_set);
    pair_transpose  = transpose;
    pair_class8     = class8;
    do begin
      @(negedge clk);
    end while (pairs_accepted == accepted_before);
    pair_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic refill_all_slots();
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_generation[slot] = slot_generation[slot] + 1;
    end
  endtask

  task automatic fill_over_time(int slot);
    fill_slot  = SLOT_BITS'(slot);
    fill_count = 6'd0;
    for (int count = 1; count <= SLOT_WORDS; count++) begin
      idle(FILL_INTERVAL);
      fill_count = 6'(count);
    end
  endtask

  task automatic release_energy_late(int slot, bit component);
    do begin
      @(negedge clk);
    end while (!(issue_valid && issue_tag.slot == SLOT_BITS'(slot) &&
                 issue_tag.component == component));
    idle(ENERGY_DELAY);
    if (component) begin
      cr_energy_ready[slot] = 1'b1;
    end else begin
      cb_energy_ready[slot] = 1'b1;
    end
  endtask

  task automatic drain();
    do begin
      @(negedge clk);
    end while (in_product || product_queue.size() != 0 || pair_valid);
    idle(READ_LATENCY + 2);
  endtask

  function automatic void finish_run();
    $display("sequencer order: %0d pairs, %0d products, %0d cycles with a pair waiting",
             pairs_accepted, products_checked, wait_cycles);
    if (errors == 0) begin
      $display("SEQUENCER ORDER PASS");
    end else begin
      $display("SEQUENCER ORDER FAIL");
    end
    $finish;
  endfunction

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    report_error($sformatf("timeout after %0d cycles", TIMEOUT_CYCLES));
    finish_run();
  end

  initial begin
    idle(RESET_CYCLES);
    rst = 1'b0;
    idle(1);

    // Complete slots, all four cases, back to back and from idle
    refill_all_slots();
    offer_pair(0, 0, 1'b0, 1'b0);
    offer_pair(1, 1, 1'b1, 1'b0);
    offer_pair(2, 2, 1'b0, 1'b1);
    offer_pair(3, 3, 1'b1, 1'b1);
    idle(5);
    offer_pair(5, 1, 1'b0, 1'b1);
    offer_pair(4, 2, 1'b1, 1'b0);
    idle(250);
    offer_pair(6, 3, 1'b1, 1'b1);
    offer_pair(7, 0, 1'b0, 1'b0);
    offer_pair(7, 2, 1'b1, 1'b1);
    offer_pair(0, 3, 1'b0, 1'b1);
    drain();

    // 8x8 transposed pair read while its slot is written
    refill_all_slots();
    fork
      fill_over_time(5);
      begin
        idle(1);
        offer_pair(5, 2, 1'b1, 1'b1);
        offer_pair(2, 0, 1'b0, 1'b0);
      end
    join
    drain();

    // 4x4 pair read while its slot is written
    refill_all_slots();
    fork
      fill_over_time(2);
      begin
        idle(1);
        offer_pair(2, 1, 1'b0, 1'b0);
        offer_pair(3, 3, 1'b1, 1'b0);
      end
    join
    drain();

    // Late energy flags
    refill_all_slots();
    cb_energy_ready[6] = 1'b0;
    cr_energy_ready[6] = 1'b0;
    cr_energy_ready[1] = 1'b0;
    fork
      release_energy_late(6, 1'b0);
      release_energy_late(6, 1'b1);
      release_energy_late(1, 1'b1);
      begin
        idle(1);
        offer_pair(6, 2, 1'b0, 1'b0);
        offer_pair(1, 3, 1'b1, 1'b1);
        offer_pair(4, 0, 1'b0, 1'b1);
      end
    join
    drain();

    // Stray reads and coverage
    if (buffer_reads != 0 || kernel_reads != 0) begin
      report_error($sformatf("%0d buffer and %0d kernel reads after the last product",
                             buffer_reads, kernel_reads));
    end
    for (int class8 = 0; class8 < 2; class8++) begin
      for (int transpose = 0; transpose < 2; transpose++) begin
        if (case_seen[class8][transpose] == 0) begin
          report_error($sformatf("no pair with class8 %0d, transpose %0d", class8, transpose));
        end
      end
    end
    for (int macro = 0; macro < 2; macro++) begin
      if (macro_seen[macro] == 0) begin
        report_error($sformatf("no pair on macro %0d", macro));
      end
    end
    for (int set = 0; set < 4; set++) begin
      if (kernel_set_seen[set] == 0) begin
        report_error($sformatf("no pair with kernel set %0d", set));
      end
    end
    if (wait_cycles == 0) begin
      report_error("no pair waited behind a running one");
    end
    if (fill_overlap_reads == 0) begin
      report_error("no read of a slot while it was being written");
    end
    if (energy_late_seen < 3) begin
      report_error($sformatf("only %0d products issued with their energy flag clear",
                             energy_late_seen));
    end

    finish_run();
  end

endmodule
