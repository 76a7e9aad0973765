diff -ruN a/model/siaya_model/block.py b/model/siaya_model/block.py
--- a/model/siaya_model/block.py
+++ b/model/siaya_model/block.py
@@ -399,6 +399,10 @@
         self.pending = []
         self.previous_report = None
         self.last_tlast = None
+        self.owned_until = None
+        self.stall_start = None
+        self.stall_hidden = False
+        self.taken_symbols = []
         self.packet = None
         self.last_symbol = None
         self.slice = []
@@ -572,6 +576,8 @@
         self.admit(time, report)
 
     def release(self, time, occasion):
+        if self.partial is None and not self.free_buffers:
+            self.owned_until = time
         self.pending.remove(occasion)
         self.free_buffers.append(occasion.buffer)
 
@@ -672,6 +678,25 @@
             if self.last_tlast + self.timing.tlast_pass < time < hold_end:
                 time = hold_end + lag
 
+        # tready drops two edges ahead of any stall, so that the tlast handshake stays
+        # cycle 0. Between occasions it is low while both buffers are owned, and it rises
+        # for the third edge after the release.
+        if self.last_tlast is not None and time > self.last_tlast + self.timing.tlast_pass:
+            self.advance(time)
+            if self.partial is None and not self.free_buffers:
+                self.owned_until = self.buffer_free_time(time)
+            if self.owned_until is not None and time < self.owned_until + 3:
+                time = self.owned_until + 3 + lag
+
+        # No beat follows a DMRS beat that starts a symbol until its stall ends. A later
+        # symbol is told by its symbol field against that of the last DMRS beat taken two
+        # edges before it. Where that compare misses the symbol, the two beats already on
+        # their way enter the slice.
+        if self.stall_start is not None and time < self.last_take + 3:
+            passing = 2 if self.stall_hidden else 0
+            if time > self.stall_start + passing:
+                time = self.last_take + 3 + lag
+
         if event.tlast and event.tuser >> 6 in (KIND_SOFT, KIND_DMRS):
             if self.last_tlast is not None and time - self.last_tlast < TLAST_SPACING:
                 raise ModelError("occasion of one beat at %d, right after the tlast at %d"
@@ -718,6 +743,13 @@
         self.last_take = time + entry.stall
         event = entry.event
         kind = event.tuser >> 6
+        self.stall_start = time if entry.stall else None
+        field = (event.tuser >> 2) & 0xF
+        seen = [symbol for taken, symbol in self.taken_symbols if taken <= entry.handshake - 2]
+        self.stall_hidden = (bool(entry.stall) and self.partial is not None
+                             and bool(self.partial.dmrs_beats) and seen[-1:] == [field])
+        if kind == KIND_DMRS:
+            self.taken_symbols = self.taken_symbols[-2:] + [(time, field)]
 
         if kind == KIND_CONFIG:
             self.configuration_beat(event)
@@ -754,9 +786,12 @@
         if len(occasion.soft_beats) < MAX_SOFT_BEATS:
             occasion.soft_beats.append(event.data & ((1 << 60) - 1))
 
-        # Cycle 0 of the occasion is the take of its tlast beat. That is the
-        # handshake unless the beat waited in the slice, as behind a busy buffer.
+        # Cycle 0 of the occasion is its tlast handshake, which the stream holds back
+        # until the beat can be taken at once.
         if event.tlast:
+            if time != entry.handshake:
+                raise ModelError("tlast beat of %d taken at %d, behind a DMRS symbol that the "
+                                 "ready rule missed" % (entry.handshake, time))
             self.end_occasion(occasion, time, entry.ordinal)
 
     def end_occasion(self, occasion, time, ordinal):
diff -ruN a/tests/model/test_block.py b/tests/model/test_block.py
--- a/tests/model/test_block.py
+++ b/tests/model/test_block.py
@@ -143,25 +143,84 @@
         self.assertEqual(times[-3:], [tlast + 1001, tlast + 1002, tlast + block.UPDATE_CYCLE + 2])
 
     def test_symbol_stall_holds_the_beats_behind(self):
-        # The beat that starts the symbol and the two behind it transfer at once.
-        # The next one waits until the first of those two is taken.
+        # The first DMRS beat of an occasion transfers, and the beats behind it wait at
+        # the port until the third edge after its stall ends
         dmrs = [Event(block.OP_BEAT, tuser=0x40 | 3, data=0) for _ in range(4)]
         model = block.Block(block.Timing(symbol_stall=100))
         times = [model.step(event) for event in setup() + dmrs]
         start = times[-4]
-        self.assertEqual(times[-3:], [start + 1, start + 2, start + 103])
+        self.assertEqual(times[-3:], [start + 103, start + 104, start + 105])
 
-    def test_occasion_ends_when_its_tlast_is_taken(self):
-        # Both buffers are held, so the beats of the third occasion wait in the
-        # slice until the first report frees one
+    def test_later_symbol_holds_the_beats_behind(self):
+        # A later symbol's first beat is seen on the port, so it stalls the beats behind
+        # it as the first symbol does
+        dmrs = [Event(block.OP_BEAT, tuser=0x40 | s << 2 | 3, data=0) for s in (0, 0, 0, 1, 1, 1, 1)]
+        model = block.Block(block.Timing(symbol_stall=100))
+        times = [model.step(event) for event in setup() + dmrs]
+        start = times[-4]
+        self.assertEqual(times[-3:], [start + 103, start + 104, start + 105])
+
+    def test_tlast_waits_at_the_port_during_a_stall(self):
+        # A DMRS beat and a tlast beat: the tlast handshake waits for the seeding, so
+        # it is still cycle 0 of the occasion
+        beats = [Event(block.OP_BEAT, tuser=0x40 | 3, data=0, delay=100),
+                 Event(block.OP_BEAT, tuser=SOFT, data=0, tlast=1)]
+        events = setup(threshold=1) + beats + [Event(block.OP_END)]
+        model = block.Block(block.Timing(symbol_stall=100))
+        times = [model.step(event) for event in events]
+        ends = [occasion.end_time for time, occasion in model.log["update"]]
+        self.assertEqual(times[-2], times[-3] + 103)
+        self.assertEqual(ends, [times[-2]])
+
+    def test_short_later_symbol_keeps_cycle_0(self):
+        # A later symbol of one beat right before the tlast
+        dmrs = [Event(block.OP_BEAT, tuser=0x40 | s << 2 | 3, data=0) for s in (0, 0, 0, 1)]
+        events = setup(threshold=1) + dmrs + [Event(block.OP_BEAT, tuser=SOFT, data=0, tlast=1)]
+        model = block.Block(block.Timing(symbol_stall=100))
+        times = [model.step(event) for event in events + [Event(block.OP_END)]]
+        ends = [occasion.end_time for time, occasion in model.log["update"]]
+        self.assertEqual(times[-2], times[-3] + 103)
+        self.assertEqual(ends, [times[-2]])
+
+    def test_reserved_beat_before_a_symbol(self):
+        # A reserved beat taken right before the next symbol's first beat does not hide
+        # it, even with the same symbol field
+        beats = [Event(block.OP_BEAT, tuser=0x40 | s << 2 | 3, data=0) for s in (0, 0, 0)]
+        beats += [Event(block.OP_BEAT, tuser=0xC0 | 1 << 2, data=0),
+                  Event(block.OP_BEAT, tuser=0x40 | 1 << 2 | 3, data=0),
+                  Event(block.OP_BEAT, tuser=SOFT, data=0, tlast=1)]
+        events = setup(threshold=1) + beats + [Event(block.OP_END)]
+        model = block.Block(block.Timing(symbol_stall=100))
+        times = [model.step(event) for event in events]
+        ends = [occasion.end_time for time, occasion in model.log["update"]]
+        self.assertEqual(times[-2], times[-3] + 103)
+        self.assertEqual(ends, [times[-2]])
+
+    def test_reserved_beat_keeps_the_symbol(self):
+        # The same reserved beat one edge earlier leaves the symbol of the last DMRS beat
+        # in place, so the later symbol still holds the tlast beat at the port
+        beats = [Event(block.OP_BEAT, tuser=0x40 | s << 2 | 3, data=0) for s in (0, 0, 0)]
+        beats += [Event(block.OP_BEAT, tuser=0xC0 | 1 << 2, data=0),
+                  Event(block.OP_BEAT, tuser=0x40 | 1 << 2 | 3, data=0, delay=1),
+                  Event(block.OP_BEAT, tuser=SOFT, data=0, tlast=1)]
+        events = setup(threshold=1) + beats + [Event(block.OP_END)]
+        model = block.Block(block.Timing(symbol_stall=100))
+        times = [model.step(event) for event in events]
+        ends = [occasion.end_time for time, occasion in model.log["update"]]
+        self.assertEqual(times[-2], times[-3] + 103)
+        self.assertEqual(ends, [times[-2]])
+
+    def test_third_occasion_waits_for_a_buffer(self):
+        # Both buffers are held, so the beats of the third occasion wait at the port
+        # until the third edge after the first report frees one
         short = occasion(delay=100)[-2:]
         short[0].delay = 100
         events = setup(threshold=1) + occasion() + occasion(delay=100) + short + [Event(block.OP_END)]
         model = block.Block()
         times = [model.step(event) for event in events]
-        self.assertEqual(times[-3:-1], [times[-4] + 101, times[-4] + 102])
         ends = [occasion.end_time for time, occasion in model.log["update"]]
-        self.assertEqual(ends[2], ends[0] + block.REPORT_CYCLE - block.D_MODEL + 1)
+        self.assertEqual(ends[2], ends[0] + block.REPORT_CYCLE - block.D_MODEL + 4)
+        self.assertEqual(times[-3:-1], [ends[2] - 1, ends[2]])
 
 
 class InformationBitsTest(unittest.TestCase):
