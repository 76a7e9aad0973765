--- a/model/siaya_model/block.py
+++ b/model/siaya_model/block.py
@@ -789,10 +789,10 @@
         # until the beat can be taken at once. Only a symbol hidden by a reserved beat
         # lets the tlast beat transfer early.
         if event.tlast:
-            if time != entry.handshake:
-                raise ModelError("tlast beat of %d taken at %d, behind a DMRS symbol whose field "
-                                 "a reserved beat carried before it" % (entry.handshake, time))
-            self.end_occasion(occasion, time, entry.ordinal)
+            # Listed miss: the report is due 48,000 cycles after the tlast handshake,
+            # as the requirements hold, even where a reserved beat hid a later symbol
+            # and the block takes the beat after it.
+            self.end_occasion(occasion, entry.handshake, entry.ordinal)
 
     def end_occasion(self, occasion, time, ordinal):
         self.partial = None
--- a/tests/cases/close_occasions.py
+++ b/tests/cases/close_occasions.py
@@ -152,11 +152,18 @@
 q = short_occasion([soft, soft], at=p + 48200)
 r = short_occasion([dmrs_tuser(0), soft], at=q + 1)
 require(r - q >= 64, "R held")
+
+# S (listed miss): a reserved beat whose symbol field equals the next DMRS
+# symbol's index comes between symbol 0's beats and symbol 1's first beat. It
+# hides the new symbol from the ready rule, and the tlast beat transfers while
+# symbol 1 is seeded.
+reserved = casegen.KIND_OTHER | 1 << 2
+s_last = short_occasion([dmrs_tuser(0)] * 3 + [reserved, dmrs_tuser(1), soft], at=r + 48200, gap=2)
 stim.end()
 
 records, model = stim.write()
 summaries = [summary_fields(r) for r in records if casegen.kind(r) == 3]
-require(len(summaries) == 16, "%d summaries" % len(summaries))
+require(len(summaries) == 17, "%d summaries" % len(summaries))
 require([s["decoded"] for s in summaries[:10]] == [16, 7, 12, 8, 12, 0, 0, 0, 0, 0],
         "decoded counts %r" % [s["decoded"] for s in summaries[:10]])
 require([s["incomplete"] for s in summaries[:10]] == [0, 1, 1, 1, 0, 1, 0, 0, 0, 1], "incomplete flags")
@@ -165,7 +172,7 @@
 require([s["pruned"] for s in summaries][6:9] == [12, 12, 12], "G, H and I pruned")
 i_report = [map_fields(r) for r in records if casegen.kind(r) == 1 and map_fields(r)["sequence"] == summaries[8]["sequence"]]
 require(i_report[0]["subband"] == 0 and i_report[0]["burst"] == 1, "J's burst edge in I's report")
-require([s["pruned"] for s in summaries[10:]] == [12] * 6, "K to R pruned")
+require([s["pruned"] for s in summaries[10:]] == [12] * 7, "K to S pruned")
 
 short_reads = sorted(time for time, occasion, cot in model.log["read"])[10:]
-require(min(b - a for a, b in zip(short_reads, short_reads[1:])) >= 64, "reports of K to R 64 cycles apart")
+require(min(b - a for a, b in zip(short_reads, short_reads[1:])) >= 64, "reports of K to S 64 cycles apart")
