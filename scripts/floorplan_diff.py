#!/usr/bin/env python3
# Floorplan of two layouts compared

import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"


def read_def(path):
    """Outline, rows, pins, SRAM places, supply shapes by layer and cell counts."""
    plan = {"rows": [], "pins": {}, "srams": {}, "supply": defaultdict(list), "cells": Counter()}
    section = None
    with open(path) as stream:
        text = stream.read()
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END":
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] == "DIEAREA":
            plan["outline"] = " ".join(words[1:])
        elif words[0] == "ROW":
            plan["rows"].append(" ".join(words[2:]))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "-" and section == "PINS":
            body = " ".join(words[2:])
            # A held pin is FIXED where a placed one was PLACED; the place is what counts
            plan["pins"][words[1]] = re.sub(r"\+ FIXED ", "+ PLACED ", re.sub(r"\+ NET \S+ ", "", body))
        elif words[0] == "-" and section == "COMPONENTS":
            master = words[2]
            if master == SRAM:
                plan["srams"][words[1]] = " ".join(words[3:])
            plan["cells"][kind_of(words[1], master)] += 1
        elif words[0] == "-" and section == "SPECIALNETS":
            body = " ".join(words[2:])
            for piece in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
                parts = piece.split()
                if parts:
                    plan["supply"][(words[1], parts[0])].append(" ".join(parts[1:]))
    if "outline" not in plan:
        sys.exit(f"floorplan_diff: {path} has no DIEAREA")
    if not plan["rows"] or not plan["pins"] or not plan["srams"] or not plan["supply"]:
        sys.exit(f"floorplan_diff: {path} lacks rows, pins, SRAMs or supply shapes")
    return plan


def kind_of(name, master):
    if master == SRAM:
        return "SRAM"
    if name.startswith("spare_g"):
        return "spare"
    if re.match(r"sg13g2_(fill|decap)", master):
        return "fill"
    if master.startswith("sg13g2_antenna"):
        return "antenna diode"
    if master.startswith("sg13g2_dlygate"):
        return "delay cell"
    return "logic"


def digest(items):
    return hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of the earlier layout")
    parser.add_argument("after", help="DEF of the later layout")
    args = parser.parse_args()

    before = read_def(args.before)
    after = read_def(args.after)
    differences = 0

    def line(item, same, detail=""):
        nonlocal differences
        differences += not same
        print(f"{item:32s} {'same' if same else 'differs'} {detail}")

    line("outline", before["outline"] == after["outline"], after["outline"])
    line("rows", before["rows"] == after["rows"], f"{len(after['rows'])} rows")
    moved = sorted(pin for pin in before["pins"] if before["pins"][pin] != after["pins"].get(pin))
    added = sorted(set(after["pins"]) - set(before["pins"]))
    line("pins", not moved and not added, f"{len(after['pins'])} pins, {len(moved)} moved or lost, {len(added)} new")
    for pin in (moved + added)[:10]:
        print(f"    {pin}: {before['pins'].get(pin)} -> {after['pins'].get(pin)}")
    line("SRAM places", before["srams"] == after["srams"], f"{len(after['srams'])} SRAMs")
    for key in sorted(set(before["supply"]) | set(after["supply"])):
        old = before["supply"].get(key, [])
        new = after["supply"].get(key, [])
        line(f"supply {key[0]} {key[1]}", digest(old) == digest(new), f"{len(old)} -> {len(new)} shapes")
    print("cells by kind (before, after):")
    for kind in sorted(set(before["cells"]) | set(after["cells"])):
        print(f"    {kind:16s} {before['cells'][kind]:8d} {after['cells'][kind]:8d}")
    print(f"floorplan_diff: {differences} floorplan items differ")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
