--- a/tb/rtu_region_check.sv
+++ b/tb/rtu_region_check.sv
@@ -48,7 +48,7 @@
   localparam int HIT_CALC = 15;
   localparam int L1A_SPACING = 16;
   localparam int RO_FIRST_BEAT = 3;
-  localparam int RELOCK_GAP = 24;
+  localparam int DRAIN = 32;            // clk cycles after a lock ends before the next can start
   localparam int STATUS_LAG = 10;       // pins to STATUS, in clk cycles, with margin
   localparam int RUN_SETTLE_P = 6;      // pclk cycles for the run bit to reach the APB side
   localparam int RESET_SETTLE_P = 3;    // pclk cycles for a core reset to reach the APB side
@@ -129,8 +129,16 @@
   longint run_change_p;                 // pclk count of the last completed CTRL write
   longint run_off_cycle;                // clk cycle at which run was seen cleared
 
+  // a write that clears run while locked, from the pclk edge that raises its request
+  bit      clear_pending;
+  bit      clear_exact;                 // performed in clear_cycle, as a TMASK write would be
+  realtime clear_request_ns;
+  longint  clear_cycle;                 // -1 until the first clk edge after the request
+  bit      clear_late_too;
+
   // STATUS error bits 1 to 3
   longint status_event [4];
+  longint status_first [4];             // the first event after the last clear, for errors that repeat
   longint status_clear_from [4];
   longint status_clear_to [4];
   longint lock_change;
@@ -198,6 +206,9 @@
 
   bit          quiet_nbr;                // no nbr_w beat since the last core reset
   bit          quiet_ro;
+  bit          quiet_hit;
+  bit          marker_seen;              // a marker before the first lock, reported once per reset
+  int          drain_firsts;             // valid beats 0 in a drain with run set, which lock nothing
   bit          locked_now;               // for the stimulus, after each edge
   logic [15:0] first_history;            // valid beats 0 on the sample pins while locked
 
@@ -364,6 +375,22 @@
     end
   endfunction
 
+  // The same timing holds for a write that clears run, under the same condition on the
+  // previous transfer. Without it the end of the lock is read from nbr_w_valid.
+  function automatic void clear_request(input bit run);
+    clear_pending = 1'b0;
+    if (run || run_state != RUN_GOING_OFF || !current_locked()) return;
+    clear_pending = 1'b1;
+    clear_exact = $realtime >= last_end_ns + 4.0 * clk_period_ns + 3.0 * pclk_period_ns;
+    clear_request_ns = $realtime;
+    clear_cycle = -1;
+    clear_late_too = 1'b0;
+    if (last_clk_ns > $realtime - EDGE_NS) begin
+      clear_cycle = last_clk_cycle + 2;
+      clear_late_too = 1'b1;
+    end
+  endfunction
+
   function automatic void mask_apply();
     if (mask_maybe) mask_unsure[mask_tile] |= mask_now[mask_tile] ^ mask_value;
     else mask_now[mask_tile] = mask_value;
@@ -411,6 +438,7 @@
 
   function automatic void status_event_at(input int bit_index);
     status_event[bit_index] = cycle;
+    if (status_first[bit_index] <= status_clear_to[bit_index]) status_first[bit_index] = cycle;
   endfunction
 
   // 0 or 1 where the bit is certain for a read in clk cycles from to to, 2 where either is allowed
@@ -418,6 +446,7 @@
     longint event_at;
     event_at = status_event[bit_index];
     if (event_at < 0) return 0;
+    if (status_first[bit_index] > status_clear_to[bit_index] && status_first[bit_index] + STATUS_LAG < from) return 1;
     if (event_at > status_clear_to[bit_index]) return (event_at + STATUS_LAG < from) ? 1 : 2;
     if (event_at + STATUS_LAG < status_clear_from[bit_index]) return (status_clear_to[bit_index] < from) ? 0 : 2;
     return 2;
@@ -451,8 +480,12 @@
     lock_change = cycle;
     quiet_nbr = 1'b1;
     quiet_ro = 1'b1;
+    quiet_hit = 1'b1;
+    marker_seen = 1'b0;
+    clear_pending = 1'b0;
     for (int b = 1; b < 4; b++) begin
       status_event[b] = -1;
+      status_first[b] = -1;
       status_clear_from[b] = -1;
       status_clear_to[b] = -1;
     end
@@ -484,6 +517,7 @@
     clk_period_ns = 1000.0;
     mask_writes = 0;
     mask_edges = 0;
+    drain_firsts = 0;
     scan_blind = 1'b0;
     core_word = '0;
     core_word_known = 1'b0;
@@ -653,10 +687,18 @@
     end
   endtask
 
-  // lock state of a crossing that starts now, from the one previous it
+  // Lock state of a crossing that starts now, from the one previous it. A write that
+  // clears run reaches the core no earlier than in cycle c, the second clk edge after its
+  // request, so a crossing that starts before c is still locked. Where the write is
+  // performed in c, one that starts after c + 1 is not. The two between depend on how
+  // many registers the run bit passes on its way to the sample input, which the interface
+  // note leaves open.
   function automatic byte next_lock(input byte previous);
     if (previous == UNLOCKED) return UNLOCKED;
     if (lock_end_seq >= 0) return UNLOCKED;
+    if (run_state == RUN_GOING_OFF && !clear_pending) return previous;
+    if (clear_pending && (clear_cycle < 0 || cycle < clear_cycle)) return previous;
+    if (clear_pending && clear_exact) return (cycle <= clear_cycle + (clear_late_too ? 2 : 1)) ? MAYBE : UNLOCKED;
     case (run_state)
       RUN_ON, RUN_GOING_ON: return previous;
       RUN_OFF: return (cycle <= run_off_cycle + 2) ? MAYBE : UNLOCKED;
