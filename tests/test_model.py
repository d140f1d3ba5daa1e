import pathlib
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))
import rtu_model as model  # noqa: E402

ROWS = 16
Q = ROWS // 4


def plain_config():
    config = model.Config(ROWS)
    config.coef = [1, 0, 0, 0, 0]
    config.shift = 0
    config.win = [0] * (model.COLUMNS * ROWS)
    return config


def quiet_stimulus(crossings):
    stimulus = []
    for n in range(crossings):
        for beat in range(4):
            stimulus.append(dict(smp_valid=1, smp_first=int(beat == 0), smp_slot=0, smp_data=[0] * (8 * Q),
                                 nbr_e_valid=0, nbr_e_first=0, nbr_e_data=[0] * (3 * Q), l1a=0))
    return stimulus


def put_sample(stimulus, crossing, column, row, value):
    beat, lane = row // Q, column * Q + row % Q
    stimulus[4 * crossing + beat]["smp_data"][lane] = value


def put_east(stimulus, crossing, column, row, value):
    beat, lane = row // Q, column * Q + row % Q
    for step in range(4):
        entry = stimulus[4 * crossing + step + model.NBR_E_DELAY]
        if not entry["nbr_e_valid"]:
            entry.update(nbr_e_valid=1, nbr_e_first=int(step == 0), nbr_e_data=[0] * (3 * Q))
    stimulus[4 * crossing + beat + model.NBR_E_DELAY]["nbr_e_data"][lane] = value


def put_tower(stimulus, crossing, column, row, value):
    if column < model.COLUMNS:
        put_sample(stimulus, crossing, column, row % ROWS, value)
    else:
        put_east(stimulus, crossing, column - model.COLUMNS, row % ROWS, value)


