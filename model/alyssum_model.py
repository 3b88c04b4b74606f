import math

import numpy as np

TAPS = 128
ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
PREAMBLE_SYMBOLS = 64
UNIQUE_WORD_SYMBOLS = 16

SPS_RESET = 0x050000
SEARCH_RESET = 0x230
LOOP_RESET = 0x84
UWCHECK_RESET = 0x2

ADDRESS = {
    "CTRL": 0x000,
    "SPS": 0x004,
    "SEARCH": 0x008,
    "TLOOP": 0x00C,
    "CLOOP": 0x010,
    "UWCHECK": 0x014,
    "UW0": 0x020,
    "UW1": 0x024,
    "UW2": 0x028,
    "UW3": 0x02C,
    "STATUS": 0x030,
    "HEADERS": 0x034,
    "MISSES": 0x038,
    "ABORTS": 0x03C,
}
PN_BASE = 0x400
DRIFT_BASE = 0x800


def sps_q16(sps):
    return int(round(sps * 65536))


def decimation(sps_register):
    if sps_register < 0x055556:
        shift = 0
    elif sps_register < 0x0AAAAB:
        shift = 1
    else:
        shift = 2
    chip_q16 = sps_register >> shift
    delay = (32 * chip_q16 + 0x8000) >> 16
    return shift, chip_q16, delay


