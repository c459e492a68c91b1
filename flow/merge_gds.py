"""Stream the final DEF to GDS with the standard cell layouts merged in."""

import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The layer map comes from the kit's technology file. LEF files are given with full paths, since the
    # file's own paths count from the DEF's folder and a missing via LEF only warns.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    library = db.Layout()
    for path in args.gds:
        library.read(path)

    # Each cell from a LEF takes its layout from the cell libraries. The macros have none and stay empty.
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    empty = []
    merged = 0
    for name in sorted(macro_names(args.lef[1:])):
        cell = layout.cell(name)
        if cell is None:
            continue
        source = library.cell(name)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
            merged += 1
        elif allow_empty and allow_empty.fullmatch(name):
            empty.append(name)
        else:
            missing.append(name)
    if missing:
        sys.exit("no layout for: " + " ".join(missing))
    print(f"Merged {merged} cell layouts; left empty: {' '.join(empty) or 'none'}")

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            sys.exit(f"unexpected top cell {cell.name}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"Wrote {args.out}")


if __name__ == "__main__":
    main()
