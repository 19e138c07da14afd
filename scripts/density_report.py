#!/usr/bin/env python3
# Layer densities and the fill that they need

import argparse
import json
import os
import re
import sys

from speed_report import rst_table as table

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]
NUMBER = r"(-?\d+(?:\.\d+)?)"
TOTAL = re.compile(rf"Total Area\s+=\s+{NUMBER} um\^2")
AREA = re.compile(rf": (\w+)\s+Area\s+=\s+{NUMBER} \S+\s*$")
DENSITY = re.compile(rf": (\w+)\s+Density % =\s+{NUMBER}%\s*(.*?)\s*$")
LIMIT = re.compile(rf"(Min|Max) = {NUMBER}%")
DENSITY_RULE = re.compile(r"^(AFil\.g\d?|GFil\.g|M\d\.[jk]|M\dFil\.[hk]|TM\d\.[cd]|LBE\.i|Slt\.i_\w+)$")
WINDOW_RULES = {"Activ": "AFil.g2", "Metal1": "M1Fil.h", "Metal2": "M2Fil.h", "Metal3": "M3Fil.h", "Metal4": "M4Fil.h",
                "Metal5": "M5Fil.h"}


def fail(message):
    sys.exit(f"density: {message}")


def read_log(path):
    if not os.path.isfile(path):
        fail(f"no density log at {path}")
    text = open(path, encoding="utf-8", errors="replace").read()
    if "density table completed" not in text:
        fail(f"{path} does not reach the end of the density table")
    total = TOTAL.search(text)
    if not total:
        fail(f"{path} gives no total area")
    layers = {}
    for line in text.splitlines():
        area = AREA.search(line)
        if area and area.group(1) in LAYERS:
            layers.setdefault(area.group(1), {})["area"] = float(area.group(2))
        density = DENSITY.search(line)
        if density and density.group(1) in LAYERS:
            entry = layers.setdefault(density.group(1), {})
            entry["density"] = float(density.group(2))
            for kind, value in LIMIT.findall(density.group(3)):
                entry[kind.lower()] = float(value)
    for layer in LAYERS:
        if "area" not in layers.get(layer, {}) or "density" not in layers.get(layer, {}):
            fail(f"{path} gives no area or density for {layer}")
    return float(total.group(1)), layers


def read_verdict(path):
    # Return the failing density rules with their marker counts, and the other failures
    if not os.path.isfile(path):
        fail(f"no sign-off report at {path}")
    check = json.load(open(path))["checks"].get("drc")
    if check is None:
        fail(f"{path} holds no drc check")
    density, windows, other = {}, {}, []
    for item in check.get("items", []):
        if item["status"] == "pass":
            continue
        rule = item["name"].split("/", 1)[1] if item["name"].startswith("rule/") else ""
        if DENSITY_RULE.match(rule):
            count = re.match(r"^(\d+) of", item.get("text", ""))
            density[rule] = int(count.group(1)) if count else 1
            window = re.search(r"for any ([\d.]+) x ([\d.]+) .*?\[%\]: ([\d.]+)", item.get("text", ""))
            if window:
                windows[rule] = window.groups()
        else:
            other.append(f"{item['name']}: {item.get('text', '')[:160]}")
    if check["status"] not in ("pass", "fail"):
        other.append(f"drc check {check['status']}: {' '.join(check.get('notes', []))[:300]}")
    return check["status"], density, windows, other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="the out folder of a sign-off drc run with density on")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    # Read the deck's table and the sign-off's verdict
    log = os.path.join(args.out, "drc", "density.log")
    print(f"density: reading {log}", file=sys.stderr)
    total, layers = read_log(log)
    status, failing, windows, other = read_verdict(os.path.join(args.out, "report.json"))
    print(f"density: drc check {status}, {len(failing)} density rules with markers, {len(other)} other failures",
          file=sys.stderr)

    # Tabulate what fill must add to each layer
    rows, over = [], []
    for layer in LAYERS:
        entry = layers[layer]
        least, most = entry.get("min"), entry.get("max")
        short = max(least - entry["density"], 0.0) if least is not None else 0.0
        if most is not None and entry["density"] > most:
            over.append(f"{layer} {entry['density']:.2f}% over its maximum of {most:.2f}%")
        window = WINDOW_RULES.get(layer)
        rows.append((layer, f"{entry['area']:.0f}", f"{entry['density']:.2f}",
                     f"{least:.2f}" if least is not None else "-", f"{most:.2f}" if most is not None else "-",
                     f"{short:.2f}", f"{short / 100 * total:.0f}",
                     f"{failing.get(window, 0)}" if window else "-"))
    title = args.title or args.out
    print(title)
    print("=" * len(title))
    print()
    print(f"Area measured: {total:.0f} um2.")
    print()
    print(table(("layer", "area (um2)", "density (%)", "min (%)", "max (%)", "fill (points)", "fill (um2)",
                 "windows under min"), rows, "lrrrrrrr"))
    print()
    expected = ", ".join(f"{rule} ({count})" for rule, count in sorted(failing.items()))
    print(f"Density rules with markers: {expected or 'none'}.")
    for rule, (width, height, least) in sorted(windows.items()):
        print(f"{rule}: {failing[rule]} windows of {width} x {height} um under {least}%.")
    if over:
        print("Over a maximum, which fill cannot mend: " + "; ".join(over) + ".")
    for line in other:
        print(f"Other failure: {line}")
    if over or other:
        sys.exit(1)


if __name__ == "__main__":
    main()
