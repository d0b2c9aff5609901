"""Self-tests of the reference model."""

import math
import random
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

import ssbtx_model as model

REPO = Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases"


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def amplitude(level):
    return 0 if level < 0 else 2 * level - 3


# tone

def test_tone_table_matches_plan():
    assert model.TONE_TABLE == (0, 100, 196, 284, 361, 425, 472, 501, 511)


@pytest.mark.parametrize("amp", [0, 1, 100, 256, 265, 300, 511])
def test_tone_every_frequency_and_position(amp):
    for freq in range(16):
        tone_i, tone_q = model.tone_constants(freq, amp)
        for m in range(32):
            angle = 2 * math.pi * freq * m / 32
            assert tone_i[m] == (amp * round_away(511 * math.cos(angle)) + 256) >> 9, (freq, m)
            assert tone_q[m] == (amp * round_away(511 * math.sin(angle)) + 256) >> 9, (freq, m)


# PRBS13Q

def reference_bits(seed, count):
    """Bits of x^13 + x^12 + x^2 + x + 1, with the seed as the 13 bits before them."""
    history = [(seed >> (12 - i)) & 1 for i in range(13)]
    for _ in range(count):
        history.append(history[-1] ^ history[-2] ^ history[-12] ^ history[-13])
    return history[13:]


def test_prbs_period_is_8191():
    prbs = model.Prbs13q(0x1FFF)
    seen = {prbs.state}
    for _ in range(8190):
        prbs.next_bit()
        seen.add(prbs.state)
    assert len(seen) == 8191
    prbs.next_bit()
    assert prbs.state == 0x1FFF


@pytest.mark.parametrize("seed", [0x1FFF, 0x0001, 0x1234, 0x1000])
def test_prbs_recurrence(seed):
    prbs = model.Prbs13q(seed)
    bits = [prbs.next_bit() for _ in range(300)]
    assert bits == reference_bits(seed, 300)


def test_prbs_symbols_and_cycle_period():
    prbs = model.Prbs13q(0x0ACE)
    bits = reference_bits(0x0ACE, 32 * 8192)
    words = [prbs.next_word() for _ in range(8192)]
    for t in (0, 1, 4095):
        for k in range(16):
            code = (bits[32 * t + 2 * k] << 1) | bits[32 * t + 2 * k + 1]
            assert (words[t] >> (2 * k)) & 3 == code
    # 8191 is prime, so these two give a period of exactly 8191 cycles
    assert words[8191] == words[0]
    assert words[1] != words[0]


def test_prbs_zero_seed_refused():
    with pytest.raises(ValueError):
        model.Prbs13q(0)


# Gray decoding

def test_gray_mapping():
    levels = {0b00: -3, 0b01: -1, 0b11: +1, 0b10: +3}
    for code, level in levels.items():
        assert amplitude(model.gray_level(code)) == level
    bypass = {0b00: -3, 0b01: -1, 0b10: +1, 0b11: +3}
    for code, level in bypass.items():
        assert amplitude(model.gray_level(code, bypass=True)) == level


def test_word_symbol_order():
    word = 0
    codes = [k % 4 for k in range(16)]
    for k, code in enumerate(codes):
        word |= code << (2 * k)
    assert model.decode_word(word, bypass=True) == codes
    assert model.decode_word(0b10 << 30) == [0] * 15 + [3]


# arithmetic

def test_saturation_and_clip():
    assert list(model.sat10(np.array([511, 512, 9000, -512, -513, -9000]))) == [511, 511, 511, -512, -512, -512]
    assert list(model.clip6(np.array([31, 32, -32, -33]))) == [31, 31, -32, -32]


def test_sample_step_rounding_and_saturation():
    sums = np.array([3, 4, 11, 12, -4, -5, -12, -13, 4000, -4100])
    expected = [0, 1, 1, 2, 0, -1, -1, -2, 500, -512]
    assert list(model.sample_step(sums, 0, 0)) == expected
    assert model.sample_step(np.array([3500]), 63, 100)[0] == 511
    assert model.sample_step(np.array([-3500]), -64, -100)[0] == -512
    assert model.sample_step(np.array([-3500]), 63, 0)[0] == -374


