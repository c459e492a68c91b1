#!/usr/bin/env python3
"""Copy of a layout DEF with one fault in its spare cells, for the spare check's failing cases, with
or without a fix's connection list."""
import re
import sys

MOVE_UM = 40
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def section(text, name):
    """Start and end of a DEF section's body."""
    start = re.search(rf"^{name} (\d+) ;$", text, re.M)
    end = text.find(f"\nEND {name}", start.end()) if start else -1
    if end < 0:
        sys.exit(f"{source}: no {name} section")
    return start.end(), end


def statement(text, position):
    """Start and end of the DEF statement around a position, from its '- ' line to its ';'."""
    start = position
    while True:
        start = text.rfind("\n", 0, start)
        if text[start + 1:].lstrip(" ").startswith("- "):
            break
    return start + 1, text.index(";", position) + 1


def pin_pattern(inst, pin=r"\S+"):
    return re.compile(r"\( " + re.escape(inst) + r" " + pin + r" \)")


def net_of(text, inst, pin):
    """Start and end of the net statement holding a pin, or None."""
    first, last = section(text, "NETS")
    match = pin_pattern(inst, re.escape(pin)).search(text, first, last)
    return statement(text, match.start()) if match else None


def header_end(net):
    """End of a net's connections: its first '+' or its ';'."""
    match = re.search(r"\s\+\s", net)
    return match.start() if match else len(net) - 1


def connections(net):
    return re.findall(r"\( \S+ \S+ \)", net[:header_end(net)])


def edit_nets(text, edits):
    """The text with connections taken out of and put into nets, as {span: (remove, add)}."""
    for (start, end), (remove, add) in sorted(edits.items(), reverse=True):
        net = text[start:end]
        split = header_end(net)
        head = net[:split]
        for item in remove:
            head = head.replace(" " + item, "", 1)
        name_end = re.match(r"\s*- \S+", head).end()
        head = head[:name_end] + "".join(" " + item for item in add) + head[name_end:]
        text = text[:start] + head + net[split:] + text[end:]
    return text


def add_net(text, name, items):
    first, last = section(text, "NETS")
    count = re.compile(r"^NETS (\d+) ;$", re.M)
    nets = int(count.search(text).group(1))
    text = text[:last] + f"\n    - {name} {' '.join(items)} + USE SIGNAL ;" + text[last:]
    return count.sub(f"NETS {nets + 1} ;", text, count=1)


def missing(text, cell):
    """The cell is taken out of the layout."""
    first, last = section(text, "COMPONENTS")
    line = re.compile(r"^\s*- " + re.escape(cell) + r" .*\n", re.M)
    match = line.search(text, first, last)
    if match is None:
        sys.exit(f"{source}: no component {cell}")
    text = text[:match.start()] + text[match.end():]
    count = re.compile(r"^COMPONENTS (\d+) ;$", re.M)
    text = count.sub(lambda found: f"COMPONENTS {int(found.group(1)) - 1} ;", text, count=1)
    return pin_pattern(cell).sub("", text)


def signal_net(text):
    """Start and end of the first net with two or more pins and no spare cell or port on it."""
    first, last = section(text, "NETS")
    for match in re.finditer(r"^\s*- \S+", text[first:last], re.M):
        span = statement(text, first + match.start() + 1)
        items = connections(text[span[0]:span[1]])
        if len(items) >= 2 and not any("spare" in item or "( PIN " in item for item in items):
            return span
    sys.exit(f"{source}: no net with loads")


def loaded(text, output):
    """The gate output (CELL/PIN) is joined to the first net of the design with two or more pins."""
    gate, pin = output.split("/")
    if net_of(text, gate, pin):
        sys.exit(f"{source}: {output} is already connected")
    return edit_nets(text, {signal_net(text): ([], [f"( {gate} {pin} )"])})


