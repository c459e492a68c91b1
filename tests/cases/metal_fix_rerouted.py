#!/usr/bin/env python3
"""Copy of a fixed layout's DEF with one wire of a net outside the fix's connection list made longer,
the failing case of scripts/check_metal_fix.py --connections. The net's name goes to the output, for the
check's log to be searched for it."""
import re
import sys

STEP = 144

source, target, connections = sys.argv[1:4]

# Cells and nets of the list
listed_cells = set()
listed_nets = set()
with open(connections) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) >= 5 and not fields[0].startswith("#"):
            listed_cells.add(fields[1])
            listed_nets.add(fields[3])

with open(source) as stream:
    text = stream.read()
start = re.search(r"^NETS \d+ ;$", text, re.M)
end = text.find("\nEND NETS", start.end()) if start else -1
if end < 0:
    sys.exit(f"{source}: no NETS section")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# The first routed signal net that no listed cell and no spare cell touches, with a plain name and a
# straight wire
wire = re.compile(r"((?:ROUTED|NEW) M\d+ \( -?\d+ -?\d+ \) \( )(-?\d+|\*) (-?\d+|\*)( \))")
for entry in re.finditer(r"^\s*- (\S+) (.*?);$", text[start.end():end], re.M | re.S):
    name = unescape(entry.group(1))
    body = entry.group(2)
    head = body.split("+", 1)[0]
    cells = {unescape(cell) for cell, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)}
    if name in listed_nets or cells & listed_cells or any(cell.startswith("spare_") for cell in cells):
        continue
    if not re.fullmatch(r"\w+", name):
        continue
    if "+ USE SIGNAL" not in body:
        continue
    match = wire.search(body)
    if not match:
        continue
    x, y = match.group(2), match.group(3)
    if x == "*":
        y = str(int(y) + STEP)
    else:
        x = str(int(x) + STEP)
    offset = start.end() + entry.start(2)
    changed = f"{match.group(1)}{x} {y}{match.group(4)}"
    text = text[:offset + match.start()] + changed + text[offset + match.end():]
    break
else:
    sys.exit(f"{source}: no routed net outside the connection list")

with open(target, "w") as stream:
    stream.write(text)
print(f"net {name}: one wire longer by {STEP} database units in {target}", file=sys.stderr)
print(name)
