# =============================================================================
# test_polar.py : CRC, interleaver, encoder and list decoder checks
# =============================================================================

import random
import unittest

import context  # noqa: F401
from siaya_model import construction, polar, ratematch


def crc_by_division(bits):
    # Remainder of M(D) D^24 over the generator, polynomial arithmetic on integers
    generator = (1 << 24) | polar.CRC_GENERATOR
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    value <<= 24
    for shift in range(value.bit_length() - 25, -1, -1):
        if value >> (shift + 24) & 1:
            value ^= generator << shift
    return [(value >> (23 - k)) & 1 for k in range(24)]


def noisy_soft(bits, sigma, scale, rng):
    return [max(-16, min(15, round(((1 - 2 * b) + rng.gauss(0.0, sigma)) * scale))) for b in bits]


def register(bits):
    return sum(bit << (23 - k) for k, bit in enumerate(polar.crc24c(bits)))


def place(block, frozen, n):
    u = [0] * (1 << n)
    for position, bit in zip(polar.information_positions(frozen, n), block):
        u[position] = bit
    return u


def strong_llrs(u):
    return [127 if b == 0 else -127 for b in polar.transform(u)]


class CrcTest(unittest.TestCase):

    def test_register_matches_division(self):
        rng = random.Random(11)
        for length in (1, 7, 24, 40, 128, 152):
            message = [rng.randint(0, 1) for _ in range(length)]
            self.assertEqual(polar.crc24c(message), crc_by_division(message))

    def test_fixed_vector(self):
        # 0x5A5A over 16 bits with the ones prefix, then RNTI 0xFFFF
        payload = [int(c) for c in "0101101001011010"]
        plain = crc_by_division([1] * 24 + payload)
        scrambled = polar.dci_crc(payload, 0xFFFF)
        self.assertEqual(scrambled[:8], plain[:8])
        self.assertEqual(scrambled[8:], [1 - b for b in plain[8:]])

    def test_rnti_bit_order(self):
        payload = [0] * 20
        plain = polar.dci_crc(payload, 0)
        msb = polar.dci_crc(payload, 0x8000)
        self.assertEqual([a ^ b for a, b in zip(plain, msb)], [0] * 8 + [1] + [0] * 15)


