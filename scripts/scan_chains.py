#!/usr/bin/env python3
# Scan chain list from a netlist

import argparse
import os
import re
import sys

from check_floorplan import PASS_THROUGH, SCAN_FLOP, read_lef, read_settings

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.X | re.S)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup in ("space", "comment"):
            continue
        word = match.group()
        if match.lastgroup == "escaped" and re.fullmatch(r"\\[A-Za-z_][\w$]*", word):
            word = word[1:]
        yield word


def statements(text):
    statement = []
    for word in tokens(text):
        if word == ";":
            yield statement
            statement = []
        elif word == "endmodule" and not statement:
            yield [word]
        else:
            statement.append(word)
    if statement:
        raise NetlistError(f"statement without an end: {' '.join(statement[:8])}")


def net_name(words):
    """One net from the words between a pin's parentheses: a name, a name and a bit, or a constant."""
    if not words:
        return None
    if len(words) == 1:
        return words[0]
    if len(words) == 4 and words[1] == "[" and words[3] == "]" and words[2].isdigit():
        return f"{words[0]}[{words[2]}]"
    raise NetlistError(f"connection {' '.join(words)} is not a single net")


def bits(words):
    """Nets of a port or wire declaration, one per bit."""
    width = None
    if words[:1] == ["["]:
        msb, lsb = int(words[1]), int(words[3])
        width = range(min(msb, lsb), max(msb, lsb) + 1)
        words = words[5:]
    names = [w for w in words if w != ","]
    return [f"{n}[{b}]" for n in names for b in width] if width else names


