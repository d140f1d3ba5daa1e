--- a/model/rtu_model.py
+++ b/model/rtu_model.py
@@ -34,6 +34,7 @@
 ADDR_COEF = 0x0010
 ADDR_SHIFT = 0x0014
 ADDR_XING = 0x0018
+ADDR_TMASK = 0x0020
 ADDR_WIN = 0x1000
 ADDR_PED = 0x8000
 
@@ -56,6 +57,7 @@
         self.latency = 64
         self.win = [WIN_RESET] * (COLUMNS * rows)
         self.ped = np.zeros((TILES, 4 * SLOTS), dtype=np.uint64)
+        self.tmask = [0] * TILES  # as written before the lock
 
     def pedestal(self, column, row, slot):
         q = beat_rows(self.rows)
@@ -85,6 +87,7 @@
     def apb_writes(self, slots):
         writes = [(ADDR_COEF, self.coef_word()), (ADDR_SHIFT, self.shift), (ADDR_LATENCY, self.latency)]
         writes += [(ADDR_WIN + 4 * w, value) for w, value in enumerate(self.win)]
+        writes += [(ADDR_TMASK + 4 * tile, value) for tile, value in enumerate(self.tmask) if value]
         for tile in range(TILES):
             for slot in slots:
                 for beat in range(4):
@@ -94,13 +97,42 @@
         return writes
 
 
