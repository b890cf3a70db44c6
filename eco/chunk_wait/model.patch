--- a/model/binner_model.py
+++ b/model/binner_model.py
@@ -27,11 +27,12 @@
 ENTRIES = 0x028
 LINKS = 0x02C
 STALL_CYCLES = 0x030
+CHUNK_WAITS = 0x034
 BREAKPOINTS = 0x400
 TABLES = 0x800
 WORD_WINDOW = 0x200
 
-COUNTERS = (TRIANGLES, CULLED, ENTRIES, LINKS, STALL_CYCLES)
+COUNTERS = (TRIANGLES, CULLED, ENTRIES, LINKS, STALL_CYCLES, CHUNK_WAITS)
 
 # script operations
 OP_END = 0x00
@@ -180,6 +181,7 @@
         self.frame = 0
         self.chunks_taken = 0
         self.history = []
+        self.chunks_offered = True
         self.reset()
 
     def reset(self):
@@ -210,6 +212,11 @@
         self.appended_since_flush = False
         self.drained = True
 
+        # the clear drops every held pointer and any waiting crossing
+        self.out_of_chunks = not self.chunks_offered
+        self.crossing_waits = False
+        self.chunk_waits = 0
+
     def store(self, chunk, slot, kind, value):
         held = self.memory.get((chunk, slot))
         if held and held[0] == self.frame and held[1] != KIND_END:
@@ -224,6 +231,11 @@
             self.store(chunk, fill, KIND_PRIMITIVE, primitive)
             self.tails[key] = (chunk, fill + 1)
             return 0
+        # whether a crossing waits depends on timing, unless no pointer is
+        # held and none comes, when it waits until the supply returns
+        self.chunk_waits = None
+        if self.out_of_chunks:
+            self.crossing_waits = True
         following = ("free", self.chunks_taken)
         self.chunks_taken += 1
         self.store(chunk, CHUNK_LAST_SLOT, KIND_LINK, following)
@@ -241,6 +253,22 @@
         self.appended_since_flush = False
         self.last_flush = {"columns": self.columns, "rows": self.rows, "head base": self.head_base, "frame": self.frame}
 
+    # free-chunk stream
+
+    def supply(self, offered):
+        self.chunks_offered = offered
+        if offered:
+            # waiting crossings resume one a cycle, so where the count stops depends on timing
+            self.out_of_chunks = False
+            self.crossing_waits = False
+
+    def chunk_wait_rise(self, cycles):
+        if self.crossing_waits:
+            return cycles
+        if self.chunk_waits is not None:
+            return 0
+        raise ModelError("chunk waits depend on timing once a crossing has met the free-chunk stream")
+
     def walk(self, key):
         _, row, col = split_key(key)
         chunk = ("head", head_chunk(self.head_base, key))
@@ -335,11 +363,29 @@
         if address & 3:
             raise ModelError(f"unaligned address {address:#05x}")
         self.settle(address)
+        if self.crossing_waits and self.write_drains(address, data, strobe):
+            # no pointer comes, so the drain gives up at its time-out
+            return SLVERR
         response = self.apply_write(address, data, strobe)
         if response == OKAY:
             self.drained = True
         return response
 
+    def write_drains(self, address, data, strobe):
+        if address in (CONTROL, HEAD_BASE):
+            return True
+        if address == COMMAND:
+            command = data & strobe_mask(strobe)
+            return command & 3 == 2
+        if address == GRID:
+            value = merge(self.grid_word(), data, strobe)
+            return 1 <= value & 0x3F <= GRID_LIMIT and 1 <= value >> 8 & 0x3F <= GRID_LIMIT
+        if BREAKPOINTS <= address < BREAKPOINTS + WORD_WINDOW:
+            return True
+        if TABLES <= address < TABLES + WORD_WINDOW:
+            return strobe == 0xF
+        return False
+
     def apply_write(self, address, data, strobe):
         if address == CONTROL:
             self.control = merge(self.control, data, strobe) & 3
@@ -414,6 +460,10 @@
             if self.stall_cycles is None:
                 raise ModelError("stall cycles are known only right after a clear")
             return OKAY, self.stall_cycles
