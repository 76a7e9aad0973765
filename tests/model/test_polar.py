# =============================================================================
# test_polar.py : CRC, encoder and list decoder checks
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

    def strong(self, u):
        return [127 if b == 0 else -127 for b in polar.transform(u)]

    def test_flipped_crc_bit_is_rejected(self):
        positions = polar.information_positions(self.frozen, self.n)
        block = self.payload + polar.dci_crc(self.payload, 0x4321)
        block[-5] ^= 1
        u = [0] * (1 << self.n)
        for position, bit in zip(positions, block):
            u[position] = bit
        passed, _ = polar.decode(self.strong(u), self.frozen, self.n, 4, 0x4321)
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
