#!/usr/bin/env python3
"""Logic functions of the nets of a routed netlist, in terms of its registers.

The metal fix of release 1.4 taps nets of release 1.3's final netlist, whose combinational nets
synthesis named at will. This script evaluates the cone of logic in front of chosen nets from the
cells' Liberty functions, with the registers' outputs as free variables, and finds the nets that
equal a given function of those registers, or checks that a named net does.
"""

import argparse
import re
import sys

import numpy as np

from netlist_patch import compile_function, read_liberty

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


# Verilog: instances with their pin connections
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$\[\]\.]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "module", "inout"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        for pin in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", pins):
            net = pin.group(2)
            if net.startswith("\\"):
                net = net[1:]
            if net:
                connections[pin.group(1)] = net
        instances[name] = (master, connections)
    return instances


class Netlist:
    def __init__(self, netlist, liberty):
        self.cells = {FLAVOUR.sub("", name): cell for name, cell in read_liberty(liberty).items()}
        self.instances = read_netlist(netlist)
        self.compiled = {}
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.instances.items():
            cell = self.cell(name)
            for pin, net in connections.items():
                if cell is not None and cell.is_output(pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.cells.get(FLAVOUR.sub("", self.instances[name][0]))

    def function(self, name, pin):
        cell = self.cell(name)
        return cell.outputs.get(pin) if cell is not None else None

    def inputs(self, name):
        cell = self.cell(name)
        connections = self.instances[name][1]
        return {pin: net for pin, net in connections.items() if cell is None or not cell.is_output(pin)}

    def value(self, name, pin, scope):
        """The output's value from its cell's function over the input values in scope."""
        key = (FLAVOUR.sub("", self.instances[name][0]), pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.function(name, pin))
        return self.compiled[key](scope)

    def is_source(self, net):
        """A register, macro, tie or port output, which the cone stops at."""
        if net not in self.driver:
            return True
        name, pin = self.driver[net]
        function = self.function(name, pin)
        master = FLAVOUR.sub("", self.instances[name][0])
        return function is None or master.startswith(("SDF", "DFF", "ICG", "TIE"))

    def source_name(self, net):
        """Register value that a source net carries, as (register, inverted)."""
        if net not in self.driver:
            return net, False
        name, pin = self.driver[net]
        master = FLAVOUR.sub("", self.instances[name][0])
        if master.startswith("TIELO"):
            return "0", False
        if master.startswith("TIEHI"):
            return "1", False
        register = re.sub(r"\$_[A-Z_]+_$", "", name)
        return register, pin == "QN"

    def cone(self, nets):
        """Gates in front of the nets in evaluation order, and the source nets."""
        order, sources, seen = [], set(), set()
        stack = [(net, False) for net in nets]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            if self.is_source(net):
                sources.add(net)
                continue
            stack.append((net, True))
            name, pin = self.driver[net]
            for input_net in self.inputs(name).values():
                stack.append((input_net, False))
        return order, sources


def source_values(netlist, sources, registers):
    """Bit patterns of the source nets for given values of the registers by name."""
    values = {}
    for net in sources:
        register, inverted = netlist.source_name(net)
        if register == "0":
            values[net] = np.zeros_like(next(iter(registers.values())))
        elif register == "1":
            values[net] = np.ones_like(next(iter(registers.values())))
        elif register in registers:
            values[net] = ~registers[register] if inverted else registers[register]
    return values


# Lane clip decision: every combination of the lane's S8 registers
def lane_patterns(lane):
    prefix = f"g_lane[{lane}].u_lane.u_requantize."
    names = [f"{prefix}rounded_s8[{b}]" for b in range(11)] + [f"{prefix}zero_s8[{b}]" for b in range(8)] \
        + [f"{prefix}relu_s8"]
    count = 1 << len(names)
    index = np.arange(count, dtype=np.uint32)
    registers = {name: ((index >> bit) & 1).astype(bool) for bit, name in enumerate(names)}
    rounded = (index & 0x7FF).astype(np.int32)
    rounded = np.where(rounded >= 1024, rounded - 2048, rounded)
    zero = ((index >> 11) & 0xFF).astype(np.int32)
    zero = np.where(zero >= 128, zero - 256, zero)
    relu = ((index >> 19) & 1).astype(bool)
    offset = rounded + zero
    targets = {
        "high": offset > 127,
        "low": offset < -128,
        "outside": (offset > 127) | (offset < -128),
        "relu_zero": relu & (rounded < 0),
        "clip": ~(relu & (rounded < 0)) & ((offset > 127) | (offset < -128)),
        "clip_high": ~(relu & (rounded < 0)) & (offset > 127),
        "clip_low": ~(relu & (rounded < 0)) & (offset < -128),
    }
    for bit in range(12):
        targets[f"offset[{bit}]"] = ((offset >> bit) & 1).astype(bool)
    return registers, targets


def cone_values(netlist, roots, registers):
    """Values of every net in front of the roots, in evaluation order, with None for a net that reads
    a source other than the given registers."""
    order, sources = netlist.cone(roots)
    values = source_values(netlist, sources, registers)
    for net in order:
        name, pin = netlist.driver[net]
        scope = {input_pin: values.get(input_net) for input_pin, input_net in netlist.inputs(name).items()}
        values[net] = None if any(value is None for value in scope.values()) else netlist.value(name, pin, scope)
    return order, values


def search(netlist, roots, registers, targets, positions):
    order, values = cone_values(netlist, roots, registers)
    found = []
    for net in order:
        if values[net] is None:
            continue
        name = netlist.driver[net][0]
        for target, pattern in targets.items():
            for inverted, candidate in ((False, pattern), (True, ~pattern)):
                if np.array_equal(values[net], candidate):
                    found.append((target, inverted, net, name, netlist.instances[name][0], positions.get(name)))
    return found


def read_positions(def_path):
    positions = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                positions[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return positions


def exhaustive(names):
    count = 1 << len(names)
    index = np.arange(count, dtype=np.uint32)
    return {name: ((index >> bit) & 1).astype(bool) for bit, name in enumerate(names)}


def net_values(netlist, net, registers):
    """The net's value for each pattern of the registers, or None where it reads another source."""
    return cone_values(netlist, [net], registers)[1].get(net)


def reset_patterns(synchronizer, port):
    registers = exhaustive(["scan_mode", port, f"{synchronizer}.sampled"])
    active_low = np.where(registers["scan_mode"], registers[port], registers[f"{synchronizer}.sampled"])
    return registers, active_low


def id_read_patterns():
    names = [f"apb_paddr[{bit}]" for bit in range(12)] + ["apb_psel", "apb_pwrite", "u_apb.accepted", "scan_mode",
                                                           "apb_rst_n", "u_apb_reset_sync.sampled"]
    registers = exhaustive(names)
    address = sum(registers[f"apb_paddr[{bit}]"].astype(np.int32) << bit for bit in range(12))
    reset_n = np.where(registers["scan_mode"], registers["apb_rst_n"], registers["u_apb_reset_sync.sampled"])
    start = registers["apb_psel"] & ~registers["u_apb.accepted"] & (address == 0) & ~registers["apb_pwrite"]
    return registers, reset_n & start


def command_patterns():
    registers = exhaustive(["u_responder.cmd_valid"] + [f"u_responder.cmd_addr[{bit}]" for bit in range(10)])
    address = sum(registers[f"u_responder.cmd_addr[{bit}]"].astype(np.int32) << bit for bit in range(10))
    return registers, registers["u_responder.cmd_valid"], address


def check_taps(netlist, connections):
    """Checks that every tapped net of a connection list carries what its note says."""
    rows = []
    with open(connections) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split(None, 5)
            rows.append(fields + [""] * (6 - len(fields)))
    flops = {row[3]: row[1] for row in rows if row[2] == "D"}
    lanes_low = {}
    results = []
    previous = (None, None, None)
    for group, instance, pin, net, kind, note in rows:
        if kind != "tap":
            continue
        note = note.strip()
        if not note and previous[:2] == (instance, net):
            note = previous[2]
        previous = (instance, net, note)
        if net not in netlist.driver:
            results.append(("absent", instance, pin, net, "not in this netlist"))
            continue
        driver, driver_pin = netlist.driver[net]
        verdict, detail = "FAIL", f"no rule for the note '{note}'"
        lane = re.match(r"lane (\d): (relu sends|zero-point sum not below|zero-point sum above)", note)
        register = re.match(r"lane (\d) clip register, inverted|flag register, inverted", note)
        if lane:
            registers, targets = lane_patterns(int(lane.group(1)))
            values = net_values(netlist, net, registers)
            if values is None:
                detail = "reads registers outside the lane's S8 registers"
            elif lane.group(2) == "relu sends":
                lanes_low[int(lane.group(1))] = values
                verdict, detail = ("PASS" if np.array_equal(values, targets["relu_zero"]) else "FAIL"), "relu exception"
            elif lane.group(2) == "zero-point sum above":
                verdict, detail = ("PASS" if np.array_equal(values, targets["high"]) else "FAIL"), "sum above 127"
            else:
                relu = lanes_low.get(int(lane.group(1)))
                if relu is None:
                    detail = "comes before the lane's relu exception in the list"
                else:
                    verdict = "PASS" if np.array_equal(~relu & ~values, targets["clip_low"]) else "FAIL"
                    detail = "with the relu exception, clip below -128"
        elif note == "core reset, active high":
            registers, active_low = reset_patterns("u_core_reset_sync", "core_rst_n")
            values = net_values(netlist, net, registers)
            verdict = "PASS" if values is not None and np.array_equal(values, ~active_low) else "FAIL"
            detail = "core reset"
        elif note.startswith("S9 last-split tag (write enable), inverted"):
            registers = exhaustive(["u_sequencer.pipe_last[8]"])
            values = net_values(netlist, net, registers)
            verdict = "PASS" if values is not None and np.array_equal(values, ~registers["u_sequencer.pipe_last[8]"]) else "FAIL"
            detail = "inverted write enable"
        elif note in ("command valid and not a parameter access", "command address is STATUS"):
            registers, valid, address = command_patterns()
            target = valid & (address < 512) if note.startswith("command valid") else address == 1
            values = net_values(netlist, net, registers)
            verdict = "PASS" if values is not None and np.array_equal(values, target) else "FAIL"
            detail = "STATUS decode"
        elif note.startswith("ID read starts"):
            registers, target = id_read_patterns()
            values = net_values(netlist, net, registers)
            verdict = "PASS" if values is not None and np.array_equal(values, target) else "FAIL"
            detail = "ID read out of APB reset"
        elif register or note == "scan output, unchanged":
            own = instance if pin == "QN" else None
            if own is None:
                lane_number = register.group(0)[5] if register and register.group(0).startswith("lane") else None
                own = flops.get(f"clip{lane_number}_d") if lane_number else flops.get("clip_flag_d")
            verdict = "PASS" if (driver, driver_pin) == (own, "QN") else "FAIL"
            detail = f"QN of {own}"
        elif note.startswith("old D of "):
            register_name = note[len("old D of "):].strip()
            loads = [name for name, pin_name in netlist.loads.get(net, []) if pin_name == "D"]
            verdict = "PASS" if any(name.startswith(register_name) for name in loads) else "FAIL"
            detail = f"D of {register_name}"
        results.append((verdict, instance, pin, net, detail))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lane", type=int, action="append", default=[])
    parser.add_argument("--check", metavar="CONNECTIONS", help="check the tapped nets of a connection list")
    parser.add_argument("--allow-absent", action="store_true", help="a tapped net missing from the netlist is no fault")
    parser.add_argument("--before-repair", action="store_true",
                        help="the netlist is from before the repairs, which name their buffers' nets netN anew, so such "
                             "taps are left to the final netlist")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.lib)
    if arguments.check:
        results = check_taps(netlist, arguments.check)
        if arguments.before_repair:
            results = [("later", r[1], r[2], r[3], "named by the repairs, checked on the final netlist")
                       if re.fullmatch(r"net\d+", r[3]) else r for r in results]
        for verdict, instance, pin, net, detail in results:
            print(f"{verdict:6s} {instance}/{pin} {net}: {detail}")
        failed = [r for r in results if r[0] == "FAIL" or (r[0] == "absent" and not arguments.allow_absent)]
        checked = sum(1 for r in results if r[0] == "PASS")
        if not results:
            print(f"FAIL: {arguments.check} holds no tapped net")
            sys.exit(1)
        if failed:
            print(f"FAIL: {len(failed)} of {len(results)} tapped nets")
            sys.exit(1)
        print(f"PASS: {checked} tapped nets carry what the list says, {len(results) - checked} not checked here")
        return
    positions = read_positions(arguments.def_path) if arguments.def_path else {}
    for lane in arguments.lane:
        registers, targets = lane_patterns(lane)
        roots = [net for name, (master, connections) in netlist.instances.items()
                 if name.startswith(f"g_lane[{lane}].u_lane.u_buffer.byte_s9[") for pin, net in connections.items()
                 if pin == "D"]
        for target, inverted, net, name, master, position in search(netlist, roots, registers, targets, positions):
            print(f"lane {lane} {'!' if inverted else ' '}{target:10s} {net:24s} {name} {master} {position}")


if __name__ == "__main__":
    main()
