#!/usr/bin/env python3
# ============================================================================
# test_model.py         Self-test of the reference model
# ============================================================================

import math
import os
from fractions import Fraction
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import brc_images as images
import brc_model as model
import make_cases
from brc_decoder import BitReader, decode_codes, decode_stream, split_beats


def cosine(k, n):
    norm = math.sqrt(0.125) if k == 0 else 0.5
    return norm * math.cos((2 * n + 1) * k * math.pi / 16)


def float_dct(block):
    """Orthonormal 2-D DCT divided by two, in emission order, with its error bound."""
    shifted = [x - model.MID_GREY for x in block]
    error = [[abs(model.DCT_MATRIX[k][n] - 4096 * cosine(k, n)) for n in range(8)]
             for k in range(8)]
    rows = [[sum(cosine(u, x) * shifted[8 * y + x] for x in range(8)) for u in range(8)]
            for y in range(8)]
    row_bound = [[0.5 + sum(error[u][x] * abs(shifted[8 * y + x]) for x in range(8)) / 4096
                  for u in range(8)] for y in range(8)]
    values = [0.0] * 64
    bounds = [0.0] * 64
    for u in range(8):
        for v in range(8):
            values[8 * u + v] = sum(cosine(v, y) * rows[y][u] for y in range(8)) / 2
            bounds[8 * u + v] = 0.5 + sum(abs(model.DCT_MATRIX[v][y]) * row_bound[y][u]
                                          + error[v][y] * abs(rows[y][u]) for y in range(8)) / 8192
    return values, bounds


def small_stream(rng, windows, frames=1, frame_gap=1024, budget=300000, trial=(32, 48)):
    writes = [(model.REG_FRAME_GAP, frame_gap), (model.REG_FRAME_WINDOWS, windows),
              (model.REG_FRAME_BUDGET, budget),
              (model.REG_TRIAL_SCALE, (trial[1] << 8) | trial[0]),
              (model.REG_CTRL, model.CTRL_ENABLE)]
    records = [("idle", frame_gap + 4096)]
    for _ in range(frames):
        for w in range(windows):
            lanes = images.window(rng, images.busy(level=6000 + 1500 * w, noise=400.0 + 300 * w))
            for n in range(model.WINDOW_SAMPLES):
                records.append(("quad", int(n == 0), tuple(lane[n] for lane in lanes)))
        records.append(("idle", frame_gap + 12288))
    return writes, records


# ============================================================================
# Transform and quantizer
# ============================================================================

