#!/usr/bin/env python3
"""Copy of a fixed layout's DEF with one fault against the fix's connection list, for the failing cases
of the spare check with CHECK_SPARES_USED."""
import re
import sys

OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def nets_section(text):
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = text.find("\nEND NETS", start.end()) if start else -1
    if end < 0:
        sys.exit(f"{source}: no NETS section")
    return start.end(), end


def net_spans(text):
    """{net name: (start, end)} of every net statement, from its '- ' to its ';'."""
    first, last = nets_section(text)
    return {match.group(1): (first + match.start(), first + match.end())
            for match in re.finditer(r"^\s*- (\S+) .*?;$", text[first:last], re.M | re.S)}


def header_end(net):
    match = re.search(r"\s\+\s", net)
    return match.start() if match else len(net) - 1


def edit_nets(text, edits):
    """The text with connections taken out of and put into nets, as {span: (remove, add)}."""
    for (start, end), (remove, add) in sorted(edits.items(), reverse=True):
        net = text[start:end]
        split = header_end(net)
        head = net[:split]
        for item in remove:
            if " " + item not in head:
                sys.exit(f"{source}: {item} is not on the net at {start}")
            head = head.replace(" " + item, "", 1)
        name_end = re.match(r"\s*- \S+", head).end()
        head = head[:name_end] + "".join(" " + item for item in add) + head[name_end:]
        text = text[:start] + head + net[split:] + text[end:]
    return text


def pins_of(text, span, cell):
    head = text[span[0]:span[1]][:header_end(text[span[0]:span[1]])]
    return re.findall(r"\( " + re.escape(cell) + r" (\S+) \)", head)


def tied(text, cell):
    """Every pin of the cell leaves its net; the inputs go back onto the group's tie net."""
    group = re.match(r"(\w+_g\d+)_\w+$", cell)
    if not group:
        sys.exit(f"{cell} is not a spare cell")
    spans = net_spans(text)
    tie = f"{group.group(1)}_tielo"
    if tie not in spans:
        sys.exit(f"{source}: no tie net {tie}")
    edits = {}
    moved = []
    for name, span in spans.items():
        if name == tie:
            continue
        for pin in pins_of(text, span, cell):
            item = f"( {cell} {pin} )"
            edits.setdefault(span, ([], []))[0].append(item)
            if pin not in OUTPUTS:
                edits.setdefault(spans[tie], ([], []))[1].append(item)
            moved.append(pin)
    if not moved:
        sys.exit(f"{source}: {cell} is on no net but its tie net")
    return edit_nets(text, edits), f"{cell}: {', '.join(moved)} off their nets, inputs on {tie}"


def connected(text, target):
    """The spare input (CELL/PIN) leaves its tie net for the first signal net with a driver and a load."""
    cell, pin = target.split("/")
    item = f"( {cell} {pin} )"
    spans = net_spans(text)
    old = next((span for span in spans.values() if item in text[span[0]:span[1]]), None)
    if old is None:
        sys.exit(f"{source}: {target} is on no net")
    for name, span in spans.items():
        net = text[span[0]:span[1]]
        items = re.findall(r"\( \S+ \S+ \)", net[:header_end(net)])
        if len(items) >= 2 and not any("spare" in entry or "( PIN " in entry for entry in items):
            return edit_nets(text, {old: ([item], []), span: ([], [item])}), f"{target} on {name}"
    sys.exit(f"{source}: no net with loads")


CASES = {"tied": tied, "connected": connected}

source, target, case, name = sys.argv[1:5]
with open(source) as stream:
    text = stream.read()
text, done = CASES[case](text, name)
with open(target, "w") as stream:
    stream.write(text)
print(f"{done} in {target}")
