#!/usr/bin/env python3
# =============================================================================
# drs_after_read.py : DRS detections after the last report read of a slot
# =============================================================================

import casegen
from casegen import Candidate, Setup, map_fields, require, summary_fields

stim = casegen.Stimulus(__file__, seed=1717)

setup = Setup(num_cce=8, num_subbands=3, coreset_symbols=1, cce_subband=[c * 3 // 8 for c in range(24)])
setup.candidates = [
    Candidate(cce_start=0, al_log2=2, n=8, mask=0, k=64),
    Candidate(cce_start=4, al_log2=2, n=8, mask=0, k=64),
]
setup.design_masks()
setup.sfc = [casegen.sfc_word([(j + 7) % 56]) for j in range(128)]
beats = casegen.occasion_length(setup)
READ = 47995

stim.reset(16, at=1)
stim.configure(setup)

# Slot X holds occasions B and A, slot Y holds C and D. The later occasion of
# each pair starts after the earlier one's detection, so that no west beat
# comes between a tlast and the DRS reports timed from it, and each slot ends
# 60,000 cycles after the tlast of its later occasion.
x_start = 2000
b_end = x_start + 3000
a_end = b_end + 50000
y_start = a_end + 60000
c_end = y_start + 3000
d_end = c_end + 50000
y_end = d_end + 60000
for start, stop, number in ((x_start, y_start, 5), (y_start, y_end, 6), (y_end, y_end + 3000, 7)):
    stim.strobes(start, 1, stop - start, first_number=number)
stim.flush(until=x_start)


def occasion(end, slot_num, index, lit, cot):
    tx = stim.transmit(setup, index, sfi=index + 2 * slot_num, available=[1, 0, 1], cot=cot)
    stim.flush(until=end - beats)
    time = stim.occasion(setup, slot_num, slot_num & 3, [tx], lit_cces=lit, at=end - beats + 1)
    require(time == end, "tlast at %d, planned %d" % (time, end))


# Slot X. B's detection on subband 0 comes 65 cycles after B's read, so it
# misses B's report and is read by A's. A's detection on subband 1 comes after
# every read of X and can reach only the slot report of X. In the model B's
# tlast is at 5,000, its read at 52,995 and its DRS at 53,060; A's tlast is at
# 55,000, its read at 102,995 and its DRS at 103,296; X ends at 115,000.
occasion(b_end, 5, 0, range(4), 3)
stim.later(b_end + READ + 65, stim.drs, 0)
occasion(a_end, 5, 1, range(4, 8), 5)
stim.later(a_end + 48296, stim.drs, 1)

# Slot Y. C's detection on subband 2 is read by D's report. After D's read
# come a report without detection and a detection of subband 3, which is not
# reported, so Y has no slot report. C's tlast is at 118,000 and its DRS at
# 166,395, D's tlast at 168,000, its read at 215,995, the two reports at
# 216,296 and 216,696, and Y ends at 228,000. On the bench every cycle from
# B's tlast on comes later by the DMRS seeding, the same for all events after
# one tlast.
occasion(c_end, 6, 0, range(8), 7)
stim.later(c_end + READ + 400, stim.drs, 2)
occasion(d_end, 6, 1, range(4, 8), 9)
stim.later(d_end + READ + 301, stim.drs, 2, detected=False)
stim.later(d_end + READ + 701, stim.drs, 3)
stim.end()

records, model = stim.write()

# Port cycles as the model saw them
drs = model.log["drs"]
reads = sorted(time for time, occasion, cot in model.log["read"])
require(drs == [b_end + READ + 65, a_end + 48296, c_end + READ + 400, d_end + READ + 301, d_end + READ + 701],
        "DRS cycles %r" % drs)
require(reads == [end + READ for end in (b_end, a_end, c_end, d_end)], "read cycles %r" % reads)
require(model.log["slot"][:3] == [x_start, y_start, y_end], "slot strobes %r" % model.log["slot"][:3])

kinds = [casegen.kind(r) for r in records]
require(kinds == [2] * 3 + [1, 1, 1, 3] * 2 + [2] * 3 + [1, 1, 1, 3] * 2,
        "record kinds %r" % kinds)
fields = [map_fields(r) if casegen.kind(r) != 3 else None for r in records]
flags = [[f["drs"] for f in fields[i:i + 3]] for i in (3, 7, 11, 14, 18)]
require(flags == [[0, 0, 0], [1, 0, 0], [1, 1, 0], [0, 0, 0], [0, 0, 1]], "DRS flags %r" % flags)
require(all(f["slot_num"] == 5 for f in fields[11:14]) and records[13].last, "slot report of X")
require(all(s["applied"] for s in (summary_fields(r) for r in records if casegen.kind(r) == 3)), "DCIs applied")
