#!/usr/bin/env python3
"""Copy of a Liberty timing model without one timing group of one pin, for the views' failing case."""
import sys

source, target, pin, timing_type = sys.argv[1:5]
with open(source) as file:
    lines = file.read().split("\n")

headers = (f'pin("{pin}") {{', f"pin({pin}) {{")
try:
    first = next(index for index, line in enumerate(lines) if line.strip() in headers)
except StopIteration:
    sys.exit(f"{source}: no pin {pin}")

# Walk the pin's groups by their braces, and drop the timing group of the given type.
depth = 0
group = None
for index in range(first, len(lines)):
    line = lines[index]
    if depth == 1 and line.strip() == "timing() {":
        group = index
    depth += line.count("{") - line.count("}")
    if group is not None and depth == 1:
        if any(text.strip() == f"timing_type : {timing_type};" for text in lines[group:index]):
            del lines[group:index + 1]
            break
        group = None
    if depth == 0:
        sys.exit(f"{source}: pin {pin} has no {timing_type} group")

with open(target, "w") as file:
    file.write("\n".join(lines))