def test_preemphasis_rounding_clip_and_history():
    x = np.array([7, 8, -8, -9, 511, -512, 100])
    y = model.preemphasis(x, (0, 16, 0), history=(0, 0))
    assert list(y) == [0, 0, 1, 0, -1, 31, -32]
    y = model.preemphasis(np.array([10, 20]), (3, -5, 7), history=(30, 40))
    assert y[0] == (3 * 10 - 5 * 40 + 7 * 30 + 128) >> 8
    assert y[1] == (3 * 20 - 5 * 10 + 7 * 40 + 128) >> 8
    assert model.preemphasis(np.array([511, 511]), (31, 31, 31), (511, 511))[1] == 31


# tap array and correction

def direct_x(levels, coefs, qtaps, tone, corr_table=None):
    """The plan's sums and sample step, term by term."""
    h_i = {k: int(coefs[k + 8]) for k in range(-8, 8)}
    h_q = {k: int(coefs[16 + k + qtaps // 2]) for k in range(-qtaps // 2, qtaps // 2)}
    count = 2 * len(levels)

    def u(n):
        if n < 0 or n >= count or n % 2:
            return 0
        return amplitude(levels[n // 2])

    out_i, out_q = [], []
    for n in range(count):
        s, phase = divmod(n, 2)
        sum_i = sum(h_i[k] * u(n - k) for k in h_i)
        sum_q = sum(h_q[k] * u(n - k) for k in h_q)
        corr = (0, 0, 0, 0)
        if corr_table is not None and 0 < s < len(levels) - 1 and min(levels[s - 1:s + 2]) >= 0:
            word = corr_table[16 * levels[s - 1] + 4 * levels[s] + levels[s + 1]]
            corr = [(word >> lsb) & 0x7F for lsb in (0, 7, 14, 21)]
            corr = [v - 128 if v >= 64 else v for v in corr]
        m = n % 32
        x_i = ((sum_i + 4) >> 3) + corr[phase] + tone[0][m]
        x_q = ((sum_q + 4) >> 3) + corr[2 + phase] + tone[1][m]
        out_i.append(max(-512, min(511, x_i)))
        out_q.append(max(-512, min(511, x_q)))
    return out_i, out_q


@pytest.mark.parametrize("qtaps", model.QTAPS_ACCEPTED)
def test_tap_array_against_direct_sums(qtaps):
    rng = random.Random(qtaps)
    coefs = [rng.randint(-512, 511) for _ in range(16 + qtaps)]
    levels = [rng.choice([-1, 0, 1, 2, 3]) for _ in range(48)]
    cfg = model.Config(coefs=coefs, qtaps=qtaps, tone_freq=3, tone_amp=400)
    tone = model.tone_constants(3, 400)
    x_i, x_q = model.samples_x(levels, cfg, corr_en=False)
    ref_i, ref_q = direct_x(levels, coefs, qtaps, tone)
    assert list(x_i) == ref_i
    assert list(x_q) == ref_q


def test_full_scale_coefficients_saturate_without_wrap():
    coefs = [-512] * 48
    cfg = model.Config(coefs=coefs, qtaps=32)
    x_i, x_q = model.samples_x([0] * 48, cfg, corr_en=False)
    assert x_i[40] == 511 and x_q[40] == 511
    x_i, x_q = model.samples_x([3] * 48, cfg, corr_en=False)
    assert x_i[40] == -512 and x_q[41] == -512


def test_correction_lookup():
    rng = random.Random(5)
    table = [rng.getrandbits(28) for _ in range(64)]
    levels = [rng.choice([-1, 0, 1, 2, 3, 3, 2]) for _ in range(64)]
    coefs = [0] * 48
    cfg = model.Config(coefs=coefs, qtaps=32, corr_table=table)
    zero_tone = (np.zeros(32, dtype=int), np.zeros(32, dtype=int))
    x_i, x_q = model.samples_x(levels, cfg, corr_en=True)
    ref_i, ref_q = direct_x(levels, coefs, 32, zero_tone, corr_table=table)
    assert list(x_i) == ref_i and list(x_q) == ref_q
    assert any(v != 0 for v in ref_i) and any(v == 0 for v in ref_i[2:-2])
    x_i, x_q = model.samples_x(levels, cfg, corr_en=False)
    assert not np.any(x_i) and not np.any(x_q)


def test_correction_word_fields():
    word = model.correction_word(-64, 63, -1, 5)
    assert word == (0x40 | (0x3F << 7) | (0x7F << 14) | (5 << 21))
    assert model.correction_fields(word) == (-64, 63, -1, 5)
    assert model.correction_address(3, 0, 2) == 50


# DAC word and transmitter

def test_dac_word_layout():
    samples = [(m % 64) - 32 for m in range(32)]
    word = model.pack_samples(samples)
    for m, value in enumerate(samples):
        assert (word >> (6 * m)) & 0x3F == value & 0x3F
    assert model.unpack_samples(word) == samples
    assert model.pack_samples([-1] + [0] * 31) == 0x3F
    out = model.DacWord(0, True, dac_i=1, dac_q=2).hex()
    assert len(out) == 96 and int(out, 16) == (2 << 192) | 1


def small_config(**fields):
    return model.Config(coefs=[0] * 8 + [64] + [0] * 39, qtaps=32, **fields)


def test_dac_valid_follows_enable():
    tx = model.Transmitter(small_config(tone_amp=100))
    valid = []
    enables = [0, 0, 1, 1, 1, 1, 0, 1, 1, 1]
    for en in enables:
        tx.ctrl = model.Control(tx_en=bool(en))
        word = tx.step(0x5555_5555, True)
        valid.append(word.valid)
        if not word.valid:
            assert word.dac_i == 0 and word.dac_q == 0
    # the word of cycle t comes out at step t + 1
    assert valid == [False, False, False, False, True, True, True, False, False, True]
    assert tx.dac_count == 4


def test_blank_symbols_and_sym_count():
    tx = model.Transmitter(small_config())
    tx.ctrl = model.Control(tx_en=True)
    assert tx.source_levels(0xFFFF_FFFF, False) == [model.BLANK] * 16
    assert tx.source_levels(0xAAAA_AAAA, True) == [3] * 16
    tx.ctrl = model.Control(tx_en=False)
    assert tx.source_levels(0xFFFF_FFFF, True) == [model.BLANK] * 16
    assert tx.sym_count == 1


def test_prbs_source_advances_only_while_enabled():
    tx = model.Transmitter(small_config(), seed=0x1FFF)
    reference = model.Prbs13q(0x1FFF)
    tx.ctrl = model.Control(tx_en=False, source=model.SOURCE_PRBS)
    assert tx.source_levels(0, False) == [model.BLANK] * 16
    tx.ctrl = model.Control(tx_en=True, source=model.SOURCE_PRBS)
    for _ in range(3):
        assert tx.source_levels(0, False) == model.decode_word(reference.next_word())


def test_pattern_replay_restarts_and_wraps():
    pattern = [0x1111_1111 * (w % 4) for w in range(8)]
    tx = model.Transmitter(small_config(), pattern=pattern, pattern_len=2)
    tx.ctrl = model.Control(tx_en=True, source=model.SOURCE_PATTERN, gray_bypass=True)
    seen = [tx.source_levels(0, False)[0] for _ in range(5)]
    assert seen == [0, 1, 2, 0, 1]
    tx.ctrl = model.Control(tx_en=True, source=model.SOURCE_DATA)
    tx.source_levels(0, True)
    tx.ctrl = model.Control(tx_en=True, source=model.SOURCE_PATTERN, gray_bypass=True)
    assert tx.source_levels(0, False)[0] == 0


def direct_words(levels, cfg, corr_table=None):
    """DAC samples of every cycle after the first, from the plan's formulas."""
    tone = model.tone_constants(cfg.tone_freq, cfg.tone_amp)
    x_i, x_q = direct_x(levels, cfg.coefs, cfg.qtaps, tone, corr_table)
    words = []
    for t in range(1, len(levels) // 16 - 1):
        samples = []
        for x, taps in ((x_i, cfg.pre_i), (x_q, cfg.pre_q)):
            e0, e1, e2 = taps
            row = [(e0 * x[n] + e1 * x[n - 1] + e2 * x[n - 2] + 128) >> 8 for n in range(32 * t, 32 * t + 32)]
            samples.append([max(-32, min(31, y)) for y in row])
        words.append(samples)
    return words


def test_transmitter_stream_against_direct_formulas():
    rng = random.Random(11)
    table = [rng.getrandbits(28) for _ in range(64)]
    coefs = [rng.randint(-300, 300) for _ in range(48)]
    cfg = model.Config(coefs=coefs, qtaps=32, tone_freq=5, tone_amp=200, pre_i=(-7, 20, 5),
                       pre_q=(3, 25, -9), corr_table=table)
    inputs = [(rng.getrandbits(32), rng.random() > 0.2) for _ in range(24)]
    tx = model.Transmitter(cfg)
    tx.ctrl = model.Control(tx_en=True, corr_en=True)
    words = [tx.step(data, valid) for data, valid in inputs]
    levels = [-1] * 16
    for data, valid in inputs:
        levels += model.decode_word(data) if valid else [-1] * 16
    expected = direct_words(levels, cfg, table)
    for t in range(1, len(inputs) - 1):
        word = words[t + 1]
        assert word.cycle == t and word.valid
        assert model.unpack_samples(word.dac_i) == expected[t][0], t
        assert model.unpack_samples(word.dac_q) == expected[t][1], t


def test_correction_enable_follows_the_symbols():
    # x gets +40 at phase 0 and +24 at phase 1, which y shows as 3 and 2
    table = [model.correction_word(40, 24, 0, 0)] * 64
    tx = model.Transmitter(model.Config(coefs=[0] * 48, qtaps=32, corr_table=table))
    words = []
    for corr_en in (False, False, False, True, True, False, False):
        tx.ctrl = model.Control(tx_en=True, corr_en=corr_en)
        words.append(tx.step(0x5555_5555, True))
    dac = {w.cycle: model.unpack_samples(w.dac_i) for w in words if w.valid}
    assert dac[2] == [0] * 32
    assert dac[3] == [0] + [3, 2] * 15 + [3]
    assert dac[4] == [2] + [3, 2] * 15 + [3]
    assert dac[5] == [2] + [0] * 31


def test_workload_against_direct_formulas():
    """The first 60 cycles of the committed workload, rebuilt sample by sample."""
    sym = [int(line, 16) for line in (CASES / "workload_sym.hex").read_text().split()]
    dac = [int(line, 16) for line in (CASES / "workload_dac.hex").read_text().split()]
    design = model.default_design()
    tone = model.tone_constants(design.tone_freq, design.tone_amp)
    cycles = 60
    levels = [-1] * 16
    for entry in sym[:cycles]:
        valid = (entry >> 32) & 1
        levels += model.decode_word(entry & 0xFFFFFFFF) if valid else [-1] * 16
    x_i, x_q = direct_x(levels, design.coefs, design.qtaps, tone)
    for t in range(1, cycles - 1):
        word = dac[t - 1]
        for m in range(32):
            n = 32 * (t + 1) + m
            expect_i = max(-32, min(31, (16 * x_i[n - 1] + 128) >> 8))
            expect_q = max(-32, min(31, (16 * x_q[n - 1] + 128) >> 8))
            got_i = model.signed_field(word, 6 * m, 6)
            got_q = model.signed_field(word, 192 + 6 * m, 6)
            assert (got_i, got_q) == (expect_i, expect_q), (t, m)


def test_operating_workload_against_direct_formulas():
    """The first 60 cycles of the operating workload, rebuilt sample by sample
    from its own table and taps files."""
    sym = [int(line, 16) for line in (CASES / "operating_sym.hex").read_text().split()]
    dac = [int(line, 16) for line in (CASES / "operating_dac.hex").read_text().split()]
    table = [int(line, 16) for line in (CASES / "operating_corr.hex").read_text().split()]
    taps = [model.signed_field(int(line, 16), 0, 6) for line in (CASES / "operating_pre.hex").read_text().split()]
    assert len(table) == 64 and len(taps) == 6
    assert len(sym) == 2000 and all((entry >> 32) & 1 for entry in sym)
    fields = [f for word in table for f in model.correction_fields(word)]
    assert min(fields) == -64 and max(fields) == 63
    assert tuple(taps[:3]) != model.PRE_TAP_DEFAULT and tuple(taps[3:]) != model.PRE_TAP_DEFAULT
    design = model.default_design()
    cfg = model.Config(coefs=design.coefs, qtaps=design.qtaps, tone_freq=design.tone_freq,
                       tone_amp=design.tone_amp, pre_i=tuple(taps[:3]), pre_q=tuple(taps[3:]),
                       corr_table=table)
    cycles = 60
    levels = [-1] * 16
    for entry in sym[:cycles]:
        levels += model.decode_word(entry & 0xFFFFFFFF)
    expected = direct_words(levels, cfg, table)
    for t in range(1, cycles - 1):
        word = dac[t - 1]
        got_i = [model.signed_field(word, 6 * m, 6) for m in range(32)]
        got_q = [model.signed_field(word, 192 + 6 * m, 6) for m in range(32)]
        assert (got_i, got_q) == tuple(expected[t]), t


# default design

def test_hilbert_kernel_matches_reference_table():
    # tap values of the reference's discrete Hilbert transform table
    figures = {1: 0.6366, 3: 0.2122, 5: 0.1273, 7: 0.0909}
    for n, value in figures.items():
        assert round(float(model.hilbert_kernel([n])[0]), 4) == value
        assert round(float(model.hilbert_kernel([-n])[0]), 4) == -value
    assert not np.any(model.hilbert_kernel([0, 2, -4, 12]))


def test_reference_windows():
    window = model.reference_window("hamming", 33)
    assert window[0] == pytest.approx(0.08) and window[16] == pytest.approx(1.0)
    assert model.reference_window("hanning", 33)[0] == pytest.approx(0.0)
    assert model.reference_window("bartlett", 33)[8] == pytest.approx(0.5)


@pytest.mark.parametrize("qtaps", model.QTAPS_ACCEPTED)
def test_default_design_never_saturates(qtaps):
    design = model.default_design(qtaps)
    high, low = model.headroom(design.coefs, qtaps, design.tone_amp)
    assert high <= model.X_LIMIT_NO_CLIP and low >= -512
    assert 9.5 <= design.cspr_db <= 10.5
    h_i, h_q = model.split_coefs(design.coefs, qtaps)
    k = np.arange(-8, 8)
    assert np.all(h_i[(k % 2 == 0) & (k != 0)] == 0)
    assert h_i[8] == max(abs(h_i))
    assert list(h_i[1:]) == list(h_i[1:][::-1])
    assert h_q[qtaps // 2] == 0
    assert list(h_q[1:]) == [-v for v in h_q[1:][::-1]]


def test_headroom_detects_overflow():
    design = model.default_design(32)
    high, _ = model.headroom(design.coefs, 32, design.tone_amp + 1)
    assert high > model.X_LIMIT_NO_CLIP
    tripled = np.clip(3 * design.coefs, -512, 511)
    high, low = model.headroom(tripled, 32, 0)
    assert high > 511 and low < -512


def test_random_traffic_stays_inside_headroom():
    design = model.default_design()
    cfg = model.Config.defaults()
    rng = np.random.default_rng(3)
    levels = rng.integers(0, 4, size=16 * 200)
    x_i, x_q = model.samples_x(levels, cfg, corr_en=False)
    assert max(x_i.max(), x_q.max()) <= design.x_high
    assert min(x_i.min(), x_q.min()) >= design.x_low


# generated files

@pytest.mark.parametrize("script", ["model/gen_defaults.py", "tests/cases/gen_vectors.py"])
def test_generated_files_are_current(script):
    result = subprocess.run([sys.executable, str(REPO / script), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_generated_files_check_fails_on_a_stale_file(tmp_path, monkeypatch):
    sys.path.insert(0, str(CASES))
    import gen_vectors
    for name, text in gen_vectors.files().items():
        (tmp_path / name).write_text(text)
    monkeypatch.setattr(gen_vectors, "HERE", tmp_path)
    assert gen_vectors.main(["--check"]) == 0
    words = (tmp_path / "operating_corr.hex").read_text().split()
    words[5] = f"{int(words[5], 16) ^ 1:07x}"
    (tmp_path / "operating_corr.hex").write_text("\n".join(words) + "\n")
    assert gen_vectors.main(["--check"]) == 1


def test_defaults_hex_matches_package():
    values = [int(line, 16) for line in (CASES / "defaults.hex").read_text().split()]
    design = model.default_design()
    assert len(values) == 16 + design.qtaps
    assert [v - 1024 if v >= 512 else v for v in values] == [int(c) for c in design.coefs]
