#!/usr/bin/env python3
# Port figures of the hand-off views

import argparse
import fnmatch
import hashlib
import os
import sys

from check_views import SLEW, attribute, groups, parse_liberty, read_slacks, read_templates, read_view, table_value

CORNERS = ("slow", "fast", "typ")

# Port groups with the budget that the specification leaves outside the block
CORE_PERIOD = 8.333
RING_PERIOD = 40.0
GROUPS = [
    ("smp_* inputs", ["smp_valid", "smp_data[*]", "smp_eop", "smp_eob"], "input", f"3.3 of {CORE_PERIOD}"),
    ("smp_ready", ["smp_ready"], "output", f"3.3 of {CORE_PERIOD}"),
    ("scr_ready", ["scr_ready"], "input", f"4.2 of {CORE_PERIOD}"),
    ("scr_* outputs", ["scr_valid", "scr_data[*]"], "output", f"4.2 of {CORE_PERIOD}"),
    ("ring_* inputs", ["ring_in", "ring_shift", "ring_update"], "input", f"18 of {RING_PERIOD:g}"),
    ("ring_out", ["ring_out"], "output", f"18 of {RING_PERIOD:g}"),
]
CLOCKS = ["clk", "ring_clk"]

# Scan ports are timed in the functional mode for hold alone
SCAN_GROUPS = [("scan_in", ["scan_in[*]"]), ("scan_out", ["scan_out[*]"])]


def matching(names, patterns):
    # Match a bus pattern such as smp_data[*] by its brackets as written
    patterns = [pattern.replace("[*]", "[[]*[]]") for pattern in patterns]
    found = sorted({name for name in names for pattern in patterns if fnmatch.fnmatchcase(name, pattern)})
    if not found:
        sys.exit(f"views_table: no pin matches {patterns}")
    return found


def insertion(path):
    """Rising-edge insertion delay of each clock pin, earliest and latest register, at the comparison slew."""
    _, _, library = parse_liberty(path)
    templates = read_templates(library)
    cell = groups(library, "cell")[0][1]
    delays = {}
    for names, pin in groups(cell, "pin"):
        for _, timing in groups(pin, "timing"):
            kind = attribute(timing, "timing_type")
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for table_kind, value, children in timing:
                if table_kind == "cell_rise":
                    table = {k: v if k == "values" else v[0] for k, v, c in children}
                    delays[(names[0], kind)] = table_value(templates, value[0], table, {"input_net_transition": SLEW})
    return delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--level", required=True, help="the level that names the view files")
    parser.add_argument("--cell", required=True)
    args = parser.parse_args()
    work = os.path.join(args.views, "work")

    views, slacks, netlist_slacks, no_derate_slacks, clocks, arrivals = {}, {}, {}, {}, {}, {}
    for corner in CORNERS:
        lib = os.path.join(args.views, f"{args.level}_{corner}.lib")
        print(f"views_table: reading {lib}", file=sys.stderr)
        views[corner] = read_view(lib, args.cell)["arcs"]
        clocks[corner] = insertion(lib)
        slacks[corner] = read_slacks(os.path.join(work, f"func_{corner}_model.slacks"))
        netlist_slacks[corner] = read_slacks(os.path.join(work, f"func_{corner}_literal.slacks"))
        no_derate_slacks[corner] = read_slacks(os.path.join(work, f"func_{corner}_no_derate.slacks"))
        for line in open(os.path.join(work, f"func_{corner}.arrivals")):
            name, late, early, _ = line.split()
            arrivals[(corner, name)] = (float(late), float(early))
    netlist = hashlib.sha256(open(os.path.join(args.views, f"{args.level}.v"), "rb").read()).hexdigest()[:12]

    # Worst figure of each group from the view's arcs, and the group's worst
    # slack when the view is timed as a cell under the hand-off constraints
    rows = []
    pins = {key[0] for key in views["slow"]}
    for label, patterns, direction, budget in GROUPS:
        names = matching(pins, patterns)
        if direction == "input":
            checks = [("setup", "setup_rising", 1, max, 0), ("hold", "hold_rising", 1, max, 1)]
        else:
            checks = [("clock to output, late", "rising_edge", 1, max, 0),
                      ("clock to output, early", "rising_edge", 0, min, 1)]
        for check_name, kind, index, pick, slack_index in checks:
            cells = []
            for corner in CORNERS:
                arcs = [views[corner][(name, "clk" if not name.startswith("ring") else "ring_clk", kind)][index]
                        for name in names]
                worst = min(slacks[corner][name][slack_index] for name in names)
                cells.append(f"{pick(arcs):.3f} ({worst:+.3f})")
            rows.append((label, check_name, *cells, budget))
            label = ""
    # The budgets count from the mean register's late arrival, which the
    # committed constraints take with an sg13g2_buf_4 driving the clock port
    for clock in CLOCKS:
        for kind, name in (("min_clock_tree_path", "insertion, earliest"), ("max_clock_tree_path", "insertion, latest")):
            rows.append((clock if kind.startswith("min") else "", name,
                         *[f"{clocks[corner][(clock, kind)]:.3f}" for corner in CORNERS], ""))
        rows.append(("", "budget reference", *[f"{arrivals[(corner, clock)][0]:.3f}" for corner in CORNERS],
                     "mean register, late, driven"))

    print(f"Views in {args.views}, netlist sha256 {netlist}; figures at {SLEW} ns slew and 10 fF,")
    print("each with the group's worst slack under the budget in parentheses.")
    print()
    print_table(("ports", "figure (ns)", *CORNERS, "budget outside (ns)"), rows)

    # Slack that each group gains when the views are timed without the
    # derates, against the netlist under them: the block's on-chip variation
    # that the views' arcs leave to the chip's derates
    rows = []
    all_pins = set(netlist_slacks["slow"])
    for label, patterns, *_ in GROUPS + SCAN_GROUPS:
        names = matching(all_pins, patterns)
        for check_name, index in (("setup", 0), ("hold", 1)):
            cells = []
            for corner in CORNERS:
                moves = [no_derate_slacks[corner][name][index] - netlist_slacks[corner][name][index] for name in names
                         if None not in (no_derate_slacks[corner][name][index], netlist_slacks[corner][name][index])]
                cells.append(f"{max(moves):+.3f}" if moves else "--")
            rows.append((label, check_name, *cells))
            label = ""
    print()
    print("Slack gained by each group when the views are timed without the 5% derates, against the netlist")
    print("under them, largest of the group (ns):")
    print()
    print_table(("ports", "check", *CORNERS), rows)


def print_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
