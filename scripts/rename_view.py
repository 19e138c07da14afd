#!/usr/bin/env python3
# Cell name of a hand-off view

import argparse
import re
import shutil
import sys

import klayout.db

# Lines that name the cell: in an abstract its macro, foreign cell and end,
# and in a netlist the module. Other END lines close a section.
LEF_NAMES = {
    "MACRO": re.compile(r"^(\s*MACRO\s+)(\S+)(\s*)$"),
    "FOREIGN": re.compile(r"^(\s*FOREIGN\s+)(\S+)(\s.*)$"),
    "END": re.compile(r"^(END\s+)(?!(?:UNITS|LIBRARY|PROPERTYDEFINITIONS)\s*$)(\S+)(\s*)$"),
}
VERILOG_NAMES = {"module": re.compile(r"^(\s*module\s+)([\w$]+|\\\S+)(\s*[(;].*)$")}
DESIGN = re.compile(r'^\*DESIGN\s+"([^"]*)"\s*$')


def rename_text(args, patterns):
    lines = open(args.input).read().split("\n")
    for key, pattern in patterns.items():
        matches = [(index, pattern.match(line)) for index, line in enumerate(lines) if pattern.match(line)]
        names = [match.group(2) for _, match in matches]
        if names != [args.top]:
            sys.exit(f"rename_view: {args.input} has {key} {names[:5]}, expected one {key} {args.top}")
        index, match = matches[0]
        lines[index] = match.group(1) + args.cell + match.group(3)
    with open(args.output, "w") as output:
        output.write("\n".join(lines))


def rename_spef(args):
    with open(args.input) as source, open(args.output, "w") as output:
        names = []
        for line in source:
            match = DESIGN.match(line)
            if match:
                names.append(match.group(1))
                line = f'*DESIGN "{args.cell}"\n'
            output.write(line)
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
        if names != [args.top]:
            sys.exit(f"rename_view: {args.input} has *DESIGN {names} in its header, expected one {args.top}")
        shutil.copyfileobj(source, output, 1 << 24)


def rename_gds(args):
    layout = klayout.db.Layout()
    layout.read(args.input)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"rename_view: {args.input} has top cells {tops[:5]}, expected {args.top} alone")
    if layout.cell(args.cell) is not None:
        sys.exit(f"rename_view: {args.input} already holds a cell {args.cell}")
    layout.rename_cell(layout.top_cell().cell_index(), args.cell)

    # Write with the options of the merged GDS
    save = klayout.db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_max_cellname_length = 32000
    layout.write(args.output, save)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("lef", "verilog", "spef", "gds"))
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", required=True, help="the layout's cell, the RTL's top module")
    parser.add_argument("--cell", required=True, help="the cell that the view names")
    args = parser.parse_args()

    # Copy a view whose cell keeps the layout's name as it is
    if args.cell == args.top:
        shutil.copyfile(args.input, args.output)
        print(f"rename_view: {args.output} keeps the cell {args.top}")
        return
    if args.kind in ("lef", "verilog"):
        rename_text(args, LEF_NAMES if args.kind == "lef" else VERILOG_NAMES)
    else:
        {"spef": rename_spef, "gds": rename_gds}[args.kind](args)
    print(f"rename_view: {args.output} names the cell {args.cell} in place of {args.top}")


if __name__ == "__main__":
    main()
