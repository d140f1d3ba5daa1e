--- a/rtl/rtu_filter.sv
+++ b/rtl/rtu_filter.sv
@@ -4,6 +4,7 @@
 (
   input  logic                      clk,
   input  logic                      rst_n,
+  input  logic                      scan_en,
   input  logic                      smp_valid,
   input  logic                      smp_first,
   input  logic [TILE_SMP_W-1:0]     smp_data,
@@ -62,16 +63,34 @@
   assign kept_valid = frame_valid[FRAME_DEPTH-1];
   assign kept_first = frame_first[FRAME_DEPTH-1];
 
+  // BEAT TURN
+  // The time-peak stages hold one entry for each of four cycles in turn,
+  // and entry i loads only in the cycles in which turn[i] is high. The turn
+  // runs freely from reset and never follows the beat markers, so entry i
+  // holds exactly what the fourth stage of a line shifted in every cycle
+  // would hold when turn[i] comes round again, whatever the framing.
+  logic [3:0] turn;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      turn <= 4'b0001;
+    end else begin
+      turn <= {turn[2:0], turn[3]};
+    end
+  end
+
   // ENGINES
   for (genvar lane = 0; lane < TILE_LANES; lane++) begin : g_lane
     logic [SAMPLE_W-1:0] sample;
     logic [SAMPLE_W-1:0] history [HIST_DEPTH];
+    logic [ET_W-1:0]     energy_entry [4];
+    logic                rise_entry [4];
     logic [EARLY_W-1:0]  early_sum;
     logic [FIR_W-1:0]    fir_sum;
     logic [FIR_W-1:0]    shifted;
     logic [ET_W-1:0]     energy;
-    logic [ET_W-1:0]     energy_delay [4];
-    logic [3:0]          rise_delay;
+    logic [ET_W-1:0]     energy_before;
+    logic                rise_before;
     logic                rise;
     logic                peak;
     logic [ET_W-1:0]     kept;
@@ -93,6 +112,45 @@
       end
     end
 
+    // TIME-PEAK ENTRIES
+    // Each gate is opened during reset so that the reset also loads where a
+    // simulation starts with the reset already low.
+    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
+      logic            entry_clk;
+      logic [ET_W-1:0] energy_held;
+      logic            rise_held;
+
+      rtu_clock_gate u_gate (
+        .clk    (clk),
+        .enable (turn[entry] || !rst_n),
+        .scan_en(scan_en),
+        .gclk   (entry_clk)
+      );
+
+      always_ff @(posedge entry_clk or negedge rst_n) begin
+        if (!rst_n) begin
+          energy_held <= '0;
+          rise_held <= 1'b0;
+        end else begin
+          energy_held <= energy;
+          rise_held <= rise;
+        end
+      end
+
+      assign energy_entry[entry] = energy_held;
+      assign rise_entry[entry] = rise_held;
+    end
+
+    // The entry that loads next holds the same tower one crossing back.
+    always_comb begin
+      energy_before = '0;
+      rise_before = 1'b0;
+      for (int i = 0; i < 4; i++) begin
+        energy_before |= energy_entry[i] & {ET_W{turn[i]}};
+        rise_before |= rise_entry[i] & turn[i];
+      end
+    end
+
     // MULTIPLY AND ADD
     logic [EARLY_W-1:0] early_next;
     logic [FIR_W-1:0]   fir_next;
@@ -121,23 +179,14 @@
     // TIME PEAK
     // The rise against the crossing before is taken when a crossing's energy
     // is formed, so only one crossing of energy waits for the next.
-    assign rise = energy > energy_delay[3];
-    assign peak = rise_delay[3] && energy_delay[3] >= energy;
+    assign rise = energy > energy_before;
+    assign peak = rise_before && energy_before >= energy;
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
-        for (int i = 0; i < 4; i++) begin
-          energy_delay[i] <= '0;
-        end
-        rise_delay <= '0;
         kept <= '0;
       end else begin
-        energy_delay[0] <= energy;
-        for (int i = 1; i < 4; i++) begin
-          energy_delay[i] <= energy_delay[i-1];
-        end
-        rise_delay <= {rise_delay[2:0], rise};
-        kept <= peak ? energy_delay[3] : '0;
+        kept <= peak ? energy_before : '0;
       end
     end
 
--- a/rtl/rtu_ring.sv
+++ b/rtl/rtu_ring.sv
@@ -68,7 +68,6 @@
   // A write wins over a read, which only happens across a change of lock
   // phase while a readout is still running.
   always_ff @(posedge clk) begin
-    write_data <= ring_data;
     for (int m = 0; m < MEMORIES; m++) begin
       mem_addr[m] <= write_request[m] ? {write_xing, write_beat[1]} : {read_xing, read_beat[1]};
     end
@@ -83,6 +82,23 @@
     end
   end
 
+  // A memory takes the write data only in the cycle after a valid beat, so
+  // each tile's write data load only then, on a gated clock.
+  for (genvar k = 0; k < TILES; k++) begin : g_write_data
+    logic gclk;
+
+    rtu_clock_gate u_gate (
+      .clk    (clk),
+      .enable (ring_valid),
+      .scan_en(scan_en),
+      .gclk   (gclk)
+    );
+
+    always_ff @(posedge gclk) begin
+      write_data[k] <= ring_data[k];
+    end
+  end
+
   // MEMORIES AND READ FLOPS
   logic [MEMORIES-1:0] capture;
 
--- a/rtl/rtu_tile.sv
+++ b/rtl/rtu_tile.sv
@@ -50,6 +50,7 @@
   rtu_filter u_filter (
     .clk       (clk),
     .rst_n     (rst_n),
+    .scan_en   (scan_en),
     .smp_valid (smp_valid),
     .smp_first (smp_first),
     .smp_data  (smp_data),
@@ -88,6 +89,7 @@
   rtu_window_sum u_window_sum (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .kept_valid (kept_valid),
     .kept_first (kept_first),
     .kept_data  (kept_data),
@@ -122,6 +124,7 @@
   rtu_window_cmp u_window_cmp (
     .clk            (clk),
     .rst_n          (rst_n),
+    .scan_en        (scan_en),
     .sum_valid      (sum_valid),
     .sum_first      (sum_first),
     .sum_data       (sum_data),
--- a/rtl/rtu_window_cmp.sv
+++ b/rtl/rtu_window_cmp.sv
@@ -4,6 +4,7 @@
 (
   input  logic                           clk,
   input  logic                           rst_n,
+  input  logic                           scan_en,
   input  logic                           sum_valid,
   input  logic                           sum_first,
   input  logic [TILE_LANES*SUM_W-1:0]    sum_data,
@@ -72,7 +73,6 @@
           past1[c][q] <= '0;
           past2[c][q] <= '0;
           past3[c][q] <= '0;
-          head[c][q] <= '0;
         end
         for (int r = 0; r < SIDE; r++) begin
           past4[c][r] <= '0;
@@ -87,9 +87,29 @@
           past4[c][r] <= past3[c][r];
         end
       end
-      if (first_line[3]) begin
-        head <= past3;
+    end
+  end
+
+  // Beat 0 enters head, and beat 3's hit bits enter held, on the same
+  // marker, so one gated clock serves both.
+  logic head_clk;
+
+  rtu_clock_gate u_head_gate (
+    .clk    (clk),
+    .enable (first_line[3] || !rst_n),
+    .scan_en(scan_en),
+    .gclk   (head_clk)
+  );
+
+  always_ff @(posedge head_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int c = 0; c < TILE_COLS; c++) begin
+        for (int q = 0; q < Q; q++) begin
+          head[c][q] <= '0;
+        end
       end
+    end else begin
+      head <= past3;
     end
   end
 
@@ -282,22 +302,65 @@
     if (!rst_n) begin
       west_ok <= '0;
       east_ok <= '0;
-      for (int i = 0; i < NBR_COLS; i++) begin
-        for (int q = 0; q < Q; q++) begin
-          west_max[i][q] <= '0;
-          east_max[i][q] <= '0;
-        end
-      end
     end else begin
       west_ok <= win_w_in_valid;
       east_ok <= win_e_in_valid;
-      for (int i = 0; i < NBR_COLS; i++) begin
+    end
+  end
+
+  // The maxima load only while their valid is high, because they are read
+  // only with it. At the ends of the row the far or both columns of a side
+  // never load. Index 0 of a side's gates is the near pair, index 1 the far
+  // column.
+  logic [1:0] west_clk;
+  logic [1:0] east_clk;
+
+  for (genvar g = 0; g < 2; g++) begin : g_side_gate
+    rtu_clock_gate u_west_gate (
+      .clk    (clk),
+      .enable (win_w_in_valid[g] || !rst_n),
+      .scan_en(scan_en),
+      .gclk   (west_clk[g])
+    );
+
+    rtu_clock_gate u_east_gate (
+      .clk    (clk),
+      .enable (win_e_in_valid[g] || !rst_n),
+      .scan_en(scan_en),
+      .gclk   (east_clk[g])
+    );
+  end
+
+  for (genvar i = 0; i < NBR_COLS; i++) begin : g_side
+    logic [SUM_W-1:0] west_col [Q];
+    logic [SUM_W-1:0] east_col [Q];
+
+    always_ff @(posedge west_clk[i == 0] or negedge rst_n) begin
+      if (!rst_n) begin
         for (int q = 0; q < Q; q++) begin
-          west_max[i][q] <= win_w_in_data[(i*Q+q)*SUM_W +: SUM_W];
-          east_max[i][q] <= win_e_in_data[(i*Q+q)*SUM_W +: SUM_W];
+          west_col[q] <= '0;
+        end
+      end else begin
+        for (int q = 0; q < Q; q++) begin
+          west_col[q] <= win_w_in_data[(i*Q+q)*SUM_W +: SUM_W];
         end
       end
     end
+
+    always_ff @(posedge east_clk[i == 2] or negedge rst_n) begin
+      if (!rst_n) begin
+        for (int q = 0; q < Q; q++) begin
+          east_col[q] <= '0;
+        end
+      end else begin
+        for (int q = 0; q < Q; q++) begin
+          east_col[q] <= win_e_in_data[(i*Q+q)*SUM_W +: SUM_W];
+        end
+      end
+    end
+
+    assign west_max[i] = west_col;
+    assign east_max[i] = east_col;
   end
 
   // LOCAL MAXIMUM
@@ -356,23 +419,45 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hit_reg <= '0;
-      for (int b = 1; b < 4; b++) begin
-        held[b] <= '0;
-      end
       hit_valid <= 1'b0;
       hit_first <= 1'b0;
       hit_data <= '0;
     end else begin
       hit_reg <= hit_now;
-      for (int b = 1; b < 4; b++) begin
-        if (beat_hit[b]) begin
-          held[b] <= hit_reg;
-        end
-      end
       hit_valid <= valid_line[LINE];
       hit_first <= first_line[LINE];
       hit_data <= valid_line[LINE] ? hit_next : '0;
     end
   end
 
+  // HELD HIT BEATS
+  // Each held beat loads on its own marker through a gated clock. Beat 3
+  // shares the gate of head.
+  logic [3:1] held_clk;
+
+  assign held_clk[3] = head_clk;
+
+  for (genvar b = 1; b < 3; b++) begin : g_held_gate
+    rtu_clock_gate u_gate (
+      .clk    (clk),
+      .enable (beat_hit[b] || !rst_n),
+      .scan_en(scan_en),
+      .gclk   (held_clk[b])
+    );
+  end
+
+  for (genvar b = 1; b < 4; b++) begin : g_held
+    logic [TILE_HIT_W-1:0] beat_bits;
+
+    always_ff @(posedge held_clk[b] or negedge rst_n) begin
+      if (!rst_n) begin
+        beat_bits <= '0;
+      end else begin
+        beat_bits <= hit_reg;
+      end
+    end
+
+    assign held[b] = beat_bits;
+  end
+
 endmodule
--- a/rtl/rtu_window_sum.sv
+++ b/rtl/rtu_window_sum.sv
@@ -4,6 +4,7 @@
 (
   input  logic                             clk,
   input  logic                             rst_n,
+  input  logic                             scan_en,
   input  logic                             kept_valid,
   input  logic                             kept_first,
   input  logic [RING_DATA_W-1:0]           kept_data,
@@ -70,9 +71,6 @@
           row_sum[c][q] <= '0;
           row_prev[c][q] <= '0;
         end
-        for (int r = 0; r < NEXT_ROWS; r++) begin
-          row_head[c][r] <= '0;
-        end
       end
     end else begin
       row_valid <= align_valid;
@@ -86,11 +84,30 @@
       prev_valid <= row_valid;
       prev_first <= row_first;
       row_prev <= row_sum;
-      if (row_first) begin
-        for (int c = 0; c < TILE_COLS; c++) begin
-          for (int r = 0; r < NEXT_ROWS; r++) begin
-            row_head[c][r] <= row_sum[c][r];
-          end
+    end
+  end
+
+  // Beat 0's first rows load only on the marker, on a gated clock.
+  logic head_clk;
+
+  rtu_clock_gate u_head_gate (
+    .clk    (clk),
+    .enable (row_first || !rst_n),
+    .scan_en(scan_en),
+    .gclk   (head_clk)
+  );
+
+  always_ff @(posedge head_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int c = 0; c < TILE_COLS; c++) begin
+        for (int r = 0; r < NEXT_ROWS; r++) begin
+          row_head[c][r] <= '0;
+        end
+      end
+    end else begin
+      for (int c = 0; c < TILE_COLS; c++) begin
+        for (int r = 0; r < NEXT_ROWS; r++) begin
+          row_head[c][r] <= row_sum[c][r];
         end
       end
     end
