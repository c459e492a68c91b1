#!/usr/bin/env python3
"""Copy of a netlist in which the used spare flops carry the names of the RTL registers they hold.

The equivalence checker pairs registers by name, and the spare flops that the metal fix uses keep
their spare names in the layout. The copy differs from the netlist in those instance names alone, so
a proof of the copy against the RTL holds for the netlist.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("registers")
    parser.add_argument("out")
    args = parser.parse_args()

    pairs = []
    with open(args.registers) as handle:
        for line in handle:
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            if len(line) != 2:
                sys.exit(f"FAIL: cannot read '{' '.join(line)}' in {args.registers}")
            pairs.append(line)
    if not pairs:
        sys.exit(f"FAIL: {args.registers} names no register")

    with open(args.netlist) as handle:
        text = handle.read()
    for instance, register in pairs:
        pattern = re.compile(rf"^(\s*SDFH\w+\s+){re.escape(instance)}(\s+\()", re.M)
        text, count = pattern.subn(lambda m: f"{m.group(1)}\\{register}$_DFF_P_ {m.group(2)}", text)
        if count != 1:
            sys.exit(f"FAIL: {instance} is a scan flop of {args.netlist} {count} times, not once")
        if re.search(rf"\\{re.escape(register)}\$_DFF_P_ ", text.replace(f"\\{register}$_DFF_P_ ", "", 1)):
            sys.exit(f"FAIL: {register} is in {args.netlist} already")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{len(pairs)} spare flops renamed to their registers in {args.out}")


if __name__ == "__main__":
    main()
