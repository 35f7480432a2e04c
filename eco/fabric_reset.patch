--- a/rtl/kernel_bridge.sv
+++ b/rtl/kernel_bridge.sv
@@ -59,9 +59,14 @@
   logic        acknowledge_line_q;
   logic [63:0] c_read_data_q;
 
+  // The core's grant, kernel-valid, BIST running and BIST done cross through
+  // synchronizers that hresetn does not clear: they follow the core's flags
+  // through a bus reset, so that a read from the first cycle after it shows
+  // them within the synchronizers' lag, and a grant left from before it is
+  // seen high until the core drops it.
   bit_sync u_sync_grant (
     .clk      (hclk),
-    .rst      (fabric_rst),
+    .rst      (1'b0),
     .data_in  (c_grant),
     .data_out (grant_sync)
   );
@@ -79,21 +84,21 @@
 
   bit_sync u_sync_kernel_valid (
     .clk      (hclk),
-    .rst      (fabric_rst),
+    .rst      (1'b0),
     .data_in  (c_kernel_valid),
     .data_out (f_kernel_valid)
   );
 
   bit_sync u_sync_bist_running (
     .clk      (hclk),
-    .rst      (fabric_rst),
+    .rst      (1'b0),
     .data_in  (c_bist_running),
     .data_out (f_bist_running)
   );
 
   bit_sync u_sync_bist_done (
     .clk      (hclk),
-    .rst      (fabric_rst),
+    .rst      (1'b0),
     .data_in  (c_bist_done),
     .data_out (f_bist_done)
   );
@@ -102,9 +107,10 @@
   // Grant seen by the fabric
   // --------------------------------------------------------------------------
 
-  // After hresetn the grant counts only once it has been seen low. A grant
-  // left high from before the bus reset may still have an access of the
-  // core side in flight, while a new grant comes only with the core idle.
+  // After hresetn the grant counts only once the synchronized grant, which
+  // the bus reset leaves as it is, has been seen low. A grant left high from
+  // before the bus reset may still have an access of the core side in
+  // flight, while a new grant comes only with the core idle.
   logic grant_armed_q;
 
   always_ff @(posedge hclk) begin
