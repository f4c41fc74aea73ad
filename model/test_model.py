#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-tests of the reference model
# ============================================================================

import cmath
import math
import pathlib
import random
import sys
import unittest

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import gen_sine_table
import gen_vectors
import lapis_model as model

ROOT = HERE.parent
TWO32 = 1 << 32


def table_errors(table):
    """Indices whose entry is not the rounded formula value."""
    bad = []
    for i, value in enumerate(table):
        exact = 32767 * math.sin(math.pi / 2 * (i + 0.5) / 256)
        if abs(value - exact) > 0.5:
            bad.append(i)
    return bad


def clip16(value):
    return max(-32768.0, min(32767.0, value))


def midpoint_turns(phase):
    return (((phase >> 22) << 22) + (1 << 21)) / TWO32


def random_frame(rng, chirps, bins, step, shift, lanes, strays):
    table = [(rng.getrandbits(32), c * 65536 + rng.randrange(0, 32768)) for c in range(128)]
    beats = [(0, rng.getrandbits(1), rng.getrandbits(64)) for _ in range(strays)]
    for c in range(chirps):
        for r in range(256):
            for half in range(2):
                first = c == 0 and r == 0 and half == 0
                last = r == 255 and half == 1
                beats.append((int(first), int(last), rng.getrandbits(64)))
    config = model.FrameConfig(chirps, bins, step, shift, lanes)
    return config, table, beats


def twiddle_error(chirps):
    """Largest table twiddle error on a uniform grid, relative to full scale."""
    step = TWO32 // chirps
    grid = {(n * step) % TWO32 for n in range(chirps * chirps)}
    return max(abs(complex(*model.rotator(p)) / 32768 - cmath.exp(-2j * math.pi * p / TWO32)) for p in grid)


def first_mismatch(got, expected):
    """Index of the first difference, or None; keeps failures of long lists quick."""
    if len(got) != len(expected):
        return f"length {len(got)} against {len(expected)}"
    for n, (a, b) in enumerate(zip(got, expected)):
        if a != b:
            return f"item {n}: {a!r} against {b!r}"
    return None


def read_hex(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines if not line.startswith("//")]


# ============================================================================
# Sine table
# ============================================================================

class SineTable(unittest.TestCase):

    def test_formula(self):
        table = model.sine_table()
        self.assertEqual(len(table), 256)
        self.assertEqual(table_errors(table), [])
        self.assertTrue(all(0 < a < b for a, b in zip(table, table[1:])))
        self.assertLessEqual(table[-1], 32767)

    def test_rounding_margin(self):
        # keep every value clear of a rounding boundary, so the table is the same on any libm
        for i in range(256):
            exact = 32767 * math.sin(math.pi / 2 * (i + 0.5) / 256)
            self.assertGreater(abs(exact - math.floor(exact) - 0.5), 1e-6, i)

    def test_bad_entry_caught(self):
        table = model.sine_table()
        table[17] += 1
        self.assertEqual(table_errors(table), [17])

    def test_include_up_to_date(self):
        path = ROOT / "rtl" / "dpu_sine_table.svh"
        text = path.read_text()
        self.assertEqual(text, gen_sine_table.render(model.sine_table()))
        entries = {}
        for line in text.splitlines():
            line = line.strip()
            if line.startswith("8'd"):
                label, value = line.split(":")
                entries[int(label.strip()[3:])] = int(value.split("15'd")[1].rstrip(";"))
        self.assertIsNone(first_mismatch([entries.get(i) for i in range(256)], model.sine_table()))

    def test_quadrants(self):
        rng = random.Random(11)
        phases = [rng.getrandbits(32) for _ in range(4000)] + [0, 1 << 30, 1 << 31, 3 << 30, TWO32 - 1]
        for phase in phases:
            cos, sin = model.sincos(phase)
            angle = 2 * math.pi * midpoint_turns(phase)
            self.assertLessEqual(abs(cos - 32767 * math.cos(angle)), 0.5 + 1e-9, hex(phase))
            self.assertLessEqual(abs(sin - 32767 * math.sin(angle)), 0.5 + 1e-9, hex(phase))

    def test_rotator_direction(self):
        self.assertEqual(model.rotator(0), (32767, -101))
        self.assertEqual(model.rotator(1 << 30), (-101, -32767))


# ============================================================================
# Arithmetic
# ============================================================================

