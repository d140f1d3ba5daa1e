--- a/tb/rtu_region_tb.sv
+++ b/tb/rtu_region_tb.sv
@@ -787,6 +787,8 @@
   // TESTS
   real workload_from_ns;
   real workload_to_ns;
+  real idle_from_ns;
+  real idle_to_ns;
 
   string mask_mode;
 
@@ -797,6 +799,14 @@
       if (mask_mode == "random") for (int k = 0; k < 4; k++) apb_write(mask_address(k), random32() & random32());
       else bench_fail({"unknown tower mask ", mask_mode});
     end
+
+    // idle stretch for the power figures, once the last handshake has settled
+    pclk_cycles(4);
+    @(negedge clk);
+    idle_from_ns = $realtime;
+    crossings(200);
+    idle_to_ns = $realtime;
+
     nbr_busy = 1'b1;
     l1a_mode = 1;
     start_run();
@@ -2570,6 +2580,288 @@
     east_from = -1;
   endtask
 
+  // DRAIN
+  // The cycle in which the core performs the transfer under way, found from the pclk edge
+  // that ends its first access cycle as for a TMASK write, or -1 where a clk edge is too near.
+  longint core_access_cycle;
+  bit     access_seen;
+
+  always @(posedge pclk) begin
+    if (psel === 1'b1 && penable === 1'b1 && !access_seen) begin
+      core_access_cycle = clk_edge_after($realtime);
+      if (core_access_cycle >= 0) core_access_cycle += 2;
+    end
+    access_seen = psel === 1'b1 && penable === 1'b1;
+  end
+
+  task automatic expect_no_errors(input string after);
+    logic [31:0] value;
+    read_status(value);
+    if (value[3:1] !== 3'b000) bench_fail($sformatf("STATUS errors %b after %s", value[3:1], after));
+  endtask
+
+  function automatic bit in_drain(input longint at, input longint boundary);
+    return at >= boundary && at < boundary + DRAIN_CYCLES;
+  endfunction
+
+  // Run is cleared in the middle of a crossing, so that the lock ends at the next boundary,
+  // which is returned. An accept comes in the last locked crossing, and its readout runs
+  // into the drain. Two more come at the given drain cycles, none where negative.
+  task automatic end_lock(input int first_at, input int second_at, output longint boundary);
+    int lead;
+    @(negedge pclk);
+    boundary = plan_run_clear(lead) + 2;
+    if (lead < 0) begin
+      bench_fail("no time found to clear run in the middle of a crossing");
+      return;
+    end
+    l1a_planned[0] = boundary - 2;
+    l1a_planned[1] = (first_at >= 0) ? boundary + first_at : -1;
+    l1a_planned[2] = (second_at >= 0) ? boundary + second_at : -1;
+    pclk_cycles(lead);
+    apb_write(ADDR_CTRL, 32'd0);
+  endtask
+
+  // Run is set again once the drain is over, with the train held invalid meanwhile, and
+  // the train restarts in a random phase. The new lock takes its first beat 0, with an
+  // accept in that cycle and another 16 cycles later.
+  task automatic lock_again(input longint earliest, output longint base);
+    wait_cycle(earliest);
+    pause_at = now_cycle() + 1;
+    clk_cycles(2);
+    apb_write(ADDR_CTRL, 32'd1);
+    clk_cycles(2);
+    base = now_cycle() + 1 + random_range(0, 3);
+    restart_at = base;
+    l1a_planned[3] = base;
+    l1a_at = base + 16;
+    place_lock_windows(base);
+    wait_cycle(base);
+    if (!u_check.locked_now || u_check.phase_base != base) bench_fail($sformatf("no lock in cycle %0d after the drain", base));
+  endtask
+
+  // Run is cleared and set again at once, and a new train starts at B + gap in the drain or
+  // after it, as in the relocks of the lock phase test. The new lock comes in cycle B + 32 + gap
+  // for a gap of 0 to 3, and B + gap for a gap from 32 on. Two accepts in the drain must be
+  // ignored without a mark, and the one in the first cycle of the new lock is accepted.
+  task automatic drain_relock(input int gap, input int first_at, input int second_at);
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
+    l1a_planned[0] = boundary - 2;
+    l1a_planned[1] = boundary + first_at;
+    l1a_planned[2] = boundary + second_at;
+    l1a_planned[3] = next_base;
+    l1a_at = next_base + 16;
+    place_lock_windows(next_base);
+    pclk_cycles(lead);
+    apb_write(ADDR_CTRL, 32'd0);
+    apb_write(ADDR_CTRL, 32'd1);
+    wait_cycle(next_base);
+    if (u_check.unlock_cycle != boundary || !u_check.locked_now || u_check.phase_base != next_base)
+      bench_fail($sformatf("gap %0d: lock ended in cycle %0d and the next one took cycle %0d, planned %0d and %0d",
+                           gap, u_check.unlock_cycle, u_check.phase_base, boundary, next_base));
+    $display("drain: lock ended in cycle %0d, accepts at B - 2, B + %0d and B + %0d, new lock and accept at B + %0d",
+             boundary, first_at, second_at, next_base - boundary);
+  endtask
+
+  // A lock of about length crossings with random accepts, and XING read once the crossing
+  // count has wrapped. Run stays clear for the whole drain, which takes accepts in its
+  // eighth and last cycles, and the train locks again after it.
+  task automatic long_lock(input int length);
+    longint boundary;
+    longint base;
+    longint last;
+    logic [31:0] value;
+    wait_crossing(6);
+    l1a_next = now_cycle() + 16;
+    l1a_mode = 1;
+    wait_crossing(131);
+    apb_read(ADDR_XING, value);
+    wait_crossing(length - 6);
+    l1a_mode = 0;
+    wait_crossing(length - 3);
+    end_lock(7, DRAIN_CYCLES - 1, boundary);
+    last = (boundary - u_check.phase_base) / 4 - 1;
+    wait_cycle(boundary + 12);
+    apb_read(ADDR_XING, value);
+    lock_again(boundary + DRAIN_CYCLES, base);
+    $display("drain: a lock of %0d crossings, the last one %0d modulo 128, ended in cycle %0d, new lock at B + %0d",
+             last + 1, last % 128, boundary, base - boundary);
+  endtask
+
+  // A core reset of the minimum length from the given drain cycle on. The transfer that
+  // cleared run may still be under way. Run is set again as soon as the core takes it, and
+  // the train then locks at once.
+  task automatic reset_in_drain(input int position);
+    int lead;
+    int tries;
+    longint boundary;
+    longint base;
+    logic [31:0] value;
+    bit error;
+    wait_crossing(9);
+    @(negedge pclk);
+    boundary = plan_run_clear(lead) + 2;
+    if (lead < 0) begin
+      bench_fail("no time found to clear run in the middle of a crossing");
+      return;
+    end
+    l1a_planned[0] = boundary - 2;
+    pclk_cycles(lead);
+    fork
+      apb_write(ADDR_CTRL, 32'd0);
+      begin
+        wait_cycle(boundary + position - 1);
+        traffic_on = 1'b0;
+        core_reset_pulse(rst_min_ns + 0.01);
+      end
+    join
+    tries = 0;
+    do begin
+      apb_access(ADDR_CTRL, 1'b1, 32'd1, value, error);
+      tries++;
+    end while (error && tries < 20);
+    base = now_cycle() + 2;
+    restart_at = base;
+    l1a_planned[1] = base;
+    l1a_planned[2] = base + 21;
+    wait_cycle(base);
+    if (!u_check.locked_now || u_check.phase_base != base) bench_fail($sformatf("no fresh lock in cycle %0d after the core reset", base));
+    $display("drain: core reset from drain cycle %0d, run set at try %0d, fresh lock at B + %0d", position, tries, base - boundary);
+    crossings(12);
+  endtask
+
+  // A process of its own keeps the main sequence short for the simulator's compiler, and
+  // each kind of step is written once, in a loop over its cases.
+  localparam int RELOCKS = 6;
+  localparam int RELOCK_PLAN [RELOCKS][3] = '{       // gap, then two accepts in the drain
+    '{0, 0, 31}, '{1, 1, 30}, '{2, 3, 17}, '{3, 2, 29}, '{36, 15, 31}, '{39, 16, 28}
+  };
+  localparam int LONG_LOCKS [3] = '{140, 250, 300};   // the second drain runs across crossing 256
+  localparam int RESET_FROM [4] = '{0, 1, 13, 31};    // drain cycle in which rst_n falls
+
+  event drain_start;
+  bit   drain_done;
+
+  initial begin
+    drain_done = 1'b0;
+    @(drain_start);
+    drain_sequence();
+    drain_done = 1'b1;
+  end
+
+  task automatic test_drain();
+    -> drain_start;
+    wait (drain_done);
+  endtask
+
+  // Each pedestal round clears run and makes two transfers in the drain: a write and its
+  // read-back, a read and a write to another tile, and, with run set again by the first
+  // transfer, a write that must be refused.
+  task automatic pedestal_transfer(input int round, input int index, input logic [31:0] data, output longint at);
+    logic [15:0] address;
+    logic [31:0] value;
+    bit write;
+    bit error;
+    case (round * 2 + index)
+      0: {address, write} = {ped_address(0, 1, 0), 1'b1};
+      1: {address, write} = {ped_address(0, 1, 0), 1'b0};
+      2: {address, write} = {ped_address(0, 1, 0), 1'b0};
+      3: {address, write} = {ped_address(1, 2, 1), 1'b1};
+      4: {address, write} = {ADDR_CTRL, 1'b1};
+      default: {address, write} = {ped_address(2, 3, 0), 1'b1};
+    endcase
+    apb_access(address, write, (address == ADDR_CTRL) ? 32'd1 : data, value, error);
+    at = core_access_cycle;
+    if (error !== (round * 2 + index == 5)) bench_fail($sformatf("pedestal round %0d: transfer to %h ends with pslverr %b", round, address, error));
+    if (write && !error && address != ADDR_CTRL)
+      for (int l = 0; l < 4; l++) ped_copy[(address - ADDR_PED) / 16'h800][((address - ADDR_PED) % 16'h800) / 8][4 * address[2] + l] = data[8 * l +: 8];
+    if (!write && value !== data) bench_fail($sformatf("pedestal word %h reads %h, written %h", address, value, data));
+  endtask
+
+  task automatic drain_sequence();
+    longint boundary;
+    longint base;
+    longint at [2];
+    logic [31:0] value;
+    logic [31:0] ped_value;
+    for (int tile = 0; tile < 4; tile++)
+      for (int beat = 0; beat < 4; beat++) write_pedestal_word(tile, beat, 64'd0);
+    slot_count = 1;
+    slot_list[0] = 0;
+    noise_max = 0;
+    deposits = 4;
+    deposit_max = 700;
+    lock_configuration();
+    apb_write(ADDR_CTRL, 32'd1);
+    base = phase_cycle(random_range(0, 3), now_cycle() + 2);
+    restart_at = base;
+    place_lock_windows(base);
+    wait_cycle(base);
+    if (!u_check.locked_now || u_check.phase_base != base) bench_fail("no lock at the start");
+
+    // ACCEPTS IN THE DRAIN AND NEW LOCKS RIGHT AFTER IT
+    // the first lock fills the ring, which the accepts of the new locks read
+    crossings(130);
+    for (int k = 0; k < RELOCKS; k++) drain_relock(RELOCK_PLAN[k][0], RELOCK_PLAN[k][1], RELOCK_PLAN[k][2]);
+    expect_no_errors("the accepts in the drains");
+
+    // LOCKS PAST THE WRAP OF THE CROSSING COUNT
+    // LATENCY is written between accepts.
+    crossings(8);
+    apb_write(ADDR_LATENCY, 32'd100);
+    for (int k = 0; k < 3; k++) long_lock(LONG_LOCKS[k]);
+    expect_no_errors("the long locks");
+    crossings(8);
+    apb_write(ADDR_LATENCY, 32'd4);
+
+    // PEDESTAL ACCESS IN THE DRAIN
+    // With run clear and the lock ended, pedestal accesses are served, and the next lock
+    // subtracts the new value. Tile 0's word shows on nbr_w_data, and tile 1's upper half
+    // only in the readouts and the hit map. With run set again they are refused, and the
+    // train runs on into the next lock.
+    for (int round = 0; round < 3; round++) begin
+      for (int l = 0; l < 4; l++) ped_value[8 * l +: 8] = 8'(random_range(60, 200));
+      end_lock(-1, -1, boundary);
+      for (int index = 0; index < 2; index++) begin
+        pedestal_transfer(round, index, (round == 1 && index == 0) ? value : ped_value, at[index]);
+        if (round == 0) value = ped_value;
+      end
+      $display("drain: pedestal round %0d, transfers at B + %0d and B + %0d", round, at[0] - boundary, at[1] - boundary);
+      if (!in_drain(at[0], boundary)) bench_fail($sformatf("pedestal round %0d: the first transfer came outside the drain", round));
+      if (round < 2) begin
+        lock_again(boundary + DRAIN_CYCLES, base);
+        l1a_also_at = base + 4 * 8 + 1;
+      end else begin
+        wait_cycle(boundary + DRAIN_CYCLES + 4);
+        if (!u_check.locked_now || u_check.phase_base != boundary + DRAIN_CYCLES) bench_fail("the train did not lock in the first cycle after the drain");
+      end
+      crossings(14);
+    end
+    expect_no_errors("the pedestal accesses");
+
+    // CORE RESET IN THE DRAIN
+    for (int k = 0; k < 4; k++) reset_in_drain(RESET_FROM[k]);
+    stop_run();
+    expect_no_errors("the core resets");
+    apb_read(ped_address(2, 3, 0), value);
+    for (int k = 0; k < 4; k++) l1a_planned[k] = -1;
+    l1a_at = -1;
+    l1a_also_at = -1;
+    $display("drain: %0d readouts, %0d beats 0 in a drain with run set", readouts_seen, u_check.drain_firsts);
+  endtask
+
   // SCAN AND TEST MODE
   bit scan_chains_seen;
 
@@ -2822,6 +3114,7 @@
       "tower_mask": test_tower_mask();
       "lock_phase": test_lock_phase();
       "east_lock": test_east_lock();
+      "drain": test_drain();
       default: bench_fail({"unknown test ", name});
     endcase
   endtask
@@ -2840,6 +3133,8 @@
       $display("FIGURE trigger_latency_cycles %0d", u_check.worst_latency);
       $display("FIGURE traffic_from_ns %0.1f", workload_from_ns);
       $display("FIGURE traffic_to_ns %0.1f", workload_to_ns);
+      $display("FIGURE idle_from_ns %0.1f", idle_from_ns);
+      $display("FIGURE idle_to_ns %0.1f", idle_to_ns);
     end
     $display("%s: %0d hit frames, %0d accepts; data compared in %0d nbr_w, %0d hit (%0d bits set) and %0d ro beats",
              test_name, u_check.hit_frames, u_check.accepts, u_check.compared_nbr, u_check.compared_hit, u_check.hit_bits, u_check.compared_ro);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -30,8 +30,9 @@
 =================  ===========================================================
 run                what it covers
 =================  ===========================================================
-workload           500 crossings at full rate with random towers, the neighbor
-                   busy and random accepts; prints the two figures below.
+workload           200 idle crossings, then 500 crossings at full rate with
+                   random towers, the neighbor busy and random accepts; prints
+                   the figures below.
                    ``+tower_mask=random`` first masks about a quarter of the
                    towers at random
 random             pedestals for all 64 slots with the full 8-bit range, random
@@ -88,6 +89,9 @@
 east_lock          an east copy that locks before this copy and stops after
                    it, in each phase after a core reset, and east frames one
                    to three cycles off
+drain              accepts in the drain and in the first cycle of the lock
+                   after it, locks past the wrap of the crossing count,
+                   pedestal access and core resets in the drain (see Drain)
 =================  ===========================================================
 
 Outputs are judged in every cycle from the second ``clk`` edge of the first
@@ -103,7 +107,12 @@
 
 The workload prints ``FIGURE cycles_per_crossing`` (mean cycles between hit
 maps) and ``FIGURE trigger_latency_cycles`` (largest count of cycles from a
-crossing's last sample beat to its last hit-map beat).
+crossing's last sample beat to its last hit-map beat). It also prints the
+start and end of its traffic (``traffic_from_ns`` and ``traffic_to_ns``) and
+of the idle stretch before it (``idle_from_ns`` and ``idle_to_ns``), as the
+windows of the power figures. The idle stretch comes after the configuration
+and lasts 800 ``clk`` cycles, with both clocks running and no lock, sample
+marker, accept or APB transfer.
 
 Directed crossings
 ------------------
@@ -279,6 +288,68 @@
 while this copy is not locked, be set while both copies are valid, and stay
 clear after a clear once this copy's last ``nbr_w`` beat has left.
 
+Drain
+-----
+
+The drain test is judged by the checker's rules, and STATUS must show no
+error after each of its four parts. B below is the first cycle of a drain,
+4e + 4 in the interface note, so the drain covers B to B + 31. Every lock ends
+by a CTRL write placed in the middle of its last crossing, as in the lock phase
+test, and takes an accept at B - 2, whose readout runs into the drain.
+
+Accepts. After a first lock of 130 crossings, which fills the ring, six
+relocks set ``run`` again at once and start a new train at B + gap, as in the
+lock phase test. Two accepts in each drain must be ignored without a mark.
+The new lock then takes an accept in its first cycle, which reads a crossing
+of the earlier lock, and another 16 cycles later:
+
+=====  ==================  ========
+gap    accepts in drain    new lock
+=====  ==================  ========
+0      B, B + 31           B + 32
+1      B + 1, B + 30       B + 33
+2      B + 3, B + 17       B + 34
+3      B + 2, B + 29       B + 35
+36     B + 15, B + 31      B + 36
+39     B + 16, B + 28      B + 39
+=====  ==================  ========
+
+Long locks. Three locks of about 140, 250 and 300 crossings run with
+LATENCY 100 and random accepts, so that the crossing count, the ring and the
+accepts' crossing numbers all wrap, and XING is read after crossing 131. The
+drain of the second one runs across crossing 256. ``run`` stays clear
+through each drain, which takes accepts at B + 7 and B + 31 and a read of
+XING, which must be 0. The train is then held invalid while ``run`` is set,
+and restarts in a random phase.
+
+Pedestals. Three rounds clear ``run`` and make two transfers each, the first
+of them performed within the drain, as found from the pins by the rule for
+TMASK writes. The bench stops with an error where it is not.
+
+=====  =====================================  =================================
+round  first transfer                         second transfer
+=====  =====================================  =================================
+1      write of half 0 of word 1 of tile 0    read-back of that half
+2      read-back of the same half             write of half 1 of word 2 of
+                                              tile 1
+3      CTRL write that sets ``run`` again     write of word 3 of tile 2, which
+                                              must be refused
+=====  =====================================  =================================
+
+The new bytes lie between 60 and 200, so a lost write changes the sample
+after subtraction of every tower it covers. The lock after each of the first
+two rounds subtracts the new values, which shows on ``nbr_w_data`` for tile 0
+and in the readouts and the hit map for tile 1. The refused word is read back
+at the end.
+
+Core resets. A core reset of the minimum length starts in drain cycle B,
+B + 1, B + 13 and B + 31, with the CTRL write that cleared ``run`` still under
+way in the first two. The bench sets ``run`` as soon as the core takes the
+write and starts the train at once. No beat 0 may be marked from the reset
+to the first beat of the fresh lock. At a ``pclk`` of 20 ns the reset and the
+refusals after it outlast the drain, so that rule, not the time of the fresh
+lock, shows that the reset has cleared the drain.
+
 Tower mask
 ----------
 