def fill_column(stimulus, crossing, column, row, total):
    for step in range(4):
        put_tower(stimulus, crossing, column, row + step, total // 4 + int(step < total % 4))


def fill_in_order(stimulus, crossing, columns, row, total):
    for column in columns:
        part = min(total, 1020)
        fill_column(stimulus, crossing, column, row, part)
        total -= part


def fill_even(stimulus, crossing, columns, row, total):
    columns = list(columns)
    for index, column in enumerate(columns):
        fill_column(stimulus, crossing, column, row, total // len(columns) + int(index < total % len(columns)))


def place_margin(stimulus, crossing, column, row, offset, total, other):
    """Window (column, row) with sum total against column + offset, whose maximum is other."""
    shared = max(48, max(total, other) - (1020 * abs(offset) - 16))
    own, theirs = total - shared, other - shared
    if offset > 0:
        fill_in_order(stimulus, crossing, range(column, column + offset), row, own)
        fill_even(stimulus, crossing, range(column + offset, column + 4), row, shared)
        fill_in_order(stimulus, crossing, range(column + offset + 3, column + 3, -1), row, theirs)
    else:
        fill_in_order(stimulus, crossing, range(column + 3, column + 3 + offset, -1), row, own)
        fill_even(stimulus, crossing, range(column, column + 4 + offset), row, shared)
        fill_in_order(stimulus, crossing, range(column + offset, column), row, theirs)


def hits_of(outputs, crossing):
    """{(column, row): bits} of the windows that fire in one crossing."""
    found = {}
    for beat in range(4):
        word = outputs[4 * crossing + beat + model.HIT_DELAY]["hit"][1]
        for lane in range(8 * Q):
            bits = (word >> (2 * lane)) & 3
            if bits:
                found[(lane // Q, beat * Q + lane % Q)] = bits
    return found


def kept_column0(outputs, crossing):
    values = []
    for beat in range(4):
        word = outputs[4 * crossing + beat + model.NBR_W_DELAY]["nbr_w"][1]
        values += [(word >> (8 * lane)) & 0xFF for lane in range(Q)]
    return values


class FunctionCases(unittest.TestCase):
    def test_single_tower_fires_highest_index_window(self):
        stimulus = quiet_stimulus(12)
        put_sample(stimulus, 2, 3, 5, 100)
        outputs, status = model.Copy(plain_config()).run(stimulus)
        self.assertEqual(hits_of(outputs, 2), {(3, 5): 3})
        self.assertEqual(status, 0)

    def test_phi_wrap_and_index_tie_break(self):
        stimulus = quiet_stimulus(12)
        put_sample(stimulus, 2, 3, 0, 100)
        outputs, _ = model.Copy(plain_config()).run(stimulus)
        self.assertEqual(hits_of(outputs, 2), {(3, 15): 3})

    def test_east_column_reaches_last_windows(self):
        stimulus = quiet_stimulus(12)
        cycle = 4 * 2 + 0 + model.NBR_E_DELAY
        for beat in range(4):
            entry = stimulus[cycle + beat]
            entry.update(nbr_e_valid=1, nbr_e_first=int(beat == 0), nbr_e_data=[0] * (3 * Q))
        stimulus[cycle]["nbr_e_data"][2] = 50
        outputs, status = model.Copy(plain_config()).run(stimulus)
        self.assertEqual(hits_of(outputs, 2), {(7, 15): 3})
        self.assertEqual(status, 0)

    def test_threshold_is_strict_and_masks_win(self):
        config = plain_config()
        config.win[3 * ROWS + 5] = 100 | (99 << 16) | (1 << 31)
        stimulus = quiet_stimulus(12)
        put_sample(stimulus, 2, 3, 5, 100)
        outputs, _ = model.Copy(config).run(stimulus)
        self.assertEqual(hits_of(outputs, 2), {})

    def test_time_peak_keeps_first_of_equal_pair(self):
        stimulus = quiet_stimulus(12)
        for crossing, value in ((1, 10), (2, 20), (3, 20), (4, 5)):
            put_sample(stimulus, crossing, 0, 0, value)
        outputs, _ = model.Copy(plain_config()).run(stimulus)
        self.assertEqual([kept_column0(outputs, n)[0] for n in range(1, 5)], [0, 20, 0, 0])

    def test_pedestal_clamp_shift_and_saturation(self):
        config = plain_config()
        config.coef = [15, 15, 0, 0, 0]
        config.shift = 3
        table = np.zeros((8, ROWS), dtype=np.int64)
        table[0, 1] = 200
        config.set_pedestals(0, table)
        stimulus = quiet_stimulus(12)
        put_sample(stimulus, 2, 0, 0, 1000)
        put_sample(stimulus, 2, 0, 1, 150)
        outputs, _ = model.Copy(config).run(stimulus)
        kept = kept_column0(outputs, 2)
        self.assertEqual(kept[0], 255)
        self.assertEqual(kept[1], 0)

    def test_gap_beat_enters_as_zero_and_slot_is_kept(self):
        config = plain_config()
        table = np.full((8, ROWS), 7, dtype=np.int64)
        config.set_pedestals(1, table)
        stimulus = quiet_stimulus(12)
        for beat in range(4):
            stimulus[4 * 1 + beat]["smp_slot"] = 1
            stimulus[4 * 2 + beat]["smp_slot"] = 0
        stimulus[4 * 2]["smp_valid"] = 0
        put_sample(stimulus, 2, 0, 0, 100)
        put_sample(stimulus, 2, 0, 4, 100)
        outputs, _ = model.Copy(config).run(stimulus)
        kept = kept_column0(outputs, 2)
        self.assertEqual(kept[0], 0)
        self.assertEqual(kept[4], 93)

    def test_phase_and_frame_errors_and_overlap(self):
        stimulus = quiet_stimulus(40)
        stimulus[4 * 3 + 2]["smp_first"] = 1
        stimulus[4 * 5 + model.NBR_E_DELAY].update(nbr_e_valid=1, nbr_e_first=0)
        stimulus[4 * 30]["l1a"] = 1
        stimulus[4 * 30 + 15]["l1a"] = 1
        config = plain_config()
        config.latency = 20
        _, status = model.Copy(config).run(stimulus)
        self.assertEqual(status, model.STATUS_PHASE | model.STATUS_FRAME | model.STATUS_OVERLAP)

    def test_readout_beats_and_cycles(self):
        config = plain_config()
        config.latency = 4
        stimulus = quiet_stimulus(30)
        put_sample(stimulus, 10, 5, 9, 77)
        accept = 4 * 14 + 1
        stimulus[accept]["l1a"] = 1
        outputs, _ = model.Copy(config).run(stimulus)
        start = accept + 2 + (2 - (accept + 2)) % 4
        beats = [(c, outputs[c]["ro"]) for c in range(len(outputs)) if outputs[c]["ro"] is not None]
        self.assertEqual([c for c, _ in beats], list(range(start + 3, start + 19)))
        self.assertTrue(beats[0][1][0])
        # tower (5, 9) is tile 2, beat 2, lane Q + 1
        self.assertEqual((beats[4 * 2 + 2][1][1] >> (8 * (Q + 1))) & 0xFF, 77)

    def test_three_equal_maxima_six_rows_apart(self):
        # Column 9 gives windows 6 and 7 the sum 400 in rows 2, 5 and 8. The highest
        # index wins the tie, and the lower window in column 5 loses to them.
        for top in (2, 3, 6):
            stimulus = quiet_stimulus(12)
            for step in range(4):
                put_east(stimulus, 2, 1, (top + 3 * step) % ROWS, 200)
            put_sample(stimulus, 2, 5, top + 3, 250)
            outputs, status = model.Copy(plain_config()).run(stimulus)
            self.assertEqual(hits_of(outputs, 2), {(7, top + 6): 3})
            self.assertEqual(status, 0)

    def test_sum_above_1023_three_rows_on(self):
        # Window (0, p) holds 605 and window (0, p + 3) holds 1060, whose bit 10 is set.
        for row in (3, 15):
            stimulus = quiet_stimulus(12)
            put_sample(stimulus, 2, 0, row, 200)
            put_sample(stimulus, 2, 1, row, 150)
            put_sample(stimulus, 2, 0, (row + 3) % ROWS, 255)
            for column, value in ((0, 255), (1, 255), (2, 255), (3, 40)):
                put_sample(stimulus, 2, column, (row + 6) % ROWS, value)
            outputs, _ = model.Copy(plain_config()).run(stimulus)
            self.assertEqual(hits_of(outputs, 2), {(0, (row + 3) % ROWS): 3})

    def test_sum_at_and_above_thresholds(self):
        # thr1 = 1234 and thr0 = 1235 against sums of 1234, 1235 and 1236
        config = plain_config()
        config.win[2 * ROWS + 5] = 1235 | (1234 << 16)
        for step, bits in ((0, 0), (1, 2), (2, 3)):
            stimulus = quiet_stimulus(12)
            fill_even(stimulus, 2, range(2, 6), 5, 1234 + step)
            outputs, _ = model.Copy(config).run(stimulus)
            self.assertEqual(hits_of(outputs, 2), {(2, 5): bits} if bits else {})

    def test_margin_against_east_and_west_maxima(self):
        # An east column must be beaten and a west one only equalled.
        for column, row, offset, other, margins in ((1, 6, 3, 1000, (1, 0)), (5, 13, -2, 3000, (0, -1)),
                                                    (0, 2, 1, 2051, (8, -8))):
            for margin, fires in zip(margins, (True, False)):
                stimulus = quiet_stimulus(12)
                place_margin(stimulus, 2, column, row, offset, other + margin, other)
                outputs, _ = model.Copy(plain_config()).run(stimulus)
                self.assertEqual((column, row) in hits_of(outputs, 2), fires, (column, offset, margin))

    def test_tie_within_a_column_decides_alone(self):
        # Column 0 holds 600 at rows 3, 5 and 8, where row 8 wins the tie, and column 6
        # holds 460 at row 0 with 332 at row 11. Window (3, p) holds 400 and loses to them.
        column0 = {3: 200, 5: 100, 6: 100, 10: 250, 11: 250}
        column9 = {11: 132, 13: 100, 14: 100, 15: 100, 0: 100, 1: 120, 2: 120, 3: 120}
        for rows, east, row, hits in ((column0, False, 5, {(0, 8): 3}), (column9, True, 13, {(7, 0): 3})):
            for alone in (False, True):
                stimulus = quiet_stimulus(12)
                for step in range(4):
                    put_sample(stimulus, 2, 3, (row + step) % ROWS, 100)
                for other_row, value in rows.items():
                    if not alone:
                        put_tower(stimulus, 2, 9 if east else 0, other_row, value)
                outputs, _ = model.Copy(plain_config()).run(stimulus)
                self.assertEqual(hits_of(outputs, 2), {(3, row): 3} if alone else hits, (row, alone))

    def test_two_copies_pass_columns_west(self):
        configs = [plain_config(), plain_config()]
        stimuli = [quiet_stimulus(12), quiet_stimulus(12)]
        put_sample(stimuli[1], 2, 1, 6, 90)
        results = model.run_copies(configs, stimuli)
        self.assertEqual(hits_of(results[0][0], 2), {(7, 6): 3})
        self.assertEqual(hits_of(results[1][0], 2), {(1, 6): 3})
        idle = model.run_copies(configs, [quiet_stimulus(12), None])
        self.assertEqual(hits_of(idle[0][0], 2), {})


if __name__ == "__main__":
    unittest.main()
