#!/usr/bin/env python3
# =============================================================================
# edge_values.py : lone CCEs, threshold energy, reserved slot formats
# =============================================================================

import cmath
import math

import casegen
from casegen import Candidate, Setup, require, summary_fields, map_fields

stim = casegen.Stimulus(__file__, seed=1212)

# CCEs 0-4 are subband 0, 5-9 subband 1, 10-14 subband 2, 15-19 subband 3, 20-23 subband 4
setup = Setup(num_cce=24, num_subbands=5)
setup.candidates = [
    Candidate(cce_start=0,  al_log2=2, n=8, mask=0, k=64),
    Candidate(cce_start=4,  al_log2=2, n=8, mask=0, k=64),
    Candidate(cce_start=8,  al_log2=1, n=7, mask=0, k=40),
    Candidate(cce_start=16, al_log2=1, n=7, mask=0, k=40),
    Candidate(cce_start=22, al_log2=1, n=7, mask=0, k=40),
]
setup.design_masks()

# Values 77 and 200 are reserved, so slots n + 1 and n + 2 of C keep their
# symbols. Their low six bits would select formats 13 and 8.
A_SFI, C_SFI = 10, 11
setup.sfc = [casegen.sfc_word([j % 56]) for j in range(128)]
setup.sfc[A_SFI] = casegen.sfc_word([20])
setup.sfc[C_SFI] = casegen.sfc_word([33, 77, 200])

SLOT_CYCLES = 52000
first_slot = 2000
numbers = [5, 6, 7, 8, 9, 10]
starts = [first_slot + i * SLOT_CYCLES for i in range(3)]
starts += [starts[-1] + SLOT_CYCLES + i * 3000 for i in range(3)]

# =============================================================================
# C's DMRS and the threshold
# =============================================================================
# CCE 22 is C's only lit CCE in subband 4, with its energy at the threshold
# exactly and almost all of it in a positive imaginary sum whose bit 7 is set.
# A sum smaller by 128 or more then fails the test.
STRONG = list(range(10))
MARGINAL = 22

for attempt in range(200):
    gains = {cce: casegen.DMRS_AMPLITUDE * cmath.exp(1j * stim.rng.uniform(0, 2 * math.pi)) for cce in STRONG}
    gains[MARGINAL] = 1j * stim.rng.uniform(520, 600)
    c_dmrs = casegen.dmrs_beats(setup, numbers[2], numbers[2] & 3, 0, gains, stim.rng)
    acc_re, acc_im = casegen.correlation_sums(setup, numbers[2], c_dmrs)
    energies = [casegen.energy(re, im) for re, im in zip(acc_re, acc_im)]
    level = energies[MARGINAL]
    apart = all(e <= level // 2 or e >= 2 * level for c, e in enumerate(energies) if c != MARGINAL)
    if acc_im[MARGINAL] > 0 and (acc_im[MARGINAL] >> 7) & 1 and apart:
        break
else:
    raise SystemExit("no DMRS draw puts CCE %d at the threshold" % MARGINAL)
setup.threshold = level

# =============================================================================
# Occasions
# =============================================================================
stim.reset(16, at=1)
stim.configure(setup)
for start, stop, number in zip(starts, starts[1:], numbers):
    stim.strobes(start, 1, stop - start, first_number=number)
stim.later(starts[-1], stim.slot, numbers[-1])

# A: DCI applied, CCE 17 alone lights subband 3
stim.flush(until=starts[0] + 1000)
tx = stim.transmit(setup, 0, sfi=A_SFI, available=[1, 0, 1, 1, 0], cot=3)
a = stim.occasion(setup, numbers[0], numbers[0] & 3, [tx], lit_cces=STRONG + [17], at=starts[0] + 1001)

# B in the next slot: the same subbands and no DCI for our RNTI, so its
# slot gets neither a burst edge nor a write
stim.flush(until=starts[1] + 1000)
txs = [stim.transmit(setup, 0, rnti=0x0BAD), stim.transmit(setup, 1, rnti=0x0BAD)]
b = stim.occasion(setup, numbers[1], numbers[1] & 3, txs, lit_cces=STRONG + [17], at=starts[1] + 1001)

# C: a new edge on subband 4 from CCE 22 alone, which also keeps candidate 4
# unpruned. Its DCI writes three slots, two of them with reserved formats.
stim.flush(until=starts[2] + 1000)
tx = stim.transmit(setup, 1, sfi=C_SFI, available=[0, 1, 1, 0, 1], cot=5)
c = stim.occasion(setup, numbers[2], numbers[2] & 3, [tx], at=starts[2] + 1001, dmrs=c_dmrs)
stim.end()

records, model = stim.write()

# =============================================================================
# Checks
# =============================================================================
reports = []
for r in records:
    if casegen.kind(r) == 1 and r.ordinal != 0xFF:
        reports.append([])
    if casegen.kind(r) == 1:
        reports[-1].append(map_fields(r))
require([[f["burst"] for f in rep] for rep in reports] == [[1, 1, 0, 1, 0], [0] * 5, [0, 0, 0, 0, 1]],
        "burst edges %r" % [[f["burst"] for f in rep] for rep in reports])
require(all(f["written"] == 0 and f["available"] == 0 for f in reports[1]), "B's slot left unwritten")

for time, occasion in model.log["update"]:
    energies, passed = casegen.dmrs.search(occasion.dmrs_beats, setup.n_id, occasion.slot_num, setup.rb_start,
                                           setup.coreset_symbols, setup.num_cce, setup.threshold)
    near = [cce for cce, e in enumerate(energies) if level // 2 < e < 2 * level]
    require(near == ([MARGINAL] if occasion.end_time == c else []), "only C's CCE %d near the threshold" % MARGINAL)

summaries = [summary_fields(r) for r in records if casegen.kind(r) == 3]
require([s["applied"] for s in summaries] == [1, 0, 1], "DCIs of A and C applied, none of B")
require(summaries[2]["decoded"] == 4 and summaries[2]["pruned"] == 1, "candidate 4 decoded on CCE 22")

later = [map_fields(r) for r in records if casegen.kind(r) == 2 and map_fields(r)["slot_num"] in numbers[3:5]]
require(len(later) == 10 and all(f["written"] and f["symbols"] == 0 for f in later),
        "reserved formats leave the symbols of slots n + 1 and n + 2 empty")
