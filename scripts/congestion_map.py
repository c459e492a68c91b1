#!/usr/bin/env python3
"""Global route demand by region and layer, from the dumps of flow/congestion_dump.tcl.

For each layout: the tightest gcell (usage over capacity) and the share of gcells at 100% or more and
at 90% or more, on each layer from M2 to M7, at the west end (the core west of lane pair 0's halo),
at each lane pair (its two macros and their halos, over the core's height) and over the whole die,
and the overflow in tracks. With --picture, a map of each layer's demand for each layout, one above
the other, written as a PPM file for the picture tool.
"""

import argparse
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
HALO_UM = 2.16
# The macros obstruct M1 to M4, where the router counts their area as used: a gcell wholly over a
# macro is left out on these layers.
MACRO_LAYERS = {"M2", "M3", "M4"}


def read_dump(path):
    layout = {"macros": [], "cells": {layer: {} for layer in LAYERS}}
    with open(path) as dump:
        for line in dump:
            words = line.rstrip("\n").split("\t")
            kind = words[0]
            if kind == "die":
                layout["die"] = tuple(int(w) for w in words[1:5])
                layout["dbu"] = int(words[5])
            elif kind == "core":
                layout["core"] = tuple(int(w) for w in words[1:5])
            elif kind == "macro":
                layout["macros"].append((words[1], words[2], *(int(w) for w in words[3:7])))
            elif kind == "gridx":
                layout["gridx"] = [int(w) for w in words[1:] if w]
            elif kind == "gridy":
                layout["gridy"] = [int(w) for w in words[1:] if w]
            elif kind == "gcell":
                layer, _, i, j, capacity, usage = words[1:7]
                layout["cells"][layer][(int(i), int(j))] = (int(capacity), int(usage))
            else:
                raise SystemExit(f"{path}: unparsed line: {line.strip()}")
    for key in ("die", "core", "gridx", "gridy"):
        if key not in layout:
            raise SystemExit(f"{path}: no {key} line")
    for layer in LAYERS:
        if not layout["cells"][layer]:
            raise SystemExit(f"{path}: no gcells on {layer}")
    return layout


def regions(layout):
    """West end, each lane pair and the die, as x ranges in database units."""
    halo = round(HALO_UM * layout["dbu"])
    pairs = {}
    for name, master, x0, y0, x1, y1 in layout["macros"]:
        if master.startswith("fakeregfile"):
            pair = int(name.split("[")[1].split("]")[0])
            low, high = pairs.get(pair, (x0, x1))
            pairs[pair] = (min(low, x0), max(high, x1))
    if len(pairs) != 4:
        raise SystemExit(f"expected 4 lane pairs of accumulator macros, found {len(pairs)}")
    result = [("west end", layout["core"][0], pairs[0][0] - halo)]
    for pair in sorted(pairs):
        result.append((f"pair {pair}", pairs[pair][0] - halo, pairs[pair][1] + halo))
    result.append(("die", layout["die"][0], layout["die"][2]))
    return result


def in_range(grid, index, low, high):
    left = grid[index]
    right = grid[index + 1] if index + 1 < len(grid) else left + (grid[1] - grid[0])
    return left < high and right > low


def gcell_box(layout, i, j):
    gridx, gridy = layout["gridx"], layout["gridy"]
    x1 = gridx[i + 1] if i + 1 < len(gridx) else layout["die"][2]
    y1 = gridy[j + 1] if j + 1 < len(gridy) else layout["die"][3]
    return gridx[i], gridy[j], x1, y1


def over_macro(layout, i, j):
    x0, y0, x1, y1 = gcell_box(layout, i, j)
    return any(mx0 <= x0 and my0 <= y0 and x1 <= mx1 and y1 <= my1
               for _, _, mx0, my0, mx1, my1 in layout["macros"])


def figures(layout, low, high):
    rows = {}
    overflow = 0
    for layer in LAYERS:
        worst = 0.0
        over = near = total = 0
        for (i, j), (capacity, usage) in layout["cells"][layer].items():
            if not in_range(layout["gridx"], i, low, high):
                continue
            if capacity <= 0:
                continue
            overflow += max(0, usage - capacity)
            if layer in MACRO_LAYERS and over_macro(layout, i, j):
                continue
            ratio = usage / capacity
            total += 1
            worst = max(worst, ratio)
            over += ratio >= 1.0
            near += ratio >= 0.9
        if not total:
            raise SystemExit(f"no gcell with capacity on {layer} between {low} and {high}")
        rows[layer] = (100.0 * worst, 100.0 * over / total, 100.0 * near / total)
    return rows, overflow


def colour(ratio):
    """Blue below half, through green and yellow to red at full, magenta over."""
    if ratio > 1.0:
        return (255, 0, 255)
    if ratio < 0.5:
        return (30, 60, int(100 + 200 * ratio))
    step = (ratio - 0.5) / 0.5
    if step < 0.5:
        return (int(510 * step), 200, 40)
    return (255, int(200 * (1 - (step - 0.5) * 2)), 40)


def picture(layouts, path):
    width = max(len(layout["gridx"]) for _, layout in layouts)
    rows = []
    for _, layout in layouts:
        for layer in LAYERS:
            cells = layout["cells"][layer]
            for j in reversed(range(len(layout["gridy"]))):
                row = []
                for i in range(width):
                    capacity, usage = cells.get((i, j), (0, 0))
                    row.append(colour(usage / capacity) if capacity > 0 else (0, 0, 0))
                rows.append(row)
            rows.append([(255, 255, 255)] * width)
        rows.extend([[(255, 255, 255)] * width] * 6)
    with open(path, "wb") as out:
        out.write(f"P6 {width} {len(rows)} 255\n".encode())
        for row in rows:
            out.write(bytes(value for pixel in row for value in pixel))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dumps", nargs="+", help="NAME=DUMP for each layout, in order")
    parser.add_argument("--picture", help="PPM file of every layout's layers")
    args = parser.parse_args()
    layouts = []
    for item in args.dumps:
        if "=" not in item:
            raise SystemExit(f"give NAME=DUMP, not {item}")
        name, path = item.split("=", 1)
        layouts.append((name, read_dump(path)))

    print("Global route demand: tightest gcell / share of gcells at 100% or more / share at 90% or more,")
    print("leaving out gcells wholly over a macro on M2 to M4")
    for name, layout in layouts:
        die = layout["die"]
        print(f"\n{name}: die {die[2] / layout['dbu']:.3f} x {die[3] / layout['dbu']:.3f} um, "
              f"{len(layout['gridx'])} x {len(layout['gridy'])} gcells")
        print(f"{'region':<10}" + "".join(f"{layer:>20}" for layer in LAYERS) + f"{'overflow':>10}")
        for region, low, high in regions(layout):
            rows, overflow = figures(layout, low, high)
            cells = "".join(f"{'%.0f/%.1f/%.1f' % rows[layer]:>20}" for layer in LAYERS)
            print(f"{region:<10}{cells}{overflow:>10}")
    if args.picture:
        picture(layouts, args.picture)
        print(f"\nMap of {', '.join(name for name, _ in layouts)}, top to bottom, layers M2 to M7 in each: "
              f"{args.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
