--- a/model/rae_model.py
+++ b/model/rae_model.py
@@ -24,6 +24,9 @@
 AXI_ATTR = 0x00
 CONTROL = 0x08
 STATUS = 0x10
+ERROR_COUNT = 0x18
+REGISTERS = (AXI_ATTR, CONTROL, STATUS, ERROR_COUNT)
+COUNT_LIMIT = 0xFFFF
 
 SLICES = 6
 SETS = 64
@@ -179,6 +182,8 @@
         self.axi_attr = 0x002
         self.replay_enable = True
         self.status = 0
+        self.replay_misses = 0
+        self.memory_errors = 0
         self.failing_lines = set()
 
     # Host side
@@ -207,6 +212,14 @@
 
     # Request side
     def request(self, request):
+        response = self._execute(request)
+        if response.status == REPLAY_MISS:
+            self.replay_misses = min(self.replay_misses + 1, COUNT_LIMIT)
+        elif response.status == MEMORY_ERROR:
+            self.memory_errors = min(self.memory_errors + 1, COUNT_LIMIT)
+        return response
+
+    def _execute(self, request):
         opcode = request.opcode
         if opcode in (CONFIG_WRITE, CONFIG_READ):
             return self._config(request)
@@ -249,7 +262,7 @@
 
     def _config(self, request):
         offset = request.address & 0xFF
-        if offset not in (AXI_ATTR, CONTROL, STATUS):
+        if offset not in REGISTERS:
             return self._answer(request, REQUEST_ERROR, 0)
         if request.opcode == CONFIG_WRITE:
             data = request.operand
@@ -259,8 +272,11 @@
                 self.replay_enable = bool(data & 1)
                 if data & 2:
                     self.flush()
-            else:
+            elif offset == STATUS:
                 self.status &= ~data & 3
+            else:
+                self.replay_misses = 0
+                self.memory_errors = 0
         return self._answer(request, OK, self.register(offset))
 
     def register(self, offset):
@@ -268,6 +284,8 @@
             return self.axi_attr
         if offset == CONTROL:
             return int(self.replay_enable)
+        if offset == ERROR_COUNT:
+            return (self.memory_errors << 16) | self.replay_misses
         return self.status
 
     @staticmethod
@@ -542,7 +560,7 @@
     for misalign in range(1, 8):
         cases.send(Request(FETCH_ADD, _word(line, 0) + misalign, operand=1, qpn=qpn, psn=cases.psn(qpn)))
         cases.send(Request(COMPARE_SWAP, _word(line, 1) + misalign, operand=1, qpn=qpn, psn=cases.psn(qpn)))
-    for offset in (0x04, 0x18, 0x20, 0x80, 0xF8, 0x01, 0x09):
+    for offset in (0x04, 0x28, 0x20, 0x80, 0xF8, 0x01, 0x09):
         cases.send(Request(CONFIG_READ, offset, qpn=qpn, psn=cases.psn(qpn)))
         cases.send(Request(CONFIG_WRITE, offset, operand=MASK64, qpn=qpn, psn=cases.psn(qpn)))
     cases.send(Request(FETCH_ADD, _word(line, 0), operand=1, qpn=qpn, psn=cases.psn(qpn)))
--- a/model/test_rae_model.py
+++ b/model/test_rae_model.py
@@ -6,8 +6,8 @@
 import tempfile
 
 from rae_model import (
-    COMPARE_SWAP, CONFIG_READ, CONFIG_WRITE, CONTROL, FETCH_ADD, MASK64, MEMORY_ERROR, OK,
-    REPLAY_MISS, REPLAYED, REQUEST_ERROR, STATUS, AXI_ATTR, Request, Response, Unit,
+    COMPARE_SWAP, CONFIG_READ, CONFIG_WRITE, CONTROL, COUNT_LIMIT, ERROR_COUNT, FETCH_ADD, MASK64,
+    MEMORY_ERROR, OK, REPLAY_MISS, REPLAYED, REQUEST_ERROR, STATUS, AXI_ATTR, Request, Response, Unit,
     initial_word, line_of, replay_index, set_of, slice_of, tag_of, write_cases,
 )
 
