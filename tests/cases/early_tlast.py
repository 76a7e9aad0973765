#!/usr/bin/env python3
# =============================================================================
# early_tlast.py : close occasions, then tlast beats held at the port
# =============================================================================

import dataclasses

import casegen
from casegen import Candidate, Setup, require
from close_occasions import check_close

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

# =============================================================================
# Tlast beats that reach the west slice before the block can take them
# =============================================================================
# The tlast beat of each occasion below can transfer while an earlier beat
# waits in the slice or while DMRS search holds the outlet, and its report
# must still leave 48,000 cycles after that handshake. No CCE passes the
# energy test, so the few soft bits are never read. The reports are kept 64
# cycles apart, because the bench measures no latency behind another record.
SOFT_A = 0x5A5A5A5A5A5A5A5
SOFT_B = 0x0A5A5A5A5A5A5A5


def dmrs_tuser(symbol):
    return casegen.KIND_DMRS | symbol << 2 | (12 & 3)


def short_occasion(tusers, at, gap=0):
    """Beats of the given kinds, tlast on the last. With a gap, the last two
    beats are offered that many cycles after the first."""
    stim.flush(until=at - 1)
    time = None
    for index, tuser in enumerate(tusers):
        dmrs = tuser & 0xC0 == casegen.KIND_DMRS
        data = 0 if dmrs else (SOFT_A, SOFT_B)[index % 2]
        last = int(index == len(tusers) - 1)
        if index == 0:
            time = stim.beat(tuser, data, last, at=at)
        elif index == len(tusers) - 2 and gap:
            time = stim.beat(tuser, data, last, at=time + gap)
        else:
            time = stim.beat(tuser, data, last)
    return time


soft = casegen.KIND_SOFT

# K: two soft-bit beats offered while I and J hold both buffers. Both wait in
# the slice until I's report frees a buffer.
k = short_occasion([soft, soft], at=i + 47800)

# M: a DMRS beat and the tlast beat with a buffer free. The tlast beat waits
# while the Gold sequence of the DMRS beat is seeded.
m = short_occasion([dmrs_tuser(0), soft], at=j + 51500)

# Two DMRS symbols, and RB 260, whose seeding takes about 200 cycles. Only
# the control table changes, after the map updates of K and M.
far = dataclasses.replace(tiny, coreset_symbols=2, rb_start=260)
stim.flush(until=m + 46299)
stim.configure(far, tables=(0,), at=m + 46300)

# N: the tlast beat is the second entry of the slice, behind a soft-bit beat
# that waits for the outlet.
n = short_occasion([dmrs_tuser(0), soft, soft], at=m + 48200)

# P: the second DMRS symbol starts 400 cycles after the first, right before
# the tlast beat.
p = short_occasion([dmrs_tuser(0), dmrs_tuser(1), soft], at=n + 3000, gap=400)

# Q without DMRS, then R, whose DMRS beat transfers at edge 1 after Q's tlast.
# Seeding outlasts the hold, so R's tlast beat at edge 64 waits.
q = short_occasion([soft, soft], at=p + 48200)
r = short_occasion([dmrs_tuser(0), soft], at=q + 1)
require(r - q >= 64, "R held")

# S: a reserved beat whose symbol field equals the next DMRS symbol's index
# comes between symbol 0's beats and symbol 1's first beat, and the tlast beat
# follows symbol 1's beat while that symbol is seeded.
reserved = casegen.KIND_OTHER | 1 << 2
s_last = short_occasion([dmrs_tuser(0)] * 3 + [reserved, dmrs_tuser(1), soft], at=r + 48200, gap=2)
stim.end()

records, model = stim.write()
summaries = check_close(records)
require(len(summaries) == 17, "%d summaries" % len(summaries))
require([s["pruned"] for s in summaries[10:]] == [12] * 7, "K to S pruned")

short_reads = sorted(time for time, occasion, cot in model.log["read"])[10:]
require(min(b - a for a, b in zip(short_reads, short_reads[1:])) >= 64, "reports of K to S 64 cycles apart")
