--- a/rtl/rtu_region.sv
+++ b/rtl/rtu_region.sv
@@ -76,12 +76,15 @@
   logic [31:0] core_rdata;
   logic        core_err;
 
-  // Core ready is cleared by the core reset itself, so that a transfer in
-  // flight ends at the next pclk edge.
-  rtu_sync u_core_ready_sync (
+  // The front end sees the core's reset only through this synchronizer,
+  // which the APB reset alone acts on, so that all of its flops take the
+  // core's state at the same pclk edge.
+  rtu_sync #(
+    .RESET_VALUE(1'b1)
+  ) u_core_ready_sync (
     .clk  (pclk),
-    .rst_n(core_rst_n),
-    .d    (1'b1),
+    .rst_n(apb_rst_n),
+    .d    (core_rst_n),
     .q    (core_ready)
   );
 
@@ -282,6 +285,24 @@
 
   assign west_valid[TILES] = 2'b00;
   assign west_data[TILES] = '0;
+
+  // FILTER COEFFICIENTS
+  // Each tile's filter sums taps 0, 1 and 4 one cycle before taps 2 and 3,
+  // so the fields of taps 2 and 3 reach the tiles one cycle after the
+  // others. Every sum then takes all five taps from one COEF value.
+  logic [2*COEF_W-1:0]    coef_late;
+  logic [TAPS*COEF_W-1:0] tile_coef;
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      coef_late <= '0;
+    end else begin
+      coef_late <= coef[4*COEF_W-1:2*COEF_W];
+    end
+  end
+
+  assign tile_coef = {coef[TAPS*COEF_W-1:4*COEF_W], coef_late, coef[2*COEF_W-1:0]};
+
   assign east_valid[0] = 2'b00;
   assign east_data[0] = '0;
 
@@ -309,7 +330,7 @@
     .smp_valid      (tile_smp_valid),
     .smp_first      (tile_smp_first),
     .smp_data       (tile_smp_data[0]),
-    .cfg_coef       (coef),
+    .cfg_coef       (tile_coef),
     .cfg_shift      (shift),
     .cfg_we         (cfg_we[0]),
     .cfg_addr       (cfg_addr),
@@ -348,7 +369,7 @@
     .smp_valid      (tile_smp_valid),
     .smp_first      (tile_smp_first),
     .smp_data       (tile_smp_data[1]),
-    .cfg_coef       (coef),
+    .cfg_coef       (tile_coef),
     .cfg_shift      (shift),
     .cfg_we         (cfg_we[1]),
     .cfg_addr       (cfg_addr),
@@ -387,7 +408,7 @@
     .smp_valid      (tile_smp_valid),
     .smp_first      (tile_smp_first),
     .smp_data       (tile_smp_data[2]),
-    .cfg_coef       (coef),
+    .cfg_coef       (tile_coef),
     .cfg_shift      (shift),
     .cfg_we         (cfg_we[2]),
     .cfg_addr       (cfg_addr),
@@ -426,7 +447,7 @@
     .smp_valid      (tile_smp_valid),
     .smp_first      (tile_smp_first),
     .smp_data       (tile_smp_data[3]),
-    .cfg_coef       (coef),
+    .cfg_coef       (tile_coef),
     .cfg_shift      (shift),
     .cfg_we         (cfg_we[3]),
     .cfg_addr       (cfg_addr),
--- a/rtl/rtu_regs.sv
+++ b/rtl/rtu_regs.sv
@@ -134,8 +134,6 @@
       acknowledge <= 1'b0;
       busy <= 1'b0;
       count <= 2'd0;
-      rdata <= '0;
-      err <= 1'b0;
       cfg_we <= '0;
       cfg_addr <= '0;
       cfg_wdata <= '0;
@@ -152,15 +150,11 @@
         count <= 2'd3;
       end else if (start) begin
         acknowledge <= 1'b1;
-        rdata <= ((is_reg && !hold_write) ? reg_value : '0) | mask_read;
-        err <= !(is_reg || is_ped || is_mask) || (is_ped && !ped_free) || (is_reg && hold_write && index == LATENCY && !latency_ok);
       end else if (busy) begin
         count <= count - 2'd1;
         if (count == 2'd1) begin
           busy <= 1'b0;
           acknowledge <= 1'b1;
-          rdata <= hold_write ? '0 : is_win ? cfg_rdata[tile] : ped_half_word;
-          err <= 1'b0;
         end
       end else if (!request) begin
         acknowledge <= 1'b0;
@@ -168,6 +162,19 @@
     end
   end
 
+  // The answer is held from the acknowledge until the next access, and the
+  // core reset leaves it alone, since the front end may take it in pclk
+  // while that reset asserts.
+  always_ff @(posedge clk) begin
+    if (start && !is_win && !(is_ped && ped_free)) begin
+      rdata <= ((is_reg && !hold_write) ? reg_value : '0) | mask_read;
+      err <= !(is_reg || is_ped || is_mask) || (is_ped && !ped_free) || (is_reg && hold_write && index == LATENCY && !latency_ok);
+    end else if (busy && count == 2'd1) begin
+      rdata <= hold_write ? '0 : is_win ? cfg_rdata[tile] : ped_half_word;
+      err <= 1'b0;
+    end
+  end
+
   // CONTROL AND STATUS
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