@@ -800,11 +842,17 @@
   endtask
 
   // nbr_w_data and ro_data stay zero after the reset until the first beat of their bus,
-  // and hit_data is zero in every cycle without a hit beat. nbr_w_first and hit_first may
-  // pulse before the first lock and are not judged.
+  // and hit_data is zero in every cycle without a hit beat. No beat 0 is marked before
+  // the first lock, so nbr_w_first and hit_first stay low until the first beat of their
+  // bus. After it they are judged only with their valid.
   task automatic check_quiet_outputs();
     if (nbr_w_valid === 1'b1) quiet_nbr = 1'b0;
     if (ro_valid === 1'b1) quiet_ro = 1'b0;
+    if (hit_valid === 1'b1) quiet_hit = 1'b0;
+    if (!marker_seen && (quiet_nbr && nbr_w_first !== 1'b0 || quiet_hit && hit_first !== 1'b0)) begin
+      marker_seen = 1'b1;
+      fail($sformatf("beat 0 marked before the first lock after the core reset: nbr_w_first %b, hit_first %b", nbr_w_first, hit_first));
+    end
     if (quiet_nbr && nbr_w_data !== '0) fail($sformatf("nbr_w_data is %h before the first beat after the core reset", nbr_w_data));
     if (hit_valid !== 1'b1 && hit_data !== '0) fail($sformatf("hit_data is %h with hit_valid low", hit_data));
     if (quiet_ro && ro_data !== '0) fail($sformatf("ro_data is %h before the first readout after the core reset", ro_data));
@@ -834,12 +882,19 @@
       end
 
       mask_advance();
+      if (clear_pending && clear_cycle < 0) begin
+        clear_cycle = cycle + 2;
+        clear_late_too = $realtime - clear_request_ns <= EDGE_NS;
+      end
 
-      // crossing start and lock
+      // crossing start, and a lock once the drain of the last one is over
       pos = have_phase ? wrap(cycle - phase_base, 4) : 0;
-      if ((!have_phase || cr_lock[slot_of(seq)] == UNLOCKED) && smp_valid === 1'b1 && smp_first === 1'b1) begin
+      if (have_phase && cr_lock[slot_of(seq)] == UNLOCKED && cycle < unlock_cycle + DRAIN && run_state == RUN_ON && smp_valid === 1'b1 && smp_first === 1'b1)
+        drain_firsts++;
+      if ((!have_phase || cr_lock[slot_of(seq)] == UNLOCKED) && cycle >= unlock_cycle + DRAIN && smp_valid === 1'b1 && smp_first === 1'b1) begin
         if (run_state == RUN_ON) begin
-          if (have_phase && cycle - unlock_cycle < RELOCK_GAP) history_unknown = 6;
+          history_unknown = 0;
+          clear_pending = 1'b0;
           for (int h = 0; h < 5; h++)
             for (int e = 0; e < COLS; e++)
               for (int p = 0; p < R; p++) u_hist[h][e][p] = '0;
@@ -892,7 +947,8 @@
       end
       first_history = {first_history[14:0], 1'b0};
 
-      // east columns
+      // east columns, and the frame check, which runs only in the beats of the copy's own
+      // crossings, where nbr_w_valid is high
       if (sch_east_at[index] == cycle) begin
         int b;
         s = slot_of(sch_east_seq[index]);
@@ -1029,7 +1085,10 @@
     if ((index == REG_COEF || index == REG_SHIFT) && filter_to == PENDING) filter_to = cycle;
     reg_alt[index] = 1'b1;
     reg_alt_value[index] = data & write_mask(index);
-    if (index == REG_CTRL) run_state = RUN_UNKNOWN;
+    if (index == REG_CTRL) begin
+      run_state = RUN_UNKNOWN;
+      clear_pending = 1'b0;
+    end
   endfunction
 
   function automatic void check_read(input int index, input logic [31:0] data);
@@ -1231,6 +1290,8 @@
       if (!rst_n || reset_fall_p > transfer_from_p) transfer_reset = 1'b1;
       if (transfer_access == 1 && pready !== 1'b1 && transfer_write && is_mask(decode(transfer_addr)) && rst_n === 1'b1)
         mask_request(decode(transfer_addr) - REG_TMASK, transfer_data);
+      if (transfer_access == 1 && pready !== 1'b1 && transfer_write && decode(transfer_addr) == REG_CTRL && rst_n === 1'b1)
+        clear_request(transfer_data[0]);
       if (pready === 1'b1) begin
         last_end_ns = $realtime;
         transfer_on = 1'b0;
--- a/tb/rtu_region_tb.sv
+++ b/tb/rtu_region_tb.sv
@@ -135,24 +135,43 @@
   );
 
   // RANDOM NUMBERS
-  // A generator of our own, so that every simulator draws the same stimulus.
-  int unsigned random_state;
+  // A generator of our own, so that every simulator draws the same stimulus. The
+  // stimulus processes wake at the same clock edge in an order that each simulator
+  // chooses, so each of them draws from a stream of its own, and the test sequence
+  // from another.
+  localparam int STREAM_SEQUENCE = 0;
+  localparam int STREAM_SAMPLES = 1;
+  localparam int STREAM_EAST = 2;
+  localparam int STREAM_ACCEPTS = 3;
+  int unsigned random_state [4];
+
+  function automatic int unsigned draw(input int stream);
+    random_state[stream] ^= random_state[stream] << 13;
+    random_state[stream] ^= random_state[stream] >> 17;
+    random_state[stream] ^= random_state[stream] << 5;
+    return random_state[stream];
+  endfunction
+
+  function automatic int draw_range(input int stream, input int low, input int high);
+    int unsigned span;
+    span = high - low + 1;
+    return low + int'(draw(stream) % span);
+  endfunction
+
+  function automatic bit draw_chance(input int stream, input int percent);
+    return draw_range(stream, 0, 99) < percent;
+  endfunction
 
   function automatic int unsigned random32();
-    random_state ^= random_state << 13;
-    random_state ^= random_state >> 17;
-    random_state ^= random_state << 5;
-    return random_state;
+    return draw(STREAM_SEQUENCE);
   endfunction
 
   function automatic int random_range(input int low, input int high);
-    int unsigned span;
-    span = high - low + 1;
-    return low + int'(random32() % span);
+    return draw_range(STREAM_SEQUENCE, low, high);
   endfunction
 
   function automatic bit chance(input int percent);
-    return random_range(0, 99) < percent;
+    return draw_chance(STREAM_SEQUENCE, percent);
   endfunction
 
   // BENCH STATE
@@ -199,6 +218,9 @@
   // SAMPLE TRAFFIC
   bit          traffic_on;
   bit          traffic_hold;            // beats go out invalid, the phase runs on
+  longint      restart_at;              // pin cycle of beat 0 of a new train, -1 for none
+  longint      pause_at;                // pin cycle from which beats go out invalid, -1 for none
+  longint      directed_at;             // pin cycle of beat 0 of a crossing that carries the tables
   int          gap_beat_percent;
   int          gap_crossing_percent;
   int          deposits;
@@ -236,25 +258,25 @@
   function automatic void new_frame();
     int e;
     int p;
-    frame_skip = chance(gap_crossing_percent) && crossings_sent > 0;
-    frame_slot = slot_list[random_range(0, slot_count - 1)];
+    frame_skip = draw_chance(STREAM_SAMPLES, gap_crossing_percent) && crossings_sent > 0;
+    frame_slot = slot_list[draw_range(STREAM_SAMPLES, 0, slot_count - 1)];
     for (int i = 0; i < COLS; i++)
-      for (int j = 0; j < R; j++) pulse[i][j] = pulse[i][j] / 2;
-    for (int k = 0; k < deposits; k++) begin
-      e = random_range(0, COLS - 1);
-      p = deposits_at_wrap ? (R - 2 + random_range(0, 3)) % R : random_range(0, R - 1);
-      pulse[e][p] += random_range(deposit_max / 4, deposit_max);
-      pulse[e][(p + 1) % R] += random_range(0, deposit_max / 4);
-      if (e + 1 < COLS) pulse[e + 1][p] += random_range(0, deposit_max / 4);
+      for (int j = 0; j < R; j++) pulse[i][j] = directed_next ? 0 : pulse[i][j] / 2;
+    for (int k = 0; k < (directed_next ? 0 : deposits); k++) begin
+      e = draw_range(STREAM_SAMPLES, 0, COLS - 1);
+      p = deposits_at_wrap ? (R - 2 + draw_range(STREAM_SAMPLES, 0, 3)) % R : draw_range(STREAM_SAMPLES, 0, R - 1);
+      pulse[e][p] += draw_range(STREAM_SAMPLES, deposit_max / 4, deposit_max);
+      pulse[e][(p + 1) % R] += draw_range(STREAM_SAMPLES, 0, deposit_max / 4);
+      if (e + 1 < COLS) pulse[e + 1][p] += draw_range(STREAM_SAMPLES, 0, deposit_max / 4);
       if (clusters)
         for (int i = 0; i < 3; i++)
           for (int j = 0; j < 3; j++)
-            if (e + i < COLS) pulse[e + i][(p + j) % R] += random_range(deposit_max / 2, deposit_max);
+            if (e + i < COLS) pulse[e + i][(p + j) % R] += draw_range(STREAM_SAMPLES, deposit_max / 2, deposit_max);
     end
     if (big_train_end) begin
       for (int k = 0; k < 6; k++) begin
-        e = random_range(0, COLS - 1);
-        p = random_range(0, R - 1);
+        e = draw_range(STREAM_SAMPLES, 0, COLS - 1);
+        p = draw_range(STREAM_SAMPLES, 0, R - 1);
         pulse[e][p] += 900;
       end
     end
@@ -264,7 +286,7 @@
         int lane;
         tile = i / 2;
         lane = (i % 2) * Q + j % Q;
-        frame_energy[i][j] = int'(ped_copy[tile][(4 * frame_slot + j / Q) % 256][lane]) + random_range(0, noise_max) + pulse[i][j];
+        frame_energy[i][j] = int'(ped_copy[tile][(4 * frame_slot + j / Q) % 256][lane]) + draw_range(STREAM_SAMPLES, 0, noise_max) + pulse[i][j];
         if (directed_next) frame_energy[i][j] += int'(directed_towers[i][j]);
         if (steady[i][j] >= 0) frame_energy[i][j] = int'(ped_copy[tile][(4 * frame_slot + j / Q) % 256][lane]) + steady[i][j];
         if (script_from >= 0 && now_cycle() >= script_from && now_cycle() < script_from + 16 && (now_cycle() - script_from) % 4 == 0)
@@ -283,6 +305,15 @@
 
   always @(negedge clk) begin
     bit valid;
+    if (now_cycle() == restart_at) begin
+      traffic_on = 1'b1;
+      traffic_hold = 1'b0;
+      traffic_beat = 0;
+      crossings_sent = 0;
+    end else if (now_cycle() == pause_at) begin
+      traffic_hold = 1'b1;
+    end
+    if (now_cycle() == directed_at) directed_next = 1'b1;
     if (vector_drive) begin
     end else if (!traffic_on) begin
       smp_valid = 1'b0;
@@ -290,7 +321,7 @@
       traffic_beat = 0;
     end else begin
       if (traffic_beat == 0) new_frame();
-      valid = !traffic_hold && !frame_skip && !chance(gap_beat_percent);
+      valid = !traffic_hold && !frame_skip && !draw_chance(STREAM_SAMPLES, gap_beat_percent);
       if (crossings_sent == 1 && traffic_beat == 0) valid = !traffic_hold;
       smp_valid = valid;
       smp_first = traffic_beat == 0;
@@ -323,6 +354,9 @@
   int     nbr_error_beat;               // beat that carries nbr_e_first wrongly once, -1 for none
   bit     nbr_drop_first_once;
   bit     nbr_first_always;             // nbr_e_valid and nbr_e_first high in every cycle
+  longint east_from;                    // pin cycle of beat 0 of the east copy's crossing 0, -1 for none
+  longint east_to;                      // first pin cycle after its last nbr_w beat, -1 while it runs
+  int     east_offset;                  // cycles by which its nbr_e_first lags its true place
 
   always @(negedge clk) begin
     longint at;
@@ -342,7 +376,12 @@
     end else if (nbr_first_always) begin
       nbr_e_valid = 1'b1;
       nbr_e_first = 1'b1;
-      nbr_e_data = NBR_DATA_W'({random32(), random32(), random32()});
+      nbr_e_data = NBR_DATA_W'({draw(STREAM_EAST), draw(STREAM_EAST), draw(STREAM_EAST)});
+    end else if (east_from >= 0 && at >= east_from + 12 && (east_to < 0 || at < east_to)) begin
+      // an east copy locked on the same crossings, whose nbr_w_* is valid in every cycle
+      nbr_e_valid = 1'b1;
+      nbr_e_first = (at - east_from - 12 - east_offset) % 4 == 0;
+      for (int l = 0; l < 3 * Q; l++) nbr_e_data[8 * l +: 8] = draw_chance(STREAM_EAST, 30) ? 8'(draw(STREAM_EAST)) : 8'd0;
     end else if (queued >= 0) begin
       beat = int'(at - east_queue_base[queued] - 12);
       nbr_e_valid = 1'b1;
@@ -361,7 +400,7 @@
         nbr_e_first = 1'b0;
         nbr_drop_first_once = 1'b0;
       end
-      for (int l = 0; l < 3 * Q; l++) nbr_e_data[8 * l +: 8] = chance(30) ? 8'(random32()) : 8'd0;
+      for (int l = 0; l < 3 * Q; l++) nbr_e_data[8 * l +: 8] = draw_chance(STREAM_EAST, 30) ? 8'(draw(STREAM_EAST)) : 8'd0;
     end else if (!nbr_busy) begin
       nbr_e_data = '0;
     end
@@ -421,16 +460,17 @@
   longint l1a_next;
   longint l1a_at;                       // one accept in this cycle
   longint l1a_also_at;                  // and another one
+  longint l1a_planned [4];              // and up to four more, -1 for none
 
   always @(negedge clk) begin
     longint at;
     at = now_cycle();
     if (vector_drive) begin
-    end else if (at == l1a_at || at == l1a_also_at) begin
+    end else if (at == l1a_at || at == l1a_also_at || at inside {l1a_planned}) begin
       l1a = 1'b1;
     end else if (l1a_mode == 1 && at >= l1a_next && u_check.locked_now && u_check.run_state == 1) begin
       l1a = 1'b1;
-      l1a_next = at + random_range(l1a_min, l1a_max);
+      l1a_next = at + draw_range(STREAM_ACCEPTS, l1a_min, l1a_max);
     end else begin
       l1a = 1'b0;
     end
@@ -620,13 +660,13 @@
   endtask
 
   // RUN CONTROL
+  // The lock's phase against the core's free-running count since its reset is drawn at random.
   task automatic start_run();
     traffic_on = 1'b0;
     apb_write(ADDR_CTRL, 32'd1);
-    clk_cycles(4);
-    crossings_sent = 0;
-    traffic_hold = 1'b0;
-    traffic_on = 1'b1;
+    clk_cycles(3);
+    restart_at = now_cycle() + random_range(1, 4);
+    while (now_cycle() <= restart_at) @(negedge clk);
   endtask
 
   task automatic stop_run();
@@ -657,11 +697,16 @@
 
   // RUN START
   task automatic start_bench(input int seed);
-    random_state = 32'h9E3779B9 ^ 32'(seed * 7919 + 1);
-    if (random_state == 0) random_state = 1;
+    for (int stream = 0; stream < 4; stream++) begin
+      random_state[stream] = 32'h9E3779B9 ^ 32'(seed * 7919 + 1 + stream * 104729);
+      if (random_state[stream] == 0) random_state[stream] = 1;
+    end
     bench_errors = 0;
     traffic_on = 1'b0;
     traffic_hold = 1'b0;
+    restart_at = -1;
+    pause_at = -1;
+    directed_at = -1;
     gap_beat_percent = 0;
     gap_crossing_percent = 0;
     deposits = 3;
@@ -688,12 +733,16 @@
     nbr_error_beat = -1;
     nbr_drop_first_once = 1'b0;
     nbr_first_always = 1'b0;
+    east_from = -1;
+    east_to = -1;
+    east_offset = 0;
     l1a_mode = 0;
     l1a_min = 16;
     l1a_max = 80;
     l1a_next = 0;
     l1a_at = -1;
     l1a_also_at = -1;
+    for (int k = 0; k < 4; k++) l1a_planned[k] = -1;
     directed_next = 1'b0;
     east_queue_base[0] = -1;
     east_queue_base[1] = -1;
@@ -1315,20 +1364,26 @@
       crossings(random_range(1, 5));
     end
 
-    // a new lock as soon as the run bit is back, which is more than 24 cycles after the end of the last one
+    // A train as soon as the lock has ended, while run is set again. Its first crossings
+    // fall in the drain, so the new lock comes 32 to 35 cycles after the end of the last one.
     l1a_mode = 0;
     traffic_hold = 1'b1;
     clk_cycles(8);
     apb_write(ADDR_CTRL, 32'd0);
     traffic_on = 1'b0;
     traffic_hold = 1'b0;
-    apb_write(ADDR_CTRL, 32'd1);
-    while (u_check.lock_end_seq < 0) @(negedge clk);
-    $display("gaps: new lock %0d cycles after the end of the last one", now_cycle() + 1 - u_check.unlock_cycle);
-    @(posedge clk);
-    #(0.1);
-    crossings_sent = 0;
-    traffic_on = 1'b1;
+    fork
+      apb_write(ADDR_CTRL, 32'd1);
+      begin
+        while (u_check.lock_end_seq < 0) @(negedge clk);
+        restart_at = now_cycle() + 1;
+      end
+    join
+    while (!u_check.locked_now) @(negedge clk);
+    $display("gaps: train %0d and new lock %0d cycles after the end of the last one", restart_at - u_check.unlock_cycle,
+             u_check.phase_base - u_check.unlock_cycle);
+    if (u_check.phase_base - u_check.unlock_cycle < 32 || u_check.phase_base - u_check.unlock_cycle > 35)
+      bench_fail("the train after the drain did not lock at its first beat 0");
     l1a_mode = 1;
     crossings(30);
     stop_run();
@@ -1839,9 +1894,11 @@
       apb_read(ADDR_LATENCY, value);
     end
 
-    // accesses deep in a core reset end at once, and accepts and samples are ignored
+    // Accesses deep in a core reset end at once, and accepts and samples are ignored.
+    // The transfers are counted in pclk cycles and the accepts in clk cycles, so the
+    // reset lasts until both are done, whatever the two periods, and one pclk cycle more.
+    rst_n = 1'b0;
     fork
-      core_reset_pulse(60.0 * period_ns);
       begin
         pclk_cycles(5);
         apb_expect(mask_address(1), 1'b1, 32'd5, 1'b1, 1'b1);
@@ -1857,8 +1914,11 @@
         send_l1a();
         clk_cycles(20);
         send_l1a();
+        clk_cycles(16);
       end
     join
+    pclk_cycles(1);
+    rst_n = 1'b1;
     traffic_on = 1'b0;
     pclk_cycles(6);
 
@@ -2278,6 +2338,238 @@
     $display("tower_mask: %0d mask writes applied while locked, %0d of them next to a clk edge", u_check.mask_writes, u_check.mask_edges);
   endtask
 
+  // LOCK PHASE
+  localparam int DRAIN_CYCLES = 32;
+
+  // The first beat 0 after a core reset, phase cycles after a multiple of four counted
+  // from the reset release, the second clk edge after rst_n rises.
+  function automatic longint phase_cycle(input int phase, input longint earliest);
+    longint at;
+    at = earliest;
+    while (((at - u_check.reset_rise_cycle - 1 - phase) % 4 + 4) % 4 != 0) at++;
+    return at;
+  endfunction
+
+  function automatic bit clk_edge_near(input real time_ns, input real margin_ns);
+    real position;
+    position = (time_ns - 0.5 - period_ns / 2.0) / period_ns;
+    return (position - $floor(position)) * period_ns < margin_ns || ($ceil(position) - position) * period_ns < margin_ns;
+  endfunction
+
+  // A write of CTRL after lead pclk cycles is performed in the cycle returned, which lies
+  // in the middle of a crossing of the lock, so that the lock ends at the next boundary
+  // whichever way the run bit is registered. The previous transfer must have closed. The
+  // two clocks can keep their edges close for dozens of pclk cycles, hence the long search.
+  function automatic longint plan_run_clear(output int lead);
+    for (lead = 2; lead < 100; lead++) begin
+      real request_ns;
+      longint first_edge;
+      request_ns = $realtime + (lead + 2.5) * pclk_period_ns;
+      first_edge = clk_edge_after(request_ns);
+      if (first_edge < 0 || clk_edge_near(request_ns, 0.02) || request_ns - pclk_period_ns < mask_write_from()) continue;
+      if (((first_edge + 2 - u_check.phase_base) % 4 + 4) % 4 == 2) return first_edge + 2;
+    end
+    lead = -1;
+    return -1;
+  endfunction
+
+  // Thresholds and masks that differ in every beat, so that a window which takes those
+  // of another beat, or its hits, shows in the hit map.
+  function automatic logic [31:0] beat_win(input int p);
+    int b;
+    logic [31:0] word;
+    b = p / Q;
+    word = '0;
+    word[11:0] = 12'((64 << b) | random_range(0, 31));
+    word[27:16] = 12'((512 >> b) | random_range(0, 31));
+    word[15] = b == 1;
+    word[31] = b == 2;
+    return word;
+  endfunction
+
+  logic [31:0] lock_win [W];
+
+  task automatic lock_configuration();
+    apb_write(ADDR_COEF, 32'h11118);
+    apb_write(ADDR_SHIFT, 32'd3);
+    apb_write(ADDR_LATENCY, 32'd4);
+    for (int w = 0; w < W; w++) begin
+      lock_win[w] = beat_win(w % R);
+      apb_write(ADDR_WIN + 16'(4 * w), lock_win[w]);
+    end
+  endtask
+
+  // Crossing 0 of a lock carries one window in each beat, alone in its part of the map,
+  // whose sum lies up to 8 above the larger of its thresholds. It fires its unmasked bits,
+  // and with the thresholds or masks of any other beat ORed in it would not. With COEF
+  // 0x11118 and SHIFT 3 its Et are its samples, since the filter history is zero. The
+  // windows of beats 1 and 3 take three of their columns from the east input.
+  task automatic place_lock_windows(input longint base);
+    int q;
+    clear_tables();
+    q = random_range(0, Q - 1);
+    for (int b = 0; b < 4; b++) begin
+      int e;
+      int p;
+      int sum;
+      e = (b % 2 == 0) ? 1 : 7;
+      p = b * Q + q;
+      sum = (lock_win[e * R + p][11:0] > lock_win[e * R + p][27:16]) ? int'(lock_win[e * R + p][11:0]) : int'(lock_win[e * R + p][27:16]);
+      sum += random_range(1, 8);
+      for (int c = 0; c < 4; c++) fill_column(e + c, p, sum / 4 + ((c < sum % 4) ? 1 : 0));
+    end
+    directed_at = base;
+  endtask
+
+  // Accepts in crossings 1 and 5 of a lock, which with LATENCY 4 read the ring before
+  // the lock and the lock's own crossing 1.
+  function automatic void plan_accepts(input longint base);
+    l1a_planned[2] = base + 4 * 1 + 1;
+    l1a_planned[3] = base + 4 * 5 + 1;
+  endfunction
+
+  task automatic wait_cycle(input longint at);
+    while (now_cycle() <= at) @(negedge clk);
+  endtask
+
+  // The lock ends at boundary B, which the bench plans. The train runs on into the drain,
+  // and a new one starts at B + gap in any phase against the last. Its beats 0 before
+  // B + 32 fall in the drain, so the new lock takes the first one from B + 32 on. An accept
+  // comes in the last locked crossing, another in the drain, and two in the new lock.
+  task automatic relock(input int gap);
+    int lead;
+    longint boundary;
+    longint next_base;
+    wait_crossing(9);
+    @(negedge pclk);
+    boundary = plan_run_clear(lead) + 2;
+    if (lead < 0) begin
+      bench_fail("no time found to clear run in the middle of a crossing");
+      return;
+    end
+    next_base = (gap >= DRAIN_CYCLES) ? boundary + gap : boundary + DRAIN_CYCLES + gap % 4;
+    restart_at = boundary + gap;
+    pause_at = (gap > DRAIN_CYCLES) ? boundary + DRAIN_CYCLES : -1;
+    l1a_planned[0] = boundary - 3;
+    l1a_planned[1] = boundary + 16;
+    plan_accepts(next_base);
+    place_lock_windows(next_base);
+    pclk_cycles(lead);
+    apb_write(ADDR_CTRL, 32'd0);
+    apb_write(ADDR_CTRL, 32'd1);
+    wait_cycle(next_base);
+    if (u_check.unlock_cycle != boundary || !u_check.locked_now || u_check.phase_base != next_base)
+      bench_fail($sformatf("gap %0d: lock ended in cycle %0d and the next one took cycle %0d, planned %0d and %0d",
+                           gap, u_check.unlock_cycle, u_check.phase_base, boundary, next_base));
+  endtask
+
+  task automatic test_lock_phase();
+    logic [31:0] value;
+    int relocks;
+    for (int tile = 0; tile < 4; tile++)
+      for (int beat = 0; beat < 4; beat++) write_pedestal_word(tile, beat, 64'd0);
+    slot_count = 1;
+    slot_list[0] = 0;
+    noise_max = 0;
+    deposits = 4;
+    deposit_max = 700;
+    relocks = 0;
+    for (int phase = 0; phase < 4; phase++) begin
+      longint base;
+      @(negedge clk);
+      core_reset_pulse(rst_min_ns + 0.01);
+      pclk_cycles(6);
+      lock_configuration();
+      apb_write(ADDR_CTRL, 32'd1);
+      base = phase_cycle(phase, now_cycle() + 2);
+      restart_at = base;
+      plan_accepts(base);
+      place_lock_windows(base);
+      wait_cycle(base);
+      if (!u_check.locked_now || u_check.phase_base != base) bench_fail($sformatf("no lock in phase %0d after the reset", phase));
+
+      // the first lock fills the ring, which the later locks read before their own crossings
+      if (phase == 0) crossings(130);
+      for (int gap = 0; gap <= DRAIN_CYCLES + 8; gap++) begin
+        relock(gap);
+        relocks++;
+      end
+      crossings(12);
+      stop_run();
+
+      // beats 0 and accepts in the drains leave no error
+      read_status(value);
+      if (value[3:1] !== 3'b000) bench_fail($sformatf("STATUS errors %b after the relocks of phase %0d", value[3:1], phase));
+    end
+    for (int k = 0; k < 4; k++) l1a_planned[k] = -1;
+    $display("lock_phase: %0d relocks, %0d readouts, %0d beats 0 in a drain with run set", relocks, readouts_seen, u_check.drain_firsts);
+  endtask
+
+  // EAST COPY LOCKED FIRST
+  // The east copy locks on the same train before this copy, and stops after it. Its frame
+  // is only compared with this copy's own beats, so neither end sets nbr_frame_err.
+  task automatic east_copy_first(input longint train, input int offset);
+    logic [31:0] value;
+    int lead;
+    longint boundary;
+    longint base;
+    east_from = train;
+    east_to = -1;
+    east_offset = offset;
+    restart_at = train;
+    wait_cycle(train + 4 * 8);
+
+    // run is set while the beats are invalid, so that this copy locks on the next beat 0
+    pause_at = now_cycle() + 1;
+    clk_cycles(2);
+    read_status(value);
+    if (value[2] !== 1'b0) bench_fail($sformatf("offset %0d: nbr_frame_err set before this copy locked", offset));
+    apb_write(ADDR_CTRL, 32'd1);
+    clk_cycles(2);
+    base = train + 4 * ((now_cycle() + 2 - train + 3) / 4);
+    restart_at = base;
+    wait_cycle(base);
+    send_l1a();
+    crossings(12);
+    read_status(value);
+    if (value[2] !== (offset != 0)) bench_fail($sformatf("offset %0d: nbr_frame_err reads %b while both copies are valid", offset, value[2]));
+
+    // This copy stops, and the east copy runs on for 12 crossings after it. The error is
+    // cleared once this copy's last nbr_w beat has left.
+    @(negedge pclk);
+    boundary = plan_run_clear(lead) + 2;
+    if (lead < 0) bench_fail("no time found to clear run in the middle of a crossing");
+    east_to = boundary + 12 + 4 * 12;
+    pclk_cycles(lead);
+    apb_write(ADDR_CTRL, 32'd0);
+    wait_cycle(boundary + 12);
+    clear_status();
+    wait_cycle(east_to + 8);
+    read_status(value);
+    if (value[2] !== 1'b0) bench_fail($sformatf("offset %0d: nbr_frame_err set after this copy stopped", offset));
+    clear_status();
+    traffic_on = 1'b0;
+    clk_cycles(8);
+  endtask
+
+  task automatic test_east_lock();
+    configure_pedestals(2);
+    nbr_busy = 1'b0;
+    for (int phase = 0; phase < 4; phase++) begin
+      @(negedge clk);
+      core_reset_pulse(rst_min_ns + 0.01);
+      pclk_cycles(6);
+      configure_filter();
+      configure_windows(16);
+      apb_write(ADDR_LATENCY, 32'd8);
+      east_copy_first(phase_cycle(phase, now_cycle() + 2), 0);
+    end
+
+    // an east frame one to three cycles off sets the error only once this copy's beats are valid
+    for (int offset = 1; offset < 4; offset++) east_copy_first(now_cycle() + 2, offset);
+    east_from = -1;
+  endtask
+
   // SCAN AND TEST MODE
   bit scan_chains_seen;
 
@@ -2528,6 +2820,8 @@
       "scan": test_scan();
       "vectors": test_vectors();
       "tower_mask": test_tower_mask();
+      "lock_phase": test_lock_phase();
+      "east_lock": test_east_lock();
       default: bench_fail({"unknown test ", name});
     endcase
   endtask
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -15,8 +15,14 @@
 gives another period. Both resets are applied together at their minimum
 length at the start of every run, and nothing is judged before that. A run
 may name several tests joined by ``+`` (``+test=phase+tower_mask``), which
-run one after the other, each from both resets. Sign-off takes at most
-twelve runs, so the tower mask test shares the run of ``phase``.
+run one after the other, each from both resets.
+
+The test sequence and each of the three stimulus processes (samples, east
+neighbor and accepts) draw from random streams of their own. The processes
+wake at the same ``clk`` edge in an order that each simulator chooses, and
+separate streams keep the stimulus the same in every simulator. The phase of
+each lock against the core's count of four from its reset is drawn at random,
+except in the lock tests, which set it.
 
 Runs
 ----
@@ -37,7 +43,8 @@
                    and of other rows in the same column, and tied within a
                    column
 gaps               invalid beats and crossings, trains that end on large
-                   deposits, a gap of 40 crossings, accepts during and after gaps
+                   deposits, a gap of 40 crossings, accepts during and after
+                   gaps, and a train that starts in the drain of the last lock
 neighbor           ``nbr_e_*`` idle, busy, stopping mid-crossing, and framing
                    errors while valid
 readout            LATENCY 4 and 120, accepts at the minimum spacing and in each
@@ -74,6 +81,13 @@
 vectors            stimulus and expected beats from ``model/rtu_model.py``
 scan               resets and traffic in test mode, and ``scan_en`` pulses
                    with the configuration and TMASK read back after each
+lock_phase         a lock in each of the four phases against the core's count
+                   of four from its reset, each followed by 41 relocks whose
+                   new train starts 0 to 40 cycles after the end of the lock,
+                   with accepts across every relock (see Lock and drain)
+east_lock          an east copy that locks before this copy and stops after
+                   it, in each phase after a core reset, and east frames one
+                   to three cycles off
 =================  ===========================================================
 
 Outputs are judged in every cycle from the second ``clk`` edge of the first
@@ -81,7 +95,9 @@
 ``nbr_w_*``, ``hit_*`` and ``ro_*`` output must be zero. After it,
 ``nbr_w_data`` and ``ro_data`` must stay zero until the first beat of their
 bus, ``hit_data`` must be zero whenever ``hit_valid`` is low, and ``ro_first``
-must never be high without ``ro_valid``. On the APB side ``pready``,
+must never be high without ``ro_valid``. No beat 0 is marked before the first
+lock, so ``nbr_w_first`` and ``hit_first`` must stay low until the first beat
+of their bus. After it they are judged only with their valid. On the APB side ``pready``,
 ``pslverr`` and ``prdata`` must be zero outside the access cycle that ends a
 transfer, and ``pready`` must not rise without ``psel``.
 
@@ -192,6 +208,77 @@
 ``tests/test_model.py`` holds the first two cases and an example of each
 set against the model.
 
+Lock and drain
+--------------
+
+The checker follows the lock rule of release 1.3. A lock is taken on the
+first valid beat 0 with ``run`` set, from 32 cycles after the end of the last
+lock on. In those 32 cycles, the drain, every beat is ignored, and a beat 0
+takes no lock and sets no error. Every lock starts from a zero filter history,
+and the crossing before it counts as empty in the time-peak test.
+``STATUS.nbr_frame_err`` is expected only for a framing mismatch in a beat of
+the copy's own locked crossings, where ``nbr_w_valid`` is high.
+
+The end of a lock follows from the cycle c in which the core clears ``run``.
+For a CTRL write this is found as for a TMASK write (see Tower mask), under the
+same condition on the previous transfer. A crossing that starts before c is
+locked. One that starts after c + 1 is not, as the note's bound of 4 cycles
+from the clear of ``run`` to the end of the lock requires. A crossing that
+starts in c or c + 1, or any crossing after a write that does not meet the
+condition, is read from ``nbr_w_valid``, as the choices below say.
+
+The lock phase test writes every window with thresholds and masks that depend
+on its beat, with r a random value from 0 to 31 for each window:
+
+=====  ==========  ==========  =========  =========
+beat   thr0        thr1        mask0      mask1
+=====  ==========  ==========  =========  =========
+0      64 + r      512 + r     clear      clear
+1      128 + r     256 + r     set        clear
+2      256 + r     128 + r     clear      set
+3      512 + r     64 + r      clear      clear
+=====  ==========  ==========  =========  =========
+
+ORing the thresholds of two beats sets a bit above the larger one, and ORing
+their masks sets a mask. Crossing 0 of every lock carries four windows and no
+other energy: (1, q) and (1, 2Q + q) in beats 0 and 2, (7, Q + q) and
+(7, 3Q + q) in beats 1 and 3, with a random q and columns 8 to 10 from
+``nbr_e_data``. Each window is spread evenly over its towers with a sum 1 to 8
+above the larger of its thresholds, so it fires its unmasked bits, and with
+another beat's thresholds or masks it would not. With COEF 0x11118 and SHIFT
+3 the Et of crossing 0 are its samples, since the history is zero. The other
+crossings carry four random deposits each.
+
+Each phase starts from a core reset, and its first lock takes the beat 0 that
+lies that many cycles after a multiple of four counted from the release (the
+second ``clk`` edge after ``rst_n`` rises). The first lock of the run lasts
+130 crossings, so that the whole ring holds known crossings. Each relock then
+runs as follows, for gaps of 0 to 40 cycles:
+
+- ``run`` is cleared with c two cycles into a crossing, so that the lock ends
+  at the next boundary B, and set again at once,
+- the train runs on into the drain, and a new train starts at B + gap, which
+  for a gap of 33 or more is held invalid from B + 32 on,
+- the new lock comes at B + gap from a gap of 32 on, and otherwise at the first
+  beat 0 of the new train from B + 32 on, in every phase against the last,
+- an accept comes in the last locked crossing, whose readout runs into the
+  drain, one in the drain, which must be ignored without a mark, and two in
+  crossings 1 and 5 of the new lock. With LATENCY 4 these read crossing 125 of
+  the ring, written by an earlier lock, and crossing 1 of the new lock.
+
+STATUS is read after the relocks of each phase, and must show no error.
+
+The east lock test drives ``nbr_e_*`` as an east copy that receives the same
+crossings. In each phase after a core reset it locks on a train while this
+copy's ``run`` is clear. After 8 crossings this copy's ``run`` is set with the
+beats held invalid, and this copy locks on the train's next beat 0. This copy
+stops after 12 crossings, and the east copy stops 12 crossings after it.
+STATUS is read before this copy locks, while both are valid and after the east
+copy has stopped, and ``nbr_frame_err`` must stay clear. The same sequence then
+runs with the east frame one to three cycles off. The error must stay clear
+while this copy is not locked, be set while both copies are valid, and stay
+clear after a clear once this copy's last ``nbr_w`` beat has left.
+
 Tower mask
 ----------
 
@@ -255,8 +342,9 @@
 - a refusal set up in the first 2 ``pclk`` cycles after ``presetn`` rises may
   take 3 access cycles, and a pedestal access within 6 cycles of it may be
   refused by the core instead of at once,
-- the crossing at which a cleared ``run`` ends the lock is read from
-  ``nbr_w_valid``, and the bench sends no valid beat or accept meanwhile,
+- where the cycle in which the core clears ``run`` is not known, or a crossing
+  starts in that cycle or the next, the crossing at which the lock ends is read
+  from ``nbr_w_valid``, and the bench sends no valid beat or accept meanwhile,
 - XING may lag the sample input by up to three crossings,
 - a TMASK write whose request edge lies within 10 ps of a ``clk`` edge may
   apply from cycle c or c + 1. The beat in cycle c is then not judged for the
@@ -313,6 +401,12 @@
 Not covered
 -----------
 
+The beat 0 markers of a drain travel through the unit with every valid low,
+and the pins show them only where the interface note leaves ``nbr_w_first``
+and ``hit_first`` undefined. The bench judges the drain by what follows it:
+no lock, no error and no output within it, and a next lock that starts from
+an empty filter.
+
 The core's guard that holds pedestal accesses off while the lock is held
 never refuses a transfer from the pins, as the interface note explains: the
 lock ends at most 4 cycles after ``run`` is cleared, and the next access needs
@@ -370,8 +464,8 @@
 - ``row_head`` of the window sums with a bit inverted at its output. The
   register holds by feeding itself back, so the bit flips in each of the three
   cycles between its load in beat 0 and its use in beat 3 of the same crossing,
-  and the use sees the true value. The spacing differs only where a lock
-  starts, and the beat 3 that is summed then belongs to no locked crossing.
+  and the use sees the true value. From release 1.3 beat 0 is marked exactly
+  every four cycles or not at all, so the spacing never differs.
 - ``tie_prev_next`` low in beat 0 (``wrap_prev`` stuck at 0 in it, tile
   seed 7). Every row before the beat then loses a tie to every row after it,
   which still ranks the rows of a span in one order (the beat, the rows
@@ -382,7 +476,7 @@
   ties within a column.
 - A mask term of one beat stuck at 0 in the threshold select of a window
   (``off0``). It only matters when two beats are marked in the same cycle,
-  which happens once as a lock starts, on a crossing without the lock.
+  which from release 1.3 never happens.
 - ``active``, ``hit_first``, ``prev_valid`` and ``align_first`` of the tile
   without their reset, or ``active`` stuck at 1. Each loads a constant or a
   cleared register while the reset lasts, and every register after it is held
