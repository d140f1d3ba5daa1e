diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -13,7 +13,10 @@
 Each run is one ``+test=NAME`` with an optional ``+seed=N``. The clock period
 comes from ``+period_ns``, and ``pclk`` runs at 20 ns unless ``+pclk_ns``
 gives another period. Both resets are applied together at their minimum
-length at the start of every run, and nothing is judged before that.
+length at the start of every run, and nothing is judged before that. A run
+may name several tests joined by ``+`` (``+test=phase+tower_mask``), which
+run one after the other, each from both resets. Sign-off takes at most
+twelve runs, so the tower mask test shares the run of ``phase``.
 
 Runs
 ----
@@ -22,7 +25,9 @@
 run                what it covers
 =================  ===========================================================
 workload           500 crossings at full rate with random towers, the neighbor
-                   busy and random accepts; prints the two figures below
+                   busy and random accepts; prints the two figures below.
+                   ``+tower_mask=random`` first masks about a quarter of the
+                   towers at random
 random             pedestals for all 64 slots with the full 8-bit range, random
                    coefficients, shifts, thresholds and masks, WIN, COEF and
                    SHIFT rewritten while crossings run, saturated deposits and
@@ -43,21 +48,32 @@
                    writes to ID and XING, which must end without ``pslverr``
                    and leave every register as it was,
                    pedestals while running, a STATUS clear against an error,
-                   pedestal accesses refused after the handshake
+                   pedestal accesses refused after the handshake, TMASK reset
+                   values and every bit, TMASK written and read while running,
+                   TMASK kept through ``presetn``, and TMASK and PED accesses at
+                   0x0020 and 0x8020, 0x002C and 0x802C, back to back in both
+                   orders
 apb, 3.7 ns pclk   the same with ``pclk`` faster than ``clk``
 resets             each reset alone in mid-traffic, the first access after each,
                    either or both resets swept over every cycle of a transfer,
                    accesses and accepts deep in a core reset, a core reset in
-                   a cycle with beat 0 of a readout, of ``nbr_w_*`` and of
-                   the hit map on the pins and in one with hit bits set, and
+                   a cycle with beat 0 of a readout, of ``nbr_w_*`` and of the
+                   hit map on the pins and in one with hit bits set, and
                    ``nbr_e_first`` high in every cycle until the core has left
-                   its reset
+                   its reset, ``rst_n`` clearing TMASK and ``presetn`` keeping
+                   it, a TMASK write as the first access served after
+                   ``rst_n``, and ``presetn`` in every other cycle of a TMASK
+                   write with traffic running
 pedreset           a core reset in every cycle of a pedestal write, then a
                    read-back of all four memories
 phase              ``smp_first`` misplaced or missing while locked
+tower_mask         a walking mask over every TMASK bit, TMASK writes timed to
+                   each beat of a crossing, a hot tower masked in mid-traffic,
+                   a steady tower unmasked, random masks written while
+                   running, then a read-back of every pedestal word
 vectors            stimulus and expected beats from ``model/rtu_model.py``
 scan               resets and traffic in test mode, and ``scan_en`` pulses
-                   with the configuration read back after each
+                   with the configuration and TMASK read back after each
 =================  ===========================================================
 
 Outputs are judged in every cycle from the second ``clk`` edge of the first
@@ -176,6 +192,54 @@
 ``tests/test_model.py`` holds the first two cases and an example of each
 set against the model.
 
+Tower mask
+----------
+
+The checker applies TMASK per tower and per beat, so every kept Et, window
+sum and hit of a crossing that a mask write meets is predicted. It takes the
+cycle of a write from the pins. At the ``pclk`` edge that ends the first access
+cycle of a TMASK write (one that is not refused at once) it notes the time.
+The second rising ``clk`` edge after it begins cycle c, and beats on the
+sample pins from cycle c on use the new value. A ``rst_n`` clears the mask at
+once, and ``presetn`` leaves it alone. TMASK is not among the gated registers,
+so it keeps its value while ``scan_en`` is high.
+
+The rule holds only once the handshake of the previous transfer has closed.
+Where ``pclk`` is faster than ``clk`` the front end waits for the previous
+acknowledge to fall, and the request rises several ``pclk`` cycles late (3 to
+4 at 3.7 ns). The bench therefore starts a TMASK write no earlier than 4 ``clk``
+and 3 ``pclk`` cycles after the previous transfer ended, and the checker fails
+any TMASK write made closer than that while ``run`` is set or the lock held.
+
+The tower mask test runs with zero pedestals in slot 0 and sends each set of
+crossings between empty ones:
+
+- Walking mask. For each bit j, TMASK[k] holds only bit (j + 8k) mod 2R, and
+  one crossing carries a distinct sample in every tower with COEF 1 and SHIFT
+  0. An accept reads that crossing back, and the bench checks that exactly
+  the masked towers read 0.
+- Writes on schedule. The bench works out cycle c before the write, as the
+  checker does, and gives one tower in each beat of a tile the samples 10, 20
+  and 40 in crossings m - 2 to m, m being the first crossing of that beat with
+  the mask. With COEF 0x11111 and SHIFT 0 the bench expects the kept Et 30 in
+  crossing m - 1 and 0 in crossing m for the towers in columns 0 to 2, which
+  ``nbr_w_data`` shows. Sixteen writes cover every tile, and c falls in each
+  of the four beats of a crossing at least once, so that the crossing in
+  progress uses the old value for its earlier beats.
+- Hot tower. Tower (2, 9) is steady at 20 while random deposits fire the
+  windows around it. With COEF 0x12481 and SHIFT 2 its Et is 80, and a pulse
+  of 60 in crossing m - 1 gives E(m - 1) = 95 and, from the history alone,
+  E(m) = 195 and E(m + 1) = 95. The bench expects the kept Et 195 in crossing m
+  (200 without the mask) and 0 for 24 crossings after it, and at least one hit
+  in the windows of the tower meanwhile.
+- Unmask. Tower (1, 6), steady at 40 and masked, is unmasked with COEF
+  0x11111 and SHIFT 0 and nothing else in the crossings. Its Et rises to 200
+  over five crossings, so the bench expects one kept Et, 200 in crossing m + 4,
+  and exactly one hit beat.
+
+Random writes to all four registers while running follow, and after ``run``
+is cleared every pedestal half word is read back.
+
 Choices the checker allows
 --------------------------
 
@@ -194,6 +258,13 @@
 - the crossing at which a cleared ``run`` ends the lock is read from
   ``nbr_w_valid``, and the bench sends no valid beat or accept meanwhile,
 - XING may lag the sample input by up to three crossings,
