--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -24,6 +24,8 @@
   input  logic        f_kernel_valid,
   input  logic        f_bist_running,
   input  logic        f_bist_done,
+  input  logic [9:0]  f_bist_pass,
+  output logic        f_bist_request,
   output logic        f_request,
   output logic        f_write,
   output logic        f_command,
@@ -36,12 +38,13 @@
   input  logic [63:0] f_read_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C46_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4C46_0002;
 
-  localparam logic [1:0] REG_ID     = 2'd0;
-  localparam logic [1:0] REG_CTRL   = 2'd1;
-  localparam logic [1:0] REG_STATUS = 2'd2;
-  localparam logic [1:0] REG_KCMD   = 2'd3;
+  localparam logic [2:0] REG_ID     = 3'd0;
+  localparam logic [2:0] REG_CTRL   = 3'd1;
+  localparam logic [2:0] REG_STATUS = 3'd2;
+  localparam logic [2:0] REG_KCMD   = 3'd3;
+  localparam logic [2:0] REG_RESULT = 3'd4;
 
   typedef enum logic [1:0] {
     STATE_IDLE,
@@ -58,16 +61,16 @@
   logic       size_ok;
   logic       in_registers;
   logic       in_window;
-  logic [1:0] register_index;
+  logic [2:0] register_index;
   logic       kcmd_write;
   logic       needs_grant;
   logic       staging_write;
 
   assign transfer       = hsel & hready & htrans[1];
   assign size_ok        = (hsize == 3'b010);
-  assign in_registers   = (haddr[15:4] == 12'h000);
+  assign in_registers   = (haddr[15:5] == 11'h000);
   assign in_window      = (haddr[15:13] == 3'b100);
-  assign register_index = haddr[3:2];
+  assign register_index = haddr[4:2];
   assign kcmd_write     = in_registers & (register_index == REG_KCMD) & hwrite;
   assign needs_grant    = in_window | kcmd_write;
   assign staging_write  = in_window & hwrite & ~haddr[2];
@@ -77,20 +80,31 @@
   // --------------------------------------------------------------------------
 
   logic        ctrl_load_q;
+  logic        ctrl_mbist_q;
   logic        ctrl_pending_q;
-  logic        ctrl_value;
+  logic [1:0]  ctrl_value;
+  logic        mbist_raise;
+  logic        result_wait_q;
+  logic        result_done;
   logic [31:0] register_data;
 
   // A CTRL read right behind a CTRL write returns the value being written.
-  assign ctrl_value = ctrl_pending_q ? hwdata[0] : ctrl_load_q;
+  assign ctrl_value = ctrl_pending_q ? hwdata[1:0] : {ctrl_mbist_q, ctrl_load_q};
+
+  // From the write that raises CTRL.MBIST until running has been seen, done
+  // reads 0, so that a poll never returns the previous test's result. The
+  // write's own data phase counts too, for a read right behind it.
+  assign mbist_raise = ctrl_pending_q & hwdata[1] & ~ctrl_mbist_q;
+  assign result_done = f_bist_done & ~result_wait_q & ~mbist_raise;
 
   always_comb begin
     register_data = 32'h0000_0000;
     if (in_registers) begin
       case (register_index)
         REG_ID:     register_data = ID_VALUE;
-        REG_CTRL:   register_data = {31'd0, ctrl_value};
+        REG_CTRL:   register_data = {30'd0, ctrl_value};
         REG_STATUS: register_data = {28'd0, f_bist_done, f_bist_running, f_kernel_valid, f_grant};
+        REG_RESULT: register_data = {20'd0, f_bist_running, result_done, result_done ? f_bist_pass : 10'd0};
         default:    register_data = 32'h0000_0000;
       endcase
     end
@@ -124,10 +138,18 @@
       hresp_q           <= 1'b0;
       hrdata_q          <= 32'h0000_0000;
       ctrl_load_q       <= 1'b0;
+      ctrl_mbist_q      <= 1'b0;
+      result_wait_q     <= 1'b0;
       ctrl_pending_q    <= 1'b0;
       staging_pending_q <= 1'b0;
       staging_q         <= 32'h0000_0000;
     end else begin
+      if (mbist_raise) begin
+        result_wait_q <= 1'b1;
+      end else if (f_bist_running) begin
+        result_wait_q <= 1'b0;
+      end
+
       case (state_q)
         STATE_IDLE: begin
           ctrl_pending_q    <= 1'b0;
@@ -137,7 +159,8 @@
 
           // Data phase of a register or staging write
           if (ctrl_pending_q) begin
-            ctrl_load_q <= hwdata[0];
+            ctrl_load_q  <= hwdata[0];
+            ctrl_mbist_q <= hwdata[1];
           end
           if (staging_pending_q) begin
             staging_q <= hwdata;
@@ -210,7 +233,8 @@
     end
   end
 
-  assign f_load       = ctrl_load_q;
+  assign f_load         = ctrl_load_q;
+  assign f_bist_request = ctrl_mbist_q;
   assign f_write      = access_write_q;
   assign f_command    = access_command_q;
   assign f_macro      = access_macro_q;
--- a/rtl/core_control.sv
+++ b/rtl/core_control.sv
@@ -18,6 +18,7 @@
   input  logic lane_drained,
   input  logic test_mode,
   input  logic bist_request_sync,
+  input  logic fabric_request_sync,
   input  logic bist_done_pulse,
 
   output logic grant,
@@ -33,6 +34,9 @@
   localparam int STOP_SETTLE = 4;
 
   logic       bist_request_copy_q;
+  logic       fabric_request_copy_q;
+  logic       tap_rise;
+  logic       fabric_rise;
   logic       bist_start_q;
   logic       bist_active_q;
   logic       intake_stop_q;
@@ -52,12 +56,26 @@
     bist_request_copy_q <= bist_request_sync;
   end
 
+  // The fabric's copy is cleared with the core instead, so a fabric request
+  // that stands through a core reset starts a complete test after it.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fabric_request_copy_q <= 1'b0;
+    end else begin
+      fabric_request_copy_q <= fabric_request_sync;
+    end
+  end
+
+  // A rise of either request while a test runs is ignored
+  assign tap_rise    = test_mode & bist_request_sync & ~bist_request_copy_q;
+  assign fabric_rise = fabric_request_sync & ~fabric_request_copy_q;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       bist_start_q  <= 1'b0;
       bist_active_q <= 1'b0;
     end else begin
-      bist_start_q <= test_mode & bist_request_sync & ~bist_request_copy_q;
+      bist_start_q <= (tap_rise | fabric_rise) & ~bist_start_q & ~bist_active_q;
       if (bist_start_q) begin
         bist_active_q <= 1'b1;
       end else if (bist_done_pulse) begin
--- a/rtl/lfnst_lane.sv
+++ b/rtl/lfnst_lane.sv
@@ -89,6 +89,8 @@
   logic                       f_kernel_valid;
   logic                       f_bist_running;
   logic                       f_bist_done;
+  logic                       f_bist_request;
+  logic                       fabric_request_sync;
   logic                       f_request;
   logic                       f_write;
   logic                       f_command;
@@ -221,6 +223,8 @@
     .f_kernel_valid (f_kernel_valid),
     .f_bist_running (f_bist_running),
     .f_bist_done    (f_bist_done),
+    .f_bist_pass    (bist_status[9:0]),
+    .f_bist_request (f_bist_request),
     .f_request      (f_request),
     .f_write        (f_write),
     .f_command      (f_command),
@@ -297,24 +301,33 @@
     .data_out (bist_request_sync)
   );
 
+  // The fabric's request is cleared with the core, unlike the TAP's
+  bit_sync u_fabric_request_sync (
+    .clk      (clk_core),
+    .rst      (rst),
+    .data_in  (f_bist_request),
+    .data_out (fabric_request_sync)
+  );
+
   core_control u_core_control (
-    .clk               (clk_core),
-    .rst               (rst),
-    .c_load            (c_load),
-    .c_fabric_saw_low  (c_fabric_saw_low),
-    .c_idle            (c_idle),
-    .c_request         (c_request),
-    .c_write           (c_write),
-    .c_command         (c_command),
-    .lane_drained      (lane_drained),
-    .test_mode         (test_mode),
-    .bist_request_sync (bist_request_sync),
-    .bist_done_pulse   (bist_done_pulse),
-    .grant             (grant),
-    .kernel_valid      (kernel_valid),
-    .intake_stop       (intake_stop),
-    .bist_start        (bist_start),
-    .command_done      (command_done)
+    .clk                 (clk_core),
+    .rst                 (rst),
+    .c_load              (c_load),
+    .c_fabric_saw_low    (c_fabric_saw_low),
+    .c_idle              (c_idle),
+    .c_request           (c_request),
+    .c_write             (c_write),
+    .c_command           (c_command),
+    .lane_drained        (lane_drained),
+    .test_mode           (test_mode),
+    .bist_request_sync   (bist_request_sync),
+    .fabric_request_sync (fabric_request_sync),
+    .bist_done_pulse     (bist_done_pulse),
+    .grant               (grant),
+    .kernel_valid        (kernel_valid),
+    .intake_stop         (intake_stop),
+    .bist_start          (bist_start),
+    .command_done        (command_done)
   );
 
   mbist_ctrl u_mbist_ctrl (
--- a/rtl/mbist_ctrl.sv
+++ b/rtl/mbist_ctrl.sv
@@ -91,7 +91,6 @@
       second_op_q    <= 1'b0;
       running_q      <= 1'b0;
       done_q         <= 1'b0;
-      pass_q         <= '0;
       fail_q         <= '0;
       march_active_q <= 1'b0;
       done_pulse_q   <= 1'b0;
@@ -103,7 +102,6 @@
       second_op_q    <= 1'b0;
       running_q      <= 1'b1;
       done_q         <= 1'b0;
-      pass_q         <= '0;
       fail_q         <= '0;
       march_active_q <= 1'b0;
       done_pulse_q   <= 1'b0;
@@ -141,7 +139,6 @@
         STATE_DRAIN: begin
           count_q <= count_q + 3'd1;
           if (count_q == 3'(DRAIN_CYCLES - 1)) begin
-            pass_q       <= ~(fail_q | fails);
             done_pulse_q <= 1'b1;
             state_q      <= STATE_FINISH;
           end
@@ -160,6 +157,23 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Pass bits
+  // --------------------------------------------------------------------------
+
+  // The pass bits have no reset and change only when a March ends, while done
+  // is 0 in every domain. Readers take them only behind their own view of
+  // done, so no reader can see them change.
+  logic march_end;
+
+  assign march_end = ~rst & ~bist_start & (state_q == STATE_DRAIN) & (count_q == 3'(DRAIN_CYCLES - 1));
+
+  always_ff @(posedge clk) begin
+    if (march_end) begin
+      pass_q <= ~(fail_q | fails);
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Request registers, one set per macro
   // --------------------------------------------------------------------------
--- a/rtl/tap_ctrl.sv
+++ b/rtl/tap_ctrl.sv
@@ -3,7 +3,7 @@
 // ============================================================================
 
 module tap_ctrl #(
-  parameter logic [31:0] IDCODE = 32'h14C4_6001
+  parameter logic [31:0] IDCODE = 32'h24C4_6001
 ) (
   input  logic        tck,
   input  logic        trst_n,