+        if address == CHUNK_WAITS:
+            if self.chunk_waits is None:
+                raise ModelError("chunk waits depend on timing once a crossing has met the free-chunk stream")
+            return OKAY, self.chunk_waits
 
         if BREAKPOINTS <= address < BREAKPOINTS + WORD_WINDOW:
             self.settle(address)
@@ -423,6 +473,8 @@
             value = self.tables[(address - TABLES) >> 2]
         else:
             return SLVERR, 0
+        if self.crossing_waits:
+            return SLVERR, 0
         if value is None:
             raise ModelError(f"word {address:#05x} read before it was written")
         self.drained = True
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -9,7 +9,7 @@
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 
 from binner_model import (  # noqa: E402
-    BREAKPOINTS, CONTROL, COMMAND, CULLED, ENTRIES, GRID, HEAD_BASE, LINKS, OKAY, SLVERR,
+    BREAKPOINTS, CHUNK_WAITS, CONTROL, COMMAND, CULLED, ENTRIES, GRID, HEAD_BASE, LINKS, OKAY, SLVERR,
     STALL_CYCLES, TABLES, TRIANGLES, Binner, encode_read, encode_vertex, encode_write,
     head_chunk, list_words, vertex_word, warp_coordinate, word_index, count_words, BIN_KEYS,
 )
@@ -368,7 +368,9 @@
     case.read(HEAD_BASE)
     case.read(COMMAND)
     case.read(0x014, expect=SLVERR)
-    case.read(0x034, expect=SLVERR)
+    case.read(CHUNK_WAITS)
+    case.read(0x038, expect=SLVERR)
+    case.read(0x03C, expect=SLVERR)
     case.read(0xC00, expect=SLVERR)
     case.start()
     warps = load_random_warps(case)
@@ -438,6 +440,9 @@
 
     # decoding of writes
     case.write(TRIANGLES, 0x55)
+    case.write(CHUNK_WAITS, 0xFFFFFFFF)
+    case.read(CHUNK_WAITS)
+    case.write(0x038, 0x1, expect=SLVERR)
     case.write(0x700, 0x1234, expect=SLVERR)
     case.write(0x040, 0x1, expect=SLVERR)
     case.write(COMMAND, 0)
@@ -449,6 +454,7 @@
     case.write(COMMAND, 3)
     case.counters()
     case.read(STALL_CYCLES)
+    case.read(CHUNK_WAITS)
 
     # grid grows for the last frame, all of it flushed at the end
     case.write(GRID, 20 << 8 | 32)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -302,10 +302,129 @@
     send(block, inside(1, 1), 3)
     block.write(bm.HEAD_BASE, 0x00ABCDEF)
     assert block.read(bm.HEAD_BASE) == (bm.OKAY, 0xABCDEF)
-    assert [block.read(address)[1] for address in bm.COUNTERS] == [0, 0, 0, 0, 0]
+    assert [block.read(address)[1] for address in bm.COUNTERS] == [0, 0, 0, 0, 0, 0]
     assert block.tails[bm.bin_key(0, 1, 1)] == (("head", 0xABCDEF + 33), 9)
 
 
