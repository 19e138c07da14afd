#!/usr/bin/env python3
# Core clock reach and worst setup paths

import argparse
import glob
import os
import re
import sys
from collections import OrderedDict

# Sums of rounded report figures may drift by a few units of the last digit
TOLERANCE = 0.005
CLOCK = "clk"

ROW = re.compile(
    r"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>-?\d+\.\d+)\s+)?(?:(?P<slew>-?\d+\.\d+)\s+)?(?P<delay>-?\d+\.\d+)\s+"
    r"(?P<time>-?\d+\.\d+)\s+(?:(?P<edge>[\^v])\s+)?(?P<text>\S.*?)\s*$")
PIN = re.compile(r"^(?P<pin>\S+) \((?P<cell>[^)]+)\)$")
TOTAL = re.compile(r"^\s*(?P<time>-?\d+\.\d+)\s+(?P<text>data arrival time|data required time)\s*$")
SLACK = re.compile(r"^\s*(?P<slack>-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)\s*$")
EDGE = re.compile(r"^clock (?P<clock>\S+) \((?P<edge>rise|fall) edge\)$")
CLOCK_TERMS = {"clock source latency", "clock network delay (propagated)", "clock network delay (ideal)"}
CHECKS = ("library setup time", "library recovery time", "clock gating setup time")


class ReportError(Exception):
    pass


def split_paths(text):
    # Cut the report at each Startpoint
    starts = [match.start() for match in re.finditer(r"^Startpoint: ", text, re.M)]
    return [text[begin:end] for begin, end in zip(starts, starts[1:] + [len(text)])]


def header(block, key):
    match = re.search(rf"^{key}: (\S+)(?: \((.*?)\))?\s*\n(?:\s+\((.*?)\)\s*\n)?", block, re.M)
    if not match:
        raise ReportError(f"no {key} line")
    return match.group(1), match.group(2) or match.group(3) or ""


def parse_path(block):
    start, start_kind = header(block, "Startpoint")
    end, end_kind = header(block, "Endpoint")
    group = re.search(r"^Path Group: (.+?)\s*$", block, re.M)
    if not group:
        raise ReportError("no Path Group line")
    path = {"start": start, "start_kind": start_kind, "end": end, "end_kind": end_kind, "group": group.group(1),
            "logic": 0.0, "wire": 0.0, "hold": 0.0, "hold_cells": 0, "cells": 0, "external": 0.0,
            "launch_edge": None, "capture_edge": None, "launch_clock": 0.0, "capture_clock": 0.0,
            "uncertainty": 0.0, "pessimism": 0.0, "check": 0.0, "max_delay": None, "output_external": 0.0,
            "input_pins": 0}
    if not re.search(r"^Path Type: max\s*$", block, re.M):
        raise ReportError("not a setup path (Path Type: max)")
    if not re.search(r"^-{20,}$", block, re.M):
        raise ReportError("no path table")
    side = "launch"
    in_data = False
    last_clock_time = None
    for line in block.splitlines():
        if not line.strip() or line.startswith(("Startpoint", "Endpoint", "Path ", "Fanout", "---", " " * 10 + "(",
                                                  " " * 12 + "(")):
            continue
        total = TOTAL.match(line)
        if total:
            if total.group("text") == "data arrival time" and side == "launch":
                path["arrival"] = float(total.group("time"))
                side = "capture"
                in_data = False
                last_clock_time = None
            elif total.group("text") == "data required time":
                path["required"] = float(total.group("time"))
            continue
        slack = SLACK.match(line)
        if slack:
            path["slack"] = float(slack.group("slack"))
            continue
        row = ROW.match(line)
        if not row:
            raise ReportError(f"unread line: {line.strip()}")
        delay, time, text = float(row.group("delay")), float(row.group("time")), row.group("text")
        edge = EDGE.match(text)
        if edge:
            if edge.group("clock") != CLOCK and path["group"] != "path delay":
                path["other_clock"] = edge.group("clock")
            path[f"{side}_edge"] = time
            path[f"{side}_edge_kind"] = edge.group("edge")
            continue
        if text in CLOCK_TERMS:
            last_clock_time = time
            continue
        if side == "capture":
            if text == "clock uncertainty":
                path["uncertainty"] += delay
            elif text == "clock reconvergence pessimism":
                path["pessimism"] += delay
            elif text in CHECKS:
                path["check"] += delay
                path["check_kind"] = text
            elif text == "max_delay":
                path["max_delay"] = delay
            elif text == "output external delay":
                path["output_external"] += delay
            elif PIN.match(text):
                last_clock_time = time
            else:
                raise ReportError(f"unread required-time line: {line.strip()}")
            path["capture_clock"] = (last_clock_time - path["capture_edge"]) if (
                last_clock_time is not None and path["capture_edge"] is not None) else 0.0
            continue
        if text == "input external delay":
            path["external"] += delay
            path["launch_clock"] = (last_clock_time - path["launch_edge"]) if (
                last_clock_time is not None and path["launch_edge"] is not None) else 0.0
            in_data = True
            continue
        pin = PIN.match(text)
        if not pin:
            raise ReportError(f"unread arrival line: {line.strip()}")
        name, cell = pin.groups()
        if not in_data:
            # Clock rows end at the startpoint's own clock pin
            if name.startswith(start + "/") and row.group("fanout") is None:
                path["launch_clock"] = time - (path["launch_edge"] or 0.0)
                in_data = True
            elif cell == "in" and name == start:
                path["launch_clock"] = 0.0
                in_data = True
                path["logic"] += delay
            else:
                last_clock_time = time
            continue
        if row.group("fanout") is None and cell != "in":
            path["wire"] += delay
            path["input_pins"] += 1
        elif re.match(r"sg13g2_dlygate", cell):
            path["hold"] += delay
            path["hold_cells"] += 1
        else:
            path["logic"] += delay
            path["cells"] += 1
    for key in ("arrival", "required", "slack"):
        if key not in path:
            raise ReportError(f"no {key.replace('arrival', 'data arrival time').replace('required', 'data required time')}")
    check_sums(path)
    return path


