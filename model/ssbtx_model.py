#!/usr/bin/env python3
"""Bit-exact reference model of Sleet-SSBTX and its default coefficients."""

import argparse
import dataclasses
import math
import re
import sys
from pathlib import Path

import numpy as np

REPO = Path(__file__).resolve().parent.parent
PKG_FILE = REPO / "rtl" / "ssbtx_pkg.sv"

# block shape
SYMBOLS_PER_CYCLE = 16
SAMPLES_PER_CYCLE = 32
I_TAPS = 16
QTAPS_ACCEPTED = (24, 28, 32, 36, 40)

# number formats
COEF_BITS = 10
CORR_BITS = 7
TONE_BITS = 10
PRE_TAP_BITS = 6
SUM_BITS = 16
SAMPLE_BITS = 10
DAC_BITS = 6
SAMPLE_SHIFT = 3
PRE_SHIFT = 8

# reset values of the register map
PRE_TAP_DEFAULT = (0, 16, 0)
PRBS_SEED_DEFAULT = 0x1FFF
PATTERN_LEN_DEFAULT = 0x1FF

SOURCE_DATA = 0
SOURCE_PRBS = 1
SOURCE_PATTERN = 2

BLANK = -1

# quarter-wave table, 8 steps of 10 bits
TONE_TABLE = tuple(int(round(511 * math.sin(math.pi * i / 16))) for i in range(9))

# Gray code {msb, lsb} to level index 0..3 of -3, -1, +1, +3
GRAY_TO_LEVEL = (0, 1, 3, 2)

# default pulse and tone
ROLLOFF = 0.2
HILBERT_WINDOW = "hamming"
CSPR_TARGET_DB = 10.0
TONE_FREQ_DEFAULT = 0

# The common scale starts at the reference's scaling factor for 10-bit
# coefficients, 2^(NC-1) - 2, and falls until the worst case fits.
SCALE_START = 2 ** (COEF_BITS - 1) - 2
SCALE_STEP = 1.0 / 64

# largest x that the default pre-emphasis maps to a DAC code without clipping
X_LIMIT_NO_CLIP = 503


# fixed-point helpers

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def sat10(value):
    return saturate(value, SAMPLE_BITS)


def clip6(value):
    return saturate(value, DAC_BITS)


def signed_field(word, lsb, bits):
    value = (int(word) >> lsb) & ((1 << bits) - 1)
    if value & (1 << (bits - 1)):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def round_half_away(value):
    value = np.asarray(value, dtype=float)
    return (np.sign(value) * np.floor(np.abs(value) + 0.5)).astype(np.int64)


