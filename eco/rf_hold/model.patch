diff -ru a/model/clpc_model.py b/model/clpc_model.py
--- a/model/clpc_model.py	2026-12-22 00:37:33.624124393 +0000
+++ b/model/clpc_model.py	2026-12-22 00:41:41.314444916 +0000
@@ -35,6 +35,7 @@
     gain_max: int = 0xF000
     rf_low: int = 0x800
     rf_high: int = 0x2000
+    rf_hold_updates: int = 0
 
 
 # Integer helpers
@@ -238,14 +239,16 @@
     return divide(n, mag)
 
 
-def update_gain(gain_old, step_old, ratio, config):
+def update_gain(gain_old, step_old, ratio, config, hold=False):
     gain = (gain_old * ratio) >> 12
 
     gain = min(gain, gain_old + config.gain_step_limit)
     gain = max(gain, gain_old - config.gain_step_limit, 0)
 
     step = step_old
-    if gain > config.rf_high and step_old < STEP_MAX:
+    if hold:
+        pass
+    elif gain > config.rf_high and step_old < STEP_MAX:
         step = step_old + 1
         gain >>= 1
     elif gain < config.rf_low and step_old > 0:
@@ -257,6 +260,29 @@
     return gain, step
 
 
+class StepHold:
+    """Results left in an RF step hold. A written result that changes the step
+    starts a hold of RF_HOLD_UPDATES results (the measurement's copy), every
+    result during a hold uses one up, written or OPEN_LOOP, and a clk_core or
+    clk_dfe reset ends it."""
+
+    def __init__(self):
+        self.left = 0
+
+    @property
+    def active(self):
+        return self.left > 0
+
+    def result(self, step_old, step_new, written, updates):
+        if written and step_new != step_old:
+            self.left = updates
+        elif self.left:
+            self.left -= 1
+
+    def reset(self):
+        self.left = 0
+
+
 # One measurement
 
 RESULT_KEYS = (
@@ -265,7 +291,7 @@
 )
 
 
-def measure(x, y, config, gain_old, step_old):
+def measure(x, y, config, gain_old, step_old, hold=False):
     """Run one measurement. x is x[-1024..1023] as 2,048 (i, q) pairs at
     index k + 1024, and y is y[0..1023]. Results not reached are None, and
     cause is the ABANDON_CAUSE bit number or None."""
@@ -305,7 +331,7 @@
         return result
 
     ratio = gain_ratio(config.target_gain, energy, mag)
-    gain, step = update_gain(gain_old, step_old, ratio, config)
+    gain, step = update_gain(gain_old, step_old, ratio, config, hold)
     result.update(RATIO=ratio, gain=gain, step=step)
     return result
 
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-22 00:37:33.624197438 +0000
+++ b/model/test_model.py	2026-12-22 00:42:11.843376162 +0000
@@ -184,6 +184,38 @@
     assert model.update_gain(0x0100, 0, 0, config) == (0x0400, 0)
 
 
+def test_gain_update_in_a_hold():
+    config = model.Config()
+    assert model.update_gain(0x1F00, 7, 0x1100, config, hold=True) == (0x20F0, 7)
+    assert model.update_gain(0x0840, 7, 0x0F00, config, hold=True) == (0x07BC, 7)
+    assert model.update_gain(0x0420, 3, 0x0F00, config, hold=True) == (0x0400, 3)
+    config.gain_max = 0x1800
+    assert model.update_gain(0x1F00, 7, 0x1100, config, hold=True) == (0x1800, 7)
+
+
+def test_step_hold_lasts_n_results():
+    hold = model.StepHold()
+    held = []
+    hold.result(3, 4, written=True, updates=2)
+    for _ in range(3):
+        held.append(hold.active)
+        hold.result(4, 4, written=True, updates=2)
+    assert held == [True, True, False]
+
+
+def test_step_hold_rules():
+    hold = model.StepHold()
+    hold.result(3, 4, written=False, updates=5)
+    assert not hold.active
+    hold.result(3, 4, written=True, updates=0)
+    assert not hold.active
+    hold.result(3, 4, written=True, updates=2)
+    hold.result(4, 4, written=False, updates=9)
+    assert hold.left == 1
+    hold.reset()
+    assert not hold.active
+
+
 def test_divider_saturates():
     assert model.divide(2**63, 1) == 2**32 - 1
     assert model.divide(10, 3) == 3
