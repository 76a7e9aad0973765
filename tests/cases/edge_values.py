#!/usr/bin/env python3
# =============================================================================
# edge_values.py : threshold energy, reserved formats, interleaver edges
# =============================================================================

import cmath
import copy
import dataclasses
import math

import casegen
from casegen import Candidate, Setup, require, summary_fields, map_fields
from siaya_model import construction, polar, ratematch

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
numbers = [5, 6, 7, 8, 9, 10, 11, 12]
starts = [first_slot + i * SLOT_CYCLES for i in range(3)]
starts += [starts[-1] + SLOT_CYCLES + i * 3000 for i in range(3)]
starts += [starts[-1] + SLOT_CYCLES * i for i in (1, 2)]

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
# D and E: interleaver edges and candidates out of rule
# =============================================================================
# The three DCI fields fill the 12 payload bits of K = 36. Every candidate of
# one CCE uses N = 128 with puncturing, as the mother code rule gives for
# K = 30 to 47. Masks are designed for the number of bits that the codeword
# really carries, which a candidate out of rule states wrongly in its k.
edges = copy.deepcopy(setup)
edges.sfi_width, edges.rb_pos, edges.cot_pos = 3, 3, 8
edges.candidates = [
    Candidate(cce_start=0,  al_log2=0, n=7, mask=0, k=36),     # largest payload shift, 116
    Candidate(cce_start=1,  al_log2=0, n=7, mask=1, k=41),     # odd K
    Candidate(cce_start=2,  al_log2=0, n=7, mask=1, k=40),     # mask holds 41
    Candidate(cce_start=3,  al_log2=0, n=7, mask=0, k=40),     # mask holds 36
    Candidate(cce_start=4,  al_log2=0, n=7, mask=2, k=30),     # k below 36
    Candidate(cce_start=8,  al_log2=2, n=9, mask=3, k=160),    # k above 152
    Candidate(cce_start=5,  al_log2=0, n=7, mask=1, k=40),     # mask holds 41, check sum by k
    Candidate(cce_start=6,  al_log2=0, n=7, mask=0, k=40),     # mask holds 36, check sum by k
]
edges.masks = [construction.frozen_mask(7, 36, 108), construction.frozen_mask(7, 41, 108),
               construction.frozen_mask(7, 30, 108), construction.frozen_mask(9, 160, 432)]
D_CARRIED = [36, 41, 41, 36, 30, 160, 41, 36]

# E moves the range limits to their neighbours: 35 and 153 fail, 152 passes
bounds = copy.deepcopy(edges)
bounds.candidates = [
    Candidate(cce_start=0,  al_log2=0, n=7, mask=0, k=41),
    Candidate(cce_start=1,  al_log2=0, n=7, mask=1, k=35),
    Candidate(cce_start=8,  al_log2=3, n=9, mask=2, k=153),
    Candidate(cce_start=16, al_log2=3, n=9, mask=3, k=152),
]
bounds.masks = [construction.frozen_mask(7, 41, 108), construction.frozen_mask(7, 35, 108),
                construction.frozen_mask(9, 153, 864), construction.frozen_mask(9, 152, 864)]
E_CARRIED = [41, 35, 153, 152]

for table, counts in ((edges, D_CARRIED), (bounds, E_CARRIED)):
    for candidate, bits in zip(table.candidates, counts):
        positions = (1 << candidate.n) - sum(table.frozen(candidate)[:1 << candidate.n])
        require(positions == bits, "mask of %r holds %d positions" % (candidate, positions))
        mode = ratematch.selection_mode(candidate.n, candidate.k, candidate.e)
        require(mode == ratematch.selection_mode(candidate.n, bits, candidate.e), "rate recovery of %r" % candidate)


