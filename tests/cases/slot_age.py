#!/usr/bin/env python3
# =============================================================================
# slot_age.py : map updates 256 and 257 slots after the occasion's slot
# =============================================================================

import casegen
from casegen import Candidate, Event, Setup, block, map_fields, require, summary_fields

stim = casegen.Stimulus(__file__, seed=2525)

# CCEs 0 and 1 in subband 0, CCEs 2 and 3 in subband 1
setup = Setup(num_cce=4, num_subbands=2, coreset_symbols=1, cce_subband=[c // 2 for c in range(24)])
setup.candidates = [Candidate(cce_start=0, al_log2=2, n=8, mask=0, k=64)]
setup.design_masks()
setup.cot_duration = [14 * (i + 1) for i in range(15)] + [2047]
setup.sfc = [casegen.sfc_word([1, 2])] * 4

SLOT = 2500
slot_start = 2000
slots = 520
stim.reset(16, at=1)
stim.configure(setup)
stim.strobes(slot_start, slots, SLOT, first_number=0)


def start_of(count):
    """Strobe cycle of the slot with the given slot count."""
    return slot_start + (count - 1) * SLOT


def occasion(first, age, lit):
    """An occasion whose first DMRS beat transfers at cycle first and whose
    map update comes 200 cycles into the slot that is age slots later."""
    stim.flush(until=first - 1)
    count, number = stim.sim.slot_count, stim.sim.slot_num
    tx = stim.transmit(setup, 0, sfi=3, available=[1, 1], cot=15)
    beats = stim.occasion_beats(setup, number, number & 3, 0, [tx], lit_cces=lit)
    soft = [beat for beat in beats if beat[0] == casegen.KIND_SOFT]
    dmrs = beats[:len(beats) - len(soft)]

    # DMRS beats, then the strobes of the pause, then the soft bits
    end = start_of(count + age) + 200 - block.UPDATE_CYCLE
    for i, (tuser, data, last) in enumerate(dmrs):
        taken = stim.beat(tuser, data, last, at=first if i == 0 else None)
    require(taken < start_of(count + 1) - 16, "DMRS of slot count %d" % count)
    stim.flush(until=end - len(soft))
    stim.pending = [item for item in stim.pending if not (item[2] == stim.symbol and item[0] <= end + 64)]
    for i, (tuser, data, last) in enumerate(soft):
        taken = stim.beat(tuser, data, last, at=end - len(soft) + 1 if i == 0 else None)
    require(taken == end, "tlast at %d, planned %d" % (taken, end))
    stim.protect(end)
    return count, end


# B starts after A's report, so that the Gold seeding of B's first DMRS beat
# cannot move the strobes against A's update and read. In the model A's first
# DMRS beat is at 5,500 in slot count 2, its tlast at 598,700 and its update
# at 644,700 in count 258. B's first DMRS beat is at 648,000 in count 259, its
# tlast at 1,243,700 and its update at 1,289,700 in count 516.
n1, a = occasion(start_of(2) + 1000, 256, lit=[0, 1])
after_a = (a + block.REPORT_CYCLE + 200 - slot_start) // SLOT + 2
n2, b = occasion(start_of(after_a) + 1000, 257, lit=[2, 3])
stim.pending = [item for item in stim.pending if item[0] <= b + 50000]
stim.end()

records, model = stim.write()
updates = [(time, occasion.slot_count) for time, occasion in model.log["update"]]
ages = [sum(1 for s in model.log["slot"] if s < time) - (count - 0) for time, count in updates]
require(ages == [256, 257], "slot ages at the updates %r" % ages)
reports = [i for i, r in enumerate(records) if r.ordinal != 0xFF]
for index in reports:
    fields = [map_fields(r) for r in records[index:index + 2]]
    require(all(not f["burst"] and not f["written"] and f["cot"] == 0 for f in fields),
            "no burst, no write and no COT in record %d" % index)
summaries = [summary_fields(r) for r in records if casegen.kind(r) == 3]
require([s["applied"] for s in summaries] == [1, 1], "both DCIs applied")
