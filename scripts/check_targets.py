#!/usr/bin/env python3
# Targets outside the sign-off

import argparse
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

from check_floorplan import (DENSITY_CEILING, DENSITY_SPREAD, Check, check_chains, placed_box, read_def, read_lef,
                             read_settings)

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
from htd_schedule import unstalled_block_cycles  # noqa: E402

# The specification's targets
ASPECT = (3, 2)
UTILIZATION = 0.56
SCAN_CHAINS = 8
PIN_SIDES = (("smp_", "west"), ("scr_", "east"), ("ring_", "north"), ("scan_", "north"), ("clk", "west"), ("rst_n", "west"))
FILLERS = ("sg13g2_fill", "sg13g2_decap")


class Unreadable(Exception):
    pass


def need(condition, text):
    if not condition:
        raise Unreadable(text)


def read_text(path):
    need(os.path.isfile(path), f"no file {path}")
    return open(path).read()


def declared_counts(path):
    """Section sizes that the DEF states, to hold the parsed sections to."""
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(COMPONENTS|PINS|NETS) (\d+) ;", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    return counts


def floorplan_figures(path):
    text = read_text(path)
    cells = re.search(r"^floorplan: cells (\d+(?:\.\d+)?) um2 \(flip-flops as scan\), SRAMs (\d+(?:\.\d+)?) um2$", text, re.M)
    core = re.search(r"^floorplan: core (\d+\.\d+) x (\d+\.\d+) um = (\d+) um2, cell density (\d\.\d+) \(target (\d\.\d+)\)$",
                     text, re.M)
    need(cells and core, f"{path} has no 'floorplan: cells' and 'floorplan: core' lines")
    return {"cells": float(cells.group(1)), "srams": float(cells.group(2)),
            "width": float(core.group(1)), "height": float(core.group(2)), "density": float(core.group(4)),
            "target": float(core.group(5))}


