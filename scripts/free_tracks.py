#!/usr/bin/env python3
"""Free routing tracks around spare groups of a routed DEF.

    free_tracks.py --def FINAL.def --lef TECH.lef --groups g08 g17 ... [--prefix spare] [--margin 5]

For each group the window is the box of its cells grown by the margin on every side. On each routing
layer from M2 to M7 the script counts the layer's tracks across the window in its preferred direction,
the tracks that no wire, via or supply shape touches inside the window, and the share of the tracks'
length inside the window that is free. A missing section, layer or group fails.
"""

import argparse
import collections
import re
import sys

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lef(path):
    directions, widths = {}, {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif words[:1] == ["END"]:
                layer = None
            elif layer and words[:1] == ["DIRECTION"]:
                directions[layer] = words[1]
            elif layer and words[:1] == ["WIDTH"] and layer not in widths:
                widths[layer] = float(words[1])
    return directions, widths


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        fail(f"the DEF has no {name} section")
    return match.group(1)


def shapes(body, special, widths, vias):
    """Rectangles (layer, x0, y0, x1, y1) of every routed wire and via of a NETS or SPECIALNETS body."""
    boxes = []
    for part in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", body)[1:]:
        part = part.split(";")[0]
        part = re.split(r"\n\s*- |\+ (?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", part)[0]
        tokens = re.findall(r"\(|\)|[^\s()]+", part)
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        width = widths.get(layer, 0.0)
        if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
            width = int(tokens[index]) / 1000.0
            index += 1
        points = []
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) < 2:
                    fail(f"cannot read the point {' '.join(values)}")
                x = points[-1][0] if values[0] == "*" else int(values[0]) / 1000.0
                y = points[-1][1] if values[1] == "*" else int(values[1]) / 1000.0
                points.append((x, y))
                index = close + 1
            elif token in ("SHAPE", "MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token in ("+", "TAPER", "VIRTUAL") or token.isdigit():
                index += 1
            elif token == "RECT":
                close = tokens.index(")", index)
                values = [int(v) / 1000.0 for v in tokens[index + 2:close]]
                if len(values) != 4 or not points:
                    fail("cannot read a RECT of a route")
                x, y = points[-1]
                boxes.append((layer, x + values[0], y + values[1], x + values[2], y + values[3]))
                index = close + 1
            else:
                if not points:
                    fail(f"cannot read the route token {token}")
                x, y = points[-1]
                for via_layer, box in vias.get(token, []):
                    boxes.append((via_layer, x + box[0], y + box[1], x + box[2], y + box[3]))
                if token not in vias:
                    for metal in via_metals(token):
                        half = widths.get(metal, 0.0) / 2
                        boxes.append((metal, x - half, y - half, x + half, y + half))
                index += 1
        half = width / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            boxes.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return boxes


def via_metals(name):
    match = re.match(r"VIA(\d)(\d)", name)
    return [f"M{match.group(1)}", f"M{match.group(2)}"] if match else []


def read_vias(text):
    vias = {}
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS\n", text, re.S | re.M)
    if not match:
        return vias
    for entry in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        rects = []
        for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            rects.append((layer, tuple(int(v) / 1000.0 for v in (x0, y0, x1, y1))))
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        if layers and not rects:
            for metal in (layers.group(1), layers.group(3)):
                rects.append((metal, (-0.02, -0.02, 0.02, 0.02)))
        vias[name] = rects
    return vias


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--groups", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--margin", type=float, default=5.0)
    args = parser.parse_args()

    directions, widths = read_lef(args.lef)
    try:
        with open(args.def_path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{args.def_path} can't be read: {error}")

    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        if layer in LAYERS and (axis == "Y") == (directions.get(layer) == "HORIZONTAL"):
            tracks.setdefault(layer, set()).update((int(start) + i * int(step)) / 1000.0 for i in range(int(count)))
    for layer in LAYERS:
        if layer not in tracks:
            fail(f"the DEF has no tracks of {layer} in its preferred direction")

    cells = collections.defaultdict(list)
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    for name, master, x, y in pattern.findall(section(text, "COMPONENTS")):
        match = re.match(rf"{re.escape(args.prefix)}_(g\d+)_", name)
        if match:
            cells[match.group(1)].append((int(x) / 1000.0, int(y) / 1000.0))

    vias = read_vias(text)
    boxes = shapes(section(text, "NETS"), False, widths, vias) + shapes(section(text, "SPECIALNETS"), True, widths, vias)
    by_layer = collections.defaultdict(list)
    for layer, x0, y0, x1, y1 in boxes:
        if layer in LAYERS:
            by_layer[layer].append((x0, y0, x1, y1))

    print("group  layer  tracks  free tracks  free length")
    for group in args.groups:
        if group not in cells:
            fail(f"no cell of group {group} in the DEF")
        xs = [x for x, _ in cells[group]]
        ys = [y for _, y in cells[group]]
        window = (min(xs) - args.margin, min(ys) - args.margin, max(xs) + 1.4 + args.margin, max(ys) + 0.27 + args.margin)
        for layer in LAYERS:
            horizontal = directions[layer] == "HORIZONTAL"
            low, high = (window[1], window[3]) if horizontal else (window[0], window[2])
            span = (window[0], window[2]) if horizontal else (window[1], window[3])
            inside = sorted(t for t in tracks[layer] if low <= t <= high)
            used = collections.defaultdict(list)
            for x0, y0, x1, y1 in by_layer[layer]:
                across = (y0, y1) if horizontal else (x0, x1)
                along = (x0, x1) if horizontal else (y0, y1)
                if along[1] < span[0] or along[0] > span[1]:
                    continue
                for track in inside:
                    if across[0] <= track <= across[1]:
                        used[track].append((max(along[0], span[0]), min(along[1], span[1])))
            free_tracks = sum(1 for track in inside if not used[track])
            length = span[1] - span[0]
            taken = 0.0
            for track in inside:
                intervals = sorted(used[track])
                end = None
                for start, stop in intervals:
                    if end is None or start > end:
                        taken += stop - start
                        end = stop
                    elif stop > end:
                        taken += stop - end
                        end = stop
            share = 100.0 * (1 - taken / (length * len(inside))) if inside else 0.0
            print(f"{group:6s} {layer:6s} {len(inside):6d}  {free_tracks:11d}  {share:10.1f}%")


if __name__ == "__main__":
    main()
