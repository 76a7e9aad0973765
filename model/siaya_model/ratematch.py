# =============================================================================
# ratematch.py : sub-block interleaving, bit selection and recovery
# =============================================================================

# Sub-block interleaver pattern, 3GPP TS 38.212 (NR Multiplexing and channel
# coding), section 5.4.1.1, Table 5.4.1.1-1
SUBBLOCK_PATTERN = [
     0,  1,  2,  4,  3,  5,  6,  7,  8, 16,  9, 17, 10, 18, 11, 19,
    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31,
]

LLR_MAX   = 127
N_MIN_LOG = 5
N_MAX_LOG = 9

REPETITION = "repetition"
PUNCTURING = "puncturing"
SHORTENING = "shortening"


def check_n(n):
    # n is log2 of the mother code length, as in the polar module
    if not N_MIN_LOG <= n <= N_MAX_LOG:
        raise ValueError("n must be %d to %d (log2 N), got %r" % (N_MIN_LOG, N_MAX_LOG, n))


def interleave_index(position, n):
    size = 1 << n
    part = size // 32
    return SUBBLOCK_PATTERN[32 * position // size] * part + position % part


def selection_mode(n, k, e):
    if e >= (1 << n):
        return REPETITION
    if 16 * k <= 7 * e:
        return PUNCTURING
    return SHORTENING


def mother_code_exponent(k, e):
    # 3GPP TS 38.212, section 5.3.1, for DCI (n_max = 9, R_min = 1/8)
    e_log = (e - 1).bit_length()
    if 8 * e <= 9 * (1 << (e_log - 1)) and 16 * k < 9 * e:
        n1 = e_log - 1
    else:
        n1 = e_log
    n2 = (8 * k - 1).bit_length()
    return max(min(n1, n2, N_MAX_LOG), N_MIN_LOG)


# =============================================================================
# Forward, for stimulus generation
# =============================================================================

def match(d, n, k, e):
    check_n(n)
    size = 1 << n
    y = [d[interleave_index(position, n)] for position in range(size)]

    mode = selection_mode(n, k, e)
    if mode == REPETITION:
        return [y[j % size] for j in range(e)]
    if mode == PUNCTURING:
        return y[size - e:]
    return y[:e]


def removed_positions(n, k, e):
    """Coded positions d(j) that are not sent: punctured or shortened."""
    check_n(n)
    size = 1 << n
    mode = selection_mode(n, k, e)
    if mode == PUNCTURING:
        span = range(0, size - e)
    elif mode == SHORTENING:
        span = range(e, size)
    else:
        span = range(0)
    return mode, [interleave_index(position, n) for position in span]


# =============================================================================
# Recovery
# =============================================================================

def recover(soft, n, k):
    check_n(n)
    size = 1 << n
    e = len(soft)
    mode = selection_mode(n, k, e)

    if mode == REPETITION:
        y = [0] * size
        for j, value in enumerate(soft):
            y[j % size] += value
    elif mode == PUNCTURING:
        y = [0] * (size - e) + list(soft)
    else:
        y = list(soft) + [LLR_MAX] * (size - e)

    llrs = [0] * size
    for position, value in enumerate(y):
        llrs[interleave_index(position, n)] = max(-LLR_MAX, min(LLR_MAX, value))
    return llrs


# =============================================================================
# Channel-LLR bank
# =============================================================================

def bank_words(llrs):
    """64-bit words of the channel-LLR bank, LLR j of the first half in byte
    j mod 4 and of the second half in byte 4 + j mod 4."""
    size = len(llrs)
    half = size // 2
    words = [0] * max(1, half // 4)
    for j, value in enumerate(llrs):
        byte = j % 4 if j < half else 4 + j % 4
        words[(j % half) // 4] |= (value & 0xFF) << (8 * byte)
    return words
