"""Abstract LEF and GDS of the hand-off views against the routed DEF."""

import argparse
import re
import sys

import klayout.db as db

OBSTRUCTED_LAYERS = [f"M{index}" for index in range(1, 9)]
SUPPLY_LAYER = "M9"


class Macro:
    def __init__(self):
        self.size = None
        self.pins = {}
        self.obstructions = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []

    def layers(self):
        return sorted({layer for layer, _ in self.shapes})

    def region(self, layer=None):
        return db.Region([box for shape_layer, box in self.shapes if layer in (None, shape_layer)])


def to_dbu(value, units):
    return int(round(float(value) * units))


def read_lef(path, top, units):
    """Pins and obstructions of one macro, in DEF database units."""
    with open(path) as lef:
        text = re.sub(r"#.*", "", lef.read())
    statements = [statement.split() for statement in text.replace(";", " ;\n").splitlines()]
    statements = [words for words in statements if words]

    macro = None
    pin = None
    in_obstructions = False
    layer = None
    for words in statements:
        keyword = words[0]
        if keyword == "MACRO":
            macro = Macro() if words[1] == top else None
            continue
        if macro is None:
            continue
        if keyword == "SIZE":
            macro.size = (to_dbu(words[1], units), to_dbu(words[3], units))
        elif keyword == "PIN":
            pin = Pin(words[1])
            macro.pins[pin.name] = pin
        elif keyword == "OBS":
            in_obstructions = True
        elif keyword == "DIRECTION" and pin is not None:
            pin.direction = words[1]
        elif keyword == "USE" and pin is not None:
            pin.use = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            numbers = [word for word in words[1:] if word not in ("MASK", ";")]
            box = db.Box(*(to_dbu(number, units) for number in numbers[-4:]))
            if in_obstructions:
                macro.obstructions.setdefault(layer, db.Region()).insert(box)
            elif pin is not None:
                pin.shapes.append((layer, box))
        elif keyword == "END" and len(words) > 1:
            if pin is not None and words[1] == pin.name:
                pin = None
            elif words[1] == top:
                return macro
        elif keyword == "END" and in_obstructions:
            in_obstructions = False
    sys.exit(f"FAIL: {path} has no complete macro {top}")


