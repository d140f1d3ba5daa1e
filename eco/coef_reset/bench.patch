--- a/tb/README.rst
+++ b/tb/README.rst
@@ -336,6 +336,9 @@
   old or the new value, and the next read decides which,
 - a STATUS bit may lag its event by up to 10 cycles, and a clear that meets
   an event may leave the bit set,
+- a transfer cut by ``rst_n`` may end with the core's answer up to 2
+  ``pclk`` cycles after ``rst_n`` falls, and that answer is not compared
+  with the model, which the reset has already cleared,
 - an access within 5 ``pclk`` cycles of the release of ``rst_n`` may be
   refused, and with a fast ``pclk`` also within 5 ``pclk`` cycles after the
   release has had 2 ``clk`` cycles to pass the core's synchronizer,
--- a/tb/rtu_region_check.sv
+++ b/tb/rtu_region_check.sv
@@ -54,6 +54,7 @@
   localparam int RESET_SETTLE_P = 3;    // pclk cycles for a core reset to reach the APB side
   localparam int RESET_RELEASE_P = 5;   // pclk cycles after rst_n rises with refusals allowed
   localparam int ABORT_P = 4;           // pclk cycles for a transfer cut by rst_n to end
+  localparam int ANSWER_P = 2;          // pclk cycles in which a transfer cut by rst_n may still end with its answer
 
   localparam byte UNLOCKED = 0;
   localparam byte LOCKED = 1;
@@ -1138,7 +1139,7 @@
       expect_error = 1;
       expect_at_once = 1;
     end else if (fresh_reset) begin
-      expect_error = (pcycle <= reset_fall_p) ? 2 : 1;
+      expect_error = (pcycle <= reset_fall_p + ANSWER_P) ? 2 : 1;
       if (pcycle > reset_fall_p + ABORT_P) fail($sformatf("transfer to %h ended %0d pclk cycles after rst_n fell", transfer_addr, pcycle - reset_fall_p));
     end else if (released) begin
       expect_error = 2;
@@ -1185,6 +1186,13 @@
       mask_apply();
     end
 
+    // An answer that reached the pclk side before rst_n fell tells of the core
+    // before its reset, which the model has already cleared.
+    if (fresh_reset && pslverr === 1'b0) begin
+      if (transfer_write && index >= REG_PED) set_reg(index, transfer_data & write_mask(index));
+      return;
+    end
+
     if (pslverr === 1'b1) begin
       if (fresh_reset && transfer_write && index >= REG_PED) write_maybe(index, transfer_data);
       if (transfer_write && is_mask(index) && !at_once && !transfer_reset) write_maybe(index, transfer_data);
