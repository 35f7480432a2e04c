// ============================================================================
// lfnst_lane.sv : chroma LFNST decision lane, top level
// ============================================================================

module lfnst_lane
  import lfnst_pkg::*;
(
  // Core clock and streams
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [63:0] coef_data,
  input  logic        lmap_valid,
  output logic        lmap_ready,
  input  logic [31:0] lmap_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  // AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Test access port
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic rst;

  reset_sync u_reset_sync (
    .clk        (clk_core),
    .reset_n_in (rst_core_n),
    .rst        (rst)
  );

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Control and BIST
  logic                       grant;
  logic                       kernel_valid;
  logic                       intake_stop;
  logic                       bist_start;
  logic                       command_done;
  logic                       lane_drained;
  logic                       bist_request_tck;
  logic                       bist_request_sync;
  bist_request_t [MACROS-1:0] bist_requests;
  logic [MACROS-1:0]          bist_fails;
  logic [11:0]                bist_status;
  logic                       march_active;
  logic                       bist_done_pulse;

  // Kernel bridge
  logic                       f_load;
  logic                       f_grant;
  logic                       f_kernel_valid;
  logic                       f_bist_running;
  logic                       f_bist_done;
  logic                       f_request;
  logic                       f_write;
  logic                       f_command;
  logic [1:0]                 f_macro;
  logic [7:0]                 f_address;
  logic [63:0]                f_write_data;
  logic                       f_busy;
  logic                       f_done;
  logic                       f_abort;
  logic [63:0]                f_read_data;
  logic                       c_load;
  logic                       c_fabric_saw_low;
  logic                       c_idle;
  logic                       c_request;
  logic                       c_write;
  logic                       c_command;
  logic [1:0]                 c_macro;
  logic [7:0]                 c_address;
  logic [63:0]                c_write_data;
  logic                       c_done;
  logic                       kernel_done;
  logic [63:0]                c_read_data;

  // Intake and lookup
  logic                       ingress_idle;
  logic [1:0]                 coef_write_enable;
  logic [6:0]                 coef_write_address;
  logic [63:0]                coef_write_data;
  logic [SLOT_BITS-1:0]       fill_slot;
  logic [5:0]                 fill_count;
  logic [SLOTS-1:0]           cb_energy_ready;
  logic [SLOTS-1:0]           cr_energy_ready;
  logic                       message_valid;
  logic                       message_marker;
  logic [SLOT_BITS-1:0]       message_slot;
  logic                       message_pop;
  logic [6:0]                 lookup_mode;
  logic [9:0]                 lookup_luma_pos;
  logic [1:0]                 lookup_log2_width;
  logic [1:0]                 lookup_log2_height;
  logic                       lookup_class8;
  logic                       set_write_enable;
  logic [SLOT_BITS-1:0]       set_write_slot;
  logic [1:0]                 set_kernel_set;
  logic                       set_transpose;
  logic                       map_complete;
  logic                       map_read_enable;
  logic [7:0]                 map_read_address;
  logic [31:0]                map_read_data;
  logic                       map_release;
  logic                       pair_valid;
  logic [SLOT_BITS-1:0]       pair_slot;
  logic [1:0]                 pair_kernel_set;
  logic                       pair_transpose;
  logic                       pair_class8;
  logic                       pair_accept;

  // Reads and products
  logic [1:0]                 coef_read_enable;
  logic [6:0]                 coef_read_address;
  logic [63:0]                coef_read_data0;
  logic [63:0]                coef_read_data1;
  logic                       kernel_read_enable;
  logic                       kernel_read_index;
  logic [7:0]                 kernel_read_address;
  logic [COLUMNS*8-1:0]       kernel_read_data;
  logic                       issue_valid;
  logic                       issue_first;
  logic                       issue_last;
  logic signed [15:0]         issue_coefficient;
  logic [COLUMNS*8-1:0]       issue_weights;
  product_tag_t               issue_tag;
  logic                       sums_valid;
  logic [COLUMNS*SUM_BITS-1:0] sums;
  product_tag_t               sums_tag;

  // Evaluation and decision
  logic [SLOT_BITS-1:0]       eval_slot;
  pair_params_t               eval_params;
  logic [SLOT_BITS-1:0]       decide_slot;
  pair_params_t               decide_params;
  logic                       level1_write_enable;
  logic [5:0]                 level1_write_address;
  logic [63:0]                level1_write_data;
  logic                       level2_write_enable;
  logic [5:0]                 level2_write_address;
  logic [63:0]                level2_write_data;
  logic                       component_valid;
  product_tag_t               component_tag;
  logic [39:0]                component_cost;
  logic                       component_codable;
  logic                       decision_valid;
  logic [SLOT_BITS-1:0]       decision_slot;
  logic [1:0]                 decision_index;
  logic [30:0]                decision_cost;
  logic [1:0]                 decision_kernel_set;
  logic                       decision_transpose;
  logic                       decision_codable1;
  logic                       decision_codable2;

  // Results
  logic                       level1_read_enable;
  logic [5:0]                 level1_read_address;
  logic [63:0]                level1_read_data;
  logic                       level2_read_enable;
  logic [5:0]                 level2_read_address;
  logic [63:0]                level2_read_data;
  logic                       release_valid;
  logic                       egress_idle;

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .f_load         (f_load),
    .f_grant        (f_grant),
    .f_kernel_valid (f_kernel_valid),
    .f_bist_running (f_bist_running),
    .f_bist_done    (f_bist_done),
    .f_request      (f_request),
    .f_write        (f_write),
    .f_command      (f_command),
    .f_macro        (f_macro),
    .f_address      (f_address),
    .f_write_data   (f_write_data),
    .f_busy         (f_busy),
    .f_done         (f_done),
    .f_abort        (f_abort),
    .f_read_data    (f_read_data)
  );

  kernel_bridge u_kernel_bridge (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .f_load           (f_load),
    .f_grant          (f_grant),
    .f_kernel_valid   (f_kernel_valid),
    .f_bist_running   (f_bist_running),
    .f_bist_done      (f_bist_done),
    .f_request        (f_request),
    .f_write          (f_write),
    .f_command        (f_command),
    .f_macro          (f_macro),
    .f_address        (f_address),
    .f_write_data     (f_write_data),
    .f_busy           (f_busy),
    .f_done           (f_done),
    .f_abort          (f_abort),
    .f_read_data      (f_read_data),
    .clk              (clk_core),
    .rst              (rst),
    .c_grant          (grant),
    .c_load           (c_load),
    .c_fabric_saw_low (c_fabric_saw_low),
    .c_idle           (c_idle),
    .c_kernel_valid   (kernel_valid),
    .c_bist_running   (bist_status[11]),
    .c_bist_done      (bist_status[10]),
    .c_request        (c_request),
    .c_write          (c_write),
    .c_command        (c_command),
    .c_macro          (c_macro),
    .c_address        (c_address),
    .c_write_data     (c_write_data),
    .c_done           (c_done),
    .c_read_data      (c_read_data)
  );

  // KCMD requests complete in the core control, kernel accesses in the store
  assign c_done = kernel_done | command_done;

  // ==========================================================================
  // Test access and BIST
  // ==========================================================================

  tap_ctrl u_tap_ctrl (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .bist_request (bist_request_tck),
    .bist_status  (bist_status)
  );

  // Not reset with the core: the control loads its copy of the request
  // from here during rst, so the stages must follow the TAP throughout
  bit_sync u_bist_request_sync (
    .clk      (clk_core),
    .rst      (1'b0),
    .data_in  (bist_request_tck),
    .data_out (bist_request_sync)
  );

  core_control u_core_control (
    .clk               (clk_core),
    .rst               (rst),
    .c_load            (c_load),
    .c_fabric_saw_low  (c_fabric_saw_low),
    .c_idle            (c_idle),
    .c_request         (c_request),
    .c_write           (c_write),
    .c_command         (c_command),
    .lane_drained      (lane_drained),
    .test_mode         (test_mode),
    .bist_request_sync (bist_request_sync),
    .bist_done_pulse   (bist_done_pulse),
    .grant             (grant),
    .kernel_valid      (kernel_valid),
    .intake_stop       (intake_stop),
    .bist_start        (bist_start),
    .command_done      (command_done)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk          (clk_core),
    .rst          (rst),
    .bist_start   (bist_start),
    .lane_drained (lane_drained),
    .requests     (bist_requests),
    .fails        (bist_fails),
    .status       (bist_status),
    .march_active (march_active),
    .done_pulse   (bist_done_pulse)
  );

  // A slot is held until its result is in the egress, and every message
  // until the lookup stage has passed it
  assign lane_drained = ingress_idle & egress_idle;

  // ==========================================================================
  // Intake and lookup
  // ==========================================================================

  coef_ingress u_coef_ingress (
    .clk                  (clk_core),
    .rst                  (rst),
    .coef_valid           (coef_valid),
    .coef_ready           (coef_ready),
    .coef_data            (coef_data),
    .kernel_valid         (kernel_valid),
    .intake_stop          (intake_stop),
    .idle                 (ingress_idle),
    .buffer_write_enable  (coef_write_enable),
    .buffer_write_address (coef_write_address),
    .buffer_write_data    (coef_write_data),
    .fill_slot            (fill_slot),
    .fill_count           (fill_count),
    .cb_energy_ready      (cb_energy_ready),
    .cr_energy_ready      (cr_energy_ready),
    .message_valid        (message_valid),
    .message_marker       (message_marker),
    .message_slot         (message_slot),
    .message_pop          (message_pop),
    .lookup_mode          (lookup_mode),
    .lookup_luma_pos      (lookup_luma_pos),
    .lookup_log2_width    (lookup_log2_width),
    .lookup_log2_height   (lookup_log2_height),
    .lookup_class8        (lookup_class8),
    .set_write_enable     (set_write_enable),
    .set_write_slot       (set_write_slot),
    .set_kernel_set       (set_kernel_set),
    .set_transpose        (set_transpose),
    .eval_slot            (eval_slot),
    .eval_params          (eval_params),
    .decide_slot          (decide_slot),
    .decide_params        (decide_params),
    .release_valid        (release_valid)
  );

  lmap_store u_lmap_store (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .bist_requests    (bist_requests[MACRO_LMAP0+1:MACRO_LMAP0]),
    .bist_fail        (bist_fails[MACRO_LMAP0+1:MACRO_LMAP0]),
    .march_active     (march_active),
    .bist_done        (bist_done_pulse),
    .lmap_valid       (lmap_valid),
    .lmap_ready       (lmap_ready),
    .lmap_data        (lmap_data),
    .map_complete     (map_complete),
    .map_read_enable  (map_read_enable),
    .map_read_address (map_read_address),
    .map_read_data    (map_read_data),
    .map_release      (map_release)
  );

  mode_map u_mode_map (
    .clk                (clk_core),
    .rst                (rst),
    .message_valid      (message_valid),
    .message_marker     (message_marker),
    .message_slot       (message_slot),
    .message_pop        (message_pop),
    .lookup_mode        (lookup_mode),
    .lookup_luma_pos    (lookup_luma_pos),
    .lookup_log2_width  (lookup_log2_width),
    .lookup_log2_height (lookup_log2_height),
    .lookup_class8      (lookup_class8),
    .map_complete       (map_complete),
    .map_read_enable    (map_read_enable),
    .map_read_address   (map_read_address),
    .map_read_data      (map_read_data),
    .map_release        (map_release),
    .set_write_enable   (set_write_enable),
    .set_write_slot     (set_write_slot),
    .set_kernel_set     (set_kernel_set),
    .set_transpose      (set_transpose),
    .pair_valid         (pair_valid),
    .pair_slot          (pair_slot),
    .pair_kernel_set    (pair_kernel_set),
    .pair_transpose     (pair_transpose),
    .pair_class8        (pair_class8),
    .pair_accept        (pair_accept)
  );

  // ==========================================================================
  // Coefficient buffer
  // ==========================================================================

  coef_ram u_coef_ram0 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .bist          (bist_requests[MACRO_COEF0]),
    .read_enable   (coef_read_enable[0]),
    .read_address  (coef_read_address),
    .write_enable  (coef_write_enable[0]),
    .write_address (coef_write_address),
    .write_data    (coef_write_data),
    .read_data     (coef_read_data0),
    .bist_fail     (bist_fails[MACRO_COEF0])
  );

  coef_ram u_coef_ram1 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .bist          (bist_requests[MACRO_COEF0+1]),
    .read_enable   (coef_read_enable[1]),
    .read_address  (coef_read_address),
    .write_enable  (coef_write_enable[1]),
    .write_address (coef_write_address),
    .write_data    (coef_write_data),
    .read_data     (coef_read_data1),
    .bist_fail     (bist_fails[MACRO_COEF0+1])
  );

  // ==========================================================================
  // Products
  // ==========================================================================

  pair_sequencer u_pair_sequencer (
    .clk                 (clk_core),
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
    .buffer_read_enable  (coef_read_enable),
    .buffer_read_address (coef_read_address),
    .buffer_read_data0   (coef_read_data0),
    .buffer_read_data1   (coef_read_data1),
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

  kernel_store u_kernel_store (
    .clk           (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .bist_requests (bist_requests[MACRO_KERNEL0+3:MACRO_KERNEL0]),
    .bist_fail     (bist_fails[MACRO_KERNEL0+3:MACRO_KERNEL0]),
    .read_enable   (kernel_read_enable),
    .read_index    (kernel_read_index),
    .read_address  (kernel_read_address),
    .read_data     (kernel_read_data),
    .c_request     (c_request),
    .c_write       (c_write),
    .c_command     (c_command),
    .c_macro       (c_macro),
    .c_address     (c_address),
    .c_write_data  (c_write_data),
    .c_done        (kernel_done),
    .c_read_data   (c_read_data)
  );

  mac_array u_mac_array (
    .clk               (clk_core),
    .rst               (rst),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_first       (issue_first),
    .issue_last        (issue_last),
    .issue_coefficient (issue_coefficient),
    .issue_weights     (issue_weights),
    .issue_tag         (issue_tag),
    .sums_valid        (sums_valid),
    .sums              (sums),
    .sums_tag          (sums_tag)
  );

  // ==========================================================================
  // Evaluation and decision
  // ==========================================================================

  lfnst_eval u_lfnst_eval (
    .clk                  (clk_core),
    .rst                  (rst),
    .scan_en              (scan_en),
    .sums_valid           (sums_valid),
    .sums                 (sums),
    .sums_tag             (sums_tag),
    .params_slot          (eval_slot),
    .params               (eval_params),
    .level1_write_enable  (level1_write_enable),
    .level1_write_address (level1_write_address),
    .level1_write_data    (level1_write_data),
    .level2_write_enable  (level2_write_enable),
    .level2_write_address (level2_write_address),
    .level2_write_data    (level2_write_data),
    .component_valid      (component_valid),
    .component_tag        (component_tag),
    .component_cost       (component_cost),
    .component_codable    (component_codable)
  );

  lfnst_decide u_lfnst_decide (
    .clk                 (clk_core),
    .rst                 (rst),
    .component_valid     (component_valid),
    .component_tag       (component_tag),
    .component_cost      (component_cost),
    .component_codable   (component_codable),
    .params_slot         (decide_slot),
    .params              (decide_params),
    .decision_valid      (decision_valid),
    .decision_slot       (decision_slot),
    .decision_index      (decision_index),
    .decision_cost       (decision_cost),
    .decision_kernel_set (decision_kernel_set),
    .decision_transpose  (decision_transpose),
    .decision_codable1   (decision_codable1),
    .decision_codable2   (decision_codable2)
  );

  // ==========================================================================
  // Level macros
  // ==========================================================================

  level_ram u_level_ram1 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .bist          (bist_requests[MACRO_LEVEL1]),
    .read_enable   (level1_read_enable),
    .read_address  (level1_read_address),
    .write_enable  (level1_write_enable),
    .write_address (level1_write_address),
    .write_data    (level1_write_data),
    .read_data     (level1_read_data),
    .bist_fail     (bist_fails[MACRO_LEVEL1])
  );

  level_ram u_level_ram2 (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .bist          (bist_requests[MACRO_LEVEL1+1]),
    .read_enable   (level2_read_enable),
    .read_address  (level2_read_address),
    .write_enable  (level2_write_enable),
    .write_address (level2_write_address),
    .write_data    (level2_write_data),
    .read_data     (level2_read_data),
    .bist_fail     (bist_fails[MACRO_LEVEL1+1])
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  res_egress u_res_egress (
    .clk                 (clk_core),
    .rst                 (rst),
    .decision_valid      (decision_valid),
    .decision_slot       (decision_slot),
    .decision_index      (decision_index),
    .decision_cost       (decision_cost),
    .decision_kernel_set (decision_kernel_set),
    .decision_transpose  (decision_transpose),
    .decision_codable1   (decision_codable1),
    .decision_codable2   (decision_codable2),
    .level1_read_enable  (level1_read_enable),
    .level1_read_address (level1_read_address),
    .level1_read_data    (level1_read_data),
    .level2_read_enable  (level2_read_enable),
    .level2_read_address (level2_read_address),
    .level2_read_data    (level2_read_data),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .release_valid       (release_valid),
    .idle                (egress_idle)
  );

endmodule