class TransformTest(unittest.TestCase):
    def test_constants(self):
        self.assertEqual(model.DCT_MATRIX[0], [1448] * 8)
        for k in range(8):
            for n in range(8):
                self.assertLessEqual(abs(model.DCT_MATRIX[k][n] - 4096 * cosine(k, n)), 0.5)

    def test_against_float_dct(self):
        rng = random.Random(11)
        blocks = [[rng.randint(0, 16383) for _ in range(64)] for _ in range(60)]
        blocks += [[rng.choice((0, 16383)) for _ in range(64)] for _ in range(30)]
        blocks += [[16383] * 64, [0] * 64, [16383 * ((i + i // 8) & 1) for i in range(64)]]
        for block in blocks:
            values, bounds = float_dct(block)
            for got, value, bound in zip(model.forward_dct(block), values, bounds):
                self.assertLessEqual(abs(got - value), bound)

    def test_rounding_is_half_up(self):
        rng = random.Random(18)
        half = Fraction(1, 2)
        for _ in range(40):
            block = [rng.randint(0, 16383) for _ in range(64)]
            shifted = [x - model.MID_GREY for x in block]
            rows = [[math.floor(Fraction(sum(model.DCT_MATRIX[u][x] * shifted[8 * y + x]
                                             for x in range(8)), 4096) + half)
                     for u in range(8)] for y in range(8)]
            expected = [0] * 64
            for u in range(8):
                for v in range(8):
                    total = sum(model.DCT_MATRIX[v][y] * rows[y][u] for y in range(8))
                    value = math.floor(Fraction(total, 8192) + half)
                    expected[8 * u + v] = max(-32768, min(32767, value))
            self.assertEqual(model.forward_dct(block), expected)
        for _ in range(2000):
            coef = rng.randint(-32768, 32767)
            rm = model.matrix_reciprocal(rng.randint(16, 255))
            scale = rng.randint(0, 255)
            t = math.floor(Fraction(abs(coef) * rm, 65536) + half)
            product = Fraction(t * model.SCALE_MANTISSA[scale & 15], 2 ** (16 + (scale >> 4)))
            level = math.floor(product + half)
            level = min(level, 32767) * (-1 if coef < 0 else 1)
            self.assertEqual(model.quantize(coef, rm, model.scale_reciprocal(scale)), level)

    def test_saturated_flat_blocks_keep_their_sign(self):
        white = model.forward_dct([16383] * 64)
        black = model.forward_dct([0] * 64)
        self.assertGreater(white[0], 32700)
        self.assertLess(black[0], -32700)
        self.assertEqual(white[1:], [0] * 63)
        self.assertEqual(black[1:], [0] * 63)
        self.assertEqual(model.forward_dct([8192] * 64), [0] * 64)

    def test_emission_order(self):
        # A pure horizontal frequency u = 3 lands at emission index 8u+v = 24
        block = [8192 + int(round(3000 * cosine(3, x) * 2)) for y in range(8) for x in range(8)]
        coefs = model.forward_dct(block)
        self.assertEqual(max(range(64), key=lambda i: abs(coefs[i])), 24)
        self.assertEqual(model.emission_position(24), 3)

    def test_quantizer_against_step(self):
        rng = random.Random(12)
        for _ in range(3000):
            coef = rng.randint(-32768, 32767)
            entry = rng.randint(16, 255)
            scale = rng.randint(0, 255)
            rm = model.matrix_reciprocal(entry)
            level = model.quantize(coef, rm, model.scale_reciprocal(scale))
            exact = coef / (entry / 16 * 2 ** (scale / 16))
            self.assertLessEqual(abs(level - exact), 1 + 3e-4 * abs(exact))

    def test_reciprocal_tables(self):
        self.assertEqual(model.SCALE_MANTISSA[0], 65535)
        self.assertEqual(model.matrix_reciprocal(16), 65535)
        self.assertEqual(model.matrix_reciprocal(255), round(2 ** 20 / 255))
        self.assertEqual(model.scale_reciprocal(0x35), (3 << 16) | model.SCALE_MANTISSA[5])


# ============================================================================
# Rice code and fixed-point log
# ============================================================================

class RiceTest(unittest.TestCase):
    def test_known_codes(self):
        codes = model.rice_codes([0, -1, 3, 20000])
        # k: 0, 0, 0 -> 1 (m = 6, three bits), then escape
        self.assertEqual(codes[:3], [(0b0, 1), (0b10, 2), (0b1111110, 7)])
        self.assertEqual(codes[3], ((0xFFFF << 16) | 40000, 32))

    def test_decodes_back(self):
        rng = random.Random(13)
        for trial in range(200):
            spread = rng.choice((0, 2, 30, 900, 32767))
            levels = [max(-32767, min(32767, int(rng.gauss(0, spread)))) for _ in range(128)]
            if trial == 0:
                levels = [32767, -32767] * 64
            codes = model.rice_codes(levels)
            self.assertEqual(model.rice_size(levels), sum(length for _, length in codes))
            words = model.pack_slice(model.slice_header(5, 7, 9), codes)
            self.assertEqual(len(words) % 2, 0)
            self.assertEqual(decode_codes(BitReader(words[1:])), levels)

    def test_log_and_exp_are_monotone(self):
        previous = -1
        for size in range(1, 1 << 17):
            value = model.log2fx(size)
            self.assertGreaterEqual(value, previous)
            previous = value
        previous = -1
        for value in range(model.LOG_SIZE_MAX + 1):
            size = model.exp2fx(value)
            self.assertGreaterEqual(size, previous)
            previous = size
        for n in range(24):
            self.assertEqual(model.log2fx(1 << n), 256 * n)
        for size in list(range(256, 5000)) + [123456, 987654]:
            back = model.exp2fx(model.log2fx(size))
            self.assertLessEqual(back, size)
            self.assertGreater(back, size * (1 - 2 ** -8))


# ============================================================================
# Search and targets
# ============================================================================

class SearchTest(unittest.TestCase):
    def check_result(self, window_model, result, target, trial_a, trial_b, scale_min, scale_max):
        if result.nofit:
            self.assertEqual(result.scale, scale_max)
            self.assertGreater(result.modeled, target)
            return
        self.assertLessEqual(result.modeled, target)
        self.assertEqual(result.scale, min(s for s, w in result.points if w <= target))
        if result.scale == trial_a:
            self.assertEqual(result.modeled, window_model.total_a)
        elif result.scale == trial_b:
            self.assertEqual(result.modeled, window_model.total_b)
        else:
            self.assertEqual(result.modeled, window_model.evaluate(result.scale))
        self.assertLessEqual(result.evaluations, 1 + model.N_ITER)
        self.assertTrue(scale_min <= result.scale <= scale_max)

    def test_random_windows_meet_target(self):
        rng = random.Random(14)
        for _ in range(400):
            trial_a = rng.randint(1, 100)
            trial_b = rng.randint(trial_a + 1, 160)
            scale_min = rng.randint(0, trial_a)
            scale_max = rng.randint(trial_b, 255)
            sizes_a = [rng.randint(512, 16384) for _ in range(32)]
            sizes_b = [max(512, int(a * rng.uniform(0.3, 1.02))) for a in sizes_a]
            window_model = model.WindowSizeModel(sizes_a, sizes_b, trial_a, trial_b,
                                                 rng.randint(2, 8))
            target = rng.randint(10000, 600000)
            result = model.search_scale(window_model, target, trial_a, trial_b, scale_min,
                                        scale_max)
            self.check_result(window_model, result, target, trial_a, trial_b, scale_min, scale_max)

    def test_mixed_exponents(self):
        # 16 slices at b = 0.5 and 16 at b = 1.5, 400 kbit at q = 4 and 212 kbit at q = 8
        sizes_a = [12500] * 32
        sizes_b = [int(12500 / 2 ** 0.5)] * 16 + [int(12500 / 2 ** 1.5)] * 16
        target = 300000 + model.WINDOW_OVERHEAD_BITS
        window_model = model.WindowSizeModel(sizes_a, sizes_b, 32, 48)
        result = model.search_scale(window_model, target, 32, 48, 0, 160)
        self.assertEqual(result.placement, "inside")
        self.assertTrue(32 < result.scale < 48)
        q = 2 ** ((result.scale - 32) / 16)
        power_law = 16 * 12500 * (q ** -0.5 + q ** -1.5) + model.WINDOW_OVERHEAD_BITS
        self.assertLessEqual(power_law, target * 1.01)
        self.assertGreater(power_law, target * 0.96)

    def test_targets_outside_trial_sizes(self):
        sizes_a = [4000] * 32
        sizes_b = [2500] * 32
        window_model = model.WindowSizeModel(sizes_a, sizes_b, 40, 72)
        above = model.search_scale(window_model, 200000, 40, 72, 8, 176)
        self.assertEqual((above.placement, above.points[2][0]), ("above", 8))
        self.assertTrue(8 < above.scale < 40)
        window_model = model.WindowSizeModel(sizes_a, sizes_b, 40, 72)
        below = model.search_scale(window_model, 60000, 40, 72, 8, 176)
        self.assertEqual((below.placement, below.points[2][0]), ("below", 176))
        self.assertTrue(72 < below.scale < 176)
        window_model = model.WindowSizeModel(sizes_a, sizes_b, 40, 72)
        nofit = model.search_scale(window_model, 20000, 40, 72, 8, 176)
        self.assertTrue(nofit.nofit)
        self.assertEqual(nofit.scale, 176)

    def test_flat_window(self):
        window_model = model.WindowSizeModel([512] * 32, [512] * 32, 32, 48)
        self.assertEqual(window_model.slopes, [0] * 32)
        low = model.search_scale(window_model, 20000, 32, 48, 0, 160)
        self.assertEqual((low.scale, low.nofit), (160, True))
        high = model.search_scale(window_model, 200000, 32, 48, 0, 160)
        self.assertEqual((high.scale, high.nofit), (0, False))

    def test_frame_lands_on_budget_with_exact_sizes(self):
        # A coder that meets every target exactly must fill the budget exactly
        for windows in (2, 4, 7):
            unit = model.TargetUnit()
            unit.start_frame(500000, windows)
            for w in range(windows):
                target = unit.target(w)
                unit.record_search(w, model.SearchResult(50, target, False, "inside", 0, []), 1000)
                unit.record_coded(target)
            self.assertEqual(sum(unit.coded), unit.budget)

    def test_table_shares(self):
        unit = model.TargetUnit()
        unit.start_frame(10 ** 9, 2)
        for w, size in enumerate((100000, 300000)):
            unit.target(w)
            unit.record_search(w, model.SearchResult(50, 1000, False, "inside", 0, []), size)
            unit.record_coded(1000)
        unit.end_frame(True, 2, False)
        self.assertTrue(unit.table_valid)
        unit.start_frame(200000, 2)
        self.assertEqual(unit.target(0), 200000 * 100000 // 400000)
        unit.end_frame(True, 2, True)
        self.assertFalse(unit.table_valid)

    def test_target_cap(self):
        def coded_exactly(sizes, frame_budget):
            unit = model.TargetUnit()
            unit.start_frame(10 ** 9, len(sizes))
            for w, size in enumerate(sizes):
                unit.target(w)
                unit.record_search(w, model.SearchResult(50, 1000, False, "inside", 0, []), size)
                unit.record_coded(1000)
            unit.end_frame(True, len(sizes), False)
            unit.start_frame(frame_budget, len(sizes))
            shares = []
            for w in range(len(sizes)):
                shares.append(unit.share(w))
                target = unit.target(w)
                unit.record_search(w, model.SearchResult(50, target, False, "inside", 0, []), 1000)
                unit.record_coded(target)
            return unit, shares

        # The cut of window 1 stays in the remainder and goes to window 2
        unit, shares = coded_exactly((100000, 500000, 100000), 589824)
        self.assertEqual(shares, [84260, 421303, 243420])
        self.assertEqual(unit.coded, [84260, model.WINDOW_TARGET_CAP, 243420])
        self.assertEqual(sum(unit.coded), unit.budget)

        # The cut of the last window is forgone
        unit, shares = coded_exactly((100000, 500000), 393216)
        self.assertEqual(shares, [65536, 327680])
        self.assertEqual(unit.coded, [65536, model.WINDOW_TARGET_CAP])
        self.assertEqual(sum(unit.coded), unit.budget - (shares[-1] - model.WINDOW_TARGET_CAP))

        # An even split is capped alike
        unit = model.TargetUnit()
        unit.start_frame(393216, 2)
        unit.record_search(0, model.SearchResult(0, 32768, False, "above", 1, []), 32768)
        self.assertEqual(unit.share(1), 360448)
        self.assertEqual(unit.target(1), model.WINDOW_TARGET_CAP)


# ============================================================================
# Registers, framing and bitstream
# ============================================================================

class StreamTest(unittest.TestCase):
    def test_registers(self):
        registers = model.RegisterFile()
        self.assertEqual(registers.write(model.REG_SCALE_LIMITS, 0x2040), "OKAY")
        self.assertEqual(registers.write(model.REG_CTRL, 3), "SLVERR")
        self.assertEqual(registers.write(model.REG_SCALE_LIMITS, 0xA000), "OKAY")
        self.assertEqual(registers.write(model.matrix_address(2, 5), 3), "OKAY")
        self.assertEqual(registers.settings.matrix[2][5], 16)
        self.assertEqual(registers.write(model.REG_CTRL, 3), "OKAY")
        self.assertEqual(registers.write(model.REG_FRAME_BUDGET, 5), "SLVERR")
        self.assertEqual(registers.write(0x01C, 0), "SLVERR")
        self.assertEqual(registers.write(model.REG_FRAME_WINDOWS, 1), "SLVERR")

    def test_decoded_levels_match_model(self):
        rng = random.Random(15)
        writes, records = small_stream(rng, 2)
        encoder = model.encode(writes, records)
        beats = encoder.beats()
        decoded = decode_stream(beats)
        self.assertEqual(len(decoded), 2 * 32 * 4)
        self.assertEqual(64 * 2 * len(beats), sum(w.coded for w in encoder.frames[0].windows))
        for index, got in enumerate(decoded):
            lane = index % 4
            coded = encoder.lane_slices[lane][index // 4]
            window = encoder.frames[0].windows[coded.window]
            self.assertEqual((got.lane, got.drop, got.slice_index),
                             (lane, False, (index // 4) % 32))
            self.assertEqual((got.window, got.scale), (window.index, window.scale))
            self.assertEqual(got.levels, coded.levels)

        # Levels recomputed from the samples of one lane
        quads = [record for record in records if record[0] == "quad"]
        samples = [quad[2][3] for quad in quads[:model.WINDOW_SAMPLES]]
        coefs = model.transform_window(samples)
        reciprocals = [model.matrix_reciprocal(16)] * 64
        levels = model.quantize_window(coefs, reciprocals,
                                       model.scale_reciprocal(encoder.frames[0].windows[0].scale))
        self.assertEqual([level for s in decoded[3:128:4] for level in s.levels], levels)

    def test_frame_gap_threshold(self):
        rng = random.Random(16)
        for gap, frames in ((1024, 1), (1025, 2)):
            writes, records = small_stream(rng, 2)
            position = next(i for i, r in enumerate(records) if r[0] == "quad") + 5000
            stream = records[:position] + [("idle", gap)] + records[position:]
            encoder = model.encode(writes, stream)
            self.assertEqual(len(encoder.frames), frames)
            self.assertEqual(encoder.status()["FRAME_ERR"], int(frames == 2))

    def test_commit_applies_after_the_frame(self):
        rng = random.Random(17)
        writes, records = small_stream(rng, 2, frames=2)
        first = next(i for i, r in enumerate(records) if r[0] == "quad")
        events = [("write", model.REG_TRIAL_SCALE, (96 << 8) | 64),
                  ("write", model.REG_CTRL, model.CTRL_ENABLE | model.CTRL_COMMIT)]
        encoder = model.encode(writes, records[:first] + events + records[first:])
        self.assertEqual([f.settings.trial_a for f in encoder.frames], [32, 64])
        self.assertFalse(encoder.warnings)

    def test_drop_entries(self):
        slices = []
        for j in range(6):
            words = model.pack_slice(model.slice_header(3, j, 40), model.rice_codes([j] * 128))
            slices.append(model.CodedSlice(3, j, 40, words, [j] * 128))
        fates = {1: "lost", 2: "lost", 3: "lost", 4: ("truncate", 1)}
        entries = model.lane_entries(slices, fates)
        self.assertEqual([e.drop_count for e in entries], [0, 3, 0, 0])
        self.assertEqual(entries[1].words[0] & 0xFFFF, 3)
        lanes = [model.lane_entries(slices) for _ in range(4)]
        lanes[2] = entries
        decoded = decode_stream(model.merge_lanes(lanes))
        lane_two = [s for s in decoded if s.lane == 2]
        self.assertEqual([(s.drop, s.count, s.slice_index) for s in lane_two[1:4]],
                         [(True, 0, 1), (True, 1, 1), (True, 2, 1)])
        self.assertTrue(lane_two[4].truncated)
        self.assertEqual(lane_two[5].levels, [5] * 128)
        self.assertEqual(len(split_beats(model.merge_lanes(lanes))), 24)


class CaseFilesTest(unittest.TestCase):
    def test_case_files_match_model(self):
        folders = [name for name in make_cases.CASES
                   if os.path.isdir(os.path.join(make_cases.CASES_DIR, name))]
        self.assertTrue(folders, "no generated case folders")
        for name in folders:
            with self.subTest(case=name):
                folder = os.path.join(make_cases.CASES_DIR, name)
                writes, records, beats = make_cases.read_case(folder)
                encoder = model.encode(writes, records)
                self.assertFalse(encoder.warnings)
                self.assertEqual(encoder.beats(), beats)
                self.assertTrue(all(not s.drop for s in decode_stream(beats)))


if __name__ == "__main__":
    unittest.main()