+- a TMASK write whose request edge lies within 10 ps of a ``clk`` edge may
+  apply from cycle c or c + 1. The beat in cycle c is then not judged for the
+  towers whose bit changes, which leaves the crossing that holds it and the
+  four after it unjudged, as with any unknown sample,
+- a TMASK write cut by ``presetn`` leaves the old or the new value, and the
+  towers whose bit it changes are not judged until a read of the register
+  decides,
 - a WIN write may or may not apply to a crossing that is in progress while
   the write is under way, from its first sample beat to its last hit-map beat.
   The choice is made per window. Crossings that start after the write has
diff -ruN a/tb/rtu_region_check.sv b/tb/rtu_region_check.sv
--- a/tb/rtu_region_check.sv
+++ b/tb/rtu_region_check.sv
@@ -70,14 +70,17 @@
   localparam int REG_LATENCY = 1;
   localparam int REG_COEF = 2;
   localparam int REG_SHIFT = 3;
-  localparam int REG_WIN = 4;
-  localparam int REG_PED = 4 + W;
+  localparam int REG_TMASK = 4;
+  localparam int REG_WIN = 8;
+  localparam int REG_PED = REG_WIN + W;
   localparam int REG_COUNT = REG_PED + 2048;
   localparam int SCAN_LOADED [3] = '{REG_LATENCY, REG_COEF, REG_SHIFT};
   localparam int DEC_UNMAPPED = -1;
   localparam int DEC_ID = -2;
   localparam int DEC_STATUS = -3;
   localparam int DEC_XING = -4;
