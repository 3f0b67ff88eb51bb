--- a/model/bvct_model.py
+++ b/model/bvct_model.py
@@ -26,6 +26,8 @@
 SATURATIONS = 0x08
 OVERRUNS = 0x10
 
+LINE_REINIT_SHIFT = 2
+
 RESET_VALUES = {P_INIT: 0x4000, Q_INIT: 0x0040, R_INIT: 0x0400, TABLE_ADDRESS: 0}
 
 
@@ -134,6 +136,14 @@
         self.sweep_table = 0
         self.swap_pending = False
 
+    def initialize_lines(self, lines):
+        variance = self.registers[P_INIT]
+        for line in lines:
+            start = line * TONES * SLOTS
+            for index in range(start, start + TONES * SLOTS):
+                self.coefficients[index] = (0, 0)
+                self.variances[index] = variance
+
     def request_swap(self):
         if self.swap_pending:
             return
@@ -153,8 +163,15 @@
         if address == CONTROL:
             if data & 1:
                 self.request_swap()
+
+            # Line initialization
+            # A swap written with it waits for its end in the block, but no word is
+            # accepted meanwhile, so the model takes the swap by the usual rules first.
+            line_mask = (data >> LINE_REINIT_SHIFT) & 0xF
             if data & 2:
                 self.initialize()
+            elif line_mask:
+                self.initialize_lines([line for line in range(LINES) if line_mask >> line & 1])
         elif address in (P_INIT, Q_INIT, R_INIT):
             self.registers[address] = data & 0xFFFF
         elif address == TABLE_ADDRESS:
@@ -256,9 +273,77 @@
     return True
 
 
+def line_check(seed=1):
+    """Check that a line initialization restarts only its lines and keeps the tables and a pending swap."""
+    import copy
+    import random
+    generator = random.Random(seed)
+
+    def sweep_words(first_tone, last_tone):
+        words = []
+        for tone in range(first_tone, last_tone + 1):
+            for slot in range(SLOTS):
+                estimates = [(generator.randint(COEFFICIENT_MIN, COEFFICIENT_MAX),
+                              generator.randint(COEFFICIENT_MIN, COEFFICIENT_MAX)) for _ in range(LINES)]
+                words.append(pack_ingress(estimates, tone, slot, tone == 0 and slot == 0,
+                                          tone == TONES - 1 and slot == 2))
+        return words
+
+    def egress_of_line(word, line):
+        return (word >> (32 * line)) & 0xFFFFFFFF
+
+    # Make table 1 active with its own group 0
+    tracking = Block()
+    for address, data in ((TABLE_ADDRESS, 0), (TABLE_DATA, 0x03000100), (TABLE_DATA, 0x02000080),
+                          (TABLE_DATA, 0x01000040), (TABLE_DATA, 0x00800020), (CONTROL, 1)):
+        tracking.write(address, data)
+    assert tracking.active == 1
+
+    # Cut a sweep with a swap pending, beside a copy that runs no line initialization
+    first_part = sweep_words(0, 99)
+    for word in first_part[:150]:
+        tracking.accept(word)
+    tracking.write(CONTROL, 1)
+    for word in first_part[150:]:
+        tracking.accept(word)
+    reference = copy.deepcopy(tracking)
+    tables = copy.deepcopy(tracking.tables)
+
+    tracking.write(P_INIT, 0x2000)
+    reference.write(P_INIT, 0x2000)
+    tracking.write(CONTROL, 1 << (LINE_REINIT_SHIFT + 1))
+    assert tracking.tables == tables and tracking.active == 1 and tracking.swap_pending
+    restarted = range(TONES * SLOTS, 2 * TONES * SLOTS)
+    assert all(tracking.coefficients[index] == (0, 0) for index in restarted)
+    assert all(tracking.variances[index] == 0x2000 for index in restarted)
+
+    # Resume in order: the other lines match the copy, and the swap waits for tone 508
+    for word in sweep_words(100, TONES - 1):
+        ours = tracking.accept(word)
+        theirs = reference.accept(word)
+        for line in (0, 2, 3):
+            assert egress_of_line(ours, line) == egress_of_line(theirs, line)
+        _, tone, _, _, _ = unpack_ingress(word)
+        assert tracking.swap_pending == (tone < TONES - 4)
+    assert tracking.active == 0 and tracking.order_errors == 0
+
+    # Bits 5 to 2 clear change nothing, and REINIT wins over them
+    coefficients = list(tracking.coefficients)
+    tracking.write(CONTROL, 0)
+    assert tracking.coefficients == coefficients
+    tracking.write(CONTROL, 1)
+    assert tracking.active == 1
+    tracking.write(CONTROL, 0x3E)
+    assert tracking.active == 0 and not tracking.swap_pending
+    assert all(table == [(0x0400 << 16) | 0x0040] * TONES for table in tracking.tables)
+    assert all(coefficient == (0, 0) for coefficient in tracking.coefficients)
+    return True
+
+
 if __name__ == "__main__":
     if len(sys.argv) > 1 and sys.argv[1] == "check":
         self_check()
+        line_check()
         print("model check passed")
     elif len(sys.argv) > 1 and sys.argv[1] == "generate":
         import os
