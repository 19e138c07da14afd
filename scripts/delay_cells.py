#!/usr/bin/env python3
# Delay cells grouped by the endpoints that they serve

import argparse
import collections
import re
import sys

SRAM_PINS = re.compile(r"^[AB]_")


def register_of(endpoint):
    # Name a register or port without its bit, and the kind of pin reached
    if endpoint.startswith("port:"):
        return "port " + re.sub(r"\[\d+\]$", "", endpoint[5:]), "port"
    inst, pin = endpoint.rsplit("/", 1)
    inst = inst.replace("\\", "")
    inst = re.sub(r"\$_\w+_$", "", inst)
    inst = re.sub(r"\[\d+\]", "[*]", inst)
    pin = re.sub(r"\[\d+\]$", "", pin)
    if SRAM_PINS.match(pin):
        kind = "SRAM " + pin
    elif pin == "SCD":
        kind = "scan data"
    elif pin == "D":
        kind = "data"
    else:
        kind = pin
    return f"{inst}/{pin}", kind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing", help="tab-separated delay cells: name, cell, endpoints")
    parser.add_argument("--groups", type=int, default=15, help="groups to print")
    args = parser.parse_args()

    by_group = collections.Counter()
    by_kind = collections.Counter()
    cells = collections.Counter()
    total = 0
    with open(args.listing) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[1].startswith("sg13g2_dlygate"):
                sys.exit(f"delay_cells: line {number} unparsed: {line.strip()}")
            if not fields[2]:
                sys.exit(f"delay_cells: {fields[0]} reaches no endpoint")
            reached = sorted({register_of(endpoint) for endpoint in fields[2].split()})
            names = [name for name, _ in reached]
            kinds = sorted({kind for _, kind in reached})
            group = names[0] if len(names) == 1 else f"{names[0]} and {len(names) - 1} more"
            by_group[group] += 1
            by_kind[" + ".join(kinds)] += 1
            cells[fields[1]] += 1
            total += 1
    if total == 0:
        sys.exit("delay_cells: no delay cell listed")

    print(f"delay cells: {total}")
    for cell, count in sorted(cells.items()):
        print(f"  {count:5d}  {cell}")
    print("by kind of endpoint pin:")
    for kind, count in by_kind.most_common():
        print(f"  {count:5d}  {kind}")
    print(f"largest groups by endpoint register:")
    for group, count in by_group.most_common(args.groups):
        print(f"  {count:5d}  {group}")


if __name__ == "__main__":
    main()
