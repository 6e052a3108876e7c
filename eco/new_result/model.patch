diff -ruN a/model/clpc_model.py b/model/clpc_model.py
--- a/model/clpc_model.py
+++ b/model/clpc_model.py
@@ -19,6 +19,7 @@
 CORDIC_GAIN_Q14 = 26981
 SCALE_SIXTH_Q16 = 10923
 STEP_MAX = 63
+REVISION = 3
 
 
 # Configuration registers at reset
@@ -84,6 +85,17 @@
     return max(LAG_BASE_MIN, min(LAG_BASE_MAX, write_data & 0x7FF))
 
 
+# Register words
+
+def version(lanes):
+    return REVISION << 8 | lanes
+
+
+def command_bits(write_data):
+    """COMMAND bit 0 clears the counters and bit 1 acknowledges a result."""
+    return bool(write_data & 1), bool(write_data >> 1 & 1)
+
+
 # Quantizers
 
 def quantize(samples, shift):
@@ -283,6 +295,23 @@
         self.left = 0
 
 
+class NewResult:
+    """STATUS.NEW_RESULT, one clk_core cycle per step. A clk_core reset clears
+    the flag, a recorded result sets it, and an acknowledge clears it. A result
+    in the cycle of an acknowledge wins, so the flag stays set."""
+
+    def __init__(self):
+        self.flag = False
+
+    def step(self, result=False, ack=False, reset=False):
+        if reset:
+            self.flag = False
+        elif result:
+            self.flag = True
+        elif ack:
+            self.flag = False
+
+
 # One measurement
 
 RESULT_KEYS = (
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -216,6 +216,124 @@
     assert not hold.active
 
 
+# Register words and the new-result flag
+
+def test_version_word():
+    assert model.version(20) == 0x0314
+    assert model.version(16) == 0x0310
+
+
+def test_command_bits():
+    assert model.command_bits(0x1) == (True, False)
+    assert model.command_bits(0x2) == (False, True)
+    assert model.command_bits(0x3) == (True, True)
+    assert model.command_bits(0xFFFF_FFFC) == (False, False)
+
+
+def test_new_result_set_and_acknowledge():
+    flag = model.NewResult()
+    flag.step(ack=True)
+    assert not flag.flag
+    flag.step(result=True)
+    assert flag.flag
+    flag.step()
+    flag.step(result=True)
+    assert flag.flag
+    flag.step(ack=True)
+    assert not flag.flag
+    flag.step()
+    assert not flag.flag
+
+
+def test_new_result_set_wins_over_acknowledge():
+    flag = model.NewResult()
+    flag.step(result=True, ack=True)
+    assert flag.flag
+    flag.step(result=True, ack=True)
+    assert flag.flag
+    flag.step(ack=True)
+    assert not flag.flag
+
+
+def test_command_with_both_bits():
+    clear, ack = model.command_bits(0x3)
+    flag = model.NewResult()
+    flag.step(result=True)
+    flag.step(ack=ack)
+    assert clear and not flag.flag
+    flag.step(result=True, ack=ack)
+    assert flag.flag
+
+
+def test_new_result_reset():
+    flag = model.NewResult()
+    flag.step(result=True)
+    flag.step(reset=True)
+    assert not flag.flag
+    flag.step(result=True, reset=True)
+    assert not flag.flag
+    flag.step(result=True, ack=True, reset=True)
+    assert not flag.flag
+
+    # read in the first cycle after reset, then set by a result in that cycle
+    reads = []
+    for result in (True, False):
+        reads.append(flag.flag)
+        flag.step(result=result)
+    assert reads == [False, True]
+
+
+def software_reads(order, results, polls, spacing=20, cycles=600):
+    """LAST_GAIN words read by software that polls STATUS at the cycles in
+    polls and, where NEW_RESULT is set, makes the accesses in order spacing
+    cycles apart. results maps a clk_core cycle to the word recorded in it.
+    A read returns the registers as they stand before the cycle's edge."""
+    flag = model.NewResult()
+    last_gain = 0
+    accesses = {}
+    reads = []
+    for cycle in range(cycles):
+        access = accesses.pop(cycle, None)
+        if access == "read":
+            reads.append(last_gain)
+        if cycle in polls and flag.flag:
+            for number, name in enumerate(order, 1):
+                accesses[cycle + number * spacing] = name
+
+        if cycle in results:
+            last_gain = results[cycle]
+        flag.step(result=cycle in results, ack=access == "ack")
+    assert not accesses
+    return reads
+
+
+@pytest.mark.parametrize("second", [120, 130])
+def test_acknowledge_first_repeats_a_result(second):
+    # acknowledge at 120 and read at 140, from the poll at 100
+    reads = software_reads(("ack", "read"), {50: 0x1000, second: 0x2000}, polls=(100, 300))
+    assert reads == [0x2000, 0x2000]
+
+
+def test_acknowledge_first_loses_no_result():
+    for second in range(60, 500):
+        reads = software_reads(("ack", "read"), {50: 0x1000, second: 0x2000}, polls=(100, 300, 500))
+        assert reads[-1] == 0x2000, second
+
+
+def test_read_first_loses_a_result():
+    reads = software_reads(("read", "ack"), {50: 0x1000, 130: 0x2000}, polls=(100, 300, 500))
+    assert reads == [0x1000]
+
+    # read at 120 and acknowledge at 140: a result from the read's cycle up
+    # to the one before the acknowledge is cleared unseen
+    lost = []
+    for second in range(60, 500):
+        reads = software_reads(("read", "ack"), {50: 0x1000, second: 0x2000}, polls=(100, 300, 500))
+        if reads[-1] != 0x2000:
+            lost.append(second)
+    assert lost == list(range(120, 140))
+
+
 def test_divider_saturates():
     assert model.divide(2**63, 1) == 2**32 - 1
     assert model.divide(10, 3) == 3
