#!/usr/bin/env python3
# Net activity to cell pin activity

import argparse
import re
import sys

# Output pins of the kit's cells and of the SRAM
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^)\s]*)\s*\)")
TOGGLES = re.compile(r"\(TC \d+\)")
SAIF_NET = re.compile(r"^\s*\((\S+)\s+(\(T0 .*)\)\s*$")


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Instances of a flat netlist as {name: (cell, {pin: net})}, with bus pins split into bits."""
    text = open(path).read()
    start = text.find(");")
    if not text.lstrip().startswith("module") or start < 0:
        raise NetlistError(f"{path} does not begin with a module")
    instances = {}
    ports = []
    for statement in text[start + 2:].split(";"):
        words = statement.split()
        if not words or words[0] in ("wire", "endmodule"):
            continue
        if words[0] in ("input", "output"):
            if len(words) == 3:
                high, low = map(int, re.fullmatch(r"\[(\d+):(\d+)\]", words[1]).groups())
                ports += [(words[0], f"{words[2]}[{bit}]") for bit in range(low, high + 1)]
            else:
                ports.append((words[0], words[1]))
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise NetlistError(f"cannot read the statement {statement.strip()[:80]!r}")
        cell, name, connections = match.groups()
        pins = {}
        for pin, value in CONNECTION.findall(connections):
            if value.startswith("{"):
                bits = [v for v in value[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
            elif value:
                pins[pin] = net_name(value)
        instances[net_name(name)] = (cell, pins)
    return instances, ports


def saif_escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def saif_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif_nets(path, scope):
    """Net records of the named scope, by net name, with the file's header lines."""
    header = []
    nets = {}
    stack = []
    in_net = False
    wanted = scope.split("/")
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                stack.append(saif_unescape(stripped.split(None, 1)[1].strip()))
            elif stripped == "(NET":
                in_net = True
            elif stripped == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif in_net:
                if stack == wanted:
                    match = SAIF_NET.match(line)
                    if not match:
                        raise NetlistError(f"cannot read the activity line {stripped[:80]!r}")
                    nets[saif_unescape(match.group(1))] = match.group(2)
            elif not stack and stripped and not stripped.startswith("//"):
                header.append(stripped)
    return header, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity", help="SAIF of the design's nets")
    parser.add_argument("--scope", required=True, help="the design instance in the activity, such as bench/dut")
    parser.add_argument("--output", required=True)
    parser.add_argument("--limit", type=float, default=0.01, help="largest share of driven nets without activity")
    parser.add_argument("--quiet-output", help="also write the registers' data pins with no toggles")
    args = parser.parse_args()

    try:
        instances, ports = read_netlist(args.netlist)
        header, nets = read_saif_nets(args.activity, args.scope)
    except (NetlistError, OSError, AttributeError) as error:
        sys.exit(f"saif_pins: FAIL, {error}")
    print(f"saif_pins: {len(instances)} instances in {args.netlist}, {len(nets)} nets of {args.scope} in {args.activity}")
    if not any(line.startswith("(DURATION") for line in header):
        sys.exit("saif_pins: FAIL, the activity has no duration")

    # Count the driven nets and ports that the activity leaves out
    driven = {pins[pin] for cell, pins in instances.values() for pin in pins if pin.split("[")[0] in OUTPUT_PINS}
    driven |= {name for direction, name in ports if direction == "input"}
    missing = sorted(net for net in driven if net not in nets)
    share = len(missing) / max(len(driven), 1)
    print(f"saif_pins: {len(driven) - len(missing)} of {len(driven)} driven nets have activity ({share:.2%} without)")
    for net in missing[:10]:
        print(f"saif_pins: no activity for {net}")
    if share > args.limit:
        sys.exit(f"saif_pins: FAIL, {share:.2%} of the driven nets have no activity, over {args.limit:.2%}")

    # Write each pin's activity under its instance
    levels = args.scope.split("/")
    opening = header + [f"(INSTANCE {saif_escape(level)}" for level in levels]
    closing = [")"] * len(levels) + [")"]
    lines = opening + ["(NET"] + [f"({saif_escape(name)} {nets[name]})" for direction, name in ports if name in nets] + [")"]
    quiet = list(opening)
    written = 0
    for name, (cell, pins) in instances.items():
        records = [f"({saif_escape(pin)} {nets[net]})" for pin, net in pins.items() if net in nets]
        if records:
            lines += [f"(INSTANCE {saif_escape(name)}", "(NET"] + records + [")", ")"]
            written += len(records)
        if re.match(r"sg13g2_(s?df|dllr)", cell):
            held = [f"({pin} {TOGGLES.sub('(TC 0)', nets[net])})" for pin, net in pins.items()
                    if pin in ("D", "SCD", "Q") and net in nets]
            quiet += [f"(INSTANCE {saif_escape(name)}", "(NET"] + held + [")", ")"]
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines + closing) + "\n")
    print(f"saif_pins: {written} pin activities in {args.output}")
    if args.quiet_output:
        with open(args.quiet_output, "w") as stream:
            stream.write("\n".join(quiet + closing) + "\n")
        print(f"saif_pins: register data pins without toggles in {args.quiet_output}")


if __name__ == "__main__":
    main()
