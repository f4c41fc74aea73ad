#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : writes the frame test cases for the testbenches
# ============================================================================
#
# Each case is a folder of $readmemh files, one fixed-width hex value a line,
# after one "//" comment line:
#
#   File           Width   Lines                  Content
#   config.hex     32      7                      N_c, N_d, DOPPLER_STEP, RESULT_SHIFT,
#                                                 input beats, map words, cube_rows
#   table.hex      64      128                    chirp c: start time [63:32], offset [31:0]
#   input.hex      66      input beats            {tuser, tlast, tdata[63:0]}
#   map.hex        33      map words              {tlast, tdata[31:0]}
#   cube.hex       128     256 x cube_rows        cube after the frame's write-back
#   corrected.hex  128     256 x cube_rows        cube as the writer stores it
#
# cube_rows = max(N_c, N_d). The cube files hold only cells c < cube_rows, with r
# outer and c inner, so cell (r, c) is line r * cube_rows + c. Cells with
# c >= cube_rows are not in the file and must be skipped by the bench. In
# corrected.hex the cells N_c <= c < cube_rows are written as 0 and are not
# compared either, since the writer leaves them alone.
#
# The cube does not depend on the lane count. The map stream order does
# (group, then slice, then lane), so map.hex is written for --lanes.

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import lapis_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
TWO32 = 1 << 32


# ============================================================================
# Case definitions
# ============================================================================

