#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py : decoder unit vectors from the reference model
# =============================================================================

import argparse
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from siaya_model import block, polar  # noqa: E402

# =============================================================================
# Record layout, one 136-bit word a line
# =============================================================================

KIND_OCCASION  = 0x01
KIND_MASK      = 0x02
KIND_CANDIDATE = 0x03
KIND_EXPECT    = 0x04
KIND_PAYLOAD   = 0x05
KIND_LLR       = 0x06
KIND_END       = 0xFF

STATUS_FAILED    = 0
STATUS_PASSED    = 1
STATUS_PRUNED    = 2
STATUS_ABANDONED = 3

DECODE_BUDGET   = 2400
DECODE_DEADLINE = 46000
RR_WORST        = 512

CODE_LENGTHS = [32, 64, 128, 256, 512]


def record(kind, data):
    return "%02x%032x" % (kind, data)


# =============================================================================
# Codes and channel
# =============================================================================

def weight_order(size):
    """Positions in increasing polarization weight."""
    n = size.bit_length() - 1
    weight = [sum(((i >> j) & 1) * 2 ** (j / 4) for j in range(n)) for i in range(size)]
    return sorted(range(size), key=lambda i: (weight[i], i))


def make_mask(size, info_count, style, rng):
    if style == "weight":
        info = set(weight_order(size)[-info_count:])
    elif style == "pairs":
        # whole (information, information) pairs, the slowest schedule
        pair_weight = weight_order(size // 2)
        info = set()
        for pair in reversed(pair_weight):
            if len(info) + 2 > info_count:
                break
            info |= {2 * pair, 2 * pair + 1}
        for i in reversed(weight_order(size)):
            if len(info) == info_count:
                break
            info.add(i)
    else:
        info = set(rng.sample(range(size), info_count))
    frozen = [0 if i in info else 1 for i in range(size)]
    return frozen + [rng.getrandbits(1) for _ in range(512 - size)]


def channel(codeword, snr_db, rng):
    """BPSK over AWGN, LLRs scaled to integers and saturated to -127..127."""
    sigma = math.sqrt(1.0 / (2.0 * 10 ** (snr_db / 10.0)))
    scale = 12.0
    llrs = []
    for bit in codeword:
        y = (1.0 - 2.0 * bit) + rng.gauss(0.0, sigma)
        llrs.append(max(-127, min(127, round(scale * 2.0 * y / (sigma * sigma) / 8.0))))
    return llrs


def bank_words(llrs):
    size = len(llrs)
    words = []
    for w in range(size // 8):
        word = 0
        for b in range(4):
            word |= (llrs[4 * w + b] & 0xFF) << (8 * b)
            word |= (llrs[size // 2 + 4 * w + b] & 0xFF) << (8 * (4 + b))
        words.append(word)
    return words


# =============================================================================
# Traced list decoder
# =============================================================================
# Used only to choose vectors. With follow=False the LLRs held in flops
# (stages 2 and 1, leaf g values) stay with the slot instead of following the
# surviving parent. Expected results always come from the reference model.

def traced_decode(llrs, frozen, n, list_size, follow=True):
    clones = 0

    def f_node(a, b):
        return polar.f_node(a, b)

    paths = [{"alpha": {n: list(llrs)}, "beta": {}, "u": [], "metric": 0}]

    def visit(stage, base):
        nonlocal paths, clones
        if stage == 0:
            children = []
            for slot, path in enumerate(paths):
                llr = path["alpha"][0][0]
                bits = (0,) if frozen[base] else (0, 1)
                for bit in bits:
                    cost = polar.leaf_cost(llr, bit)
                    children.append((min(4095, path["metric"] + cost), slot, bit))
            if not frozen[base]:
                children.sort()
                children = children[:list_size]
            previous = paths
            paths = []
            for slot, (metric, parent, bit) in enumerate(children):
                source = previous[parent]
                child = {"alpha": dict(source["alpha"]), "beta": dict(source["beta"]),
                         "u": source["u"] + [bit], "metric": metric}
                if slot != parent and not frozen[base]:
                    clones += 1
                    if not follow:
                        for level in (0, 1, 2):
                            if slot < len(previous) and level in previous[slot]["alpha"]:
                                child["alpha"][level] = previous[slot]["alpha"][level]
                child["beta"][0] = [bit]
                paths.append(child)
            return
        half = 1 << (stage - 1)
        for path in paths:
            alpha = path["alpha"][stage]
            path["alpha"][stage - 1] = [f_node(alpha[k], alpha[k + half]) for k in range(half)]
        visit(stage - 1, base)
        for path in paths:
            alpha = path["alpha"][stage]
            left = path["beta"][stage - 1]
            path["beta"][("left", stage - 1)] = left
            path["alpha"][stage - 1] = [polar.g_node(alpha[k], alpha[k + half], left[k])
                                        for k in range(half)]
        visit(stage - 1, base + half)
        for path in paths:
            left = path["beta"][("left", stage - 1)]
            right = path["beta"][stage - 1]
            path["beta"][stage] = [a ^ b for a, b in zip(left, right)] + right

    visit(n, 0)
    return [(p["metric"], p["u"]) for p in paths], clones


def final_choice(final, frozen, n, rnti):
    order = sorted(range(len(final)), key=lambda slot: (final[slot][0], slot))
    for slot in order:
        if polar.crc_passes(final[slot][1], frozen, n, rnti):
            return True, polar.split_block(final[slot][1], frozen, n)[0]
    return False, polar.split_block(final[order[0]][1], frozen, n)[0]


# =============================================================================
# Occasions
# =============================================================================

class Candidate:

    def __init__(self, size, mask, llrs, cce_start=0, al_log2=0, rr_latency=RR_WORST, tag=0, k=None):
        self.size       = size
        self.mask       = mask
        self.llrs       = llrs
        self.k          = k
        self.cce_start  = cce_start
        self.al_log2    = al_log2
        self.rr_latency = rr_latency
        self.tag        = tag
        self.status     = None


class Occasion:

    def __init__(self, rnti, num_cce=24, occ_pass=(1 << 24) - 1, occ_base=0, occ_buf=0):
        self.rnti       = rnti
        self.num_cce    = num_cce
        self.occ_pass   = occ_pass
        self.occ_base   = occ_base
        self.occ_buf    = occ_buf
        self.masks      = [[1] * 512 for _ in range(4)]
        self.candidates = []
        self.reset_in   = None

    def positions(self, cand):
        return cand.size - sum(self.masks[cand.mask][:cand.size])

    def info_bits(self, cand):
        return self.positions(cand) if cand.k is None else cand.k

    def in_rule(self, cand):
        k = self.info_bits(cand)
        return block.INFO_BITS_MIN <= k <= block.INFO_BITS_MAX and k == self.positions(cand)

    def reset_point(self):
        """Selections before the reset and the candidates reported before it.

        The reset comes at selection reset_in[1] (from 1) of the decoded
        candidate reset_in[0] (from 0). Every decoded candidate makes one
        selection per information position of its mask."""
        if self.reset_in is None:
            return 0, 0
        target, selection = self.reset_in
        selections = 0
        decoded = 0
        for index, cand in enumerate(self.candidates):
            if cand.status in (STATUS_PASSED, STATUS_FAILED):
                if decoded == target:
                    if not 1 <= selection <= self.positions(cand):
                        raise SystemExit("reset selection %d is outside the %d positions" % (selection,
                                                                                         self.positions(cand)))
                    return selections + selection, index
                selections += self.positions(cand)
                decoded += 1
        raise SystemExit("no decoded candidate %d to reset in" % target)

    def word(self, cand):
        n_code = cand.size.bit_length() - 6
        return cand.cce_start | cand.al_log2 << 5 | n_code << 8 | cand.mask << 11 | self.info_bits(cand) << 13

    def lines(self, list_size, counts):
        out = []
        results = []
        unpruned = 0
        for cand in self.candidates:
            level = 1 << cand.al_log2
            cces = range(cand.cce_start, cand.cce_start + level)
            n = cand.size.bit_length() - 1
            frozen = self.masks[cand.mask][:cand.size]
            payload = []
            if cand.cce_start + level > self.num_cce or not any((self.occ_pass >> c) & 1 for c in cces):
                cand.status = STATUS_PRUNED
            elif self.occ_base + DECODE_BUDGET * (unpruned + 1) > DECODE_DEADLINE:
                cand.status = STATUS_ABANDONED
                unpruned += 1
            elif not self.in_rule(cand):
                unpruned += 1
                cand.status = STATUS_FAILED
                payload = None
            else:
                unpruned += 1
                ok, payload = polar.decode(cand.llrs, frozen, n, list_size, self.rnti)
                cand.status = STATUS_PASSED if ok else STATUS_FAILED
            results.append(payload)

        reset_selections, reported = self.reset_point()
        if self.reset_in is None:
            reported = len(self.candidates)
        out.append(record(KIND_OCCASION,
                          self.occ_pass | self.occ_base << 24 | len(self.candidates) << 40
                          | self.num_cce << 45 | self.rnti << 50 | self.occ_buf << 66
                          | (self.reset_in is not None) << 67 | reset_selections << 68 | reported << 80))
        for w in range(16):
            value = 0
            for b in range(128):
                bit = 128 * w + b
                value |= self.masks[bit // 512][bit % 512] << b
            out.append(record(KIND_MASK, value))
        words = [self.word(c) for c in self.candidates]
        for i in range(16):
            out.append(record(KIND_CANDIDATE, words[i] if i < len(words) else 0))

        for index, (cand, word, payload) in enumerate(zip(self.candidates, words, results)):
            status = cand.status
            if index < reported:
                counts[(cand.size, status)] = counts.get((cand.size, status), 0) + 1
            # The payload of a candidate failed by rule is not checked.
            unchecked = payload is None
            value = sum(bit << i for i, bit in enumerate(payload or []))
            out.append(record(KIND_EXPECT, status | cand.rr_latency << 8 | cand.tag << 24 | word << 32
                              | unchecked << 56))
            out.append(record(KIND_PAYLOAD, value))
            if status in (STATUS_PASSED, STATUS_FAILED):
                for address, word_value in enumerate(bank_words(cand.llrs)):
                    out.append(record(KIND_LLR, word_value | address << 64))
        return out


# =============================================================================
# Vector sets
# =============================================================================

TAG_RANDOM    = 1
TAG_LIST_WINS = 2
TAG_CLONES    = 3
TAG_WORST     = 4
TAG_LOOP      = 5
TAG_SWEEP     = 6
TAG_RESTART   = 7
TAG_RULE      = 8


def info_range(size):
    if size == 32:
        return 25, 32
    return 36, min(152, size - 8)


def fill_masks(occasion, rng, styles=("weight", "random", "weight", "pairs"), sizes=None):
    sizes = sizes or [rng.choice(CODE_LENGTHS) for _ in range(4)]
    for m in range(4):
        low, high = info_range(sizes[m])
        occasion.masks[m] = make_mask(sizes[m], rng.randint(low, high), styles[m], rng)
    return sizes


def noisy_candidate(occasion, mask_index, size, snr_db, rng, **fields):
    n = size.bit_length() - 1
    frozen = occasion.masks[mask_index][:size]
    info = size - sum(frozen)
    if info > len(polar.INTERLEAVER_MAX):
        # beyond the interleaver table, so no DCI codeword exists
        codeword = [rng.getrandbits(1) for _ in range(size)]
    else:
        payload = [rng.getrandbits(1) for _ in range(info - 24)]
        codeword = polar.encode(payload, frozen, n, occasion.rnti)
    return Candidate(size, mask_index, channel(codeword, snr_db, rng), **fields)


def random_occasions(rng, count):
    occasions = []
    for _ in range(count):
        occasion = Occasion(rng.getrandbits(16), occ_buf=rng.getrandbits(1))
        sizes = fill_masks(occasion, rng)
        for _ in range(rng.randint(1, 8)):
            m = rng.randrange(4)
            latency = RR_WORST if rng.random() < 0.7 else rng.randint(sizes[m] // 8 + 1, 600)
            occasion.candidates.append(noisy_candidate(occasion, m, sizes[m], rng.choice([-1, 1, 2, 3, 5]),
                                                       rng, rr_latency=latency, tag=TAG_RANDOM,
                                                       cce_start=rng.randrange(24)))
        occasions.append(occasion)
    return occasions


def every_length_occasions(rng, snrs):
    occasions = []
    for size in CODE_LENGTHS:
        occasion = Occasion(rng.getrandbits(16))
        fill_masks(occasion, rng, sizes=[size] * 4)
        for snr in snrs:
            for m in range(4):
                occasion.candidates.append(noisy_candidate(occasion, m, size, snr, rng, tag=TAG_RANDOM,
                                                           cce_start=rng.randrange(24)))
        while len(occasion.candidates) > 16:
            occasions.append(occasion)
            rest = occasion.candidates[16:]
            occasion.candidates = occasion.candidates[:16]
            nxt = Occasion(occasion.rnti)
            nxt.masks = occasion.masks
            nxt.candidates = rest
            occasion = nxt
        occasions.append(occasion)
    return occasions


def searched_occasions(rng, list_size, tries):
    """Vectors where the list beats plain SC, and where clones cross slots."""
    occasions = []
    for size in CODE_LENGTHS:
        occasion = Occasion(rng.getrandbits(16))
        fill_masks(occasion, rng, styles=("weight", "pairs", "random", "weight"), sizes=[size] * 4)
        n = size.bit_length() - 1
        wins = []
        clones = []
        for _ in range(tries):
            if len(wins) >= 3 and len(clones) >= 3:
                break
            m = rng.randrange(4)
            cand = noisy_candidate(occasion, m, size, rng.uniform(-9.0, 3.0), rng, cce_start=rng.randrange(24))
            frozen = occasion.masks[m][:size]
            right, crossings = traced_decode(cand.llrs, frozen, n, list_size)
            chosen = final_choice(right, frozen, n, occasion.rnti)
            if len(wins) < 3 and chosen[0]:
                single, _ = traced_decode(cand.llrs, frozen, n, 1)
                if not final_choice(single, frozen, n, occasion.rnti)[0]:
                    cand.tag = TAG_LIST_WINS
                    wins.append(cand)
                    continue
            if len(clones) < 3 and crossings:
                wrong, _ = traced_decode(cand.llrs, frozen, n, list_size, follow=False)
                if final_choice(wrong, frozen, n, occasion.rnti) != chosen:
                    cand.tag = TAG_CLONES
                    clones.append(cand)
        if len(wins) < 3 or len(clones) < 3:
            raise SystemExit("search found %d list wins and %d clone cases at N = %d"
                             % (len(wins), len(clones), size))
        for cand in wins + clones:
            frozen = occasion.masks[cand.mask][:size]
            right, _ = traced_decode(cand.llrs, frozen, n, list_size)
            if final_choice(right, frozen, n, occasion.rnti) != polar.decode(cand.llrs, frozen, n, list_size,
                                                                               occasion.rnti):
                raise SystemExit("traced decoder disagrees with the reference model")
        occasion.candidates = wins + clones
        occasions.append(occasion)
    return occasions


def worst_occasions(rng):
    occasions = []
    occasion = Occasion(rng.getrandbits(16))
    for m in range(4):
        occasion.masks[m] = make_mask(512, 152, "pairs" if m < 2 else "weight", rng)
    for snr in (1, 3, 6, 9):
        for m in range(4):
            occasion.candidates.append(noisy_candidate(occasion, m, 512, snr, rng, tag=TAG_WORST,
                                                       rr_latency=RR_WORST))
    occasions.append(occasion)
    return occasions


def loop_occasions(rng):
    """Pruning, CCE range and the deadline rule."""
    occasions = []

    def small(occasion, count, **fields):
        for _ in range(count):
            occasion.candidates.append(noisy_candidate(occasion, 0, 64, 4, rng, tag=TAG_LOOP, rr_latency=20,
                                                       **fields))

    # pruned by energy and by CCE range
    occasion = Occasion(rng.getrandbits(16), num_cce=12, occ_pass=0b000011110000)
    occasion.masks[0] = make_mask(64, 40, "weight", rng)
    for start, level in [(0, 2), (4, 0), (6, 2), (8, 2), (10, 1), (11, 1), (12, 0), (8, 3), (0, 3), (0, 4)]:
        small(occasion, 1, cce_start=start, al_log2=level)
    occasions.append(occasion)

    # deadline with an early base: three decoded, the rest abandoned
    occasion = Occasion(rng.getrandbits(16), occ_base=DECODE_DEADLINE - 3 * DECODE_BUDGET,
                        occ_pass=0xFFFF00)
    occasion.masks[0] = make_mask(64, 40, "weight", rng)
    small(occasion, 2, cce_start=2)
    small(occasion, 6, cce_start=9)
    occasions.append(occasion)

    # deadline exactly met by the first, then abandoned
    occasion = Occasion(rng.getrandbits(16), occ_base=DECODE_DEADLINE - DECODE_BUDGET)
    occasion.masks[0] = make_mask(64, 40, "weight", rng)
    small(occasion, 3)
    occasions.append(occasion)

    # every candidate abandoned, and none at all
    occasion = Occasion(rng.getrandbits(16), occ_base=0xFFFF)
    occasion.masks[0] = make_mask(64, 40, "weight", rng)
    small(occasion, 16)
    occasions.append(occasion)
    occasions.append(Occasion(rng.getrandbits(16)))
    return occasions


def sweep_occasions(rng, info_counts):
    """Every K of info_counts once, four to an occasion, on every code length that holds it."""
    occasions = []
    lengths = [size for size in CODE_LENGTHS if size >= 64]
    for first in range(0, len(info_counts), 4):
        occasion = Occasion(rng.getrandbits(16), occ_buf=rng.getrandbits(1))
        for m, k in enumerate(info_counts[first:first + 4]):
            fitting = [size for size in lengths if size >= k + 8]
            size = fitting[(first // 4 + m) % len(fitting)]
            occasion.masks[m] = make_mask(size, k, rng.choice(["weight", "random", "pairs"]), rng)
            occasion.candidates.append(noisy_candidate(occasion, m, size, rng.choice([1, 3, 6, 9]), rng,
                                                       tag=TAG_SWEEP, cce_start=rng.randrange(24)))
        occasions.append(occasion)
    return occasions


def edge_occasions(rng):
    """K = 36 and the largest K of every code length, clean and noisy."""
    occasions = []
    for size in CODE_LENGTHS[1:]:
        occasion = Occasion(rng.getrandbits(16))
        largest = min(152, size)
        for m, (k, style) in enumerate([(36, "weight"), (largest, "weight"), (36, "random"), (largest, "pairs")]):
            occasion.masks[m] = make_mask(size, k, style, rng)
        for snr in (9, 2, -1):
            for m in range(4):
                occasion.candidates.append(noisy_candidate(occasion, m, size, snr, rng, tag=TAG_SWEEP,
                                                           cce_start=rng.randrange(24)))
        occasions.append(occasion)
    return occasions


def restart_occasions(rng):
    """Resets within a decode and abandoned candidates, each followed by good candidates."""
    occasions = []

    def occasion_of(sizes_and_counts, snr=6, **fields):
        occasion = Occasion(rng.getrandbits(16), **fields)
        for m, (size, k) in enumerate(sizes_and_counts):
            occasion.masks[m] = make_mask(size, k, "weight", rng)
        for m, (size, k) in enumerate(sizes_and_counts):
            occasion.candidates.append(noisy_candidate(occasion, m, size, snr, rng, tag=TAG_RESTART,
                                                       rr_latency=rng.randint(size // 8 + 1, 200)))
        return occasion

    # reset at the first, a middle and the last selection of a candidate
    for target, selection, sizes in [(0, 1, [(512, 152), (64, 36)]),
                                     (1, 77, [(256, 100), (512, 152), (128, 64)]),
                                     (0, 140, [(256, 140), (128, 40)]),
                                     (1, 36, [(128, 60), (64, 36), (512, 120)])]:
        occasion = occasion_of(sizes)
        occasion.reset_in = (target, selection)
        occasions.append(occasion)
        occasions.append(occasion_of([(256, 36), (512, 152), (64, 50)]))

    # every candidate abandoned, then a good one of another K
    occasions.append(occasion_of([(512, 152), (256, 120)], occ_base=0xFFFF))
    occasions.append(occasion_of([(128, 37), (512, 151)]))
    return occasions


def crc_register(bits):
    register = 0
    for x in bits:
        feedback = x ^ ((register >> 23) & 1)
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= polar.CRC_GENERATOR
    return register


def count_slip_candidate(occasion, mask_index, size, k, rng):
    """A clean codeword that passes the syndrome test of the function
    specification, section 3.4, when the information bits take the pattern
    entries of k in mask order and C is taken after one step per position,
    as a decoder that follows the mask would do without the count rule."""
    n = size.bit_length() - 1
    frozen = occasion.masks[mask_index][:size]
    positions = polar.information_positions(frozen, n)
    entries = [p for p in polar.INTERLEAVER_MAX if p >= len(polar.INTERLEAVER_MAX) - k][:len(positions)]
    terms = [crc_register([1] + [0] * (163 - p)) for p in entries]
    target = crc_register([1] * 24 + [0] * len(positions))
    for p, term in zip(entries, terms):
        if p >= 148 and (occasion.rnti >> (163 - p)) & 1:
            target ^= term

    # random bits, then flip a subset whose terms sum to what is left
    bits = [rng.getrandbits(1) for _ in positions]
    residual = target
    for bit, term in zip(bits, terms):
        if bit:
            residual ^= term
    basis = {}
    for index, term in enumerate(terms):
        combination = 1 << index
        for top in sorted(basis, reverse=True):
            if (term >> top) & 1:
                term ^= basis[top][0]
                combination ^= basis[top][1]
        if term:
            basis[term.bit_length() - 1] = (term, combination)
    flips = 0
    for top in sorted(basis, reverse=True):
        if (residual >> top) & 1:
            residual ^= basis[top][0]
            flips ^= basis[top][1]
    if residual:
        raise SystemExit("no count slip codeword for N = %d, k = %d" % (size, k))
    bits = [bit ^ ((flips >> index) & 1) for index, bit in enumerate(bits)]

    u = [0] * size
    for position, bit in zip(positions, bits):
        u[position] = bit
    return Candidate(size, mask_index, channel(polar.transform(u), 12, rng), tag=TAG_RULE, k=k,
                     cce_start=rng.randrange(24))


def rule_occasions(rng):
    """Candidates failed by rule, each beside good candidates decoded after it."""
    occasions = []
    cases = [
        # (N, positions of the mask, k field)
        [(256, 100, 101), (256, 100, 100), (256, 100, 99), (512, 152, 152)],
        [(64, 35, 35), (64, 36, 36), (256, 153, 153), (256, 152, 152)],
        [(128, 40, 0), (512, 120, 120), (512, 200, 200), (128, 64, 64)],
        [(512, 255, 255), (256, 36, 36), (512, 170, 164), (256, 140, 139)],
        [(512, 152, 153), (512, 152, 152), (64, 60, 36), (64, 36, 60)],
    ]
    for case in cases:
        occasion = Occasion(rng.getrandbits(16))
        for m, (size, positions, k) in enumerate(case):
            occasion.masks[m] = make_mask(size, positions, "weight", rng)
            occasion.candidates.append(noisy_candidate(occasion, m, size, 9, rng, tag=TAG_RULE, k=k,
                                                       cce_start=rng.randrange(24)))
        occasions.append(occasion)

    # Count slips: only the count rule fails these, each beside a good candidate.
    for case in [[(256, 100, 101), (256, 100, 99), (512, 160, 152), (256, 120, 120)],
                 [(128, 40, 60), (64, 60, 36), (512, 152, 151), (128, 64, 64)]]:
        occasion = Occasion(rng.getrandbits(16))
        for m, (size, positions, k) in enumerate(case):
            occasion.masks[m] = make_mask(size, positions, "random", rng)
            if k == positions:
                occasion.candidates.append(noisy_candidate(occasion, m, size, 6, rng, tag=TAG_RULE,
                                                           cce_start=rng.randrange(24)))
            else:
                occasion.candidates.append(count_slip_candidate(occasion, m, size, k, rng))
        occasions.append(occasion)
    return occasions


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write decoder unit vectors.")
    parser.add_argument("--list-size", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--set", choices=["full", "short"], default="full")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    if args.set == "short":
        occasions = (every_length_occasions(rng, [3]) + loop_occasions(rng)[:2]
                     + sweep_occasions(rng, [36, 37, 99, 140, 141, 152]) + restart_occasions(rng)[:2])
        rules = rule_occasions(rng)
        occasions += rules[:2] + rules[-2:]
    else:
        occasions = (loop_occasions(rng) + every_length_occasions(rng, [-1, 1, 3, 6])
                     + searched_occasions(rng, args.list_size, 1500) + worst_occasions(rng)
                     + random_occasions(rng, 12) + sweep_occasions(rng, list(range(36, 153)))
                     + edge_occasions(rng) + restart_occasions(rng) + rule_occasions(rng))

    counts = {}
    lines = ["// generated by tests/unit/decoder/gen_vectors.py, do not edit"]
    for occasion in occasions:
        lines += occasion.lines(args.list_size, counts)
    lines.append(record(KIND_END, 0))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    names = ["failed", "passed", "pruned", "abandoned"]
    for size in CODE_LENGTHS:
        row = ", ".join("%s %d" % (names[s], counts.get((size, s), 0)) for s in range(4))
        print("vectors N = %3d: %s" % (size, row))


if __name__ == "__main__":
    main()
