diff --git a/model/beq_model.py b/model/beq_model.py
index b5ef626..1a78a90 100644
--- a/model/beq_model.py
+++ b/model/beq_model.py
@@ -12,6 +12,9 @@ ADDR_DROPPED = 0x10
 ADDR_STATUS = 0x11
 ADDR_TAPS = 0x12
 ADDR_SATURATED = 0x13
+ADDR_REVISION = 0x14
+
+REVISION = 0x21  # major 2, minor 1
 
 RESET_VALUES = {
     ADDR_MODE: 0,
@@ -202,6 +205,8 @@ class Equalizer:
             return self.ntaps
         if address == ADDR_SATURATED:
             return self.saturated_beam << 8 | int(self.saturated)
+        if address == ADDR_REVISION:
+            return REVISION
         return self.registers.get(address, 0)
 
     @property
diff --git a/model/test_model.py b/model/test_model.py
index d9830fd..5154316 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -293,7 +293,7 @@ class Registers(unittest.TestCase):
     def test_reset_values(self):
         equalizer = bm.Equalizer(12)
         expected = {0x00: 0, 0x01: 0x400, 0x02: 0x400, 0x03: 0x24, 0x04: 0x100, 0x05: 0, 0x06: 0,
-                    0x08: 0x2000, 0x09: 0, 0x0A: 0, 0x10: 0, 0x11: 0, 0x12: 12, 0x07: 0, 0x3F: 0}
+                    0x08: 0x2000, 0x09: 0, 0x0A: 0, 0x10: 0, 0x11: 0, 0x12: 12, 0x14: 0x21, 0x07: 0, 0x3F: 0}
         for address, value in expected.items():
             self.assertEqual(equalizer.read(address), value, hex(address))
 
@@ -302,10 +302,17 @@ class Registers(unittest.TestCase):
         for address in range(64):
             equalizer.write(address, 0xFFFF)
         expected = {0x00: 3, 0x01: 0xFFFF, 0x02: 0xFFFF, 0x03: 0x77, 0x04: 0x7FF, 0x05: 0x7FF,
-                    0x06: 0x7FF, 0x08: 0xFFFF, 0x09: 0xFFFF, 0x0A: 0xFFFF, 0x10: 0, 0x11: 0, 0x12: 16}
+                    0x06: 0x7FF, 0x08: 0xFFFF, 0x09: 0xFFFF, 0x0A: 0xFFFF, 0x10: 0, 0x11: 0, 0x12: 16, 0x14: 0x21}
         for address in range(64):
             self.assertEqual(equalizer.read(address), expected.get(address, 0), hex(address))
 
+    def test_revision_survives_writes_and_reset(self):
+        equalizer = bm.Equalizer()
+        equalizer.write(bm.ADDR_REVISION, 0x0000)
+        self.assertEqual(equalizer.read(bm.ADDR_REVISION), 0x0021)
+        equalizer.reset()
+        self.assertEqual(equalizer.read(bm.ADDR_REVISION), 0x0021)
+
     def test_reset_clears_state(self):
         equalizer = bm.Equalizer()
         equalizer.write(bm.ADDR_MODE, 2)
