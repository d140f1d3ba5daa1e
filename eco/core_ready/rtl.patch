--- a/rtl/rtu_region.sv
+++ b/rtl/rtu_region.sv
@@ -77,13 +77,11 @@
   logic        core_err;
 
   // The front end sees the core's reset only through this synchronizer,
-  // which the APB reset alone acts on, so that all of its flops take the
-  // core's state at the same pclk edge.
-  rtu_sync #(
-    .RESET_VALUE(1'b1)
-  ) u_core_ready_sync (
+  // which no reset clears. It follows the core reset while presetn holds
+  // the front end, so the front end never decides on an assumed state.
+  rtu_sync u_core_ready_sync (
     .clk  (pclk),
-    .rst_n(apb_rst_n),
+    .rst_n(1'b1),
     .d    (core_rst_n),
     .q    (core_ready)
   );
