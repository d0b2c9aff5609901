diff --git a/model/ssbtx_model.py b/model/ssbtx_model.py
index bb0471c..eaa84db 100644
--- a/model/ssbtx_model.py
+++ b/model/ssbtx_model.py
@@ -61,6 +61,9 @@ SCALE_STEP = 1.0 / 64
 # largest x that the default pre-emphasis maps to a DAC code without clipping
 X_LIMIT_NO_CLIP = 503
 
+# MSB of every sample of a rail, inverted for offset binary
+OFFSET_BINARY_MASK = sum(1 << (DAC_BITS * m + DAC_BITS - 1) for m in range(SAMPLES_PER_CYCLE))
+
 
 # fixed-point helpers
 
@@ -318,6 +321,11 @@ def unpack_samples(word):
     return [signed_field(word, DAC_BITS * m, DAC_BITS) for m in range(SAMPLES_PER_CYCLE)]
 
 
+def dac_format(rail_word, offset_binary):
+    """A rail as the DAC port carries it, from its two's complement word."""
+    return rail_word ^ OFFSET_BINARY_MASK if offset_binary else rail_word
+
+
 @dataclasses.dataclass
 class DacWord:
     cycle: int
@@ -334,11 +342,13 @@ class Transmitter:
 
     step() takes the port inputs of symbol cycle t with the control in effect for
     them and returns the DAC word of cycle t - 1, which needs the symbols of cycle t.
