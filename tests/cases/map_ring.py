#!/usr/bin/env python3
# =============================================================================
# map_ring.py : short slots around the 32-slot map ring
# =============================================================================

import casegen
from casegen import Candidate, Setup, require, summary_fields, map_fields

stim = casegen.Stimulus(__file__, seed=606)

setup = Setup(num_cce=8, num_subbands=5, coreset_symbols=1, cce_subband=[c * 5 // 8 for c in range(24)])
setup.candidates = [
    Candidate(cce_start=0, al_log2=2, n=8, mask=0, k=64),
    Candidate(cce_start=4, al_log2=2, n=8, mask=0, k=64),
]
setup.design_masks()
setup.cot_duration = [0] + [14 * i for i in range(1, 15)] + [1120]
setup.sfc = [casegen.sfc_word([(j + i) % 56 for i in range(8)]) for j in range(128)]

stim.reset(16, at=1)
stim.configure(setup)

# Five long slots first, so that the update of A lands in slot n + 4 and
# writes the formats of slots n + 4 to n + 7.
first_slot = 1000
beats = casegen.occasion_length(setup)
a_planned = first_slot + 500 + beats - 1
grid = a_planned + 49000
long_starts = [first_slot + i * 11000 for i in range(5)] + [grid]
slot_numbers = {}
for start, stop in zip(long_starts, long_starts[1:]):
    slot_numbers[start] = (3 + len(slot_numbers)) % 20
    stim.strobes(start, 1, stop - start, first_number=slot_numbers[start])
stim.flush(until=first_slot)
tx = stim.transmit(setup, 0, sfi=30, available=[1, 1, 0, 1, 0], cot=15)
a = stim.occasion(setup, 3, 3, [tx], lit_cces=range(8), at=first_slot + 500)
require(a == a_planned, "A ends on time")

# Then 3,000-cycle slots. B's report read meets a slot strobe placed 2
# cycles before its first record, and B sets the COT to zero beforehand so
# that the strobe cannot change the COT count in that report. The slot that
# holds B starts before B's first beat.
short_slots = 35
starts = [grid + 3000 * i for i in range(short_slots)]
b_end = starts[32] - 47998
b_slot = max(i for i, t in enumerate(starts) if t <= b_end)
starts[b_slot] = b_end - beats - 400
for start, stop in zip(starts, starts[1:]):
    slot_numbers[start] = (3 + len(slot_numbers)) % 20
    stim.strobes(start, 1, stop - start, first_number=slot_numbers[start])

# DRS reports every third short slot, subband 5 being above the count
for i, time in enumerate(range(long_starts[-2] + 1500, starts[-1], 9000)):
    stim.later(time, stim.drs, i % 6)
stim.flush(until=b_end - beats)
b_number = stim.sim.slot_num
tx = stim.transmit(setup, 1, sfi=2, available=[0, 0, 0, 0, 1], cot=0)
b = stim.occasion(setup, b_number, b_number & 3, [tx], lit_cces=range(4, 8), at=b_end - beats + 1)
require(b == b_end, "B ends on time")
stim.end()

records, model = stim.write()
slot_reports = [map_fields(r) for r in records if casegen.kind(r) == 2]
cots = [f["cot"] for f in slot_reports if f["subband"] == 0]
require(max(cots) > 900 and min(cots[-3:]) == 0, "long COT seen, then cleared")
require(len({f["slot_num"] for f in slot_reports}) == 20, "every slot number seen")
require(model.slot_count > 32, "more than 32 slots")

# Slot counts 0 to 38 end, and all but counts 5 and 37, which A and B read,
# give a slot report. A wrote counts 5 to 8, and the ring word of count 6
# comes round again at count 38, which must read clean.
first_subband = [f for f in slot_reports if f["subband"] == 0]
written = [i for i, f in enumerate(first_subband) if f["written"]]
require(len(first_subband) == 37, "slot reports of 37 slots, got %d" % len(first_subband))
require(written == [5, 6, 7], "formats in slot counts 6 to 8 only, got %r" % written)
latched = slot_numbers[starts[31]]
occasion_b = [map_fields(r) for r in records if casegen.kind(r) == 1][-5:]
require(all(f["slot_num"] == latched for f in occasion_b), "B keeps its latched slot")
require(slot_reports[-1]["slot_num"] == slot_numbers[starts[32]], "no slot report for the slot B read")
