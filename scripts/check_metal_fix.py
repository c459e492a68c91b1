#!/usr/bin/env python3
"""What a metal-only fix changed, from the final DEF of the release and that of the fix.

    check_metal_fix.py --base RELEASE.def --fix FIX.def --fix-layers M1 M2 ... V0 V1 ... [--connections LIST]

A metal-only fix changes wires and vias of the layers named with --fix-layers, and nothing else: every
component (cells, fill, taps, macros) keeps its master, placement status, origin and orientation, the
pins and the supply wiring stay as they are, and no routed shape of another layer differs. The check
prints the nets whose pins changed, the count of nets whose wiring changed, and the layers of the
shapes that differ. A missing or unreadable file, a section that is missing from either DEF and a
route that can't be parsed fail.

With the fix's connection list (the file that flow/connections.tcl reads), every listed pin must be on
its listed net in the fix and no other pin may move. Only the listed nets and the nets that listed pins
left in the release may have other pins or other wiring; the others are counted and named.
"""

import argparse
import collections
import re
import sys

SECTIONS = ("PINS", "COMPONENTS", "SPECIALNETS", "NETS")
KEYWORDS = {"RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "*"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_def(path):
    """The DEF's lines outside the four sections, and each section's entries as {name: text}."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"{path} can't be read: {error}")
    sections = {}
    spans = []
    for name in SECTIONS:
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
        if not match:
            fail(f"{path} has no {name} section")
        spans.append(match.span())
        entries = {}
        for entry in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]:
            entry_name = entry.split(None, 1)[0]
            if entry_name in entries:
                fail(f"{path}: {name} holds {entry_name} twice")
            entries[entry_name] = entry.strip()
        sections[name] = entries
    outside = []
    position = 0
    for start, end in sorted(spans):
        outside.append(text[position:start])
        position = end
    outside.append(text[position:])
    return outside, sections


def via_layers(outside):
    """{via name: set of layers} from the DEF's VIAS section, and the cut layer of the technology's own
    vias, named VIAab for the cut Va between Ma and Mb."""
    layers = {}
    head = "".join(outside)
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", head, re.S | re.M)
    if match:
        for entry in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]:
            name = entry.split(None, 1)[0]
            found = set(re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", entry))
            names = {layer for group in found for layer in group}
            names |= set(re.findall(r"\+ RECT (\S+)", entry))
            layers[name] = names
    return layers


def route_shapes(entry, vias, where):
    """The set of routed shapes of a net, each as (layer or via layers, text), and the layers they use."""
    shapes = set()
    used = set()
    match = re.search(r"\+ (?:ROUTED|FIXED|COVER)\s(.*)", entry, re.S)
    if not match:
        return shapes, used
    route = match.group(1).rstrip(" ;\n")
    route = re.split(r"\s\+ (?!ROUTED|FIXED|COVER)", route)[0]
    for segment in re.split(r"\s(?:NEW|\+ ROUTED|\+ FIXED)\s", route):
        tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        if not re.fullmatch(r"M\d+|V\d+|Pad", layer):
            fail(f"{where}: can't read the route segment '{segment.strip()[:80]}'")
        used.add(layer)
        depth = 0
        for token in tokens[1:]:
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif depth == 0 and token not in KEYWORDS and not token.isdigit():
                cut = re.fullmatch(r"VIA(\d)(\d)", token)
                if cut:
                    used |= {f"M{cut.group(1)}", f"V{cut.group(1)}", f"M{cut.group(2)}"}
                elif token in vias:
                    used |= vias[token]
                else:
                    fail(f"{where}: via {token} is in no VIAS entry and not named VIAab")
        shapes.add(" ".join(tokens))
    return shapes, used


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_connections(path):
    """The rows of a connection list as (instance, pin, net), read by the rules of flow/connections.tcl."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"{path} can't be read: {error}")
    rows = []
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 5:
            fail(f"connection list {path}: can't read '{line.strip()}'")
        _, instance, pin, net, kind = fields[:5]
        if kind not in ("tap", "new"):
            fail(f"connection list {path}: kind of {instance}/{pin} is '{kind}', not tap or new")
        rows.append((instance, pin, net))
    if not rows:
        fail(f"connection list {path} holds no connection")
    return rows


def pin_nets(nets):
    """{(instance, pin): net} of a NETS section, with DEF escapes taken out of the names."""
    found = {}
    for name, entry in nets.items():
        for instance, pin in pins_of(entry):
            found[(unescape(instance), pin)] = unescape(name)
    return found


def pins_of(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--fix", required=True)
    parser.add_argument("--fix-layers", nargs="+", required=True)
    parser.add_argument("--connections", metavar="LIST")
    args = parser.parse_args()
    connections = read_connections(args.connections) if args.connections else None

    base_outside, base = read_def(args.base)
    fix_outside, fix = read_def(args.fix)
    faults = []

    # Cells, fill, taps and macros
    added = sorted(set(fix["COMPONENTS"]) - set(base["COMPONENTS"]))
    removed = sorted(set(base["COMPONENTS"]) - set(fix["COMPONENTS"]))
    moved = sorted(name for name in set(base["COMPONENTS"]) & set(fix["COMPONENTS"])
                   if base["COMPONENTS"][name] != fix["COMPONENTS"][name])
    print(f"Components: {len(base['COMPONENTS'])} in the release, {len(fix['COMPONENTS'])} in the fix")
    for label, names in (("added", added), ("removed", removed), ("moved or changed", moved)):
        if names:
            example = names[0]
            detail = ""
            if label == "moved or changed":
                detail = f" (from '{base['COMPONENTS'][example]}' to '{fix['COMPONENTS'][example]}')"
            faults.append(f"{len(names)} cell{'s' if len(names) > 1 else ''} {label}, such as {example}{detail}")

    # Pins and supply wiring
    for section in ("PINS", "SPECIALNETS"):
        if base[section] != fix[section]:
            differ = sorted(name for name in set(base[section]) | set(fix[section])
                            if base[section].get(name) != fix[section].get(name))
            faults.append(f"{section} differ in {len(differ)} entries, such as {differ[0]}")
    print(f"Pins: {len(fix['PINS'])}, supply nets: {len(fix['SPECIALNETS'])}, "
          f"{'unchanged' if base['PINS'] == fix['PINS'] and base['SPECIALNETS'] == fix['SPECIALNETS'] else 'changed'}")

    # Die, rows, tracks and the rest of the header, which the VIAS section may outgrow
    def header(outside):
        text = "".join(outside)
        text = re.sub(r"^VIAS \d+ ;\n.*?^END VIAS\n", "", text, flags=re.S | re.M)
        return [line for line in text.splitlines() if line.strip() and not line.startswith("#")]
    if header(base_outside) != header(fix_outside):
        faults.append("the DEF's die, rows, tracks or another part outside its components, pins and nets differ")

    # Nets
    base_vias = via_layers(base_outside)
    fix_vias = via_layers(fix_outside)
    new_nets = sorted(set(fix["NETS"]) - set(base["NETS"]))
    gone_nets = sorted(set(base["NETS"]) - set(fix["NETS"]))
    if gone_nets:
        faults.append(f"{len(gone_nets)} nets are gone, such as {gone_nets[0]}")
    repinned = []
    rewired = 0
    layer_changes = collections.Counter()
    net_layers = {}
    for name, entry in fix["NETS"].items():
        old = base["NETS"].get(name)
        if old == entry:
            continue
        if old is None or pins_of(old) != pins_of(entry):
            repinned.append(name)
        old_shapes, _ = route_shapes(old or "", base_vias, f"{args.base} net {name}")
        new_shapes, _ = route_shapes(entry, fix_vias, f"{args.fix} net {name}")
        changed_shapes = old_shapes ^ new_shapes
        if not changed_shapes:
            continue
        rewired += 1
        net_layers[name] = collections.Counter()
        for shape in changed_shapes:
            _, layers = route_shapes("+ ROUTED " + shape, {**base_vias, **fix_vias}, f"net {name}")
            for layer in layers:
                layer_changes[layer] += 1
                net_layers[name][layer] += 1
    print(f"Nets: {len(fix['NETS'])}, {len(new_nets)} new, {len(repinned)} with other pins "
          f"({', '.join(repinned[:8])}{' and more' if len(repinned) > 8 else ''}), {rewired} with other wiring")
    print("Changed shapes by layer: " + (", ".join(f"{layer} {count}" for layer, count in sorted(layer_changes.items()))
                                         or "none"))
    outside_layers = sorted(set(layer_changes) - set(args.fix_layers))
    if outside_layers:
        faults.append(f"shapes changed on {', '.join(outside_layers)}, which a metal-only fix keeps")

    # Nets of the connection list
    # A listed input leaves a net, such as its group's tie net or a spare flop's scan input, which then
    # loses a pin and may lose wires. Those nets may change as well as the listed ones.
    if connections:
        base_pins = pin_nets(base["NETS"])
        fix_pins = pin_nets(fix["NETS"])
        components = {unescape(name) for name in fix["COMPONENTS"]}
        listed = {net for _, _, net in connections}
        left = set()
        misplaced = []
        for instance, pin, net in connections:
            if instance not in components:
                faults.append(f"listed cell {instance} is not in the fix")
                continue
            old = base_pins.get((instance, pin))
            if old is not None and old != net:
                left.add(old)
            now = fix_pins.get((instance, pin))
            if now != net:
                misplaced.append(f"{instance}/{pin} is {'open' if now is None else 'on ' + now}, not on {net}")
        if misplaced:
            faults.append(f"{len(misplaced)} listed pin{'s are' if len(misplaced) > 1 else ' is'} not on "
                          f"{'their' if len(misplaced) > 1 else 'its'} listed net, such as {misplaced[0]}")
        listed_pins = {(instance, pin) for instance, pin, _ in connections}
        unlisted = sorted(pin for pin in set(base_pins) | set(fix_pins)
                          if base_pins.get(pin) != fix_pins.get(pin) and pin not in listed_pins)
        if unlisted:
            instance, pin = unlisted[0]
            faults.append(f"{len(unlisted)} pin{'s' if len(unlisted) > 1 else ''} that the list does not name "
                          f"moved, such as {instance}/{pin} from {base_pins.get((instance, pin)) or 'no net'} "
                          f"to {fix_pins.get((instance, pin)) or 'no net'}")
        allowed = listed | left
        outside_pins = [name for name in repinned if unescape(name) not in allowed]
        outside_wires = {name: layers for name, layers in net_layers.items() if unescape(name) not in allowed}
        outside_changes = collections.Counter()
        for layers in outside_wires.values():
            outside_changes.update(layers)
        moved = sum(base_pins.get(pin) != fix_pins.get(pin) for pin in listed_pins)
        print(f"Connection list: {len(connections)} pins on {len(listed)} nets, {moved} pins moved, {len(left)} "
              f"nets left by listed pins; {len(repinned) - len(outside_pins)} of these with other pins, "
              f"{rewired - len(outside_wires)} with other wiring")
        print(f"Nets outside the list: {len(outside_pins)} with other pins, {len(outside_wires)} with other "
              f"wiring, changed shapes by layer: "
              + (", ".join(f"{layer} {count}" for layer, count in sorted(outside_changes.items())) or "none"))
        for name in sorted(set(outside_pins) | set(outside_wires))[:50]:
            layers = ", ".join(f"{layer} {count}" for layer, count in sorted(outside_wires.get(name, {}).items()))
            print(f"  outside the list: {name}{' with other pins' if name in outside_pins else ''}"
                  f"{', shapes ' + layers if layers else ''}")
        if outside_pins:
            faults.append(f"{len(outside_pins)} net{'s' if len(outside_pins) > 1 else ''} outside the connection "
                          f"list with other pins, such as {outside_pins[0]}")
        if outside_wires:
            example = sorted(outside_wires)[0]
            layers = ", ".join(sorted(outside_wires[example]))
            faults.append(f"{len(outside_wires)} net{'s' if len(outside_wires) > 1 else ''} outside the connection "
                          f"list rerouted, such as {example} on {layers}")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"FAIL: metal fix check: {len(faults)} fault{'s' if len(faults) > 1 else ''}")
        return 1
    scope = ", all of them of the connection list" if connections else ""
    print(f"PASS: no cell, pin or supply wire changed; {rewired} nets rewired on "
          f"{', '.join(sorted(layer_changes))} only{scope}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
