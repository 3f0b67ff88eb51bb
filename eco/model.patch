--- a/model/bvct_model.py
+++ b/model/bvct_model.py
@@ -27,6 +27,7 @@
 OVERRUNS = 0x10
 
 LINE_REINIT_SHIFT = 2
+CLIPPED_SHIFT = 4
 
 RESET_VALUES = {P_INIT: 0x4000, Q_INIT: 0x0040, R_INIT: 0x0400, TABLE_ADDRESS: 0}
 
@@ -122,6 +123,7 @@
         self.registers = dict(RESET_VALUES)
         self.order_errors = 0
         self.saturations = 0
+        self.clipped = 0
         self.previous = None
         self.sweep = False
         self.initialize()
@@ -144,6 +146,10 @@
                 self.coefficients[index] = (0, 0)
                 self.variances[index] = variance
 
+    def step_clipped(self, clipped, clear):
+        """Set the flags of the clipped lines and clear those written with 1, in one cycle."""
+        self.clipped = (clipped | (self.clipped & ~clear)) & 0xF
+
     def request_swap(self):
         if self.swap_pending:
             return
@@ -186,11 +192,14 @@
             self.order_errors = 0
         elif address == SATURATIONS:
             self.saturations = 0
+        elif address == STATUS:
+            self.step_clipped(0, (data >> CLIPPED_SHIFT) & 0xF)
         return True
 
     def read(self, address):
         if address == STATUS:
-            return self.active | (int(self.swap_pending) << 1) | (int(self.sweep) << 3)
+            return (self.active | (int(self.swap_pending) << 1) | (int(self.sweep) << 3)
+                    | (self.clipped << CLIPPED_SHIFT))
         if address in self.registers:
             return self.registers[address]
         if address == ORDER_ERRORS:
@@ -232,6 +241,7 @@
         if slot < SLOTS:
             table = self.tables[self.sweep_table if self.sweep else self.active]
             results = []
+            clipped = 0
             for line in range(LINES):
                 index = (line * TONES + tone) * SLOTS + slot
                 table_word = table[4 * (tone // 4) + line]
@@ -243,7 +253,9 @@
                 self.variances[index] = variance
                 if saturated:
                     self.saturations = min(self.saturations + 1, COUNTER_MAX)
+                    clipped |= 1 << line
                 results.append(output)
+            self.step_clipped(clipped, 0)
             egress = pack_egress(results, tone, slot, last)
 
         if last:
@@ -340,12 +352,72 @@
     return True
 
 
+def clip_check():
+    """Check that clipped lines set their flags, also at the counter's ceiling, and only writes of 1 clear them."""
+    top = (COEFFICIENT_MAX, 0)
+
+    def clip_word(block, lines, position):
+        tone, slot = divmod(position % (TONES * SLOTS), SLOTS)
+        estimates = [top if lines >> line & 1 else (0, 0) for line in range(LINES)]
+        return block.accept(pack_ingress(estimates, tone, slot, position == 0))
+
+    def flags(block):
+        return block.read(STATUS) >> CLIPPED_SHIFT
+
+    # With R at 0 the gain is 1, so a line estimated at the top clips
+    block = Block()
+    block.write(R_INIT, 0)
+    block.write(CONTROL, 2)
+    for line in range(LINES):
+        clip_word(block, 1 << line, line)
+        assert flags(block) == 1 << line and block.saturations == line + 1
+        block.write(STATUS, 0xF0)
+        assert flags(block) == 0
+
+    # Clear one bit, and write bits 7 to 4 at 0
+    clip_word(block, 0b1010, 4)
+    clip_word(block, 0b0101, 5)
+    assert flags(block) == 0xF
+    status = block.read(STATUS) & 0xF
+    block.write(STATUS, 0x20)
+    assert flags(block) == 0b1101
+    for data in (0, 0x0F, 0xFFFFFF0F):
+        block.write(STATUS, data)
+        assert flags(block) == 0b1101 and block.read(STATUS) & 0xF == status
+
+    # REINIT, a line initialization and a SATURATIONS write keep them
+    block.write(CONTROL, 2)
+    block.write(CONTROL, 0x3C)
+    block.write(SATURATIONS, 0)
+    assert flags(block) == 0b1101 and block.saturations == 0
+
+    # A set wins over a clear in the same cycle
+    block.step_clipped(0b0001, 0b0011)
+    assert flags(block) == 0b1101
+
+    # A saturated counter still sets a flag
+    block.write(STATUS, 0xF0)
+    for position in range(16384):
+        clip_word(block, 0xF, position)
+    assert block.saturations == COUNTER_MAX
+    block.write(STATUS, 0xF0)
+    clip_word(block, 0b0100, 16384)
+    assert flags(block) == 0b0100 and block.saturations == COUNTER_MAX
+
+    # A core reset clears them
+    block.reset()
+    assert flags(block) == 0
+    return True
+
+
 if __name__ == "__main__":
     if len(sys.argv) > 1 and sys.argv[1] == "check":
         self_check()
         print("model: update check passed")
         line_check()
         print("model: line initialization check passed")
+        clip_check()
+        print("model: clip flag check passed")
         print("model check passed")
     elif len(sys.argv) > 1 and sys.argv[1] == "generate":
         import os
