#!/usr/bin/env python3
# Worst path table

import argparse
import glob
import os
import re
import sys

REPORT_NAME = re.compile(r"^(func|scan_shift)_(slow|fast)_(\w+)_(setup|hold)\.rpt$")
CELL_LINE = re.compile(r"^\s*(?:\d+\s+\S+\s+)?(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


def paths_of(text):
    # Split a report into its paths, each from Startpoint to slack
    return re.findall(r"^Startpoint:.*?slack \((?:MET|VIOLATED)\)", text, re.S | re.M)


def summary(path):
    start = re.search(r"^Startpoint: (\S+)", path, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", path, re.M).group(1)
    group = re.search(r"^Path Group: (\S+)", path, re.M).group(1)
    slack = float(re.search(r"(-?\d+\.\d+)\s+slack \(", path).group(1))
    arrival = float(re.search(r"(-?\d+\.\d+)\s+data arrival time", path).group(1))
    launch_part = path.split("data arrival time")[0]
    launch = 0.0
    stages = []
    for line in launch_part.splitlines():
        match = CELL_LINE.match(line)
        if not match:
            continue
        _, delay, time, pin, cell = match.groups()
        if pin.startswith(start + "/"):
            launch = float(time) - (float(delay) if not pin.endswith("/CLK") and "CLK" not in pin.split("/")[-1] else 0.0)
            stages = [(float(delay), pin, cell)]
        elif stages:
            stages.append((float(delay), pin, cell))
    data = arrival - launch
    largest = max(stages[1:], default=(0.0, "-", "-"))
    return {"group": group, "start": start, "end": end, "slack": slack, "launch": launch, "data": data,
            "cells": max(len(stages) - 1, 0), "largest": largest}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--count", type=int, default=1)
    args = parser.parse_args()

    reports = sorted(glob.glob(os.path.join(args.folder, "*.rpt")))
    if not reports:
        sys.exit(f"path_table: no reports in {args.folder}")
    print(f"{'mode':<10} {'corner':<5} {'group':<20} {'check':<5} {'slack':>7} {'clock':>6} {'data':>6} {'cells':>5}  "
          f"start -> end (largest stage)")
    unread = 0
    for report in reports:
        name = REPORT_NAME.match(os.path.basename(report))
        if not name:
            print(f"path_table: {report} is not named MODE_CORNER_GROUP_CHECK.rpt")
            unread += 1
            continue
        mode, corner, group, check = name.groups()
        text = open(report).read()
        paths = paths_of(text)
        if not paths:
            if "No paths found" not in text:
                print(f"path_table: {report} holds neither a path nor 'No paths found'")
                unread += 1
                continue
            print(f"{mode:<10} {corner:<5} {group:<20} {check:<5} {'none':>7}")
            continue
        entries = sorted((summary(path) for path in paths), key=lambda entry: entry["slack"])
        for entry in entries[:args.count]:
            delay, pin, cell = entry["largest"]
            print(f"{mode:<10} {corner:<5} {group:<20} {check:<5} {entry['slack']:>7.3f} {entry['launch']:>6.3f} "
                  f"{entry['data']:>6.3f} {entry['cells']:>5}  {entry['start']} -> {entry['end']} "
                  f"({cell} {delay:.3f})")
    if unread:
        sys.exit(f"path_table: {unread} reports unread")


if __name__ == "__main__":
    main()
