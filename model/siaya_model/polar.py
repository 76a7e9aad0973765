# =============================================================================
# polar.py : CRC24C, interleaver, polar encoder and list SC decoder
# =============================================================================

CRC_LENGTH    = 24
CRC_GENERATOR = 0xB2B117
METRIC_MAX    = 4095
LLR_MAX       = 127


# =============================================================================
# CRC24C with RNTI scrambling
# =============================================================================

def crc24c(bits):
    register = 0
    for x in bits:
        feedback = x ^ ((register >> 23) & 1)
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= CRC_GENERATOR
    return [(register >> (23 - k)) & 1 for k in range(CRC_LENGTH)]


def dci_crc(payload_bits, rnti):
    crc = crc24c([1] * CRC_LENGTH + list(payload_bits))
    for t in range(16):
        crc[8 + t] ^= (rnti >> (15 - t)) & 1
    return crc


# =============================================================================
# Input bit interleaver
# =============================================================================

# 3GPP TS 38.212, Table 5.3.1.1-1 (K_IL_max = 164)
INTERLEAVER_MAX = [
    0, 2, 4, 7, 9, 14, 19, 20, 24, 25, 26, 28, 31, 34, 42, 45, 49, 50, 51, 53,
    54, 56, 58, 59, 61, 62, 65, 66, 67, 69, 70, 71, 72, 76, 77, 81, 82, 83, 87, 88,
    89, 91, 93, 95, 98, 101, 104, 106, 108, 110, 111, 113, 115, 118, 119, 120, 122, 123, 126, 127,
    129, 132, 134, 138, 139, 140, 1, 3, 5, 8, 10, 15, 21, 27, 29, 32, 35, 43, 46, 52,
    55, 57, 60, 63, 68, 73, 78, 84, 90, 92, 94, 96, 99, 102, 105, 107, 109, 112, 114, 116,
    121, 124, 128, 130, 133, 135, 141, 6, 11, 16, 22, 30, 33, 36, 44, 47, 64, 74, 79, 85,
    97, 100, 103, 117, 125, 131, 136, 142, 12, 17, 23, 37, 48, 75, 80, 86, 137, 143, 13, 18,
    38, 144, 39, 145, 40, 146, 41, 147, 148, 149, 150, 151, 152, 153, 154, 155, 156, 157, 158, 159,
    160, 161, 162, 163,
]


def interleaver_pattern(k):
    if not 1 <= k <= len(INTERLEAVER_MAX):
        raise ValueError("K = %d is outside the interleaver table" % k)
    offset = len(INTERLEAVER_MAX) - k
    return [entry - offset for entry in INTERLEAVER_MAX if entry >= offset]


def interleave(block):
    return [block[j] for j in interleaver_pattern(len(block))]


def deinterleave(bits):
    block = [0] * len(bits)
    for bit, j in zip(bits, interleaver_pattern(len(bits))):
        block[j] = bit
    return block


# =============================================================================
# Encoder
# =============================================================================

def transform(u):
    d = list(u)
    size = len(d)
    half = 1
    while half < size:
        for start in range(0, size, 2 * half):
            for i in range(start, start + half):
                d[i] ^= d[i + half]
        half *= 2
    return d


def information_positions(frozen, n):
    return [i for i in range(1 << n) if not frozen[i]]


def encode(payload_bits, frozen, n, rnti):
    size = 1 << n
    positions = information_positions(frozen, n)
    block = interleave(list(payload_bits) + dci_crc(payload_bits, rnti))
    if len(positions) != len(block):
        raise ValueError("mask has %d information positions, K is %d" % (len(positions), len(block)))

    u = [0] * size
    for position, bit in zip(positions, block):
        u[position] = bit
    return transform(u)


# =============================================================================
# Min-sum kernels
# =============================================================================

def saturate(value):
    return max(-LLR_MAX, min(LLR_MAX, value))


def f_node(a, b):
    magnitude = min(abs(a), abs(b))
    return magnitude if (a >= 0) == (b >= 0) else -magnitude


def g_node(a, b, u):
    return saturate(b - a if u else b + a)


# =============================================================================
# Path state
# =============================================================================

