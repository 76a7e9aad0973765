# =============================================================================
# test_tables.py : slot formats and DCI fields
# =============================================================================

import unittest

import context  # noqa: F401
from siaya_model import dci, slotformat


def ruled_format(index):
    # Formats 0 to 43 follow runs of D, F and U that can be written as rules
    def run(d, f, u):
        return "D" * d + "F" * f + "U" * u
    rules = {0: run(14, 0, 0), 1: run(0, 0, 14), 2: run(0, 14, 0)}
    for k in range(1, 6):
        rules[2 + k] = run(14 - k, k, 0)
    rules[8], rules[9] = run(0, 13, 1), run(0, 12, 2)
    for k in range(1, 7):
        rules[9 + k] = run(0, k, 14 - k)
    for k in range(1, 4):
        rules[15 + k] = run(k, 14 - k, 0)
        rules[18 + k] = run(k, 13 - k, 1)
        rules[21 + k] = run(k, 12 - k, 2)
        rules[24 + k] = run(k, 11 - k, 3)
        rules[27 + k] = run(13 - k, k, 1)
        rules[30 + k] = run(12 - k, k, 2)
        rules[33 + k] = run(k, 1, 13 - k)
        rules[36 + k] = run(k, 2, 12 - k)
        rules[39 + k] = run(k, 3, 11 - k)
    rules[43] = run(9, 4, 1)
    return rules[index]


class SlotFormatTest(unittest.TestCase):

    def test_shape(self):
        self.assertEqual(len(slotformat.FORMATS), 56)
        for row in slotformat.FORMATS:
            self.assertEqual(len(row), 14)
            self.assertTrue(set(row) <= set("DUF"))

    def test_rule_rows(self):
        for index in range(44):
            self.assertEqual(slotformat.FORMATS[index], ruled_format(index), index)

    def test_mixed_rows(self):
        self.assertEqual(slotformat.FORMATS[44], "DDDDDD" + "FFFFFF" + "UU")
        self.assertEqual(slotformat.FORMATS[45], "DDDDDD" + "FF" + "UUUUUU")
        self.assertEqual(slotformat.FORMATS[46], "DDDDDFU" * 2)
        self.assertEqual(slotformat.FORMATS[47], "DDFUUUU" * 2)
        self.assertEqual(slotformat.FORMATS[48], "DFUUUUU" * 2)
        self.assertEqual(slotformat.FORMATS[49], "DDDDFFU" * 2)
        self.assertEqual(slotformat.FORMATS[50], "DDFFUUU" * 2)
        self.assertEqual(slotformat.FORMATS[51], "DFFUUUU" * 2)
        self.assertEqual(slotformat.FORMATS[52], "DFFFFFU" * 2)
        self.assertEqual(slotformat.FORMATS[53], "DDFFFFU" * 2)
        self.assertEqual(slotformat.FORMATS[54], "F" * 7 + "D" * 7)
        self.assertEqual(slotformat.FORMATS[55], "DDFFFUUU" + "D" * 6)

    def test_map_encoding(self):
        self.assertEqual(slotformat.symbols(0), int("01" * 14, 2))
        self.assertEqual(slotformat.symbols(1), int("10" * 14, 2))
        self.assertEqual(slotformat.symbols(3) >> 26, 0b11)
        self.assertEqual(slotformat.symbols(54) & 3, 0b11)
        self.assertEqual(slotformat.symbols(54) >> 26, 0b01)


class FieldTest(unittest.TestCase):

    def test_msb_first_and_zero_beyond_payload(self):
        payload = [1, 0, 1, 1, 0, 1]
        self.assertEqual(dci.field(payload, 0, 3), 0b101)
        self.assertEqual(dci.field(payload, 4, 4), 0b0100)
        self.assertEqual(dci.field(payload, 10, 2), 0)

    def test_place_round_trip(self):
        payload = [0] * 20
        dci.place(payload, 5, 7, 0b1011001)
        self.assertEqual(dci.field(payload, 5, 7), 0b1011001)


if __name__ == "__main__":
    unittest.main()
