#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py : expected table walk and CRC terms of the interleaver unit
# =============================================================================
"""Write the vectors of the interleaver unit bench from the reference model.

For every k from 0 to 170 and a few above, with a random RNTI, the file holds the
table entries that a decode of k information bits selects, in the order of the
selections (the entries of Table 5.3.1.1-1 at or above 164 - k, in table order),
each with the CRC register R(163 - p) that a single 1 at that entry leaves after the
last information bit, and then C(n): the register after the 24 leading ones and n zero
steps, where n is the number of selections.

Format, one item a line: "K k rnti count", then count lines "E p term", then
"C crc". Numbers in hex except k and count.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
from siaya_model.polar import CRC_LENGTH, INTERLEAVER_MAX, crc24c  # noqa: E402

ENTRIES = len(INTERLEAVER_MAX)


def register(bits):
    value = 0
    for bit in crc24c(bits):
        value = (value << 1) | bit
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    ks = list(range(0, 171)) + [200, 255]
    with open(args.out, "w") as out:
        for k in ks:
            rnti = rng.randrange(1 << 16)
            entries = [p for p in INTERLEAVER_MAX if p >= ENTRIES - k]
            out.write("K %d %04x %d\n" % (k, rnti, len(entries)))
            for p in entries:
                out.write("E %02x %06x\n" % (p, register([1] + [0] * (ENTRIES - 1 - p))))
            out.write("C %06x\n" % register([1] * CRC_LENGTH + [0] * len(entries)))
    print("vectors: %d values of k" % len(ks))


if __name__ == "__main__":
    main()
