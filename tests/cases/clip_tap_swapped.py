#!/usr/bin/env python3
"""A connection list whose lane 3 decision taps lane 2's net for the sum above 127."""

import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)
lane2 = next(line.split()[3] for line in lines if "spare_g23_aoi0" in line and " B1 " in line)
out = []
for line in lines:
    fields = line.split()
    if len(fields) > 3 and fields[1] == "spare_g22_aoi0" and fields[2] in ("B1", "B2"):
        line = line.replace(fields[3], lane2, 1)
    out.append(line)
if out == lines:
    sys.exit("FAIL: no tap of lane 3 to swap")
open(target, "w").write("".join(out))