class RoundTripTest(unittest.TestCase):

    def test_every_code_length(self):
        rng = random.Random(5)
        for n in range(5, 10):
            size = 1 << n
            k = 28 if size == 32 else min(size // 2, 152)
            e = 108 if size <= 64 else size - 20
            frozen = construction.frozen_mask(n, k, e, 2.0)
            for trial in range(4):
                payload = [rng.randint(0, 1) for _ in range(k - 24)]
                rnti = rng.randint(0, 0xFFFF)
                d = polar.encode(payload, frozen, n, rnti)
                soft = noisy_soft(ratematch.match(d, n, k, e), 0.3, 6, rng)
                llrs = ratematch.recover(soft, n, k)
                for list_size in (1, 2, 4):
                    passed, decoded = polar.decode(llrs, frozen, n, list_size, rnti)
                    self.assertTrue(passed, "n=%d L=%d" % (n, list_size))
                    self.assertEqual(decoded, payload)

    def test_encoder_is_its_own_inverse(self):
        rng = random.Random(2)
        for n in range(5, 10):
            u = [rng.randint(0, 1) for _ in range(1 << n)]
            self.assertEqual(polar.transform(polar.transform(u)), u)

    def test_noiseless_llrs_decode(self):
        n, k = 7, 60
        frozen = construction.frozen_mask(n, k, 128)
        payload = [1, 0, 1] * 12
        d = polar.encode(payload, frozen, n, 0x1234)
        llrs = [127 if b == 0 else -127 for b in d]
        self.assertEqual(polar.decode(llrs, frozen, n, 4, 0x1234), (True, payload))


class RejectTest(unittest.TestCase):

    def setUp(self):
        self.n, self.k = 8, 80
        self.frozen = construction.frozen_mask(self.n, self.k, 256)
        self.payload = [random.Random(3).randint(0, 1) for _ in range(self.k - 24)]

    def test_flipped_crc_bit_is_rejected(self):
        block = self.payload + polar.dci_crc(self.payload, 0x4321)
        block[-5] ^= 1
        u = place(polar.interleave(block), self.frozen, self.n)
        passed, _ = polar.decode(strong_llrs(u), self.frozen, self.n, 4, 0x4321)
        self.assertFalse(passed)

    def test_wrong_rnti_is_rejected(self):
        # An RNTI that differs only in its last bits can still pass, because the
        # list keeps the paths that flip the last CRC bits. The first CRC bit
        # that the RNTI scrambles is far from the end of the block.
        d = polar.encode(self.payload, self.frozen, self.n, 0x4321)
        llrs = [127 if b == 0 else -127 for b in d]
        self.assertFalse(polar.decode(llrs, self.frozen, self.n, 4, 0x4321 ^ 0x8000)[0])
        self.assertTrue(polar.decode(llrs, self.frozen, self.n, 4, 0x4321)[0])

    def test_mask_size_mismatch_raises(self):
        with self.assertRaises(ValueError):
            polar.encode(self.payload + [0], self.frozen, self.n, 0)


class InterleaverTest(unittest.TestCase):

    def test_table_is_a_permutation(self):
        self.assertEqual(len(polar.INTERLEAVER_MAX), 164)
        self.assertEqual(sorted(polar.INTERLEAVER_MAX), list(range(164)))

    def test_pattern_is_a_permutation_for_every_k(self):
        for k in list(range(36, 153)) + [164]:
            self.assertEqual(sorted(polar.interleaver_pattern(k)), list(range(k)), "K=%d" % k)

    def test_full_table_is_the_pattern_of_164(self):
        self.assertEqual(polar.interleaver_pattern(164), polar.INTERLEAVER_MAX)

    def test_pattern_of_36_by_hand(self):
        # T = 128: entries 129 132 134 138 139 140, then 128 130 133 135 141,
        # 131 136 142, 137 143 and 144 to 163, in table order, each less 128
        expected = [1, 4, 6, 10, 11, 12, 0, 2, 5, 7, 13, 3, 8, 14, 9, 15] + list(range(16, 36))
        self.assertEqual(polar.interleaver_pattern(36), expected)
        block = list(range(100, 136))
        self.assertEqual(polar.interleave(block)[:7], [101, 104, 106, 110, 111, 112, 100])
        self.assertEqual(polar.deinterleave(polar.interleave(block)), block)

    def test_scrambled_crc_bits_close_the_pattern(self):
        for k in (36, 80, 152):
            self.assertEqual(polar.interleaver_pattern(k)[-16:], list(range(k - 16, k)))

    def test_encoder_places_c_of_pattern(self):
        rng = random.Random(21)
        n, k = 8, 100
        frozen = construction.frozen_mask(n, k, 216)
        payload = [rng.randint(0, 1) for _ in range(k - 24)]
        c = payload + polar.dci_crc(payload, 0x2B7D)
        u = polar.transform(polar.encode(payload, frozen, n, 0x2B7D))
        information = [u[i] for i in polar.information_positions(frozen, n)]
        self.assertEqual(information, [c[j] for j in polar.interleaver_pattern(k)])
        self.assertNotEqual(information, c)

    def test_round_trip(self):
        rng = random.Random(8)
        for n, k, e in ((6, 36, 108), (7, 40, 108), (7, 64, 216), (8, 100, 216), (8, 120, 432),
                        (9, 152, 432), (9, 152, 1728)):
            frozen = construction.frozen_mask(n, k, e, 1.0)
            for trial in range(3):
                payload = [rng.randint(0, 1) for _ in range(k - 24)]
                rnti = rng.randint(0, 0xFFFF)
                d = polar.encode(payload, frozen, n, rnti)
                noiseless = [127 if b == 0 else -127 for b in d]
                self.assertEqual(polar.decode(noiseless, frozen, n, 4, rnti), (True, payload),
                                 "N=%d K=%d" % (1 << n, k))
                soft = noisy_soft(ratematch.match(d, n, k, e), 0.4, 6, rng)
                llrs = ratematch.recover(soft, n, k)
                self.assertEqual(polar.decode(llrs, frozen, n, 4, rnti), (True, payload),
                                 "N=%d K=%d E=%d" % (1 << n, k, e))

    def test_block_without_interleaver_fails_crc(self):
        # The CRC is valid over c, but c is placed in code order. Every path
        # of the list sees the deinterleaved sequence, so none passes.
        rng = random.Random(13)
        for n, k in ((6, 36), (7, 64), (8, 100), (9, 152)):
            frozen = construction.frozen_mask(n, k, 1 << n)
            for trial in range(4):
                payload = [rng.randint(0, 1) for _ in range(k - 24)]
                rnti = rng.randint(0, 0xFFFF)
                u = place(payload + polar.dci_crc(payload, rnti), frozen, n)
                self.assertFalse(polar.decode(strong_llrs(u), frozen, n, 4, rnti)[0], "N=%d K=%d" % (1 << n, k))


class SyndromeTest(unittest.TestCase):
    # Information bit k with table entry p adds R(163 - p) when its value,
    # descrambled for p at or above 148, is 1. The block passes when the sum
    # equals C(K), the register after 24 ones and K zeros.

    def syndrome_passes(self, information, k, rnti):
        offset = 164 - k
        entries = [p for p in polar.INTERLEAVER_MAX if p >= offset]
        syndrome = 0
        for bit, p in zip(information, entries):
            if p >= 148:
                bit ^= (rnti >> (163 - p)) & 1
            if bit:
                syndrome ^= register([1] + [0] * (163 - p))
        return syndrome == register([1] * 24 + [0] * k)

    def model_passes(self, information, k, rnti):
        block = polar.deinterleave(information)
        return polar.dci_crc(block[:k - 24], rnti) == block[k - 24:]

    def test_agrees_with_dci_crc(self):
        rng = random.Random(31)
        for trial in range(300):
            k = rng.choice([36, 37, 48, 64, 99, 100, 127, 140, 152])
            rnti = rng.randint(0, 0xFFFF)
            payload = [rng.randint(0, 1) for _ in range(k - 24)]
            information = polar.interleave(payload + polar.dci_crc(payload, rnti))
            errors = trial % 3
            for j in rng.sample(range(k), errors):
                information[j] ^= 1
            expected = self.model_passes(information, k, rnti)
            self.assertEqual(expected, errors == 0)
            self.assertEqual(self.syndrome_passes(information, k, rnti), expected, "K=%d" % k)

    def test_random_blocks_agree(self):
        rng = random.Random(32)
        for trial in range(200):
            k = rng.randint(36, 152)
            rnti = rng.randint(0, 0xFFFF)
            information = [rng.randint(0, 1) for _ in range(k)]
            self.assertEqual(self.syndrome_passes(information, k, rnti), self.model_passes(information, k, rnti))


class ListTest(unittest.TestCase):

    def test_kernels(self):
        self.assertEqual(polar.f_node(-5, 3), -3)
        self.assertEqual(polar.f_node(0, -4), 0)
        self.assertEqual(polar.f_node(-6, -2), 2)
        self.assertEqual(polar.g_node(100, 100, 0), 127)
        self.assertEqual(polar.g_node(100, -100, 0), 0)
        self.assertEqual(polar.g_node(100, -100, 1), -127)

    def test_metric_saturates(self):
        # Random input bits under 400 frozen positions cost far more than 4095
        rng = random.Random(0)
        n = 9
        frozen = [1] * 400 + [0] * 112
        d = polar.transform([rng.randint(0, 1) for _ in range(512)])
        final = polar.decode_list([127 if b == 0 else -127 for b in d], frozen, n, 4)
        self.assertEqual([metric for metric, u in final], [polar.METRIC_MAX] * 4)

    def test_ranking_key_breaks_ties_by_slot_then_bit(self):
        # Every leaf LLR is zero, so every child costs nothing and the
        # survivors must be parent 0 bit 0, parent 0 bit 1, parent 1 bit 0, ...
        n = 5
        frozen = [1] * 30 + [0, 0]
        final = polar.decode_list([0] * 32, frozen, n, 4)
        self.assertEqual([u[-2:] for metric, u in final], [[0, 0], [0, 1], [1, 0], [1, 1]])

    def test_list_beats_plain_sc_somewhere(self):
        rng = random.Random(17)
        n, k, e = 9, 152, 432
        frozen = construction.frozen_mask(n, k, e)
        found = 0
        for trial in range(60):
            payload = [rng.randint(0, 1) for _ in range(k - 24)]
            d = polar.encode(payload, frozen, n, 0x77)
            llrs = ratematch.recover(noisy_soft(ratematch.match(d, n, k, e), 0.95, 5, rng), n, k)
            sc = polar.decode(llrs, frozen, n, 1, 0x77)
            listed = polar.decode(llrs, frozen, n, 4, 0x77)
            if listed == (True, payload) and not sc[0]:
                found += 1
        self.assertGreater(found, 0)


if __name__ == "__main__":
    unittest.main()
