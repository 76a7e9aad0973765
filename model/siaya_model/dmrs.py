# =============================================================================
# dmrs.py : PDCCH DMRS Gold sequence, correlation and CCE energy
# =============================================================================

GOLD_OFFSET   = 1600
ENERGY_SHIFT  = 6
RE_PER_RB     = 3
REG_PER_CCE   = 6


# =============================================================================
# Gold sequence, 3GPP TS 38.211 (NR Physical channels and modulation), 5.2.1
# =============================================================================

def gold(c_init, length):
    # Both m-sequences are held as integers with x(n) in bit n, so each step
    # appends one bit at position n + 31.
    total = GOLD_OFFSET + length
    x1 = 1
    x2 = c_init & 0x7FFFFFFF
    for n in range(total):
        x1 |= (((x1 >> (n + 3)) ^ (x1 >> n)) & 1) << (n + 31)
        x2 |= (((x2 >> (n + 3)) ^ (x2 >> (n + 2)) ^ (x2 >> (n + 1)) ^ (x2 >> n)) & 1) << (n + 31)
    mixed = (x1 ^ x2) >> GOLD_OFFSET
    return [(mixed >> i) & 1 for i in range(length)]


def c_init(slot_num, symbol, n_id):
    return ((1 << 17) * (14 * slot_num + symbol + 1) * (2 * n_id + 1) + 2 * n_id) % (1 << 31)


def reference(n_id, slot_num, symbol, rb_start, count):
    """(s0, s1) of the first count DMRS REs of a symbol from rb_start."""
    first = RE_PER_RB * rb_start
    bits = gold(c_init(slot_num, symbol, n_id), 2 * (first + count))
    pairs = []
    for p in range(count):
        m = first + p
        pairs.append((1 - 2 * bits[2 * m], 1 - 2 * bits[2 * m + 1]))
    return pairs


# =============================================================================
# Correlation and energy
# =============================================================================

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def beat_res(data):
    return [(signed16(data), signed16(data >> 16)), (signed16(data >> 32), signed16(data >> 48))]


def cce_of_position(position, coreset_symbols):
    return (position // RE_PER_RB) // (REG_PER_CCE // coreset_symbols)


def split_symbols(beats):
    """Group DMRS beats (symbol, data) into runs of one symbol, in order."""
    runs = []
    previous = None
    for symbol, data in beats:
        if symbol != previous:
            runs.append((symbol, []))
            previous = symbol
        runs[-1][1].extend(beat_res(data))
    return runs


def search(beats, n_id, slot_num, rb_start, coreset_symbols, num_cce, threshold):
    """Return (energies, passed) for CCEs 0 to num_cce - 1."""
    rb_count = REG_PER_CCE * num_cce // coreset_symbols
    limit = RE_PER_RB * rb_count
    acc_re = [0] * num_cce
    acc_im = [0] * num_cce

    for symbol, res in split_symbols(beats):
        res = res[:limit]
        pairs = reference(n_id, slot_num, symbol, rb_start, len(res))
        for position, ((i, q), (s0, s1)) in enumerate(zip(res, pairs)):
            cce = cce_of_position(position, coreset_symbols)
            acc_re[cce] += i * s0 + q * s1
            acc_im[cce] += q * s0 - i * s1

    energies = [(re >> ENERGY_SHIFT) ** 2 + (im >> ENERGY_SHIFT) ** 2 for re, im in zip(acc_re, acc_im)]
    passed = [energy >= threshold for energy in energies]
    return energies, passed