+# TOWER MASK
+def masked_towers(rows, words):
+    """[e][p] set where a bit of the four TMASK words masks tower (e, p). Bits 2R to 31 mask nothing."""
+    q = beat_rows(rows)
+    masked = np.zeros((COLUMNS, rows), dtype=bool)
+    for tile, word in enumerate(words):
+        for bit in range(8 * q):
+            beat, lane = divmod(bit, 2 * q)
+            masked[2 * tile + lane // q, beat * q + lane % q] = bool(word >> bit & 1)
+    return masked
+
+
+def mask_by_cycle(config, stimulus):
+    """TMASK in force for the beat on the pins in each cycle. A write in cycle c counts from cycle c on."""
+    words = list(config.tmask)
+    masks, masked = [], masked_towers(config.rows, words)
+    for entry in stimulus:
+        write = entry.get("tmask_write")
+        if write is not None:
+            tile, value = write
+            words[tile] = value & ((1 << (2 * config.rows)) - 1)
+            masked = masked_towers(config.rows, words)
+        masks.append(masked)
+    return masks
+
+
 # FUNCTION
-def filter_crossing(config, history, samples, valid, slot):
-    """One crossing: samples[e][p] with valid[b] per beat. history holds u(n-1) to u(n-4) and is shifted."""
+def filter_crossing(config, history, samples, valid, slot, masked=None):
+    """One crossing: samples[e][p] with valid[b] per beat and masked[e][p] from TMASK.
+    history holds u(n-1) to u(n-4) and is shifted."""
     q = beat_rows(config.rows)
     pedestal = np.array([[config.pedestal(e, p, slot) for p in range(config.rows)] for e in range(COLUMNS)], dtype=np.int64)
     beat_valid = np.array([valid[p // q] for p in range(config.rows)], dtype=bool)
     u = np.maximum(samples.astype(np.int64) - pedestal, 0) * beat_valid[np.newaxis, :]
+    if masked is not None:
+        u = np.where(masked, 0, u)
     history.insert(0, u)
     del history[5:]
     y = sum(config.coef[i] * history[i] for i in range(len(history)))
@@ -181,19 +213,24 @@
 
     def run(self, stimulus):
         """stimulus: per cycle a dict with smp_valid, smp_first, smp_slot, smp_data (8Q lanes), nbr_e_valid,
-        nbr_e_first, nbr_e_data (3Q lanes) and l1a. Returns per-cycle outputs and the STATUS error bits."""
+        nbr_e_first, nbr_e_data (3Q lanes), l1a and optionally tmask_write = (k, value), a TMASK[k] write
+        performed in that cycle. Returns per-cycle outputs and the STATUS error bits."""
         rows, q = self.rows, beat_rows(self.rows)
         cycles = len(stimulus)
         crossings = cycles // 4 + 1
         status = 0
 
         # samples by crossing
+        masks = mask_by_cycle(self.config, stimulus)
         history, energy, slot = [], [], 0
         for n in range(crossings + 1):
             samples = np.zeros((COLUMNS, rows), dtype=np.int64)
             valid = [False] * 4
+            masked = np.zeros((COLUMNS, rows), dtype=bool)
             for beat in range(4):
                 cycle = 4 * n + beat
+                if cycle < cycles:
+                    masked[:, beat * q:(beat + 1) * q] = masks[cycle][:, beat * q:(beat + 1) * q]
                 if cycle >= cycles or not stimulus[cycle]["smp_valid"]:
                     continue
                 entry = stimulus[cycle]
@@ -203,7 +240,7 @@
                 if beat == 0:
                     slot = entry["smp_slot"]
                 unpack_beat(pack(entry["smp_data"], 10), 10, range(COLUMNS), beat, rows, samples)
-            energy.append(filter_crossing(self.config, history, samples, valid, slot))
+            energy.append(filter_crossing(self.config, history, samples, valid, slot, masked))
         zero = np.zeros((COLUMNS, rows), dtype=np.int64)
         kept = [time_peak(energy[n - 1] if n else zero, energy[n], energy[n + 1]) for n in range(crossings)]
 
@@ -327,6 +364,32 @@
         stimulus[cycle].update(nbr_e_valid=1, nbr_e_first=int(beat == 0), nbr_e_data=[int(v) for v in kept])
 
 
+def random_tower_mask(rng, config, stimulus, spacing=48):
+    """One noisy tower per tile, well above its pedestals, masked and unmasked while running.
+    Writes also flip a few other bits and set reserved ones."""
+    q = beat_rows(config.rows)
+    width = 8 * q
+    noisy = [int(rng.integers(0, width)) for _ in range(TILES)]
+    for tile, bit in enumerate(noisy):
+        beat, lane = divmod(bit, 2 * q)
+        for cycle in range(beat, len(stimulus), 4):
+            stimulus[cycle]["smp_data"][(2 * tile + lane // q) * q + lane % q] = int(rng.integers(600, 1024))
+    words = [int(rng.integers(0, 1 << width)) & int(rng.integers(0, 1 << width)) for _ in range(TILES)]
+    words = [word | 1 << bit if tile % 2 else word & ~(1 << bit) for tile, (word, bit) in enumerate(zip(words, noisy))]
+    config.tmask = list(words)
+    cycle = 40
+    while True:
+        cycle += int(rng.integers(spacing, spacing + 40))
+        if cycle >= len(stimulus) - 60:
+            return
+        tile = int(rng.integers(0, TILES))
+        words[tile] ^= 1 << noisy[tile]
+        for _ in range(int(rng.integers(0, 3))):
+            words[tile] ^= 1 << int(rng.integers(0, width))
+        reserved = int(rng.integers(0, 1 << 32)) & ~((1 << width) - 1) & 0xFFFFFFFF
+        stimulus[cycle]["tmask_write"] = (tile, words[tile] | reserved)
+
+
 def accept_cycles(rng, cycles, latency, spacing=L1A_SPACING):
     found, cycle = [], 4 * (latency + 1)
     while True:
@@ -381,19 +444,27 @@
     folder.mkdir(parents=True, exist_ok=True)
     rows, q = config.rows, beat_rows(config.rows)
     writes = config.apb_writes(slots)
-    write_hex(folder / "meta.hex", [rows, len(stimulus), len(writes), status, int(run)], 32, command)
+    mask_writes = [(cycle, ADDR_TMASK + 4 * entry["tmask_write"][0], entry["tmask_write"][1])
+                   for cycle, entry in enumerate(stimulus) if entry.get("tmask_write") is not None]
+    meta = [rows, len(stimulus), len(writes), status, int(run)] + ([len(mask_writes)] if mask_writes else [])
+    write_hex(folder / "meta.hex", meta, 32, command)
     write_hex(folder / "config.hex", [address << 32 | data for address, data in writes], 48, command)
+    if mask_writes:
+        # TMASK writes while running, each with the cycle that the core must perform it in
+        write_hex(folder / "mask.hex", [cycle << 48 | address << 32 | data for cycle, address, data in mask_writes], 64, command)
     write_hex(folder / "stim.hex", [stimulus_word(entry, rows) for entry in stimulus], 80 * q + 8 + 24 * q + 3, command)
     write_hex(folder / "expect.hex", [expected_word(output, rows) for output in outputs], 24 * q + 16 * q + 64 + 6, command)
 
 
-def make_vectors(folder, seed, crossings, rows, command):
+def make_vectors(folder, seed, crossings, rows, tower_mask, command):
     rng = np.random.default_rng(seed)
     slots = [int(s) for s in rng.choice(SLOTS, 6, replace=False)]
     config = random_config(rng, rows, slots)
     cycles = 4 * crossings
     stimulus = random_stimulus(rng, rows, crossings, slots, accept_cycles(rng, cycles, config.latency))
     random_east(rng, stimulus, rows, stop=cycles - 60)
+    if tower_mask:
+        random_tower_mask(rng, config, stimulus)
     # one framing error and one close accept, both flagged in STATUS
     stimulus[NBR_E_DELAY + 4 * 20 + 1]["nbr_e_first"] = 1
     last = max(c for c, entry in enumerate(stimulus) if entry["l1a"])
@@ -431,6 +502,7 @@
     vectors.add_argument("--seed", type=int, default=1)
     vectors.add_argument("--crossings", type=int, default=90)
     vectors.add_argument("--rows", type=int, default=ROWS)
+    vectors.add_argument("--tower-mask", action="store_true", help="a noisy tower in each tile, masked and unmasked while running")
     two = commands.add_parser("two-copies", help="two abutted copies, west copy 0 and east copy 1")
     two.add_argument("--out", default="tests/cases/two_copies")
     two.add_argument("--seed", type=int, default=2)
@@ -443,7 +515,7 @@
     words += [f"--{k}" for k, v in options.items() if v is True]
     command = " ".join(words)
     if args.command == "vectors":
-        make_vectors(pathlib.Path(args.out), args.seed, args.crossings, args.rows, command)
+        make_vectors(pathlib.Path(args.out), args.seed, args.crossings, args.rows, args.tower_mask, command)
     else:
         make_two_copies(pathlib.Path(args.out), args.seed, args.crossings, args.rows, args.idle_east, command)
     return 0
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -253,5 +253,150 @@
         self.assertEqual(hits_of(idle[0][0], 2), {})
 
 
+# TOWER MASK
+def mask_bit(column, row):
+    """(k, j): bit j of TMASK[k] masks tower (column, row)."""
+    beat, lane = row // Q, (column % 2) * Q + row % Q
+    return column // 2, beat * 2 * Q + lane
+
+
+def kept_at(outputs, crossing, column, row):
+    word = outputs[4 * crossing + row // Q + model.NBR_W_DELAY]["nbr_w"][1]
+    return (word >> (8 * (column * Q + row % Q))) & 0xFF
+
+
+def read_towers(outputs):
+    """{(column, row): kept Et} of the one readout in outputs."""
+    beats = [output["ro"] for output in outputs if output["ro"] is not None]
+    assert len(beats) == 16 and beats[0][0]
+    found = {}
+    for index, (_, word) in enumerate(beats):
+        tile, beat = divmod(index, 4)
+        for lane in range(2 * Q):
+            found[(2 * tile + lane // Q, beat * Q + lane % Q)] = (word >> (8 * lane)) & 0xFF
+    return found
+
+
+def write_mask(stimulus, cycle, column, row, masked=True):
+    tile, bit = mask_bit(column, row)
+    stimulus[cycle]["tmask_write"] = (tile, int(masked) << bit)
+
+
+class TowerMaskCases(unittest.TestCase):
+    def test_mask_changes_kept_et_of_crossing_before(self):
+        # COEF 0x11111, SHIFT 0, samples 10, 20, 40 in crossings m - 2 to m
+        config = plain_config()
+        config.coef = [1, 1, 1, 1, 1]
+        crossing = 6
+        results = []
+        for masked in (False, True):
+            stimulus = quiet_stimulus(16)
+            for step, value in enumerate((10, 20, 40)):
+                put_sample(stimulus, crossing - 2 + step, 1, 6, value)
+            if masked:
+                write_mask(stimulus, 4 * crossing + 1, 1, 6)
+            outputs, _ = model.Copy(config).run(stimulus)
+            results.append([kept_at(outputs, n, 1, 6) for n in range(crossing - 2, crossing + 6)])
+        self.assertEqual(results[0], [0, 0, 70, 0, 0, 0, 0, 0])
+        self.assertEqual(results[1], [0, 30, 0, 0, 0, 0, 0, 0])
+
+    def test_masked_tower_drains_while_neighbor_stays(self):
+        # COEF 0x10000 makes Et the sample of four crossings before, and pulses in odd
+        # crossings give a kept Et in every odd crossing from 5 on.
+        config = plain_config()
+        config.coef = [0, 0, 0, 0, 1]
+        config.latency = 4
+        crossing = 11
+        stimulus = quiet_stimulus(28)
+        for n in range(1, 28, 2):
+            put_sample(stimulus, n, 0, 5, 100)
+            put_sample(stimulus, n, 1, 5, 100)
+        write_mask(stimulus, 4 * crossing + 1, 0, 5)
+        stimulus[4 * (crossing + 8)]["l1a"] = 1
+        outputs, _ = model.Copy(config).run(stimulus)
+        odd = [100 * (n % 2) for n in range(5, 20)]
+        self.assertEqual([kept_at(outputs, n, 1, 5) for n in range(5, 20)], odd)
+        self.assertEqual([kept_at(outputs, n, 0, 5) for n in range(5, 20)],
+                         [value if n < crossing + 4 else 0 for n, value in zip(range(5, 20), odd)])
+        self.assertEqual(hits_of(outputs, crossing + 2), {(0, 5): 3})
+        self.assertEqual(hits_of(outputs, crossing + 4), {(1, 5): 3})
+        towers = read_towers(outputs)
+        self.assertEqual((towers[(0, 5)], towers[(1, 5)]), (0, 100))
+        self.assertEqual(sum(towers.values()), 100)
+
+    def test_write_in_mid_crossing(self):
+        # a write in cycle 4m + 2 masks beats 2 and 3 of crossing m, and beats 0 and 1 from m + 1
+        crossing = 5
+        stimulus = quiet_stimulus(14)
+        for column in (0, 2):
+            for row in (1, 5, 9, 13):
+                put_sample(stimulus, crossing, column, row, 30)
+            for row in (2, 6):
+                put_sample(stimulus, crossing + 1, column, row, 40)
+        stimulus[4 * crossing + 2]["tmask_write"] = (1, (1 << (8 * Q)) - 1)
+        outputs, _ = model.Copy(plain_config()).run(stimulus)
+        self.assertEqual([kept_at(outputs, crossing, 2, row) for row in (1, 5, 9, 13)], [30, 30, 0, 0])
+        self.assertEqual([kept_at(outputs, crossing + 1, 2, row) for row in (2, 6)], [0, 0])
+        self.assertEqual([kept_at(outputs, crossing, 0, row) for row in (1, 5, 9, 13)], [30] * 4)
+        self.assertEqual([kept_at(outputs, crossing + 1, 0, row) for row in (2, 6)], [40, 40])
+
+    def test_unmask_of_steady_tower_keeps_one_et(self):
+        # sample 55 over a pedestal of 15, unmasked in the cycle of its beat
+        table = np.zeros((8, ROWS), dtype=np.int64)
+        table[1, 13] = 15
+        crossing = 8
+        for coef, value, peak in (([1, 0, 0, 0, 0], 40, crossing), ([1, 1, 1, 1, 1], 200, crossing + 4)):
+            config = plain_config()
+            config.coef = coef
+            config.set_pedestals(0, table)
+            tile, bit = mask_bit(1, 13)
+            config.tmask[tile] = 1 << bit
+            stimulus = quiet_stimulus(28)
+            for n in range(28):
+                put_sample(stimulus, n, 1, 13, 55)
+            stimulus[4 * crossing + 3]["tmask_write"] = (tile, 0)
+            outputs, _ = model.Copy(config).run(stimulus)
+            kept = [kept_at(outputs, n, 1, 13) for n in range(22)]
+            self.assertEqual(kept, [value if n == peak else 0 for n in range(22)], coef)
+            self.assertEqual([n for n in range(20) if hits_of(outputs, n)], [peak], coef)
+
+    def test_bit_order_walks_one_tower(self):
+        config = plain_config()
+        config.latency = 4
+        everywhere = quiet_stimulus(12)
+        for column in range(model.COLUMNS):
+            for row in range(ROWS):
+                put_sample(everywhere, 2, column, row, 50)
+        everywhere[4 * 6]["l1a"] = 1
+        for tile in range(model.TILES):
+            for bit in range(8 * Q):
+                stimulus = [dict(entry) for entry in everywhere]
+                stimulus[0] = dict(stimulus[0], tmask_write=(tile, 1 << bit))
+                outputs, _ = model.Copy(config).run(stimulus)
+                beat, lane = divmod(bit, 2 * Q)
+                tower = (2 * tile + lane // Q, beat * Q + lane % Q)
+                self.assertEqual([key for key, value in read_towers(outputs).items() if value != 50], [tower])
+
+    def test_reset_clears_mask(self):
+        config = model.Config(ROWS)
+        self.assertEqual(config.tmask, [0] * model.TILES)
+        self.assertFalse([address for address, _ in config.apb_writes([0]) if 0x20 <= address < 0x30])
+        config.tmask[2] = 0x1234
+        self.assertIn((0x0028, 0x1234), config.apb_writes([0]))
+
+        # every run starts from a core reset, so a write in one run is gone in the next
+        config = plain_config()
+        stimulus = quiet_stimulus(12)
+        put_sample(stimulus, 4, 1, 6, 80)
+        masked = [dict(entry) for entry in stimulus]
+        write_mask(masked, 3, 1, 6)
+        copy = model.Copy(config)
+        outputs, _ = copy.run(masked)
+        self.assertEqual(kept_at(outputs, 4, 1, 6), 0)
+        outputs, _ = copy.run(stimulus)
+        self.assertEqual(kept_at(outputs, 4, 1, 6), 80)
+        self.assertEqual(config.tmask, [0] * model.TILES)
+
+
 if __name__ == "__main__":
     unittest.main()
