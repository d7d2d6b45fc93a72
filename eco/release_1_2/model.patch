diff --git a/model/msf_model.py b/model/msf_model.py
index d43af82..34a83c0 100644
--- a/model/msf_model.py
+++ b/model/msf_model.py
@@ -24,10 +24,15 @@ BAND_DELAY = 13
 CONTROL = 0x000
 STATUS = 0x004
 QUEUE_LIMIT = 0x008
+TABLE_ERROR = 0x00C
 HDROP = 0x100
 CDROP = 0x140
 TABLE = 0x800
 
+# Table entry fields
+VALID_BIT = 31
+CHECK_BIT = 30
+
 
 class Unspecified(Exception):
     """The stimulus reached an outcome that the specification leaves free."""
@@ -61,6 +66,16 @@ def entry(bitmap, priority, valid=True, reserved=0):
     return (int(valid) << 31) | ((reserved & 0x1FFF) << 18) | ((priority & 3) << 16) | (bitmap & 0xFFFF)
 
 
+def parity(value):
+    return bin(value).count("1") & 1
+
+
+def checked(value):
+    """Entry as the table port stores it: bit 30 makes the ones even."""
+    value &= ~(1 << CHECK_BIT) & 0xFFFFFFFF
+    return value | (parity(value) << CHECK_BIT)
+
+
 class Cell:
     __slots__ = ("words", "lane", "arrival")
 
@@ -227,7 +242,7 @@ class Fabric:
 
     def __init__(self, late_frees_on_hand=None):
         self.late_frees_on_hand = late_frees_on_hand
-        self.table = [None] * 512
+        self.tables = [[None] * 512, [None] * 512]
         self.hdrop = [0] * LINKS
         self.cdrop = [0] * LINKS
         self.reset()
@@ -245,6 +260,31 @@ class Fabric:
         self.ready = [1] * LINKS
         self.writes = []
         self.counts = collections.defaultdict(list)
+        self.error = False
+        self.error_copy = 0
+        self.error_entry = 0
+        self.error_clear = False
+        self.error_found = None
+
+    @property
+    def table(self):
+        """Copy 0, which table reads return."""
+        return self.tables[0]
+
+    def upset(self, copy, number, bit):
+        """Flip one stored bit of one table copy."""
+        if self.tables[copy][number] is not None:
+            self.tables[copy][number] ^= 1 << bit
+
+    def record(self, found):
+        """Table check record at one edge; a clear at that edge keeps the error."""
+        if found is not None:
+            if not self.error or self.error_clear:
+                self.error_copy, self.error_entry = found
+            self.error = True
+        elif self.error_clear:
+            self.error = False
+        self.error_clear = False
 
     # Registers; a write takes effect in the next stepped cycle, before that cycle's counts
     def write(self, address, data):
@@ -260,8 +300,11 @@ class Fabric:
             self.hdrop[(address - HDROP) >> 2] = 0
         elif CDROP <= address < CDROP + 64:
             self.cdrop[(address - CDROP) >> 2] = 0
+        elif address == TABLE_ERROR:
+            self.error_clear = True
         elif TABLE <= address < TABLE + 2048:
-            self.table[(address - TABLE) >> 2] = data
+            for copy in self.tables:
+                copy[(address - TABLE) >> 2] = checked(data)
 
     def read(self, address):
         """Value before any count of the current cycle."""
@@ -271,6 +314,8 @@ class Fabric:
             return int(self.base is not None)
         if address == QUEUE_LIMIT:
             return self.queue_limit
+        if address == TABLE_ERROR:
+            return int(self.error) | self.error_copy << 1 | self.error_entry << 16
         if HDROP <= address < HDROP + 64:
             return self.hdrop[(address - HDROP) >> 2]
         if CDROP <= address < CDROP + 64:
@@ -285,6 +330,7 @@ class Fabric:
         for address, value in self.writes:
             self.apply(address, value)
         self.writes = []
