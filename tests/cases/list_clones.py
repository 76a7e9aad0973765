#!/usr/bin/env python3
# =============================================================================
# list_clones.py : list-only codewords and codewords a decoder slip flips
# =============================================================================

import argparse
import copy
import multiprocessing
import random

import casegen
import slips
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

# Sixteen one-CCE candidates for C and D, which take mask 0 unchanged
slip_setup = copy.deepcopy(setup)
slip_setup.candidates = [Candidate(cce_start=c, al_log2=0, n=7, mask=0, k=40) for c in range(16)]
slip_setup.design_masks()
require(slip_setup.masks[0] == setup.masks[0], "C and D reuse mask 0")

# Each seed draws a codeword at -5 dB whose verdict or payload changes under
# the slip of slips.py that it is listed with. Each is the first seed from 1
# up that qualifies, as --search finds it, and some seeds serve several slips.
SLIP_SNR_DB = -5.0
SLIP_SEEDS = {
    ("f", 0, 0): 44,      ("f", 0, 1): 115,     ("f", 0, 2): 48,      ("f", 0, 3): 61,
    ("f", 1, 0): 54,      ("f", 1, 1): 274,     ("f", 1, 2): 44,      ("f", 1, 3): 54,
    ("f", 2, 0): 175,     ("f", 2, 1): 61,      ("f", 2, 2): 54,      ("f", 2, 3): 470,
    ("f", 3, 0): 198,     ("f", 3, 1): 175,     ("f", 3, 2): 175,     ("f", 3, 3): 175,
    ("copy", 0, 0): 8,    ("copy", 0, 1): 224,  ("copy", 0, 2): 7809, ("copy", 0, 3): 2333,
    ("copy", 1, 0): 10,   ("copy", 1, 1): 36,   ("copy", 1, 2): 19,   ("copy", 1, 3): 173,
    ("copy", 2, 0): 2,    ("copy", 2, 1): 133,  ("copy", 2, 2): 213,  ("copy", 2, 3): 3872,
    ("copy", 3, 0): 57,   ("copy", 3, 1): 328,  ("copy", 3, 2): 1547, ("copy", 3, 3): 198,
}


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


def slip_draw(seed, index):
    """The codeword of a slip seed, placed on candidate index of slip_setup."""
    cand = slip_setup.candidates[index]
    draw = random.Random(seed)
    tx = stim.transmit(slip_setup, index, rng=draw, snr_db=SLIP_SNR_DB)
    tx.soft = casegen.soft_bits(casegen.codeword(slip_setup, cand, tx.bits, tx.rnti), SLIP_SNR_DB, draw)
    return tx


def check_slips(tx, seed):
    cand = slip_setup.candidates[tx.candidate]
    llrs = ratematch.recover(tx.soft, cand.n, cand.k)
    for slip, listed in SLIP_SEEDS.items():
        if listed == seed:
            require(slips.turns_on(llrs, slip_setup.frozen(cand), cand.n, casegen.LIST_SIZE, slip_setup.sfi_rnti,
                                   slip), "seed %d turns on slip %r" % (seed, slip))


def slips_turned(seed, places):
    tx = slip_draw(seed, 0)
    cand = slip_setup.candidates[0]
    llrs = ratematch.recover(tx.soft, cand.n, cand.k)
    frozen = slip_setup.frozen(cand)
    return [place for place in places
            if slips.turns_on(llrs, frozen, cand.n, casegen.LIST_SIZE, slip_setup.sfi_rnti, place)]


def search(jobs, batch=64, limit=20000):
    """First seed from 1 up for every slip, in blocks of seeds run in parallel."""
    places = [(kind, slot, other) for kind in ("f", "copy")
              for slot in range(casegen.LIST_SIZE) for other in range(casegen.LIST_SIZE)]
    found = {}
    first = 1
    # The workers take the module state by fork, because this script builds
    # its setup when it is loaded.
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        while len(found) < len(places):
            if first > limit:
                raise SystemExit("no seed up to %d for %r" % (limit, [p for p in places if p not in found]))
            remaining = [place for place in places if place not in found]
            seeds = range(first, first + batch)
            for seed, turned in zip(seeds, pool.starmap(slips_turned, [(seed, remaining) for seed in seeds])):
                for place in turned:
                    found.setdefault(place, seed)
            first += batch
    print("SLIP_SEEDS = {")
    for row in range(0, len(places), 4):
        cells = ['("%s", %d, %d): %d,' % (place + (found[place],)) for place in places[row:row + 4]]
        print("    " + " ".join("%-21s" % cell for cell in cells).rstrip())
    print("}")


parser = argparse.ArgumentParser()
parser.add_argument("--search", action="store_true", help="print the first seed of every slip instead of writing")
parser.add_argument("--jobs", type=int, default=1)
options = parser.parse_args()
if options.search:
    search(options.jobs)
    raise SystemExit(0)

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

# C and D carry the slip codewords, sixteen and then the rest
taken = stim.configure(slip_setup, tables=(0, 1), at=b + 1)
seeds = sorted(set(SLIP_SEEDS.values()))
groups = [seeds[:16], seeds[16:]]
ends = []
start = taken + 1000
for group in groups:
    txs = [slip_draw(seed, i) for i, seed in enumerate(group)]
    for tx, seed in zip(txs, group):
        check_slips(tx, seed)
    stim.flush(until=start)
    ends.append(stim.occasion(slip_setup, 16, 0, txs, lit_cces=range(len(group)), at=start + 1))
    start = ends[-1] + 45000
stim.end()

records, model = stim.write()
summaries = [summary_fields(r) for r in records if casegen.kind(r) == 3]
require([s["passed"] for s in summaries[:2]] == [4, 4], "every list-only codeword passes")
require([s["decoded"] for s in summaries[2:]] == [len(group) for group in groups], "every slip codeword decoded")
for end in (a, b):
    occasion = next(o for t, o in model.log["update"] if o.end_time == end)
    passed = [o for o in occasion.outcomes if o.status == "passed"]
    require(len(passed) == 4, "four candidates pass")
