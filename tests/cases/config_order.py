#!/usr/bin/env python3
# =============================================================================
# config_order.py : configuration while occasions are in flight
# =============================================================================

import copy

import casegen
from casegen import Candidate, Setup, map_fields, require, summary_fields

stim = casegen.Stimulus(__file__, seed=707)

first = Setup(num_cce=16, num_subbands=5, sfi_rnti=0x1001, cce_subband=[c * 5 // 16 for c in range(24)])
first.candidates = [
    Candidate(cce_start=0, al_log2=2, n=8, mask=0, k=64),
    Candidate(cce_start=8, al_log2=3, n=9, mask=0, k=152),
]
first.design_masks()
first.sfc = [casegen.sfc_word([j % 56]) for j in range(128)]

# The second configuration changes the subband count, RNTI, candidates,
# field positions and SFC words.
second = copy.deepcopy(first)
second.num_subbands = 3
second.sfi_rnti = 0x2002
second.sfi_pos, second.rb_pos, second.cot_pos = 20, 2, 30
second.cce_subband = [c * 3 // 16 for c in range(24)]
second.candidates = [
    Candidate(cce_start=4, al_log2=2, n=8, mask=0, k=80),
    Candidate(cce_start=0, al_log2=1, n=7, mask=0, k=40),
]
second.design_masks()
second.sfc = [casegen.sfc_word([(j + 30) % 56, (j + 31) % 56]) for j in range(128)]

third = copy.deepcopy(second)
third.num_subbands = 4
third.cce_subband = [c // 4 for c in range(24)]

fourth = copy.deepcopy(third)
fourth.num_subbands = 2

stim.reset(16, at=1)
stim.configure(first)
slot_start = 1000
stim.strobes(slot_start, 1, casegen.SLOT_CYCLES, first_number=4)
stim.flush(until=slot_start)

# A under the first configuration, then the second one offered at once:
# it must wait for A's map update, and A still reports five subbands.
tx = stim.transmit(first, 1, sfi=12, available=[1, 0, 1, 0, 1], cot=3)
a = stim.occasion(first, 4, 0, [tx], lit_cces=range(16), at=slot_start + 2000)
stim.flush(until=a + 1000)
taken = stim.configure(second, at=a + 1001)
require(taken > a + 46000, "configuration waited for the map update")

# B under the second configuration
stim.flush(until=taken + 200)
tx = stim.transmit(second, 0, sfi=7, available=[0, 1, 1], cot=6)
b = stim.occasion(second, 4, 0, [tx], lit_cces=range(16), at=taken + 201)

# C is cut by a configuration header after its DMRS and a few soft bits
stim.flush(until=b + 49000)
stim.occasion(second, 4, 0, [stim.transmit(second, 1)], lit_cces=range(16), at=b + 49001,
              stop=casegen.occasion_length(second) - 60)
stim.configure(third, tables=(0,))

# D reports the aborted flag
stim.flush(until=stim.now + 500)
tx = stim.transmit(third, 0, sfi=9, available=[1, 1, 1, 1], cot=1)
d = stim.occasion(third, 4, 0, [tx], lit_cces=range(16), at=stim.now + 501)

# A packet of one word sent while E awaits its map update fits in the west
# slice, so its handshakes come at once and the slot strobe timed from them
# comes long before E's update. E then writes and reports the next slot.
stim.flush(until=d + 49000)
tx = stim.transmit(third, 0, sfi=21, available=[0, 1, 1, 0], cot=2)
e = stim.occasion(third, 4, 0, [tx], lit_cces=range(16), at=d + 49001)
stim.flush(until=e + 1000)
stim.packet(0, 0, [fourth.control_words()[0]], at=e + 1001)
strobe = stim.slot(5, at=stim.now + 3000)

# F follows the strobe and waits at the port until the packet is taken
tx = stim.transmit(fourth, 0, sfi=33, available=[1, 0], cot=5)
f = stim.occasion(fourth, 5, 1, [tx], lit_cces=range(16), at=stim.now + 100)
stim.end()

records, model = stim.write()
require(strobe < e + 5000, "the packet went into the west slice at once")
require(f > e + 46000, "F waited for the packet")
summaries = [summary_fields(r) for r in records if casegen.kind(r) == 3]
counts = []
run = 0
for r in records:
    if casegen.kind(r) == 1:
        run += 1
    elif casegen.kind(r) == 3:
        counts.append(run)
        run = 0
require(counts == [5, 3, 4, 4, 2], "subband counts latched per occasion, got %r" % counts)
require([s["aborted"] for s in summaries] == [0, 0, 1, 0, 0], "aborted flag on D only")
require(all(s["applied"] for s in summaries), "each occasion applied its DCI")
reports = [map_fields(r) for r in records if casegen.kind(r) == 1]
require([m["slot_num"] for m in reports[-6:]] == [5] * 6, "E and F report the slot that the strobe began")