class Path:
    # Level n is the channel. alpha[level] and left_sums[level] are replaced,
    # never changed in place, so a clone may share the inner lists.

    def __init__(self, n, channel):
        self.n = n
        self.alpha = [None] * n + [list(channel)]
        self.left_sums = [None] * n
        self.u = []

    def clone(self):
        other = Path.__new__(Path)
        other.n = self.n
        other.alpha = list(self.alpha)
        other.left_sums = list(self.left_sums)
        other.u = list(self.u)
        return other

    def leaf_llr(self, i):
        if i == 0:
            top = self.n - 1
        else:
            top = (i & -i).bit_length() - 1

        for level in range(top, -1, -1):
            parent = self.alpha[level + 1]
            half = 1 << level
            if (i >> level) & 1:
                left = self.left_sums[level]
                self.alpha[level] = [g_node(parent[k], parent[k + half], left[k]) for k in range(half)]
            else:
                self.alpha[level] = [f_node(parent[k], parent[k + half]) for k in range(half)]
        return self.alpha[0][0]

    def decide(self, i, bit):
        self.u.append(bit)
        sums = [bit]
        level = 0
        node = i
        while node & 1:
            left = self.left_sums[level]
            sums = [a ^ b for a, b in zip(left, sums)] + sums
            level += 1
            node >>= 1
        if level < self.n:
            self.left_sums[level] = sums


# =============================================================================
# List decoder
# =============================================================================

def leaf_cost(llr, bit):
    hard = 0 if llr >= 0 else 1
    return abs(llr) if bit != hard else 0


def decode_list(llrs, frozen, n, list_size):
    size = 1 << n
    if len(llrs) != size:
        raise ValueError("expected %d LLRs, got %d" % (size, len(llrs)))
    if list_size < 1:
        raise ValueError("list size must be at least 1")

    paths = [Path(n, [saturate(x) for x in llrs])]
    metrics = [0]
    for i in range(size):
        leaves = [path.leaf_llr(i) for path in paths]

        # frozen leaf
        if frozen[i]:
            for slot, path in enumerate(paths):
                metrics[slot] = min(METRIC_MAX, metrics[slot] + leaf_cost(leaves[slot], 0))
                path.decide(i, 0)
            continue

        # fork and rank
        children = []
        for slot, llr in enumerate(leaves):
            for bit in (0, 1):
                children.append((min(METRIC_MAX, metrics[slot] + leaf_cost(llr, bit)), slot, bit))
        children.sort()
        survivors = children[:list_size]

        # Take every clone before any decision so that a parent with two
        # surviving children hands the same state to both.
        used = set()
        next_paths = []
        for metric, slot, bit in survivors:
            if slot in used:
                next_paths.append(paths[slot].clone())
            else:
                next_paths.append(paths[slot])
                used.add(slot)
        for path, (metric, slot, bit) in zip(next_paths, survivors):
            path.decide(i, bit)
        paths = next_paths
        metrics = [child[0] for child in survivors]

    return [(metric, path.u) for metric, path in zip(metrics, paths)]


def split_block(u, frozen, n):
    block = deinterleave([u[i] for i in information_positions(frozen, n)])
    return block[:-CRC_LENGTH], block[-CRC_LENGTH:]


def crc_passes(u, frozen, n, rnti):
    payload, crc = split_block(u, frozen, n)
    return dci_crc(payload, rnti) == crc


def decode(llrs, frozen, n, list_size, rnti):
    """Return (passed, payload). A failed candidate returns the payload of
    its best path in the order (metric, slot)."""
    size = 1 << n
    frozen = [1 if x else 0 for x in frozen[:size]]
    if size - sum(frozen) < CRC_LENGTH:
        raise ValueError("mask leaves fewer than 24 information positions")

    final = decode_list(llrs, frozen, n, list_size)
    order = sorted(range(len(final)), key=lambda slot: (final[slot][0], slot))
    for slot in order:
        u = final[slot][1]
        if crc_passes(u, frozen, n, rnti):
            return True, split_block(u, frozen, n)[0]
    return False, split_block(final[order[0]][1], frozen, n)[0]
