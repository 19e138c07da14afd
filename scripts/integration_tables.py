#!/usr/bin/env python3
# Tables of the integration notes

import argparse
import json
import re
import sys

PORT_NAMES = {
    "smp_* inputs": "``smp_*`` inputs",
    "smp_ready": "``smp_ready``",
    "scr_ready": "``scr_ready``",
    "scr_* outputs": "``scr_*`` outputs",
    "ring_* inputs": "``ring_*`` inputs",
    "ring_out": "``ring_out``",
}
CLOCKS = ("clk", "ring_clk")
INSERTION = {"insertion, earliest": "earliest", "insertion, latest": "latest", "budget reference": "budget reference"}
FIGURES = ("setup", "hold", "clock to output, late", "clock to output, early") + tuple(INSERTION)
OUTPUTS = ("smp_ready", "scr_* outputs", "ring_out", "scan_out")
INPUTS = ("smp_* inputs", "scr_ready", "ring_* inputs", "scan_in")
VALUE = r"(?:[+-]?\d+\.\d+(?: \([+-]\d+\.\d+\))?|--)"


def fail(message):
    sys.exit(f"integration_tables: FAIL, {message}")


def table(header, rows):
    widths = [max(len(row[k]) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def read_ports(path):
    # Read both tables of ports_table.rpt, columns slow, fast, typ
    figures, gains = {}, {}
    header = None
    group = None
    part = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("Views in "):
            part = figures
            continue
        if line.startswith("Slack gained"):
            part = gains
            continue
        if part is None or not line.strip() or line.startswith("=") or line.startswith("under them"):
            continue
        if line.startswith(("ports ", "each with")):
            header = line.split()
            continue
        match = re.match(rf"^(\S+(?: \S+)?)?\s+({'|'.join(map(re.escape, FIGURES))})\s+({VALUE})\s+({VALUE})\s+({VALUE})"
                         r"(?:\s+.*)?$", line)
        if not match:
            fail(f"{path}:{number}: line not understood: {line}")
        group = match.group(1) or group
        if group is None:
            fail(f"{path}:{number}: a figure with no port group")
        part[(group, match.group(2))] = dict(zip(("slow", "fast", "typ"), match.group(3, 4, 5)))
    if header is None or not figures or not gains:
        fail(f"{path} holds no port figures or no gains without the derates")
    return figures, gains


def ports(args):
    figures, _ = read_ports(args.report)
    rows = []
    for group, name in PORT_NAMES.items():
        for (found, figure), values in figures.items():
            if found == group and figure not in INSERTION:
                rows.append([name, figure, values["slow"], values["typ"], values["fast"]])
    if len(rows) != 12:
        fail(f"{args.report} gives {len(rows)} port rows, 12 expected")
    print(table(["ports", "figure (ns)", "slow", "typical", "fast"], rows))
    rows = []
    for clock in CLOCKS:
        for figure, name in INSERTION.items():
            values = figures.get((clock, figure))
            if values is None:
                fail(f"{args.report} has no {figure} of {clock}")
            rows.append([f"``{clock}``", name, values["slow"], values["typ"], values["fast"]])
    print(table(["clock pin", "insertion delay", "slow", "typical", "fast"], rows))


def margins(args):
    levels = [read_ports(path)[1] for path in args.reports]
    rows = []
    for group in OUTPUTS:
        for check in ("setup", "hold"):
            values = [level.get((group, check)) for level in levels]
            if None in values:
                fail(f"no {check} gain of {group} in one of {args.reports}")
            if values[0]["slow"] == "--":
                continue
            name = PORT_NAMES.get(group, f"``{group}``")
            rows.append([name, check] + [" / ".join(f"{float(v[corner]):.3f}" for v in values)
                                         for corner in ("slow", "typ", "fast")])
    print(table(["ports", "check", "slow", "typical", "fast"], rows))
    largest = max(float(level[(group, check)][corner]) for level in levels for group in INPUTS
                  for check in ("setup", "hold") for corner in ("slow", "typ", "fast")
                  if level[(group, check)][corner] != "--")
    print(f"inputs gain at most {largest * 1000:.0f} ps")


def signoff(args):
    report = json.load(open(args.report))
    try:
        figures = report["figures"]
        rows = [["internal", figures["internal_power_mw"]], ["switching", figures["switching_power_mw"]],
                ["leakage", figures["leakage_power_mw"]], ["total", figures["power_mw"]],
                ["of which clock tree", figures["clock_power_mw"]],
                ["of which registers", figures["sequential_power_mw"]],
                ["of which logic", figures["combinational_power_mw"]],
                ["of which SRAMs", figures["macro_power_mw"]]]
        drops = report["checks"]["ir"]["items"]
    except (KeyError, TypeError) as error:
        fail(f"{args.report} lacks {error}")
    print(f"{report.get('name')}: {report.get('verdict')}, workload {figures.get('workload_ns', 0) / 1e6:.2f} ms, "
          f"stalled cycles {figures.get('bench_stall_cycles')}")
    print(table([f"power at typical ({args.run})", "mW"], [[name, f"{value:.2f}"] for name, value in rows]))
    rows = []
    for item in drops:
        match = re.match(r"^([\d.]+) % \(at most (\d+)\), ([\d.]+) mV at .* \(([\d.]+), ([\d.]+)\)$", item["text"])
        if not item["name"].startswith("drop/") or not match:
            fail(f"{args.report}: IR item not understood: {item}")
        percent, limit, millivolts, x, y = match.groups()
        rows.append([item["name"][5:], f"{float(percent):.3f}%, {float(millivolts):.2f} mV",
                     f"({float(x):.1f}, {float(y):.1f})", f"{limit}%, {float(limit) * 12:.0f} mV"])
    if len(rows) != 2:
        fail(f"{args.report} gives {len(rows)} rails, 2 expected")
    print(table(["net", "worst static drop", "at (um)", "limit"], rows))


def power(args):
    figures = json.load(open(args.json))
    try:
        rows = []
        for activity, name in (("workload", "workload"), ("idle", "idle"), ("scan", "scan shift")):
            rows.append([name] + [f"{figures[f'{activity}_{corner}']['total_mw']:.2f}"
                                  if f"{activity}_{corner}" in figures else "--" for corner in ("slow", "typ", "fast")])
        spares = [sum(part["total"] for part in figures[f"workload_{corner}"]["spares_mw"].values())
                  for corner in ("slow", "typ", "fast")]
        flops = figures["workload_typ"]["spares_mw"]["flip-flops"]["total"]
        logic = figures["workload_typ"]["spares_mw"]["logic and tie cells"]["total"]
    except KeyError as error:
        fail(f"{args.json} lacks {error}")
    if rows[0][1:].count("--") or rows[1][1:].count("--") or rows[2][2] == "--":
        fail(f"{args.json} lacks a workload, idle or scan shift run")
    rows.insert(1, ["of which spare cells"] + [f"{value:.2f}" for value in spares])
    print(table([f"power in mW ({args.run})", "slow", "typical", "fast"], rows))
    print(f"spares in the workload at typical: flip-flops {flops:.3f} mW, logic and tie cells {logic * 1000:.2f} uW")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("ports", help="port figures and insertion delays from ports_table.rpt")
    command.add_argument("report")
    command.set_defaults(handler=ports)
    command = commands.add_parser("margins", help="gains without the derates of two levels")
    command.add_argument("reports", nargs=2)
    command.set_defaults(handler=margins)
    command = commands.add_parser("signoff", help="power at typical and static drop from a sign-off report.json")
    command.add_argument("report")
    command.add_argument("--run", required=True)
    command.set_defaults(handler=signoff)
    command = commands.add_parser("power", help="own power figures from power.json")
    command.add_argument("json")
    command.add_argument("--run", required=True)
    command.set_defaults(handler=power)
    args = parser.parse_args()
    try:
        args.handler(args)
    except OSError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