+        self.record(None)
 
     def count_header(self, lane, cycle=None):
         self.counts[cycle if cycle is not None else self.cycle].append((self.hdrop, lane))
@@ -305,22 +351,27 @@ class Fabric:
             self.egress[k][first + w] = (cell, w)
 
     # Ingress
-    def lookup(self, lane, cell):
-        """Tag of a started cell, or None with the header drop counted."""
-        if not self.enable:
-            return None
+    def lookup(self, lane, cell, enable):
+        """Tag of a started cell, or None with the header drop counted; also the entry if it is in error."""
+        if not enable:
+            return None, None
         word0, word1 = cell.words[0], cell.words[1]
-        value = self.table[word0 & 0x1FF]
+        copy = lane // 8
+        number = word0 & 0x1FF
+        value = self.tables[copy][number]
+        in_error = value is not None and parity(value) == 1
         good = (word1 & 0xFF) == hec(word0, word1)
-        good = good and value is not None and value >> 31 & 1 and value & 0xFFFF
+        good = good and value is not None and value >> VALID_BIT & 1 and value & 0xFFFF and not in_error
+        found = (copy, number) if in_error else None
         if not good:
             self.count_header(lane, cell.arrival + 12)
-            return None
-        return (cell, value & 0xFFFF, value >> 16 & 3)
+            return None, found
+        return (cell, value & 0xFFFF, value >> 16 & 3), found
 
     def step(self, data, valid, soc, ready):
         """Advance one cycle; returns the egress (valid, soc, data) of the cycle."""
         c = self.cycle
+        enable = self.enable
         for address, value in self.writes:
             self.apply(address, value)
         self.writes = []
@@ -340,12 +391,17 @@ class Fabric:
                 elif self.enable:
                     self.count_header(lane, c + 2)
 
-        # Look up at tp = 10, when the tags load
+        # Look up at tp = 10 with ENABLE as before this cycle's writes; the lowest link in error is
+        # recorded at the end of tp = 11
+        self.record(self.error_found)
+        self.error_found = None
         if self.base is not None and c > self.base and (c - self.base) % CELL_WORDS == 11:
             tags = [None] * LINKS
             for lane, cell in enumerate(self.ingress):
                 if cell is not None and cell.arrival == c - 11:
-                    tags[lane] = self.lookup(lane, cell)
+                    tags[lane], error = self.lookup(lane, cell, enable)
+                    if self.error_found is None:
+                        self.error_found = error
             for group in self.groups:
                 group.tags = tags
 
@@ -371,8 +427,8 @@ class Driver:
         self.received = [[] for _ in range(LINKS)]
         self.busy_cycles = [0] * LINKS
 
-    def cell_time(self, cells, ready=None, framing=()):
-        """cells maps lane to 32 words; framing lists (lane, word) in_soc pulses."""
+    def cell_time(self, cells, ready=None, framing=(), before=None):
+        """cells maps lane to 32 words; framing lists (lane, word) in_soc pulses; before(cycle) runs ahead of each step."""
         base = self.fabric.cycle
         for w in range(CELL_WORDS):
             data = [self.random.getrandbits(16) for _ in range(LINKS)]
@@ -387,6 +443,8 @@ class Driver:
                 if word == w:
                     valid[lane] = soc[lane] = 1
             cycle = self.fabric.cycle
+            if before:
+                before(cycle)
             levels = ready(cycle) if ready else [1] * LINKS
             out = self.fabric.step(data, valid, soc, levels)
             for k, (v, s, d) in enumerate(out):
@@ -624,9 +682,145 @@ def selftest_workload():
     check(sum(fabric.cdrop) == 0, "no contention drops")
 
 
