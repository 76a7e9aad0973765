#!/usr/bin/env python3
# =============================================================================
# release_digests.py : digests of a release's rebuilt netlists and layouts
# =============================================================================
"""Write or check the SHA-256 digests of the files that a release rebuilds.

Netlists and DEFs are digested byte for byte. A GDS is digested record by record with
the dates of its library and structure headers cleared, since streaming stamps the time.
"""

import argparse
import hashlib
import os
import shutil
import struct
import sys

FILES = [
    ("base synthesized netlist", "flow/synth/siaya_cot.v"),
    ("base final DEF", "flow/final/siaya_cot.def"),
    ("base GDS", "flow/final/siaya_cot.gds"),
    ("ECO synthesized netlist", "eco/flow/synth/siaya_cot.v"),
    ("ECO DEF", "eco/layout/siaya_cot.def"),
    ("ECO netlist", "eco/layout/siaya_cot.v"),
    ("ECO GDS", "eco/layout/siaya_cot.gds"),
]

BGNLIB = 0x01
BGNSTR = 0x05


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("%s: record header cut short at byte %d" % (path, position))
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError("%s: bad record length %d at byte %d" % (path, length, position))
        record = data[position:position + length]
        if kind >> 8 in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        records += 1
        position += length
        if kind >> 8 == 0x04:
            break
    if records == 0:
        raise ValueError("%s: no GDS records" % path)
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def digests(build):
    result = {}
    for _, relative in FILES:
        path = os.path.join(build, relative)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise FileNotFoundError("missing or empty: %s" % path)
        result[relative] = file_digest(path)
    return result


def read_table(path):
    table = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                raise ValueError("%s:%d: cannot parse '%s'" % (path, number, line))
            table[fields[1]] = fields[0]
    missing = [relative for _, relative in FILES if relative not in table]
    if missing:
        raise ValueError("%s: no digest for %s" % (path, ", ".join(missing)))
    return table


def spoil(build, folder):
    """Copy the build's files, flipping one data byte of the base GDS and one of the ECO DEF."""
    for _, relative in FILES:
        target = os.path.join(folder, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(os.path.join(build, relative), target)
    gds = os.path.join(folder, "flow/final/siaya_cot.gds")
    with open(gds, "r+b") as stream:
        data = bytearray(stream.read())
        position = 0
        while position < len(data):
            length, kind = struct.unpack(">HH", data[position:position + 4])
            if kind >> 8 == 0x10 and length > 8:     # XY of a boundary or path
                data[position + 7] ^= 0x01
                break
            position += length
        stream.seek(0)
        stream.write(data)
    definition = os.path.join(folder, "eco/layout/siaya_cot.def")
    with open(definition, "r+b") as stream:
        data = bytearray(stream.read())
        middle = data.index(b"\nNETS ")
        digit = next(i for i in range(middle, len(data)) if chr(data[i]).isdigit())
        data[digit] = ord("1") if data[digit] != ord("1") else ord("2")
        stream.seek(0)
        stream.write(data)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder that holds flow/ and eco/")
    parser.add_argument("--write", help="write the digest table to this file")
    parser.add_argument("--check", help="compare with this digest table")
    parser.add_argument("--spoil", help="write a spoiled copy of the build's files into this folder")
    options = parser.parse_args()

    if options.spoil:
        spoil(options.build, options.spoil)
        print("spoiled copy in %s: base GDS and ECO DEF changed" % options.spoil)
        return 0

    try:
        found = digests(options.build)
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        return 1

    if options.write:
        with open(options.write, "w") as stream:
            stream.write("# Generated by scripts/release_digests.py --write from a release run's build folder.\n")
            stream.write("# SHA-256 of each file; a GDS with the dates of its headers cleared.\n")
            for name, relative in FILES:
                stream.write("%s  %s\n" % (found[relative], relative))
        print("wrote %d digests to %s" % (len(FILES), options.write))

    if options.check:
        try:
            table = read_table(options.check)
        except (OSError, ValueError) as error:
            print("FAIL %s" % error)
            return 1
        failures = 0
        for name, relative in FILES:
            same = table[relative] == found[relative]
            failures += not same
            print("%s %-26s %s" % ("PASS" if same else "FAIL", name, relative))
        print("%d of %d files equal the reference" % (len(FILES) - failures, len(FILES)))
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
