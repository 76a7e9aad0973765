#!/usr/bin/env python3
# =============================================================================
# close_occasions.py : occasions close together, west stream hold
# =============================================================================

import casegen
from casegen import Candidate, Setup, map_fields, require, summary_fields

stim = casegen.Stimulus(__file__, seed=303)

setup = Setup(num_cce=24, num_subbands=5)
for i in range(16):
    al_log2 = [1, 2, 0, 1][i % 4]
    start = (i * 2) % (24 - (1 << al_log2) + 1) // (1 << al_log2) * (1 << al_log2)
    n, k = {0: (7, 40), 1: (7, 64), 2: (8, 100)}[al_log2]
    setup.candidates.append(Candidate(cce_start=start, al_log2=al_log2, n=n, mask=0, k=k))
setup.design_masks()
setup.sfc = [casegen.sfc_word([(5 * j + i) % 56 for i in range(3)]) for j in range(128)]

stim.reset(16, at=1)
stim.configure(setup)
slot_start = 2000
stim.strobes(slot_start, 1, casegen.SLOT_CYCLES, first_number=11)
stim.flush(until=slot_start)
beats = casegen.occasion_length(setup)


def dci_on(index, sfi, cot):
    return [stim.transmit(setup, index, sfi=sfi, available=[1, 0, 1, 0, 1], cot=cot, snr_db=8.0)]


# A: every candidate decoded
first = slot_start + 3000
a = stim.occasion(setup, 11, 11 & 3, dci_on(2, 3, 1), lit_cces=range(24), at=first)

# B ends 18,900 cycles after A, so base = 29,100 and 46,000 - base = 16,900:
# seven candidates fit and a DMRS stall of up to 2,100 cycles keeps it so.
# Its DCI sits on candidate 9, which is abandoned.
stim.flush(until=a + 18900 - beats)
b = stim.occasion(setup, 11, 11 & 3, dci_on(9, 4, 2), lit_cces=range(24), at=a + 18900 - beats + 1)
require(b - a == 18900, "B spacing")

# C is offered while A and B hold both buffers and waits for A's report.
# The gap before its soft bits puts 46,000 - base 150 cycles above 12 * 2,400.
stim.flush(until=a + 40000)
c = stim.occasion(setup, 11, 11 & 3, dci_on(1, 5, 3), lit_cces=range(24), at=a + 40001, soft_gap=1421)
require(c > a + 48000, "C waited for a buffer")

# D ends 21,300 cycles after C: 46,000 - base = 19,300, eight candidates
stim.flush(until=c + 21300 - beats)
d = stim.occasion(setup, 11, 11 & 3, dci_on(0, 6, 4), lit_cces=range(20), at=c + 21300 - beats + 1)

# Tiny CORESETs of two CCEs, whose next occasion is offered one or two cycles
# after a tlast. The block holds the west stream, so each next tlast comes at
# least 64 cycles later.
tiny = Setup(num_cce=2, coreset_symbols=1, num_subbands=5)
for i in range(12):
    al_log2 = [0, 0, 1][i % 3]
    n, k = (7, 40) if al_log2 == 0 else (8, 64)
    tiny.candidates.append(Candidate(cce_start=(i % 3) % 2 if al_log2 == 0 else 0, al_log2=al_log2, n=n, mask=0, k=k))
tiny.design_masks()
tiny.sfc = setup.sfc
stim.flush(until=d + 48000 + 200)
stim.configure(tiny, tables=(0, 1, 2), at=d + 48000 + 201)

# E decodes and F, with DMRS, is abandoned
e = stim.occasion(tiny, 11, 11 & 3, [stim.transmit(tiny, 2, sfi=7, available=[1, 1, 0, 0, 1], cot=5)],
                  lit_cces=range(2), at=stim.now + 3000)
f = stim.occasion(tiny, 11, 11 & 3, [], lit_cces=range(2), at=e + 2)
require(f - e >= 64, "F held")

# G without DMRS, then H of two beats offered at the cycle after G's tlast
stim.flush(until=e + 50000)
g = stim.occasion(tiny, 11, 11 & 3, [], lit_cces=[], at=e + 50001, dmrs=False)
stim.beat(casegen.KIND_SOFT, 0x5A5A5A5A5A5A5A5, 0, at=g + 1)
h = stim.beat(casegen.KIND_SOFT, 0x0A5A5A5A5A5A5A5, 1)
require(h - g == 64, "H held to 64 cycles")

# In a new slot, I has DMRS beats without energy, and J, offered at the cycle
# after I's tlast, lights subband 0. J's candidates are all abandoned, so its
# map update, with its burst edge, still comes at its cycle 46,000, before
# I's report reads the slot.
stim.flush(until=g + 49500)
stim.slot(12, at=g + 49501)
stim.flush(until=g + 52000)
i = stim.occasion(tiny, 12, 12 & 3, [], lit_cces=[], at=g + 52001)
j = stim.occasion(tiny, 12, 12 & 3, [], lit_cces=range(2), at=i + 1)
require(j - i >= 64, "J held")
stim.end()

records, model = stim.write()
summaries = [summary_fields(r) for r in records if casegen.kind(r) == 3]
require([s["decoded"] for s in summaries] == [16, 7, 12, 8, 12, 0, 0, 0, 0, 0],
        "decoded counts %r" % [s["decoded"] for s in summaries])
require([s["incomplete"] for s in summaries] == [0, 1, 1, 1, 0, 1, 0, 0, 0, 1], "incomplete flags")
require([s["applied"] for s in summaries] == [1, 0, 1, 1, 1, 0, 0, 0, 0, 0], "B's DCI abandoned, E's applied")
require([s["abandoned"] for s in summaries][5] == 12 and summaries[9]["abandoned"] == 12, "F and J abandoned")
require([s["pruned"] for s in summaries][6:9] == [12, 12, 12], "G, H and I pruned")
i_report = [map_fields(r) for r in records if casegen.kind(r) == 1 and map_fields(r)["sequence"] == summaries[8]["sequence"]]
require(i_report[0]["subband"] == 0 and i_report[0]["burst"] == 1, "J's burst edge in I's report")
