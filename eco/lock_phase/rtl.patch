--- a/rtl/rtu_region.sv
+++ b/rtl/rtu_region.sv
@@ -126,6 +126,8 @@
   logic [XING_W-1:0]          xing;
   logic                       phase_err;
   logic [TILES-1:0]           tile_nbr_err;
+  logic                       own_valid;     // the copy's own crossing, beside the frame check
+  logic                       frame_err;
   logic                       overlap;
   logic                       mask_write;
   logic [1:0]                 mask_select;
@@ -167,7 +169,7 @@
     .lock_hold  (lock_hold),
     .xing       (xing),
     .phase_err  (phase_err),
-    .nbr_err    (|tile_nbr_err),
+    .nbr_err    (frame_err),
     .overlap    (overlap),
     .run        (run),
     .latency    (latency),
@@ -283,6 +285,21 @@
   assign east_valid[0] = 2'b00;
   assign east_data[0] = '0;
 
+  // NEIGHBOR FRAME CHECK
+  // Each tile flags an east frame that differs from its own kept frame. The
+  // check counts only while the copy's own crossings are valid (tile 3's
+  // kept beat, one cycle late as the flags are), since an unlocked copy
+  // sends no frame of its own.
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      own_valid <= 1'b0;
+    end else begin
+      own_valid <= nbr_valid[TILES-1];
+    end
+  end
+
+  assign frame_err = own_valid && |tile_nbr_err;
+
   assign scan_chain[0] = scan_in[SCAN_CHAINS-1:0];
   assign scan_out = {1'b0, scan_chain[TILES]};
 
--- a/rtl/rtu_sample_in.sv
+++ b/rtl/rtu_sample_in.sv
@@ -24,6 +24,12 @@
   output logic                    phase_err
 );
 
+  // Crossings of the drain after a lock: the last locked crossing's hit
+  // beat 3 leaves the region 27 cycles after its last sample beat, the
+  // crossing after it is read by the time-peak test, and the filter history
+  // of four crossings is then zero.
+  localparam int DRAIN_XINGS = 8;
+
   logic [1:0]        count_beat;
   logic [XING_W-1:0] count_xing;
   logic [SLOT_W-1:0] slot;
@@ -31,24 +37,55 @@
   logic              first_in;
 
   // LOCK AT THE PINS
+  // A lock is taken only outside the drain that follows the previous one.
+  // The pedestal read request and address keep the acquire term of release
+  // 1.2 (pin_first), since a read outside a lock is harmless.
+  logic              pin_first;
   logic              acquire;
   logic              pin_locked;
+  logic              draining;
+  logic [2:0]        drain_count;
+  logic              lock_end;
   logic [1:0]        pin_beat;
   logic [XING_W-1:0] pin_xing;
   logic              take_slot;
   logic [SLOT_W-1:0] pin_slot;
 
-  assign acquire = run && !hold && smp_valid && smp_first;
+  assign pin_first = run && !hold && smp_valid && smp_first;
+  assign acquire = pin_first && !draining;
   assign pin_locked = hold || acquire;
   assign pin_beat = acquire ? 2'd0 : count_beat;
   assign pin_xing = hold ? count_xing : '0;
   assign take_slot = pin_locked && pin_beat == 2'd0 && smp_valid;
   assign pin_slot = take_slot ? smp_slot : slot;
+  assign lock_end = hold && pin_beat == 2'd3 && !run;
 
   // Beat 0 reads its pedestal with the slot it carries, so the address is
   // formed from the pins and registered at the memory.
-  assign ped_read = pin_locked;
-  assign ped_addr = {pin_slot, pin_beat};
+  logic              read_locked;
+  logic [1:0]        read_beat;
+
+  assign read_locked = hold || pin_first;
+  assign read_beat = pin_first ? 2'd0 : count_beat;
+  assign ped_read = read_locked;
+  assign ped_addr = {(read_locked && read_beat == 2'd0 && smp_valid) ? smp_slot : slot, read_beat};
+
+  // DRAIN
+  // After a lock ends, the beat count keeps the lock's phase and marks beat
+  // 0 for DRAIN_XINGS more crossings, until the last locked crossing and the
+  // one after it have left every unit that frames beats.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      draining <= 1'b0;
+      drain_count <= '0;
+    end else if (lock_end) begin
+      draining <= 1'b1;
+      drain_count <= 3'(DRAIN_XINGS - 1);
+    end else if (draining && pin_beat == 2'd3) begin
+      draining <= drain_count != '0;
+      drain_count <= drain_count - 3'd1;
+    end
+  end
 
   // COUNTERS
   always_ff @(posedge clk or negedge rst_n) begin
@@ -82,7 +119,7 @@
       data <= smp_data;
       keep <= pin_locked && smp_valid;
       locked <= pin_locked;
-      first <= pin_beat == 2'd0;
+      first <= (pin_locked || draining) && pin_beat == 2'd0;
       beat <= pin_beat;
       xing <= pin_xing;
       start <= acquire;
