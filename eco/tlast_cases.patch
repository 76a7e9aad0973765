--- a/tests/cases/close_occasions.py
+++ b/tests/cases/close_occasions.py
@@ -3,6 +3,8 @@
 # close_occasions.py : occasions close together, west stream hold
 # =============================================================================
 
+import dataclasses
+
 import casegen
 from casegen import Candidate, Setup, map_fields, require, summary_fields
 
@@ -86,15 +88,90 @@
 i = stim.occasion(tiny, 12, 12 & 3, [], lit_cces=[], at=g + 52001)
 j = stim.occasion(tiny, 12, 12 & 3, [], lit_cces=range(2), at=i + 1)
 require(j - i >= 64, "J held")
+
+# =============================================================================
+# Tlast beats that reach the west slice before the block can take them
+# =============================================================================
+# The tlast beat of each occasion below can transfer while an earlier beat
+# waits in the slice or while DMRS search holds the outlet, and its report
+# must still leave 48,000 cycles after that handshake. No CCE passes the
+# energy test, so the few soft bits are never read. The reports are kept 64
+# cycles apart, because the bench measures no latency behind another record.
+SOFT_A = 0x5A5A5A5A5A5A5A5
+SOFT_B = 0x0A5A5A5A5A5A5A5
+
+
+def dmrs_tuser(symbol):
+    return casegen.KIND_DMRS | symbol << 2 | (12 & 3)
+
+
+def short_occasion(tusers, at, gap=0):
+    """Beats of the given kinds, tlast on the last. With a gap, the last two
+    beats are offered that many cycles after the first."""
+    stim.flush(until=at - 1)
+    time = None
+    for index, tuser in enumerate(tusers):
+        dmrs = tuser & 0xC0 == casegen.KIND_DMRS
+        data = 0 if dmrs else (SOFT_A, SOFT_B)[index % 2]
+        last = int(index == len(tusers) - 1)
+        if index == 0:
+            time = stim.beat(tuser, data, last, at=at)
+        elif index == len(tusers) - 2 and gap:
+            time = stim.beat(tuser, data, last, at=time + gap)
+        else:
+            time = stim.beat(tuser, data, last)
+    return time
+
+
+soft = casegen.KIND_SOFT
+
+# K: two soft-bit beats offered while I and J hold both buffers. Both wait in
+# the slice until I's report frees a buffer.
+k = short_occasion([soft, soft], at=i + 47800)
+
+# M: a DMRS beat and the tlast beat with a buffer free. The tlast beat waits
+# while the Gold sequence of the DMRS beat is seeded.
+m = short_occasion([dmrs_tuser(0), soft], at=j + 51500)
+
+# Two DMRS symbols, and RB 260, whose seeding takes about 200 cycles. Only
+# the control table changes, after the map updates of K and M.
+far = dataclasses.replace(tiny, coreset_symbols=2, rb_start=260)
+stim.flush(until=m + 46299)
+stim.configure(far, tables=(0,), at=m + 46300)
+
+# N: the tlast beat is the second entry of the slice, behind a soft-bit beat
+# that waits for the outlet.
+n = short_occasion([dmrs_tuser(0), soft, soft], at=m + 48200)
+
+# P: the second DMRS symbol starts 400 cycles after the first, right before
+# the tlast beat.
+p = short_occasion([dmrs_tuser(0), dmrs_tuser(1), soft], at=n + 3000, gap=400)
+
+# Q without DMRS, then R, whose DMRS beat transfers at edge 1 after Q's tlast.
+# Seeding outlasts the hold, so R's tlast beat at edge 64 waits.
+q = short_occasion([soft, soft], at=p + 48200)
+r = short_occasion([dmrs_tuser(0), soft], at=q + 1)
+require(r - q >= 64, "R held")
+
+# S: a reserved beat whose symbol field equals the next DMRS symbol's index
+# comes between symbol 0's beats and symbol 1's first beat, and the tlast beat
+# follows symbol 1's beat while that symbol is seeded.
+reserved = casegen.KIND_OTHER | 1 << 2
+s_last = short_occasion([dmrs_tuser(0)] * 3 + [reserved, dmrs_tuser(1), soft], at=r + 48200, gap=2)
 stim.end()
 
 records, model = stim.write()
 summaries = [summary_fields(r) for r in records if casegen.kind(r) == 3]
-require([s["decoded"] for s in summaries] == [16, 7, 12, 8, 12, 0, 0, 0, 0, 0],
-        "decoded counts %r" % [s["decoded"] for s in summaries])
-require([s["incomplete"] for s in summaries] == [0, 1, 1, 1, 0, 1, 0, 0, 0, 1], "incomplete flags")
-require([s["applied"] for s in summaries] == [1, 0, 1, 1, 1, 0, 0, 0, 0, 0], "B's DCI abandoned, E's applied")
+require(len(summaries) == 17, "%d summaries" % len(summaries))
+require([s["decoded"] for s in summaries[:10]] == [16, 7, 12, 8, 12, 0, 0, 0, 0, 0],
+        "decoded counts %r" % [s["decoded"] for s in summaries[:10]])
+require([s["incomplete"] for s in summaries[:10]] == [0, 1, 1, 1, 0, 1, 0, 0, 0, 1], "incomplete flags")
+require([s["applied"] for s in summaries[:10]] == [1, 0, 1, 1, 1, 0, 0, 0, 0, 0], "B's DCI abandoned, E's applied")
 require([s["abandoned"] for s in summaries][5] == 12 and summaries[9]["abandoned"] == 12, "F and J abandoned")
 require([s["pruned"] for s in summaries][6:9] == [12, 12, 12], "G, H and I pruned")
 i_report = [map_fields(r) for r in records if casegen.kind(r) == 1 and map_fields(r)["sequence"] == summaries[8]["sequence"]]
 require(i_report[0]["subband"] == 0 and i_report[0]["burst"] == 1, "J's burst edge in I's report")
+require([s["pruned"] for s in summaries[10:]] == [12] * 7, "K to S pruned")
+
+short_reads = sorted(time for time, occasion, cot in model.log["read"])[10:]
+require(min(b - a for a, b in zip(short_reads, short_reads[1:])) >= 64, "reports of K to S 64 cycles apart")
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -23,10 +23,14 @@
                                        48,000 cycles apart, 30 kHz slots
    basic             53,290   9        Repetition, puncturing, shortening, N = 64 to 512,
                                        one DCI applied, DRS reports
-   close_occasions   278,028  65       Four occasions closer than the decode budget,
+   close_occasions   477,606  107      Four occasions closer than the decode budget,
                                        abandoned candidates, soft-bit stall, then tiny
                                        CORESETs offered right after a tlast, and a
-                                       burst edge of the later of two close occasions
+                                       burst edge of the later of two close occasions;
+                                       then seven short occasions (K to S), one for each
+                                       way in which a tlast beat can transfer before
+                                       the block takes it, each report checked at
+                                       48,000 cycles after its tlast handshake
    backpressure      149,292  29       Random east ready, then a dropped report and
                                        the overflow flag
    reset             140,558  17       Random start, resets of 16 cycles in mid-occasion,
