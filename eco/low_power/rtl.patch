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
@@ -62,35 +63,135 @@
   assign kept_valid = frame_valid[FRAME_DEPTH-1];
   assign kept_first = frame_first[FRAME_DEPTH-1];
 
+  // BANK TURN
+  // The filter history and the time-peak stages are kept in four banks,
+  // and bank b loads only in the cycles in which turn[b] is high. The turn
+  // runs freely from reset and never follows the beat markers, so each bank
+  // holds exactly what every fourth stage of a line shifted in every cycle
+  // would hold, whatever the framing, drain and relock included. Taps 1
+  // and 4 and the time-peak stage read the bank that loads next, before it
+  // loads (turn), and taps 2 and 3 the bank that loaded last (last_turn).
+  localparam int BANKS = 4;
+  localparam int ENTRIES = HIST_DEPTH / BANKS;
+  localparam int PAIRS = TILE_LANES / 2;
+
+  logic [BANKS-1:0] turn;
+  logic [BANKS-1:0] last_turn;
+
+  // A scan shift can leave the ring with no bit or several bits set. The
+  // ring then takes a one in its first bit only after three zeros, so that
+  // it is one-hot again within three cycles without a reset.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      turn <= 4'b0001;
+      last_turn <= 4'b1000;
+    end else begin
+      turn <= {turn[2:0], ~|turn[2:0]};
+      last_turn <= turn;
+    end
+  end
+
+  // BANK GATES
+  // One gate for each bank serves the two lanes of a row, one in each
+  // column of the tile, whose engines are placed side by side. Each gate is
+  // opened during reset so that the reset also loads where a simulation
+  // starts with the reset already low.
+  logic [BANKS-1:0] bank_clk [PAIRS];
+
+  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
+    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
+      rtu_clock_gate u_gate (
+        .clk    (clk),
+        .enable (turn[bank] || !rst_n),
+        .scan_en(scan_en),
+        .gclk   (bank_clk[pair][bank])
+      );
+    end
+  end
+
   // ENGINES
   for (genvar lane = 0; lane < TILE_LANES; lane++) begin : g_lane
     logic [SAMPLE_W-1:0] sample;
-    logic [SAMPLE_W-1:0] history [HIST_DEPTH];
+    logic [SAMPLE_W-1:0] near_entry [BANKS];    // 4 beats back, before the load
+    logic [SAMPLE_W-1:0] second_entry [BANKS];  // 9 beats back, after the load
+    logic [SAMPLE_W-1:0] third_entry [BANKS];   // 13 beats back, after the load
+    logic [SAMPLE_W-1:0] far_entry [BANKS];     // 16 beats back, before the load
+    logic [ET_W-1:0]     energy_entry [BANKS];  // one crossing back, before the load
+    logic                rise_entry [BANKS];
+    (* keep *) logic [SAMPLE_W-1:0] tap1_data;
+    (* keep *) logic [SAMPLE_W-1:0] tap2_data;
+    (* keep *) logic [SAMPLE_W-1:0] tap3_data;
+    (* keep *) logic [SAMPLE_W-1:0] tap4_data;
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
 
-    // Each history stage holds the lane one beat older, so every fourth
-    // stage is the same tower one crossing back.
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         sample <= '0;
-        for (int i = 0; i < HIST_DEPTH; i++) begin
-          history[i] <= '0;
-        end
       end else begin
         sample <= smp_data[lane*SAMPLE_W +: SAMPLE_W];
-        history[0] <= sample;
-        for (int i = 1; i < HIST_DEPTH; i++) begin
-          history[i] <= history[i-1];
+      end
+    end
+
+    // BANKS
+    // Entry i of bank b holds the lane 4 * i beats older than its entry 0.
+    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
+      logic [SAMPLE_W-1:0] history [ENTRIES];
+      logic [ET_W-1:0]     energy_held;
+      logic                rise_held;
+
+      always_ff @(posedge bank_clk[lane % PAIRS][bank] or negedge rst_n) begin
+        if (!rst_n) begin
+          for (int i = 0; i < ENTRIES; i++) begin
+            history[i] <= '0;
+          end
+          energy_held <= '0;
+          rise_held <= 1'b0;
+        end else begin
+          history[0] <= sample;
+          for (int i = 1; i < ENTRIES; i++) begin
+            history[i] <= history[i-1];
+          end
+          energy_held <= energy;
+          rise_held <= rise;
         end
       end
+
+      assign near_entry[bank] = history[0];
+      assign second_entry[bank] = history[2];
+      assign third_entry[bank] = history[3];
+      assign far_entry[bank] = history[ENTRIES-1];
+      assign energy_entry[bank] = energy_held;
+      assign rise_entry[bank] = rise_held;
+    end
+
+    // TAPS
+    // Each tap is a four-way selection of its own, on the one-hot turn. The
+    // keep attribute holds each selected tap as a word that the multiply-add
+    // reads, so that synthesis builds the selection in front of the products
+    // and does not spread it into them.
+    always_comb begin
+      tap1_data = '0;
+      tap2_data = '0;
+      tap3_data = '0;
+      tap4_data = '0;
+      energy_before = '0;
+      rise_before = 1'b0;
+      for (int b = 0; b < BANKS; b++) begin
+        tap1_data |= near_entry[b] & {SAMPLE_W{turn[b]}};
+        tap4_data |= far_entry[b] & {SAMPLE_W{turn[b]}};
+        tap2_data |= second_entry[b] & {SAMPLE_W{last_turn[b]}};
+        tap3_data |= third_entry[b] & {SAMPLE_W{last_turn[b]}};
+        energy_before |= energy_entry[b] & {ET_W{turn[b]}};
+        rise_before |= rise_entry[b] & turn[b];
+      end
     end
 
     // MULTIPLY AND ADD
@@ -98,11 +199,10 @@
     logic [FIR_W-1:0]   fir_next;
 
     // Taps 0, 1 and 4 are summed in the first cycle and taps 2 and 3 in the
-    // second, one history stage further down. Tap 4 goes first so that the
-    // history ends at 16 stages.
-    assign early_next = EARLY_W'(tap(0, sample)) + EARLY_W'(tap(1, history[3]))
-                      + EARLY_W'(tap(4, history[15]));
-    assign fir_next = FIR_W'(early_sum) + FIR_W'(tap(2, history[8])) + FIR_W'(tap(3, history[12]));
+    // second, one beat further back.
+    assign early_next = EARLY_W'(tap(0, sample)) + EARLY_W'(tap(1, tap1_data))
+                      + EARLY_W'(tap(4, tap4_data));
+    assign fir_next = FIR_W'(early_sum) + FIR_W'(tap(2, tap2_data)) + FIR_W'(tap(3, tap3_data));
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -121,23 +221,14 @@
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