def tap_signs(pn_word, chip_q16):
    signs = np.empty(TAPS, dtype=np.int64)
    for j in range(TAPS):
        chip = ((j << 16) // chip_q16) % 32
        signs[j] = -1 if (pn_word >> chip) & 1 else 1
    return signs


def decimate(raw, shift, first, count):
    step = 1 << shift
    block = raw[first * step:(first + count) * step].astype(np.int64)
    return block.reshape(count, step).sum(axis=1) >> shift


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic_angle(v_i, v_q):
    if v_i < 0:
        x, y, angle = -v_i, -v_q, 0x8000
    else:
        x, y, angle = v_i, v_q, 0
    x = wrap_signed(x, 20)
    y = wrap_signed(y, 20)
    for i in range(14):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
        x = wrap_signed(x, 20)
        y = wrap_signed(y, 20)
    return angle & 0xFFFF


# indices are the stream's own; they differ from the block's by whole sample cycles, which leaves the
# decimation groups and every difference as they are
def correlate(raw_i, raw_q, nominal_cycle, sps_register, search_register, pn_word):
    shift, chip_q16, delay = decimation(sps_register)
    step = 1 << shift
    threshold = search_register & 0xFF
    window = (search_register >> 8) & 0x7
    half_raw = 8 << window
    half = half_raw >> shift
    nominal = (4 * nominal_cycle) // step + (TAPS - 1) + delay

    first_out = nominal - half - delay
    last_out = nominal + half
    first_in = first_out - (TAPS - 1)
    if first_in < 0 or (last_out * step) > len(raw_i):
        raise ValueError("search outside the stream")
    signs = tap_signs(pn_word, chip_q16)
    x_i = decimate(raw_i, shift, first_in, last_out - first_in)
    x_q = decimate(raw_q, shift, first_in, last_out - first_in)
    y_i = np.correlate(x_i, signs, "valid")
    y_q = np.correlate(x_q, signs, "valid")
    # bits 14:7 of y, so y = 16384 wraps to -128
    ys_i = ((y_i >> 7) + 128) % 256 - 128
    ys_q = ((y_q >> 7) + 128) % 256 - 128
    power = ys_i * ys_i + ys_q * ys_q
    z = power[delay:] + power[:-delay]
    assert len(z) == 2 * half
    total = int(z.sum())
    mean = total >> int(math.log2(2 * half))
    peak = int(z.max())
    offset = int(np.argmax(z))
    hit = 16 * peak > threshold * mean
    a_i, a_q = int(ys_i[offset]), int(ys_q[offset])
    b_i, b_q = int(ys_i[offset + delay]), int(ys_q[offset + delay])
    v_i = a_i * b_i + a_q * b_q
    v_q = a_i * b_q - a_q * b_i
    angle = cordic_angle(v_i, v_q)
    timing = step * (offset - half)
    return {
        "hit": bool(hit),
        "timing": timing,
        "angle": angle,
        "peak": peak,
        "mean": mean,
        "peak_index": nominal - half + offset,
    }


def header_word(sequence, terminal, miss=False, abort=False, flag28=False, timing=0, angle=0):
    word = 1 << 31
    word |= int(miss) << 30
    word |= int(abort) << 29
    word |= int(flag28) << 28
    word |= (sequence & 0xF) << 24
    word |= (terminal & 0xFF) << 16
    word |= (timing & 0xFF) << 8
    word |= (angle >> 8) & 0xFF
    return word


# splitmix64, so the cases do not depend on a library's generator
class Prng:
    def __init__(self, seed):
        self.state = np.uint64(seed)

    def uint64(self, count):
        golden = np.uint64(0x9E3779B97F4A7C15)
        index = np.arange(1, count + 1, dtype=np.uint64)
        with np.errstate(over="ignore"):
            z = self.state + index * golden
            self.state = self.state + np.uint64(count) * golden
            z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
            z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
            z = z ^ (z >> np.uint64(31))
        return z

    def uniform(self, count):
        return ((self.uint64(count) >> np.uint64(11)).astype(np.float64) + 0.5) / float(1 << 53)

    def bits(self, count):
        return (self.uint64(count) >> np.uint64(63)).astype(np.int64)

    def word(self):
        return int(self.uint64(1)[0] >> np.uint64(32))

    def normal(self, count):
        half = (count + 1) // 2
        u1 = self.uniform(half)
        u2 = self.uniform(half)
        radius = np.sqrt(-2.0 * np.log(u1))
        pair = np.concatenate([radius * np.cos(2 * np.pi * u2), radius * np.sin(2 * np.pi * u2)])
        return pair[:count]


def raised_cosine(t, rolloff):
    out = np.sinc(t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    out = out * np.cos(np.pi * rolloff * t) / safe
    limit = (np.pi / 4) * np.sinc(1.0 / (2.0 * rolloff))
    return np.where(singular, limit, out)


def burst_symbols(pn_word, unique_word, data_i, data_q):
    chips = [(pn_word >> (i % 32)) & 1 for i in range(PREAMBLE_SYMBOLS)]
    uw_bits = [(unique_word >> i) & 1 for i in range(UNIQUE_WORD_SYMBOLS)]
    known = np.array([-1.0 if bit else 1.0 for bit in chips + uw_bits])
    symbols = np.concatenate([known * (1 + 1j), np.where(data_i, -1.0, 1.0) + 1j * np.where(data_q, -1.0, 1.0)])
    return symbols


# symbol i peaks at raw sample start + (i + 0.5) * sps; frequency in cycles per symbol, phase in cycles at symbol 0
def add_burst(stream, start, sps, symbols, amplitude, frequency, phase, span=3, rolloff=0.35):
    count = len(symbols)
    first = int(math.floor(start - span * sps))
    last = int(math.ceil(start + (count + span) * sps)) + 1
    if first < 0 or last > len(stream):
        raise ValueError("burst outside the stream")
    index = np.arange(first, last)
    signal = np.zeros(len(index), dtype=np.complex128)
    for i, symbol in enumerate(symbols):
        centre = start + (i + 0.5) * sps
        low = max(int(math.ceil(centre - span * sps)), first)
        high = min(int(math.floor(centre + span * sps)), last - 1)
        t = (np.arange(low, high + 1) - centre) / sps
        signal[low - first:high - first + 1] += symbol * raised_cosine(t, rolloff)
    reference = start + 0.5 * sps
    rotation = np.exp(2j * np.pi * (frequency * (index - reference) / sps + phase))
    stream[first:last] += amplitude * signal * rotation
    return first, last


def quantize(stream):
    i = np.clip(np.round(stream.real), -128, 127).astype(np.int64)
    q = np.clip(np.round(stream.imag), -128, 127).astype(np.int64)
    return i, q
