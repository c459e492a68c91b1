#!/usr/bin/env python3
"""Copy of a placed DEF with three floorplan faults, for the floorplan check's failing case."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()

# The first bank 1 is turned to face west.
bank = re.compile(r"^(\s*- \S*u_bank1\S* fakeregfile_128x64 \+ FIXED \( -?\d+ -?\d+ \) )FN ;$", re.M)
text, turned = bank.subn(r"\1N ;", text, count=1)
if turned != 1:
    sys.exit(f"{source}: no east-facing bank 1")

# The first two lane 0 data pins trade places.
pins = {}
for name in ("drain_data[0]", "drain_data[1]"):
    match = re.search(r"^\s*- " + re.escape(name) + r" \+ NET .*?(\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) \w+) ;",
                      text, re.M | re.S)
    if match is None:
        sys.exit(f"{source}: no placed pin {name}")
    pins[name] = match
first, second = pins["drain_data[0]"], pins["drain_data[1]"]

spans = sorted([(first.start(1), first.end(1), second.group(1)), (second.start(1), second.end(1), first.group(1))],
               reverse=True)
for start, end, replacement in spans:
    text = text[:start] + replacement + text[end:]

# The die grows by one placement site to the east.
die = re.compile(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", re.M)
match = die.search(text)
if match is None:
    sys.exit(f"{source}: no rectangular DIEAREA")
text = text[:match.start()] + f"DIEAREA ( 0 0 ) ( {int(match.group(1)) + 54} {match.group(2)} ) ;" + text[match.end():]

with open(target, "w") as file:
    file.write(text)