def side_of(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append", help="flow settings, in the order the flow reads them (default flow/settings.tcl)")
    parser.add_argument("--floorplan-log", default="build/flow/floorplan.log")
    parser.add_argument("--signoff-report", default="build/signoff/htd/report.json")
    parser.add_argument("--report")
    args = parser.parse_args()
    check = Check()

    try:
        args.settings = args.settings or ["flow/settings.tcl"]
        for path in args.settings:
            read_text(path)
        settings = read_settings(args.settings)
        for key in ("die_aspect", "target_density", "scan_chains", "row_height", "site_width", "sram_master", "lockup_master"):
            need(key in settings, f"{args.settings} sets no {key}")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        sram_master = settings["sram_master"]
        lef_files = [os.path.join(platform, "sg13g2_stdcell.lef"),
                     os.path.join(kit, "sg13g2_sram", "lef", sram_master + ".lef")]
        for path in lef_files:
            read_text(path)
        macros = read_lef(lef_files)
        print(f"check_targets: reading {args.def_file}")
        read_text(args.def_file)
        design = read_def(args.def_file)
        declared = declared_counts(args.def_file)
        parsed = {"COMPONENTS": len(design["components"]), "PINS": len(design["pins"]), "NETS": len(design["nets"])}
        for section, count in parsed.items():
            need(declared.get(section) == count,
                 f"{args.def_file}: {count} of {declared.get(section)} {section.lower()} read")
        unknown = sorted({c["master"] for c in design["components"].values()} - set(macros))
        need(not unknown, f"no LEF view of {', '.join(unknown)}")
        sram_boxes = [placed_box(c, macros[sram_master]) for c in design["components"].values() if c["master"] == sram_master]
        need(sram_boxes, f"no {sram_master} in {args.def_file}")
        floorplan = floorplan_figures(args.floorplan_log)
        print(f"check_targets: reading {args.signoff_report}")
        report = json.loads(read_text(args.signoff_report))
        need(isinstance(report.get("figures"), dict), f"{args.signoff_report} has no figures")
    except (Unreadable, KeyError, ValueError, AttributeError) as error:
        print(f"check_targets: FAIL, cannot run: {error}")
        sys.exit(2)

    # Flow settings against the specification
    aspect = ASPECT[0] / ASPECT[1]
    row = float(settings["row_height"])
    site = float(settings["site_width"])
    check.expect(abs(float(settings["die_aspect"]) - aspect) < 1e-9,
                 f"flow die aspect {settings['die_aspect']}, target {ASPECT[0]}:{ASPECT[1]}")
    check.expect(abs(float(settings["target_density"]) - UTILIZATION) < 1e-9,
                 f"flow target density {settings['target_density']}, target {UTILIZATION}")

    # Outline: 3:2 to within one site
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(width - aspect * height) < site,
                 f"outline {width:.2f} x {height:.2f} um, {width - aspect * height:+.2f} um off {ASPECT[0]}:{ASPECT[1]} "
                 f"(limit one site, {site} um)")

    # Outline fixed at the RTL freeze: the die and the rows' extent equal
    # the boxes of the settings, and the floorplan stage built that core
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + row)
    for name, found in (("die", die), ("core", core)):
        fixed = tuple(float(v) for v in settings[name + "_box"].split())
        check.expect(all(abs(a - b) < 0.0005 for a, b in zip(found, fixed)),
                     f"{name} box {' '.join(f'{v:.2f}' for v in found)}, fixed at {' '.join(f'{v:.2f}' for v in fixed)}")
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    check.expect(abs(core_width - floorplan["width"]) < 0.01 and abs(core_height - floorplan["height"]) < 0.01,
                 f"core {core_width:.2f} x {core_height:.2f} um, as floorplanned {floorplan['width']:.2f} x {floorplan['height']:.2f} um")

    # Utilization of this netlist at that outline: at most the target
    free = floorplan["width"] * floorplan["height"] - floorplan["srams"]
    utilization = floorplan["cells"] / free
    check.expect(f"{utilization:.3f}" == f"{floorplan['density']:.3f}",
                 f"floorplan utilization {utilization:.4f} recomputed, {floorplan['density']:.3f} logged")
    check.expect(utilization <= UTILIZATION and floorplan["target"] == UTILIZATION,
                 f"floorplan utilization {utilization:.4f} of the core less the SRAMs, target {UTILIZATION}")

    # Density of each region on the final layout
    check.expect(len(sram_boxes) == 8, f"{len(sram_boxes)} SRAMs, 8 planned")
    sram_x0 = min(b[0] for b in sram_boxes)
    sram_x1 = max(b[2] for b in sram_boxes)
    bounds = {"west": (core[0], sram_x0), "lanes": (sram_x0, sram_x1), "east": (sram_x1, core[2])}
    row_area = defaultdict(float)
    for x, _, length in design["rows"]:
        for region, (low, high) in bounds.items():
            row_area[region] += max(0.0, min(x + length, high) - max(x, low)) * row
    cell_area = defaultdict(float)
    unplaced = 0
    for component in design["components"].values():
        if component["master"] == sram_master or component["master"].startswith(FILLERS):
            continue
        if component["location"] is None:
            unplaced += 1
            continue
        box = placed_box(component, macros[component["master"]])
        centre = (box[0] + box[2]) / 2
        region = "west" if centre < sram_x0 else "east" if centre >= sram_x1 else "lanes"
        cell_area[region] += (box[2] - box[0]) * (box[3] - box[1])
    check.expect(unplaced == 0, f"{unplaced} cells unplaced")
    whole = sum(cell_area.values()) / sum(row_area.values())
    sram_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in sram_boxes)
    final = sum(cell_area.values()) / (core_width * core_height - sram_area)
    check.say(f"info  final utilization {final:.3f} of the core less the SRAMs, fill and decap left out")
    for region in bounds:
        density = cell_area[region] / row_area[region] if row_area[region] else float("inf")
        check.expect(abs(density - whole) <= DENSITY_SPREAD and density <= DENSITY_CEILING,
                     f"{region} density {density:.3f} ({cell_area[region]:.0f} of {row_area[region]:.0f} um2 of rows), "
                     f"limit {DENSITY_SPREAD} from the whole {whole:.3f} and {DENSITY_CEILING} at most")

    # Scan chains, count and balance
    check.expect(int(settings["scan_chains"]) == SCAN_CHAINS, f"flow stitches {settings['scan_chains']} chains, target {SCAN_CHAINS}")
    ports = {side: sorted(n for n in design["pins"] if n.startswith(side + "[")) for side in ("scan_in", "scan_out")}
    check.expect(len(ports["scan_in"]) == len(ports["scan_out"]) == SCAN_CHAINS,
                 f"{len(ports['scan_in'])} scan inputs and {len(ports['scan_out'])} scan outputs, target {SCAN_CHAINS} chains")
    check_chains(design, macros, settings, check)

    # Pin sides
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        base = name.split("[")[0]
        planned = next((side for prefix, side in PIN_SIDES
                        if base == prefix or prefix.endswith("_") and base.startswith(prefix)), None)
        actual = side_of(pin["location"], die) if pin["location"] else "unplaced"
        if planned != actual:
            wrong.append(f"{name} on the {actual} edge, planned {planned or 'no edge'}")
    signal_pins = sum(1 for p in design["pins"].values() if not p["special"])
    check.expect(not wrong, f"{len(wrong)} of {signal_pins} signal pins off their edges "
                 "(smp_*, clk and rst_n west, scr_* east, ring_* and scan_* north)" + "".join(f"; {w}" for w in wrong[:5]))

    # Stall accounting from the bench figures
    figures = report["figures"]
    missing = [f for f in ("bench_lanes", "bench_block_cycles", "bench_stall_cycles") if f not in figures]
    check.expect(not missing, f"bench figures in {args.signoff_report}" + (f", missing {', '.join(missing)}" if missing else ""))
    if not missing:
        lanes = int(figures["bench_lanes"])
        unstalled = unstalled_block_cycles(lanes) if lanes in (4, 8) else None
        check.expect(figures["bench_block_cycles"] == unstalled,
                     f"bench_block_cycles {figures['bench_block_cycles']:.0f} with {lanes} lanes, "
                     f"the schedule model's unstalled count {unstalled}")
        check.expect(figures["bench_stall_cycles"] > 0, f"bench_stall_cycles {figures['bench_stall_cycles']:.0f}, limit above 0")
    items = report.get("checks", {}).get("bench", {}).get("items", [])
    runs = [item for item in items if item.get("name", "").startswith("run/test=workload")]
    status = runs[0].get("status") if len(runs) == 1 else f"{len(runs)} runs found"
    check.expect(status == "pass", f"workload run, which asserts cycles = unstalled + stalled for every block: {status}, "
                 f"in {args.signoff_report}")
    stale = [path for path, digest in report.get("inputs", {}).items()
             if path.startswith(("rtl/", "tb/", "tests/", "design.json", "designs/"))
             and (not os.path.isfile(path) or hashlib.sha256(open(path, "rb").read()).hexdigest() != digest)]
    check.expect(not stale, "bench figures from the current sources" + (f", changed since: {', '.join(stale[:5])}" if stale else ""))

    text = "\n".join(check.lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        open(args.report, "w").write(text)
    print(f"check_targets: {'PASS' if not check.failures else 'FAIL'}, {check.failures} of the targets above missed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
