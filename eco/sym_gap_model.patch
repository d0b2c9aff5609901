--- a/model/ssbtx_model.py
+++ b/model/ssbtx_model.py
@@ -343,6 +343,8 @@
     step() takes the port inputs of symbol cycle t with the control in effect for
     them and returns the DAC word of cycle t - 1, which needs the symbols of cycle t.
     offset_binary is DAC_FORMAT.OFFSET for the word that the next step() returns.
+    sym_gap is STATUS.SYM_GAP after the cycles stepped so far, and read_status_gap()
+    is a STATUS read answered after them.
     """
 
     def __init__(self, cfg, pattern=None, pattern_len=PATTERN_LEN_DEFAULT, seed=PRBS_SEED_DEFAULT):
@@ -355,6 +357,7 @@
         self.pattern_index = 0
         self.cycle = 0
         self.sym_count = 0
+        self.sym_gap = False
         self.dac_count = 0
         blank = [BLANK] * SYMBOLS_PER_CYCLE
         self.levels = [blank, blank]
@@ -371,6 +374,7 @@
             self.pattern_index = 0
         if ctrl.source == SOURCE_DATA:
             if not sym_valid:
+                self.sym_gap = True
                 return [BLANK] * SYMBOLS_PER_CYCLE
             self.sym_count = (self.sym_count + 1) & 0xFFFFFFFF
             return decode_word(sym_data, ctrl.gray_bypass)
@@ -384,6 +388,11 @@
             return decode_word(word, ctrl.gray_bypass)
         raise ValueError("reserved source")
 
+    def read_status_gap(self):
+        gap = self.sym_gap
+        self.sym_gap = False
+        return gap
+
     def step(self, sym_data=0, sym_valid=False):
         levels = self.source_levels(sym_data, sym_valid)
         window = self.levels + [levels]
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -249,6 +249,36 @@
     assert tx.sym_count == 1
 
 
+def test_sym_gap_sticks_until_read():
+    tx = model.Transmitter(small_config())
+    tx.ctrl = model.Control(tx_en=True)
+    tx.step(0x5555_5555, True)
+    assert not tx.sym_gap
+    tx.step(0, False)
+    tx.step(0x5555_5555, True)
+    tx.step(0x5555_5555, True)
+    assert tx.sym_count == 3
+    assert tx.read_status_gap()
+    assert not tx.read_status_gap()
+    tx.step(0, False)
+    tx.step(0, False)
+    assert tx.read_status_gap()
+    assert not tx.sym_gap
+
+
+def test_sym_gap_only_in_data_mode_while_enabled():
+    tx = model.Transmitter(small_config(), pattern=[0] * 512)
+    for ctrl in (model.Control(tx_en=False),
+                 model.Control(tx_en=True, source=model.SOURCE_PRBS),
+                 model.Control(tx_en=True, source=model.SOURCE_PATTERN)):
+        tx.ctrl = ctrl
+        tx.step(0, False)
+        assert not tx.read_status_gap()
+    tx.ctrl = model.Control(tx_en=True)
+    tx.step(0, False)
+    assert tx.read_status_gap()
+
+
 def test_prbs_source_advances_only_while_enabled():
     tx = model.Transmitter(small_config(), seed=0x1FFF)
     reference = model.Prbs13q(0x1FFF)