+def cross(block):
+    # column 6 of row 7 starts at slot 62
+    start = block.links
+    while block.links == start:
+        send(block, inside(6, 7), 0x40 + block.triangles)
+
+
+def timing_dependent(call):
+    try:
+        call()
+    except bm.ModelError:
+        return True
+    return False
+
+
+def test_chunk_wait_register():
+    block = identity_block()
+    assert block.read(bm.CHUNK_WAITS) == (bm.OKAY, 0)
+    assert block.write(bm.CHUNK_WAITS, 0xFFFFFFFF) == bm.OKAY
+    assert block.read(bm.CHUNK_WAITS) == (bm.OKAY, 0)
+
+    # the neighbours still refuse
+    for address in (0x014, 0x038, 0x03C):
+        assert block.write(address, 1) == bm.SLVERR
+        assert block.read(address) == (bm.SLVERR, 0)
+
+
+def test_chunk_waits_zero_until_a_crossing():
+    block = identity_block()
+    send(block, inside(1, 1), 1)
+    send(block, inside(6, 7), 2)
+    assert block.read(bm.CHUNK_WAITS) == (bm.OKAY, 0)
+    assert block.chunk_wait_rise(100) == 0
+
+    # with pointers offered, whether the crossing waited depends on timing
+    cross(block)
+    assert timing_dependent(lambda: block.read(bm.CHUNK_WAITS))
+    assert timing_dependent(lambda: block.chunk_wait_rise(100))
+
+    # every clear restarts the count, the head base write's and the reset's too
+    block.write(bm.COMMAND, 1)
+    assert block.read(bm.CHUNK_WAITS) == (bm.OKAY, 0)
+    cross(block)
+    block.write(bm.HEAD_BASE, 0x2000)
+    assert block.read(bm.CHUNK_WAITS) == (bm.OKAY, 0)
+    cross(block)
+    block.write(bm.COMMAND, 3)
+    assert block.read(bm.CHUNK_WAITS) == (bm.OKAY, 0)
+    cross(block)
+    block.reset()
+    assert block.read(bm.CHUNK_WAITS) == (bm.OKAY, 0)
+
+
+def test_crossing_waits_while_no_pointer_comes():
+    block = identity_block()
+    block.supply(False)
+    block.write(bm.COMMAND, 1)
+    send(block, inside(6, 7), 1)
+    assert block.chunk_wait_rise(500) == 0
+
+    # every cycle counts from the crossing on, from a start that depends on timing
+    cross(block)
+    assert block.chunk_wait_rise(500) == 500
+    assert timing_dependent(lambda: block.read(bm.CHUNK_WAITS))
+
+    # accesses that drain give up and change nothing
+    table = bm.TABLES + 4 * bm.word_index(0, 0, 1)
+    assert block.write(bm.COMMAND, 2) == bm.SLVERR
+    assert block.read(bm.BREAKPOINTS) == (bm.SLVERR, 0)
+    assert block.write(table, 0x1234) == bm.SLVERR
+    assert block.write(bm.CONTROL, 1) == bm.SLVERR
+    assert block.write(bm.GRID, 0x0404) == bm.SLVERR
+    assert block.write(bm.HEAD_BASE, 0x5000) == bm.SLVERR
+    assert (block.control, block.grid_word(), block.head_base, block.tables[1]) == (0, 0x0808, 0, None)
+
+    # accesses answered at once are not held up, and counter writes are ignored
+    assert block.write(bm.GRID, 0x0021) == bm.SLVERR
+    assert block.write(bm.COMMAND, 0) == bm.OKAY
+    assert block.write(bm.CHUNK_WAITS, 0) == bm.OKAY
+    assert block.read(bm.GRID) == (bm.OKAY, 0x0808)
+    assert block.chunk_wait_rise(1024) == 1024
+
+    # a clear drops the crossing and leaves the block with no pointer
+    block.write(bm.COMMAND, 1)
+    assert block.read(bm.CHUNK_WAITS) == (bm.OKAY, 0)
+    assert block.write(bm.COMMAND, 2) == bm.OKAY
+    cross(block)
+    assert block.chunk_wait_rise(64) == 64
+    block.reset()
+    assert block.read(bm.CHUNK_WAITS) == (bm.OKAY, 0)
+    assert block.write(bm.GRID, 0x0808) == bm.OKAY
+    cross(block)
+    assert block.chunk_wait_rise(64) == 64
+
+
+def test_chunk_wait_count_opens_when_pointers_may_be_held():
+    # the supply stops in mid-frame, so pointers may still be held
+    block = identity_block()
+    block.supply(False)
+    cross(block)
+    assert timing_dependent(lambda: block.chunk_wait_rise(10))
+    assert block.write(bm.COMMAND, 2) == bm.OKAY
+
+    # the supply returns to a waiting crossing, which then resumes
+    block.write(bm.COMMAND, 1)
+    cross(block)
+    assert block.chunk_wait_rise(10) == 10
+    block.supply(True)
+    assert timing_dependent(lambda: block.chunk_wait_rise(10))
+    assert timing_dependent(lambda: block.read(bm.CHUNK_WAITS))
+    assert block.write(bm.COMMAND, 2) == bm.OKAY
+    assert block.lists()[bm.bin_key(0, 7, 6)] == [0x40, 0x41]
+
+    # the next clear finds pointers offered, so crossings open the count again
+    block.write(bm.COMMAND, 1)
+    cross(block)
+    assert timing_dependent(lambda: block.chunk_wait_rise(10))
+
+
 # cases
 
 def test_cases_match_the_model():
