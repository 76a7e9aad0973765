#!/usr/bin/env python3
# =============================================================================
# reset.py : resets at the minimum length in mid-traffic
# =============================================================================

import casegen
from casegen import Candidate, Setup, require, summary_fields

stim = casegen.Stimulus(__file__, seed=505)

setup = Setup(num_cce=12, num_subbands=3, coreset_symbols=3, cce_subband=[c // 4 for c in range(24)])
setup.candidates = [
    Candidate(cce_start=0, al_log2=2, n=8, mask=0, k=64),
    Candidate(cce_start=4, al_log2=2, n=8, mask=0, k=64),
    Candidate(cce_start=8, al_log2=1, n=7, mask=0, k=48),
    Candidate(cce_start=10, al_log2=1, n=7, mask=0, k=48),
]
setup.design_masks()
setup.sfc = [casegen.sfc_word([(j + 20) % 56]) for j in range(128)]


def bring_up(slot_number, first_access):
    """Reset at the minimum length, then an access in the first cycle after it."""
    stim.reset(16)
    if first_access == "drs":
        stim.drs(1)
    stim.configure(setup)
    return stim.slot(slot_number, at=stim.now + 1000)


def occasion(slot_number, index, sfi, start, stop=None):
    txs = [stim.transmit(setup, index, sfi=sfi, available=[1, 0, 1], cot=1)]
    return stim.occasion(setup, slot_number, slot_number & 3, txs, lit_cces=range(12), at=start, stop=stop)


# random start, then reset; configuration is the first access
stim.random_start(300)
slot = bring_up(5, "config")

# A is pending when B is cut by a reset in mid-occasion, so neither reports
a = occasion(5, 0, 1, slot + 2000)
occasion(5, 1, 2, a + 3000, stop=40)
slot = bring_up(9, "drs")
stim.drs(0, at=slot + 500)

# Four slot reports fill the record FIFO and the east slice behind a held
# east ready, and C's report is dropped, so the reset comes with records
# queued and the overflow flag pending
c = occasion(9, 2, 3, slot + 2000)
stim.ready(2, at=c + 40000)
for i in range(4):
    stim.slot(10 + i, at=c + 40500 + 2100 * i)
stim.wait(c + 48003 - stim.now)
require(stim.sim.overflow_pending, "overflow pending at the reset")
stim.reset(16)
stim.ready(0)
stim.configure(setup)
slot = stim.slot(14, at=stim.now + 1000)

# D and E report normally
d = occasion(14, 3, 4, slot + 2000)
stim.drs(2, at=d + 10000)
e = occasion(14, 0, 5, d + 30000)
stim.end()

records, model = stim.write()
summaries = [summary_fields(r) for r in records if casegen.kind(r) == 3]
require(len(summaries) == 2 and [s["sequence"] for s in summaries] == [0, 1], "only D and E report")
require(all(s["aborted"] == 0 for s in summaries), "a reset is not an abort")
require(sum(1 for r in records if casegen.kind(r) == 2) == 9, "three slot reports of three records")
