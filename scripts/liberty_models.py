#!/usr/bin/env python3
# Zero-delay cell models from Liberty

import argparse
import re
import sys

from cell_counts import read_instances

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [g for g in self.groups if g.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group()
        if word[0].isspace() or word.startswith(("/*", "\\")):
            continue
        yield word.strip('"') if word.startswith('"') else word


def parse(text):
    stream = list(tokens(text))
    if "".join(TOKEN.sub("", text).split()):
        raise LibertyError("characters outside any token")
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        word = stream[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(stream):
            raise LibertyError(f"file ends after {word}")
        following = stream[index + 1]
        if following == ":":
            end = stream.index(";", index + 2)
            stack[-1].attributes[word] = " ".join(stream[index + 2:end])
            index = end + 1
        elif following == "(":
            close = stream.index(")", index + 2)
            args = [w for w in stream[index + 2:close] if w != ","]
            if close + 1 < len(stream) and stream[close + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                index = close + 2 if close + 1 < len(stream) and stream[close + 1] == ";" else close + 1
        else:
            raise LibertyError(f"cannot read {word} {following}")
    if len(stack) != 1:
        raise LibertyError("unbalanced braces")
    return root


def expression(text, names):
    """A Liberty function in Verilog, with every name checked against the cell's pins and states."""
    if "'" in text:
        raise LibertyError(f"postfix negation in {text!r}")
    words = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()]|\S", text)
    out = []
    for position, word in enumerate(words):
        if word in ("0", "1"):
            out.append(f"1'b{word}")
        elif re.match(r"[A-Za-z_]", word):
            if word not in names:
                raise LibertyError(f"unknown name {word} in {text!r}")
            if position and (re.match(r"\w", words[position - 1]) or words[position - 1] == ")"):
                raise LibertyError(f"implicit AND in {text!r}")
            out.append(word)
        elif word in "!*&+|^()":
            out.append({"!": "~", "*": "&", "+": "|"}.get(word, word))
        else:
            raise LibertyError(f"cannot read {word!r} in {text!r}")
    return " ".join(out).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


def edge(condition, names):
    """Edge of an asynchronous control such as !RESET_B."""
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*", condition)
    if not match or match.group(2) not in names:
        raise LibertyError(f"asynchronous control {condition!r} is not one pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def model(cell):
    pins = {p.args[0]: p for p in cell.find("pin")}
    inputs = [n for n, p in pins.items() if p.attributes.get("direction") == "input"]
    outputs = [n for n, p in pins.items() if p.attributes.get("direction") == "output"]
    if cell.find("bus") or cell.find("bundle") or any(p.attributes.get("direction") == "inout" for p in pins.values()):
        raise LibertyError("buses and inout pins are not modelled")
    lines = [f"module {cell.args[0]} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {n};" for n in outputs] + [f"  input {n};" for n in inputs]
    names = set(inputs)
    sequential = cell.find("ff") + cell.find("latch")
    if len(sequential) > 1:
        raise LibertyError("more than one ff or latch group")

    # State of a flip-flop or latch
    for state in sequential:
        state_names = state.args[:2]
        attributes = state.attributes
        names.update(state_names)
        lines.append(f"  reg {state_names[0]};")
        if len(state_names) > 1:
            lines.append(f"  wire {state_names[1]} = ~{state_names[0]};")
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1"}.get(attributes.get("clear_preset_var1"))
            if both is None:
                raise LibertyError("clear and preset together without a defined state")
            branches = [(f"({expression(clear, names)}) & ({expression(preset, names)})", both)]
        else:
            branches = []
        if clear:
            branches.append((expression(clear, names), "1'b0"))
        if preset:
            branches.append((expression(preset, names), "1'b1"))
        if state.kind == "ff":
            events = [edge(attributes["clocked_on"], names)] + [edge(c, names) for c in (clear, preset) if c]
            lines.append(f"  always @({' or '.join(events)})")
            branches.append(("1'b1", expression(attributes["next_state"], names)))
        else:
            lines.append("  always_latch")
            branches.append((expression(attributes["enable"], names), expression(attributes["data_in"], names)))
        assign = "<=" if state.kind == "ff" else "="
        for number, (condition, value) in enumerate(branches):
            if condition == "1'b1":
                lines.append(f"    {'else ' if number else ''}{state_names[0]} {assign} {value};")
            else:
                lines.append(f"    {'else if' if number else 'if'} ({condition}) {state_names[0]} {assign} {value};")

    # Integrated clock gate: a latch open while the clock is low
    kind = cell.attributes.get("clock_gating_integrated_cell")
    if kind:
        role = {attribute: n for n, p in pins.items() for attribute in p.attributes if attribute.startswith("clock_gate_")}
        enable = role["clock_gate_enable_pin"]
        if kind == "latch_posedge_precontrol":
            enable = f"{enable} | {role['clock_gate_test_pin']}"
        elif kind != "latch_posedge":
            raise LibertyError(f"clock gate kind {kind}")
        clock = role["clock_gate_clock_pin"]
        lines += ["  reg enabled;", "  always_latch", f"    if (!{clock}) enabled = {enable};",
                  f"  assign {role['clock_gate_out_pin']} = {clock} & enabled;"]
        outputs = [n for n in outputs if n != role["clock_gate_out_pin"]]
    elif cell.find("statetable"):
        raise LibertyError("state table outside a clock gate")

    # Outputs
    for name in outputs:
        function = pins[name].attributes.get("function")
        if function is None:
            raise LibertyError(f"output {name} has no function")
        value = expression(function, names)
        disable = pins[name].attributes.get("three_state")
        if disable:
            value = f"({expression(disable, names)}) ? 1'bz : {value}"
        lines.append(f"  assign {name} = {value};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--netlist", required=True, help="model the cells that this netlist uses")
    parser.add_argument("--external", action="append", default=[], help="a cell that has its own model")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    masters = {master for master, _ in read_instances(args.netlist)}
    print(f"liberty_models: {len(masters)} cells in {args.netlist}, reading {args.liberty}")
    try:
        library = parse(open(args.liberty).read())
        cells = {c.args[0]: c for group in library.find("library") for c in group.find("cell")}
        missing = sorted(masters - set(cells) - set(args.external))
        if missing:
            raise LibertyError(f"no Liberty cell for {', '.join(missing)}")
        text = ["// Written by scripts/liberty_models.py from the kit's Liberty; not for editing\n"]
        for name in sorted(masters & set(cells)):
            try:
                text.append(model(cells[name]))
            except LibertyError as error:
                raise LibertyError(f"{name}: {error}")
    except (LibertyError, KeyError, ValueError) as error:
        sys.exit(f"liberty_models: FAIL, {error}")
    open(args.output, "w").write("\n".join(text))
    print(f"liberty_models: {len(text) - 1} cell models in {args.output}")


if __name__ == "__main__":
    main()
