#!/usr/bin/env python3
"""Copy of a fixed layout's DEF with one placed cell moved east by one site (54 nm), which a metal-only
fix may not do: the failing case of scripts/check_metal_fix.py."""
import re
import sys

source, target = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()
start = re.search(r"^COMPONENTS \d+ ;$", text, re.M)
if not start:
    sys.exit(f"{source}: no COMPONENTS section")
entry = re.compile(r"^(\s*- (\S+) \S+ .*?\+ PLACED \( )(\d+)( \d+ \) \S+ ;)$", re.M)
match = entry.search(text, start.end())
if not match:
    sys.exit(f"{source}: no placed component")
moved = f"{match.group(1)}{int(match.group(3)) + 54}{match.group(4)}"
with open(target, "w") as stream:
    stream.write(text[:match.start()] + moved + text[match.end():])
print(f"moved {match.group(2)} by 54 nm in {target}")
