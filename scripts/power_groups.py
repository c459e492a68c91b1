#!/usr/bin/env python3
"""Power of a signed-off layout by unit and register group, from scripts/power_pins.tcl's table.

usage: power_groups.py PINS_TSV CLOCKS_LOG [--instances INSTANCES_TSV] [--names N]

CLOCKS_LOG is the sign-off run's power/clocks.log, whose GROUP lines name the clock network's cells.
With --instances, the sign-off's own table must agree with the first pass of PINS_TSV.
"""

import argparse
import re
import sys

# Register groups, first match wins. The names of release 1.5's gated registers are listed beside
# release 1.4's, so that one table serves both.
REGISTER_GROUPS = [
    ("transposer blocks", r"u_buffer\.(block_bytes|g_block)"),
    ("transposer read registers", r"u_buffer\.read_data"),
    ("transposer input byte (byte_s9)", r"u_buffer\.byte_s9"),
    ("requantizer parameter sets", r"u_requantize\.(next_bias|next_fields|active_)"),
    ("requantizer pipeline", r"u_requantize\."),
    ("accumulate pipeline", r"u_accumulate\."),
    ("deskew delay lines", r"u_deskew\."),
    ("lane clip registers", r"u_lane\.clip_s9"),
    ("pair gather registers", r"u_pair\.gather"),
    ("pair drain ready copies", r"u_pair\.drain_ready_copy"),
    ("parameter macro output register", r"u_param_port\.(param_word|g_word)"),
    ("parameter port control", r"u_param_port\."),
    ("responder command copy", r"u_responder\.(cmd_wdata|cmd_addr|cmd_write|g_copy)"),
    ("read-back words", r"u_responder\.ack_rdata|u_command\.cmd_rdata"),
    ("APB write capture and address", r"u_apb\.(staging|req_addr|req_write)"),
    ("APB read data and control", r"u_apb\."),
    ("writeback skid register", r"u_writeback\.skid_(data|last)"),
    ("writeback block count", r"u_writeback\.blocks_sent"),
    ("writeback output and control", r"u_writeback\."),
    ("sequencer", r"u_sequencer\."),
    ("transposer control", r"u_transpose_control\."),
    ("command and responder control", r"u_command\.|u_responder\."),
    ("reset synchronizers", r"reset_sync"),
]

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
HOLD_CELL = re.compile(r"^HB[1-4]xp67")


def classify(name, cell, clock_cells):
    if name.startswith("spare_"):
        return "spare cells", "spare"
    if name in clock_cells:
        return ("clock gates" if cell.startswith("ICG") else "clock tree buffers"), "clock"
    if REGISTER.match(cell):
        for group, pattern in REGISTER_GROUPS:
            if re.search(pattern, name):
                return group, "register"
        return "other registers", "register"
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macros", "macro"
    if HOLD_CELL.match(cell):
        return "hold delay cells", "combinational"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP", "TIE")):
        return "taps, fill and ties", "combinational"
    return "other combinational logic", "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins")
    parser.add_argument("clocks_log")
    parser.add_argument("--instances")
    args = parser.parse_args()

    clock_cells = set()
    for line in open(args.clocks_log):
        if line.startswith("GROUP clock "):
            clock_cells.add(line.split(None, 2)[2].strip())
    if not clock_cells:
        sys.exit(f"FAIL: no GROUP clock lines in {args.clocks_log}")

    rows = {}
    with open(args.pins) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:7] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w", "clock_pin_w"]:
            sys.exit(f"FAIL: unexpected header in {args.pins}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"FAIL: {args.pins} line {number} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = map(float, fields[2:6])
            clock_pin = float(fields[6]) if fields[6] else None
            if REGISTER.match(cell) and not name.startswith("spare_") and clock_pin is None:
                sys.exit(f"FAIL: register {name} has no clock pin figure")
            rows[name] = (cell, internal, switching, leakage, total, clock_pin)

    if args.instances:
        with open(args.instances) as table:
            table.readline()
            count = 0
            for line in table:
                name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
                mine = rows.get(name)
                if mine is None or mine[0] != cell or abs(mine[4] - float(total)) > 1e-12 + 1e-6 * abs(float(total)):
                    sys.exit(f"FAIL: {name} differs from the sign-off's table")
                count += 1
        if count != len(rows):
            sys.exit(f"FAIL: {count} instances in the sign-off's table, {len(rows)} here")

    groups = {}
    kinds = {}
    for name, (cell, internal, switching, leakage, total, clock_pin) in rows.items():
        group, kind = classify(name, cell, clock_cells)
        entry = groups.setdefault(group, [kind, 0, 0.0, 0.0, 0.0, 0.0])
        entry[1] += 1
        entry[2] += total
        if kind in ("register", "spare") and clock_pin is not None:
            entry[3] += clock_pin
            entry[4] += internal - clock_pin + switching
        entry[5] += leakage
        kinds[kind] = kinds.get(kind, 0.0) + total

    print(f"{'group':36} {'kind':13} {'cells':>6} {'total mW':>9} {'clock pin':>9} {'data':>9} "
          f"{'leakage':>9} {'pin uW/flop':>11}")
    order = sorted(groups.items(), key=lambda item: (item[1][0], -item[1][2]))
    for group, (kind, count, total, clock_pin, data, leakage) in order:
        pin_cells = f"{1e3 * clock_pin / count * 1e3:11.3f}" if kind == "register" else f"{'':11}"
        register_parts = (f"{clock_pin * 1e3:9.3f} {data * 1e3:9.3f}" if kind in ("register", "spare")
                          else f"{'':9} {'':9}")
        print(f"{group:36} {kind:13} {count:6d} {total * 1e3:9.3f} {register_parts} {leakage * 1e3:9.3f} {pin_cells}")
    print()
    for kind in ("clock", "register", "combinational", "spare", "macro"):
        print(f"{kind:13} {kinds.get(kind, 0.0) * 1e3:9.3f} mW")
    logic = sum(kinds.get(kind, 0.0) for kind in ("clock", "register", "combinational", "spare"))
    print(f"{'logic':13} {logic * 1e3:9.3f} mW (clock, registers, combinational and spares)")


if __name__ == "__main__":
    main()