def check_sums(path):
    launch_edge = path["launch_edge"] or 0.0
    parts = launch_edge + path["launch_clock"] + path["external"] + path["logic"] + path["hold"] + path["wire"]
    if abs(parts - path["arrival"]) > TOLERANCE:
        raise ReportError(f"parts add up to {parts:.4f} ns, not to the arrival of {path['arrival']:.4f} ns")
    if path["max_delay"] is not None:
        base = path["max_delay"]
    elif path["capture_edge"] is not None:
        base = path["capture_edge"] + path["capture_clock"]
    else:
        raise ReportError("no capture edge and no max_delay")
    required = base + path["uncertainty"] + path["pessimism"] + path["check"] + path["output_external"]
    if abs(required - path["required"]) > TOLERANCE:
        raise ReportError(f"parts add up to {required:.4f} ns, not to the required time of {path['required']:.4f} ns")
    if abs(path["required"] - path["arrival"] - path["slack"]) > TOLERANCE:
        raise ReportError("required time less arrival is not the slack")


def clock_period(sdc, name):
    text = open(sdc).read()
    for line in text.splitlines():
        if re.match(r"^\s*create_clock\b", line) and re.search(rf"-name\s+{{?{re.escape(name)}}}?(\s|$)", line):
            period = re.search(r"-period\s+(\S+)", line)
            if period:
                return float(period.group(1))
    raise ReportError(f"{sdc} creates no clock {name} with a period")


def scaling(path, period):
    # Return the share of the core period between launch and capture, or None
    if path["group"] == "path delay":
        if path["max_delay"] is not None and abs(path["max_delay"] - period) < 1e-3:
            return 1.0
        return None
    if path.get("other_clock") or path["launch_edge"] is None or path["capture_edge"] is None:
        return None
    return (path["capture_edge"] - path["launch_edge"]) / period


def unit(name, kind):
    if "port" in kind:
        return "port"
    parts = name.split("/")[0].split(".")
    if len(parts) == 1:
        return "top"
    if re.match(r"^g_\w+\[\d+\]$", parts[0]) and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def register(name):
    name = re.sub(r"\$_\w+$", "", name.split("/")[0])
    return re.sub(r"\[\d+\]$", "[*]", name)


def find_report(folder):
    if os.path.isfile(folder):
        return folder
    found = sorted(glob.glob(os.path.join(folder, "timing", "func", "slow*", "setup.rpt")))
    if not found:
        found = sorted(glob.glob(os.path.join(folder, "func", "slow*", "setup.rpt")))
    if len(found) != 1:
        raise ReportError(f"expected one func slow-corner setup.rpt under {folder}, found {len(found)}")
    return found[0]


