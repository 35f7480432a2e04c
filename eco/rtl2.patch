--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -38,7 +38,7 @@
   input  logic [63:0] f_read_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C46_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4C46_0003;
 
   localparam logic [2:0] REG_ID     = 3'd0;
   localparam logic [2:0] REG_CTRL   = 3'd1;
@@ -92,8 +92,9 @@
   assign ctrl_value = ctrl_pending_q ? hwdata[1:0] : {ctrl_mbist_q, ctrl_load_q};
 
   // From the write that raises CTRL.MBIST until running has been seen, done
-  // reads 0, so that a poll never returns the previous test's result. The
-  // write's own data phase counts too, for a read right behind it.
+  // reads 0 in MBIST_RESULT and in STATUS alike, so that a poll of either
+  // never returns the previous test's result. The write's own data phase
+  // counts too, for a read right behind it.
   assign mbist_raise = ctrl_pending_q & hwdata[1] & ~ctrl_mbist_q;
   assign result_done = f_bist_done & ~result_wait_q & ~mbist_raise;
 
@@ -103,7 +104,7 @@
       case (register_index)
         REG_ID:     register_data = ID_VALUE;
         REG_CTRL:   register_data = {30'd0, ctrl_value};
-        REG_STATUS: register_data = {28'd0, f_bist_done, f_bist_running, f_kernel_valid, f_grant};
+        REG_STATUS: register_data = {28'd0, result_done, f_bist_running, f_kernel_valid, f_grant};
         REG_RESULT: register_data = {20'd0, f_bist_running, result_done, result_done ? f_bist_pass : 10'd0};
         default:    register_data = 32'h0000_0000;
       endcase
--- a/rtl/tap_ctrl.sv
+++ b/rtl/tap_ctrl.sv
@@ -3,7 +3,7 @@
 // ============================================================================
 
 module tap_ctrl #(
-  parameter logic [31:0] IDCODE = 32'h24C4_6001
+  parameter logic [31:0] IDCODE = 32'h34C4_6001
 ) (
   input  logic        tck,
   input  logic        trst_n,
