# =============================================================================
# construction.py : frozen sets from Bhattacharyya parameters
# =============================================================================

import math

from . import polar, ratematch

NEGATIVE_INFINITY = float("-inf")


def log_f_channel(a, b):
    # log(z1 + z2 - z1 z2) for the worse child, from log z1 and log z2
    if a == NEGATIVE_INFINITY:
        return b
    if b == NEGATIVE_INFINITY:
        return a
    if max(a, b) < -30.0:
        high, low = max(a, b), min(a, b)
        return high + math.log1p(math.exp(low - high))
    z1 = math.exp(a)
    z2 = math.exp(b)
    value = -math.expm1(math.log1p(-min(z1, 1.0 - 1e-16)) + math.log1p(-min(z2, 1.0 - 1e-16)))
    return math.log(value) if value > 0 else NEGATIVE_INFINITY


def log_bhattacharyya(channel):
    if len(channel) == 1:
        return list(channel)
    half = len(channel) // 2
    left = [log_f_channel(channel[i], channel[i + half]) for i in range(half)]
    right = [channel[i] + channel[i + half] for i in range(half)]
    return log_bhattacharyya(left) + log_bhattacharyya(right)


def upward_closure(positions, size):
    """Every input position i that covers a coded position j bitwise."""
    closed = set()
    for j in positions:
        for i in range(size):
            if i & j == j:
                closed.add(i)
    return closed


def frozen_mask(n, k, e, design_snr_db=0.0):
    """Frozen flags of the first N positions for K bits sent as E bits."""
    size = 1 << n
    snr = 10.0 ** (design_snr_db / 10.0)
    mode, removed = ratematch.removed_positions(n, k, e)

    # channel of each coded bit d(j)
    channel = [0.0] * size
    for position in range(size):
        j = ratematch.interleave_index(position, n)
        if mode == ratematch.REPETITION:
            copies = e // size + (1 if position < e % size else 0)
        else:
            copies = 1
        channel[j] = -snr * copies

    forced = set()
    if mode == ratematch.PUNCTURING:
        for j in removed:
            channel[j] = 0.0
        forced = set(removed)
    elif mode == ratematch.SHORTENING:
        for j in removed:
            channel[j] = NEGATIVE_INFINITY
        forced = upward_closure(removed, size)

    reliability = log_bhattacharyya(channel)
    choices = sorted((i for i in range(size) if i not in forced), key=lambda i: (reliability[i], -i))
    if len(choices) < k:
        raise ValueError("only %d usable positions for K = %d" % (len(choices), k))
    information = set(choices[:k])
    return [0 if i in information else 1 for i in range(size)]


def mask_words(frozen):
    """Eight 64-bit words of a 512-bit mask table entry, unused bits frozen."""
    padded = list(frozen) + [1] * (512 - len(frozen))
    words = []
    for w in range(8):
        value = 0
        for b in range(64):
            value |= padded[64 * w + b] << b
        words.append(value)
    return words


def check_shortening(frozen, n, k, e):
    mode, removed = ratematch.removed_positions(n, k, e)
    if mode != ratematch.SHORTENING:
        return True
    size = 1 << n
    for i in range(size):
        if frozen[i]:
            continue
        u = [0] * size
        u[i] = 1
        d = polar.transform(u)
        if any(d[j] for j in removed):
            return False
    return True
