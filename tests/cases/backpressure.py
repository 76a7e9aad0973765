#!/usr/bin/env python3
# =============================================================================
# backpressure.py : random east ready, then a full record FIFO
# =============================================================================

import casegen
from casegen import Candidate, Setup, require, summary_fields, map_fields

stim = casegen.Stimulus(__file__, seed=404)

setup = Setup(num_cce=16, num_subbands=5, cce_subband=[c * 5 // 16 for c in range(24)])
setup.candidates = [
    Candidate(cce_start=0, al_log2=2, n=8, mask=0, k=64),
    Candidate(cce_start=4, al_log2=2, n=8, mask=0, k=64),
    Candidate(cce_start=8, al_log2=3, n=9, mask=0, k=120),
    Candidate(cce_start=2, al_log2=1, n=7, mask=0, k=48),
]
setup.design_masks()
setup.sfc = [casegen.sfc_word([j % 56, (j + 7) % 56]) for j in range(128)]

stim.reset(16, at=1)
stim.configure(setup)
slot_start = 1500
stim.strobes(slot_start, 1, casegen.SLOT_CYCLES, first_number=2)
stim.flush(until=slot_start)
stim.ready(1, probability=0.5, seed=77, at=slot_start + 10)

# Occasions about 24,500 cycles apart, so that each finds a free buffer
starts = [3000, 27500, 52000, 76500, 101000]
tx_index = [0, 1, 2, 3, 0]
ends = []
for i, start in enumerate(starts):
    txs = [stim.transmit(setup, tx_index[i], sfi=10 + i, available=[1, 1, 1, 0, 0], cot=i, snr_db=8.0)]
    if i == 1:
        # Ready is held low from after the first report to after the fourth,
        # so reports two and three fill the FIFO and report four is dropped.
        stim.later(ends[0] + 53000, stim.ready, 2)
    if i == 4:
        stim.later(ends[3] + 49000, stim.ready, 1, probability=0.3, seed=78)
    stim.flush(until=start)
    ends.append(stim.occasion(setup, 2, 2 & 3, txs, lit_cces=range(16), at=start + 1))
stim.end()

records, model = stim.write()
summaries = [summary_fields(r) for r in records if casegen.kind(r) == 3]
require([s["sequence"] for s in summaries] == [0, 1, 2, 4], "report of occasion 3 dropped")
first_after = records[-6]
require(map_fields(first_after)["overflow"] == 1, "overflow on the first record after the drop")
require(sum((r.data >> 51) & 1 for r in records) == 1, "overflow on exactly one record")
