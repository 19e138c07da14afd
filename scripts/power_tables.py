#!/usr/bin/env python3
# Power by unit and by kind

import argparse
import json
import re
import sys
from collections import defaultdict

from saif_pins import OUTPUT_PINS, NetlistError, read_netlist

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CLOCK_PORTS = ("clk", "ring_clk")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Total")
KINDS = (
    "clock tree, ungated",
    "clock tree, gated",
    "clock gates",
    "register clock pins",
    "register data",
    "registers, not split",
    "logic",
    "spare cells",
    "SRAM port A (read)",
    "SRAM port B (write)",
    "SRAM clock and leakage",
)
UNIT = re.compile(r"^(g_lane\[\d+\]\.u_lane|g_bank\[\d+\]\.u_bank|u_[a-z_]+)\.")
SPARE = re.compile(r"^spare_g\d+_")
INSTANCE_LINE = re.compile(r"^\s*([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+(\S+)\s*$")


class ReportError(Exception):
    pass


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None


def is_register(cell):
    return cell.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dllr"))


def read_design(path):
    """Group totals of a design power report, in W."""
    groups = {}
    for line in open(path):
        words = line.split()
        if words and words[0] in GROUPS and len(words) >= 5:
            groups[words[0]] = [float(w) for w in words[1:5]]
    missing = [g for g in GROUPS if g not in groups]
    if missing:
        raise ReportError(f"{path} has no line for {', '.join(missing)}")
    return groups


def read_instances(path, expected):
    """Internal, switching, leakage and total power of every instance, in W."""
    power = {}
    for line in open(path):
        match = INSTANCE_LINE.match(line)
        if match:
            power[match.group(5).replace("\\", "")] = [float(match.group(k)) for k in range(1, 5)]
    missing = [name for name in expected if name not in power]
    if missing:
        raise ReportError(f"{path} lacks {len(missing)} instances, such as {missing[0]}")
    return power


class Design:
    """Kind, unit and register group of every instance of a flat netlist."""

    def __init__(self, netlist):
        self.instances, self.ports = read_netlist(netlist)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))
        self.kind = {}
        self.branch = {}
        self.trace_clocks()
        for name, (cell, pins) in self.instances.items():
            if name in self.kind:
                continue
            if SPARE.match(name):
                self.kind[name] = "spare cells"
            elif cell == SRAM:
                self.kind[name] = "SRAM"
            elif is_register(cell):
                self.kind[name] = "register"
            elif cell.startswith("sg13g2_slgcp"):
                self.kind[name] = "clock gates"
            else:
                self.kind[name] = "logic"
        self.units = {}

    def trace_clocks(self):
        """Follow each clock port through buffers and gates; a buffer after a gate is on a gated branch."""
        pending = [(port, None) for port in CLOCK_PORTS]
        seen = set()
        while pending:
            net, gate = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                cell, pins = self.instances[name]
                if is_buffer(cell) and pin == "A":
                    self.kind[name] = "clock tree, gated" if gate else "clock tree, ungated"
                    self.branch[name] = gate
                    output = pins.get("X", pins.get("Y"))
                    pending.append((output, gate))
                elif cell.startswith("sg13g2_slgcp") and pin == "CLK":
                    self.kind[name] = "clock gates"
                    pending.append((pins["GCLK"], name))

    def unit(self, name, depth=0):
        """Unit of an instance, from its name or else from what drives it."""
        if name in self.units:
            return self.units[name]
        match = UNIT.match(name)
        if match:
            unit = match.group(1)
        elif self.kind.get(name) == "spare cells":
            unit = "spare cells"
        elif self.kind.get(name) == "clock tree, gated":
            unit = self.unit(self.branch[name], depth + 1)
        elif self.kind.get(name) == "clock tree, ungated":
            unit = "clock root"
        elif name.startswith("scan_en_tree") or name.startswith("scan_"):
            unit = "scan enable and chains"
        elif depth > 20:
            unit = "(no unit)"
        else:
            unit = "(ports)"
            cell, pins = self.instances[name]
            inputs = [net for pin, net in pins.items() if pin.split("[")[0] not in OUTPUT_PINS]
            drivers = [self.driver[net] for net in inputs if net in self.driver]
            if drivers:
                unit = self.unit(drivers[0], depth + 1)
            elif not inputs:
                outputs = [net for pin, net in pins.items() if pin.split("[")[0] in OUTPUT_PINS]
                loads = [load for net in outputs for load, _ in self.loads.get(net, [])]
                unit = self.unit(loads[0], depth + 1) if loads else "(no unit)"
        self.units[name] = unit
        return unit