def rst_table(headings, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).rjust(width) if side == "r" else str(cell).ljust(width)
                         for cell, width, side in zip(cells, widths, align)).rstrip()
    return "\n".join([rule, line(headings), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", help="a sign-off out folder, a timing folder, or a setup.rpt")
    parser.add_argument("--sdc", help="constraints giving the core period (default: effective.sdc beside the report)")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        report = find_report(args.reports)
        sdc = args.sdc or os.path.join(os.path.dirname(report), "effective.sdc")
        if not os.path.isfile(sdc):
            raise ReportError(f"no constraints at {sdc}")
        period = clock_period(sdc, CLOCK)
        print(f"speed: reading {report}", file=sys.stderr)
        print(f"speed: {CLOCK} period {period:.3f} ns from {sdc}", file=sys.stderr)
        text = open(report).read()
        blocks = split_paths(text)
        if not blocks:
            raise ReportError(f"{report} holds no path")
        paths = []
        for number, block in enumerate(blocks, 1):
            try:
                paths.append(parse_path(block))
            except ReportError as problem:
                first = block.splitlines()[0]
                raise ReportError(f"path {number} ({first}): {problem}")
    except (ReportError, OSError) as problem:
        sys.exit(f"speed: {problem}")
    print(f"speed: {len(paths)} paths read, every one adds up within {TOLERANCE} ns", file=sys.stderr)

    title = args.title or report
    print(title)
    print("=" * len(title))
    print()
    counts = OrderedDict()
    for path in paths:
        counts[path["group"]] = counts.get(path["group"], 0) + 1
    print("Paths in the report by group: " + ", ".join(f"{group} {count}" for group, count in counts.items()) + ".")
    print()

    # Period each group would allow
    rows = []
    reach = None
    for group in counts:
        members = [path for path in paths if path["group"] == group]
        shares = [scaling(path, period) for path in members]
        if any(share is None for share in shares):
            rows.append((group, f"{min(path['slack'] for path in members):.3f}", "no", "-", "-", "-", ""))
            continue
        limits = [period - path["slack"] / share for path, share in zip(members, shares)]
        worst = max(range(len(members)), key=lambda at: limits[at])
        path = members[worst]
        share = "1" if abs(shares[worst] - 1) < 1e-6 else f"{shares[worst]:.3g}"
        rows.append((group, f"{path['slack']:.3f}", "yes", share, f"{limits[worst]:.3f}", f"{1000 / limits[worst]:.1f}",
                     f"{path['start']} -> {path['end']}"))
        if reach is None or limits[worst] > reach[0]:
            reach = (limits[worst], group, path)
    print(rst_table(("group", "slack (ns)", "scales", "periods", "period (ns)", "MHz", "path"), rows, "lrlrrrl"))
    print()
    if reach is None:
        sys.exit("speed: no path group scales with the core period")
    limit, group, path = reach
    print(f"Shortest {CLOCK} period: {limit:.3f} ns ({1000 / limit:.1f} MHz), set by {path['start']} -> {path['end']} "
          f"in group {group} ({path['end_kind'] or 'endpoint'}).")
    print()

    # Twenty worst paths of the core clock
    core = sorted((path for path in paths if path["group"] == CLOCK), key=lambda path: path["slack"])
    if not core:
        sys.exit(f"speed: the report holds no path of group {CLOCK}")
    shown = core[:args.count]
    if len(core) < args.count:
        print(f"The report holds {len(core)} paths of group {CLOCK}, fewer than {args.count}; all are listed.")
        print()
    wired = sum(path["input_pins"] for path in shown)
    endpoints_only = all(path["input_pins"] <= 1 for path in shown)
    if endpoints_only:
        print("The report prints no input pin inside the paths, so wire holds the endpoint's own net and logic holds "
              "every other net with the cell that it drives.")
        print()
    print("Times are in ns. Period is the core period at which the path would have no slack left. Launch is the "
          "clock's arrival at the startpoint, or at the port's reference register, and port is the port's budget. "
          "Logic sums the cell delays (of so many cells), wire the net delays at input pins, and hold the delay "
          "cells. Skew is the capture clock's arrival less the launch clock's, before the uncertainty, the "
          "reconvergence pessimism credit (CRPR) and the endpoint's setup, recovery or gating check.")
    print()
    rows = []
    for number, path in enumerate(shown, 1):
        skew = path["capture_clock"] - path["launch_clock"]
        budget = path["external"] - path["output_external"]
        share = scaling(path, period)
        reach_text = f"{period - path['slack'] / share:.3f}" if share else "-"
        rows.append((number, f"{path['slack']:.3f}", reach_text, f"{path['launch_clock']:.3f}",
                     f"{budget:.3f}" if budget else "-", f"{path['logic']:.3f}", path["cells"], f"{path['wire']:.3f}", f"{path['hold']:.3f}",
                     f"{skew:+.3f}", f"{path['uncertainty']:.3f}", f"{path['pessimism']:+.3f}", f"{path['check']:.3f}",
                     f"{path['start']} -> {path['end']}"))
    print(rst_table(("#", "slack", "period", "launch", "port", "logic", "cells", "wire", "hold", "skew", "uncert.", "CRPR",
                     "setup", "start -> end"), rows, "rrrrrrrrrrrrrl"))
    print()

    # Group by unit and by register
    for title_text, key in (("unit", lambda path: f"{unit(path['start'], path['start_kind'])} -> {unit(path['end'], path['end_kind'])}"),
                            ("register", lambda path: f"{register(path['start'])} -> {register(path['end'])}")):
        grouped = OrderedDict()
        for path in shown:
            grouped.setdefault(key(path), []).append(path)
        rows = [(name, len(members), f"{members[0]['slack']:.3f}",
                 f"{sum(path['logic'] for path in members) / len(members):.3f}",
                 f"{sum(path['wire'] for path in members) / len(members):.3f}",
                 f"{sum(path['hold'] for path in members) / len(members):.3f}",
                 f"{sum(path['capture_clock'] - path['launch_clock'] for path in members) / len(members):+.3f}")
                for name, members in grouped.items()]
        print(rst_table((f"{title_text}, start -> end", "paths", "worst slack", "logic", "wire", "hold", "skew"),
                        rows, "lrrrrrr"))
        print()
    print(f"speed: {len(shown)} paths of group {CLOCK} listed, {wired} net rows read", file=sys.stderr)


if __name__ == "__main__":
    main()