def carried(table, index, bits, **fields):
    """A codeword with as many bits as the candidate's mask holds, whatever its k.
    The list decoder must pass it when the rule on k and the mask is set aside."""
    candidate = table.candidates[index]
    stand_in = dataclasses.replace(candidate, k=bits)
    tx = casegen.Transmission(index, casegen.payload(table, bits, stim.rng, **fields), table.sfi_rnti, 8.0)
    tx.soft = casegen.soft_bits(casegen.codeword(table, stand_in, tx.bits, tx.rnti), tx.snr_db, stim.rng)
    llrs = ratematch.recover(tx.soft, candidate.n, candidate.k)
    decoded = polar.decode(llrs, table.frozen(candidate), candidate.n, casegen.LIST_SIZE, table.sfi_rnti)
    require(decoded == (True, tx.bits), "codeword of %d bits on candidate %d passes without the rule" % (bits, index))
    return tx


# =============================================================================
# Check sums taken by k
# =============================================================================
# A decoder may walk the interleaver table by k and step its CRC target once
# for every information position of the mask, as the block specification
# plans it. Without the count check it passes a codeword whose check sum is
# built the same way, whatever the mask holds. Candidates 6 and 7 of D carry
# such codewords.

def register(bits):
    return int("".join(str(bit) for bit in polar.crc24c(bits)), 2)


def terms_by_k(count, k, rnti):
    """CRC term and RNTI bit of each of the first count information bits, and
    the CRC target after count selections. Bits beyond the k-th have no entry."""
    entries = [p for p in polar.INTERLEAVER_MAX if p >= 164 - k][:count]
    terms = [register([1] + [0] * (163 - p)) for p in entries]
    scrambling = [(rnti >> (163 - p)) & 1 if p >= 148 else 0 for p in entries]
    return terms, scrambling, register([1] * 24 + [0] * count)


def check_sum_by_k(info, k, rnti):
    terms, scrambling, target = terms_by_k(len(info), k, rnti)
    total = 0
    for bit, term, scrambled in zip(info, terms, scrambling):
        if bit ^ scrambled:
            total ^= term
    return total == target


def info_by_k(count, k, rnti):
    """Random information bits whose check sum by k meets its target. A set of
    bits whose terms add up to the residual is flipped, found by elimination."""
    info = [stim.rng.randint(0, 1) for _ in range(count)]
    terms, scrambling, target = terms_by_k(count, k, rnti)
    residual = target
    for bit, term, scrambled in zip(info, terms, scrambling):
        if bit ^ scrambled:
            residual ^= term

    basis = []
    for i, term in enumerate(terms):
        indices = {i}
        for vector, combination in basis:
            if term ^ vector < term:
                term, indices = term ^ vector, indices ^ combination
        if term:
            basis = sorted(basis + [(term, indices)], key=lambda item: -item[0])
    flips = set()
    for vector, combination in basis:
        if residual ^ vector < residual:
            residual, flips = residual ^ vector, flips ^ combination
    require(residual == 0, "no information bits meet the check sum by k = %d" % k)
    for i in flips:
        info[i] ^= 1
    return info


def carried_by_k(table, index):
    candidate = table.candidates[index]
    frozen = table.frozen(candidate)[:1 << candidate.n]
    info = info_by_k(len(frozen) - sum(frozen), candidate.k, table.sfi_rnti)
    require(check_sum_by_k(info, candidate.k, table.sfi_rnti), "check sum by k of candidate %d" % index)
    bits = iter(info)
    u = [0 if flag else next(bits) for flag in frozen]
    coded = ratematch.match(polar.transform(u), candidate.n, candidate.k, candidate.e)
    tx = casegen.Transmission(index, info, table.sfi_rnti, 8.0)
    tx.soft = casegen.soft_bits(coded, tx.snr_db, stim.rng)
    llrs = ratematch.recover(tx.soft, candidate.n, candidate.k)
    paths = polar.decode_list(llrs, frozen, candidate.n, casegen.LIST_SIZE)
    best = min(range(len(paths)), key=lambda slot: (paths[slot][0], slot))
    require(paths[best][1] == u, "candidate %d decodes to its codeword" % index)
    return tx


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

