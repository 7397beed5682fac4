#!/usr/bin/env python3
# A slice extraction with every wire resistance and capacitance four times its extracted value,
# as if the routes had run on the thinnest layer all the way.
# usage: tests/cases/flat_timing_heavy_wires.py SPEF_IN SPEF_OUT
import sys

FACTOR = 4.0

section = None
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        if line.startswith("*D_NET"):
            words = line.split()
            words[2] = "%g" % (float(words[2]) * FACTOR)
            line = " ".join(words) + "\n"
        elif line.startswith("*CAP") or line.startswith("*RES"):
            section = line[1:4]
        elif line.startswith("*"):
            section = None
        elif section and line.strip():
            words = line.split()
            words[-1] = "%g" % (float(words[-1]) * FACTOR)
            line = " ".join(words) + "\n"
        target.write(line)
