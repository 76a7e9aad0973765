# =============================================================================
# test_dmrs.py : Gold sequence and CCE energy
# =============================================================================

import cmath
import random
import unittest

import context  # noqa: F401
from siaya_model import dmrs


def gold_by_lists(c_init, length):
    # Bit by bit from the two recursions, with x(n) as list entries
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    while len(x1) < 1600 + length + 31:
        n = len(x1) - 31
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


def pack(res):
    beats = []
    for p in range(0, len(res), 2):
        pair = res[p:p + 2] + [(0, 0)] * (2 - len(res[p:p + 2]))
        word = 0
        for r, (i, q) in enumerate(pair):
            word |= (i & 0xFFFF) << (32 * r) | (q & 0xFFFF) << (32 * r + 16)
        beats.append(word)
    return beats


class GoldTest(unittest.TestCase):

    def test_against_direct_recursion(self):
        rng = random.Random(4)
        for c_init in [0, 1, 0x7FFFFFFF] + [rng.randint(0, 2**31 - 1) for _ in range(5)]:
            self.assertEqual(dmrs.gold(c_init, 700), gold_by_lists(c_init, 700))

    def test_c_init(self):
        self.assertEqual(dmrs.c_init(0, 0, 0), 1 << 17)
        self.assertEqual(dmrs.c_init(3, 1, 5), ((1 << 17) * 44 * 11 + 10) % (1 << 31))


class SearchTest(unittest.TestCase):

    def test_clean_energy_and_pass(self):
        n_id, slot, rb_start, symbols, num_cce = 77, 6, 4, 2, 3
        amplitude = 700
        phase = cmath.exp(0.9j)
        beats = []
        for l in range(symbols):
            count = 3 * 6 * num_cce // symbols
            pairs = dmrs.reference(n_id, slot, l, rb_start, count)
            res = []
            for p, (s0, s1) in enumerate(pairs):
                cce = dmrs.cce_of_position(p, symbols)
                value = amplitude * complex(s0, s1) * phase if cce != 1 else 0
                res.append((round(value.real), round(value.imag)))
            beats += [(l, word) for word in pack(res)]
        energies, passed = dmrs.search(beats, n_id, slot, rb_start, symbols, num_cce, 10000)
        expected = round(abs(18 * 2 * amplitude / 64) ** 2)
        self.assertAlmostEqual(energies[0] / expected, 1.0, delta=0.02)
        self.assertEqual(energies[1], 0)
        self.assertEqual(passed, [True, False, True])

    def test_arithmetic_shift_of_negative_sums(self):
        # The negated reference RE gives acc = (-2, 0), and -2 >>> 6 is -1
        slot, rb_start = 0, 0
        s0, s1 = dmrs.reference(0, slot, 0, rb_start, 1)[0]
        i, q = -s0, -s1
        energies, passed = dmrs.search([(0, pack([(i, q)])[0])], 0, slot, rb_start, 1, 1, 3)
        self.assertEqual(energies, [1])
        self.assertEqual(passed, [False])

    def test_res_beyond_coreset_are_ignored(self):
        res = [(1000, 1000)] * 20
        a = dmrs.search([(0, w) for w in pack(res)], 1, 0, 0, 1, 1, 0)[0]
        b = dmrs.search([(0, w) for w in pack(res[:18])], 1, 0, 0, 1, 1, 0)[0]
        self.assertEqual(a, b)


if __name__ == "__main__":
    unittest.main()
