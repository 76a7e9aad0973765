#!/usr/bin/env python3
# =============================================================================
# show.py : prints the records of a case in readable form
# =============================================================================

import os
import sys

import casegen

SYMBOL_LETTERS = ".DUF"


def describe(word):
    ordinal = word >> 72
    last = (word >> 64) & 1
    data = word & (2**64 - 1)
    record = casegen.block.Record(ordinal, last, data)
    kind = casegen.kind(record)
    head = "%s %s kind %d" % ("--" if ordinal == 0xFF else "%02d" % ordinal, "L" if last else " ", kind)
    if kind == 3:
        fields = casegen.summary_fields(record)
        return head + "  " + " ".join("%s=%d" % item for item in fields.items())
    fields = casegen.map_fields(record)
    symbols = "".join(SYMBOL_LETTERS[(fields["symbols"] >> (2 * s)) & 3] for s in range(14))
    flags = "".join(letter if fields[name] else "-" for letter, name in
                    (("A", "available"), ("R", "drs"), ("B", "burst"), ("W", "written"), ("O", "overflow")))
    return head + "  slot %2d sb %d %s %s cot %4d seq %d" % (
        fields["slot_num"], fields["subband"], symbols, flags, fields["cot"], fields["sequence"])


for name in sys.argv[1:]:
    path = os.path.join(casegen.HERE, name, "expect.hex")
    print("==", name)
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("//"):
            print(describe(int(line, 16)))
