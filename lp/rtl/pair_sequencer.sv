// ============================================================================
// pair_sequencer.sv : product order, kernel and coefficient reads
// ============================================================================

// Low-power part: the inputs of a product are issued in the coefficient
// buffer's word order, four inputs to a word, and each word is read once for
// its four inputs. The kernel address of each input is its index in the
// region's raster order, transposed where the pair is. The order of the
// inputs within a product is free, since every partial sum of at most 48
// products of a 16-bit input and an 8-bit weight lies within
// 48 x 32,768 x 128 = 201,326,592, below 2^29, so the 30-bit sum is exact in
// any order.

module pair_sequencer
  import lfnst_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // Looked-up pair
  input  logic                      pair_valid,
  input  logic [SLOT_BITS-1:0]      pair_slot,
  input  logic [1:0]                pair_kernel_set,
  input  logic                      pair_transpose,
  input  logic                      pair_class8,
  output logic                      pair_accept,

  // Write progress
  input  logic [SLOT_BITS-1:0]      fill_slot,
  input  logic [5:0]                fill_count,
  input  logic [SLOTS-1:0]          cb_energy_ready,
  input  logic [SLOTS-1:0]          cr_energy_ready,

  // Coefficient buffer reads
  output logic [1:0]                buffer_read_enable,
  output logic [6:0]                buffer_read_address,
  input  logic [63:0]               buffer_read_data0,
  input  logic [63:0]               buffer_read_data1,

  // Kernel reads
  output logic                      kernel_read_enable,
  output logic                      kernel_read_index,
  output logic [7:0]                kernel_read_address,
  input  logic [COLUMNS*8-1:0]      kernel_read_data,

  // Array issue
  output logic                      issue_valid,
  output logic                      issue_first,
  output logic                      issue_last,
  output logic signed [15:0]        issue_coefficient,
  output logic [COLUMNS*8-1:0]      issue_weights,
  output product_tag_t              issue_tag
);

  localparam int READ_LATENCY = 3;

  // ==========================================================================
  // Read position
  // ==========================================================================

  logic                   active;
  logic [SLOT_BITS-1:0]   slot;
  logic [1:0]             kernel_set;
  logic                   transpose;
  logic                   class8;
  logic [1:0]             product;
  logic [5:0]             step;

  // An idle sequencer reads straight from the hand-off register, so the
  // first read of a pair costs no cycle of its own
  logic [SLOT_BITS-1:0]   read_slot;
  logic [1:0]             read_kernel_set;
  logic                   read_transpose;
  logic                   read_class8;
  logic [1:0]             read_product;
  logic [5:0]             read_step;
  logic                   read_component;

  assign read_slot       = active ? slot : pair_slot;
  assign read_kernel_set = active ? kernel_set : pair_kernel_set;
  assign read_transpose  = active ? transpose : pair_transpose;
  assign read_class8     = active ? class8 : pair_class8;
  assign read_product    = active ? product : 2'd0;
  assign read_step       = active ? step : 6'd0;
  assign read_component  = read_product[0];

  // Block position in word order and the input's raster index. A step walks
  // the region's words in the order they are written, row by row and four
  // columns to a word: a 4x4 region is four words, and an 8x8 region's 48
  // inputs are 12 words, 4 rows of 8 and then 4 rows of 4. A transposed
  // region covers the same positions, so it is walked alike, and each
  // position's raster index is that of its transpose (row and column
  // exchanged).
  logic [2:0]             block_row;
  logic [2:0]             block_column;
  logic [5:0]             read_input;
  logic                   input_last;

  always_comb begin
    if (!read_class8) begin
      block_row    = {1'b0, read_step[3:2]};
      block_column = {1'b0, read_step[1:0]};
    end else if (read_step[5]) begin
      block_row    = {1'b1, read_step[3:2]};
      block_column = {1'b0, read_step[1:0]};
    end else begin
      block_row    = {1'b0, read_step[4:3]};
      block_column = read_step[2:0];
    end
  end

  always_comb begin
    if (!read_transpose) begin
      read_input = read_step;
    end else if (!read_class8) begin
      read_input = {2'b00, read_step[1:0], read_step[3:2]};
    end else if (read_step[5]) begin
      read_input = {1'b0, read_step[1:0], 1'b1, read_step[3:2]};
    end else if (read_step[2]) begin
      read_input = {2'b10, read_step[1:0], read_step[4:3]};
    end else begin
      read_input = {1'b0, read_step[1:0], 1'b0, read_step[4:3]};
    end
  end

  assign input_last   = read_class8 ? (read_step == 6'd47) : (read_step == 6'd15);

  // ==========================================================================
  // Availability
  // ==========================================================================

  logic [4:0]             read_word;
  logic                   word_first;
  logic                   word_written;
  logic                   energy_ready;
  logic                   running;
  logic                   read_go;

  // Pairs are read in arrival order, so any slot other than the one being
  // filled is already complete
  assign read_word    = {read_component, block_row, block_column[2]};
  assign word_first   = read_step[1:0] == 2'd0;
  assign word_written = (read_slot != fill_slot) | ({1'b0, read_word} < fill_count);
  assign energy_ready = read_component ? cr_energy_ready[read_slot] : cb_energy_ready[read_slot];

  // The last input of a product waits for its component's energies, so
  // that they are final in the descriptor before the sums are evaluated
  assign running = active | pair_valid;
  assign read_go = running & word_written & (!input_last | energy_ready);

  // ==========================================================================
  // Reads
  // ==========================================================================

  // A word is read with its first input; the buffer's output register holds
  // it for the other three, since no other read of that macro comes between
  assign buffer_read_enable[0] = read_go & word_first & !read_slot[0];
  assign buffer_read_enable[1] = read_go & word_first & read_slot[0];
  assign buffer_read_address   = {read_slot[2:1], read_word};

  assign kernel_read_enable  = read_go;
  assign kernel_read_index   = read_product[1];
  assign kernel_read_address = {read_kernel_set, read_class8 ? read_input : {2'b11, read_input[3:0]}};

  // ==========================================================================
  // Position update
  // ==========================================================================

  logic                   pair_done;

  assign pair_done   = read_go & input_last & (read_product == 2'd3);
  assign pair_accept = pair_valid & (!active | pair_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      active  <= 1'b0;
      product <= 2'd0;
      step    <= 6'd0;
    end else if (pair_accept) begin
      active  <= 1'b1;
      product <= 2'd0;
      step    <= (read_go && !active) ? 6'd1 : 6'd0;
    end else if (read_go) begin
      if (input_last) begin
        step    <= 6'd0;
        product <= product + 2'd1;
        if (product == 2'd3) begin
          active <= 1'b0;
        end
      end else begin
        step <= step + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_accept) begin
      slot       <= pair_slot;
      kernel_set <= pair_kernel_set;
      transpose  <= pair_transpose;
      class8     <= pair_class8;
    end
  end

  // ==========================================================================
  // Alignment to the read data
  // ==========================================================================

  logic                   delay_valid [READ_LATENCY];
  logic                   delay_first [READ_LATENCY];
  logic                   delay_last [READ_LATENCY];
  logic                   delay_macro [READ_LATENCY];
  logic [1:0]             delay_lane [READ_LATENCY];
  product_tag_t           delay_tag [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < READ_LATENCY; stage++) begin
        delay_valid[stage] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= read_go;
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        delay_valid[stage] <= delay_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_first[0]          <= read_step == 6'd0;
    delay_last[0]           <= input_last;
    delay_macro[0]          <= read_slot[0];
    delay_lane[0]           <= block_column[1:0];
    delay_tag[0].slot       <= read_slot;
    delay_tag[0].component  <= read_component;
    delay_tag[0].index      <= read_product[1];
    delay_tag[0].last       <= read_product == 2'd3;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      delay_first[stage] <= delay_first[stage-1];
      delay_last[stage]  <= delay_last[stage-1];
      delay_macro[stage] <= delay_macro[stage-1];
      delay_lane[stage]  <= delay_lane[stage-1];
      delay_tag[stage]   <= delay_tag[stage-1];
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic [63:0]            buffer_word;

  assign buffer_word = delay_macro[READ_LATENCY-1] ? buffer_read_data1 : buffer_read_data0;

  always_comb begin
    case (delay_lane[READ_LATENCY-1])
      2'd0:    issue_coefficient = buffer_word[15:0];
      2'd1:    issue_coefficient = buffer_word[31:16];
      2'd2:    issue_coefficient = buffer_word[47:32];
      default: issue_coefficient = buffer_word[63:48];
    endcase
  end

  assign issue_valid   = delay_valid[READ_LATENCY-1];
  assign issue_first   = delay_valid[READ_LATENCY-1] & delay_first[READ_LATENCY-1];
  assign issue_last    = delay_valid[READ_LATENCY-1] & delay_last[READ_LATENCY-1];
  assign issue_tag     = delay_tag[READ_LATENCY-1];
  assign issue_weights = kernel_read_data;

endmodule