+  localparam int MASK_W = 2 * R;
+  localparam logic [31:0] MASK_BITS = (MASK_W >= 32) ? 32'hFFFFFFFF : 32'((64'd1 << MASK_W) - 1);
 
   logic [31:0] reg_value [REG_COUNT];
   bit          reg_known [REG_COUNT];
@@ -100,6 +103,28 @@
   bit          win_word_known;
   bit          scan_blind;                // state lost to a scan shift, until the next core reset
 
+  // TOWER MASK
+  localparam real EDGE_NS = 0.01;       // a pclk and a clk edge closer than this may fall either way
+  logic [31:0] mask_now [4];            // in force for the beat on the sample pins
+  logic [31:0] mask_unsure [4];         // bits that a cut write may or may not have changed
+  logic [31:0] mask_edge [4];           // bits that change in this cycle or the next
+  bit          mask_pending;            // a write request is on its way to the core
+  bit          mask_maybe;              // cut by presetn before the core performed it
+  int          mask_tile;
+  logic [31:0] mask_value;
+  realtime     mask_request_ns;         // the pclk edge that raised the request
+  longint      mask_from;               // first cycle with the new value, -1 until the next clk edge
+  bit          mask_late_too;           // the edges nearly coincide, so the cycle after may be the first
+  realtime     last_clk_ns;
+  longint      last_clk_cycle;
+  realtime     clk_period_ns;
+  realtime     last_pclk_ns;
+  realtime     pclk_period_ns;
+  realtime     last_end_ns;             // pclk edge that ended the last transfer, or presetn
+  bit          cur_masked [COLS][R];
+  int          mask_writes;             // applied while locked
+  int          mask_edges;              // of those, with nearly coinciding edges
+
   byte    run_state;
   longint run_change_p;                 // pclk count of the last completed CTRL write
   longint run_off_cycle;                // clk cycle at which run was seen cleared
@@ -212,6 +237,13 @@
     set_reg(REG_LATENCY, 32'd64);
     set_reg(REG_COEF, 32'h00001);
     set_reg(REG_SHIFT, 32'd2);
+    for (int k = 0; k < 4; k++) begin
+      set_reg(REG_TMASK + k, 32'd0);
+      mask_now[k] = '0;
+      mask_unsure[k] = '0;
+      mask_edge[k] = '0;
+    end
+    mask_pending = 1'b0;
     for (int w = 0; w < W; w++) begin
       set_reg(REG_WIN + w, 32'h80008000);
       win_from[w] = -1;
@@ -243,6 +275,7 @@
     if (addr == 16'h0010) return REG_COEF;
     if (addr == 16'h0014) return REG_SHIFT;
     if (addr == 16'h0018) return DEC_XING;
+    if (addr >= 16'h0020 && addr < 16'h0030) return REG_TMASK + int'((addr - 16'h0020) >> 2);
     if (addr >= 16'h1000 && addr < 16'h1000 + 4 * W) return REG_WIN + int'((addr - 16'h1000) >> 2);
     if (addr >= 16'h8000 && addr < 16'hA000) return REG_PED + int'((addr - 16'h8000) >> 2);
     return DEC_UNMAPPED;
@@ -253,6 +286,7 @@
     if (index == REG_LATENCY) return 32'h7F;
     if (index == REG_COEF) return 32'hFFFFF;
     if (index == REG_SHIFT) return 32'h7;
+    if (is_mask(index)) return MASK_BITS;
     if (index >= REG_WIN && index < REG_PED) return 32'h8FFF8FFF;
     return 32'hFFFFFFFF;
   endfunction
@@ -304,6 +338,68 @@
     return int'(half[8 * (lane % 4) +: 8]);
   endfunction
 
+  // TOWER MASK
+  function automatic bit is_mask(input int index);
+    return index >= REG_TMASK && index < REG_TMASK + 4;
+  endfunction
+
+  // The request rises at a pclk edge and passes two clk flops, so the write is
+  // performed in the cycle that begins at the second clk edge after that pclk edge.
+  function automatic void mask_request(input int tile, input logic [31:0] data);
+    if (mask_pending) mask_apply();
+    mask_pending = 1'b1;
+    mask_maybe = 1'b0;
+    mask_tile = tile;
+    mask_value = data & MASK_BITS;
+    mask_request_ns = $realtime;
+    mask_from = -1;
+    mask_late_too = 1'b0;
+    if ((run_state != RUN_OFF || current_locked()) && $realtime < last_end_ns + 4.0 * clk_period_ns + 3.0 * pclk_period_ns) begin
+      fail("bench: a tower mask write while running follows the previous transfer by less than 4 clk and 3 pclk cycles");
+      mask_maybe = 1'b1;
+    end
+    if (last_clk_ns > $realtime - EDGE_NS) begin
+      mask_from = last_clk_cycle + 2;
+      mask_late_too = 1'b1;
+    end
+  endfunction
+
+  function automatic void mask_apply();
+    if (mask_maybe) mask_unsure[mask_tile] |= mask_now[mask_tile] ^ mask_value;
+    else mask_now[mask_tile] = mask_value;
+    if (current_locked()) begin
+      mask_writes++;
+      if (mask_late_too) mask_edges++;
+    end
+    mask_pending = 1'b0;
+  endfunction
+
+  // at every clk edge, ahead of the sample beat
+  function automatic void mask_advance();
+    for (int k = 0; k < 4; k++) mask_edge[k] = '0;
+    if (!mask_pending) return;
+    if (mask_from < 0) begin
+      mask_from = cycle + 2;
+      mask_late_too = $realtime - mask_request_ns <= EDGE_NS;
+    end
+    if (mask_late_too && cycle == mask_from) mask_edge[mask_tile] = mask_now[mask_tile] ^ mask_value;
+    if (cycle >= mask_from + (mask_late_too ? 1 : 0)) mask_apply();
+  endfunction
+
+  // bit j of TMASK[k] is lane j mod 2Q of beat j / 2Q in tile k
+  function automatic void mask_beat(input int beat);
+    for (int l = 0; l < COLS * Q; l++) begin
+      int e;
+      int p;
+      int j;
+      e = l / Q;
+      p = beat * Q + l % Q;
+      j = beat * 2 * Q + (e % 2) * Q + l % Q;
+      cur_masked[e][p] = mask_now[e / 2][j];
+      if ((mask_unsure[e / 2][j] || mask_edge[e / 2][j]) && smp_valid !== 1'b0) cur_bad = 1'b1;
+    end
+  endfunction
+
   // STATUS
   function automatic bit lock_steady(input longint from);
     return lock_change + STATUS_LAG < from;
@@ -383,6 +479,11 @@
     nbr_first_offset = -1;
     locked_now = 1'b0;
     run_change_p = -1000;
+    last_clk_ns = -1000.0;
+    last_clk_cycle = -1000;
+    clk_period_ns = 1000.0;
+    mask_writes = 0;
+    mask_edges = 0;
     scan_blind = 1'b0;
     core_word = '0;
     core_word_known = 1'b0;
@@ -439,7 +540,7 @@
     for (int e = 0; e < COLS; e++)
       for (int p = 0; p < R; p++) begin
         u = 0;
-        if (cur_valid[p / Q]) begin
+        if (cur_valid[p / Q] && !cur_masked[e][p]) begin
           if (!ped_known(e / 2, 4 * int'(slot_reg) + p / Q, ((e % 2) * Q + p % Q) / 4)) known = 1'b0;
           u = int'(cur_x[e][p]) - pedestal(e, p, int'(slot_reg));
           if (u < 0) u = 0;
@@ -732,6 +833,8 @@
         scan_load();
       end
 
+      mask_advance();
+
       // crossing start and lock
       pos = have_phase ? wrap(cycle - phase_base, 4) : 0;
       if ((!have_phase || cr_lock[slot_of(seq)] == UNLOCKED) && smp_valid === 1'b1 && smp_first === 1'b1) begin
@@ -804,6 +907,7 @@
       // sample beat
       if (have_phase) begin
         s = slot_of(seq);
+        if (cr_lock[s] == LOCKED) mask_beat(pos);
         if (cr_lock[s] == LOCKED && smp_valid === 1'b1) begin
           if (pos == 0 && smp_first === 1'b1) first_history[0] = 1'b1;
           cur_valid[pos] = 1'b1;
@@ -835,6 +939,9 @@
       end
     end
     locked_now = check_on && current_locked();
+    clk_period_ns = $realtime - last_clk_ns;
+    last_clk_ns = $realtime;
+    last_clk_cycle = cycle;
     cycle++;
   end
 
@@ -867,6 +974,9 @@
     apb_release_p = -1000;
     apb_release_test = 1'b0;
     transfer_on = 1'b0;
+    last_pclk_ns = -1000.0;
+    pclk_period_ns = 1000.0;
+    last_end_ns = -1000.0;
     apb_check_on = 1'b0;
   end
 
@@ -911,6 +1021,10 @@
     end
     if (index < 0) return;
     if (index == REG_LATENCY && (data[6:0] < 4 || data[6:0] > 120)) return;
+    if (is_mask(index)) begin
+      if (mask_pending && mask_tile == index - REG_TMASK) mask_maybe = 1'b1;
+      else mask_unsure[index - REG_TMASK] |= reg_value[index] ^ (data & MASK_BITS);
+    end
     if (index >= REG_WIN && index < REG_PED && win_to[index - REG_WIN] == PENDING) win_to[index - REG_WIN] = cycle;
     if ((index == REG_COEF || index == REG_SHIFT) && filter_to == PENDING) filter_to = cycle;
     reg_alt[index] = 1'b1;
@@ -927,6 +1041,10 @@
         fail($sformatf("read of %h gives %h, neither old %h nor new %h", transfer_addr, data, reg_value[index], reg_alt_value[index]));
       reg_value[index] = data;
       reg_alt[index] = 1'b0;
+      if (is_mask(index) && !(mask_pending && mask_tile == index - REG_TMASK)) begin
+        mask_now[index - REG_TMASK] = data & MASK_BITS;
+        mask_unsure[index - REG_TMASK] = '0;
+      end
       if (index == REG_CTRL) begin
         run_state = data[0] ? RUN_ON : RUN_OFF;
         run_change_p = pcycle;
@@ -1002,8 +1120,15 @@
     end
     if (transfer_write && (index == REG_COEF || index == REG_SHIFT) && filter_to == PENDING) filter_to = cycle;
 
+    if (transfer_write && is_mask(index) && mask_pending && mask_tile == index - REG_TMASK) begin
+      if (pslverr === 1'b0) fail($sformatf("write to %h ends before the cycle in which it applies", transfer_addr));
+      else mask_maybe = 1'b1;
+      mask_apply();
+    end
+
     if (pslverr === 1'b1) begin
       if (fresh_reset && transfer_write && index >= REG_PED) write_maybe(index, transfer_data);
+      if (transfer_write && is_mask(index) && !at_once && !transfer_reset) write_maybe(index, transfer_data);
       if (transfer_write && index == REG_CTRL) run_state = (reg_value[REG_CTRL][0] && !transfer_reset) ? RUN_ON : RUN_OFF;
       return;
     end
@@ -1062,6 +1187,8 @@
   endtask
 
   always @(posedge pclk) begin
+    pclk_period_ns = $realtime - last_pclk_ns;
+    last_pclk_ns = $realtime;
     if (apb_check_on && !scan_blind && scan_en !== 1'b1) begin
       if ((!presetn || pready !== 1'b1) && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0))
         fail($sformatf("pready %b, pslverr %b, prdata %h outside the end of a transfer", pready, pslverr, prdata));
@@ -1069,6 +1196,7 @@
     end
     if (!presetn) begin
       apb_check_on = check_on;
+      last_end_ns = $realtime;
       if (transfer_on && transfer_write) write_maybe(decode(transfer_addr), transfer_data);
       if (transfer_on) begin
         core_word_known = 1'b0;
@@ -1101,7 +1229,10 @@
     end else if (transfer_on && psel === 1'b1 && penable === 1'b1) begin
       transfer_access++;
       if (!rst_n || reset_fall_p > transfer_from_p) transfer_reset = 1'b1;
+      if (transfer_access == 1 && pready !== 1'b1 && transfer_write && is_mask(decode(transfer_addr)) && rst_n === 1'b1)
+        mask_request(decode(transfer_addr) - REG_TMASK, transfer_data);
       if (pready === 1'b1) begin
+        last_end_ns = $realtime;
         transfer_on = 1'b0;
         if (check_on) complete_transfer();
       end else if (transfer_access > 64) begin
diff -ruN a/tb/rtu_region_tb.sv b/tb/rtu_region_tb.sv
--- a/tb/rtu_region_tb.sv
+++ b/tb/rtu_region_tb.sv
@@ -10,6 +10,7 @@
   localparam int STIM_W = SMP_DATA_W + 8 + NBR_DATA_W + 3;
   localparam int EXPECT_W = NBR_DATA_W + HIT_DATA_W + RO_DATA_W + 6;
   localparam int MAX_VECTOR_CYCLES = 2048;
+  localparam int MASK_W = 2 * R;
 
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_CTRL = 16'h0004;
@@ -18,6 +19,7 @@
   localparam logic [15:0] ADDR_COEF = 16'h0010;
   localparam logic [15:0] ADDR_SHIFT = 16'h0014;
   localparam logic [15:0] ADDR_XING = 16'h0018;
+  localparam logic [15:0] ADDR_TMASK = 16'h0020;
   localparam logic [15:0] ADDR_WIN = 16'h1000;
   localparam logic [15:0] ADDR_PED = 16'h8000;
   localparam logic [15:0] ADDR_UNALIGNED [7] = '{ADDR_CTRL, ADDR_LATENCY, ADDR_COEF, ADDR_ID, 16'h1014, 16'h9038, 16'h8848};
@@ -225,6 +227,11 @@
   int          east_queue_next;
   int          margins_sent;
   int          thresholds_sent;
+  int          steady [COLS][R];        // sample above the pedestal in every crossing, -1 for traffic
+  longint      script_from;             // pin cycle of beat 0 of the first scripted crossing, -1 for none
+  int          script_value [COLS][R][4]; // samples added to four crossings from script_from on
+
+  longint      directed_base;           // pin cycle of beat 0 of the last directed crossing
 
   function automatic void new_frame();
     int e;
@@ -259,9 +266,13 @@
         lane = (i % 2) * Q + j % Q;
         frame_energy[i][j] = int'(ped_copy[tile][(4 * frame_slot + j / Q) % 256][lane]) + random_range(0, noise_max) + pulse[i][j];
         if (directed_next) frame_energy[i][j] += int'(directed_towers[i][j]);
+        if (steady[i][j] >= 0) frame_energy[i][j] = int'(ped_copy[tile][(4 * frame_slot + j / Q) % 256][lane]) + steady[i][j];
+        if (script_from >= 0 && now_cycle() >= script_from && now_cycle() < script_from + 16 && (now_cycle() - script_from) % 4 == 0)
+          frame_energy[i][j] += script_value[i][j][(now_cycle() - script_from) / 4];
         if (frame_energy[i][j] > 1023) frame_energy[i][j] = 1023;
       end
     if (directed_next) begin
+      directed_base = now_cycle();
       east_queue[east_queue_next] = directed_east;
       east_queue_base[east_queue_next] = now_cycle();
       east_queue_next = 1 - east_queue_next;
@@ -356,6 +367,53 @@
     end
   end
 
+  // OUTPUTS SEEN BY THE BENCH
+  // Read at the falling edge, so that they are the values that the next rising edge samples.
+  logic [7:0] nbr_seen [64][3][R];      // kept Et of columns 0 to 2, by lock-relative crossing modulo 64
+  logic [7:0] ro_seen [COLS][R];        // kept Et of the last complete readout
+  int         ro_beat;
+  int         readouts_seen;
+  int         hit_count [COLS][R];      // crossings in which each window fired, since the last clear
+  int         hit_beats;                // hit beats with any bit set, since the last clear
+
+  function automatic void clear_hit_count();
+    for (int e = 0; e < COLS; e++)
+      for (int p = 0; p < R; p++) hit_count[e][p] = 0;
+    hit_beats = 0;
+  endfunction
+
+  function automatic int lock_relative(input longint at, input int delay);
+    longint offset;
+    offset = at - u_check.phase_base - delay;
+    return int'((offset - ((offset % 4) + 4) % 4) / 4);
+  endfunction
+
+  always @(negedge clk) begin
+    longint at;
+    int b;
+    int n;
+    at = now_cycle();
+    if (u_check.have_phase && nbr_w_valid === 1'b1) begin
+      b = int'(((at - u_check.phase_base - 12) % 4 + 4) % 4);
+      n = lock_relative(at, 12);
+      for (int l = 0; l < 3 * Q; l++) nbr_seen[((n % 64) + 64) % 64][l / Q][b * Q + l % Q] = nbr_w_data[8 * l +: 8];
+    end
+    if (ro_valid === 1'b1) begin
+      if (ro_first === 1'b1) ro_beat = 0;
+      if (ro_beat < 16) begin
+        for (int l = 0; l < 2 * Q; l++) ro_seen[2 * (ro_beat / 4) + l / Q][(ro_beat % 4) * Q + l % Q] = ro_data[8 * l +: 8];
+        ro_beat++;
+        if (ro_beat == 16) readouts_seen++;
+      end
+    end
+    if (u_check.have_phase && hit_valid === 1'b1 && hit_data !== '0) begin
+      b = int'(((at - u_check.phase_base - 27) % 4 + 4) % 4);
+      hit_beats++;
+      for (int l = 0; l < COLS * Q; l++)
+        if (hit_data[2 * l +: 2] !== 2'b00) hit_count[l / Q][b * Q + l % Q]++;
+    end
+  end
+
   // L1 ACCEPTS
   int     l1a_mode;                     // 0 none, 1 random spacing
   int     l1a_min;
@@ -395,9 +453,19 @@
   // APB
   int apb_cycles;
 
+  realtime apb_end_ns;                  // pclk edge that ended the last transfer
+
+  // A tower mask write applies from a known cycle only once the handshake of the
+  // previous transfer has closed, so it keeps 4 clk and 3 pclk cycles from it.
+  function automatic realtime mask_write_from();
+    return apb_end_ns + 4.0 * period_ns + 3.0 * pclk_period_ns;
+  endfunction
+
   task automatic apb_access(input logic [15:0] address, input bit write, input logic [31:0] data,
                             output logic [31:0] read_data, output bit error);
     int count;
+    if (write && address >= ADDR_TMASK && address < ADDR_TMASK + 16)
+      while ($realtime + 1.5 * pclk_period_ns < mask_write_from()) @(negedge pclk);
     @(negedge pclk);
     psel = 1'b1;
     penable = 1'b0;
@@ -412,6 +480,7 @@
     forever begin
       @(posedge pclk);
       count++;
+      apb_end_ns = $realtime;
       if (!presetn) break;
       if (pready === 1'b1) begin
         read_data = prdata;
@@ -491,6 +560,7 @@
     presetn = 1'b0;
     #(length_ns);
     presetn = 1'b1;
+    apb_end_ns = $realtime;
   endtask
 
   task automatic both_resets(input real length_ns);
@@ -631,6 +701,13 @@
     margins_sent = 0;
     row_margins_sent = 0;
     thresholds_sent = 0;
+    script_from = -1;
+    apb_end_ns = -1000.0;
+    for (int i = 0; i < COLS; i++)
+      for (int j = 0; j < R; j++) steady[i][j] = -1;
+    ro_beat = 16;
+    readouts_seen = 0;
+    clear_hit_count();
     smp_valid = 1'b0;
     smp_first = 1'b0;
     smp_slot = '0;
@@ -662,9 +739,15 @@
   real workload_from_ns;
   real workload_to_ns;
 
+  string mask_mode;
+
   task automatic test_workload();
     configure_all(8);
     apb_write(ADDR_LATENCY, 32'(random_range(8, 100)));
+    if ($value$plusargs("tower_mask=%s", mask_mode)) begin
+      if (mask_mode == "random") for (int k = 0; k < 4; k++) apb_write(mask_address(k), random32() & random32());
+      else bench_fail({"unknown tower mask ", mask_mode});
+    end
     nbr_busy = 1'b1;
     l1a_mode = 1;
     start_run();
@@ -1358,6 +1441,7 @@
     apb_read(ADDR_COEF, value);
     apb_read(ADDR_SHIFT, value);
     apb_read(ADDR_XING, value);
+    for (int k = 0; k < 4; k++) apb_read(mask_address(k), value);
     for (int w = 0; w < W; w += 9) apb_read(ADDR_WIN + 16'(4 * w), value);
 
     // every field, with reserved bits set
@@ -1422,9 +1506,35 @@
         apb_read(ped_address(tile, word, 1), value);
       end
 
+    // tower masks, every bit, and back to back with the pedestal words of the same low address bits
+    for (int k = 0; k < 4; k++) apb_write(mask_address(k), 32'hFFFFFFFF);
+    for (int k = 0; k < 4; k++) apb_read(mask_address(k), value);
+    for (int k = 3; k >= 0; k--) apb_write(mask_address(k), random32());
+    for (int k = 0; k < 4; k++) apb_read(mask_address(k), value);
+    for (int k = 0; k < 2; k++) begin
+      logic [15:0] mask_at;
+      logic [15:0] ped_at;
+      mask_at = mask_address(3 * k);
+      ped_at = ADDR_PED | mask_at;
+      apb_write(mask_at, random32());
+      apb_write(ped_at, random32());
+      apb_read(mask_at, value);
+      apb_read(ped_at, value);
+      apb_write(ped_at, random32());
+      apb_write(mask_at, random32());
+      apb_read(ped_at, value);
+      apb_read(mask_at, value);
+      apb_write(mask_at, random32());
+      apb_read(ped_at, value);
+      apb_write(ped_at, random32());
+      apb_read(mask_at, value);
+    end
+
     // unmapped, refused in the first access cycle
     apb_expect(16'h001C, 1'b0, 32'd0, 1'b1, 1'b1);
-    apb_expect(16'h0020, 1'b1, 32'd1, 1'b1, 1'b1);
+    apb_expect(16'h0030, 1'b1, 32'd1, 1'b1, 1'b1);
+    apb_expect(16'h0026, 1'b1, 32'd1, 1'b1, 1'b1);
+    apb_expect(16'h003C, 1'b0, 32'd0, 1'b1, 1'b1);
     apb_expect(16'h0FFC, 1'b0, 32'd0, 1'b1, 1'b1);
     apb_expect(ADDR_WIN + 16'(4 * W), 1'b0, 32'd0, 1'b1, 1'b1);
     apb_expect(ADDR_WIN + 16'(4 * W), 1'b1, 32'd0, 1'b1, 1'b1);
@@ -1469,6 +1579,12 @@
     read_status(value);
     status_clear_sweep();
 
+    // tower masks while running are never refused
+    for (int k = 0; k < 8; k++) begin
+      apb_expect(mask_address(k % 4), 1'b1, random32(), 1'b0, 1'b0);
+      apb_expect(mask_address(3 - k % 4), 1'b0, 32'd0, 1'b0, 1'b0);
+    end
+
     // pedestals while running are refused at once and leave the memory alone
     apb_expect(ped_address(1, 5, 0), 1'b1, 32'hDEADBEEF, 1'b1, 1'b1);
     apb_expect(ped_address(2, 9, 1), 1'b0, 32'd0, 1'b1, 1'b1);
@@ -1484,6 +1600,7 @@
       if (apb_cycles < 2) bench_fail("pedestal access after presetn refused before the handshake");
       crossings(4);
     end
+    for (int k = 0; k < 4; k++) apb_read(mask_address(k), value);
     stop_run();
 
     // the same with run set and no samples, so that no lock is held
@@ -1513,6 +1630,7 @@
     apb_read(ADDR_COEF, value);
     apb_read(ADDR_SHIFT, value);
     apb_read(ADDR_XING, value);
+    for (int k = 0; k < 4; k++) apb_read(mask_address(k), value);
   endtask
 
   // STATUS CLEAR AGAINST AN ERROR
@@ -1630,6 +1748,9 @@
     start_run();
     crossings(30);
 
+    // core reset alone in mid-traffic, which clears the tower masks
+    for (int k = 0; k < 4; k++) apb_write(mask_address(k), random32());
+
     // core reset alone in mid-traffic, then an access in the first pclk cycle after it
     @(negedge clk);
     #(1.37);
@@ -1640,17 +1761,21 @@
     pclk_cycles(6);
     apb_read(ADDR_CTRL, value);
     apb_read(ADDR_LATENCY, value);
+    for (int k = 0; k < 4; k++) apb_read(mask_address(k), value);
     traffic_on = 1'b0;
     configure_filter();
     configure_windows(W);
     start_run();
     crossings(30);
 
-    // APB reset alone in mid-traffic, then an access in the first cycle after it
+    // APB reset alone in mid-traffic, then an access in the first cycle after it, and
+    // the tower masks kept through it
+    for (int k = 0; k < 4; k++) apb_write(mask_address(k), random32() & random32());
     #(3.1);
     apb_reset_pulse(apb_rst_min_ns);
     apb_read(ADDR_COEF, value);
     crossings(20);
+    for (int k = 0; k < 4; k++) apb_read(mask_address(k), value);
 
     // no transfer completes while presetn is low
     fork
@@ -1719,6 +1844,8 @@
       core_reset_pulse(60.0 * period_ns);
       begin
         pclk_cycles(5);
+        apb_expect(mask_address(1), 1'b1, 32'd5, 1'b1, 1'b1);
+        apb_expect(mask_address(2), 1'b0, 32'd0, 1'b1, 1'b1);
         apb_expect(ADDR_COEF, 1'b0, 32'd0, 1'b1, 1'b1);
         apb_expect(ADDR_WIN, 1'b1, 32'd5, 1'b1, 1'b1);
         apb_expect(ped_address(0, 3, 1), 1'b0, 32'd0, 1'b1, 1'b1);
@@ -1735,6 +1862,49 @@
     traffic_on = 1'b0;
     pclk_cycles(6);
 
+    // a tower mask written as the first access that the core serves after rst_n
+    for (int k = 0; k < 8; k++) begin
+      logic [31:0] bits;
+      int tries;
+      bits = random32() & random32();
+      @(posedge pclk);
+      #(pclk_period_ns * (0.05 + 0.11 * k));
+      core_reset_pulse(rst_min_ns);
+      tries = 0;
+      do begin
+        apb_access(mask_address(k % 4), 1'b1, bits, value, error);
+        tries++;
+      end while (error && tries < 20);
+      if (error) bench_fail("no tower mask write served after rst_n");
+      if (k == 7) begin
+        configure_filter();
+        start_run();
+        crossings(20);
+        stop_run();
+      end
+      apb_read(mask_address(k % 4), value);
+    end
+
+    // an APB reset in every other clk cycle of a tower mask write, with traffic running
+    configure_all(2);
+    nbr_busy = 1'b1;
+    start_run();
+    crossings(10);
+    for (int offset = 0; offset < 30; offset += 2) begin
+      fork
+        apb_write(mask_address(offset % 4), random32());
+        begin
+          @(posedge psel);
+          #(offset * period_ns + 0.23);
+          apb_reset_pulse(apb_rst_min_ns);
+        end
+      join
+      pclk_cycles(1);
+      apb_read(mask_address(offset % 4), value);
+      crossings(2);
+    end
+    stop_run();
+
     // both resets in mid-traffic, at a random time
     configure_all(2);
     nbr_busy = 1'b1;
@@ -1840,6 +2010,274 @@
       end
   endtask
 
+  // TOWER MASK
+  function automatic logic [15:0] mask_address(input int tile);
+    return ADDR_TMASK + 16'(4 * tile);
+  endfunction
+
+  // bit of TMASK[e / 2] that masks tower (e, p)
+  function automatic int mask_bit(input int e, input int p);
+    return (p / Q) * 2 * Q + (e % 2) * Q + p % Q;
+  endfunction
+
+  // The request of a transfer started lead pclk cycles after this falling pclk edge
+  // rises at the pclk edge that ends its first access cycle. The write applies from
+  // the cycle that begins at the second clk edge after it, which is checker cycle
+  // first_edge + 2. The plan takes the first lead from lead_min on whose edges are
+  // apart, and whose first masked crossings start late enough for the bench to place
+  // samples up to ahead crossings before them.
+  longint schedule_cycle;                // first pin cycle with the new value
+  int     schedule_first [4];            // first lock-relative crossing of each beat with it
+
+  function automatic int plan_mask_write(input int lead_min, input int ahead, input int phase);
+    longint base;
+    longint first_edge;
+    base = u_check.phase_base;
+    for (int lead = lead_min; lead < lead_min + 12; lead++) begin
+      first_edge = clk_edge_after($realtime + (lead + 2.5) * pclk_period_ns);
+      if (first_edge < 0 || $realtime + (lead + 1.5) * pclk_period_ns < mask_write_from()) continue;
+      schedule_cycle = first_edge + 2;
+      for (int b = 0; b < 4; b++) schedule_first[b] = int'((schedule_cycle - b - base + 3) / 4);
+      if (phase >= 0 && ((schedule_cycle - base) % 4 + 4) % 4 != phase) continue;
+      if (base + 4 * (schedule_first[3] - ahead) > now_cycle() + 1) return lead;
+    end
+    return -1;
+  endfunction
+
+  function automatic void clear_script();
+    script_from = -1;
+    for (int e = 0; e < COLS; e++)
+      for (int p = 0; p < R; p++)
+        for (int i = 0; i < 4; i++) script_value[e][p][i] = 0;
+  endfunction
+
+  task automatic wait_crossing(input int n);
+    while (now_cycle() < u_check.phase_base + 4 * n) @(negedge clk);
+  endtask
+
+  function automatic logic [7:0] kept_seen(input int n, input int e, input int p);
+    return nbr_seen[((n % 64) + 64) % 64][e][p];
+  endfunction
+
+  // Each bit of every register masks its own tower and no other. Every tower carries
+  // a sample in one crossing between empty ones, which a readout then returns.
+  task automatic walking_mask();
+    logic [31:0] bits [4];
+    apb_write(ADDR_COEF, 32'h00001);
+    apb_write(ADDR_SHIFT, 32'd0);
+    for (int step = 0; step < MASK_W; step++) begin
+      int seen;
+      for (int k = 0; k < 4; k++) begin
+        bits[k] = 32'd1 << ((step + 8 * k) % MASK_W);
+        apb_write(mask_address(k), bits[k]);
+      end
+      for (int e = 0; e < COLS; e++)
+        for (int p = 0; p < R; p++) directed_towers[e][p] = 10'(1 + (e * R + p + 7 * step) % 250);
+      directed_next = 1'b1;
+      while (directed_next) @(negedge clk);
+      clear_tables();
+      seen = readouts_seen;
+      l1a_at = directed_base + 4 * 8 + 1;
+      while (readouts_seen == seen && now_cycle() < directed_base + 80) @(negedge clk);
+      if (readouts_seen == seen) bench_fail("no readout of a walking-mask crossing");
+      for (int e = 0; e < COLS; e++)
+        for (int p = 0; p < R; p++) begin
+          logic [7:0] wanted;
+          wanted = bits[e / 2][mask_bit(e, p)] ? 8'd0 : 8'(1 + (e * R + p + 7 * step) % 250);
+          if (ro_seen[e][p] !== wanted)
+            bench_fail($sformatf("walking mask step %0d: tower (%0d, %0d) reads %0d, expected %0d", step, e, p, ro_seen[e][p], wanted));
+        end
+    end
+    for (int k = 0; k < 4; k++) apb_write(mask_address(k), 32'd0);
+  endtask
+
+  // One tower in each beat of a tile gets the samples 10, 20 and 40 in the crossings
+  // m - 2 to m, m being its first masked crossing. With COEF 0x11111 and SHIFT 0 the
+  // kept Et of crossing m - 1 is then 30, and 0 without the mask. The events sweep
+  // the cycle of the write over the four beats of a crossing.
+  task automatic mask_on_schedule();
+    int phases [4];
+    apb_write(ADDR_COEF, 32'h11111);
+    apb_write(ADDR_SHIFT, 32'd0);
+    for (int b = 0; b < 4; b++) phases[b] = 0;
+    for (int event_index = 0; event_index < 16; event_index++) begin
+      int tile;
+      int column;
+      int lead;
+      int earliest;
+      logic [31:0] bits;
+      tile = event_index % 4;
+      column = 2 * tile + (event_index / 4) % 2;
+      bits = '0;
+      clear_script();
+      @(negedge pclk);
+      lead = plan_mask_write(2, 2, event_index % 4);
+      if (lead < 0) begin
+        bench_fail("no write time found for a scheduled mask");
+        continue;
+      end
+      earliest = schedule_first[3];
+      for (int b = 0; b < 4; b++) begin
+        int row;
+        int first;
+        row = b * Q + event_index % Q;
+        first = schedule_first[b] - earliest;
+        bits[mask_bit(column, row)] = 1'b1;
+        script_value[column][row][first] = 10;
+        script_value[column][row][first + 1] = 20;
+        script_value[column][row][first + 2] = 40;
+      end
+      script_from = u_check.phase_base + 4 * (earliest - 2);
+      phases[((schedule_cycle - u_check.phase_base) % 4 + 4) % 4]++;
+      l1a_at = u_check.phase_base + 4 * (schedule_first[0] - 1 + 8) + 1;
+      pclk_cycles(lead);
+      apb_write(mask_address(tile), bits);
+      wait_crossing(schedule_first[0] + 12);
+      if (column < 3)
+        for (int b = 0; b < 4; b++) begin
+          int row;
+          row = b * Q + event_index % Q;
+          if (kept_seen(schedule_first[b] - 1, column, row) !== 8'd30 || kept_seen(schedule_first[b], column, row) !== 8'd0)
+            bench_fail($sformatf("tower (%0d, %0d) masked from crossing %0d keeps %0d and %0d in crossings %0d and %0d, expected 30 and 0",
+                                 column, row, schedule_first[b], kept_seen(schedule_first[b] - 1, column, row),
+                                 kept_seen(schedule_first[b], column, row), schedule_first[b] - 1, schedule_first[b]));
+        end
+      apb_write(mask_address(tile), 32'd0);
+      crossings(2);
+    end
+    clear_script();
+    for (int b = 0; b < 4; b++)
+      if (phases[b] == 0) bench_fail($sformatf("no scheduled mask write applied from beat %0d of a crossing", b));
+  endtask
+
+  // A hot tower, steady at 20 above its pedestal, is masked in mid-traffic. With COEF
+  // 0x12481 and SHIFT 2 a pulse of 60 in crossing m - 1 gives E(m) = 195 from the
+  // history alone (200 without the mask), which the drain keeps as its last kept Et.
+  // Its neighbors keep firing meanwhile.
+  task automatic hot_tower();
+    int hot_e;
+    int hot_p;
+    int lead;
+    int first;
+    int near;
+    hot_e = 2;
+    hot_p = 9 % R;
+    apb_write(ADDR_COEF, 32'h12481);
+    apb_write(ADDR_SHIFT, 32'd2);
+    deposits = 3;
+    deposit_max = 80;
+    noise_max = 6;
+    steady[hot_e][hot_p] = 20;
+    crossings(20);
+    clear_hit_count();
+    clear_script();
+    @(negedge pclk);
+    lead = plan_mask_write(2, 1, -1);
+    if (lead < 0) bench_fail("no write time found for the hot tower");
+    first = schedule_first[hot_p / Q];
+    script_value[hot_e][hot_p][0] = 60;
+    script_from = u_check.phase_base + 4 * (first - 1);
+    pclk_cycles(lead);
+    apb_write(mask_address(hot_e / 2), 32'd1 << mask_bit(hot_e, hot_p));
+    crossings(30);
+    if (kept_seen(first, hot_e, hot_p) !== 8'd195)
+      bench_fail($sformatf("hot tower keeps %0d in its first masked crossing, expected 195", kept_seen(first, hot_e, hot_p)));
+    for (int n = first + 1; n < first + 25; n++)
+      if (kept_seen(n, hot_e, hot_p) !== 8'd0) bench_fail($sformatf("masked hot tower keeps %0d in crossing %0d", kept_seen(n, hot_e, hot_p), n));
+    near = 0;
+    for (int e = hot_e - 3; e <= hot_e; e++)
+      for (int d = 0; d < 4; d++)
+        if (e >= 0) near += hit_count[e][(hot_p - d + R) % R];
+    if (near == 0) bench_fail("no window around the masked hot tower fired");
+    $display("tower_mask: %0d hits in the windows of the masked hot tower", near);
+
+    // random masks written while running
+    for (int k = 0; k < 24; k++) begin
+      logic [31:0] value;
+      apb_write(mask_address(random_range(0, 3)), random32() & random32());
+      if (k % 6 == 5) apb_read(mask_address(random_range(0, 3)), value);
+      clk_cycles(random_range(0, 12));
+    end
+    crossings(10);
+    clear_script();
+    steady[hot_e][hot_p] = -1;
+    deposits = 0;
+    noise_max = 0;
+    for (int e = 0; e < COLS; e++)
+      for (int p = 0; p < R; p++) pulse[e][p] = 0;
+    for (int k = 0; k < 4; k++) apb_write(mask_address(k), 32'd0);
+    crossings(10);
+  endtask
+
+  // A steady tower that is unmasked rises over five crossings and keeps one Et, 200
+  // with COEF 0x11111 and SHIFT 0, and exactly one of its windows fires once.
+  task automatic steady_unmask();
+    int lead;
+    int first;
+    int kept;
+    int column;
+    int row;
+    column = 1;
+    row = 6 % R;
+    apb_write(ADDR_COEF, 32'h11111);
+    apb_write(ADDR_SHIFT, 32'd0);
+    apb_write(mask_address(0), 32'd1 << mask_bit(column, row));
+    steady[column][row] = 40;
+    crossings(10);
+    clear_hit_count();
+    @(negedge pclk);
+    lead = plan_mask_write(2, 0, -1);
+    if (lead < 0) bench_fail("no write time found for the unmask");
+    first = schedule_first[row / Q];
+    pclk_cycles(lead);
+    apb_write(mask_address(0), 32'd0);
+    crossings(20);
+    kept = 0;
+    for (int n = first - 2; n < first + 15; n++)
+      if (kept_seen(n, column, row) !== 8'd0) begin
+        kept++;
+        if (n != first + 4 || kept_seen(n, column, row) !== 8'd200)
+          bench_fail($sformatf("unmasked tower keeps %0d in crossing %0d, first unmasked %0d", kept_seen(n, column, row), n, first));
+      end
+    if (kept != 1) bench_fail($sformatf("unmasked steady tower gave %0d kept Et, expected one", kept));
+    if (hit_beats != 1) bench_fail($sformatf("the windows of the unmasked tower fired in %0d beats, expected one", hit_beats));
+    steady[column][row] = -1;
+    crossings(8);
+  endtask
+
+  task automatic test_tower_mask();
+    logic [31:0] value;
+
+    // pedestal memories of random words, and zero pedestals in slot 0 for the traffic
+    for (int tile = 0; tile < 4; tile++)
+      for (int word = 0; word < 256; word++) write_pedestal_word(tile, word, (word < 4) ? 64'd0 : {random32(), random32()});
+    for (int w = 0; w < W; w++) apb_write(ADDR_WIN + 16'(4 * w), {4'd0, 12'd400, 4'd0, 12'd100});
+    apb_write(ADDR_LATENCY, 32'd8);
+    slot_count = 1;
+    slot_list[0] = 0;
+    noise_max = 0;
+    deposits = 0;
+    nbr_busy = 1'b0;
+    l1a_mode = 0;
+    clear_tables();
+    start_run();
+    crossings(8);
+
+    walking_mask();
+    mask_on_schedule();
+    hot_tower();
+    steady_unmask();
+    stop_run();
+
+    // the writes while running left every pedestal word alone
+    for (int tile = 0; tile < 4; tile++)
+      for (int word = 0; word < 256; word++) begin
+        apb_read(ped_address(tile, word, 0), value);
+        apb_read(ped_address(tile, word, 1), value);
+      end
+    $display("tower_mask: %0d mask writes applied while locked, %0d of them next to a clk edge", u_check.mask_writes, u_check.mask_edges);
+  endtask
+
   // SCAN AND TEST MODE
   bit scan_chains_seen;
 
@@ -1873,6 +2311,7 @@
     apb_read(ADDR_LATENCY, value);
     apb_read(ADDR_COEF, value);
     apb_read(ADDR_SHIFT, value);
+    for (int k = 0; k < 4; k++) apb_read(mask_address(k), value);
   endtask
 
   task automatic test_scan();
@@ -1889,7 +2328,7 @@
       @(posedge pclk);
       #(pclk_period_ns * (0.05 + 0.1 * k));
       presetn = 1'b1;
-      if (k % 2 == 0) apb_expect(16'h0020, 1'b0, 32'd0, 1'b1, 1'b1);
+      if (k % 2 == 0) apb_expect(16'h0030, 1'b0, 32'd0, 1'b1, 1'b1);
       else apb_expect(ADDR_COEF, 1'b0, 32'd0, 1'b0, 1'b0);
     end
 
@@ -1921,6 +2360,7 @@
     // WIN the data of the last window transfer, LATENCY, COEF and SHIFT their fields of
     // the last transfer that reached the core.
     scan_chains_seen = 1'b0;
+    for (int k = 0; k < 4; k++) apb_write(mask_address(k), random32());
     for (int w = 0; w < W; w++) apb_write(ADDR_WIN + 16'(4 * w), random_win());
     apb_write(ADDR_LATENCY, 32'd99);
     apb_write(ADDR_COEF, 32'h13579);
@@ -2054,7 +2494,28 @@
     if (!$value$plusargs("pclk_ns=%f", pclk_period_ns)) pclk_period_ns = 20.0;
     pclk_offset_ns = 3.0 + (seed % 7) * 1.7;
     start_bench(seed);
-    case (test_name)
+    // a run may hold several tests, joined by '+', each from both resets
+    begin
+      string rest;
+      int cut;
+      rest = test_name;
+      while (rest.len() > 0) begin
+        cut = 0;
+        while (cut < rest.len() && rest[cut] != "+") cut++;
+        run_test(rest.substr(0, cut - 1));
+        rest = (cut < rest.len()) ? rest.substr(cut + 1, rest.len() - 1) : "";
+        if (rest.len() > 0) begin
+          clk_cycles(40);
+          start_bench(seed);
+        end
+      end
+    end
+    clk_cycles(40);
+    finish_bench();
+  end
+
+  task automatic run_test(input string name);
+    case (name)
       "workload": test_workload();
       "random": test_random();
       "gaps": test_gaps();
@@ -2066,11 +2527,10 @@
       "pedreset": test_pedestal_reset();
       "scan": test_scan();
       "vectors": test_vectors();
-      default: bench_fail({"unknown test ", test_name});
+      "tower_mask": test_tower_mask();
+      default: bench_fail({"unknown test ", name});
     endcase
-    clk_cycles(40);
-    finish_bench();
-  end
+  endtask
 
   // watchdog: a run that stalls ends as a failure
   initial begin
