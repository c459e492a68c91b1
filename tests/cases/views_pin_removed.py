#!/usr/bin/env python3
"""Copy of an abstract LEF without one of its pins, for the views' failing case."""
import re
import sys

source, target, pin = sys.argv[1:4]
with open(source) as file:
    text = file.read()

text, removed = re.subn(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", "", text,
                        flags=re.M | re.S)
if removed != 1:
    sys.exit(f"{source}: no pin {pin}")

with open(target, "w") as file:
    file.write(text)
