--- a/model/ddm_model.py
+++ b/model/ddm_model.py
@@ -7,6 +7,7 @@
 HYPS = 6
 TILE_BEATS = 2048
 NODE_ID = 0x10
+LOSS_TOP = 0xFFFF  # DROPPED and FRAME_ERRORS hold here until a core reset
 RESET_PATTERN = (0, 1, 2, 3, 4, 5, 6, 7)
 
 # NUMBER FORMATS
@@ -476,7 +477,7 @@
         elif last or count == TILE_BEATS:
             self._free(half)
             self.filling = None
-            self.frame_errors = (self.frame_errors + 1) & 0xFFFF
+            self.frame_errors = min(self.frame_errors + 1, LOSS_TOP)
             self.discard = not last
             status = 'error'
         else:
@@ -531,7 +532,7 @@
             return 'wait'
 
         # lost
-        self.dropped = (self.dropped + 1) & 0xFFFF
+        self.dropped = min(self.dropped + 1, LOSS_TOP)
         return 'drop'
 
     def _gather(self, half, fields, word):
--- a/model/tests/test_block.py
+++ b/model/tests/test_block.py
@@ -375,3 +375,69 @@
     assert block.commit() == 'applied'
     assert block.config['tx_offset'][0] == 0x7777
     assert read(block, 0x30) == 1
+
+
+# COUNTERS
+
+def test_frame_errors_saturate_until_core_reset():
+    block = enabled_block(newest=0)
+    for _ in range(0xFFFE):
+        assert block.cube_beat(ZERO_BEAT, 1, True) == 'error'
+    assert read(block, 0x33) == 0xFFFE
+    assert block.cube_beat(ZERO_BEAT, 1, True) == 'error'
+    assert read(block, 0x33) == 0xFFFF
+    send_tile(block, 2, count=5, last_at=4)
+    for _ in range(1000):
+        block.cube_beat(ZERO_BEAT, 1, True)
+    assert read(block, 0x33) == 0xFFFF
+
+    block.core_reset()
+    assert read(block, 0x33) == 0
+    block.commit()
+    assert block.cube_beat(ZERO_BEAT, 1, True) == 'discard'
+    assert block.cube_beat(ZERO_BEAT, 1, True) == 'error'
+    assert read(block, 0x33) == 1
+
+
+def test_dropped_saturates_until_core_reset():
+    block = enabled_block(newest=40)
+    for count in range(0xFFFE):
+        word = pack_candidate(count % 32, 0, 40 - count % 33, tag=count & 0xFFFF,
+                              release=count % 5 == 0)
+        assert block.candidate(word) == 'drop'
+    assert read(block, 0x32) == 0xFFFE
+    assert block.candidate(pack_candidate(0, 0, 40)) == 'drop'
+    assert read(block, 0x32) == 0xFFFF
+    for _ in range(1000):
+        block.candidate(pack_candidate(1, 1, 39, last=True))
+    assert read(block, 0x32) == 0xFFFF
+    assert block.status()['FRAME_ERRORS'] == 0
+
+    block.core_reset()
+    assert read(block, 0x32) == 0
+    block.commit()
+    block.cube_beat(ZERO_BEAT, 40, True)
+    assert block.candidate(pack_candidate(0, 0, 40)) == 'drop'
+    assert read(block, 0x32) == 1
+
+
+def test_commits_wrap():
+    block = Block()
+    for _ in range(0xFFFF):
+        assert block.commit() == 'applied'
+    assert read(block, 0x30) == 0xFFFF
+    assert block.commit() == 'applied'
+    assert read(block, 0x30) == 0
+    assert block.commit() == 'applied'
+    assert read(block, 0x30) == 1
+
+
+def test_results_wrap():
+    # A gather takes about a millisecond here, so the count is started near its top.
+    block = enabled_block(newest=0)
+    send_tile(block, 1)
+    block.sent = 0xFFFE
+    for tag in range(3):
+        assert len(block.candidate(pack_candidate(tag, 0, 1, tag=tag))) == 1
+    assert read(block, 0x31) == 1
+    assert [packet['tag'] for packet in block.results] == [0, 1, 2]