def tied(text, cell):
    """A cell that the fix uses leaves all its nets, and its inputs go back onto the group's tie net."""
    group = re.match(r"(\w+_g\d+)_\w+$", cell)
    if not group:
        sys.exit(f"{cell} is not a spare cell")
    tie = f"{group.group(1)}_tielo"
    first, last = section(text, "NETS")
    tie_match = re.compile(r"^\s*- " + re.escape(tie) + r" ", re.M).search(text, first, last)
    if tie_match is None:
        sys.exit(f"{source}: no tie net {tie}")
    tie_net = statement(text, tie_match.end())
    edits = {}
    for match in re.finditer(r"\( " + re.escape(cell) + r" (\S+) \)", text[first:last]):
        span = statement(text, first + match.start())
        if span == tie_net:
            continue
        edits.setdefault(span, ([], []))[0].append(match.group(0))
        if match.group(1) not in OUTPUTS:
            edits.setdefault(tie_net, ([], []))[1].append(match.group(0))
    if not edits:
        sys.exit(f"{source}: {cell} is on no net but its tie net")
    return edit_nets(text, edits)


def connected(text, target):
    """An unlisted spare input (CELL/PIN) leaves its tie net for the first signal net with loads."""
    cell, pin = target.split("/")
    old = net_of(text, cell, pin)
    if old is None:
        sys.exit(f"{source}: {target} is on no net")
    item = f"( {cell} {pin} )"
    return edit_nets(text, {old: ([item], []), signal_net(text): ([], [item])})


def unchained(text, flop):
    """The chain bypasses the flop, whose SI and D are left on a net of their own."""
    scan_net = net_of(text, flop, "SI")
    chain_net = net_of(text, flop, "QN")
    if scan_net is None or chain_net is None:
        sys.exit(f"{source}: {flop} is not linked in a chain")
    output = f"( {flop} QN )"
    following = [item for item in connections(text[chain_net[0]:chain_net[1]]) if item != output]
    if any("( PIN " in item for item in following):
        sys.exit(f"{source}: {flop} ends its chain, so the port would need a new net")

    # The link into the flop takes the flop's loads, and its D joins SI on a net of their own.
    own = [f"( {flop} SI )", f"( {flop} D )"]
    edits = {scan_net: ([own[0]], following), chain_net: (following, [])}
    data_net = net_of(text, flop, "D")
    if data_net == scan_net:
        edits[scan_net][0].append(own[1])
    elif data_net:
        edits[data_net] = ([own[1]], [])
    return add_net(edit_nets(text, edits), f"{flop}_unchained", own)


def data(text, flop):
    """The flop's D pin is moved to the net of its own QN, the next link of its chain."""
    data_net = net_of(text, flop, "D")
    chain_net = net_of(text, flop, "QN")
    if data_net is None or chain_net is None:
        sys.exit(f"{source}: {flop} has no D or drives no chain link")
    item = f"( {flop} D )"
    return edit_nets(text, {data_net: ([item], []), chain_net: ([], [item])})


def clock(text, flop):
    """The flop's clock pin is moved to the net of the core_clk port."""
    clock_net = net_of(text, flop, "CLK")
    first, last = section(text, "NETS")
    port = re.compile(r"\( PIN core_clk \)").search(text, first, last)
    if clock_net is None or port is None:
        sys.exit(f"{source}: no clock net of {flop} or no core_clk net")
    core_net = statement(text, port.start())
    if core_net == clock_net:
        sys.exit(f"{source}: {flop} is on core_clk's net already")
    item = f"( {flop} CLK )"
    return edit_nets(text, {clock_net: ([item], []), core_net: ([], [item])})


def moved(text, group):
    """Every cell of the group moves along the strip towards the die's middle."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \) ;$", text, re.M)
    first, last = section(text, "COMPONENTS")
    cell = re.compile(r"^(\s*- " + re.escape(group) + r"_\S+ .*\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \).*)$", re.M)
    cells = list(cell.finditer(text, first, last))
    if not cells:
        sys.exit(f"{source}: no placed cells of {group}")
    middle = (int(die.group(1)) + int(die.group(2))) / 2
    step = MOVE_UM * units if int(cells[0].group(2)) < middle else -MOVE_UM * units
    for match in reversed(cells):
        moved_cell = f"{match.group(1)}{int(match.group(2)) + step}{match.group(3)}"
        text = text[:match.start()] + moved_cell + text[match.end():]
    return text


CASES = {"missing": missing, "loaded": loaded, "unchained": unchained, "data": data, "clock": clock, "moved": moved,
         "tied": tied, "connected": connected}

source, target, case, name = sys.argv[1:5]
with open(source) as file:
    text = file.read()
text = CASES[case](text, name)
with open(target, "w") as file:
    file.write(text)
