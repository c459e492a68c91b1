#!/usr/bin/env python3
"""Gate-level patch of a routed database from a resynthesized netlist.

Registers are matched by name and compared by random simulation. The cones of changed and new
registers are copied until they reach logic that the database already has, and the edits are
written as Tcl for the layout's ECO stage.
"""

import argparse
import gzip
import hashlib
import os
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 64  # 4,096 random patterns


# Liberty

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Text between the brace at start and its partner."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index
    raise ValueError("unbalanced braces in Liberty")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state_pins = {}
        self.next_state = None
        self.clock_gate = False
        self.output_buses = set()

    def is_output(self, pin):
        return pin in self.outputs or pin.split("[")[0] in self.output_buses

    @property
    def sequential(self):
        return self.next_state is not None


def read_liberty(paths):
    cells = {}
    cell_start = re.compile(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{")
    pin_start = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
    bus_start = re.compile(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
    for path in paths:
        text = read_text(path)
        for match in cell_start.finditer(text):
            body, _ = group_body(text, match.end() - 1)
            cell = Cell(match.group(1))
            cell.clock_gate = "clock_gating_integrated_cell" in body
            ff = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{", body)
            if ff:
                ff_body, _ = group_body(body, ff.end() - 1)
                cell.next_state = re.search(r'next_state\s*:\s*"([^"]*)"', ff_body).group(1)
                cell.state_pins = {ff.group(1): False, ff.group(2): True}
            for bus in bus_start.finditer(body):
                bus_body, _ = group_body(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", bus_body)
                if direction and direction.group(1) == "output":
                    cell.output_buses.add(bus.group(1))
            for pin in pin_start.finditer(body):
                pin_body, _ = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                direction = direction.group(1) if direction else "input"
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
                else:
                    cell.inputs.append(pin.group(1))
            cells[cell.name] = cell
    return cells


def compile_function(text):
    """A Liberty function of + * ! ^ and parentheses, as a Python expression over a dict of arrays."""
    if text.strip() in ("0", "1"):
        value = text.strip()
        return lambda pins: (np.full(WORDS, np.uint64(0)) if value == "0"
                             else np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF)))
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = compile(expression, text, "eval")
    return lambda pins: eval(code, {}, {"pins": pins})


# Netlist dumps

class Netlist:
    def __init__(self, path, cells):
        self.masters = {}
        self.places = {}
        self.pins = defaultdict(dict)
        self.ports = {}
        self.loads = defaultdict(list)
        self.driver = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "inst":
                    self.masters[fields[1]] = fields[2]
                    self.places[fields[1]] = (fields[3], int(fields[4]), int(fields[5]))
                elif fields[0] == "pin":
                    self.pins[fields[1]][fields[2]] = fields[3]
                elif fields[0] == "port":
                    self.ports[fields[1]] = (fields[2], fields[3])
        for inst, pins in self.pins.items():
            cell = cells.get(self.masters[inst])
            for pin, net in pins.items():
                if cell is not None and cell.is_output(pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = (None, port)


class Simulator:
    """Bit-parallel values of every net, from shared random values of the named sources."""

    def __init__(self, netlist, cells, sources, constants):
        self.netlist = netlist
        self.cells = cells
        self.sources = sources
        self.constants = constants
        self.values = {}
        self.functions = {}

    def source(self, key):
        if key not in self.sources:
            seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
            generator = np.random.default_rng(seed)
            self.sources[key] = generator.integers(0, 2 ** 64, size=WORDS, dtype=np.uint64)
        return self.sources[key]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[master].outputs[pin])
        return self.functions[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                raise ValueError(f"net {current} has no driver")
            inst, pin = driver
            if inst is None:
                if pin in self.constants:
                    word = np.uint64(0xFFFFFFFFFFFFFFFF) if self.constants[pin] else np.uint64(0)
                    self.values[current] = np.full(WORDS, word)
                else:
                    self.values[current] = self.source(("port", pin))
                stack.pop()
                continue
            master = self.netlist.masters[inst]
            cell = self.cells.get(master)
            if cell is None or cell.sequential or cell.clock_gate or cell.outputs.get(pin) is None:
                self.values[current] = self.source(("inst", inst, pin))
                stack.pop()
                continue
            missing = [self.netlist.pins[inst][name] for name in cell.inputs
                       if name in self.netlist.pins[inst] and self.netlist.pins[inst][name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = {}
            for name in cell.inputs:
                connected = self.netlist.pins[inst].get(name)
                arguments[name] = self.values[connected] if connected else np.zeros(WORDS, dtype=np.uint64)
            self.values[current] = self.function(master, pin)(arguments)
            stack.pop()
        return self.values[net]


def key_of(values):
    return values.tobytes()


def is_constant(values):
    return not values.any() or not (~values).any()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="dump of the resynthesized netlist")
    parser.add_argument("--routed", required=True, help="dump of the routed database")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--swap", nargs="+", default=[], help="FROM:TO master pairs for new registers")
    parser.add_argument("--hold", nargs="+", default=[], help="PORT=VALUE inputs held during the comparison")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    swap = dict(pair.split(":") for pair in args.swap)
    constants = {name: int(value) for name, value in (pair.split("=") for pair in args.hold)}
    new = Netlist(args.new, cells)
    routed = Netlist(args.routed, cells)

    # Sources are named by instance and pin, so that a register feeds both netlists with one value.
    sources = {}
    new_sim = Simulator(new, cells, sources, constants)
    routed_sim = Simulator(routed, cells, sources, constants)

    def is_register(netlist, inst):
        cell = cells.get(netlist.masters[inst])
        return cell is not None and cell.sequential

    # Compare points: register data inputs, macro and clock gate inputs, output ports
    points = []
    for inst, master in new.masters.items():
        cell = cells.get(master)
        if cell is None:
            continue
        if cell.sequential:
            points.append(("register", inst, "D"))
        elif cell.clock_gate:
            points.extend(("gate", inst, pin) for pin in cell.inputs if pin not in ("CLK",))
        elif not cell.outputs or all(function is None for function in cell.outputs.values()):
            points.extend(("macro", inst, pin) for pin in cell.inputs if pin in new.pins[inst])
    for port, (direction, net) in new.ports.items():
        if direction == "OUTPUT" and not port.startswith("scan_out"):
            points.append(("port", None, port))

    changed = []
    added = []
    for kind, inst, pin in points:
        if kind == "port":
            new_net = new.ports[pin][1]
            routed_net = routed.ports[pin][1]
        else:
            new_net = new.pins[inst].get(pin)
            if new_net is None:
                continue
            if inst not in routed.masters:
                if kind != "register":
                    sys.exit(f"error: {inst} is new and not a register, which the patch does not handle")
                added.append(inst)
                continue
            routed_net = routed.pins[inst].get(pin)
        if key_of(new_sim.value(new_net)) == key_of(routed_sim.value(routed_net)):
            continue
        if kind != "register":
            sys.exit(f"error: the function at {kind} {inst or ''} {pin} changed, which the patch does not handle")
        changed.append(inst)

    # Routed nets by function, preferring a net whose driver is not a buffer or a delay cell
    def is_buffer(master):
        cell = cells.get(master)
        return cell is not None and list(cell.outputs.values()) == ["A"]

    by_function = {}
    for net, (inst, pin) in routed.driver.items():
        if inst is not None and (cells.get(routed.masters[inst]) is None):
            continue
        try:
            values = routed_sim.value(net)
        except ValueError:
            continue
        if is_constant(values):
            continue
        key = key_of(values)
        buffered = inst is not None and is_buffer(routed.masters[inst])
        if key not in by_function or (by_function[key][1] and not buffered):
            by_function[key] = (net, buffered)

    # Copy the cones
    lines = []
    created = {}
    new_nets = {}
    reused = set()
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}{counter[0]}"

    def net_ref(net):
        return f"[net_of {{{net}}}]"

    def realize(net):
        """Tcl expression of the routed net that carries the new netlist's net."""
        if net in new_nets:
            return new_nets[net]
        inst, pin = new.driver[net]
        if inst is None:
            result = net_ref(routed.ports[pin][1])
        elif inst in added:
            result = f"[new_net {{{inst}}} {pin}]"
        elif is_register(new, inst) or cells.get(new.masters[inst]) is None or cells[new.masters[inst]].clock_gate:
            if inst not in routed.masters:
                sys.exit(f"error: source {inst} is missing from the routed database")
            result = net_ref(routed.pins[inst][pin])
        else:
            values = new_sim.value(net)
            key = key_of(values)
            if not is_constant(values) and key in by_function:
                reused.add(by_function[key][0])
                result = net_ref(by_function[key][0])
            else:
                name = new_name("cell")
                created[name] = new.masters[inst]
                output = new_name("net")
                lines.append(f"add_cell {name} {new.masters[inst]}")
                lines.append(f"make_net {output}")
                lines.append(f"connect_pin {name} {pin} [net_of {output}]")
                result = f"[net_of {output}]"
                new_nets[net] = result
                for input_pin in cells[new.masters[inst]].inputs:
                    input_net = new.pins[inst].get(input_pin)
                    if input_net is not None:
                        lines.append(f"connect_pin {name} {input_pin} {realize(input_net)}")
                return result
        new_nets[net] = result
        return result

    # New registers: scan twins, clocked from the routed clock net of a register of the same module
    # and clock
    def sibling(inst):
        clock = new.pins[inst]["CLK"]
        best = None
        for load, pin in new.loads[clock]:
            if load == inst or load not in routed.masters or not is_register(new, load):
                continue
            common = len(os.path.commonprefix([load, inst]))
            if best is None or common > best[0] or (common == best[0] and load < best[1]):
                best = (common, load)
        if best is None:
            sys.exit(f"error: no routed register shares the clock of {inst}")
        return best[1]

    for inst in added:
        master = swap.get(new.masters[inst], new.masters[inst])
        created[inst] = master
        lines.append(f"add_register {{{inst}}} {master} {{{sibling(inst)}}}")
    for inst in added:
        lines.append(f"connect_pin {{{inst}}} D {realize(new.pins[inst]['D'])}")
    for inst in changed:
        lines.append(f"reconnect_pin {{{inst}}} D {realize(new.pins[inst]['D'])}")

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by eco/netlist_patch.py from the resynthesized netlist; do not edit\n")
        handle.write("\n".join(lines) + "\n")

    counts = defaultdict(int)
    for master in created.values():
        counts[master] += 1
    report = [f"compare points: {len(points)}", f"changed registers: {len(changed)}"]
    report += [f"  changed {inst}" for inst in sorted(changed)]
    report.append(f"new registers: {len(added)}")
    report += [f"  new {inst}" for inst in sorted(added)]
    report.append(f"patch cells: {len(created)} ({len(created) - len(added)} logic, {len(added)} registers)")
    report += [f"  {counts[master]:4d} {master}" for master in sorted(counts)]
    report.append(f"routed nets reused as cone inputs: {len(reused)}")
    text = "\n".join(report) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
