# =============================================================================
# test_ratematch.py : rate match and recovery inverse
# =============================================================================

import random
import unittest

import context  # noqa: F401
from siaya_model import ratematch


class RateMatchTest(unittest.TestCase):

    def test_interleaver_is_a_permutation(self):
        for n in range(5, 10):
            size = 1 << n
            self.assertEqual(sorted(ratematch.interleave_index(p, n) for p in range(size)), list(range(size)))

    def test_interleaver_known_positions(self):
        # N = 64: block 3 of two bits holds pattern entry 4, block 4 holds entry 3
        self.assertEqual([ratematch.interleave_index(p, 6) for p in range(10)], [0, 1, 2, 3, 4, 5, 8, 9, 6, 7])

    def test_modes(self):
        self.assertEqual(ratematch.selection_mode(7, 40, 108), ratematch.PUNCTURING)
        self.assertEqual(ratematch.selection_mode(7, 48, 108), ratematch.SHORTENING)
        self.assertEqual(ratematch.selection_mode(7, 47, 108), ratematch.PUNCTURING)
        self.assertEqual(ratematch.selection_mode(6, 40, 108), ratematch.REPETITION)
        self.assertEqual(ratematch.selection_mode(7, 40, 128), ratematch.REPETITION)

    def test_recover_inverts_match(self):
        rng = random.Random(9)
        for n, k, e in [(5, 30, 108), (6, 40, 108), (7, 40, 108), (7, 90, 108), (8, 152, 216),
                        (9, 152, 432), (9, 100, 432), (9, 152, 864), (9, 152, 1728)]:
            size = 1 << n
            d = [rng.randint(0, 1) for _ in range(size)]
            sent = ratematch.match(d, n, k, e)
            self.assertEqual(len(sent), e)
            llrs = ratematch.recover([9 if b == 0 else -9 for b in sent], n, k)
            mode, removed = ratematch.removed_positions(n, k, e)
            removed = set(removed)
            for j in range(size):
                if j in removed:
                    self.assertEqual(llrs[j], 0 if mode == ratematch.PUNCTURING else 127)
                else:
                    self.assertEqual(llrs[j] < 0, d[j] == 1, (n, k, e, j))

    def test_repetition_sums_and_saturates(self):
        n = 5
        llrs = ratematch.recover([15] * 1728, n, 30)
        self.assertEqual(llrs, [127] * 32)
        llrs = ratematch.recover([1] * 40, n, 30)
        counts = [2 if p < 8 else 1 for p in range(32)]
        self.assertEqual(llrs, [counts[p] for p in sorted(range(32), key=lambda p: ratematch.interleave_index(p, n))])

    def test_mother_code_selection(self):
        self.assertEqual(ratematch.mother_code_exponent(40, 108), 7)
        self.assertEqual(ratematch.mother_code_exponent(152, 216), 8)
        self.assertEqual(ratematch.mother_code_exponent(152, 1728), 9)

    def test_bank_layout(self):
        llrs = list(range(-16, 16))
        words = ratematch.bank_words(llrs)
        self.assertEqual(len(words), 4)
        # word 1 holds LLRs 4 to 7 in bytes 0 to 3 and LLRs 20 to 23 in bytes 4 to 7
        expected = [(-12 + b) & 0xFF for b in range(4)] + [(4 + b) & 0xFF for b in range(4)]
        self.assertEqual([(words[1] >> (8 * b)) & 0xFF for b in range(8)], expected)

    def test_exponent_is_checked(self):
        with self.assertRaises(ValueError):
            ratematch.recover([0] * 108, 128, 40)


if __name__ == "__main__":
    unittest.main()
