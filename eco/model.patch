--- a/model/bvct_model.py
+++ b/model/bvct_model.py
@@ -24,6 +24,7 @@
 TABLE_DATA = 0x06
 ORDER_ERRORS = 0x07
 SATURATIONS = 0x08
+LAST_ORDER_ERROR = 0x09
 OVERRUNS = 0x10
 
 LINE_REINIT_SHIFT = 2
@@ -124,6 +125,7 @@
         self.order_errors = 0
         self.saturations = 0
         self.clipped = 0
+        self.last_order_error = 0
         self.previous = None
         self.sweep = False
         self.initialize()
@@ -206,6 +208,8 @@
             return self.order_errors
         if address == SATURATIONS:
             return self.saturations
+        if address == LAST_ORDER_ERROR:
+            return self.last_order_error
         return 0
 
     def in_order(self, tone, slot, first, last):
@@ -224,6 +228,7 @@
         estimates, tone, slot, first, last = unpack_ingress(word)
         if not self.in_order(tone, slot, first, last):
             self.order_errors = min(self.order_errors + 1, COUNTER_MAX)
+            self.last_order_error = (word >> 160) & 0x1FFF
         previous_group = None if self.previous is None else self.previous[0] // 4
         self.previous = (tone, slot)
 
@@ -410,6 +415,65 @@
     return True
 
 
+def last_error_check():
+    """Check that every order error loads its header, also at the counter's ceiling, and what keeps it."""
+    def header(tone, slot, first=False, last=False):
+        return tone | slot << 9 | int(first) << 11 | int(last) << 12
+
+    def send(block, tone, slot, first=False, last=False):
+        block.accept(pack_ingress([(0, 0)] * LINES, tone, slot, first, last))
+
+    block = Block()
+    assert block.read(LAST_ORDER_ERROR) == 0
+
+    # Each kind of order error
+    send(block, 0, 0, first=True)
+    send(block, 7, 1, first=True)
+    assert block.read(LAST_ORDER_ERROR) == header(7, 1, first=True) == 0x0A07
+    send(block, 7, 2)
+    send(block, 8, 1)
+    assert block.read(LAST_ORDER_ERROR) == header(8, 1)
+    send(block, 8, 1)
+    assert block.read(LAST_ORDER_ERROR) == header(8, 1) and block.order_errors == 3
+    send(block, 8, 2, last=True)
+    assert block.read(LAST_ORDER_ERROR) == header(8, 2, last=True)
+    send(block, 0, 0, first=True)
+    for tone in range(TONES):
+        for slot in range(SLOTS):
+            if tone or slot:
+                send(block, tone, slot)
+    assert block.read(LAST_ORDER_ERROR) == header(TONES - 1, 2) == 0x05FF
+    send(block, TONES - 1, 3, first=True, last=True)
+    assert block.read(LAST_ORDER_ERROR) == 0x1FFF and block.order_errors == 6
+
+    # Words in order keep it, and tone 0 slot 0 without flags after a sweep loads 0
+    for tone in range(TONES):
+        for slot in range(SLOTS):
+            send(block, tone, slot, tone == 0 and slot == 0, tone == TONES - 1 and slot == 2)
+    assert block.read(LAST_ORDER_ERROR) == 0x1FFF and block.order_errors == 6
+    send(block, 0, 0)
+    assert block.read(LAST_ORDER_ERROR) == 0 and block.order_errors == 7
+
+    # Writes, REINIT, a line initialization and a swap keep it
+    send(block, 300, 1, last=True)
+    for address, data in ((ORDER_ERRORS, 0), (LAST_ORDER_ERROR, 0xFFFFFFFF), (CONTROL, 2), (CONTROL, 0x2C),
+                          (CONTROL, 1)):
+        assert block.write(address, data)
+    assert block.read(LAST_ORDER_ERROR) == header(300, 1, last=True) and block.order_errors == 0
+
+    # The counter's ceiling stops the count and not the load
+    for count in range(COUNTER_MAX):
+        send(block, count % TONES, 3)
+    assert block.order_errors == COUNTER_MAX
+    send(block, 77, 1, first=True, last=True)
+    assert block.read(LAST_ORDER_ERROR) == header(77, 1, True, True) and block.order_errors == COUNTER_MAX
+
+    # A core reset clears it
+    block.reset()
+    assert block.read(LAST_ORDER_ERROR) == 0
+    return True
+
+
 if __name__ == "__main__":
     if len(sys.argv) > 1 and sys.argv[1] == "check":
         self_check()
@@ -418,6 +482,8 @@
         print("model: line initialization check passed")
         clip_check()
         print("model: clip flag check passed")
+        last_error_check()
+        print("model: last order error check passed")
         print("model check passed")
     elif len(sys.argv) > 1 and sys.argv[1] == "generate":
         import os