def read_def(path):
    """Die, pins and M9 supply straps of the routed DEF, in its database units."""
    units = None
    die = None
    pins = {}
    straps = {}
    section = None
    statement = []
    net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        sys.exit(f"FAIL: the die of {path} is not a rectangle: {line.strip()}")
                    die = db.Box(*numbers)
                elif words[0] in ("PINS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "PINS":
                statement += words
                if statement[-1] == ";":
                    pin = parse_def_pin(statement, path)
                    pins[pin.name] = pin
                    statement = []
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW)\s+" + SUPPLY_LAYER + r"\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", line)
                if match:
                    width, x1, y1, x2, y2 = match.groups()
                    half = int(width) // 2
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    # Special wires end flush with their end points.
                    if x1 == x2:
                        box = db.Box(x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        box = db.Box(min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    straps.setdefault(net, db.Region()).insert(box)
    if units is None or die is None:
        sys.exit(f"FAIL: {path} has no units or no die area")
    if not pins:
        sys.exit(f"FAIL: {path} has no pins")
    return units, die, pins, straps


def parse_def_pin(words, path):
    pin = Pin(words[1])
    offsets = []
    place = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin.direction = words[index + 1]
        elif word == "USE":
            pin.use = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            numbers = [int(number) for number in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", number)]
            offsets.append((layer, db.Box(*numbers[:4])))
        elif word in ("PLACED", "FIXED", "COVER"):
            if place is not None:
                sys.exit(f"FAIL: pin {pin.name} of {path} has several ports, which this check does not read")
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        index += 1
    if place is None:
        sys.exit(f"FAIL: pin {pin.name} of {path} is not placed")
    x, y, orientation = place
    if orientation != "N":
        sys.exit(f"FAIL: pin {pin.name} of {path} has orientation {orientation}, which this check does not read")
    pin.shapes = [(layer, box.moved(x, y)) for layer, box in offsets]
    return pin


def edge_of(box, size):
    width, height = size
    edges = []
    if box.left == 0:
        edges.append("west")
    if box.right == width:
        edges.append("east")
    if box.bottom == 0:
        edges.append("south")
    if box.top == height:
        edges.append("north")
    return "/".join(edges) or "inside"


def label_layers(tech):
    """GDS layer and datatype of each metal's labels, from the kit's KLayout technology file."""
    with open(tech) as file:
        text = file.read()
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", text)}
    if not layers:
        sys.exit(f"FAIL: {tech} maps no label layers")
    return layers


def read_north_order(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--north-pins", required=True, help="pin order file of the flow")
    parser.add_argument("--handoff-north-pins", help="copy of the pin order file among the views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference-lef", help="abstract of the release that this one replaces, whose size and pins it must keep")
    parser.add_argument("--reference-pins", metavar="LEF",
                        help="abstract whose pin names, directions and edges this one must keep, at any size")
    args = parser.parse_args()

    for path in filter(None, (args.lef, args.def_file, args.gds, args.tech, args.north_pins, args.reference_lef,
                              args.reference_pins)):
        try:
            open(path).close()
        except OSError as error:
            sys.exit(f"FAIL: {path} can't be read: {error.strerror}")

    units, die, def_pins, straps = read_def(args.def_file)
    macro = read_lef(args.lef, args.top, units)
    failures = []

    # Size
    die_size = (die.width(), die.height())
    print(f"Die of the DEF: {die.width() / units} x {die.height() / units} um at "
          f"({die.left / units}, {die.bottom / units})")
    if macro.size is None:
        failures.append(f"the LEF gives {args.top} no size")
    elif macro.size != die_size or (die.left, die.bottom) != (0, 0):
        failures.append(f"the LEF size {macro.size[0] / units} x {macro.size[1] / units} um is not the DEF die")
    size = macro.size or die_size

    # Signal pins
    lef_signals = {name: pin for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
    def_signals = {name: pin for name, pin in def_pins.items() if pin.use not in ("POWER", "GROUND")}
    for name in sorted(set(def_signals) - set(lef_signals)):
        failures.append(f"DEF pin {name} has no LEF pin")
    for name in sorted(set(lef_signals) - set(def_signals)):
        failures.append(f"LEF pin {name} is not a pin of the DEF")
    edges = {}
    for name in sorted(set(lef_signals) & set(def_signals)):
        lef_pin, def_pin = lef_signals[name], def_signals[name]
        if lef_pin.layers() != def_pin.layers():
            failures.append(f"{name} is on {lef_pin.layers()} in the LEF and on {def_pin.layers()} in the DEF")
        elif not (lef_pin.region() ^ def_pin.region()).is_empty():
            failures.append(f"{name} has other shapes in the LEF than in the DEF")
        if lef_pin.direction != def_pin.direction:
            failures.append(f"{name} is {lef_pin.direction} in the LEF and {def_pin.direction} in the DEF")
        lef_edge = edge_of(lef_pin.region().bbox(), size)
        def_edge = edge_of(def_pin.region().bbox(), die_size)
        if lef_edge != def_edge or lef_edge not in ("north", "south", "west"):
            failures.append(f"{name} is on the {lef_edge} edge in the LEF and on the {def_edge} edge in the DEF")
        edges.setdefault(lef_edge, []).append(name)
    for edge in sorted(edges):
        layers = sorted({layer for name in edges[edge] for layer in lef_signals[name].layers()})
        print(f"{edge:6s} edge: {len(edges[edge]):3d} pins on {' '.join(layers)}")

    # North pin order
    order = read_north_order(args.north_pins)
    north = sorted(edges.get("north", []), key=lambda name: lef_signals[name].region().bbox().center().x)
    if north != order:
        first = next((index for index, (a, b) in enumerate(zip(north, order)) if a != b), min(len(north), len(order)))
        failures.append(f"the LEF's north pins differ from {args.north_pins} at position {first} "
                        f"({len(north)} pins against {len(order)})")
    if args.handoff_north_pins and read_north_order(args.handoff_north_pins) != order:
        failures.append(f"{args.handoff_north_pins} is not the pin order of {args.north_pins}")

    # Obstructions
    outline = db.Region(db.Box(0, 0, *size))
    for layer in OBSTRUCTED_LAYERS:
        uncovered = outline - macro.obstructions.get(layer, db.Region())
        if not uncovered.is_empty():
            failures.append(f"{layer} is not obstructed over the whole block ({uncovered.area() / units ** 2:.3f} um2 open)")
    print(f"Obstructed layers: {' '.join(sorted(macro.obstructions))}")
    if SUPPLY_LAYER in macro.obstructions:
        failures.append(f"{SUPPLY_LAYER}, which carries only the supply pins, is obstructed")

    # Supply pins
    for name in ("VDD", "VSS"):
        pin = macro.pins.get(name)
        if pin is None:
            failures.append(f"the LEF has no pin {name}")
            continue
        if pin.layers() != [SUPPLY_LAYER]:
            failures.append(f"{name} is on {pin.layers()} in the LEF, not on {SUPPLY_LAYER} alone")
        strap = straps.get(name, db.Region())
        if strap.is_empty():
            failures.append(f"the DEF has no {SUPPLY_LAYER} straps of {name}")
        elif not (pin.region() ^ strap).is_empty():
            failures.append(f"{name} pins of the LEF differ from the DEF's {SUPPLY_LAYER} straps")
        print(f"{name}: {len(pin.shapes)} LEF pin shapes, {strap.merged().count()} DEF straps on {SUPPLY_LAYER}")

    # Footprint of the release that this abstract replaces
    if args.reference_lef:
        reference = read_lef(args.reference_lef, args.top, units)
        if reference.size != macro.size:
            failures.append(f"the LEF size differs from that of {args.reference_lef}")
        for name in sorted(set(reference.pins) | set(macro.pins)):
            old, new = reference.pins.get(name), macro.pins.get(name)
            if old is None or new is None:
                failures.append(f"pin {name} is in only one of {args.lef} and {args.reference_lef}")
            elif (old.layers(), old.direction, old.use) != (new.layers(), new.direction, new.use) or \
                    not (old.region() ^ new.region()).is_empty():
                failures.append(f"pin {name} differs from that of {args.reference_lef}")
        print(f"Footprint: size and {len(reference.pins)} pins compared with {args.reference_lef}")

    # Pins of an abstract with another size
    # Each LEF's edges are taken against its own size. Supply pins are straps over the whole block, so
    # only their names and directions are compared.
    if args.reference_pins:
        reference = read_lef(args.reference_pins, args.top, units)
        if reference.size is None:
            failures.append(f"{args.reference_pins} gives {args.top} no size")
        for name in sorted(set(reference.pins) - set(macro.pins)):
            failures.append(f"pin {name} of {args.reference_pins} is not a pin of the LEF")
        for name in sorted(set(macro.pins) - set(reference.pins)):
            failures.append(f"pin {name} is not a pin of {args.reference_pins}")
        for name in sorted(set(reference.pins) & set(macro.pins)):
            old, new = reference.pins[name], macro.pins[name]
            if old.direction != new.direction:
                failures.append(f"{name} is {new.direction} in the LEF and {old.direction} in {args.reference_pins}")
            if new.use in ("POWER", "GROUND") or reference.size is None:
                continue
            old_edge = edge_of(old.region().bbox(), reference.size)
            new_edge = edge_of(new.region().bbox(), size)
            if old_edge != new_edge:
                failures.append(f"{name} is on the {new_edge} edge in the LEF and on the {old_edge} edge "
                                f"in {args.reference_pins}")
        print(f"Pins: names, directions and edges compared with the {len(reference.pins)} pins "
              f"of {args.reference_pins}")

    # GDS
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"the GDS has top cells {tops}, not {args.top} alone")
    else:
        top = layout.top_cells()[0]
        scale = units * layout.dbu
        extent = top.bbox()
        extent = db.Box(*(int(round(value * scale)) for value in (extent.left, extent.bottom, extent.right, extent.top)))
        print(f"GDS extent: {extent.width() / units} x {extent.height() / units} um")
        if extent != db.Box(0, 0, *size):
            failures.append(f"the GDS extent {extent.to_s()} is not the LEF size {db.Box(0, 0, *size).to_s()} "
                            "(DEF units)")
        layers = label_layers(args.tech)
        labels = {}
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            for shape in top.shapes(layer_index).each(db.Shapes.STexts):
                text = shape.text
                point = db.Point(int(round(text.x * scale)), int(round(text.y * scale)))
                labels.setdefault(text.string, []).append(((info.layer, info.datatype), point))
        missing = 0
        for name, pin in sorted(macro.pins.items()):
            found = False
            for layer, box in pin.shapes:
                if layer not in layers:
                    failures.append(f"{args.tech} gives no label layer for {layer}")
                    found = True
                    break
                found = found or any(key == layers[layer] and box.contains(point)
                                     for key, point in labels.get(name, []))
            if not found:
                missing += 1
                if missing <= 10:
                    failures.append(f"the GDS has no label {name} on the pin's layer over the pin")
        if missing > 10:
            failures.append(f"{missing - 10} more pins have no label in the GDS")
        print(f"GDS labels: {sum(len(points) for points in labels.values())} in {args.top}, "
              f"{len(macro.pins) - missing} of {len(macro.pins)} LEF pins labelled")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS: the abstract and the GDS agree with the routed DEF ({len(def_signals)} signal pins)")


if __name__ == "__main__":
    main()
