#!/usr/bin/env python3
"""Prints a design description whose source paths lie under a copy of the project."""

import json
import sys


def main():
    path, root = sys.argv[1], sys.argv[2].rstrip("/")
    with open(path) as handle:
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
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