@@ -63,7 +63,7 @@
     response = unit.request(fetch_add(0x43, 1, 20))
     assert response.status == REQUEST_ERROR and response.value == 0
     assert unit.memory.words == {}
-    assert unit.request(Request(CONFIG_READ, 0x18)).status == REQUEST_ERROR
+    assert unit.request(Request(CONFIG_READ, 0x20)).status == REQUEST_ERROR
     assert unit.request(Request(CONFIG_WRITE, 0x01, operand=1)).status == REQUEST_ERROR
 
 
@@ -159,6 +159,63 @@
     assert unit.request(Request(CONFIG_WRITE, STATUS, operand=MASK64)).value == 0
 
 
+def error_count(unit):
+    response = unit.request(Request(CONFIG_READ, ERROR_COUNT))
+    assert response.status == OK and response.value >> 32 == 0
+    return response.value & 0xFFFF, response.value >> 16
+
+
+def test_error_count_statuses():
+    unit = Unit()
+    assert error_count(unit) == (0, 0)
+    first = unit.request(fetch_add(0x700, 1, 1))
+    assert unit.request(fetch_add(0x700, 1, 1, duplicate=True)).status == REPLAYED
+    assert unit.request(Request(0x3, 0x700, qpn=1, psn=2)).status == REQUEST_ERROR
+    assert unit.request(fetch_add(0x704, 1, 3)).status == REQUEST_ERROR
+    assert unit.request(Request(CONFIG_READ, STATUS)).status == OK
+    assert first.status == OK and error_count(unit) == (0, 0)
+
+    for psn in range(100, 103):
+        assert unit.request(fetch_add(0x700, 1, psn, duplicate=True)).status == REPLAY_MISS
+    unit.flush()
+    unit.fail_next_read(0x740)
+    assert unit.request(fetch_add(0x740, 1, 4)).status == MEMORY_ERROR
+    assert unit.request(fetch_add(0x748, 1, 5)).status == MEMORY_ERROR
+    assert error_count(unit) == (3, 2)
+    assert unit.request(Request(CONFIG_READ, ERROR_COUNT)).value == 0x0002_0003
+
+
+def test_error_count_clear_and_reset():
+    unit = Unit()
+    unit.request(fetch_add(0x800, 1, 1, duplicate=True))
+    assert error_count(unit) == (1, 0)
+    cleared = unit.request(Request(CONFIG_WRITE, ERROR_COUNT | 0xAB00, operand=0x1234, duplicate=True))
+    assert cleared.status == OK and cleared.value == 0
+    assert error_count(unit) == (0, 0)
+    unit.request(fetch_add(0x800, 1, 2, duplicate=True))
+    assert error_count(unit) == (1, 0)
+    unit.reset()
+    assert error_count(unit) == (0, 0)
+
+
+def test_error_count_saturates():
+    unit = Unit()
+    unit.fail_next_read(0x900)
+    for psn in range(COUNT_LIMIT - 1):
+        unit.request(fetch_add(0x900, 1, 0x10000 + psn, duplicate=True))
+        unit.request(fetch_add(0x900, 1, 0x10000 + psn))
+    assert error_count(unit) == (COUNT_LIMIT - 1, COUNT_LIMIT - 1)
+    unit.request(fetch_add(0x900, 1, 1, duplicate=True))
+    assert error_count(unit) == (COUNT_LIMIT, COUNT_LIMIT - 1)
+    unit.request(fetch_add(0x900, 1, 2, duplicate=True))
+    unit.request(fetch_add(0x900, 1, 3))
+    unit.request(fetch_add(0x900, 1, 4))
+    assert error_count(unit) == (COUNT_LIMIT, COUNT_LIMIT)
+    assert unit.request(Request(CONFIG_WRITE, ERROR_COUNT)).value == 0
+    unit.request(fetch_add(0x900, 1, 5))
+    assert error_count(unit) == (0, 1)
+
+
 def test_case_tables():
     with tempfile.TemporaryDirectory() as directory:
         for path in write_cases(directory):