def read_qtaps(pkg_file=PKG_FILE):
    text = Path(pkg_file).read_text()
    match = re.search(r"localparam\s+int\s+QTAPS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"no QTAPS in {pkg_file}")
    qtaps = int(match.group(1))
    check_qtaps(qtaps)
    return qtaps


def check_qtaps(qtaps):
    if qtaps not in QTAPS_ACCEPTED:
        raise ValueError(f"QTAPS {qtaps} is not one of {QTAPS_ACCEPTED}")


# symbol source

def gray_level(code, bypass=False):
    return code if bypass else GRAY_TO_LEVEL[code]


def decode_word(word, bypass=False):
    return [gray_level((int(word) >> (2 * k)) & 3, bypass) for k in range(SYMBOLS_PER_CYCLE)]


def level_amplitude(levels):
    levels = np.asarray(levels, dtype=np.int64)
    return np.where(levels < 0, 0, 2 * levels - 3)


class Prbs13q:
    """PRBS13Q generator, st[0] the newest bit."""

    def __init__(self, seed=PRBS_SEED_DEFAULT):
        self.load(seed)

    def load(self, seed):
        seed = int(seed) & 0x1FFF
        if seed == 0:
            raise ValueError("a PRBS13Q seed of zero is refused")
        self.state = seed

    def next_bit(self):
        st = self.state
        bit = (st ^ (st >> 1) ^ (st >> 11) ^ (st >> 12)) & 1
        self.state = ((st << 1) | bit) & 0x1FFF
        return bit

    def next_word(self):
        """32 bits as a sym_data word: symbol k is the Gray code {b2k, b2k+1}."""
        bits = [self.next_bit() for _ in range(2 * SYMBOLS_PER_CYCLE)]
        word = 0
        for k in range(SYMBOLS_PER_CYCLE):
            word |= ((bits[2 * k] << 1) | bits[2 * k + 1]) << (2 * k)
        return word


# tone

def tone_sine(phase):
    quadrant = (phase >> 3) & 3
    index = phase & 7
    return (TONE_TABLE[index], TONE_TABLE[8 - index], -TONE_TABLE[index], -TONE_TABLE[8 - index])[quadrant]


def tone_cosine(phase):
    return tone_sine((phase + 8) % 32)


def tone_constants(freq, amp):
    tone_i = np.zeros(SAMPLES_PER_CYCLE, dtype=np.int64)
    tone_q = np.zeros(SAMPLES_PER_CYCLE, dtype=np.int64)
    for m in range(SAMPLES_PER_CYCLE):
        phase = (freq * m) % 32
        tone_i[m] = (amp * tone_cosine(phase) + 256) >> 9
        tone_q[m] = (amp * tone_sine(phase) + 256) >> 9
    return tone_i, tone_q


# correction

def correction_address(level_prev, level_cur, level_next):
    return 16 * level_prev + 4 * level_cur + level_next


def correction_fields(word):
    """(I phase 0, I phase 1, Q phase 0, Q phase 1) of a correction word."""
    return tuple(signed_field(word, lsb, CORR_BITS) for lsb in (0, 7, 14, 21))


def correction_word(i_ph0, i_ph1, q_ph0, q_ph1):
    word = 0
    for lsb, value in zip((0, 7, 14, 21), (i_ph0, i_ph1, q_ph0, q_ph1)):
        word |= to_unsigned(value, CORR_BITS) << lsb
    return word


# configuration

def split_coefs(coefs, qtaps):
    coefs = np.asarray(coefs, dtype=np.int64)
    if coefs.shape != (I_TAPS + qtaps,):
        raise ValueError(f"expected {I_TAPS + qtaps} coefficients")
    return coefs[:I_TAPS], coefs[I_TAPS:]


@dataclasses.dataclass
class Config:
    """Core registers that the datapath reads."""

    coefs: np.ndarray
    qtaps: int
    tone_freq: int = TONE_FREQ_DEFAULT
    tone_amp: int = 0
    pre_i: tuple = PRE_TAP_DEFAULT
    pre_q: tuple = PRE_TAP_DEFAULT
    corr_table: tuple = None

    def __post_init__(self):
        check_qtaps(self.qtaps)
        self.coefs = np.asarray(self.coefs, dtype=np.int64)
        split_coefs(self.coefs, self.qtaps)
        lim = 1 << (COEF_BITS - 1)
        if np.any(self.coefs < -lim) or np.any(self.coefs >= lim):
            raise ValueError("coefficient out of 10-bit range")
        if not 0 <= self.tone_freq <= 15 or not 0 <= self.tone_amp <= 511:
            raise ValueError("tone register out of range")
        for taps in (self.pre_i, self.pre_q):
            if len(taps) != 3 or any(not -32 <= e <= 31 for e in taps):
                raise ValueError("pre-emphasis tap out of range")

    @classmethod
    def defaults(cls, qtaps=None):
        design = default_design(qtaps)
        return cls(coefs=design.coefs, qtaps=design.qtaps, tone_freq=design.tone_freq,
                   tone_amp=design.tone_amp)


@dataclasses.dataclass
class Control:
    """CTRL fields in effect for the symbols of one cycle."""

    tx_en: bool = False
    corr_en: bool = False
    source: int = SOURCE_DATA
    gray_bypass: bool = False


# datapath

def tap_sums(amplitudes, coefs, qtaps):
    """I and Q sums of every sample of a symbol stream, outside it u = 0."""
    h_i, h_q = split_coefs(coefs, qtaps)
    upsampled = np.zeros(2 * len(amplitudes), dtype=np.int64)
    upsampled[0::2] = amplitudes
    full_i = np.convolve(upsampled, h_i)
    full_q = np.convolve(upsampled, h_q)
    count = len(upsampled)
    sum_i = full_i[I_TAPS // 2: I_TAPS // 2 + count]
    sum_q = full_q[qtaps // 2: qtaps // 2 + count]
    limit = 1 << (SUM_BITS - 1)
    if np.any(np.abs(sum_i) >= limit) or np.any(np.abs(sum_q) >= limit):
        raise OverflowError("tap sum outside 16 bits")
    return sum_i, sum_q


def symbol_corrections(levels, corr_table, corr_en):
    """Per-sample corrections (I, Q) of a level stream; the end symbols get 0."""
    levels = np.asarray(levels, dtype=np.int64)
    count = len(levels)
    corr_i = np.zeros(2 * count, dtype=np.int64)
    corr_q = np.zeros(2 * count, dtype=np.int64)
    if not corr_en:
        return corr_i, corr_q
    if corr_table is None or len(corr_table) != 64:
        raise ValueError("correction enabled without a 64-word table")
    for s in range(1, count - 1):
        prev, cur, nxt = levels[s - 1], levels[s], levels[s + 1]
        if prev < 0 or cur < 0 or nxt < 0:
            continue
        i0, i1, q0, q1 = correction_fields(corr_table[correction_address(prev, cur, nxt)])
        corr_i[2 * s:2 * s + 2] = (i0, i1)
        corr_q[2 * s:2 * s + 2] = (q0, q1)
    return corr_i, corr_q


def sample_step(tap_sum, correction, tone):
    return sat10(((tap_sum + 4) >> SAMPLE_SHIFT) + correction + tone)


def samples_x(levels, cfg, corr_en):
    """x of every sample of a level stream (blank = -1), as a flat cycle-aligned array."""
    levels = np.asarray(levels, dtype=np.int64).reshape(-1)
    if len(levels) % SYMBOLS_PER_CYCLE:
        raise ValueError("the stream must hold whole cycles")
    sum_i, sum_q = tap_sums(level_amplitude(levels), cfg.coefs, cfg.qtaps)
    corr_i, corr_q = symbol_corrections(levels, cfg.corr_table, corr_en)
    tone_i, tone_q = tone_constants(cfg.tone_freq, cfg.tone_amp)
    cycles = len(levels) // SYMBOLS_PER_CYCLE
    x_i = sample_step(sum_i, corr_i, np.tile(tone_i, cycles))
    x_q = sample_step(sum_q, corr_q, np.tile(tone_q, cycles))
    return x_i, x_q


def preemphasis(x, taps, history=(0, 0)):
    """y of a sample stream; history holds x[n - 2] and x[n - 1] of its first sample."""
    x = np.asarray(x, dtype=np.int64)
    ext = np.concatenate([np.asarray(history, dtype=np.int64), x])
    e0, e1, e2 = taps
    acc = e0 * ext[2:] + e1 * ext[1:-1] + e2 * ext[:-2]
    return clip6((acc + 128) >> PRE_SHIFT)


def pack_samples(samples):
    word = 0
    for m, value in enumerate(samples):
        word |= to_unsigned(value, DAC_BITS) << (DAC_BITS * m)
    return word


def unpack_samples(word):
    return [signed_field(word, DAC_BITS * m, DAC_BITS) for m in range(SAMPLES_PER_CYCLE)]


@dataclasses.dataclass
class DacWord:
    cycle: int
    valid: bool
    dac_i: int
    dac_q: int

    def hex(self):
        return f"{(self.dac_q << 192) | self.dac_i:096x}"


class Transmitter:
    """The block at the level of symbol cycles, from the sym_ port to the DAC word.

    step() takes the port inputs of symbol cycle t with the control in effect for
    them and returns the DAC word of cycle t - 1, which needs the symbols of cycle t.
    """

    def __init__(self, cfg, pattern=None, pattern_len=PATTERN_LEN_DEFAULT, seed=PRBS_SEED_DEFAULT):
        self.cfg = cfg
        self.ctrl = Control()
        self.pattern = list(pattern) if pattern is not None else None
        self.pattern_len = pattern_len
        self.prbs = Prbs13q(seed)
        self.pattern_index = 0
        self.cycle = 0
        self.sym_count = 0
        self.dac_count = 0
        blank = [BLANK] * SYMBOLS_PER_CYCLE
        self.levels = [blank, blank]
        self.enabled = [False, False]
        self.corrected = [False, False]
        self.x_history = ((0, 0), (0, 0))

    def source_levels(self, sym_data, sym_valid):
        ctrl = self.ctrl
        if not ctrl.tx_en:
            self.pattern_index = 0
            return [BLANK] * SYMBOLS_PER_CYCLE
        if ctrl.source != SOURCE_PATTERN:
            self.pattern_index = 0
        if ctrl.source == SOURCE_DATA:
            if not sym_valid:
                return [BLANK] * SYMBOLS_PER_CYCLE
            self.sym_count = (self.sym_count + 1) & 0xFFFFFFFF
            return decode_word(sym_data, ctrl.gray_bypass)
        if ctrl.source == SOURCE_PRBS:
            return decode_word(self.prbs.next_word(), ctrl.gray_bypass)
        if ctrl.source == SOURCE_PATTERN:
            if self.pattern is None:
                raise ValueError("pattern source without pattern memory contents")
            word = self.pattern[self.pattern_index]
            self.pattern_index = 0 if self.pattern_index >= self.pattern_len else self.pattern_index + 1
            return decode_word(word, ctrl.gray_bypass)
        raise ValueError("reserved source")

    def step(self, sym_data=0, sym_valid=False):
        levels = self.source_levels(sym_data, sym_valid)
        window = self.levels + [levels]
        x_i, x_q = samples_x(window, self.cfg, self.corrected[1])
        centre = slice(SAMPLES_PER_CYCLE, 2 * SAMPLES_PER_CYCLE)
        x_i, x_q = x_i[centre], x_q[centre]
        y_i = preemphasis(x_i, self.cfg.pre_i, self.x_history[0])
        y_q = preemphasis(x_q, self.cfg.pre_q, self.x_history[1])
        self.x_history = (tuple(x_i[-2:]), tuple(x_q[-2:]))

        valid = self.enabled[0] and self.enabled[1]
        word_cycle = self.cycle - 1
        if valid:
            self.dac_count = (self.dac_count + 1) & 0xFFFFFFFF
            word = DacWord(word_cycle, True, pack_samples(y_i), pack_samples(y_q))
        else:
            word = DacWord(word_cycle, False, 0, 0)

        self.levels = [self.levels[1], levels]
        self.enabled = [self.enabled[1], bool(self.ctrl.tx_en)]
        self.corrected = [self.corrected[1], bool(self.ctrl.corr_en)]
        self.cycle += 1
        return word


# default coefficient design

def raised_cosine(t, rolloff):
    """Raised-cosine pulse at t symbol periods, 1 at t = 0."""
    t = np.asarray(t, dtype=float)
    den = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.isclose(den, 0.0)
    regular = np.sinc(t) * np.cos(np.pi * rolloff * t) / np.where(singular, 1.0, den)
    return np.where(singular, np.pi / 4 * np.sinc(1.0 / (2.0 * rolloff)), regular)


def hilbert_kernel(n):
    """2 / (pi n) sin^2(pi n / 2), the kernel of the single sideband modulator reference."""
    n = np.asarray(n, dtype=np.int64)
    out = np.zeros(n.shape, dtype=float)
    odd = (n % 2) != 0
    out[odd] = 2.0 / (np.pi * n[odd])
    return out


def reference_window(kind, length):
    """The windows of the single sideband modulator reference's Hilbert transform."""
    h = np.arange(length, dtype=float)
    span = length - 1
    if kind == "rectangular":
        return np.ones(length)
    if kind == "bartlett":
        return np.where(h <= span // 2, 2 * h / span, 2 - 2 * h / span)
    if kind == "hanning":
        return 0.5 - 0.5 * np.cos(2 * np.pi * h / span)
    if kind == "hamming":
        return 0.54 - 0.46 * np.cos(2 * np.pi * h / span)
    if kind == "blackman":
        return 0.42 - 0.5 * np.cos(2 * np.pi * h / span) + 0.08 * np.cos(4 * np.pi * h / span)
    raise ValueError(f"unknown window {kind}")


def pulse_float(qtaps, rolloff=ROLLOFF, window=HILBERT_WINDOW):
    """Floating-point I pulse (hI[0] = 1) and its windowed Hilbert transform."""
    k_i = np.arange(-I_TAPS // 2, I_TAPS // 2)
    h_i = raised_cosine(k_i / 2.0, rolloff)
    k_q = np.arange(-qtaps // 2, qtaps // 2)
    exact = np.array([np.sum(hilbert_kernel(k - k_i) * h_i) for k in k_q])
    # window of qtaps + 1 points centred on k = 0; its last point (k = qtaps/2) has no tap
    weights = reference_window(window, qtaps + 1)[:qtaps]
    return h_i, exact * weights


def worst_sums(coefs, qtaps):
    """Largest and smallest (S + 4) >>> 3 over all symbol sequences, per rail and phase."""
    h_i, h_q = split_coefs(coefs, qtaps)
    out = {}
    for rail, taps, offset in (("I", h_i, I_TAPS // 2), ("Q", h_q, qtaps // 2)):
        for phase in (0, 1):
            k = np.arange(len(taps)) - offset
            total = 3 * int(np.abs(taps[(k - phase) % 2 == 0]).sum())
            out[(rail, phase)] = ((total + 4) >> SAMPLE_SHIFT, (-total + 4) >> SAMPLE_SHIFT)
    return out


def tone_grid(amps, freqs=range(16)):
    """Tone constants for every amplitude, frequency and position: arrays [amp, freq, m]."""
    amps = np.asarray(amps, dtype=np.int64).reshape(-1, 1, 1)
    phases = [[(f * m) % 32 for m in range(SAMPLES_PER_CYCLE)] for f in freqs]
    sine = np.array([[tone_sine(p) for p in row] for row in phases], dtype=np.int64)
    cosine = np.array([[tone_cosine(p) for p in row] for row in phases], dtype=np.int64)
    return (amps * cosine + 256) >> 9, (amps * sine + 256) >> 9


def tone_bounds(amps, freqs=range(16)):
    """Highest and lowest tone constant per rail and phase: dict of arrays over amps."""
    tone_i, tone_q = tone_grid(amps, freqs)
    out = {}
    for rail, tone in (("I", tone_i), ("Q", tone_q)):
        for phase in (0, 1):
            part = tone[:, :, phase::2]
            out[(rail, phase)] = (part.max(axis=(1, 2)), part.min(axis=(1, 2)))
    return out


def headroom_from_bounds(sums, bounds, index=0):
    corr_max = (1 << (CORR_BITS - 1)) - 1
    corr_min = -(1 << (CORR_BITS - 1))
    high = max(sums[key][0] + corr_max + int(bounds[key][0][index]) for key in sums)
    low = min(sums[key][1] + corr_min + int(bounds[key][1][index]) for key in sums)
    return high, low


def headroom(coefs, qtaps, tone_amp, tone_freq=None):
    """Worst x before saturation, with any symbols, any correction and the tone.

    tone_freq None takes the worst of all 16 frequencies.
    """
    freqs = range(16) if tone_freq is None else (tone_freq,)
    return headroom_from_bounds(worst_sums(coefs, qtaps), tone_bounds([tone_amp], freqs))


def signal_power(coefs, qtaps):
    """Mean power of xI + j xQ (tone excluded) for independent equiprobable symbols."""
    h_i, h_q = split_coefs(coefs, qtaps)
    return 5.0 / 2.0 * float((h_i ** 2).sum() + (h_q ** 2).sum()) / 2 ** (2 * SAMPLE_SHIFT)


def tone_power(freq, amp):
    tone_i, tone_q = tone_constants(freq, amp)
    return float(np.mean(tone_i ** 2 + tone_q ** 2))


@dataclasses.dataclass
class Design:
    qtaps: int
    rolloff: float
    window: str
    scale: float
    coefs: np.ndarray
    tone_freq: int
    tone_amp: int
    cspr_db: float
    x_high: int
    x_low: int


def design_coefficients(qtaps, rolloff=ROLLOFF, window=HILBERT_WINDOW, cspr_db=CSPR_TARGET_DB,
                        tone_freq=TONE_FREQ_DEFAULT):
    """Largest common scale at which the worst x stays within range for every tone frequency.

    The scale falls from the reference's starting value in steps of 1/64, and at each
    step the tone amplitude is the one nearest the planned carrier-to-signal ratio.
    """
    check_qtaps(qtaps)
    h_i, h_q = pulse_float(qtaps, rolloff, window)
    amps = np.arange(512)
    tone_i, tone_q = tone_grid(amps, (tone_freq,))
    powers = np.mean(tone_i[:, 0, :] ** 2 + tone_q[:, 0, :] ** 2, axis=1)
    bounds = tone_bounds(amps)
    steps = int(SCALE_START / SCALE_STEP)
    for step in range(steps):
        scale = SCALE_START - step * SCALE_STEP
        coefs = round_half_away(scale * np.concatenate([h_i, h_q]))
        power = signal_power(coefs, qtaps)
        amp = int(np.argmin(np.abs(powers - power * 10 ** (cspr_db / 10))))
        high, low = headroom_from_bounds(worst_sums(coefs, qtaps), bounds, amp)
        if high <= X_LIMIT_NO_CLIP and low >= -(1 << (SAMPLE_BITS - 1)):
            cspr = 10 * math.log10(powers[amp] / power)
            return Design(qtaps, rolloff, window, scale, coefs, tone_freq, amp, cspr, high, low)
    raise RuntimeError("no scale fits")


_DESIGNS = {}


def default_design(qtaps=None):
    qtaps = read_qtaps() if qtaps is None else qtaps
    if qtaps not in _DESIGNS:
        _DESIGNS[qtaps] = design_coefficients(qtaps)
    return _DESIGNS[qtaps]


# figures of merit

def sideband_suppression(coefs, qtaps, low_edge=0.0, points=8192):
    """Wanted over unwanted sideband power of hI + j hQ, over |f| > low_edge (cycles/sample)."""
    h_i, h_q = split_coefs(coefs, qtaps)
    k_i = np.arange(-I_TAPS // 2, I_TAPS // 2)
    k_q = np.arange(-qtaps // 2, qtaps // 2)
    freq = (np.arange(points) - points // 2) / points
    response = (np.exp(-2j * np.pi * np.outer(freq, k_i)) @ h_i
                + 1j * (np.exp(-2j * np.pi * np.outer(freq, k_q)) @ h_q))
    power = np.abs(response) ** 2
    return 10 * math.log10(power[freq > low_edge].sum() / power[freq < -low_edge].sum())


def raised_cosine_response(freq, rolloff):
    """Spectrum of the raised-cosine pulse sampled at 2 per symbol, freq in cycles/sample."""
    phi = np.abs(2 * np.asarray(freq, dtype=float))
    edge = (1 - rolloff) / 2
    roll = 0.5 * (1 + np.cos(np.pi / rolloff * (phi - edge)))
    return 2 * np.where(phi <= edge, 1.0, np.where(phi <= (1 + rolloff) / 2, roll, 0.0))


def band_power(signal, low_edge):
    spectrum = np.fft.fft(signal)
    freq = np.fft.fftfreq(len(signal))
    keep = np.abs(freq) >= low_edge
    return float((np.abs(spectrum[keep]) ** 2).sum()) / len(signal) ** 2


def error_figures(design, cycles=1024, seed=1):
    """Errors of the default datapath on random PAM4 with correction off, in DAC codes.

    The symbols repeat with a period of `cycles` and only the middle of three
    periods is compared, so the exact Hilbert transform can be taken by FFT.
    """
    qtaps = design.qtaps
    count = cycles * SAMPLES_PER_CYCLE
    middle = slice(count, 2 * count)
    rng = np.random.default_rng(seed)
    levels = np.tile(rng.integers(0, 4, size=cycles * SYMBOLS_PER_CYCLE), 3)
    upsampled = np.zeros(3 * count, dtype=np.int64)
    upsampled[0::2] = level_amplitude(levels)

    def filtered(taps, offset):
        return np.convolve(upsampled, taps)[offset:offset + 3 * count][middle]

    # model, with y[n + 1] aligned to x[n]
    cfg = Config(coefs=design.coefs, qtaps=qtaps, tone_freq=design.tone_freq, tone_amp=design.tone_amp)
    x_i, x_q = samples_x(levels, cfg, False)
    y_i = preemphasis(x_i, cfg.pre_i)
    y_q = preemphasis(x_q, cfg.pre_q)
    x_model = (x_i + 1j * x_q)[middle]
    dac = np.roll((y_i + 1j * y_q)[middle], -1)

    # each stage of the fixed-point path
    gain = design.scale / 2 ** SAMPLE_SHIFT
    h_i, h_q = pulse_float(qtaps, design.rolloff, design.window)
    design_signal = (filtered(h_i, I_TAPS // 2) + 1j * filtered(h_q, qtaps // 2)) * gain
    coef_i, coef_q = split_coefs(design.coefs, qtaps)
    sum_i = filtered(coef_i, I_TAPS // 2)
    sum_q = filtered(coef_q, qtaps // 2)
    unshifted = (sum_i + 1j * sum_q) / 2 ** SAMPLE_SHIFT
    shifted = ((sum_i + 4) >> SAMPLE_SHIFT) + 1j * ((sum_q + 4) >> SAMPLE_SHIFT)
    table_i, table_q = tone_constants(design.tone_freq, design.tone_amp)
    table_tone = np.tile(table_i + 1j * table_q, cycles)
    phase = 2 * np.pi * design.tone_freq * (np.arange(count) % SAMPLES_PER_CYCLE) / 32
    tone = design.tone_amp * TONE_TABLE[8] / 512 * np.exp(1j * phase)

    # exact I + jQ: the raised cosine and its Hilbert transform
    freq = np.fft.fftfreq(count)
    shaped = np.fft.fft(upsampled[middle]) * raised_cosine_response(freq, design.rolloff)
    exact_signal = (np.real(np.fft.ifft(shaped)) + 1j * np.real(np.fft.ifft(-1j * np.sign(freq) * shaped))) * gain

    to_codes = PRE_TAP_DEFAULT[1] / 2 ** PRE_SHIFT
    signal = design_signal * to_codes
    errors = {
        "coefficient rounding": (unshifted - design_signal) * to_codes,
        "sample shift": (shifted - unshifted) * to_codes,
        "tone table": (table_tone - tone) * to_codes,
        "before the DAC": (x_model - design_signal - tone) * to_codes,
        "at the DAC": dac - (design_signal + tone) * to_codes,
        "design against exact": (design_signal - exact_signal) * to_codes,
        "DAC against exact": dac - (exact_signal + tone) * to_codes,
    }

    def rms(values):
        return float(np.sqrt(np.mean(np.abs(values) ** 2) / 2))

    def snr(err, low_edge):
        noise = band_power(err, low_edge)
        return 10 * math.log10(band_power(signal, low_edge) / noise) if noise > 1e-20 else math.inf

    def sideband(low_edge):
        spectrum = np.abs(np.fft.fft(dac - np.mean(dac))) ** 2
        return 10 * math.log10(spectrum[freq > low_edge].sum() / spectrum[freq < -low_edge].sum())

    edge = 1 / SAMPLES_PER_CYCLE
    return {
        "signal_rms": rms(signal),
        "errors": {name: (rms(err), snr(err, 0.0), snr(err, edge)) for name, err in errors.items()},
        "dac_sideband": (sideband(0.0), sideband(edge)),
        "x_range": [(int(v[middle].min()), int(v[middle].max())) for v in (x_i, x_q)],
        "dac_range": [(int(v[middle].min()), int(v[middle].max())) for v in (y_i, y_q)],
    }


def report(qtaps=None, out=sys.stdout):
    design = default_design(qtaps)
    qtaps = design.qtaps
    h_i, h_q = split_coefs(design.coefs, qtaps)
    high, low = design.x_high, design.x_low
    default_high, default_low = headroom(design.coefs, qtaps, design.tone_amp, design.tone_freq)
    sums = worst_sums(design.coefs, qtaps)
    fig = error_figures(design)
    dac_high = int(clip6((PRE_TAP_DEFAULT[1] * high + 128) >> PRE_SHIFT))
    dac_low = int(clip6((PRE_TAP_DEFAULT[1] * low + 128) >> PRE_SHIFT))
    saturates = high > (1 << (SAMPLE_BITS - 1)) - 1 or low < -(1 << (SAMPLE_BITS - 1))
    clips = high > X_LIMIT_NO_CLIP

    coef_supp = (sideband_suppression(design.coefs, qtaps), sideband_suppression(design.coefs, qtaps, 1 / 32))
    lines = [
        f"QTAPS {qtaps}, raised cosine rolloff {design.rolloff}, {design.window} window",
        f"common scale {design.scale:.4f} (reference start {SCALE_START})",
        "hI[-8..7]  " + " ".join(str(int(c)) for c in h_i),
        f"hQ[{-qtaps // 2}..{qtaps // 2 - 1}]  " + " ".join(str(int(c)) for c in h_q),
        f"tone f {design.tone_freq} A {design.tone_amp}, carrier-to-signal {design.cspr_db:.2f} dB",
        "worst (S + 4) >>> 3: " + ", ".join(
            f"{rail}{phase} {top}/{bottom}" for (rail, phase), (top, bottom) in sums.items()),
        f"worst x with correction +63/-64 and tone A at any f: {low} .. {high}",
        f"worst x at the default tone: {default_low} .. {default_high}",
        f"x saturation {'REACHED' if saturates else 'never reached'}, "
        f"DAC clip {'REACHED' if clips else 'never reached'} (x limit {X_LIMIT_NO_CLIP})",
        f"worst DAC codes {dac_low} .. {dac_high}",
        f"random PAM4: x I {fig['x_range'][0]}, x Q {fig['x_range'][1]}, "
        f"DAC I {fig['dac_range'][0]}, DAC Q {fig['dac_range'][1]}",
        f"signal rms per rail {fig['signal_rms']:.3f} codes",
        "error, rms codes per rail, SNR dB, SNR above Fs/32 dB:",
    ]
    for name, (err_rms, snr_all, snr_above) in fig["errors"].items():
        lines.append(f"  {name:<22} {err_rms:8.4f} {snr_all:6.1f} {snr_above:6.1f}")
    lines += [
        f"sideband suppression, coefficients {coef_supp[0]:.1f} dB, above Fs/32 {coef_supp[1]:.1f} dB",
        f"sideband suppression, DAC output {fig['dac_sideband'][0]:.1f} dB, "
        f"above Fs/32 {fig['dac_sideband'][1]:.1f} dB",
    ]
    for line in lines:
        print(line, file=out)
    return not (saturates or clips)


def compare(qtaps=None, out=sys.stdout):
    """The default design against the reference's other windows, other roll-offs and ratios."""
    qtaps = read_qtaps() if qtaps is None else qtaps
    variants = [("window", w, {"window": w}) for w in
                ("rectangular", "bartlett", "hanning", "hamming", "blackman")]
    variants += [("rolloff", r, {"rolloff": r}) for r in (0.1, 0.2, 0.3, 0.5)]
    variants += [("cspr dB", c, {"cspr_db": c}) for c in (6.0, 8.0, 10.0, 12.0)]
    print(f"QTAPS {qtaps}; suppression and SNR in dB, 'above' means |f| > Fs/32", file=out)
    print(f"{'variant':<22} {'scale':>8} {'A':>4} {'supp':>5} {'above':>6} "
          f"{'dac snr':>8} {'exact above':>12} {'signal rms':>11}", file=out)
    for kind, value, change in variants:
        design = design_coefficients(qtaps, **change)
        fig = error_figures(design)
        print(f"{kind + ' ' + str(value):<22} {design.scale:8.2f} {design.tone_amp:4d} "
              f"{sideband_suppression(design.coefs, qtaps):5.1f} "
              f"{sideband_suppression(design.coefs, qtaps, 1 / 32):6.1f} "
              f"{fig['errors']['at the DAC'][1]:8.1f} {fig['errors']['DAC against exact'][2]:12.1f} "
              f"{fig['signal_rms']:11.2f}", file=out)


# files

def read_hex_lines(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def run_file(sym_path, dac_path, cfg, ctrl):
    """Transmit a workload_sym.hex file and write the valid DAC words."""
    tx = Transmitter(cfg)
    tx.ctrl = ctrl
    words = []
    for entry in read_hex_lines(sym_path):
        word = tx.step(entry & 0xFFFFFFFF, bool((entry >> 32) & 1))
        if word.valid:
            words.append(word.hex())
    Path(dac_path).write_text("".join(w + "\n" for w in words))
    return len(words)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    rep = sub.add_parser("report", help="default coefficients, headroom and error figures")
    rep.add_argument("--qtaps", type=int, help="Q filter length (default: rtl/ssbtx_pkg.sv)")
    rep.add_argument("--all", action="store_true", help="every accepted QTAPS")
    cmp_parser = sub.add_parser("compare", help="other windows, roll-offs and carrier ratios")
    cmp_parser.add_argument("--qtaps", type=int)
    run = sub.add_parser("run", help="transmit a symbol file with the default configuration")
    run.add_argument("sym", help="input, one {sym_valid, sym_data} per line in hex")
    run.add_argument("dac", help="output, one {dac_q, dac_i} per valid word in hex")
    run.add_argument("--gray-bypass", action="store_true")
    run.add_argument("--tone-amp", type=int)
    run.add_argument("--tone-freq", type=int)
    args = parser.parse_args(argv)

    if args.command == "report":
        sizes = QTAPS_ACCEPTED if args.all else (args.qtaps,)
        ok = True
        for qtaps in sizes:
            ok = report(qtaps) and ok
            if args.all:
                print()
        return 0 if ok else 1

    if args.command == "compare":
        compare(args.qtaps)
        return 0

    cfg = Config.defaults()
    if args.tone_amp is not None:
        cfg = dataclasses.replace(cfg, tone_amp=args.tone_amp)
    if args.tone_freq is not None:
        cfg = dataclasses.replace(cfg, tone_freq=args.tone_freq)
    ctrl = Control(tx_en=True, gray_bypass=args.gray_bypass)
    count = run_file(args.sym, args.dac, cfg, ctrl)
    print(f"{count} valid DAC words written to {args.dac}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
