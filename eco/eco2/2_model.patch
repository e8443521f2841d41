--- a/model/ddm_model.py
+++ b/model/ddm_model.py
@@ -8,6 +8,7 @@
 TILE_BEATS = 2048
 NODE_ID = 0x10
 LOSS_TOP = 0xFFFF  # DROPPED and FRAME_ERRORS hold here until a core reset
+NEW_LOSSES = 0x0008  # FLAGS bit, and the data bit of a FLAGS read that clears it
 RESET_PATTERN = (0, 1, 2, 3, 4, 5, 6, 7)
 
 # NUMBER FORMATS
@@ -390,7 +391,8 @@
     and including the first cube_tlast. A commit written over the ring starts at once
     when the ring side is idle and is applied when the caller calls commit(). Status
     registers read the core's live counters, where the block shows its last status
-    transfer.
+    transfer. For the same reason a loss shows in FLAGS at once, and a status copy
+    cannot meet a clearing read.
     """
 
     def __init__(self, engines=2):
@@ -423,6 +425,7 @@
         self.dropped = 0
         self.frame_errors = 0
         self.pattern_refused = False
+        self.new_losses = True
 
         # A request still high is acknowledged without applying it.
         if self.commit_busy:
@@ -435,6 +438,7 @@
         self.commit_request = False
         self.commit_busy = False
         self.holding = None
+        self.new_losses = True
 
     # CUBE STREAM
 
@@ -478,6 +482,7 @@
             self._free(half)
             self.filling = None
             self.frame_errors = min(self.frame_errors + 1, LOSS_TOP)
+            self.new_losses = True
             self.discard = not last
             status = 'error'
         else:
@@ -533,6 +538,7 @@
 
         # lost
         self.dropped = min(self.dropped + 1, LOSS_TOP)
+        self.new_losses = True
         return 'drop'
 
     def _gather(self, half, fields, word):
@@ -595,7 +601,10 @@
         if fields['node'] != NODE_ID:
             return frame
         if fields['read']:
-            return (frame & ~0xFFFF) | self.read_register(fields['address'])
+            value = self.read_register(fields['address'])
+            if fields['address'] == 0x34 and fields['data'] & NEW_LOSSES:
+                self.new_losses = False
+            return (frame & ~0xFFFF) | value
         self.write_register(fields['address'], fields['data'])
         return frame
 
@@ -624,7 +633,7 @@
             return self.frame_errors
         if address == 0x34:
             return (int(self.pattern_refused) | self.config['enable'] << 1
-                    | int(self.commit_busy) << 2)
+                    | int(self.commit_busy) << 2 | NEW_LOSSES * self.new_losses)
         return 0
 
     def write_register(self, address, data):
--- a/model/tests/test_block.py
+++ b/model/tests/test_block.py
@@ -117,7 +117,7 @@
     assert word == pack_candidate(1, 0, 4)
     assert outcome[0]['beats'] == expected_packet(block, beats, 1, 0, 4, 0)['beats']
     assert block.status() == {'COMMITS': 1, 'RESULTS': 1, 'DROPPED': 1, 'FRAME_ERRORS': 0,
-                              'FLAGS': 2}
+                              'FLAGS': 0xA}
 
 
 def test_candidate_before_first_beat_waits():
@@ -260,8 +260,9 @@
     assert read(block, 0x03) == 0x01F5
     for address in [0x10 + m for m in range(6)] + [0x20 + m for m in range(6)]:
         assert read(block, address) == 0
-    for address in range(0x30, 0x35):
+    for address in range(0x30, 0x34):
         assert read(block, address) == 0
+    assert read(block, 0x34) == 8
     assert read(block, 0x16) == 0
     assert read(block, 0xFF) == 0
     assert Block(engines=3).read_register(0x00) == 0xDD03
@@ -292,13 +293,13 @@
     write(block, 0x12, 0xC000)
     write(block, 0x21, 0x0123)
     write(block, 0x01, 0x0003)
-    assert read(block, 0x34) == 4
+    assert read(block, 0x34) == 0xC
     assert block.commit() == 'applied'
     assert block.config == {'enable': 1, 'pattern': [0, 2, 4, 6, 1, 3, 5, 7],
                             'tx_offset': [0, 0, 0xC000, 0, 0, 0],
                             'beam_step': [0, 0x0123, 0, 0, 0, 0]}
     assert read(block, 0x30) == 1
-    assert read(block, 0x34) == 2
+    assert read(block, 0x34) == 0xA
 
 
 def test_four_apart_pattern_is_refused():
@@ -347,7 +348,7 @@
     assert block.commit() == 'applied'
     assert block.config['tx_offset'][0] == 2
     assert read(block, 0x30) == 2
-    assert read(block, 0x34) == 2
+    assert read(block, 0x34) == 0xA
 
 
 def test_ring_reset_abandons_commit():
@@ -355,7 +356,7 @@
     write(block, 0x10, 0x7777)
     write(block, 0x01, 0x0002)
     block.ring_reset()
-    assert read(block, 0x34) == 2
+    assert read(block, 0x34) == 0xA
     assert read(block, 0x10) == 0
     assert read(block, 0x02) == 0x4688
     assert block.config['enable'] == 1
@@ -370,7 +371,7 @@
     block.core_reset()
     assert block.config['enable'] == 0
     assert read(block, 0x30) == 0
-    assert read(block, 0x34) == 4
+    assert read(block, 0x34) == 0xC
     assert read(block, 0x01) == 1
     assert block.commit() == 'applied'
     assert block.config['tx_offset'][0] == 0x7777
@@ -441,3 +442,57 @@
         assert len(block.candidate(pack_candidate(tag, 0, 1, tag=tag))) == 1
     assert read(block, 0x31) == 1
     assert [packet['tag'] for packet in block.results] == [0, 1, 2]
+
+
+# NEW LOSSES
+
+def clear_losses(block):
+    """A FLAGS read with data bit 3 set; returns new_losses as it read."""
+    frame = block.ring_frame(pack_frame(True, NODE_ID, 0x34, 0x0008))
+    return unpack_frame(frame)['data'] >> 3 & 1
+
+
+def test_resets_set_new_losses():
+    block = enabled_block(newest=0)
+    assert clear_losses(block) == 1
+    assert clear_losses(block) == 0
+    block.ring_reset()
+    assert read(block, 0x34) & 8
+    assert clear_losses(block) == 1
+    assert clear_losses(block) == 0
+    block.core_reset()
+    assert read(block, 0x34) == 8
+    assert clear_losses(block) == 1
+    assert read(block, 0x34) == 0
+
+
+def test_only_a_clearing_flags_read_clears_new_losses():
+    block = enabled_block(newest=40)
+    assert clear_losses(block) == 1
+    assert block.candidate(pack_candidate(0, 0, 40)) == 'drop'
+    frames = [pack_frame(True, NODE_ID, 0x34, 0xFFF7), pack_frame(True, NODE_ID, 0x34, 0),
+              pack_frame(False, NODE_ID, 0x34, 0xFFFF), pack_frame(True, 0x11, 0x34, 0xFFFF)]
+    frames += [pack_frame(True, NODE_ID, address, 0xFFFF) for address in range(0x34)]
+    for frame in frames:
+        block.ring_frame(frame)
+        assert block.read_register(0x34) & 8
+    assert clear_losses(block) == 1
+    assert clear_losses(block) == 0
+    assert block.cube_beat(ZERO_BEAT, 40, True) == 'error'
+    assert read(block, 0x34) == 0xA
+    assert clear_losses(block) == 1
+    assert read(block, 0x34) == 2
+
+
+def test_new_losses_with_counters_at_the_top():
+    block = enabled_block(newest=40)
+    block.dropped = 0xFFFF
+    block.frame_errors = 0xFFFF
+    assert clear_losses(block) == 1
+    assert block.candidate(pack_candidate(0, 0, 40)) == 'drop'
+    assert clear_losses(block) == 1
+    assert block.cube_beat(ZERO_BEAT, 40, True) == 'error'
+    assert clear_losses(block) == 1
+    assert clear_losses(block) == 0
+    assert block.status()['DROPPED'] == 0xFFFF
+    assert block.status()['FRAME_ERRORS'] == 0xFFFF
