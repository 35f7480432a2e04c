// ============================================================================
// lfnst_eval.sv : quantization, rate, distortion and level writes
// ============================================================================

module lfnst_eval
  import lfnst_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // Sums from the array
  input  logic                        sums_valid,
  input  logic [COLUMNS*SUM_BITS-1:0] sums,
  input  product_tag_t                sums_tag,

  // Descriptor of the product's slot
  output logic [SLOT_BITS-1:0]        params_slot,
  // Only the fields of the product's component are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  pair_params_t                params,
  /* verilator lint_on UNUSEDSIGNAL */

  // Level macros
  output logic                        level1_write_enable,
  output logic [5:0]                  level1_write_address,
  output logic [63:0]                 level1_write_data,
  output logic                        level2_write_enable,
  output logic [5:0]                  level2_write_address,
  output logic [63:0]                 level2_write_data,

  // Component result
  output logic                        component_valid,
  output product_tag_t                component_tag,
  output logic [39:0]                 component_cost,
  output logic                        component_codable
);

  localparam int LANES      = 4;
  localparam int PHASES     = COLUMNS / LANES;
  localparam int INDEX_RATE = 16;
  localparam int TREE_BITS  = 32;
  localparam int TREE_ROWS  = 17;
  localparam int ERROR_BITS = 23;
  localparam int ROW_BITS   = 17;
  localparam int COPIES     = 3;
  localparam int COPY_BITS  = (ROW_BITS + COPIES - 1) / COPIES;

  // ==========================================================================
  // Constant tables
  // ==========================================================================

  function automatic logic [14:0] quant_scale(input logic [5:0] qp);
    case (qp % 6)
      0:       return 15'd26214;
      1:       return 15'd23302;
      2:       return 15'd20560;
      3:       return 15'd18396;
      4:       return 15'd16384;
      default: return 15'd14564;
    endcase
  endfunction

  function automatic logic [6:0] dequant_scale(input logic [5:0] qp);
    case (qp % 6)
      0:       return 7'd40;
      1:       return 7'd45;
      2:       return 7'd51;
      3:       return 7'd57;
      4:       return 7'd64;
      default: return 7'd72;
    endcase
  endfunction

  function automatic logic [7:0] lambda_base(input logic [5:0] qp);
    case (qp % 3)
      0:       return 8'd146;
      1:       return 8'd184;
      default: return 8'd232;
    endcase
  endfunction

  function automatic logic [8:0] level_rate(input logic [14:0] level);
    logic [8:0] rate;
    case (level[3:0])
      4'd0:    rate = 9'd4;
      4'd1:    rate = 9'd24;
      4'd2:    rate = 9'd40;
      4'd3:    rate = 9'd52;
      4'd4:    rate = 9'd60;
      4'd5:    rate = 9'd68;
      4'd6:    rate = 9'd74;
      4'd7:    rate = 9'd80;
      4'd8:    rate = 9'd86;
      4'd9:    rate = 9'd90;
      4'd10:   rate = 9'd94;
      4'd11:   rate = 9'd98;
      4'd12:   rate = 9'd102;
      4'd13:   rate = 9'd105;
      4'd14:   rate = 9'd108;
      default: rate = 9'd111;
    endcase
    for (int bit_index = 4; bit_index < 15; bit_index++) begin
      if (level[bit_index]) begin
        rate = 9'd64 + 9'(16 * bit_index);
      end
    end
    return rate;
  endfunction

  // ==========================================================================
  // Carry-save tree
  // ==========================================================================

  typedef logic [TREE_ROWS-1:0][TREE_BITS-1:0] tree_rows_t;

  typedef struct packed {
    logic [TREE_BITS-1:0] sum;
    logic [TREE_BITS-1:0] carry;
  } carry_save_t;

  function automatic carry_save_t add3(input logic [TREE_BITS-1:0] first,
                                       input logic [TREE_BITS-1:0] second,
                                       input logic [TREE_BITS-1:0] third);
    carry_save_t result;
    result.sum   = first ^ second ^ third;
    result.carry = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  // Six levels of 3:2 counters, 17 rows to 12, 8, 6, 4, 3 and 2
  function automatic carry_save_t reduce_rows(input tree_rows_t rows);
    carry_save_t [4:0] level1;
    carry_save_t [3:0] level2;
    carry_save_t [1:0] level3;
    carry_save_t [1:0] level4;
    carry_save_t       level5;
    carry_save_t       level6;

    for (int group = 0; group < 5; group++) begin
      level1[group] = add3(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    level2[0] = add3(level1[0].sum, level1[0].carry, level1[1].sum);
    level2[1] = add3(level1[1].carry, level1[2].sum, level1[2].carry);
    level2[2] = add3(level1[3].sum, level1[3].carry, level1[4].sum);
    level2[3] = add3(level1[4].carry, rows[15], rows[16]);
    level3[0] = add3(level2[0].sum, level2[0].carry, level2[1].sum);
    level3[1] = add3(level2[1].carry, level2[2].sum, level2[2].carry);
    level4[0] = add3(level3[0].sum, level3[0].carry, level3[1].sum);
    level4[1] = add3(level3[1].carry, level2[3].sum, level2[3].carry);
    level5    = add3(level4[0].sum, level4[0].carry, level4[1].sum);
    level6    = add3(level5.sum, level5.carry, level4[1].carry);
    return level6;
  endfunction

  // ==========================================================================
  // Product parameters
  // ==========================================================================

  // Scale and rounding are read by the tree stage in the cycle after
  // sums_valid, so they are looked up from the descriptor at once. The
  // array holds sums_tag until its next sums_valid, so the descriptor stays
  // selected and the energies are taken one cycle later, by the registered
  // component. The other constants follow from the registered QP.
  logic [5:0] qp;

  assign params_slot = sums_tag.slot;
  assign qp          = sums_tag.component ? params.qp_cr : params.qp_cb;

  logic         gated_clk;

  product_tag_t tag_q;
  logic         start_q;
  logic [5:0]   qp_q;
  logic         keep8_q;
  logic [14:0]  quant_scale_q [LANES];
  logic [22:0]  rounding_q;
  logic [36:0]  region_energy_q;
  logic [36:0]  rest_energy_q;
  logic [31:0]  outside_energy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
    end else begin
      start_q <= sums_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sums_valid) begin
      tag_q      <= sums_tag;
      qp_q       <= qp;
      keep8_q    <= params.keep8;
      rounding_q <= 23'(171) << (5 + qp / 6);
      for (int lane = 0; lane < LANES; lane++) begin
        quant_scale_q[lane] <= quant_scale(qp);
      end
    end
    if (start_q) begin
      region_energy_q  <= tag_q.component ? params.region_energy_cr : params.region_energy_cb;
      rest_energy_q    <= tag_q.component ? params.rest_energy_cr : params.rest_energy_cb;
      outside_energy_q <= tag_q.component ? params.outside_energy_cr : params.outside_energy_cb;
    end
  end

  // L(q) = (LB << (q / 3)) >> 8 is a mantissa of up to 8 bits and a left
  // shift, so the rate term needs an 8-bit multiplier only
  logic [4:0]  lambda_exponent;
  logic [7:0]  lambda_mantissa;
  logic [3:0]  lambda_shift;

  logic [7:0]  dequant_negated;
  logic [8:0]  dequant_padded;
  logic [3:0]  dequant_negative;
  logic [3:0]  dequant_one;
  logic [3:0]  dequant_two;

  logic [3:0]  qp_shift_q;
  logic [15:0] level_mask_q;
  logic [3:0]  dequant_negative_q;
  logic [3:0]  dequant_one_q;
  logic [3:0]  dequant_two_q;
  logic [7:0]  lambda_mantissa_q;
  logic [3:0]  lambda_shift_q;
  logic [37:0] base_distortion_q;

  logic [ERROR_BITS-1:0] error_constant;
  logic [ERROR_BITS-1:0] error_constant_q;

  assign lambda_exponent = 5'(qp_q / 3);

  always_comb begin
    if (lambda_exponent >= 5'd8) begin
      lambda_mantissa = lambda_base(qp_q);
      lambda_shift    = 4'(lambda_exponent - 5'd8);
    end else begin
      lambda_mantissa = lambda_base(qp_q) >> (5'd8 - lambda_exponent);
      lambda_shift    = 4'd0;
    end
  end

  // Radix-4 digits of -DQ, so that the reconstruction is subtracted by
  // four selected rows. A negative digit inverts its 17-bit row. Its +1,
  // the ones above the row and the rounding 31 do not depend on the data,
  // so they are summed into one constant for the product.
  assign dequant_negated = -{1'b0, dequant_scale(qp_q)};
  assign dequant_padded  = {dequant_negated, 1'b0};

  always_comb begin
    error_constant = ERROR_BITS'(31);
    for (int digit = 0; digit < 4; digit++) begin
      dequant_negative[digit] = dequant_padded[2*digit+2];
      dequant_one[digit]      = dequant_padded[2*digit+1] ^ dequant_padded[2*digit];
      dequant_two[digit]      = (dequant_padded[2*digit+2 -: 3] == 3'b100)
                              | (dequant_padded[2*digit+2 -: 3] == 3'b011);
      if (dequant_negative[digit]) begin
        error_constant = error_constant
                       + (ERROR_BITS'(1) << (2 * digit))
                       - (ERROR_BITS'(1) << (ROW_BITS + 2 * digit));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    qp_shift_q         <= 4'(qp_q / 6);
    level_mask_q       <= 16'hFFFF << (qp_q / 6);
    dequant_negative_q <= dequant_negative;
    dequant_one_q      <= dequant_one;
    dequant_two_q      <= dequant_two;
    error_constant_q   <= error_constant;
    lambda_mantissa_q  <= lambda_mantissa;
    lambda_shift_q     <= lambda_shift;
    base_distortion_q  <= 38'(rest_energy_q) + 38'(outside_energy_q);
  end

  // Each lane has COPIES copies of the digits, and each copy drives the
  // selects of COPY_BITS row bits. The copies load a cycle after the digits,
  // which is the cycle in which the first phase of a product enters the
  // error stage.
  logic [3:0] dequant_negative_copy_q [LANES][COPIES];
  logic [3:0] dequant_one_copy_q      [LANES][COPIES];
  logic [3:0] dequant_two_copy_q      [LANES][COPIES];

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        dequant_negative_copy_q[lane][copy] <= dequant_negative_q;
        dequant_one_copy_q[lane][copy]      <= dequant_one_q;
        dequant_two_copy_q[lane][copy]      <= dequant_two_q;
      end
    end
  end

  // ==========================================================================
  // Phase sequence and stage control
  // ==========================================================================

  // Outputs 4w to 4w + 3 enter in phase w, the first phase in the cycle of
  // sums_valid. A phase passes seven stages, so component_valid comes ten
  // cycles after sums_valid, and the level word of phase w is written four
  // cycles after the phase enters.

  logic       busy_q;
  logic [1:0] phase_q;
  logic [3:0] select_q [LANES];
  logic [1:0] entry_phase;
  logic       entry_valid;

  logic       magnitude_valid_q;
  logic [1:0] magnitude_phase_q;
  logic       tree_valid_q;
  logic [1:0] tree_phase_q;
  logic       level_valid_q;
  logic [1:0] level_phase_q;
  logic       error_valid_q;
  logic [1:0] error_phase_q;
  logic       square_valid_q;
  logic [1:0] square_phase_q;
  logic       part_valid_q;
  logic       part_first_q;
  logic       part_last_q;

  assign entry_valid = sums_valid | busy_q;
  assign entry_phase = busy_q ? phase_q : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q            <= 1'b0;
      phase_q           <= 2'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        select_q[lane] <= 4'b0001;
      end
      magnitude_valid_q <= 1'b0;
      magnitude_phase_q <= 2'd0;
      tree_valid_q      <= 1'b0;
      tree_phase_q      <= 2'd0;
      level_valid_q     <= 1'b0;
      level_phase_q     <= 2'd0;
      error_valid_q     <= 1'b0;
      error_phase_q     <= 2'd0;
      square_valid_q    <= 1'b0;
      square_phase_q    <= 2'd0;
      part_valid_q      <= 1'b0;
      part_first_q      <= 1'b0;
      part_last_q       <= 1'b0;
    end else begin
      if (busy_q) begin
        busy_q  <= phase_q != 2'(PHASES - 1);
        phase_q <= phase_q + 2'd1;
      end else if (sums_valid) begin
        busy_q  <= 1'b1;
        phase_q <= 2'd1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (busy_q || sums_valid) begin
          select_q[lane] <= {select_q[lane][2:0], select_q[lane][3]};
        end
      end
      magnitude_valid_q <= entry_valid;
      magnitude_phase_q <= entry_phase;
      tree_valid_q      <= magnitude_valid_q;
      tree_phase_q      <= magnitude_phase_q;
      level_valid_q     <= tree_valid_q;
      level_phase_q     <= tree_phase_q;
      error_valid_q     <= level_valid_q;
      error_phase_q     <= level_phase_q;
      square_valid_q    <= error_valid_q;
      square_phase_q    <= error_phase_q;
      part_valid_q      <= square_valid_q;
      part_first_q      <= square_phase_q == 2'd0;
      part_last_q       <= square_phase_q == 2'(PHASES - 1);
    end
  end

  // The datapath registers run on a clock that is open only while a product
  // is in some stage
  logic gate_enable;

  assign gate_enable = entry_valid
                     | magnitude_valid_q
                     | tree_valid_q
                     | level_valid_q
                     | error_valid_q
                     | square_valid_q
                     | part_valid_q;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Rounding, clipping and magnitude
  // ==========================================================================

  // With h = S >> 7, r = S[6] and s the sign of h, |clip((S + 64) >> 7)| is
  // (h ^ s) + (r ^ s) in 16 bits, and the limits are found from h and r
  // alone so that they do not wait for the carry. Each lane selects its sum
  // by a one-hot copy of the phase.
  logic [SUM_BITS-1:0] entry_sum      [LANES];
  logic [22:0]         entry_shifted  [LANES];
  logic                entry_round    [LANES];
  logic                entry_negative [LANES];
  logic                entry_high     [LANES];
  logic                entry_low      [LANES];
  logic [15:0]         entry_rounded  [LANES];
  logic [15:0]         magnitude_next [LANES];
  logic [15:0]         magnitude_q    [LANES];
  logic [15:0]         square_input_q [LANES];
  logic                negative_q     [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      entry_sum[lane] = '0;
      for (int phase = 0; phase < PHASES; phase++) begin
        if (select_q[lane][phase]) begin
          entry_sum[lane] = entry_sum[lane] | sums[(LANES * phase + lane) * SUM_BITS +: SUM_BITS];
        end
      end
      entry_shifted[lane]  = entry_sum[lane][SUM_BITS-1:7];
      entry_round[lane]    = entry_sum[lane][6];
      entry_negative[lane] = entry_shifted[lane][22];
      entry_high[lane]     = !entry_negative[lane]
                           & ((entry_shifted[lane][21:15] != '0)
                              | ((entry_shifted[lane][14:0] == 15'h7FFF) & entry_round[lane]));
      entry_low[lane]      = entry_negative[lane]
                           & (entry_shifted[lane][21:15] != '1)
                           & !((entry_shifted[lane][21:15] == 7'h7E)
                               & (entry_shifted[lane][14:0] == 15'h7FFF)
                               & entry_round[lane]);
      entry_rounded[lane]  = (entry_shifted[lane][15:0] ^ {16{entry_negative[lane]}})
                           + 16'(entry_round[lane] ^ entry_negative[lane]);
      if (entry_high[lane]) begin
        magnitude_next[lane] = 16'd32767;
      end else if (entry_low[lane]) begin
        magnitude_next[lane] = 16'd32768;
      end else begin
        magnitude_next[lane] = entry_rounded[lane];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      magnitude_q[lane]    <= magnitude_next[lane];
      square_input_q[lane] <= magnitude_next[lane];
      negative_q[lane]     <= entry_negative[lane];
    end
  end

  // ==========================================================================
  // Quantization and output energy trees
  // ==========================================================================

  // a QS + rounding and a^2 are left in carry-save form for the next stage.
  // The square tree reads a second copy of a, to halve the load on each bit.
  tree_rows_t  quant_rows  [LANES];
  tree_rows_t  square_rows [LANES];
  carry_save_t quant_tree  [LANES];
  carry_save_t square_tree [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      quant_rows[lane]  = '0;
      square_rows[lane] = '0;
      for (int row = 0; row < 15; row++) begin
        if (quant_scale_q[lane][row]) begin
          quant_rows[lane][row] = TREE_BITS'(magnitude_q[lane]) << row;
        end
      end
      quant_rows[lane][15] = TREE_BITS'(rounding_q);
      for (int row = 0; row < 16; row++) begin
        if (square_input_q[lane][row]) begin
          square_rows[lane][row] = TREE_BITS'(square_input_q[lane]) << row;
        end
      end
      quant_tree[lane]  = reduce_rows(quant_rows[lane]);
      square_tree[lane] = reduce_rows(square_rows[lane]);
    end
  end

  carry_save_t quant_q          [LANES];
  carry_save_t square_q         [LANES];
  logic [15:0] tree_magnitude_q [LANES];
  logic        tree_negative_q  [LANES];

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      quant_q[lane]          <= quant_tree[lane];
      square_q[lane]         <= square_tree[lane];
      tree_magnitude_q[lane] <= magnitude_q[lane];
      tree_negative_q[lane]  <= negative_q[lane];
    end
  end

  // ==========================================================================
  // Levels and output energy
  // ==========================================================================

  // Q = a QS + rounding is below 2^30, so u = Q >> (14 + q / 6) can exceed
  // 32767 only at q / 6 = 0, where Q[29] tells it. u << (q / 6) for the
  // reconstruction is Q >> 14 with its low q / 6 bits cleared.
  logic        tree_kept;
  logic [29:0] quant_total     [LANES];
  logic        quant_saturated [LANES];
  logic [14:0] quantized_next  [LANES];
  logic [15:0] scaled_next     [LANES];
  logic [32:0] energy_out_part;

  assign tree_kept = !(keep8_q && tree_phase_q[1]);

  always_comb begin
    energy_out_part = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      quant_total[lane]     = quant_q[lane].sum[29:0] + quant_q[lane].carry[29:0];
      quant_saturated[lane] = (qp_shift_q == 4'd0) & quant_total[lane][29];
      if (!tree_kept) begin
        quantized_next[lane] = '0;
        scaled_next[lane]    = '0;
      end else if (quant_saturated[lane]) begin
        quantized_next[lane] = 15'h7FFF;
        scaled_next[lane]    = 16'h7FFF;
      end else begin
        quantized_next[lane] = 15'(quant_total[lane] >> (14 + qp_shift_q));
        scaled_next[lane]    = quant_total[lane][29:14] & level_mask_q;
      end
      energy_out_part = energy_out_part
                      + 33'(square_q[lane].sum)
                      + 33'(square_q[lane].carry);
    end
  end

  logic [14:0]           quantized_q      [LANES];
  logic [15:0]           scaled_q         [LANES];
  logic [ERROR_BITS-1:0] level_offset_q   [LANES];
  logic                  level_negative_q [LANES];
  logic [32:0]           energy_out_part_q;

  // a << 6 and the constant of the error rows are added a stage early
  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      quantized_q[lane]      <= quantized_next[lane];
      scaled_q[lane]         <= scaled_next[lane];
      level_offset_q[lane]   <= {tree_magnitude_q[lane], 6'd0} + error_constant_q;
      level_negative_q[lane] <= tree_negative_q[lane];
    end
    energy_out_part_q <= energy_out_part;
  end

  // ==========================================================================
  // Error, rate, codable flag and output energy
  // ==========================================================================

  // e = a - (((u DQ) << (q / 6)) + 32) >> 6 is taken as
  // ((a << 6) + 31 - (u << (q / 6)) DQ) >> 6, which 23 bits hold. The
  // square stage takes e as e' = e ^ s and its sign s.
  logic [ROW_BITS:0]     scaled_padded [LANES];
  logic [ROW_BITS-1:0]   error_row     [LANES][4];
  logic [ERROR_BITS-1:0] error_scaled  [LANES];
  logic                  level_kept;
  logic                  level_first;
  logic [8:0]            rate_next     [LANES];
  logic                  nonzero;

  assign level_kept  = !(keep8_q && level_phase_q[1]);
  assign level_first = level_phase_q == 2'd0;

  always_comb begin
    nonzero = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      scaled_padded[lane] = {1'b0, scaled_q[lane], 1'b0};
      for (int digit = 0; digit < 4; digit++) begin
        for (int position = 0; position < ROW_BITS; position++) begin
          error_row[lane][digit][position] =
              ((dequant_one_copy_q[lane][position / COPY_BITS][digit] & scaled_padded[lane][position + 1])
               | (dequant_two_copy_q[lane][position / COPY_BITS][digit] & scaled_padded[lane][position]))
              ^ dequant_negative_copy_q[lane][position / COPY_BITS][digit];
        end
      end
      error_scaled[lane] = level_offset_q[lane]
                         + (ERROR_BITS'(error_row[lane][0]))
                         + (ERROR_BITS'(error_row[lane][1]) << 2)
                         + (ERROR_BITS'(error_row[lane][2]) << 4)
                         + (ERROR_BITS'(error_row[lane][3]) << 6);
      rate_next[lane]    = level_kept ? level_rate(quantized_q[lane]) : 9'd0;
      if (quantized_q[lane] != '0 && !(level_first && lane == 0)) begin
        nonzero = 1'b1;
      end
    end
  end

  logic [15:0] error_ones_q     [LANES];
  logic        error_negative_q [LANES];
  logic [8:0]  rate_q           [LANES];
  logic [34:0] energy_out_q;
  logic        codable_q;

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      error_ones_q[lane]     <= error_scaled[lane][21:6] ^ {16{error_scaled[lane][22]}};
      error_negative_q[lane] <= error_scaled[lane][22];
      rate_q[lane]           <= rate_next[lane];
    end
    if (level_valid_q) begin
      energy_out_q <= (level_first ? 35'd0 : energy_out_q) + 35'(energy_out_part_q);
      codable_q    <= (level_first ? 1'b0 : codable_q) | nonzero;
    end
  end

  // ==========================================================================
  // Level writes
  // ==========================================================================

  logic        level_write_q;
  logic [5:0]  level_address_q;
  logic [63:0] level_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      level_write_q <= 1'b0;
    end else begin
      level_write_q <= level_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    level_address_q <= {tag_q.slot, tag_q.component, level_phase_q};
    for (int lane = 0; lane < LANES; lane++) begin
      if (level_negative_q[lane]) begin
        level_data_q[16*lane +: 16] <= -{1'b0, quantized_q[lane]};
      end else begin
        level_data_q[16*lane +: 16] <= {1'b0, quantized_q[lane]};
      end
    end
  end

  assign level1_write_enable  = level_write_q & !tag_q.index;
  assign level1_write_address = level_address_q;
  assign level1_write_data    = level_data_q;
  assign level2_write_enable  = level_write_q & tag_q.index;
  assign level2_write_address = level_address_q;
  assign level2_write_data    = level_data_q;

  // ==========================================================================
  // Error square trees, phase rate and discarded energy
  // ==========================================================================

  // With e' = e ^ s for the sign s, e^2 = e'^2 + s (2 e' + 1). e is at
  // least -1200, so e' fits in 16 bits.
  logic        error_first;
  tree_rows_t  error_rows    [LANES];
  carry_save_t error_tree    [LANES];
  logic [10:0] rate_phase;
  logic [23:0] rate_scaled;

  assign error_first = error_phase_q == 2'd0;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      error_rows[lane] = '0;
      for (int row = 0; row < 16; row++) begin
        if (error_ones_q[lane][row]) begin
          error_rows[lane][row] = TREE_BITS'(error_ones_q[lane]) << row;
        end
      end
      if (error_negative_q[lane]) begin
        error_rows[lane][16] = TREE_BITS'({error_ones_q[lane], 1'b1});
      end
      error_tree[lane] = reduce_rows(error_rows[lane]);
    end
  end

  always_comb begin
    rate_phase = (error_first && !tag_q.component) ? 11'(INDEX_RATE) : 11'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      rate_phase = rate_phase + 11'(rate_q[lane]);
    end
    rate_scaled = 24'(rate_phase) << lambda_shift_q;
  end

  carry_save_t error_square_q [LANES];
  logic [23:0] rate_scaled_q;
  logic [36:0] discard_q;

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      error_square_q[lane] <= error_tree[lane];
    end
    rate_scaled_q <= rate_scaled;
    if (region_energy_q > 37'(energy_out_q)) begin
      discard_q <= region_energy_q - 37'(energy_out_q);
    end else begin
      discard_q <= '0;
    end
  end

  // ==========================================================================
  // Phase distortion and rate products
  // ==========================================================================

  logic [32:0] error_part;
  logic [32:0] error_part_q;
  logic [33:0] rate_product_q;

  always_comb begin
    error_part = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      error_part = error_part
                 + 33'(error_square_q[lane].sum)
                 + 33'(error_square_q[lane].carry);
    end
  end

  always_ff @(posedge gated_clk) begin
    error_part_q   <= error_part;
    rate_product_q <= 34'(lambda_mantissa_q * rate_scaled_q);
  end

  // ==========================================================================
  // Component cost
  // ==========================================================================

  // D + ((L R) >> 7) is taken as (128 D + L R) >> 7, so the rate products of
  // the four phases are summed whole and cut once
  logic [39:0] cost_next;
  logic [38:0] error_energy_q;
  logic [33:0] rate_energy_q;

  assign cost_next = 40'(((47'(error_energy_q) << 7)
                          + (47'(error_part_q) << 7)
                          + (47'(discard_q) << 7)
                          + 47'(rate_energy_q)
                          + 47'(rate_product_q)) >> 7);

  always_ff @(posedge gated_clk) begin
    if (part_valid_q && !part_last_q) begin
      error_energy_q <= (part_first_q ? 39'(base_distortion_q) : error_energy_q) + 39'(error_part_q);
      rate_energy_q  <= (part_first_q ? 34'd0 : rate_energy_q) + rate_product_q;
    end
    if (part_valid_q && part_last_q) begin
      component_cost    <= cost_next;
      component_tag     <= tag_q;
      component_codable <= codable_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      component_valid <= 1'b0;
    end else begin
      component_valid <= part_valid_q & part_last_q;
    end
  end

endmodule
