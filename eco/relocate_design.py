#!/usr/bin/env python3
"""Prints a design description whose source paths lie under a copy of the project."""

import argparse
import json
from decimal import Decimal


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("root")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=PERIOD_PS",
                        help="give a clock port another period and target, in ps as in the constraints")
    args = parser.parse_args()
    root = args.root.rstrip("/")
    with open(args.design) as handle:
        design = json.load(handle)

    def moved(name):
        return f"{root}/{name}"

    for key in ("files", "inc"):
        design[key] = [moved(name) for name in design[key]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [moved(name) for name in design["bench"][key]]
    for key in ("spec", "model"):
        if design[key]:
            design[key] = moved(design[key])

    periods = dict(setting.split("=", 1) for setting in args.clock)
    for clock in design["clocks"]:
        if clock["port"] in periods:
            period = float(Decimal(periods.pop(clock["port"])) / 1000)
            clock["period_ns"] = period
            clock["target_ns"] = period
    if periods:
        parser.error(f"no clock port named {', '.join(periods)}")

    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
