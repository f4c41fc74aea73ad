# ============================================================================
# lapis_model.py : bit-exact reference model of one frame
# ============================================================================

import math
from dataclasses import dataclass, field

import numpy as np

# ---- Sizes -----------------------------------------------------------------
SLICES          = 8
RANGE_BINS      = 256
MAX_CHIRPS      = 128
RECEIVERS       = 4
TABLE_SIZE      = 256
TABLE_SCALE     = 32767
MASK32          = 0xFFFF_FFFF
BEATS_PER_CHIRP = 2 * RANGE_BINS


# ============================================================================
# Sine and cosine
# ============================================================================

def sine_entry(index):
    value = TABLE_SCALE * math.sin(math.pi / 2 * (index + 0.5) / TABLE_SIZE)
    return int(math.floor(value + 0.5))


def sine_table():
    return [sine_entry(i) for i in range(TABLE_SIZE)]


SINE_TABLE = sine_table()


def sincos(phase, table=SINE_TABLE):
    quadrant = (phase >> 30) & 3
    index = (phase >> 22) & 0xFF
    low = table[index]
    high = table[255 - index]
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


def rotator(phase, table=SINE_TABLE):
    cos, sin = sincos(phase, table)
    return cos, -sin


# ============================================================================
# Fixed-point arithmetic
# ============================================================================

def sat16(value):
    return max(-32768, min(32767, value))


def round_shift(value, shift):
    return sat16((value + (1 << (shift - 1))) >> shift)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_sample(word):
    return signed16(word), signed16(word >> 16)


