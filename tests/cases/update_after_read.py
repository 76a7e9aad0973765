#!/usr/bin/env python3
# =============================================================================
# update_after_read.py : map updates into a slot after its last read
# =============================================================================

import casegen
from casegen import Candidate, Setup, map_fields, require, summary_fields
from casegen import slotformat

stim = casegen.Stimulus(__file__, seed=1919)

# CCE c in subband c mod 3
setup = Setup(num_cce=4, num_subbands=3, coreset_symbols=1, cce_subband=[c % 3 for c in range(24)])
setup.candidates = [Candidate(cce_start=0, al_log2=2, n=8, mask=0, k=64)]
setup.design_masks()
setup.sfc = [casegen.sfc_word([(j + 7) % 56]) for j in range(128)]
beats = casegen.occasion_length(setup)
UPDATE    = 46000
READ      = 47995
STROBE    = 47291
SFI       = 9
AVAILABLE = [1, 1, 0]

stim.reset(16, at=1)
stim.configure(setup)

# Timeline
x_start = 2000
a_end = x_start + 3000
b_end = a_end + 48000
y_start = b_end + STROBE
c_end = b_end + 57000
d_end = c_end + 3000
z_start = d_end + STROBE
stim.strobes(x_start, 1, y_start - x_start, first_number=5)
stim.strobes(y_start, 1, z_start - y_start, first_number=6)
stim.later(z_start, stim.slot, 7)
stim.flush(until=x_start)


def occasion(end, slot_num, transmissions, lit):
    stim.flush(until=end - beats)
    time = stim.occasion(setup, slot_num, slot_num & 3, transmissions, lit_cces=lit, at=end - beats + 1)
    require(time == end, "tlast at %d, planned %d" % (time, end))


# Slot X (5). A lacks subband 1 and reads X at 52,995. B's update at 99,000
# sets the burst edge of subband 1 and writes B's DCI into X after that read,
# so the strobe at 100,291 must end X with a slot report. B then reads Y.
occasion(a_end, 5, [], [0, 2, 3])
dci = stim.transmit(setup, 0, sfi=SFI, available=AVAILABLE, cot=3)
occasion(b_end, 5, [dci], range(4))

# Slot Y (6). D comes 3,000 cycles after C, so D's candidate starts past the
# decoder deadline and is abandoned. D's update at 159,000 writes only the
# burst edge of subband 1, after C's read at 157,995, and the strobe at
# 160,291 must end Y with a slot report.
occasion(c_end, 6, [], [0, 2, 3])
occasion(d_end, 6, [], range(4))
stim.end()

records, model = stim.write()

# Port cycles as the model saw them
ends = [a_end, b_end, c_end, d_end]
updates = [time for time, entry in model.log["update"]]
reads = sorted(time for time, entry, cot in model.log["read"])
require([entry.end_time for time, entry in model.log["update"]] == ends, "tlast cycles")
require(updates == [end + UPDATE for end in ends], "update cycles %r" % updates)
require(reads == [end + READ for end in ends], "read cycles %r" % reads)
require(model.log["slot"] == [x_start, y_start, z_start], "slot strobes %r" % model.log["slot"])
for end, strobe in ((b_end, y_start), (d_end, z_start)):
    require(end + UPDATE + 64 < strobe < end + READ - 64, "strobe %d between update and read" % strobe)
require(a_end + READ < b_end and c_end + READ < d_end + UPDATE, "updates after the earlier read")

# Occasion outcomes
occasions = [entry for time, entry in model.log["update"]]
require([o.present[:3] for o in occasions] == [[True, False, True], [True, True, True]] * 2,
        "subbands present %r" % [o.present[:3] for o in occasions])

kinds = [casegen.kind(r) for r in records]
report = [1, 1, 1, 3]
slot = [2, 2, 2]
require(kinds == slot + report + slot + report + report + slot + report, "record kinds %r" % kinds)
summaries = [summary_fields(r) for r in records if casegen.kind(r) == 3]
require([(s["decoded"], s["passed"], s["abandoned"], s["applied"]) for s in summaries]
        == [(1, 0, 0, 0), (1, 1, 0, 1), (1, 0, 0, 0), (0, 0, 1, 0)],
        "summaries %r" % summaries)
fields = [map_fields(r) if casegen.kind(r) != 3 else None for r in records]
a_report, x_report, b_report = fields[3:6], fields[7:10], fields[10:13]
c_report, y_report, d_report = fields[14:17], fields[18:21], fields[21:24]

# Slot X
symbols = slotformat.symbols((SFI + 7) % 56)
require([f["slot_num"] for f in a_report] == [5] * 3, "A reads X")
require([f["burst"] for f in a_report] == [1, 0, 1] and not any(f["written"] for f in a_report),
        "A's records of X")
require([f["slot_num"] for f in x_report] == [5] * 3 and records[9].last, "slot report of X")
require([f["burst"] for f in x_report] == [1, 1, 1], "burst flags of X %r" % [f["burst"] for f in x_report])
require(all(f["written"] and f["symbols"] == symbols for f in x_report), "B's DCI in the slot report of X")
require([f["available"] for f in x_report] == AVAILABLE, "RB bits in the slot report of X")
require([f["slot_num"] for f in b_report] == [6] * 3, "B reads X + 1")

# Slot Y
require([f["slot_num"] for f in c_report] == [6] * 3 and [f["burst"] for f in c_report] == [0, 0, 0],
        "C's records of Y")
require([f["slot_num"] for f in y_report] == [6] * 3 and records[20].last, "slot report of Y")
require([f["burst"] for f in y_report] == [0, 1, 0], "burst flags of Y %r" % [f["burst"] for f in y_report])
require(not any(f["written"] or f["available"] or f["symbols"] for f in y_report), "no DCI in Y")
require([f["slot_num"] for f in d_report] == [7] * 3, "D reads Y + 1")
