// ============================================================================
// coef_ingress.sv : coefficient port, pair slots and energies
// ============================================================================

// Low-power part: each slot's descriptor is clocked through a clock gate of
// its own, open only in a cycle that writes a field of that slot, since the
// descriptors hold their values for the whole life of a pair.

module coef_ingress
  import lfnst_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Coefficient stream
  input  logic                 coef_valid,
  output logic                 coef_ready,
  input  logic [63:0]          coef_data,

  // Intake control
  input  logic                 kernel_valid,
  input  logic                 intake_stop,
  output logic                 idle,

  // Coefficient buffer writes
  output logic [1:0]           buffer_write_enable,
  output logic [6:0]           buffer_write_address,
  output logic [63:0]          buffer_write_data,

  // Write progress
  output logic [SLOT_BITS-1:0] fill_slot,
  output logic [5:0]           fill_count,
  output logic [SLOTS-1:0]     cb_energy_ready,
  output logic [SLOTS-1:0]     cr_energy_ready,

  // Message queue head
  output logic                 message_valid,
  output logic                 message_marker,
  output logic [SLOT_BITS-1:0] message_slot,
  input  logic                 message_pop,

  // Lookup fields of the head message
  output logic [6:0]           lookup_mode,
  output logic [9:0]           lookup_luma_pos,
  output logic [1:0]           lookup_log2_width,
  output logic [1:0]           lookup_log2_height,
  output logic                 lookup_class8,

  // Kernel set from the lookup stage
  input  logic                 set_write_enable,
  input  logic [SLOT_BITS-1:0] set_write_slot,
  input  logic [1:0]           set_kernel_set,
  input  logic                 set_transpose,

  // Descriptor reads
  input  logic [SLOT_BITS-1:0] eval_slot,
  output pair_params_t         eval_params,
  input  logic [SLOT_BITS-1:0] decide_slot,
  output pair_params_t         decide_params,

  // Slot release
  input  logic                 release_valid
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int LAST_BEAT  = 33;
  localparam logic [6:0] MARKER_MODE = 7'd127;

  // ==========================================================================
  // Port and intake state
  // ==========================================================================

  logic [5:0]             beat_count;
  logic [SLOT_BITS-1:0]   slot_pointer;
  logic [SLOT_BITS-1:0]   intake_slot;
  logic [SLOT_BITS:0]     slots_used;
  logic [QUEUE_BITS:0]    messages_used;

  logic                   accept;
  logic                   accept_header;
  logic                   accept_pair;
  logic                   header_marker;
  logic                   at_header;
  logic                   at_last;
  logic [SLOT_BITS:0]     slots_kept;
  logic [QUEUE_BITS:0]    messages_kept;
  logic                   boundary_open;
  logic                   boundary_open_marker;
  logic                   ready_hold;
  logic                   ready_accept;
  logic                   ready_next;
  logic                   idle_hold;

  assign accept        = coef_valid & coef_ready;
  assign header_marker = coef_data[6:0] == MARKER_MODE;
  assign at_header     = beat_count == 6'd0;
  assign at_last       = beat_count == 6'(LAST_BEAT);
  assign accept_header = accept & at_header;
  assign accept_pair   = accept_header & !header_marker;

  // Ready is registered, and both of its next values come from registers,
  // so the port inputs only steer the final choice. Slots and queue entries
  // are reserved at acceptance. Nothing behind the port stalls inside a
  // message, so the beat register needs no skid entry.
  assign slots_kept    = slots_used - (SLOT_BITS+1)'(release_valid);
  assign messages_kept = messages_used - (QUEUE_BITS+1)'(message_pop);

  assign boundary_open        = kernel_valid
                              & !intake_stop
                              & (slots_kept != (SLOT_BITS+1)'(SLOTS))
                              & (messages_kept != (QUEUE_BITS+1)'(QUEUE_DEPTH));
  assign boundary_open_marker = kernel_valid
                              & !intake_stop
                              & (slots_kept != (SLOT_BITS+1)'(SLOTS))
                              & (messages_kept < (QUEUE_BITS+1)'(QUEUE_DEPTH - 1));

  // Ready after a cycle without a beat, and after one with a beat
  assign ready_hold = !at_header | boundary_open;

  always_comb begin
    if (!at_header) begin
      ready_accept = !at_last | boundary_open;
    end else if (header_marker) begin
      ready_accept = boundary_open_marker;
    end else begin
      ready_accept = 1'b1;
    end
  end

  assign ready_next = accept ? ready_accept : ready_hold;

  // Idle is reported only while the port is closed, so that no header can
  // be taken between a drained report and the grant or the March
  assign idle_hold = at_header
                   & !ready_hold
                   & (slots_kept == '0)
                   & (messages_kept == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_ready    <= 1'b0;
      beat_count    <= 6'd0;
      slot_pointer  <= '0;
      intake_slot   <= '0;
      slots_used    <= '0;
      messages_used <= '0;
      idle          <= 1'b0;
    end else begin
      coef_ready    <= ready_next;
      idle          <= !accept & idle_hold;
      slots_used    <= slots_kept + (SLOT_BITS+1)'(accept_pair);
      messages_used <= messages_kept + (QUEUE_BITS+1)'(accept_header);
      if (accept) begin
        if ((at_header && header_marker) || at_last) begin
          beat_count <= 6'd0;
        end else begin
          beat_count <= beat_count + 6'd1;
        end
      end
      if (accept_pair) begin
        slot_pointer <= slot_pointer + 1'b1;
        intake_slot  <= slot_pointer;
      end
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================

  logic                   beat_valid;
  logic [63:0]            beat_data;
  logic [63:0]            square_operands;
  logic [5:0]             beat_number;
  logic                   beat_marker;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // Loaded whenever ready, so the valid input steers no enable. The squares
  // take their own copy of the beat, away from the descriptor fan-out.
  always_ff @(posedge clk) begin
    if (coef_ready) begin
      beat_data       <= coef_data;
      square_operands <= coef_data;
      beat_number     <= beat_count;
      beat_marker     <= header_marker;
    end
  end

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic                   header0_valid;
  logic                   pair_header;
  logic                   header1_valid;
  logic                   coefficient_valid;
  logic [4:0]             coefficient_word;

  logic [1:0]             header_log2_width;
  logic [1:0]             header_log2_height;
  logic                   header_class8;
  logic                   header_keep8;

  assign header0_valid      = beat_valid & (beat_number == 6'd0);
  assign pair_header        = header0_valid & !beat_marker;
  assign header1_valid      = beat_valid & (beat_number == 6'd1);
  assign coefficient_valid  = beat_valid & (beat_number >= 6'd2);
  assign coefficient_word   = beat_number[4:0] - 5'd2;

  assign header_log2_width  = beat_data[20:19];
  assign header_log2_height = beat_data[22:21];
  assign header_class8      = (header_log2_width != 2'd0) & (header_log2_height != 2'd0);
  assign header_keep8       = (header_log2_width == header_log2_height) & !header_log2_width[1];

  // Coefficient buffer writes
  assign buffer_write_enable[0] = coefficient_valid & !intake_slot[0];
  assign buffer_write_enable[1] = coefficient_valid & intake_slot[0];
  assign buffer_write_address   = {intake_slot[2:1], coefficient_word};
  assign buffer_write_data      = beat_data;

  // Write progress of the slot being filled. A word counted here has had
  // its write presented, so a read presented from the next cycle sees it.
  logic                   intake_class8;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_slot  <= '0;
      fill_count <= 6'd0;
    end else if (pair_header) begin
      fill_slot  <= intake_slot;
      fill_count <= 6'd0;
    end else if (coefficient_valid) begin
      fill_count <= fill_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_header) begin
      intake_class8 <= header_class8;
    end
  end

  // ==========================================================================
  // Message queue
  // ==========================================================================

  // Entries carry the fields of the lookup stage, so that it reads them
  // through one multiplexer instead of through the slot descriptors
  logic                   queue_marker [QUEUE_DEPTH];
  logic [SLOT_BITS-1:0]   queue_slot [QUEUE_DEPTH];
  logic [6:0]             queue_mode [QUEUE_DEPTH];
  logic [9:0]             queue_luma_pos [QUEUE_DEPTH];
  logic [1:0]             queue_log2_width [QUEUE_DEPTH];
  logic [1:0]             queue_log2_height [QUEUE_DEPTH];
  logic                   queue_class8 [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0]  queue_write_pointer;
  logic [QUEUE_BITS-1:0]  queue_read_pointer;
  logic [QUEUE_BITS:0]    queue_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
    end else begin
      if (header0_valid) begin
        queue_write_pointer <= queue_write_pointer + 1'b1;
      end
      if (message_pop) begin
        queue_read_pointer <= queue_read_pointer + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(header0_valid) - (QUEUE_BITS+1)'(message_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (header0_valid) begin
      queue_marker[queue_write_pointer]      <= beat_marker;
      queue_slot[queue_write_pointer]        <= intake_slot;
      queue_mode[queue_write_pointer]        <= beat_data[6:0];
      queue_luma_pos[queue_write_pointer]    <= beat_data[32:23];
      queue_log2_width[queue_write_pointer]  <= header_log2_width;
      queue_log2_height[queue_write_pointer] <= header_log2_height;
      queue_class8[queue_write_pointer]      <= header_class8;
    end
  end

  assign message_valid      = queue_count != '0;
  assign message_marker     = queue_marker[queue_read_pointer];
  assign message_slot       = queue_slot[queue_read_pointer];
  assign lookup_mode        = queue_mode[queue_read_pointer];
  assign lookup_luma_pos    = queue_luma_pos[queue_read_pointer];
  assign lookup_log2_width  = queue_log2_width[queue_read_pointer];
  assign lookup_log2_height = queue_log2_height[queue_read_pointer];
  assign lookup_class8      = queue_class8[queue_read_pointer];

  // ==========================================================================
  // Energy pipeline
  // ==========================================================================

  // Each square is split into small products, x = 256 high + low, with the
  // cross term taken on each nibble of low, so that no stage holds more
  // than an 8x8 multiply
  logic                   product_valid;
  logic                   product_component;
  logic                   product_first;
  logic                   product_last;
  logic                   product_region;
  logic [SLOT_BITS-1:0]   product_slot;
  logic [14:0]            product_high_high [4];
  logic signed [12:0]     product_high_upper [4];
  logic signed [12:0]     product_high_lower [4];
  logic [15:0]            product_low_low [4];

  logic [3:0]             word_in_component;
  logic                   region8;
  logic                   region4;

  assign word_in_component = coefficient_word[3:0];
  assign region8           = !word_in_component[3] | !word_in_component[0];
  assign region4           = !word_in_component[3] & !word_in_component[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= coefficient_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (coefficient_valid) begin
      product_component <= coefficient_word[4];
      product_first     <= word_in_component == 4'd0;
      product_last      <= word_in_component == 4'd15;
      product_region    <= intake_class8 ? region8 : region4;
      product_slot      <= intake_slot;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_product
    logic signed [7:0] high;
    logic        [7:0] low;
    logic signed [14:0] high_squared;

    assign high         = square_operands[16*lane+15:16*lane+8];
    assign low          = square_operands[16*lane+7:16*lane];
    assign high_squared = high * high;

    always_ff @(posedge clk) begin
      if (coefficient_valid) begin
        product_high_high[lane]  <= high_squared;
        product_high_upper[lane] <= high * $signed({1'b0, low[7:4]});
        product_high_lower[lane] <= high * $signed({1'b0, low[3:0]});
        product_low_low[lane]    <= low * low;
      end
    end
  end

  // Squares
  logic                   square_valid;
  logic                   square_component;
  logic                   square_first;
  logic                   square_last;
  logic                   square_region;
  logic [SLOT_BITS-1:0]   square_slot;
  logic [30:0]            square [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      square_component <= product_component;
      square_first     <= product_first;
      square_last      <= product_last;
      square_region    <= product_region;
      square_slot      <= product_slot;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_square
    logic [30:0] high_term;
    logic [30:0] upper_term;
    logic [30:0] lower_term;
    logic [30:0] low_term;

    // The square is below 2^31, so the sum is taken modulo 2^31
    assign high_term  = {product_high_high[lane], 16'd0};
    assign upper_term = {{5{product_high_upper[lane][12]}}, product_high_upper[lane], 13'd0};
    assign lower_term = {{9{product_high_lower[lane][12]}}, product_high_lower[lane], 9'd0};
    assign low_term   = {15'd0, product_low_low[lane]};

    always_ff @(posedge clk) begin
      if (product_valid) begin
        square[lane] <= high_term + upper_term + lower_term + low_term;
      end
    end
  end

  // Beat energy
  logic                   beat_energy_valid;
  logic                   beat_energy_component;
  logic                   beat_energy_first;
  logic                   beat_energy_last;
  logic                   beat_energy_region;
  logic [SLOT_BITS-1:0]   beat_energy_slot;
  logic [32:0]            beat_energy;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_energy_valid <= 1'b0;
    end else begin
      beat_energy_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      beat_energy_component <= square_component;
      beat_energy_first     <= square_first;
      beat_energy_last      <= square_last;
      beat_energy_region    <= square_region;
      beat_energy_slot      <= square_slot;
      beat_energy           <= 33'(square[0]) + 33'(square[1]) + 33'(square[2]) + 33'(square[3]);
    end
  end

  // Region and rest accumulators
  logic [36:0]            region_energy;
  logic [36:0]            rest_energy;
  logic [36:0]            region_energy_next;
  logic [36:0]            rest_energy_next;
  logic [36:0]            region_term;
  logic [36:0]            rest_term;

  assign region_term        = beat_energy_region ? 37'(beat_energy) : 37'd0;
  assign rest_term          = beat_energy_region ? 37'd0 : 37'(beat_energy);
  assign region_energy_next = (beat_energy_first ? 37'd0 : region_energy) + region_term;
  assign rest_energy_next   = (beat_energy_first ? 37'd0 : rest_energy) + rest_term;

  always_ff @(posedge clk) begin
    if (beat_energy_valid) begin
      region_energy <= region_energy_next;
      rest_energy   <= rest_energy_next;
    end
  end

  // Finished energies are copied to the descriptor a cycle later, from the
  // accumulators rather than the adders, to keep the adders' load small
  logic                   energy_done;
  logic                   energy_component;
  logic [SLOT_BITS-1:0]   energy_slot;
  logic                   cb_energy_done;
  logic                   cr_energy_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      energy_done <= 1'b0;
    end else begin
      energy_done <= beat_energy_valid & beat_energy_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_energy_valid) begin
      energy_component <= beat_energy_component;
      energy_slot      <= beat_energy_slot;
    end
  end

  assign cb_energy_done = energy_done & !energy_component;
  assign cr_energy_done = energy_done & energy_component;

  // ==========================================================================
  // Slot descriptors
  // ==========================================================================

  // Each slot's descriptor is a register of its own, read through a net array,
  // so the slots are not taken for one memory with eight write ports
  pair_params_t           descriptor [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_descriptor

    logic header_write;
    logic outside_write;
    logic cb_energy_write;
    logic cr_energy_write;
    logic set_write;
    logic descriptor_enable;
    logic descriptor_clk;
    pair_params_t descriptor_q;

    assign header_write      = pair_header & (intake_slot == SLOT_BITS'(slot));
    assign outside_write     = header1_valid & (intake_slot == SLOT_BITS'(slot));
    assign cb_energy_write   = cb_energy_done & (energy_slot == SLOT_BITS'(slot));
    assign cr_energy_write   = cr_energy_done & (energy_slot == SLOT_BITS'(slot));
    assign set_write         = set_write_enable & (set_write_slot == SLOT_BITS'(slot));
    assign descriptor_enable = header_write | outside_write | cb_energy_write | cr_energy_write | set_write;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (descriptor_enable),
      .scan_en   (scan_en),
      .gated_clk (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      if (header_write) begin
        descriptor_q.qp_cb  <= beat_data[12:7];
        descriptor_q.qp_cr  <= beat_data[18:13];
        descriptor_q.class8 <= header_class8;
        descriptor_q.keep8  <= header_keep8;
        descriptor_q.cost0  <= beat_data[63:33];
      end

      if (outside_write) begin
        descriptor_q.outside_energy_cb <= beat_data[31:0];
        descriptor_q.outside_energy_cr <= beat_data[63:32];
      end

      if (cb_energy_write) begin
        descriptor_q.region_energy_cb <= region_energy;
        descriptor_q.rest_energy_cb   <= rest_energy;
      end

      if (cr_energy_write) begin
        descriptor_q.region_energy_cr <= region_energy;
        descriptor_q.rest_energy_cr   <= rest_energy;
      end

      if (set_write) begin
        descriptor_q.kernel_set <= set_kernel_set;
        descriptor_q.transpose  <= set_transpose;
      end
    end

    assign descriptor[slot] = descriptor_q;

  end

  // Energy flags
  always_ff @(posedge clk) begin
    if (rst) begin
      cb_energy_ready <= '0;
      cr_energy_ready <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (pair_header && intake_slot == SLOT_BITS'(slot)) begin
          cb_energy_ready[slot] <= 1'b0;
          cr_energy_ready[slot] <= 1'b0;
        end
        if (cb_energy_done && energy_slot == SLOT_BITS'(slot)) begin
          cb_energy_ready[slot] <= 1'b1;
        end
        if (cr_energy_done && energy_slot == SLOT_BITS'(slot)) begin
          cr_energy_ready[slot] <= 1'b1;
        end
      end
    end
  end

  // Descriptor reads
  assign eval_params        = descriptor[eval_slot];
  assign decide_params      = descriptor[decide_slot];

endmodule
