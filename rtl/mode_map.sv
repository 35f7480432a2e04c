// ============================================================================
// mode_map.sv : intra mode lookup, kernel set and transpose
// ============================================================================

module mode_map
  import lfnst_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Message queue head
  input  logic                 message_valid,
  input  logic                 message_marker,
  input  logic [SLOT_BITS-1:0] message_slot,
  output logic                 message_pop,

  // Lookup fields of the head message
  input  logic [6:0]           lookup_mode,
  input  logic [9:0]           lookup_luma_pos,
  input  logic [1:0]           lookup_log2_width,
  input  logic [1:0]           lookup_log2_height,
  input  logic                 lookup_class8,

  // Luma map
  input  logic                 map_complete,
  output logic                 map_read_enable,
  output logic [7:0]           map_read_address,
  input  logic [31:0]          map_read_data,
  output logic                 map_release,

  // Descriptor update
  output logic                 set_write_enable,
  output logic [SLOT_BITS-1:0] set_write_slot,
  output logic [1:0]           set_kernel_set,
  output logic                 set_transpose,

  // Looked-up pair
  output logic                 pair_valid,
  output logic [SLOT_BITS-1:0] pair_slot,
  output logic [1:0]           pair_kernel_set,
  output logic                 pair_transpose,
  output logic                 pair_class8,
  input  logic                 pair_accept
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_MAP,
    READ_MAP,
    SELECT
  } state_t;

  state_t                 state;
  logic [1:0]             read_wait;
  logic [SLOT_BITS-1:0]   current_slot;
  logic [6:0]             current_mode;
  logic [9:0]             current_luma_pos;
  logic [1:0]             current_log2_width;
  logic [1:0]             current_log2_height;
  logic                   current_class8;

  // ==========================================================================
  // Head decode
  // ==========================================================================

  logic                   head_cclm;
  logic                   head_planar;
  logic [6:0]             head_mode;

  assign head_cclm   = (lookup_mode >= 7'd81) & (lookup_mode <= 7'd83);
  assign head_planar = lookup_mode > 7'd66;
  assign head_mode   = head_planar ? 7'd0 : lookup_mode;

  // A marker leaves only once its bank is complete, and frees it on leaving
  assign map_release = (state == IDLE) & message_valid & message_marker & map_complete;
  assign message_pop = (state == IDLE) & message_valid & (!message_marker | map_complete);

  // ==========================================================================
  // Luma map read
  // ==========================================================================

  logic [7:0]             luma_byte;
  logic [6:0]             luma_mode;

  assign map_read_enable  = (state == WAIT_MAP) & map_complete;
  assign map_read_address = current_luma_pos[9:2];

  always_comb begin
    case (current_luma_pos[1:0])
      2'd0:    luma_byte = map_read_data[7:0];
      2'd1:    luma_byte = map_read_data[15:8];
      2'd2:    luma_byte = map_read_data[23:16];
      default: luma_byte = map_read_data[31:24];
    endcase
  end

  assign luma_mode = (luma_byte > 8'd66) ? 7'd0 : luma_byte[6:0];

  // ==========================================================================
  // Kernel set and transpose
  // ==========================================================================

  // Both wide-angle ranges land in set 1 (m + 65 in 67 to 78, m - 67 in -12
  // to -1), so the remapping is folded into the set table with no adder
  logic                   wide;
  logic                   tall;
  logic [1:0]             ratio;
  logic [6:0]             wide_limit;
  logic [6:0]             tall_limit;
  logic                   wide_angle;
  logic                   tall_angle;
  logic [1:0]             table_set;
  logic [1:0]             kernel_set;
  logic                   transpose;

  assign wide  = current_log2_width > current_log2_height;
  assign tall  = current_log2_height > current_log2_width;
  assign ratio = wide ? current_log2_width - current_log2_height
                      : current_log2_height - current_log2_width;

  always_comb begin
    case (ratio)
      2'd2:    wide_limit = 7'd12;
      2'd3:    wide_limit = 7'd14;
      default: wide_limit = 7'd8;
    endcase
  end

  always_comb begin
    case (ratio)
      2'd2:    tall_limit = 7'd56;
      2'd3:    tall_limit = 7'd54;
      default: tall_limit = 7'd60;
    endcase
  end

  assign wide_angle = wide & (current_mode >= 7'd2) & (current_mode < wide_limit);
  assign tall_angle = tall & (current_mode > tall_limit);

  always_comb begin
    if (current_mode <= 7'd1) begin
      table_set = 2'd0;
    end else if (current_mode <= 7'd12) begin
      table_set = 2'd1;
    end else if (current_mode <= 7'd23) begin
      table_set = 2'd2;
    end else if (current_mode <= 7'd44) begin
      table_set = 2'd3;
    end else if (current_mode <= 7'd55) begin
      table_set = 2'd2;
    end else begin
      table_set = 2'd1;
    end
  end

  assign kernel_set = (wide_angle | tall_angle) ? 2'd1 : table_set;
  assign transpose  = wide_angle | (!tall_angle & (current_mode > 7'd34));

  // ==========================================================================
  // Control
  // ==========================================================================

  logic                   handoff_free;
  logic                   select_done;

  // The hand-off is refilled a cycle after it is taken, which keeps the
  // sequencer's read decision out of the descriptor write path. The next
  // pair is still in place long before the current one ends.
  assign handoff_free = !pair_valid;
  assign select_done  = (state == SELECT) & handoff_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      read_wait <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (message_valid && !message_marker) begin
            state <= head_cclm ? WAIT_MAP : SELECT;
          end
        end
        WAIT_MAP: begin
          if (map_complete) begin
            state     <= READ_MAP;
            read_wait <= 2'd0;
          end
        end
        READ_MAP: begin
          read_wait <= read_wait + 2'd1;
          if (read_wait == 2'd2) begin
            state <= SELECT;
          end
        end
        default: begin
          if (handoff_free) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Pair fields
  always_ff @(posedge clk) begin
    if (state == IDLE && message_valid && !message_marker) begin
      current_slot        <= message_slot;
      current_mode        <= head_mode;
      current_luma_pos    <= lookup_luma_pos;
      current_log2_width  <= lookup_log2_width;
      current_log2_height <= lookup_log2_height;
      current_class8      <= lookup_class8;
    end else if (state == READ_MAP && read_wait == 2'd2) begin
      current_mode        <= luma_mode;
    end
  end

  // Descriptor update, written with the hand-off
  assign set_write_enable = select_done;
  assign set_write_slot   = current_slot;
  assign set_kernel_set   = kernel_set;
  assign set_transpose    = transpose;

  // ==========================================================================
  // Hand-off to the sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else if (select_done) begin
      pair_valid <= 1'b1;
    end else if (pair_accept) begin
      pair_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (select_done) begin
      pair_slot       <= current_slot;
      pair_kernel_set <= kernel_set;
      pair_transpose  <= transpose;
      pair_class8     <= current_class8;
    end
  end

endmodule
