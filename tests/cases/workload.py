#!/usr/bin/env python3
# =============================================================================
# workload.py : two full occasions 48,000 cycles apart
# =============================================================================

import casegen
from casegen import Candidate, Setup, require, summary_fields

stim = casegen.Stimulus(__file__, seed=202)

# sixteen candidates over 24 CCEs, four code designs
setup = Setup(num_cce=24, num_subbands=5)
levels = [(4, [0]), (3, [0, 8, 16]), (2, [0, 4, 8, 12]), (1, [16, 18, 20, 22]), (0, [20, 21, 22, 23])]
designs = {4: (9, 152), 3: (9, 152), 2: (8, 100), 1: (7, 64), 0: (7, 40)}
for al_log2, starts in levels:
    n, k = designs[al_log2]
    for start in starts:
        setup.candidates.append(Candidate(cce_start=start, al_log2=al_log2, n=n, mask=0, k=k))
setup.design_masks()
setup.sfc = [casegen.sfc_word([(3 * j + i) % 56 for i in range(1 + j % 8)]) for j in range(128)]

stim.reset(16, at=1)
stim.configure(setup)
slot_start = 3000
stim.strobes(slot_start, 1, casegen.SLOT_CYCLES, first_number=7)
stim.flush(until=slot_start)

# Every CCE carries DMRS, since the other CCEs hold PDCCHs for other UEs.
# The beats of one occasion take 432 cycles, so the second starts 48,000
# cycles after the first plus that much less.
beats = casegen.occasion_length(setup)
first_end = slot_start + 6000
txs = [stim.transmit(setup, 0, sfi=17, available=[1, 1, 0, 1, 1], cot=5, snr_db=4.0),
       stim.transmit(setup, 15, rnti=0x0BAD, snr_db=4.0)]
stim.flush(until=first_end - beats)
t1 = stim.occasion(setup, 7, 7 & 3, txs, first_symbol=0, lit_cces=range(24), at=first_end - beats + 1)

txs = [stim.transmit(setup, 10, sfi=42, available=[0, 1, 1, 1, 0], cot=9, snr_db=6.0),
       stim.transmit(setup, 1, rnti=0x0BAD, snr_db=4.0)]
stim.flush(until=t1 + 48000 - beats)
t2 = stim.occasion(setup, 7, 7 & 3, txs, first_symbol=2, lit_cces=range(24), at=t1 + 48000 - beats + 1)
require(t2 - t1 == 48000, "occasions 48,000 cycles apart")
stim.end()

records, model = stim.write()
summaries = [summary_fields(r) for r in records if casegen.kind(r) == 3]
require(len(summaries) == 2, "two occasion reports")
for s in summaries:
    require(s["decoded"] == 16 and s["pruned"] == 0 and s["abandoned"] == 0, "all 16 decoded")
    require(s["passed"] >= 1 and s["applied"] == 1, "a DCI applied")
