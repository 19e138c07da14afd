#!/usr/bin/env python3
# Activity of clock gates, registers, SRAM ports and arithmetic on the workload

import argparse
import json
import re
import sys
from collections import defaultdict

from power_tables import table

LINE = re.compile(r"^ACTIVITY (gate|register|port|operator) (\S+) (.*)$")
PREFIX = re.compile(r"^\w+\.dut\.")

TEXT_FIELDS = ("name", "clock")

# A monitor, or the module of monitors that holds it, is bound into the unit that it watches
MONITOR = re.compile(r"\.u_(register|activity)_.*$")


def fold(path):
    return re.sub(r"\[\d+\]", "[*]", path)


def read_log(path):
    records = defaultdict(list)
    for line in open(path):
        match = LINE.match(line.strip())
        if not match:
            continue
        kind, where, rest = match.groups()
        words = rest.split()
        fields = dict(zip(words[0::2], words[1::2]))
        record = {k: (v if k in TEXT_FIELDS else int(v)) for k, v in fields.items()}
        record["path"] = PREFIX.sub("", where)
        records[kind].append(record)
    return records


def share(part, whole):
    return f"{part / whole:.4f}" if whole else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the workload with the activity monitors")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--power", help="power.json of the same level, to rank the register groups")
    parser.add_argument("--run", default="workload_typ", help="the power run that ranks them")
    parser.add_argument("--registers", type=int, default=40)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    records = read_log(args.log)
    for kind in ("gate", "register", "port", "operator"):
        if not records[kind]:
            sys.exit(f"activity_report: FAIL, {args.log} has no {kind} activity")
    cycles = {r["cycles"] for kind in records.values() for r in kind}
    if len(cycles) != 1:
        sys.exit(f"activity_report: FAIL, the monitors counted different cycle totals {sorted(cycles)}")
    cycles = cycles.pop()
    banks_per_lane = 8 // args.lanes
    print(f"activity_report: {sum(len(v) for v in records.values())} monitors over {cycles} cycles")
    lines = [f"Activity over {cycles} cycles of ``clk``.", ""]

    # Clock gates, each and folded over lanes, banks and entries
    gates = sorted(records["gate"], key=lambda r: r["path"])
    folded = defaultdict(list)
    for record in gates:
        folded[fold(record["path"].removesuffix(".u_activity"))].append(record["open"] / cycles)
    rows = [[name, len(values), f"{sum(values) / len(values):.4f}", f"{min(values):.4f}", f"{max(values):.4f}"]
            for name, values in sorted(folded.items(), key=lambda item: (-sum(item[1]) / len(item[1]), item[0]))]
    lines += ["Clock gates", "-----------", ""]
    lines += table(["clock gate", "count", "open, mean", "least", "most"], rows)

    # Register groups, ranked by power where the power tables are given
    groups = defaultdict(lambda: {"width": 0, "open": 0, "loads": 0, "bits": 0, "count": 0, "clock": ""})
    for record in records["register"]:
        unit = fold(MONITOR.sub("", record["path"]))
        name = f"{unit}.{record['name']}"
        group = groups[name]
        group["clock"] = record["clock"]
        group["width"] += record["width"]
        group["open"] += record["open"]
        group["loads"] += record["loads"]
        group["bits"] += record["bits"]
        group["count"] += 1
    power = {}
    if args.power:
        figures = json.load(open(args.power))
        if args.run not in figures:
            sys.exit(f"activity_report: FAIL, {args.power} has no run {args.run}")
        power = figures[args.run]["registers_mw"]
        ranked = sorted(power, key=lambda g: -(power[g][0] + power[g][1]))[:args.registers]
        missing = [g for g in ranked if g not in groups]
    else:
        ranked = sorted(groups, key=lambda g: -groups[g]["width"])
        missing = []
    rows = []
    for name in ranked + sorted(g for g in groups if g not in ranked):
        group = groups.get(name)
        mw = power.get(name)
        total = f"{mw[0] + mw[1]:.3f}" if mw else "-"
        clock = f"{mw[0]:.3f}" if mw else "-"
        if group is None:
            rows.append([name, "-", total, clock, "", "not monitored", "", ""])
            continue
        instances = group["count"] * cycles
        rows.append([name, group["width"], total, clock, group["clock"], share(group["open"], instances),
                     share(group["loads"], instances), share(group["bits"], group["width"] * cycles)])
    lines += ["Register groups", "---------------", ""]
    lines += table(["register group", "bits", "mW", "clock pins mW", "clock", "clock open", "new value", "bit changes"],
                   rows)
    for name in missing:
        print(f"activity_report: {name} is among the largest groups but has no monitor")

    # SRAM ports, with the read words that the lanes use
    used = defaultdict(int)
    for record in records["port"]:
        if record["name"] == "read_word":
            lane = int(re.search(r"g_lane\[(\d+)\]", record["path"]).group(1))
            first = lane * banks_per_lane
            if banks_per_lane == 1:
                used[first] += record["used"]
            else:
                used[first] += record["used"] - record["selected"]
                used[first + 1] += record["selected"]
    rows = []
    for record in sorted(records["port"], key=lambda r: r["path"]):
        if record["name"] == "read_word":
            continue
        bank = int(re.search(r"g_bank\[(\d+)\]", record["path"]).group(1))
        taken = used[bank] if record["name"] == "port_a" else record["used"]
        rows.append([f"g_bank[{bank}]", record["name"].replace("port_", "").upper(), share(record["enabled"], cycles),
                     share(taken, cycles), share(record["enabled"] - taken, cycles)])
    lines += ["SRAM ports", "----------", ""]
    lines += table(["bank", "port", "enabled", "data used", "enabled, data unused"], rows)

    # Multipliers and adders, folded over the lanes
    operators = defaultdict(lambda: [0, 0, 0, 0])
    for record in records["operator"]:
        name = f"{fold(record['path'].rsplit('.', 1)[0])}.{record['name']}"
        totals = operators[name]
        totals[0] += 1
        totals[1] += record["used"]
        totals[2] += record["changes"]
        totals[3] += record["unused_changes"]
    rows = [[name, count, share(use, count * cycles), share(change, count * cycles), share(waste, count * cycles)]
            for name, (count, use, change, waste) in sorted(operators.items())]
    lines += ["Multipliers and adders", "----------------------", ""]
    lines += table(["operator", "count", "result used", "inputs change", "inputs change, result unused"], rows)

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"activity_report: tables in {args.output}")


if __name__ == "__main__":
    main()
