#!/usr/bin/env python3
# Cell count per unit

import argparse
import re
import sys
from collections import defaultdict

SCAN_EQUIVALENT = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def read_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\barea\s*:\s*([\d.]+)', text, re.S):
            areas.setdefault(match.group(1), float(match.group(3)))
    return areas


def read_instances(netlist):
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    text = open(netlist).read()
    for match in pattern.finditer(text):
        master, name = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        yield master, name.lstrip("\\")


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    for depth, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[: depth + 1])
    return "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--output")
    args = parser.parse_args()

    print(f"counting cells of {args.netlist}", file=sys.stderr)
    areas = read_areas(args.liberty)
    cells = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    scan_area = defaultdict(float)
    buffers = 0
    macros = []
    for master, name in read_instances(args.netlist):
        if not master.startswith("sg13g2_"):
            macros.append((name, master))
            continue
        if master.startswith(("sg13g2_buf_", "sg13g2_tie")):
            buffers += 1
            continue
        if master not in areas:
            sys.exit(f"cell_counts: no area for {master}")
        unit = unit_of(name)
        cells[unit] += 1
        area[unit] += areas[master]
        scan_area[unit] += areas[SCAN_EQUIVALENT.get(master, master)]
        if master in SCAN_EQUIVALENT:
            flops[unit] += 1

    lines = [f"{'unit':<22} {'cells':>7} {'flops':>6} {'area um2':>11} {'scan area um2':>14}"]
    for unit in sorted(cells, key=lambda u: (u == "(top)", u)):
        lines.append(f"{unit:<22} {cells[unit]:>7} {flops[unit]:>6} {area[unit]:>11.0f} {scan_area[unit]:>14.0f}")
    lanes = [u for u in cells if u.startswith("g_lane[")]
    if lanes:
        lines.append(f"{'lanes together':<22} {sum(cells[u] for u in lanes):>7} {sum(flops[u] for u in lanes):>6} "
                     f"{sum(area[u] for u in lanes):>11.0f} {sum(scan_area[u] for u in lanes):>14.0f}")
    lines.append(f"{'total':<22} {sum(cells.values()):>7} {sum(flops.values()):>6} "
                 f"{sum(area.values()):>11.0f} {sum(scan_area.values()):>14.0f}")
    lines.append(f"buffers and ties left out: {buffers}")
    lines.append(f"macros: {len(macros)} ({', '.join(sorted(set(m for _, m in macros)))})")
    report = "\n".join(lines) + "\n"
    if args.output:
        open(args.output, "w").write(report)
    sys.stdout.write(report)
    if not cells:
        sys.exit("cell_counts: no cells found")


if __name__ == "__main__":
    main()