class Arithmetic(unittest.TestCase):

    def test_round_shift(self):
        self.assertEqual(model.round_shift(1 << 14, 15), 1)
        self.assertEqual(model.round_shift((1 << 14) - 1, 15), 0)
        self.assertEqual(model.round_shift(-(1 << 14), 15), 0)
        self.assertEqual(model.round_shift(-(1 << 14) - 1, 15), -1)
        self.assertEqual(model.round_shift(1 << 30, 15), 32767)
        self.assertEqual(model.round_shift(-(1 << 30), 15), -32768)
        self.assertEqual(model.round_shift(-(1 << 31), 15), -32768)

    def test_correction_against_float(self):
        rng = random.Random(5)
        for _ in range(3000):
            word = rng.getrandbits(32)
            offset = rng.getrandbits(32)
            r = rng.randrange(256)
            re, im = model.unpack_sample(word)
            phase = model.correction_phase(offset, r)
            expected = complex(re, im) * cmath.exp(-2j * math.pi * midpoint_turns(phase)) * 32767 / 32768
            got_re, got_im = model.unpack_sample(model.correct_sample(word, offset, r))
            # half an LSB from each table entry in the product, half from the output rounding
            self.assertLessEqual(abs(got_re - clip16(expected.real)), 1.5, (word, offset, r))
            self.assertLessEqual(abs(got_im - clip16(expected.imag)), 1.5, (word, offset, r))

    def test_doppler_phase_bits(self):
        step = 0x0123_4567
        time = 0x0045_8000
        product = (5 * step) * time
        self.assertEqual(model.doppler_phase(5, step, time), (product >> 16) & 0xFFFF_FFFF)
        self.assertEqual(model.doppler_phase(3, TWO32 // 32, 7 * 65536), (3 * 7 * (TWO32 // 32)) % TWO32)

    def test_dft_uniform_step_against_fft(self):
        rng = np.random.RandomState(9)
        chirps = 32
        shift = 3
        step = TWO32 // chirps
        times = [c * 65536 for c in range(chirps)]
        error = twiddle_error(chirps)
        for _ in range(4):
            re = rng.randint(-20000, 20001, chirps)
            im = rng.randint(-20000, 20001, chirps)
            column = [model.pack_sample(int(a), int(b)) for a, b in zip(re, im)]
            reference = np.fft.fft(re + 1j * im) / (1 << shift)
            bound = np.sum(np.abs(re + 1j * im)) * error / (1 << shift) + 1.0
            for d in range(chirps):
                got = complex(*model.unpack_sample(model.doppler_bin(column, d, step, times, shift)))
                self.assertLessEqual(abs(got - reference[d]), bound, d)

    def test_vectorized_dft_against_fft(self):
        rng = random.Random(21)
        config, table, beats = random_frame(rng, 32, 32, TWO32 // 32, 6, 4, 0)
        table = [(offset, c * 65536) for c, (offset, _) in enumerate(table)]
        result = model.run_frame(config, table, beats)
        re, im = model._unpack(result.corrected)
        columns = (re + 1j * im).astype(np.complex128)
        reference = np.fft.fft(columns, axis=1) / (1 << config.result_shift)
        got_re, got_im = model._unpack(result.results)
        got = (got_re + 1j * got_im).transpose(0, 2, 1)
        error = np.abs(got - reference)
        scale = twiddle_error(32) / (1 << config.result_shift)
        bound = np.sum(np.abs(columns), axis=1, keepdims=True) * scale + 1.0
        self.assertTrue(np.all(error <= bound))


# ============================================================================
# Map
# ============================================================================

class Map(unittest.TestCase):

    def test_magnitude(self):
        self.assertEqual(model.magnitude(model.pack_sample(-32768, -32768)), 40960)
        self.assertEqual(model.magnitude(model.pack_sample(3, -4)), 4)
        self.assertEqual(model.magnitude(model.pack_sample(-100, 40)), 110)
        self.assertEqual(model.magnitude(0), 0)

    def test_log2(self):
        cases = {0: 0, 1: 0, 2: 256, 3: 384, 255: 2046, 256: 2048, 257: 2049, 40960: 3904}
        for mag, value in cases.items():
            self.assertEqual(model.log2_value(mag), value, mag)
        mags = np.arange(0, 40961, dtype=np.int64)
        self.assertIsNone(first_mismatch(list(model._log2_values(mags)), [model.log2_value(int(m)) for m in mags]))

    def test_word_packing(self):
        self.assertEqual(model.map_word(5, 7, 1234), (5 << 23) | (7 << 16) | 1234)
        self.assertEqual(model.map_word(255, 127, 16380), 0x7FFF_3FFC)

    def test_order(self):
        order = model.map_order(32, 4)
        self.assertEqual(order[:6], [(0, 0), (0, 1), (0, 2), (0, 3), (1, 0), (1, 1)])
        self.assertEqual(order[32:34], [(0, 4), (0, 5)])
        self.assertEqual(order[-1], (255, 31))
        self.assertEqual(len(set(order)), len(order))
        self.assertEqual(set(order), {(r, d) for r in range(256) for d in range(32)})

        two = model.map_order(32, 2)
        self.assertEqual(two[:4], [(0, 0), (0, 1), (1, 0), (1, 1)])
        self.assertEqual(set(two), set(order))

        partial = model.map_order(34, 4)
        self.assertEqual(len(partial), 256 * 34)
        self.assertEqual(partial[256:260], [(0, 32), (0, 33), (1, 32), (1, 33)])


# ============================================================================
# Frame
# ============================================================================

class Frame(unittest.TestCase):

    def test_vectorized_equals_scalar(self):
        rng = random.Random(3)
        config, table, beats = random_frame(rng, 32, 34, 0x0777_1234, 2, 4, 5)
        fast = model.run_frame(config, table, beats)
        slow = model.run_frame_scalar(config, table, beats)
        self.assertTrue(np.array_equal(fast.corrected, slow.corrected))
        self.assertTrue(np.array_equal(fast.results, slow.results))
        self.assertTrue(np.array_equal(fast.cube, slow.cube))
        self.assertIsNone(first_mismatch(fast.map_words, slow.map_words))
        self.assertEqual(fast.cube.shape, (256, 34, 4))

        tlast = [last for last, _ in fast.map_words]
        self.assertEqual(sum(tlast), 1)
        self.assertEqual(tlast[-1], 1)

    def test_write_back(self):
        rng = random.Random(4)
        config, table, beats = random_frame(rng, 40, 32, 0x0555_0000, 5, 4, 0)
        result = model.run_frame(config, table, beats)
        self.assertTrue(np.array_equal(result.cube[:, 32:40], result.corrected[:, 32:40]))
        self.assertTrue(np.array_equal(result.cube[:, :32], result.results.transpose(0, 2, 1)))

    def test_idle_discard(self):
        rng = random.Random(6)
        config, table, beats = random_frame(rng, 32, 32, TWO32 // 32, 5, 4, 0)
        strays = [(0, n % 3 == 0, rng.getrandbits(64)) for n in range(37)]
        clean = model.place_beats(beats, 32)
        shifted = model.place_beats(strays + beats + beats[:9], 32)
        self.assertTrue(np.array_equal(clean[0], shifted[0]))
        self.assertEqual(shifted[1], len(beats) + 37)
        self.assertFalse(clean[2] or shifted[2])

    def test_framing_errors(self):
        rng = random.Random(7)
        config, table, beats = random_frame(rng, 32, 32, TWO32 // 32, 5, 4, 0)
        missing_last = list(beats)
        missing_last[511] = (0, 0, beats[511][2])
        self.assertTrue(model.place_beats(missing_last, 32)[2])
        early_last = list(beats)
        early_last[100] = (0, 1, beats[100][2])
        self.assertTrue(model.place_beats(early_last, 32)[2])
        inner_user = list(beats)
        inner_user[1000] = (1, 0, beats[1000][2])
        self.assertTrue(model.place_beats(inner_user, 32)[2])
        with self.assertRaises(ValueError):
            model.place_beats(beats[:-1], 32)

    def test_committed_vectors(self):
        for name in ("frame_32x32", "resync"):
            folder = ROOT / "tests" / "cases" / name
            config, table, beats = gen_vectors.build_case(gen_vectors.CASES[name], 4)
            result = model.run_frame(config, table, beats)
            rows = config.cube_rows
            expected_map = [(last << 32) | word for last, word in result.map_words]
            expected_cube = list(gen_vectors.cube_lines(result.cube, rows))
            self.assertIsNone(first_mismatch(read_hex(folder / "map.hex"), expected_map), name)
            self.assertIsNone(first_mismatch(read_hex(folder / "cube.hex"), expected_cube), name)
            self.assertEqual(len(read_hex(folder / "input.hex")), read_hex(folder / "config.hex")[4])

    def test_bad_table_changes_frame(self):
        config, table, beats = gen_vectors.build_case(gen_vectors.CASES["frame_32x32"], 4)
        sine = model.sine_table()
        sine[200] -= 1
        good = model.run_frame(config, table, beats)
        bad = model.run_frame(config, table, beats, sine=sine)
        self.assertFalse(np.array_equal(good.cube, bad.cube))


if __name__ == "__main__":
    unittest.main()