def pack_sample(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


# ============================================================================
# Correction and Doppler DFT, one value at a time
# ============================================================================

def correction_phase(offset, range_bin):
    return (offset * range_bin) & MASK32


def correct_sample(word, offset, range_bin):
    product = cmul(unpack_sample(word), rotator(correction_phase(offset, range_bin)))
    return pack_sample(round_shift(product[0], 15), round_shift(product[1], 15))


def doppler_phase(bin_index, step, time):
    frequency = (bin_index * step) & MASK32
    return ((frequency * time) >> 16) & MASK32


def doppler_bin(column, bin_index, step, times, shift):
    acc_re = 0
    acc_im = 0
    for c, word in enumerate(column):
        product = cmul(unpack_sample(word), rotator(doppler_phase(bin_index, step, times[c])))
        acc_re += product[0]
        acc_im += product[1]
    return pack_sample(round_shift(acc_re, 15 + shift), round_shift(acc_im, 15 + shift))


# ============================================================================
# Map values
# ============================================================================

def magnitude(word):
    re, im = unpack_sample(word)
    a = abs(re)
    b = abs(im)
    return max(a, b) + (min(a, b) >> 2)


def log2_value(mag):
    if mag == 0:
        return 0
    n = mag.bit_length() - 1
    if n >= 8:
        fraction = (mag >> (n - 8)) & 0xFF
    else:
        fraction = (mag << (8 - n)) & 0xFF
    return n * 256 + fraction


def map_word(range_bin, bin_index, total):
    return (range_bin << 23) | (bin_index << 16) | (total & 0xFFFF)


def map_order(doppler_bins, lanes):
    """(r, d) of every map word in stream order."""
    order = []
    groups = -(-doppler_bins // lanes)
    for j in range(RANGE_BINS // SLICES):
        for g in range(groups):
            for e in range(SLICES):
                for lane in range(lanes):
                    d = g * lanes + lane
                    if d < doppler_bins:
                        order.append((SLICES * j + e, d))
    return order


# ============================================================================
# Frame
# ============================================================================

@dataclass
class FrameConfig:
    chirps: int
    doppler_bins: int
    doppler_step: int
    result_shift: int = 5
    lanes: int = 4

    def check(self):
        assert 32 <= self.chirps <= MAX_CHIRPS
        assert 32 <= self.doppler_bins <= MAX_CHIRPS
        assert 0 <= self.doppler_step <= MASK32
        assert 0 <= self.result_shift <= 7
        assert self.lanes in (2, 3, 4, 5)

    @property
    def cube_rows(self):
        return max(self.chirps, self.doppler_bins)


@dataclass
class FrameResult:
    corrected: np.ndarray          # [r, c, k] sample words, c < N_c
    cube: np.ndarray               # [r, c, k] after write-back, c < cube_rows
    map_words: list                # (tlast, word) in stream order
    beats_used: int                # beats taken, discarded ones included
    framing_error: bool
    results: np.ndarray = field(repr=False, default=None)   # [r, k, d] sample words


def place_beats(beats, chirps):
    """Apply the idle discard and the input counters to (tuser, tlast, data) beats.

    Returns samples [c, r, k] as 32-bit words, the number of beats taken and
    the framing error flag.
    """
    samples = np.zeros((chirps, RANGE_BINS, RECEIVERS), dtype=np.int64)
    total = chirps * BEATS_PER_CHIRP
    framing_error = False
    position = None
    used = 0
    for tuser, tlast, data in beats:
        used += 1
        if position is None:
            if not tuser:
                continue
            position = 0
        elif tuser:
            framing_error = True

        c, rest = divmod(position, BEATS_PER_CHIRP)
        r, half = divmod(rest, 2)
        if bool(tlast) != (rest == BEATS_PER_CHIRP - 1):
            framing_error = True
        samples[c, r, 2 * half] = data & MASK32
        samples[c, r, 2 * half + 1] = (data >> 32) & MASK32

        position += 1
        if position == total:
            return samples, used, framing_error
    raise ValueError(f"frame incomplete: {position or 0} of {total} beats")


def pack_cell(lanes):
    word = 0
    for k, sample in enumerate(lanes):
        word |= (int(sample) & MASK32) << (32 * k)
    return word


def _assemble_cube(config, corrected, results):
    cube = np.zeros((RANGE_BINS, config.cube_rows, RECEIVERS), dtype=np.int64)
    cube[:, :config.chirps, :] = corrected
    cube[:, :config.doppler_bins, :] = results.transpose(0, 2, 1)
    return cube


def _map_stream(config, totals):
    order = map_order(config.doppler_bins, config.lanes)
    words = [(0, map_word(r, d, int(totals[r, d]))) for r, d in order]
    words[-1] = (1, words[-1][1])
    return words


def run_frame_scalar(config, table, beats):
    """Plain-integer definition, slow, kept as the reference for run_frame."""
    config.check()
    samples, used, framing_error = place_beats(beats, config.chirps)
    offsets = [entry[0] for entry in table]
    times = [entry[1] for entry in table]

    corrected = np.zeros((RANGE_BINS, config.chirps, RECEIVERS), dtype=np.int64)
    for c in range(config.chirps):
        for r in range(RANGE_BINS):
            for k in range(RECEIVERS):
                corrected[r, c, k] = correct_sample(int(samples[c, r, k]), offsets[c], r)

    results = np.zeros((RANGE_BINS, RECEIVERS, config.doppler_bins), dtype=np.int64)
    totals = np.zeros((RANGE_BINS, config.doppler_bins), dtype=np.int64)
    for r in range(RANGE_BINS):
        for k in range(RECEIVERS):
            column = [int(v) for v in corrected[r, :, k]]
            for d in range(config.doppler_bins):
                value = doppler_bin(column, d, config.doppler_step, times, config.result_shift)
                results[r, k, d] = value
                totals[r, d] += log2_value(magnitude(value))

    cube = _assemble_cube(config, corrected, results)
    return FrameResult(corrected, cube, _map_stream(config, totals), used, framing_error, results)


# ============================================================================
# Vectorized frame, equal to run_frame_scalar
# ============================================================================

def _sat16(values):
    return np.clip(values, -32768, 32767)


def _round_shift(values, shift):
    return _sat16((values + (1 << (shift - 1))) >> shift)


def _unpack(words):
    re = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    im = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return re, im


def _pack(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def _rotator(phases, table):
    table = np.asarray(table, dtype=np.int64)
    quadrant = (phases >> 30) & 3
    index = (phases >> 22) & 0xFF
    low = table[index]
    high = table[255 - index]
    cos = np.choose(quadrant, [high, -low, -high, low])
    sin = np.choose(quadrant, [low, high, -low, -high])
    return cos, -sin


def _log2_values(mag):
    n = np.zeros_like(mag)
    for bit in range(1, 16):
        n += (mag >> bit) > 0
    down = mag >> np.clip(n - 8, 0, None)
    up = mag << np.clip(8 - n, 0, None)
    fraction = np.where(n >= 8, down, up) & 0xFF
    return np.where(mag == 0, 0, n * 256 + fraction)


def run_frame(config, table, beats, sine=SINE_TABLE):
    config.check()
    samples, used, framing_error = place_beats(beats, config.chirps)
    chirps = config.chirps
    bins = config.doppler_bins

    # correction
    offsets = np.array([table[c][0] & MASK32 for c in range(chirps)], dtype=np.int64)
    phases = (offsets[:, None] * np.arange(RANGE_BINS, dtype=np.int64)[None, :]) & MASK32
    w_re, w_im = _rotator(phases, sine)
    x_re, x_im = _unpack(samples)
    w_re = w_re[:, :, None]
    w_im = w_im[:, :, None]
    y_re = _round_shift(x_re * w_re - x_im * w_im, 15)
    y_im = _round_shift(x_re * w_im + x_im * w_re, 15)
    corrected = _pack(y_re, y_im).transpose(1, 0, 2).copy()

    # twiddles, phase bits [47:16] of f(d) * t(c)
    twiddle_phase = np.array(
        [[doppler_phase(d, config.doppler_step, table[c][1] & MASK32) for d in range(bins)]
         for c in range(chirps)], dtype=np.int64)
    t_re, t_im = _rotator(twiddle_phase, sine)

    # Doppler DFT, exact in int64
    columns_re = y_re.transpose(1, 2, 0).reshape(RANGE_BINS * RECEIVERS, chirps)
    columns_im = y_im.transpose(1, 2, 0).reshape(RANGE_BINS * RECEIVERS, chirps)
    acc_re = columns_re @ t_re - columns_im @ t_im
    acc_im = columns_re @ t_im + columns_im @ t_re
    shift = 15 + config.result_shift
    x_re = _round_shift(acc_re, shift).reshape(RANGE_BINS, RECEIVERS, bins)
    x_im = _round_shift(acc_im, shift).reshape(RANGE_BINS, RECEIVERS, bins)
    results = _pack(x_re, x_im)

    # map values
    a = np.abs(x_re)
    b = np.abs(x_im)
    mag = np.maximum(a, b) + (np.minimum(a, b) >> 2)
    totals = _log2_values(mag).sum(axis=1)

    cube = _assemble_cube(config, corrected, results)
    return FrameResult(corrected, cube, _map_stream(config, totals), used, framing_error, results)