def read_netlist(path):
    netlist = {"module": None, "inputs": set(), "outputs": set(), "instances": {}, "assigns": {}}
    for statement in statements(open(path).read()):
        head = statement[0]
        if head == "module":
            if netlist["module"]:
                raise NetlistError(f"a second module {statement[1]}: the netlist must be flat")
            netlist["module"] = statement[1]
        elif head in ("input", "output"):
            netlist[head + "s"].update(bits(statement[1:]))
        elif head in ("wire", "endmodule"):
            continue
        elif head == "assign":
            if len(statement) < 4 or "=" not in statement:
                raise NetlistError(f"assign {' '.join(statement)} is not net = net")
            split = statement.index("=")
            netlist["assigns"][net_name(statement[1:split])] = net_name(statement[split + 1:])
        else:
            if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
                raise NetlistError(f"cannot read the statement {' '.join(statement[:8])}")
            pins = {}
            body = statement[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    raise NetlistError(f"instance {statement[1]}: cannot read {' '.join(body[index:index + 6])}")
                close = body.index(")", index + 3)
                words = body[index + 3:close]
                if words[:1] == ["{"] and words[-1:] == ["}"]:
                    parts = " ".join(words[1:-1]).split(" , ")
                    for bit, part in enumerate(reversed(parts)):
                        pins[f"{body[index + 1]}[{bit}]"] = net_name(part.split())
                else:
                    pins[body[index + 1]] = net_name(words)
                index = close + 1
            netlist["instances"][statement[1]] = (head, pins)
    if not netlist["module"] or not netlist["instances"]:
        raise NetlistError("no module with instances")
    return netlist


class Tracer:
    def __init__(self, netlist, macros):
        self.netlist = netlist
        self.macros = macros
        self.driver = {}
        for instance, (master, pins) in netlist["instances"].items():
            if master not in macros:
                raise NetlistError(f"no LEF view of {master} ({instance})")
            for pin, net in pins.items():
                direction = macros[master]["pins"].get(pin, {}).get("direction")
                if direction is None:
                    raise NetlistError(f"{master} has no pin {pin} ({instance})")
                if direction == "OUTPUT" and net is not None:
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)

    def pass_input(self, master):
        """Input pin of a buffer, inverter or delay cell, else None."""
        if not PASS_THROUGH.match(master):
            return None
        inputs = [p for p, d in self.macros[master]["pins"].items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
        return inputs[0] if len(inputs) == 1 else None

    def source(self, net, through=()):
        """Follow a net back through buffers and inverters (and the listed pins of other cells) to a
        port or an instance output. Returns (instance or None, port or pin, inversions)."""
        inversions = 0
        for _ in range(256):
            if net is None:
                return None, None, inversions
            if net in self.netlist["assigns"]:
                net = self.netlist["assigns"][net]
                continue
            if net in self.netlist["inputs"]:
                return None, net, inversions
            if net not in self.driver:
                return None, None, inversions
            instance, pin = self.driver[net]
            master, pins = self.netlist["instances"][instance]
            step = self.pass_input(master)
            if step is None:
                step = next((p for p in through if p in pins), None)
                if step is None:
                    return instance, pin, inversions
            else:
                inversions += master.startswith("sg13g2_inv")
            net = pins[step]
        raise NetlistError(f"no end found behind net {net}")

    def clock_port(self, instance, pin):
        owner, port, _ = self.source(self.netlist["instances"][instance][1].get(pin), through=("CLK",))
        return port if owner is None else None


def trace_chains(netlist, macros, count, lockup):
    tracer = Tracer(netlist, macros)
    instances = netlist["instances"]
    flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    domain = {name: tracer.clock_port(name, "CLK") for name in flops}
    problems = []
    chains = []
    seen = {}
    for chain in range(count):
        print(f"scan_chains: tracing chain {chain} back from scan_out[{chain}]")
        elements = []
        inversions = 0
        net = f"scan_out[{chain}]"
        if net not in netlist["outputs"]:
            problems.append(f"no output port {net}")
            chains.append(None)
            continue
        while True:
            instance, pin, flips = tracer.source(net)
            inversions += flips
            if instance is None:
                start = pin
                break
            master = instances[instance][0]
            if SCAN_FLOP.match(master) and pin == "Q":
                step = "SCD"
            elif master == lockup and pin == "Q":
                step = "D"
            else:
                start = f"{master} {instance} pin {pin}"
                break
            if instance in seen:
                start = f"{instance} again, already on chain {seen[instance]}"
                break
            seen[instance] = chain
            elements.append(instance)
            net = instances[instance][1].get(step)
        elements.reverse()
        if start != f"scan_in[{chain}]":
            problems.append(f"chain {chain} starts at {start or 'an undriven net'}, not at scan_in[{chain}]")
        chains.append({"elements": elements, "inversions": inversions % 2, "start": start})

    missing = sorted(flops - set(seen))
    if missing:
        problems.append(f"{len(missing)} scan flip-flops on no chain, such as {missing[0]}")
    unclocked = sorted(name for name in flops if domain[name] not in ("clk", "ring_clk"))
    if unclocked:
        problems.append(f"{len(unclocked)} scan flip-flops clocked by neither clk nor ring_clk, such as {unclocked[0]}")

    # Ring-domain flip-flops only at the tail of the last chain, behind the one lockup latch
    latches = [name for name, (master, _) in instances.items() if master == lockup]
    for index, entry in enumerate(chains):
        if entry is None:
            continue
        kinds = ["latch" if e in latches else domain[e] for e in entry["elements"]]
        expected = ["clk"] * len(kinds)
        if index == count - 1 and "latch" in kinds:
            position = kinds.index("latch")
            expected = ["clk"] * position + ["latch"] + ["ring_clk"] * (len(kinds) - position - 1)
        last = index == count - 1
        if kinds != expected or last and "latch" not in kinds:
            planned = "core flip-flops, the lockup latch and the ring-domain flip-flops" if last else "core flip-flops alone"
            problems.append(f"chain {index} is not {planned} ({kinds.count('clk')} core, "
                            f"{kinds.count('latch')} latches, {kinds.count('ring_clk')} ring)")
    for latch in latches:
        if tracer.clock_port(latch, "GATE_N") != "clk":
            problems.append(f"lockup latch {latch} is not gated by clk")
    return chains, flops, latches, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--list", required=True, help="every chain in order, one element a line")
    parser.add_argument("--lengths", required=True, help="one line a chain for the testbench: chain, length, inversion")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    macros = read_lef([os.path.join(platform, "sg13g2_stdcell.lef"),
                       os.path.join(kit, "sg13g2_sram", "lef", settings["sram_master"] + ".lef")])
    print(f"scan_chains: reading {args.netlist}")
    try:
        netlist = read_netlist(args.netlist)
        chains, flops, latches, problems = trace_chains(netlist, macros, int(settings["scan_chains"]),
                                                        settings["lockup_master"])
    except NetlistError as error:
        sys.exit(f"scan_chains: FAIL, {error}")

    # Write the list, and the lengths for the testbench
    lines = []
    summary = []
    for index, entry in enumerate(chains):
        if entry is None:
            continue
        length = sum(1 for e in entry["elements"] if e not in latches)
        lines.append(f"chain {index} length {length} inversion {entry['inversions']} from {entry['start']} to scan_out[{index}]")
        for position, element in enumerate(entry["elements"]):
            name = element.lstrip("\\")
            lines.append(f"  {position} {netlist['instances'][element][0]} {name}")
        summary.append(f"{index} {length} {entry['inversions']}")
        print(f"scan_chains: chain {index}: {length} flip-flops"
              + (f", lockup latch after {entry['elements'].index(latches[0])}" if latches and latches[0] in entry["elements"] else "")
              + (", inverted" if entry["inversions"] else ""))
    os.makedirs(os.path.dirname(os.path.abspath(args.list)), exist_ok=True)
    open(args.list, "w").write("\n".join(lines) + "\n")
    print(f"scan_chains: {len(flops)} scan flip-flops, lockup latches {len(latches)}, list in {args.list}")

    for problem in problems:
        print(f"scan_chains: {problem}")
    if problems:
        if os.path.exists(args.lengths):
            os.remove(args.lengths)
        sys.exit(f"scan_chains: FAIL, {len(problems)} of the checks above")
    open(args.lengths, "w").write("\n".join(summary) + "\n")
    print("scan_chains: PASS")


if __name__ == "__main__":
    main()
