#!/usr/bin/env python3
"""Copy of a placed DEF with one drain pin moved a little east along the north edge, in the same pin order."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
name = sys.argv[3] if len(sys.argv) > 3 else "drain_data[37]"
shift = int(sys.argv[4]) if len(sys.argv) > 4 else 192

with open(source) as file:
    text = file.read()

die = re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \) ;$", text, re.M)
pins = re.search(r"^PINS \d+ ;$(.*?)^END PINS$", text, re.M | re.S)
if die is None or pins is None:
    sys.exit(f"{source}: no rectangular DIEAREA or no PINS section")
top = int(die.group(1))

# North pins by their centre
placed = re.compile(r"- (\S+) \+ NET [^;]*?\+ LAYER \S+ \( (-?\d+) -?\d+ \) \( (-?\d+) (-?\d+) \)\s+"
                    r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;")
north = {}
moved = None
for match in placed.finditer(pins.group(1)):
    pin, left, right, upper, x, y = match.group(1), *map(int, match.groups()[1:])
    if y + upper == top:
        north[pin] = x + (left + right) / 2
    if pin == name:
        moved = match
if moved is None or name not in north:
    sys.exit(f"{source}: {name} is not a placed pin on the north edge")

# The pin must stay short of its east neighbour, so that only its position changes.
neighbours = [x for pin, x in north.items() if x > north[name]]
if neighbours and north[name] + shift >= min(neighbours):
    sys.exit(f"{source}: moving {name} by {shift} units would pass its neighbour")

start = pins.start(1) + moved.start(5)
end = pins.start(1) + moved.end(5)
text = text[:start] + str(int(moved.group(5)) + shift) + text[end:]

with open(target, "w") as file:
    file.write(text)
