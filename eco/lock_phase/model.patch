--- a/model/rtu_model.py
+++ b/model/rtu_model.py
@@ -23,6 +23,7 @@
 RO_START_PHASE = 2
 RO_FIRST_BEAT = 3         # beats in cycles r + 3 to r + 18
 RO_BEATS = 16
+DRAIN_CYCLES = 32         # after a lock ends, 8 crossings in its phase before the next lock
 LATENCY_MIN = 4
 LATENCY_MAX = 120
 
@@ -204,8 +205,25 @@
 
 
 # ONE COPY, CYCLE BY CYCLE
+def find_locks(stimulus):
+    """(base, count) of each lock: its crossing 0 starts in cycle base and it holds count crossings.
+    A lock that still holds at the end of the stimulus covers every crossing that starts in it."""
+    locks, base, free_from = [], None, 0
+    for cycle, entry in enumerate(stimulus):
+        run = entry.get("run", 1)
+        if base is not None:
+            if (cycle - base) % 4 == 0 and not run:
+                locks.append((base, (cycle - base) // 4))
+                base, free_from = None, cycle + DRAIN_CYCLES
+        elif cycle >= free_from and run and entry["smp_valid"] and entry["smp_first"]:
+            base = cycle
+    if base is not None:
+        locks.append((base, (len(stimulus) - base) // 4 + 1))
+    return locks
+
+
 class Copy:
-    """A locked copy from cycle 0 on, with run set for the whole stimulus."""
+    """One copy from a core reset. CTRL.run is set in every cycle unless an entry gives run = 0."""
 
     def __init__(self, config):
         self.config = config
@@ -213,83 +231,93 @@
 
     def run(self, stimulus):
         """stimulus: per cycle a dict with smp_valid, smp_first, smp_slot, smp_data (8Q lanes), nbr_e_valid,
-        nbr_e_first, nbr_e_data (3Q lanes), l1a and optionally tmask_write = (k, value), a TMASK[k] write
-        performed in that cycle. Returns per-cycle outputs and the STATUS error bits."""
+        nbr_e_first, nbr_e_data (3Q lanes), l1a, optionally run (CTRL.run as the sample input sees it in
+        that cycle) and tmask_write = (k, value), a TMASK[k] write performed in that cycle. Returns
+        per-cycle outputs and the STATUS error bits."""
         rows, q = self.rows, beat_rows(self.rows)
         cycles = len(stimulus)
-        crossings = cycles // 4 + 1
-        status = 0
-
-        # samples by crossing
         masks = mask_by_cycle(self.config, stimulus)
-        history, energy, slot = [], [], 0
-        for n in range(crossings + 1):
-            samples = np.zeros((COLUMNS, rows), dtype=np.int64)
-            valid = [False] * 4
-            masked = np.zeros((COLUMNS, rows), dtype=bool)
-            for beat in range(4):
-                cycle = 4 * n + beat
-                if cycle < cycles:
-                    masked[:, beat * q:(beat + 1) * q] = masks[cycle][:, beat * q:(beat + 1) * q]
-                if cycle >= cycles or not stimulus[cycle]["smp_valid"]:
-                    continue
-                entry = stimulus[cycle]
-                valid[beat] = True
-                if bool(entry["smp_first"]) != (beat == 0):
-                    status |= STATUS_PHASE
-                if beat == 0:
-                    slot = entry["smp_slot"]
-                unpack_beat(pack(entry["smp_data"], 10), 10, range(COLUMNS), beat, rows, samples)
-            energy.append(filter_crossing(self.config, history, samples, valid, slot, masked))
+        outputs = [dict(nbr_w=None, hit=None, ro=None) for _ in range(cycles)]
+        status, slot, ring, last_accept = 0, 0, {}, None
         zero = np.zeros((COLUMNS, rows), dtype=np.int64)
-        kept = [time_peak(energy[n - 1] if n else zero, energy[n], energy[n + 1]) for n in range(crossings)]
 
-        # east columns by crossing
-        east = [np.zeros((EAST_COLUMNS, rows), dtype=np.int64) for _ in range(crossings)]
-        for cycle in range(NBR_E_DELAY, cycles):
-            entry = stimulus[cycle]
-            n, beat = divmod(cycle - NBR_E_DELAY, 4)
-            if not entry["nbr_e_valid"]:
-                continue
-            if bool(entry["nbr_e_first"]) != (beat == 0):
-                status |= STATUS_FRAME
-            unpack_beat(pack(entry["nbr_e_data"], 8), 8, range(EAST_COLUMNS), beat, rows, east[n])
+        for base, count in find_locks(stimulus):
+            # samples by crossing from a zero filter history. The crossing after the last
+            # enters as zero and completes the time-peak test.
+            history, energy = [], []
+            for n in range(count + 1):
+                samples = np.zeros((COLUMNS, rows), dtype=np.int64)
+                valid = [False] * 4
+                masked = np.zeros((COLUMNS, rows), dtype=bool)
+                for beat in range(4):
+                    cycle = base + 4 * n + beat
+                    if n == count or cycle >= cycles:
+                        continue
+                    masked[:, beat * q:(beat + 1) * q] = masks[cycle][:, beat * q:(beat + 1) * q]
+                    entry = stimulus[cycle]
+                    if not entry["smp_valid"]:
+                        continue
+                    valid[beat] = True
+                    if bool(entry["smp_first"]) != (beat == 0):
+                        status |= STATUS_PHASE
+                    if beat == 0:
+                        slot = entry["smp_slot"]
+                    unpack_beat(pack(entry["smp_data"], 10), 10, range(COLUMNS), beat, rows, samples)
+                energy.append(filter_crossing(self.config, history, samples, valid, slot, masked))
+            kept = [time_peak(energy[n - 1] if n else zero, energy[n], energy[n + 1]) for n in range(count)]
+
+            # east columns by crossing, framed only in the beats of the copy's own crossings
+            east = [np.zeros((EAST_COLUMNS, rows), dtype=np.int64) for _ in range(count)]
+            for n in range(count):
+                for beat in range(4):
+                    cycle = base + 4 * n + beat + NBR_E_DELAY
+                    if cycle >= cycles or not stimulus[cycle]["nbr_e_valid"]:
+                        continue
+                    entry = stimulus[cycle]
+                    if bool(entry["nbr_e_first"]) != (beat == 0):
+                        status |= STATUS_FRAME
+                    unpack_beat(pack(entry["nbr_e_data"], 8), 8, range(EAST_COLUMNS), beat, rows, east[n])
 
-        outputs = [dict(nbr_w=None, hit=None, ro=None) for _ in range(cycles)]
-        for n in range(crossings):
-            for beat in range(4):
-                cycle = 4 * n + beat + NBR_W_DELAY
-                if cycle < cycles:
-                    outputs[cycle]["nbr_w"] = (beat == 0, pack(beat_lanes(kept[n], beat, range(EAST_COLUMNS), rows), 8))
-        for n in range(crossings):
-            if 4 * n + HIT_DELAY >= cycles:
-                break
-            level0, level1 = hit_bits(self.config, window_sums(kept[n], east[n]))
-            for beat in range(4):
-                cycle = 4 * n + beat + HIT_DELAY
-                if cycle < cycles:
-                    bits = [int(level0[e, beat * q + r]) | int(level1[e, beat * q + r]) << 1 for e in range(COLUMNS) for r in range(q)]
-                    outputs[cycle]["hit"] = (beat == 0, pack(bits, 2))
-
-        # readout
-        last_accept = None
-        for cycle in range(cycles):
-            if not stimulus[cycle]["l1a"]:
-                continue
-            if last_accept is not None and cycle - last_accept < L1A_SPACING:
-                status |= STATUS_OVERLAP
-                continue
-            last_accept = cycle
-            read = cycle // 4 - self.config.latency
-            if read < 0:
-                raise ValueError(f"accept in cycle {cycle} reads crossing {read}, before the lock")
-            start = cycle + RO_START_MIN
-            start += (RO_START_PHASE - start) % 4
-            for index in range(RO_BEATS):
-                tile, beat = divmod(index, 4)
-                out = start + RO_FIRST_BEAT + index
-                if out < cycles:
-                    outputs[out]["ro"] = (index == 0, pack(beat_lanes(kept[read], beat, [2 * tile, 2 * tile + 1], rows), 8))
+            for n in range(count):
+                for beat in range(4):
+                    cycle = base + 4 * n + beat + NBR_W_DELAY
+                    if cycle < cycles:
+                        outputs[cycle]["nbr_w"] = (beat == 0, pack(beat_lanes(kept[n], beat, range(EAST_COLUMNS), rows), 8))
+            for n in range(count):
+                if base + 4 * n + HIT_DELAY >= cycles:
+                    break
+                level0, level1 = hit_bits(self.config, window_sums(kept[n], east[n]))
+                for beat in range(4):
+                    cycle = base + 4 * n + beat + HIT_DELAY
+                    if cycle < cycles:
+                        bits = [int(level0[e, beat * q + r]) | int(level1[e, beat * q + r]) << 1 for e in range(COLUMNS) for r in range(q)]
+                        outputs[cycle]["hit"] = (beat == 0, pack(bits, 2))
+
+            # readout; a crossing before the lock reads what the ring held
+            end = min(cycles, base + 4 * count)
+            for cycle in range(base, end):
+                if not stimulus[cycle]["l1a"]:
+                    continue
+                if last_accept is not None and cycle - last_accept < L1A_SPACING:
+                    status |= STATUS_OVERLAP
+                    continue
+                last_accept = cycle
+                read = (cycle - base) // 4 - self.config.latency
+                if read >= 0:
+                    source = kept[read]
+                elif read % RING_DEPTH in ring:
+                    source = ring[read % RING_DEPTH]
+                else:
+                    raise ValueError(f"accept in cycle {cycle} reads crossing {read}, which no lock has written")
+                start = cycle + RO_START_MIN
+                start += (RO_START_PHASE - start) % 4
+                for index in range(RO_BEATS):
+                    tile, beat = divmod(index, 4)
+                    out = start + RO_FIRST_BEAT + index
+                    if out < cycles:
+                        outputs[out]["ro"] = (index == 0, pack(beat_lanes(source, beat, [2 * tile, 2 * tile + 1], rows), 8))
+            for n in range(count):
+                ring[n % RING_DEPTH] = kept[n]
         return outputs, status
 
 
@@ -441,6 +469,9 @@
 
 
 def write_case(folder, config, stimulus, outputs, status, slots, command, run=True):
+    # the bench sets run before the vectors and leaves it set, so a stimulus that clears it has no file form
+    if not all(entry.get("run", 1) for entry in stimulus):
+        raise ValueError("the vector files hold no run bit, so run must stay set")
     folder.mkdir(parents=True, exist_ok=True)
     rows, q = config.rows, beat_rows(config.rows)
     writes = config.apb_writes(slots)
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -414,5 +414,130 @@
         self.assertEqual(config.tmask, [0] * model.TILES)
 
 
+# LOCK AND DRAIN
+def valid_cycles(outputs, bus):
+    return [cycle for cycle, output in enumerate(outputs) if output[bus] is not None]
+
+
+def clear_run(stimulus, first, last):
+    for cycle in range(first, last):
+        stimulus[cycle]["run"] = 0
+
+
+def shift_frames(stimulus, start, offset):
+    """From cycle start on, beat 0 moves offset cycles later, with every beat valid."""
+    for cycle in range(start, len(stimulus)):
+        stimulus[cycle].update(smp_valid=1, smp_first=int((cycle - start - offset) % 4 == 0))
+
+
+class LockCases(unittest.TestCase):
+    def test_lock_waits_for_run_and_a_valid_first(self):
+        stimulus = quiet_stimulus(16)
+        clear_run(stimulus, 0, 9)
+        stimulus[12]["smp_valid"] = 0
+        put_sample(stimulus, 6, 2, 3, 90)
+        outputs, status = model.Copy(plain_config()).run(stimulus)
+        self.assertEqual(valid_cycles(outputs, "nbr_w")[0], 16 + model.NBR_W_DELAY)
+        self.assertEqual(valid_cycles(outputs, "hit")[0], 16 + model.HIT_DELAY)
+        self.assertEqual(hits_of(outputs, 6), {(2, 3): 3})
+        self.assertEqual(status, 0)
+
+    def test_drain_ignores_first_and_the_next_lock_follows_it(self):
+        # run clears at the start of crossing 6, so crossing 5 is the last locked one
+        # (e = 5) and the drain covers cycles 24 to 55. Beat 0 comes two cycles later
+        # from cycle 26 on, in the drain and after it.
+        stimulus = quiet_stimulus(30)
+        clear_run(stimulus, 24, 28)
+        shift_frames(stimulus, 24, 2)
+        outputs, status = model.Copy(plain_config()).run(stimulus)
+        self.assertEqual(model.find_locks(stimulus), [(0, 6), (58, 16)])
+        nbr = valid_cycles(outputs, "nbr_w")
+        self.assertEqual(nbr, list(range(12, 36)) + list(range(58 + 12, 120)))
+        self.assertEqual(status, 0)
+
+        # a lock only once the drain is over, at each phase of the new beat 0
+        for offset in range(4):
+            stimulus = quiet_stimulus(30)
+            clear_run(stimulus, 24, 28)
+            shift_frames(stimulus, 24, offset)
+            self.assertEqual(model.find_locks(stimulus)[1][0], 56 + offset)
+
+    def test_drain_completes_the_last_crossing_and_the_next_lock_starts_empty(self):
+        # COEF 0x11111: samples 10, 20 and 40 in crossings 3 to 5, the last locked one,
+        # and the drain's first crossing, which enters as zero, keeps E at 70.
+        config = plain_config()
+        config.coef = [1, 1, 1, 1, 1]
+        stimulus = quiet_stimulus(40)
+        for crossing, value in ((3, 10), (4, 20), (5, 40)):
+            put_sample(stimulus, crossing, 1, 9, value)
+        clear_run(stimulus, 24, 36)
+        for crossing, value in ((14, 30), (15, 10)):
+            put_sample(stimulus, crossing, 1, 9, value)
+        outputs, _ = model.Copy(config).run(stimulus)
+        self.assertEqual(model.find_locks(stimulus), [(0, 6), (56, 27)])
+        self.assertEqual([kept_at(outputs, n, 1, 9) for n in range(2, 6)], [0, 0, 0, 70])
+        # crossings 0 and 1 of the second lock: E is 30 and then 40
+        self.assertEqual([kept_at(outputs, n, 1, 9) for n in range(14, 20)], [0, 40, 0, 0, 0, 0])
+
+    def test_accepts_across_a_relock(self):
+        # run clears at cycle 40, the drain runs to cycle 71 and the next lock takes cycle 72.
+        # An accept in the drain is ignored without a mark, and one in crossing 1 of the
+        # next lock reads crossing 125, which no lock has written.
+        config = plain_config()
+        config.latency = 4
+        stimulus = quiet_stimulus(48)
+        clear_run(stimulus, 40, 44)
+        stimulus[56]["l1a"] = 1
+        stimulus[72 + 4 + 1]["l1a"] = 1
+        with self.assertRaises(ValueError):
+            model.Copy(config).run(stimulus)
+
+        # With L = 120 an accept in crossing 3 of the next lock reads crossing 11 of the first.
+        config.latency = 120
+        stimulus = quiet_stimulus(150)
+        put_sample(stimulus, 11, 3, 2, 60)
+        clear_run(stimulus, 4 * 125, 4 * 126)
+        stimulus[4 * 125 + 20]["l1a"] = 1
+        stimulus[4 * 125 + 32 + 4 * 3 + 1]["l1a"] = 1
+        outputs, status = model.Copy(config).run(stimulus)
+        self.assertEqual(model.find_locks(stimulus)[1][0], 4 * 125 + 32)
+        towers = read_towers(outputs)
+        self.assertEqual(towers[(3, 2)], 60)
+        self.assertEqual(sum(towers.values()), 60)
+        self.assertEqual(status, 0)
+
+    def test_frame_check_needs_own_crossing(self):
+        # The east copy locks three crossings before the west one and stops three after it.
+        configs = [plain_config(), plain_config()]
+        stimuli = [quiet_stimulus(40), quiet_stimulus(40)]
+        clear_run(stimuli[0], 0, 12)
+        clear_run(stimuli[0], 80, 160)
+        clear_run(stimuli[1], 92, 160)
+        put_sample(stimuli[1], 8, 0, 5, 70)
+        results = model.run_copies(configs, stimuli)
+        self.assertEqual(results[1][1], 0)
+        self.assertEqual(results[0][1], 0)
+        self.assertEqual(hits_of(results[0][0], 8), {(7, 5): 3})
+        east_only = [c for c in range(160) if stimuli[0][c]["nbr_e_valid"] and results[0][0][c]["nbr_w"] is None]
+        self.assertEqual(len(east_only), 24)
+
+        # a frame two cycles off while both copies are valid sets the error
+        stimulus = quiet_stimulus(20)
+        for cycle in range(model.NBR_E_DELAY, 80):
+            stimulus[cycle].update(nbr_e_valid=1, nbr_e_first=int((cycle - model.NBR_E_DELAY) % 4 == 2))
+        _, status = model.Copy(plain_config()).run(stimulus)
+        self.assertEqual(status, model.STATUS_FRAME)
+        clear_run(stimulus, 0, 80)
+        _, status = model.Copy(plain_config()).run(stimulus)
+        self.assertEqual(status, 0)
+
+    def test_vector_files_need_run_set(self):
+        stimulus = quiet_stimulus(4)
+        stimulus[2]["run"] = 0
+        outputs, status = model.Copy(plain_config()).run(stimulus)
+        with self.assertRaises(ValueError):
+            model.write_case(pathlib.Path("unused"), plain_config(), stimulus, outputs, status, [0], "none")
+
+
 if __name__ == "__main__":
     unittest.main()