+def error_word(error, copy, number):
+    return int(error) | copy << 1 | number << 16
+
+
+def selftest_table_check():
+    print("Table check")
+    fabric = Fabric()
+    check(fabric.read(TABLE_ERROR) == 0, "TABLE_ERROR reads 0 after reset")
+    entries = {n: entry(1 << (n % LINKS), n % 4, reserved=37 * n) | (n & 1) << CHECK_BIT for n in range(32)}
+    entries[40] = entry(0x00F0, 2, valid=False)
+    setup(fabric, entries)
+    check(all(parity(fabric.read(TABLE + 4 * n)) == 0 for n in entries), "every written entry holds an even number of ones")
+    check(fabric.read(TABLE + 4 * 3) & ~(1 << CHECK_BIT) == entries[3] & ~(1 << CHECK_BIT),
+          "a read returns the written bits 31 and 29:0")
+    fabric.write(TABLE_ERROR, 0xFFFFFFFF)
+    fabric.settle()
+    check(fabric.read(TABLE_ERROR) == 0, "a write while ERROR is clear sets nothing")
+    driver = Driver(fabric)
+
+    def cell(number, tag):
+        return make_cell(number, [tag] * 30)
+
+    def received(k):
+        return [words[2] for _, words in driver.received[k]]
+
+    # Clean table
+    driver.cell_time({lane: cell(lane, lane) for lane in range(LINKS)})
+    driver.idle(2)
+    check(fabric.read(TABLE_ERROR) == 0 and sum(fabric.hdrop) == 0, "a table written through the port raises no error")
+
+    # One upset in copy 0
+    fabric.upset(0, 3, 9)
+    driver.cell_time({0: cell(3, 100), 8: cell(3, 101)})
+    driver.idle(3)
+    check(fabric.hdrop[0] == 1 and fabric.hdrop[8] == 0, "copy 0 in error drops link 0's cell, copy 1 serves link 8")
+    check(received(3) == [3, 101] and received(9) == [9], "only link 8's cell reaches an output")
+    check(fabric.read(TABLE_ERROR) == error_word(1, 0, 3), "ERROR with copy 0 and entry 3")
+    check(fabric.read(TABLE + 4 * 3) == checked(entries[3]) ^ 1 << 9, "a table read returns the stored word")
+    check(fabric.read(TABLE_ERROR) == error_word(1, 0, 3), "the table read records nothing")
+
+    # Later errors keep the first record
+    fabric.upset(1, 5, CHECK_BIT)
+    driver.cell_time({9: cell(5, 102)})
+    driver.idle(2)
+    check(fabric.hdrop[9] == 1 and fabric.read(TABLE_ERROR) == error_word(1, 0, 3), "a later error counts and keeps the record")
+    fabric.write(TABLE_ERROR, 0)
+    fabric.settle()
+    check(fabric.read(TABLE_ERROR) == error_word(0, 0, 3), "a clear keeps COPY and ENTRY")
+
+    # Two links in one cell time
+    fabric.upset(0, 7, VALID_BIT)
+    driver.cell_time({7: cell(7, 103), 8: cell(5, 104)})
+    driver.idle(2)
+    check(fabric.read(TABLE_ERROR) == error_word(1, 0, 7), "link 7 is recorded before link 8")
+    check(fabric.hdrop[7] == 1 and fabric.hdrop[8] == 1, "both cells count one drop, valid bit upset included")
+
+    # Clear at the edge that records an error, and one cycle later
+    for delay, expected in ((0, error_word(1, 0, 9)), (1, error_word(0, 1, 5))):
+        fabric.upset(0, 9, 20)
+        fabric.write(TABLE_ERROR, 0)
+        fabric.settle()
+        driver.cell_time({12: cell(5, 105)})
+
+        def clear(cycle, delay=delay):
+            if (cycle - fabric.base) % CELL_WORDS == 12 + delay:
+                fabric.write(TABLE_ERROR, 0)
+
+        driver.cell_time({2: cell(9, 106)}, before=clear)
+        driver.idle(1)
+        check(fabric.read(TABLE_ERROR) == expected, "clear %d cycles after the error's edge leaves %08x" % (delay, expected))
+        fabric.upset(0, 9, 20)
+
+    # ENABLE clear
+    fabric.write(TABLE_ERROR, 0)
+    fabric.write(CONTROL, 0)
+    fabric.settle()
+    before = list(fabric.hdrop)
+    driver.cell_time({0: cell(3, 107), 15: cell(5, 108)})
+    driver.idle(2)
+    check(fabric.hdrop == before and fabric.read(TABLE_ERROR) == error_word(0, 1, 5), "nothing counted or recorded while ENABLE is clear")
+    fabric.write(CONTROL, 1)
+    fabric.settle()
+
+    # ENABLE written at the end of tp = 9 and of tp = 10
+    fabric.upset(0, 9, 20)
+    for value in (0, 1):
+        for phase, decided in ((9, value), (10, 1 - value)):
+            fabric.write(CONTROL, 1 - value)
+            fabric.write(TABLE_ERROR, 0)
+            fabric.write(HDROP + 4 * 6, 0)
+            fabric.settle()
+
+            def enable_write(cycle, phase=phase, value=value):
+                if (cycle - fabric.base) % CELL_WORDS == phase + 1:
+                    fabric.write(CONTROL, value)
+
+            driver.cell_time({6: cell(9, 114)}, before=enable_write)
+            driver.idle(2)
+            check(fabric.hdrop[6] == decided and fabric.read(TABLE_ERROR) & 1 == decided,
+                  "ENABLE %s at the end of tp = %d: drop and record %s" % ("set" if value else "cleared", phase,
+                                                                          "both" if decided else "neither"))
+    fabric.upset(0, 9, 20)
+
+    # Invalid entry, and a wrong HEC
+    fabric.upset(0, 40, 5)
+    bad = cell(11, 109)
+    bad[1] ^= 0x0100
+    driver.cell_time({4: cell(40, 110)})
+    driver.idle(2)
+    check(fabric.hdrop[4] == 1 and fabric.read(TABLE_ERROR) == error_word(1, 0, 40), "an invalid entry in error counts once and is recorded")
+    fabric.write(TABLE_ERROR, 0)
+    fabric.upset(1, 11, 17)
+    driver.cell_time({11: bad})
+    driver.idle(2)
+    check(fabric.hdrop[11] == 1 and fabric.read(TABLE_ERROR) == error_word(1, 1, 11), "a wrong HEC and an error count once and are recorded")
+
+    # Reset keeps the table and its errors
+    fabric.reset()
+    check(fabric.read(TABLE_ERROR) == 0, "reset clears TABLE_ERROR")
+    setup(fabric, {})
+    driver.cell_time({0: cell(3, 111)})
+    driver.idle(2)
+    check(fabric.hdrop[0] == 1 and fabric.read(TABLE_ERROR) == error_word(1, 0, 3), "an error kept through reset is found again")
+
+    # Rewrite repairs
+    for number in (3, 5, 7, 11, 40):
+        fabric.write(TABLE + 4 * number, entries[number])
+    fabric.write(TABLE_ERROR, 0)
+    fabric.settle()
+    driver.cell_time({0: cell(3, 112), 8: cell(5, 113)})
+    driver.idle(3)
+    check(fabric.hdrop[0] == 1 and fabric.read(TABLE_ERROR) == error_word(0, 0, 3), "rewritten entries pass their check")
+    check(received(3)[-1] == 112 and received(5)[-1] == 113, "rewritten entries switch again")
+
+
 def selftest():
     tests = [selftest_hec, selftest_latency, selftest_knockout, selftest_fairness, selftest_multicast,
-             selftest_stalled_output, selftest_buffer_full, selftest_counters, selftest_errors, selftest_workload]
+             selftest_stalled_output, selftest_buffer_full, selftest_counters, selftest_errors, selftest_workload,
+             selftest_table_check]
     for test in tests:
         test()
     print("%d passed, 0 failed" % len(tests))
