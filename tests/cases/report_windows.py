#!/usr/bin/env python3
# =============================================================================
# report_windows.py : DRS reports and slot strobes just outside the report guard
# =============================================================================

import casegen
from casegen import Setup, map_fields, require

stim = casegen.Stimulus(__file__, seed=1818)

# Occasions without DMRS beats and with an empty candidate list
setup = Setup(num_cce=2, num_subbands=3, coreset_symbols=1)
setup.sfc = [casegen.sfc_word([0])]
beats = 9 * setup.num_cce
READ = 47995

stim.reset(16, at=1)
stim.configure(setup)

# Occasions 25,000 cycles apart, so that at most two are pending
start = 2000
ends = [start + 3001 + 25000 * i for i in range(5)]
p_end, r1_end, q_end, r2_end, r3_end = ends

# P and Q: a detection on subband 1 at 65 and 66 cycles before the read is
# in that occasion's report. A strobe between them starts a new slot, so Q's
# flag can only come from Q's report. In the model P's tlast is at 5,001 and
# its DRS at 52,931, Q's at 55,001 and 102,930. The bench counts each cycle 2
# higher, which puts both DRS reports on edges at which drs_tready is high, so
# that neither waits and shifts the events behind it.
stim.later(p_end + 47930, stim.drs, 1)
stim.later(q_end + 47929, stim.drs, 1)

# R1 to R3: a slot that no report read ends 65, 66 and 67 cycles before the
# read. Its slot report comes first, and the occasion report then reads the
# new slot at a latency of exactly 48,000, which the bench measures because
# the east stream is idle again long before it. The tlasts are at 30,001,
# 80,001 and 105,001, and the strobes at 77,931, 127,930 and 152,929.
strobes = [start]
for end, lead in ((r1_end, 65), (r2_end, 66), (r3_end, 67)):
    strobes += [end + 30000, end + READ - lead]
strobes.append(r3_end + 60000)
for number, time in enumerate(strobes):
    stim.later(time, stim.slot, (number + 8) % 20)

for end in ends:
    stim.flush(until=end - beats)
    time = stim.occasion(setup, 0, 0, [], lit_cces=[], at=end - beats + 1, dmrs=False)
    require(time == end, "tlast at %d, planned %d" % (time, end))
stim.end()

records, model = stim.write()

# Port cycles as the model saw them
require(model.log["drs"] == [p_end + 47930, q_end + 47929], "DRS cycles %r" % model.log["drs"])
require([s - e for s, e in zip(model.log["slot"][2::2], (r1_end, r2_end, r3_end))] == [47930, 47929, 47928],
        "slot strobe cycles %r" % model.log["slot"])

kinds = [casegen.kind(r) for r in records]
report = [1, 1, 1, 3]
slot = [2, 2, 2]
require(kinds == slot + report + slot + report + report + slot + report + slot + report,
        "record kinds %r" % kinds)
occasion_reports = [i for i, r in enumerate(records) if r.ordinal != 0xFF]
fields = {i: [map_fields(r) for r in records[i:i + 3]] for i in occasion_reports}
p, r1, q, r2, r3 = occasion_reports
require([f["drs"] for f in fields[p]] == [0, 1, 0] and [f["drs"] for f in fields[q]] == [0, 1, 0],
        "P and Q carry their detections")
require([f["drs"] for f in fields[r1]] == [0, 0, 0], "P's flag cleared with its slot")
for index, strobe in zip((r1, r2, r3), strobes[2:7:2]):
    ended = map_fields(records[index - 1])["slot_num"]
    require(fields[index][0]["slot_num"] == (ended + 1) % 20, "report after strobe %d reads the new slot" % strobe)