# name: seed, N_c, N_d, DOPPLER_STEP, RESULT_SHIFT, stray beats, strongest target
CASES = {
    "frame_32x32":   (3201, 32, 32, TWO32 // 32, 5, 0, 12000),
    "frame_32x32_b": (3202, 32, 32, TWO32 // 32, 4, 0, 30000),
    "frame_48x40":   (4840, 48, 40, TWO32 // 40, 5, 0, 12000),
    "resync":        (3201, 32, 32, TWO32 // 32, 5, 37, 12000),
}
FULL_CASE = {"frame_128x128": (12800, 128, 128, TWO32 // 128, 7, 0, 20000)}

TARGETS = 8
NOISE_SIGMA = 200.0
CORNER_SAMPLES = 16
STRAY_SEED = 37


# ============================================================================
# Stimulus
# ============================================================================

def make_table(rng):
    table = []
    for c in range(model.MAX_CHIRPS):
        offset = int(rng.randint(0, TWO32, dtype=np.int64))
        time = max(0, c * 65536 + int(rng.randint(-16384, 16385)))
        table.append((offset, time))
    return table


def make_samples(rng, config, table, strongest):
    """Radar-like range-FFT samples [c, r, k] as 32-bit words."""
    chirps = config.chirps
    times = np.array([table[c][1] for c in range(chirps)], dtype=np.float64) / 65536.0
    shape = (chirps, model.RANGE_BINS, model.RECEIVERS)
    x = rng.normal(0.0, NOISE_SIGMA, shape) + 1j * rng.normal(0.0, NOISE_SIGMA, shape)

    # targets with range leakage into the neighbouring bins
    receivers = np.arange(model.RECEIVERS)
    for n in range(TARGETS):
        range_bin = int(rng.randint(1, model.RANGE_BINS - 1))
        doppler = rng.uniform(0, config.doppler_bins)
        amplitude = strongest if n == 0 else rng.uniform(0.1, 0.8) * strongest
        angle = rng.uniform(-0.9, 0.9)
        start = rng.uniform(0, 1)
        frequency = doppler * config.doppler_step / TWO32
        slow_time = np.exp(2j * np.pi * (frequency * times + start))
        steering = np.exp(1j * np.pi * receivers * angle)
        for step, gain in ((-1, 0.3), (0, 1.0), (1, 0.3)):
            x[:, range_bin + step, :] += amplitude * gain * np.outer(slow_time, steering)

    # hop coupling, which the correction removes
    coupling = np.empty((chirps, model.RANGE_BINS), dtype=np.complex128)
    for c in range(chirps):
        for r in range(model.RANGE_BINS):
            turns = model.correction_phase(table[c][0], r) / TWO32
            coupling[c, r] = np.exp(2j * np.pi * turns)
    x *= coupling[:, :, None]

    re = np.clip(np.rint(x.real), -32768, 32767).astype(np.int64)
    im = np.clip(np.rint(x.imag), -32768, 32767).astype(np.int64)

    # full-scale corners, which saturate the correction
    corners = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)]
    for n in range(CORNER_SAMPLES):
        c = int(rng.randint(chirps))
        r = int(rng.randint(model.RANGE_BINS))
        k = int(rng.randint(model.RECEIVERS))
        re[c, r, k], im[c, r, k] = corners[n % 4]

    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def make_beats(samples, strays):
    beats = []
    rng = np.random.RandomState(STRAY_SEED)
    for n in range(strays):
        data = int(rng.randint(0, TWO32, dtype=np.int64)) << 32 | int(rng.randint(0, TWO32, dtype=np.int64))
        tlast = 1 if n == strays - 1 else int(rng.randint(4) == 0)
        beats.append((0, tlast, data))

    chirps = samples.shape[0]
    for c in range(chirps):
        for r in range(model.RANGE_BINS):
            for half in range(2):
                data = int(samples[c, r, 2 * half]) | int(samples[c, r, 2 * half + 1]) << 32
                first = c == 0 and r == 0 and half == 0
                last = r == model.RANGE_BINS - 1 and half == 1
                beats.append((int(first), int(last), data))
    return beats


def build_case(spec, lanes):
    seed, chirps, bins, step, shift, strays, strongest = spec
    config = model.FrameConfig(chirps, bins, step, shift, lanes)
    rng = np.random.RandomState(seed)
    table = make_table(rng)
    samples = make_samples(rng, config, table, strongest)
    beats = make_beats(samples, strays)
    return config, table, beats


# ============================================================================
# Files
# ============================================================================

def write_hex(path, comment, values, digits):
    lines = [f"// {comment}"] + [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def cube_lines(cube, rows):
    for r in range(model.RANGE_BINS):
        for c in range(rows):
            if c < cube.shape[1]:
                yield model.pack_cell(cube[r, c])
            else:
                yield 0


def write_case(folder, name, config, table, beats, result):
    folder.mkdir(parents=True, exist_ok=True)
    rows = config.cube_rows
    settings = [config.chirps, config.doppler_bins, config.doppler_step, config.result_shift,
                len(beats), len(result.map_words), rows]
    write_hex(folder / "config.hex",
              f"{name}: chirps, doppler_bins, doppler_step, result_shift, beats, map_words, cube_rows",
              settings, 8)
    write_hex(folder / "table.hex", f"{name}: chirp table, start time [63:32], offset [31:0]",
              [(time << 32) | offset for offset, time in table], 16)
    write_hex(folder / "input.hex", f"{name}: input beats, tuser [65], tlast [64], tdata [63:0]",
              [(tuser << 65) | (tlast << 64) | data for tuser, tlast, data in beats], 17)
    write_hex(folder / "map.hex", f"{name}: map words for {config.lanes} lanes, tlast [32], tdata [31:0]",
              [(tlast << 32) | word for tlast, word in result.map_words], 9)
    write_hex(folder / "cube.hex", f"{name}: cube after write-back, cell (r, c) at line r * {rows} + c",
              cube_lines(result.cube, rows), 32)
    write_hex(folder / "corrected.hex", f"{name}: corrected cube, cell (r, c) at line r * {rows} + c",
              cube_lines(result.corrected, rows), 32)


def summary(name, config, beats, result):
    values = result.results
    re = ((values & 0xFFFF) ^ 0x8000) - 0x8000
    im = (((values >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    saturated = int(np.sum((np.abs(re) >= 32767) | (np.abs(im) >= 32767)))
    peak = int(max(np.abs(re).max(), np.abs(im).max()))
    return (f"{name:<14} {config.chirps:>3} x {config.doppler_bins:<3} beats {len(beats):>6}  "
            f"map words {len(result.map_words):>6}  result peak {peak:>5}  saturated {saturated}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the frame test cases.")
    parser.add_argument("--lanes", type=int, default=4, choices=(2, 4))
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"),
                        help="folder for the committed cases")
    parser.add_argument("--full", metavar="DIR",
                        help="write only frame_128x128, into DIR/frame_128x128")
    parser.add_argument("--check", action="store_true",
                        help="also compare with the plain-integer model (slow)")
    args = parser.parse_args()

    if args.full:
        cases = FULL_CASE
        out = pathlib.Path(args.full)
    else:
        cases = CASES
        out = pathlib.Path(args.out)

    for name, spec in cases.items():
        config, table, beats = build_case(spec, args.lanes)
        result = model.run_frame(config, table, beats)
        if result.framing_error:
            raise SystemExit(f"{name}: framing error in the generated stream")
        if args.check:
            reference = model.run_frame_scalar(config, table, beats)
            same = (np.array_equal(reference.cube, result.cube)
                    and np.array_equal(reference.corrected, result.corrected)
                    and reference.map_words == result.map_words)
            if not same:
                raise SystemExit(f"{name}: vectorized model differs from the plain-integer model")
        write_case(out / name, name, config, table, beats, result)
        print(summary(name, config, beats, result))


if __name__ == "__main__":
    main()
