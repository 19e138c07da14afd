#!/usr/bin/env python3
"""Run the kit's DRC decks on each SRAM of a layout and its surroundings.

The sign-off takes the kit's SRAMs as black boxes, so a marker inside an
SRAM's box is not counted, even where it comes from the SRAM meeting
another SRAM or the block's own wires. This script cuts a window around
each SRAM, grown by a margin into the halo and joined with any window that
it overlaps, and runs the kit's run_drc.py on each window flat, with the
main deck and the maximal rule set and without the density rules. The
SRAM alone is clean under both decks, so every marker is a fault, except
one that reaches the window's own edge, where the cut leaves wires and
shapes short. Beyond the margin the sign-off's own DRC counts every marker.

Exit 0 when no window has a fault, 1 when one has, 2 when a window could
not be checked.

    scripts/sram_drc.py final.gds --cell NAME --out DIR [--jobs N]
"""

import argparse
import collections
import concurrent.futures
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb


def sram_boxes(layout, cell_name):
    """Boxes of the SRAM instances in the top cell, in um"""
    top = layout.top_cell()
    boxes = []
    for inst in top.each_inst():
        if inst.cell.name == cell_name:
            boxes.append(inst.dbbox())
    return top, boxes


def windows(boxes, margin):
    """Grow each box by the margin and join the boxes that overlap"""
    grown = [box.enlarged(margin, margin) for box in boxes]
    joined = True
    while joined:
        joined = False
        for i in range(len(grown)):
            for j in range(i + 1, len(grown)):
                if grown[i].overlaps(grown[j]):
                    grown[i] = grown[i] + grown[j]
                    del grown[j]
                    joined = True
                    break
            if joined:
                break
    return sorted(grown, key=lambda box: (-box.top, box.left))


def marker_box(value):
    """Bounding box of one marker value, or None for a value with no shape"""
    if value.is_box():
        return value.box()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge():
        return value.edge().bbox()
    return None


def read_markers(path, window, edge):
    """Count the markers of a report inside the window and at its edge"""
    report = rdb.ReportDatabase("")
    report.load(path)
    inner = window.enlarged(-edge, -edge)
    faults = collections.defaultdict(list)
    cut = collections.Counter()
    for category in report.each_category():
        for item in report.each_item_per_category(category.rdb_id()):
            boxes = [marker_box(value) for value in item.each_value()]
            boxes = [box for box in boxes if box is not None]
            if not boxes:
                raise ValueError(f"{path}: a {category.name()} marker has no shape")
            for box in boxes:
                if inner.contains(box.p1) and inner.contains(box.p2):
                    faults[category.name()].append(box)
                else:
                    cut[category.name()] += 1
    return faults, cut


def check_window(index, window, args, kit_script):
    """Cut one window, run the decks on it and read their report"""
    name = f"window{index}"
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    layout = db.Layout()
    layout.read(args.gds)
    clip = layout.clip(layout.top_cell().cell_index(), window.to_itype(layout.dbu))
    layout.cell(clip).name = name
    options = db.SaveLayoutOptions()
    options.add_cell(clip)
    gds = os.path.join(folder, name + ".gds")
    layout.write(gds, options)
    command = [sys.executable, kit_script, f"--path={gds}", f"--topcell={name}", f"--run_dir={folder}",
               "--run_mode=flat", "--mp=1", "--density_thr=1", "--no_density"]
    with open(os.path.join(folder, "run_drc.log"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)
    # run_drc.py exits 1 on any marker, and the cut always leaves some, so
    # each deck's own end line and the joined report are checked instead
    ends = {"main": "KLayout DRC run for tables 'main' completed",
            "sg13g2_maximal": "KLayout DRC run for maximum ruleSet completed"}
    for deck, line in ends.items():
        deck_log = os.path.join(folder, f"{name}_{name}_{deck}.log")
        if not os.path.exists(deck_log) or line not in open(deck_log, errors="replace").read():
            raise RuntimeError(f"{name}: the {deck} deck did not finish (see {deck_log})")
    report = os.path.join(folder, f"{name}_{name}_full.lyrdb")
    if not os.path.exists(report):
        raise RuntimeError(f"{name}: no joined report {report}")
    return read_markers(report, window, args.edge)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--cell", required=True, help="the SRAM's cell name")
    parser.add_argument("--count", type=int, required=True, help="the number of SRAMs the layout must hold")
    parser.add_argument("--margin", type=float, default=5.0, help="um added around each SRAM")
    parser.add_argument("--edge", type=float, default=0.5, help="um inside a window's edge where the cut leaves markers")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--report")
    args = parser.parse_args()

    kit_script = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
    layout = db.Layout()
    layout.read(args.gds)
    top, boxes = sram_boxes(layout, args.cell)
    if len(boxes) != args.count:
        print(f"sram_drc: {len(boxes)} instances of {args.cell} in {top.name}, expected {args.count}")
        return 2
    areas = windows(boxes, args.margin)
    print(f"sram_drc: {len(boxes)} SRAMs in {len(areas)} windows, {args.margin} um around each, "
          f"markers within {args.edge} um of a window's edge left to the sign-off")
    lines = []
    failed = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(check_window, index, window, args, kit_script) for index, window in enumerate(areas)]
        for index, (window, job) in enumerate(zip(areas, jobs)):
            try:
                faults, cut = job.result()
            except (RuntimeError, ValueError, OSError) as error:
                print(f"sram_drc: {error}")
                return 2
            held = sum(1 for box in boxes if window.contains(box.p1) and window.contains(box.p2))
            total = sum(len(found) for found in faults.values())
            line = (f"window{index} ({window.left:.2f} {window.bottom:.2f} {window.right:.2f} {window.top:.2f}) "
                    f"{held} SRAMs: {total} faults, {sum(cut.values())} markers at the cut")
            print(line)
            lines.append(line)
            for rule, found in sorted(faults.items()):
                places = "; ".join(f"({box.center().x:.3f}, {box.center().y:.3f})" for box in found[:3])
                line = f"  {rule}: {len(found)} at {places}" + (" and more" if len(found) > 3 else "")
                print(line)
                lines.append(line)
            failed = failed or total > 0
    verdict = "FAIL" if failed else "PASS"
    print(f"sram_drc: {verdict}")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines + [f"sram_drc: {verdict}"]) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