+    offset_binary is DAC_FORMAT.OFFSET for the word that the next step() returns.
     """
 
     def __init__(self, cfg, pattern=None, pattern_len=PATTERN_LEN_DEFAULT, seed=PRBS_SEED_DEFAULT):
         self.cfg = cfg
         self.ctrl = Control()
+        self.offset_binary = False
         self.pattern = list(pattern) if pattern is not None else None
         self.pattern_len = pattern_len
         self.prbs = Prbs13q(seed)
@@ -386,11 +396,12 @@ class Transmitter:
 
         valid = self.enabled[0] and self.enabled[1]
         word_cycle = self.cycle - 1
+        dac_i, dac_q = 0, 0
         if valid:
             self.dac_count = (self.dac_count + 1) & 0xFFFFFFFF
-            word = DacWord(word_cycle, True, pack_samples(y_i), pack_samples(y_q))
-        else:
-            word = DacWord(word_cycle, False, 0, 0)
+            dac_i, dac_q = pack_samples(y_i), pack_samples(y_q)
+        word = DacWord(word_cycle, valid, dac_format(dac_i, self.offset_binary),
+                       dac_format(dac_q, self.offset_binary))
 
         self.levels = [self.levels[1], levels]
         self.enabled = [self.enabled[1], bool(self.ctrl.tx_en)]
@@ -611,6 +622,10 @@ def error_figures(design, cycles=1024, seed=1):
     x_model = (x_i + 1j * x_q)[middle]
     dac = np.roll((y_i + 1j * y_q)[middle], -1)
 
+    # lower sideband, every PRE_Q tap negated
+    y_q_lower = preemphasis(x_q, tuple(-tap for tap in cfg.pre_q))
+    dac_lower = np.roll((y_i + 1j * y_q_lower)[middle], -1)
+
     # each stage of the fixed-point path
     gain = design.scale / 2 ** SAMPLE_SHIFT
     h_i, h_q = pulse_float(qtaps, design.rolloff, design.window)
@@ -649,15 +664,16 @@ def error_figures(design, cycles=1024, seed=1):
         noise = band_power(err, low_edge)
         return 10 * math.log10(band_power(signal, low_edge) / noise) if noise > 1e-20 else math.inf
 
-    def sideband(low_edge):
-        spectrum = np.abs(np.fft.fft(dac - np.mean(dac))) ** 2
+    def sideband(values, low_edge):
+        spectrum = np.abs(np.fft.fft(values - np.mean(values))) ** 2
         return 10 * math.log10(spectrum[freq > low_edge].sum() / spectrum[freq < -low_edge].sum())
 
     edge = 1 / SAMPLES_PER_CYCLE
     return {
         "signal_rms": rms(signal),
         "errors": {name: (rms(err), snr(err, 0.0), snr(err, edge)) for name, err in errors.items()},
-        "dac_sideband": (sideband(0.0), sideband(edge)),
+        "dac_sideband": (sideband(dac, 0.0), sideband(dac, edge)),
+        "dac_lower_sideband": (-sideband(dac_lower, 0.0), -sideband(dac_lower, edge)),
         "x_range": [(int(v[middle].min()), int(v[middle].max())) for v in (x_i, x_q)],
         "dac_range": [(int(v[middle].min()), int(v[middle].max())) for v in (y_i, y_q)],
     }
@@ -701,6 +717,8 @@ def report(qtaps=None, out=sys.stdout):
         f"sideband suppression, coefficients {coef_supp[0]:.1f} dB, above Fs/32 {coef_supp[1]:.1f} dB",
         f"sideband suppression, DAC output {fig['dac_sideband'][0]:.1f} dB, "
         f"above Fs/32 {fig['dac_sideband'][1]:.1f} dB",
+        f"lower sideband suppression (PRE_Q negated), DAC output {fig['dac_lower_sideband'][0]:.1f} dB, "
+        f"above Fs/32 {fig['dac_lower_sideband'][1]:.1f} dB",
     ]
     for line in lines:
         print(line, file=out)
@@ -738,10 +756,11 @@ def read_hex_lines(path):
     return values
 
 
-def run_file(sym_path, dac_path, cfg, ctrl):
+def run_file(sym_path, dac_path, cfg, ctrl, offset_binary=False):
     """Transmit a workload_sym.hex file and write the valid DAC words."""
     tx = Transmitter(cfg)
     tx.ctrl = ctrl
+    tx.offset_binary = offset_binary
     words = []
     for entry in read_hex_lines(sym_path):
         word = tx.step(entry & 0xFFFFFFFF, bool((entry >> 32) & 1))
@@ -765,6 +784,7 @@ def main(argv=None):
     run.add_argument("--gray-bypass", action="store_true")
     run.add_argument("--tone-amp", type=int)
     run.add_argument("--tone-freq", type=int)
+    run.add_argument("--offset-binary", action="store_true", help="DAC words in offset binary")
     args = parser.parse_args(argv)
 
     if args.command == "report":
@@ -786,7 +806,7 @@ def main(argv=None):
     if args.tone_freq is not None:
         cfg = dataclasses.replace(cfg, tone_freq=args.tone_freq)
     ctrl = Control(tx_en=True, gray_bypass=args.gray_bypass)
-    count = run_file(args.sym, args.dac, cfg, ctrl)
+    count = run_file(args.sym, args.dac, cfg, ctrl, args.offset_binary)
     print(f"{count} valid DAC words written to {args.dac}")
     return 0
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,5 +1,6 @@
 """Self-tests of the reference model."""
 
+import dataclasses
 import math
 import random
 import subprocess
@@ -344,6 +345,158 @@
             assert (got_i, got_q) == (expect_i, expect_q), (t, m)
 
 
+# DAC data format
+
+def format_run(cfg, enables, formats, seed=7):
+    """Words of one random PAM4 stream, with the enable and the format of each step."""
+    rng = random.Random(seed)
+    tx = model.Transmitter(cfg)
+    words = []
+    for en, offset_binary in zip(enables, formats):
+        tx.ctrl = model.Control(tx_en=bool(en))
+        tx.offset_binary = offset_binary
+        words.append(tx.step(rng.getrandbits(32), True))
+    return words
+
+
+def sample_codes(rail_word):
+    return [(rail_word >> (6 * m)) & 0x3F for m in range(32)]
+
+
+def test_offset_binary_literal_words():
+    # tone f = 8 with A = 160 gives x of +-160 or 0, which y shows as +-10 one position later
+    cfg = model.Config(coefs=[0] * 48, qtaps=32, tone_freq=8, tone_amp=160)
+    twos = {True: "00a036" * 8 + "d80280" * 8, False: "0" * 96}
+    offset = {True: "82a816" * 8 + "5a0aa0" * 8, False: "820820" * 16}
+    enables = [0, 1, 1, 1, 1, 0, 0, 0]
+    for formats, expected in (([False] * 8, twos), ([True] * 8, offset)):
+        words = format_run(cfg, enables, formats)
+        assert [w.valid for w in words] == [False, False, False, True, True, True, False, False]
+        assert [w.hex() for w in words] == [expected[w.valid] for w in words]
+
+
+def test_offset_binary_inverts_every_msb():
+    cfg = model.Config.defaults()
+    enables = [0, 0, 1, 1, 1, 1, 1, 1, 0, 0, 0, 1, 1, 1, 0, 0]
+    twos = format_run(cfg, enables, [False] * len(enables))
+    offset = format_run(cfg, enables, [True] * len(enables))
+    mixed_formats = [t % 3 == 1 for t in range(len(enables))]
+    mixed = format_run(cfg, enables, mixed_formats)
+    assert [w.valid for w in offset] == [w.valid for w in twos] == [w.valid for w in mixed]
+    muted = {t for t, w in enumerate(twos) if not w.valid}
+    assert {0, 1, 2, 9, 10, 11, 15} <= muted and 5 not in muted
+    for t, word in enumerate(twos):
+        for rail, twos_rail in ((offset[t].dac_i, word.dac_i), (offset[t].dac_q, word.dac_q)):
+            if word.valid:
+                assert sample_codes(rail) == [v + 32 for v in model.unpack_samples(twos_rail)], t
+            else:
+                assert twos_rail == 0 and sample_codes(rail) == [0b100000] * 32, t
+        expected = offset[t] if mixed_formats[t] else word
+        assert (mixed[t].dac_i, mixed[t].dac_q) == (expected.dac_i, expected.dac_q), t
+
+
+def test_run_offset_binary_option(tmp_path):
+    rng = random.Random(2)
+    sym = tmp_path / "sym.hex"
+    sym.write_text("".join(f"{(1 << 32) | rng.getrandbits(32):09x}\n" for _ in range(12)))
+    outputs = []
+    for extra in ([], ["--offset-binary"]):
+        dac = tmp_path / f"dac{len(extra)}.hex"
+        subprocess.run([sys.executable, str(REPO / "model" / "ssbtx_model.py"), "run", str(sym), str(dac)] + extra,
+                       check=True, capture_output=True)
+        outputs.append([int(line, 16) for line in dac.read_text().split()])
+    twos, offset = outputs
+    assert len(twos) == len(offset) == 10
+    for twos_word, offset_word in zip(twos, offset):
+        for lsb in range(0, 384, 6):
+            assert (offset_word >> lsb) & 0x3F == ((twos_word >> lsb) & 0x3F) ^ 0b100000
+
+
+# lower sideband through PRE_Q
+
+def sideband_pair(cfg, corr_en, cycles=40, seed=9):
+    """Words of one random stream as it is and with every PRE_Q tap negated, and x of Q."""
+    rng = random.Random(seed)
+    inputs = [(rng.getrandbits(32), True) for _ in range(cycles)]
+    lower_cfg = dataclasses.replace(cfg, pre_q=tuple(-e for e in cfg.pre_q))
+    runs = []
+    for config in (cfg, lower_cfg):
+        tx = model.Transmitter(config)
+        tx.ctrl = model.Control(tx_en=True, corr_en=corr_en)
+        runs.append([tx.step(data, valid) for data, valid in inputs])
+    levels = [-1] * 16
+    for data, _ in inputs:
+        levels += model.decode_word(data)
+    _, x_q = model.samples_x(levels, cfg, corr_en)
+    return runs[0], runs[1], x_q
+
+
+def lower_sideband_configs():
+    rng = random.Random(4)
+    table = tuple(model.correction_word(*(rng.randint(-64, 63) for _ in range(4))) for _ in range(64))
+    default = model.Config.defaults()
+    toned = dataclasses.replace(default, tone_freq=5, corr_table=table, pre_q=(3, 25, -9))
+    return {"default": (default, False), "tone, correction and clip": (toned, True)}
+
+
+@pytest.mark.parametrize("case", ["default", "tone, correction and clip"])
+def test_lower_sideband_negates_q(case):
+    cfg, corr_en = lower_sideband_configs()[case]
+    upper, lower, x_q = sideband_pair(cfg, corr_en)
+    e0, e1, e2 = cfg.pre_q
+    halves = clipped = 0
+    for up, low in zip(upper[2:], lower[2:]):
+        assert up.valid and low.valid and up.cycle == low.cycle
+        assert low.dac_i == up.dac_i
+        for m, (y_up, y_low) in enumerate(zip(model.unpack_samples(up.dac_q), model.unpack_samples(low.dac_q))):
+            n = 32 * (up.cycle + 1) + m
+            acc = e0 * x_q[n] + e1 * x_q[n - 1] + e2 * x_q[n - 2]
+            half = acc % 256 == 128
+            clip = not -32 <= (acc + 128) >> 8 <= 31 or not -32 <= (-acc + 128) >> 8 <= 31
+            if clip:
+                clipped += 1
+                assert abs(y_low + y_up) <= 1
+            elif half:
+                halves += 1
+                assert y_low == -y_up + 1
+            else:
+                assert y_low == -y_up
+    assert halves > 0
+    assert (clipped > 0) == (case != "default")
+
+    # about one Q sample in 16 at the default taps, one in 256 at the others
+    if case == "default":
+        assert halves > 40
+
+
+def test_lower_sideband_limits():
+    # x = 8 at e1 = 16 rounds up to +1, and at e1 = -16 to 0, not -1
+    upper = model.preemphasis(np.array([8, 0]), (0, 16, 0))
+    lower = model.preemphasis(np.array([8, 0]), (0, -16, 0))
+    assert (upper[1], lower[1]) == (1, 0)
+    assert model.preemphasis(np.array([-8, 0]), (0, -16, 0))[1] == 1
+
+    # the same through the transmitter, x of 8 on every Q sample from the correction
+    table = [model.correction_word(0, 0, 8, 8)] * 64
+    words = {}
+    for taps in ((0, 16, 0), (0, -16, 0)):
+        tx = model.Transmitter(model.Config(coefs=[0] * 48, qtaps=32, pre_q=taps, corr_table=table))
+        tx.ctrl = model.Control(tx_en=True, corr_en=True)
+        words[taps[1]] = [tx.step(0x5555_5555, True) for _ in range(4)][3]
+    assert model.unpack_samples(words[16].dac_q) == [1] * 32
+    assert model.unpack_samples(words[-16].dac_q) == [0] * 32
+
+    # clip6 reaches -32 but only +31, so -32 has no negative
+    assert list(model.clip6(np.array([-32, 32]))) == [-32, 31]
+    assert model.preemphasis(np.array([-512, 0]), (0, 16, 0))[1] == -32
+    assert model.preemphasis(np.array([-512, 0]), (0, -16, 0))[1] == 31
+
+    # a tap of -32 has no negative in 6 bits
+    model.Config(coefs=[0] * 48, qtaps=32, pre_q=(0, -32, 0))
+    with pytest.raises(ValueError):
+        model.Config(coefs=[0] * 48, qtaps=32, pre_q=(0, 32, 0))
+
+
 def test_operating_workload_against_direct_formulas():
     """The first 60 cycles of the operating workload, rebuilt sample by sample
     from its own table and taps files."""
