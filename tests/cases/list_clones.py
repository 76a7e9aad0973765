#!/usr/bin/env python3
# =============================================================================
# list_clones.py : codewords that only the list decoder recovers
# =============================================================================

import casegen
from casegen import Candidate, Setup, require, summary_fields
from siaya_model import polar, ratematch

stim = casegen.Stimulus(__file__, seed=808)

setup = Setup(num_cce=24, num_subbands=5)
setup.candidates = [
    Candidate(cce_start=0,  al_log2=0, n=7, mask=0, k=40),     # puncturing
    Candidate(cce_start=2,  al_log2=1, n=7, mask=0, k=64),     # repetition
    Candidate(cce_start=4,  al_log2=2, n=8, mask=0, k=100),
    Candidate(cce_start=8,  al_log2=3, n=9, mask=0, k=152),
    Candidate(cce_start=16, al_log2=0, n=7, mask=0, k=40),
    Candidate(cce_start=18, al_log2=1, n=7, mask=0, k=64),
    Candidate(cce_start=20, al_log2=2, n=8, mask=0, k=100),
]
setup.design_masks()
setup.sfc = [casegen.sfc_word([(j * 7) % 56, (j * 7 + 1) % 56]) for j in range(128)]
SNR_DB = {40: -3.0, 64: -4.0, 100: -6.0, 152: -7.0}


def needs_list(index, **fields):
    """Draw noise until plain SC fails and the four-path list passes."""
    cand = setup.candidates[index]
    frozen = setup.frozen(cand)
    for attempt in range(2000):
        tx = stim.transmit(setup, index, snr_db=SNR_DB[cand.k], **fields)
        soft = casegen.soft_bits(casegen.codeword(setup, cand, tx.bits, tx.rnti), tx.snr_db, stim.rng)
        llrs = ratematch.recover(soft, cand.n, cand.k)
        if polar.decode(llrs, frozen, cand.n, 1, setup.sfi_rnti)[0]:
            continue
        if polar.decode(llrs, frozen, cand.n, 2, setup.sfi_rnti)[0]:
            continue
        if polar.decode(llrs, frozen, cand.n, 4, setup.sfi_rnti) == (True, tx.bits):
            tx.soft = soft
            return tx
    raise SystemExit("no list-only codeword for candidate %d" % index)


stim.reset(16, at=1)
stim.configure(setup)
slot_start = 1000
stim.strobes(slot_start, 1, casegen.SLOT_CYCLES, first_number=16)
stim.flush(until=slot_start)

# Every transmission below fails with one or two paths and passes with four
first_txs = [needs_list(0, sfi=5, available=[1, 0, 0, 1, 1], cot=2), needs_list(1), needs_list(2), needs_list(3)]
a = stim.occasion(setup, 16, 0, first_txs, lit_cces=range(24), at=slot_start + 2000)
second_txs = [needs_list(4, sfi=6, available=[0, 1, 1, 0, 1], cot=4), needs_list(5), needs_list(6), needs_list(3)]
stim.flush(until=a + 45000)
b = stim.occasion(setup, 16, 0, second_txs, lit_cces=range(24), at=a + 45001)
stim.end()

records, model = stim.write()
summaries = [summary_fields(r) for r in records if casegen.kind(r) == 3]
require([s["passed"] for s in summaries] == [4, 4], "every list-only codeword passes")
for end in (a, b):
    occasion = next(o for t, o in model.log["update"] if o.end_time == end)
    passed = [o for o in occasion.outcomes if o.status == "passed"]
    require(len(passed) == 4, "four candidates pass")
