#!/usr/bin/env python3
# spoil_vectors.py : copy of the vectors with the first CRC term of k = 100 off by one bit
import sys

inside = False
done = False
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as out:
    for line in source:
        fields = line.split()
        if fields[0] == "K":
            inside = fields[1] == "100"
        elif inside and fields[0] == "E" and not done:
            fields[2] = "%06x" % (int(fields[2], 16) ^ 1)
            line = " ".join(fields) + "\n"
            done = True
        out.write(line)
if not done:
    sys.exit("spoil_vectors: no entry of k = 100")