# D: K = 36 applied and K = 41 counted, the six others decoded and failed
D_SFI, D_AVAILABLE, D_COT = 3, [1, 0, 0, 1, 1], 9
stim.flush(until=starts[5] + 500)
stim.configure(edges, tables=(0, 1, 2), at=starts[5] + 501)
txs = [carried(edges, 0, 36, sfi=D_SFI, available=D_AVAILABLE, cot=D_COT),
       carried(edges, 1, 41, sfi=6, available=[0, 1, 1, 0, 0], cot=4)]
txs += [carried(edges, index, bits) for index, bits in enumerate(D_CARRIED[:6]) if index >= 2]
txs += [carried_by_k(edges, 6), carried_by_k(edges, 7)]
d = stim.occasion(edges, numbers[5], numbers[5] & 3, txs, at=starts[5] + 1001)

# E: K = 41 applied and K = 152 counted, k = 35 and k = 153 failed
E_SFI, E_AVAILABLE, E_COT = 6, [0, 1, 1, 0, 0], 6
stim.flush(until=starts[6] + 500)
stim.configure(bounds, tables=(0, 1, 2), at=starts[6] + 501)
txs = [carried(bounds, 0, 41, sfi=E_SFI, available=E_AVAILABLE, cot=E_COT)]
txs += [carried(bounds, index, bits) for index, bits in enumerate(E_CARRIED) if index >= 1]
e = stim.occasion(bounds, numbers[6], numbers[6] & 3, txs, at=starts[6] + 1001)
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
edges_seen = [[f["burst"] for f in rep] for rep in reports]
require(edges_seen == [[1, 1, 0, 1, 0], [0] * 5, [0, 0, 0, 0, 1], [0, 0, 1, 0, 0], [0, 0, 0, 1, 1]],
        "burst edges %r" % edges_seen)
require(all(f["written"] == 0 and f["available"] == 0 for f in reports[1]), "B's slot left unwritten")

for time, occasion in model.log["update"]:
    energies, passed = casegen.dmrs.search(occasion.dmrs_beats, setup.n_id, occasion.slot_num, setup.rb_start,
                                           setup.coreset_symbols, setup.num_cce, setup.threshold)
    near = [cce for cce, e in enumerate(energies) if level // 2 < e < 2 * level]
    require(near == ([MARGINAL] if occasion.end_time == c else []), "only C's CCE %d near the threshold" % MARGINAL)

summaries = [summary_fields(r) for r in records if casegen.kind(r) == 3]
require([s["applied"] for s in summaries] == [1, 0, 1, 1, 1], "DCIs of A, C, D and E applied, none of B")
require(summaries[2]["decoded"] == 4 and summaries[2]["pruned"] == 1, "candidate 4 decoded on CCE 22")

# Out of rule is decoded and failed, beside candidates that pass
require([(s["decoded"], s["passed"], s["pruned"]) for s in summaries[3:]] == [(8, 2, 0), (4, 2, 0)],
        "D and E decode every candidate and pass two")
outcomes = {o.end_time: [x.status for x in o.outcomes] for t, o in model.log["update"]}
require(outcomes[d] == ["passed", "passed"] + ["failed"] * 6, "D outcomes %r" % outcomes[d])
require(outcomes[e] == ["passed", "failed", "failed", "passed"], "E outcomes %r" % outcomes[e])

# The first DCI in list order fills the map: K = 36 in D and K = 41 in E
applied = [(reports[3], D_SFI, D_AVAILABLE, D_COT), (reports[4], E_SFI, E_AVAILABLE, E_COT)]
for report, sfi, available, cot in applied:
    symbols = casegen.slotformat.symbols(setup.sfc[sfi] & 0xFF)
    require([f["available"] for f in report] == available, "RB set flags of the applied DCI")
    require(all(f["symbols"] == symbols for f in report), "slot format %d applied" % sfi)
    require(all(14 * cot < f["cot"] <= 14 * (cot + 1) for f in report), "COT entry %d applied" % cot)

later = [map_fields(r) for r in records if casegen.kind(r) == 2 and map_fields(r)["slot_num"] in numbers[3:5]]
require(len(later) == 10 and all(f["written"] and f["symbols"] == 0 for f in later),
        "reserved formats leave the symbols of slots n + 1 and n + 2 empty")