def register_group(name):
    """RTL register of a flip-flop, with lane, bank and generate indices folded."""
    base = re.sub(r"\$_.*$", "", name)
    base = re.sub(r"(\[\d+\])+$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


def unit_label(unit):
    return re.sub(r"\[\d+\]", "[*]", unit) if unit.startswith(("g_lane", "g_bank")) else unit


def breakdown(design, full, quiet, sram_off):
    """Power by kind and by unit, in W, with the register groups split into clock pins and data."""
    kinds = defaultdict(float)
    units = defaultdict(float)
    unit_kinds = defaultdict(lambda: defaultdict(float))
    registers = defaultdict(lambda: [0.0, 0.0, 0])
    for name, kind in design.kind.items():
        total = full[name][3]
        unit = unit_label(design.unit(name))
        units[unit] += total
        if kind == "register" and not quiet:
            parts = {"registers, not split": total}
        elif kind == "register":
            clock = quiet[name][3]
            parts = {"register clock pins": clock, "register data": total - clock}
            group = registers[register_group(name)]
            group[0] += clock
            group[1] += total - clock
            group[2] += 1
        elif kind == "SRAM":
            if quiet and sram_off:
                parts = {"SRAM port B (write)": total - quiet[name][3],
                         "SRAM port A (read)": quiet[name][3] - sram_off[name][3],
                         "SRAM clock and leakage": sram_off[name][3]}
            else:
                parts = {"SRAM clock and leakage": total}
        else:
            parts = {kind: total}
        for part, value in parts.items():
            kinds[part] += value
            unit_kinds[unit][part] += value
    return kinds, units, unit_kinds, registers


def table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def mw(value):
    return f"{value * 1e3:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--reports", required=True, help="folder of the power reports")
    parser.add_argument("--runs", nargs="+", required=True, help="ACTIVITY_CORNER names of the runs")
    parser.add_argument("--limit", type=float, default=0.01, help="largest share of pins without activity")
    parser.add_argument("--registers", type=int, default=40, help="register groups to list")
    parser.add_argument("--output", required=True)
    parser.add_argument("--json")
    args = parser.parse_args()

    try:
        design = Design(args.netlist)
    except (NetlistError, OSError) as error:
        sys.exit(f"power_tables: FAIL, {error}")
    names = list(design.kind)
    print(f"power_tables: {len(names)} instances in {args.netlist}, "
          f"{sum(1 for k in design.kind.values() if k.startswith('clock tree'))} clock buffers, "
          f"{sum(1 for k in design.kind.values() if k == 'clock gates')} clock gates")

    lines = []
    figures = {}
    for run in args.runs:
        prefix = f"{args.reports}/{run}"
        try:
            groups = read_design(f"{prefix}.design")
            full = read_instances(f"{prefix}.instances", names)
            quiet = sram_off = None
            try:
                quiet = read_instances(f"{prefix}.quiet.instances", names)
                sram_off = read_instances(f"{prefix}.sram_off.instances",
                                          [n for n in names if design.kind[n] == "SRAM"])
            except FileNotFoundError:
                pass
            annotation = open(f"{prefix}.annotation").read()
        except (ReportError, OSError) as error:
            sys.exit(f"power_tables: FAIL, {error}")

        # Check the annotation and that the instances add up to the design
        counts = dict(re.findall(r"^\s*(\w+)\s+(\d+)\s*$", annotation, re.M))
        if "unannotated" not in counts:
            sys.exit(f"power_tables: FAIL, {prefix}.annotation has no count of unannotated pins")
        annotated = sum(int(v) for k, v in counts.items() if k != "unannotated")
        share = int(counts["unannotated"]) / max(annotated + int(counts["unannotated"]), 1)
        total = groups["Total"][3]
        summed = sum(full[name][3] for name in names)
        print(f"power_tables: {run}: {mw(total)} mW, {share:.2%} of pins without activity")
        if share > args.limit:
            sys.exit(f"power_tables: FAIL, {run} leaves {share:.2%} of the pins without activity, over {args.limit:.2%}")
        if abs(summed - total) > 0.001 * total:
            sys.exit(f"power_tables: FAIL, {run}: the instances add up to {mw(summed)} mW, the design to {mw(total)} mW")

        kinds, units, unit_kinds, registers = breakdown(design, full, quiet, sram_off)
        figures[run] = {"total_mw": total * 1e3, "unannotated": share,
                        "groups_mw": {g: v[3] * 1e3 for g, v in groups.items()},
                        "kinds_mw": {k: v * 1e3 for k, v in kinds.items()},
                        "units_mw": {u: v * 1e3 for u, v in units.items()},
                        "registers_mw": {g: [v[0] * 1e3, v[1] * 1e3, v[2]] for g, v in registers.items()}}

        lines += [run.replace("_", " at ", 1), "-" * len(run.replace("_", " at ", 1)), ""]
        lines += [f"Total {mw(total)} mW, {share:.2%} of the pins without activity.", ""]
        rows = [[g, mw(groups[g][0]), mw(groups[g][1]), mw(groups[g][2]), mw(groups[g][3])] for g in GROUPS]
        lines += table(["group", "internal mW", "switching mW", "leakage mW", "total mW"], rows)
        rows = [[k, mw(kinds[k]), f"{kinds[k] / total:.1%}"] for k in KINDS if k in kinds]
        lines += table(["kind", "mW", "share"], rows)
        spares = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, kind in design.kind.items():
            if kind == "spare cells":
                part = spares["flip-flops" if is_register(design.instances[name][0]) else "logic and tie cells"]
                part[0] += 1
                for index in range(4):
                    part[index + 1] += full[name][index]
        if spares:
            figures[run]["spares_mw"] = {part: dict(zip(("internal", "switching", "leakage", "total"),
                                                        [v * 1e3 for v in values[1:]]))
                                         for part, values in spares.items()}
            rows = [[part, values[0], mw(values[1]), mw(values[2]), mw(values[3]), mw(values[4])]
                    for part, values in sorted(spares.items())]
            lines += table(["spare cells", "cells", "internal mW", "switching mW", "leakage mW", "total mW"], rows)
        shown = [k for k in KINDS if any(unit_kinds[u][k] for u in units)]
        order = sorted(units, key=lambda u: -units[u])
        rows = [[u, mw(units[u])] + [mw(unit_kinds[u][k]) for k in shown] for u in order]
        lines += table(["unit", "total mW"] + [k.replace(", ", " ") for k in shown], rows)
        if quiet:
            rows = []
            for group in sorted(registers, key=lambda g: -sum(registers[g][:2]))[:args.registers]:
                clock, data, count = registers[group]
                rows.append([group, count, mw(clock + data), mw(clock), mw(data)])
            lines += table(["register group", "flip-flops", "mW", "clock pins mW", "data mW"], rows)

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines))
    if args.json:
        json.dump(figures, open(args.json, "w"), indent=1, sort_keys=True)
    print(f"power_tables: tables in {args.output}")


if __name__ == "__main__":
    main()
