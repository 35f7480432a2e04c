// ============================================================================
// res_egress.sv : result headers, level read-back, result port
// ============================================================================

module res_egress
  import lfnst_pkg::*;
#(
  parameter int QUEUE_DEPTH  = 8,
  parameter int BUFFER_DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  // Decisions
  input  logic                 decision_valid,
  input  logic [SLOT_BITS-1:0] decision_slot,
  input  logic [1:0]           decision_index,
  input  logic [30:0]          decision_cost,
  input  logic [1:0]           decision_kernel_set,
  input  logic                 decision_transpose,
  input  logic                 decision_codable1,
  input  logic                 decision_codable2,

  // Level macros
  output logic                 level1_read_enable,
  output logic [5:0]           level1_read_address,
  input  logic [63:0]          level1_read_data,
  output logic                 level2_read_enable,
  output logic [5:0]           level2_read_address,
  input  logic [63:0]          level2_read_data,

  // Result stream
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [63:0]          res_data,

  // Slot release and drain
  output logic                 release_valid,
  output logic                 idle
);

  localparam int QUEUE_BITS   = $clog2(QUEUE_DEPTH);
  localparam int BUFFER_BITS  = $clog2(BUFFER_DEPTH);
  localparam int CAPACITY     = BUFFER_DEPTH + 1;
  localparam int READ_LATENCY = 3;

  // ==========================================================================
  // Decision queue
  // ==========================================================================

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [1:0]           index;
    logic [30:0]          cost;
    logic [1:0]           kernel_set;
    logic                 transpose;
    logic                 codable1;
    logic                 codable2;
  } decision_t;

  decision_t              queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0]  queue_write_pointer;
  logic [QUEUE_BITS-1:0]  queue_read_pointer;
  logic [QUEUE_BITS:0]    queue_count;
  decision_t              head;
  logic                   head_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
    end else begin
      if (decision_valid) begin
        queue_write_pointer <= queue_write_pointer + 1'b1;
      end
      if (head_pop) begin
        queue_read_pointer <= queue_read_pointer + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(decision_valid) - (QUEUE_BITS+1)'(head_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid) begin
      queue[queue_write_pointer].slot       <= decision_slot;
      queue[queue_write_pointer].index      <= decision_index;
      queue[queue_write_pointer].cost       <= decision_cost;
      queue[queue_write_pointer].kernel_set <= decision_kernel_set;
      queue[queue_write_pointer].transpose  <= decision_transpose;
      queue[queue_write_pointer].codable1   <= decision_codable1;
      queue[queue_write_pointer].codable2   <= decision_codable2;
    end
  end

  assign head = queue[queue_read_pointer];

  // ==========================================================================
  // Result sequencing
  // ==========================================================================

  // The header is held two cycles so that it leaves directly in front of
  // its first level word, and every result goes out as one burst
  logic [$clog2(CAPACITY+1)-1:0] reserved;
  logic [$clog2(CAPACITY+1)-1:0] reserved_added;
  logic                   room_header;
  logic                   room_read;
  logic                   transfer;
  logic                   pipe_busy;
  logic                   result_start;
  logic                   result_levels;
  logic                   read_issue;
  logic [1:0]             header_delay;
  logic                   header_ready;

  logic                   levels_active;
  logic [SLOT_BITS-1:0]   levels_slot;
  logic                   levels_index;
  logic [2:0]             levels_word;
  logic [2:0]             read_word;
  logic [SLOT_BITS-1:0]   read_slot;
  logic                   read_index;

  logic [READ_LATENCY-1:0] delay_valid;
  logic                   delay_index [READ_LATENCY];

  // Every beat holds a place in the buffer from its header or read until
  // it is sent, so read data always finds room on its return. res_ready
  // arrives late, so it only selects between counts made ahead.
  assign reserved_added = reserved + $bits(reserved)'(result_start) + $bits(reserved)'(read_issue);
  assign room_header   = reserved < $bits(reserved)'(CAPACITY - 1);
  assign room_read     = reserved != $bits(reserved)'(CAPACITY);
  assign transfer      = res_valid & res_ready;
  assign pipe_busy     = (|header_delay) | (|delay_valid);
  assign result_start  = !levels_active & (queue_count != '0) & !pipe_busy & room_header;
  assign result_levels = head.index != 2'd0;
  assign header_ready  = header_delay[1];
  assign head_pop      = header_ready;

  // Level reads, the first with the header and Cb words first
  assign read_issue = (result_start & result_levels) | (levels_active & room_read);
  assign read_word  = levels_active ? levels_word : 3'd0;
  assign read_slot  = levels_active ? levels_slot : head.slot;
  assign read_index = levels_active ? levels_index : head.index[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved      <= '0;
      header_delay  <= 2'd0;
      levels_active <= 1'b0;
      levels_word   <= 3'd0;
    end else begin
      reserved     <= transfer ? reserved_added - 1'b1 : reserved_added;
      header_delay <= {header_delay[0], result_start};
      if (result_start && result_levels) begin
        levels_active <= 1'b1;
        levels_word   <= 3'd1;
      end else if (levels_active && room_read) begin
        levels_word <= levels_word + 3'd1;
        if (levels_word == 3'd7) begin
          levels_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_start) begin
      levels_slot  <= head.slot;
      levels_index <= head.index[1];
    end
  end

  assign level1_read_enable  = read_issue & !read_index;
  assign level2_read_enable  = read_issue & read_index;
  assign level1_read_address = {read_slot, read_word};
  assign level2_read_address = {read_slot, read_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[READ_LATENCY-2:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    delay_index[0] <= read_index;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      delay_index[stage] <= delay_index[stage-1];
    end
  end

  // ==========================================================================
  // Beat source
  // ==========================================================================

  logic                   push;
  logic [63:0]            push_data;
  logic [63:0]            header_beat;

  always_comb begin
    header_beat        = 64'd0;
    header_beat[1:0]   = head.index;
    header_beat[3:2]   = head.kernel_set;
    header_beat[4]     = head.transpose;
    header_beat[8]     = head.codable1;
    header_beat[9]     = head.codable2;
    header_beat[62:32] = head.cost;
  end

  // A header and a level word never arrive together: the first read of a
  // result returns one cycle after its header, and a result starts only
  // once every read of the one before has returned
  assign push = header_ready | delay_valid[READ_LATENCY-1];

  always_comb begin
    if (header_ready) begin
      push_data = header_beat;
    end else begin
      push_data = delay_index[READ_LATENCY-1] ? level2_read_data : level1_read_data;
    end
  end

  // ==========================================================================
  // Beat buffer and output register
  // ==========================================================================

  logic [63:0]            buffer_data [BUFFER_DEPTH];
  logic [BUFFER_BITS-1:0] buffer_write_pointer;
  logic [BUFFER_BITS-1:0] buffer_read_pointer;
  logic [BUFFER_BITS:0]   buffer_count;
  logic [BUFFER_BITS:0]   buffer_count_added;
  logic                   output_free;
  logic                   buffer_empty;
  logic                   buffer_write;
  logic                   buffer_read;

  // Every beat is written to the buffer, also when it passes straight to
  // the output, so res_ready steers only the read side and the output load
  assign output_free  = !res_valid | res_ready;
  assign buffer_empty = buffer_count == '0;
  assign buffer_count_added = buffer_count + (BUFFER_BITS+1)'(buffer_write);
  assign buffer_write = push;
  assign buffer_read  = output_free & (!buffer_empty | push);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer  <= '0;
      buffer_count         <= '0;
    end else begin
      if (buffer_write) begin
        buffer_write_pointer <= buffer_write_pointer + 1'b1;
      end
      if (buffer_read) begin
        buffer_read_pointer <= buffer_read_pointer + 1'b1;
      end
      buffer_count <= buffer_read ? buffer_count_added - 1'b1 : buffer_count_added;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_write) begin
      buffer_data[buffer_write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (output_free) begin
      res_valid <= !buffer_empty | push;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_read) begin
      res_data <= buffer_empty ? push_data : buffer_data[buffer_read_pointer];
    end
  end

  // ==========================================================================
  // Slot release and drain
  // ==========================================================================

  // The slot is freed once nothing reads its storage again: with the header
  // for index 0, with the last level read otherwise. Freeing it on the last
  // beat sent would shift pair acceptance by the result length, up to nine
  // cycles, when the intake waits for slots.
  logic                   release_now;

  assign release_now = (header_ready & (head.index == 2'd0))
                     | (read_issue & (read_word == 3'd7));

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
      idle          <= 1'b1;
    end else begin
      release_valid <= release_now;
      idle          <= (queue_count == '0) & !decision_valid & (reserved == '0);
    end
  end

endmodule
