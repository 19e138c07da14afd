#!/usr/bin/env python3
# Hand-off view checks

import argparse
import bisect
import json
import os
import re
import sys

import klayout.db

from check_floorplan import read_layers, read_settings

# Operating point at which the timing views are compared: the clock and data
# slew at the ports, and the SDC's port load
SLEW = 0.1
LOAD = 0.010

# Tables that hold a delay or the time of a check
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")

# Corner conditions that each timing view must state
CONDITIONS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0), "typ": (1.20, 25.0)}


class Check:
    def __init__(self, name):
        self.name = name
        self.failures = 0

    def expect(self, condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            self.failures += 1

    def finish(self):
        if self.failures:
            sys.exit(f"check_views: {self.failures} {self.name} checks failed")
        print(f"check_views: every {self.name} check passed")


# LEF and DEF

def read_abstract(path):
    macro = {"class": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstructions = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "FOREIGN":
            macro["foreign"] = words[1]
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
        elif words[0] == "OBS":
            in_obstructions = True
        elif words[0] == "DIRECTION" and pin:
            macro["pins"][pin]["direction"] = words[1]
        elif words[0] == "USE" and pin:
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(round(float(value), 3) for value in words[1:5])
            if pin:
                macro["pins"][pin]["shapes"].add((layer, rect))
            elif in_obstructions:
                macro["obstructions"].setdefault(layer, set()).add(rect)
            else:
                sys.exit(f"check_views: {path}:{number}: a rectangle outside a pin or obstruction")
        elif words[0] in ("POLYGON", "VIA"):
            sys.exit(f"check_views: {path}:{number}: {words[0]} shapes are not compared")
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obstructions and len(words) == 1:
            in_obstructions = False
        elif words[0] == "END" and len(words) > 1 and pin is None and words[1] not in ("UNITS", "LIBRARY"):
            macro["end"] = words[1]
    return macro


def read_layout_pins(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(value) / scale for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    pins = {}
    for entry in section.group(1).split(";")[:-1]:
        name = re.search(r"-\s+(\S+)", entry).group(1)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pin = {"direction": direction.group(1) if direction else None,
               "use": use.group(1) if use else "SIGNAL", "shapes": set()}
        for port in entry.split("+ PORT")[1:]:
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not placed or placed.group(3) != "N":
                sys.exit(f"check_views: pin {name} is not placed upright, which this check does not compare")
            x, y = int(placed.group(1)), int(placed.group(2))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                rect = (x + int(x1), y + int(y1), x + int(x2), y + int(y2))
                pin["shapes"].add((layer, tuple(round(value / scale, 3) for value in rect)))
        pins[name] = pin
    return box, pins


def netlist_modules(path):
    return [match.group(1) for match in re.finditer(r"^\s*module\s+([\w$]+|\\\S+)", open(path).read(), re.M)]


def side(rect, width, height):
    x1, y1, x2, y2 = rect
    touching = [name for name, edge in (("west", x1 <= 0), ("east", x2 >= width),
                                        ("south", y1 <= 0), ("north", y2 >= height)) if edge]
    return touching[0] if len(touching) == 1 else None


def check_abstract(args):
    check = Check("abstract")
    macro = read_abstract(args.lef)
    box, layout_pins = read_layout_pins(args.def_file)
    width, height = box[2] - box[0], box[3] - box[1]

    # Outline and the cell's name in every view
    names = [macro.get(key) for key in ("name", "foreign", "end")]
    check.expect(names == [args.cell] * 3 and macro["class"] == "BLOCK",
                 f"macro {names[0]} (foreign {names[1]}, end {names[2]}) of class {macro['class']}, the cell {args.cell}")
    check.expect(box[:2] == [0.0, 0.0] and macro["size"] == (width, height),
                 f"size {macro['size'][0]} x {macro['size'][1]} um, die {width} x {height} um")
    layout = klayout.db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    bounds = layout.top_cell().dbbox() if len(tops) == 1 else None
    check.expect(tops == [args.cell] and (bounds.left, bounds.bottom, bounds.right, bounds.top) == (0, 0, width, height),
                 f"GDS top cells {tops}, bounds {bounds}")
    modules = netlist_modules(args.netlist)
    check.expect(modules == [args.cell], f"netlist modules {modules[:5]}")

    # Pins against the layout's
    missing = sorted(set(layout_pins) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(layout_pins))
    check.expect(not missing and not extra,
                 f"{len(macro['pins'])} pins, {len(layout_pins)} in the layout; missing {missing[:5]}, extra {extra[:5]}")
    differing = []
    for name in sorted(set(layout_pins) & set(macro["pins"])):
        ours, theirs = macro["pins"][name], layout_pins[name]
        if (ours["direction"], ours["use"], ours["shapes"]) != (theirs["direction"], theirs["use"], theirs["shapes"]):
            differing.append(name)
    check.expect(not differing, f"direction, use, layer and shape of every pin as laid out; differing {differing[:5]}")

    # Signal pins on the edges, supplies on the top layer
    sides = {}
    layers = {}
    for name, pin in macro["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        for layer, rect in pin["shapes"]:
            sides.setdefault(side(rect, width, height), []).append(name)
            layers[layer] = layers.get(layer, 0) + 1
    check.expect(None not in sides, "every signal pin shape on exactly one edge; "
                 + ", ".join(f"{edge} {len(names)}" for edge, names in sorted(sides.items(), key=str)))
    print(f"      signal pin layers: {', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}")
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    check.expect(sorted((name, pin["use"]) for name, pin in supplies.items()) == [("VDD", "POWER"), ("VSS", "GROUND")],
                 f"supply pins {sorted(supplies)}")
    for name, pin in sorted(supplies.items()):
        pin_layers = {layer for layer, _ in pin["shapes"]}
        check.expect(pin_layers == {"TopMetal1"}, f"{name} has {len(pin['shapes'])} shapes on {sorted(pin_layers)}")

    # Obstructions over every routing layer of the block, and none above
    settings = read_settings(args.settings or ["flow/settings.tcl"])
    routing = read_layers(args.tech_lef)
    low, high = settings["signal_layers"].split("-")
    blocked = routing[routing.index(low):routing.index(high) + 1]
    die = (0.0, 0.0, round(width, 3), round(height, 3))
    covered = [layer for layer in blocked if die in macro["obstructions"].get(layer, set())]
    check.expect(covered == blocked, f"obstructions over the die on {', '.join(covered)} (of {low} to {high})")
    above = set(macro["obstructions"]) - set(blocked)
    above |= {layer for pin in macro["pins"].values() for layer, _ in pin["shapes"] if layer not in blocked}
    check.expect(not above, f"no shape above {high}; found {sorted(above)}")
    check.finish()


# Liberty

TOKENS = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]]+|[(){}:;,]')


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKENS.findall(text)
    position = 0

    def group():
        nonlocal position
        children = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                children.append((name, value, None))
                continue
            if tokens[position] != "(":
                sys.exit(f"check_views: {path}: unexpected '{tokens[position]}' after {name}")
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            body = None
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                body = group()
                position += 1
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
            children.append((name, arguments, body))
        return children

    library = group()
    if len(library) != 1 or library[0][0] != "library":
        sys.exit(f"check_views: {path} does not hold one library group")
    return library[0]


def attribute(body, name):
    for key, value, children in body:
        if key == name and children is None:
            return value
    return None


def groups(body, name):
    return [(value, children) for key, value, children in body if key == name and children is not None]


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def table_value(templates, name, table, point):
    rows = [numbers(row) for row in table["values"]]
    if name == "scalar":
        return rows[0][0]
    template = templates[name]
    axes = [numbers(table.get(key, template.get(key))) for key in ("index_1", "index_2") if key in template]
    at = [point[template["variable_1"]]] + ([point[template["variable_2"]]] if len(axes) == 2 else [])
    if len(axes) == 1:
        return interpolate(axes[0], rows[0], at[0])
    column = [interpolate(axes[1], row, at[1]) for row in rows]
    return interpolate(axes[0], column, at[0])


def read_templates(library):
    templates = {}
    for names, body in groups(library, "lu_table_template"):
        template = {key: value for key, value, children in body if children is None}
        template.update({key: value[0] for key, value, children in body if key.startswith("index_")})
        templates[names[0]] = template
    return templates


def read_view(path, cell_name):
    _, arguments, library = parse_liberty(path)
    templates = read_templates(library)
    cells = groups(library, "cell")
    if len(cells) != 1 or cells[0][0] != [cell_name]:
        sys.exit(f"check_views: {path} does not hold exactly the cell {cell_name}")
    cell = cells[0][1]
    view = {"library": arguments[0], "voltage": float(attribute(library, "nom_voltage")),
            "temperature": float(attribute(library, "nom_temperature")),
            "supplies": sorted(names[0] for names, _ in groups(cell, "pg_pin")), "arcs": {}}
    point = {"input_net_transition": SLEW, "related_pin_transition": SLEW,
             "constrained_pin_transition": SLEW, "total_output_net_capacitance": LOAD}
    pins = groups(cell, "pin") + [pin for _, bus in groups(cell, "bus") for pin in groups(bus, "pin")]
    for names, pin in pins:
        for _, timing in groups(pin, "timing"):
            key = (names[0], attribute(timing, "related_pin"), attribute(timing, "timing_type") or "combinational")
            for kind, value, children in timing:
                if kind in DELAY_TABLES:
                    table = {k: v if k == "values" else v[0] for k, v, c in children}
                    view["arcs"].setdefault(key, []).append(table_value(templates, value[0], table, point))
    # Keep the shortest and the longest of each arc's groups and tables
    view["arcs"] = {key: (min(values), max(values)) for key, values in view["arcs"].items()}
    return view


def port_list(path):
    return sorted(tuple(line.split()) for line in open(path) if line.strip())


def yosys_ports(path, cell):
    module = json.load(open(path))["modules"].get(cell)
    if module is None:
        sys.exit(f"check_views: {path} has no module {cell}")
    found = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        names = [name] if width == 1 else [f"{name}[{offset + bit}]" for bit in range(width)]
        found += [(bit_name, port["direction"]) for bit_name in names]
    return sorted(found)


def check_liberty(args):
    check = Check("timing view")
    macro = read_abstract(args.lef)
    signals = sorted((name, pin["direction"].lower()) for name, pin in macro["pins"].items()
                     if pin["use"] == "SIGNAL")
    supplies = sorted(name for name, pin in macro["pins"].items() if pin["use"] != "SIGNAL")
    views = {}
    for entry in args.view:
        corner, lib, sta_pins, yosys_json = entry.split(":")
        view = read_view(lib, args.cell)
        views[corner] = view
        for reader, found in (("OpenSTA", port_list(sta_pins)), ("Yosys", yosys_ports(yosys_json, args.cell))):
            differing = sorted(set(found) ^ set(signals))
            check.expect(found == signals, f"{lib}: {reader} reads {len(found)} pins with their directions, "
                         f"the abstract has {len(signals)} signal pins; differing {differing[:4]}")
        check.expect(view["supplies"] == supplies, f"{lib}: supply pins {view['supplies']}")
        check.expect((view["voltage"], view["temperature"]) == CONDITIONS[corner]
                     and view["library"] == f"{args.cell}_{corner}",
                     f"{lib}: library {view['library']} at {view['voltage']} V and {view['temperature']} C, "
                     f"the library {args.cell}_{corner}")

    # Clock to output at the fast corner under the slow one's, early and late
    slow, fast = views["slow"]["arcs"], views["fast"]["arcs"]
    outputs = sorted(key for key in slow if key[2] in ("rising_edge", "falling_edge"))
    check.expect(bool(outputs) and sorted(k for k in fast if k[2] in ("rising_edge", "falling_edge")) == outputs,
                 f"{len(outputs)} clock-to-output arcs, the same at both corners")
    for index, name in enumerate(("early", "late")):
        slower = [key[0] for key in outputs if not fast[key][index] < slow[key][index]]
        ratio = max(fast[key][index] / slow[key][index] for key in outputs)
        check.expect(not slower, f"every {name} clock-to-output at the fast corner under the slow one's "
                     f"(at most {ratio:.2f} of it); not so: {slower[:4]}")

    # Figures at the comparison point
    print(f"      at {SLEW} ns slew and {LOAD} pF load, ns:")
    examples = [("scr_valid", "rising_edge", 0, "early"), ("scr_valid", "rising_edge", 1, "late"),
                ("smp_ready", "rising_edge", 1, "late"), ("smp_valid", "setup_rising", 1, "setup"),
                ("scr_ready", "setup_rising", 1, "setup"), ("smp_valid", "hold_rising", 1, "hold")]
    print("      " + f"{'pin':<10} {'arc':<18}" + "".join(f"{corner:>8}" for corner in views))
    for pin, kind, index, name in examples:
        values = [views[corner]["arcs"].get((pin, "clk", kind), (None, None))[index] for corner in views]
        print("      " + f"{pin:<10} {name + ' ' + kind:<18}"
              + "".join(f"{value:8.3f}" if value is not None else "       -" for value in values))
    for corner, view in views.items():
        worst_output = max((value[1], key[0]) for key, value in view["arcs"].items() if key[2] == "rising_edge")
        worst_setup = max((value[1], key[0]) for key, value in view["arcs"].items() if key[2] == "setup_rising")
        print(f"      {corner}: longest clock-to-output {worst_output[0]:.3f} ({worst_output[1]}), "
              f"largest setup {worst_setup[0]:.3f} ({worst_setup[1]})")
    check.finish()


# Port slack of two timings of the block

def read_slacks(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if len(words) != 3:
            sys.exit(f"check_views: unreadable line in {path}: {line.strip()}")
        slacks[words[0]] = tuple(None if value == "INF" else float(value) for value in words[1:])
    return slacks


def check_ports(args):
    check = Check("port slack")
    first_name, second_name = args.names.split(",")
    for entry in args.corner:
        fields = entry.split(":")
        corner, first_path, second_path = fields[:3]
        tolerance = float(fields[3]) if len(fields) == 4 else args.tolerance
        if len(fields) not in (3, 4) or tolerance is None:
            sys.exit(f"check_views: no tolerance, or an unreadable corner: {entry}")
        first, second = read_slacks(first_path), read_slacks(second_path)
        check.expect(sorted(first) == sorted(second) and bool(first),
                     f"{corner}: {len(second)} ports timed by both")
        unmatched = [name for name in first if name in second
                     and [value is None for value in first[name]] != [value is None for value in second[name]]]
        check.expect(not unmatched, f"{corner}: the same ports constrained for setup and for hold; differing {unmatched[:5]}")
        for index, check_name in enumerate(("setup", "hold")):
            moves = [(second[name][index] - first[name][index], name) for name in first
                     if name in second and None not in (first[name][index], second[name][index])]
            for move, name in sorted(moves, key=lambda pair: pair[1]):
                if name in args.skip:
                    print(f"      {corner} {check_name}: {name} not compared, {second_name} minus {first_name} {move:+.3f} ns")
            moves = [(move, name) for move, name in moves if name not in args.skip]
            if not moves:
                check.expect(False, f"{corner}: no port has a {check_name} slack")
                continue
            low, high = min(moves), max(moves)
            worst = [min(timing[name][index] for _, name in moves) for timing in (first, second)]
            check.expect(max(abs(low[0]), abs(high[0])) <= tolerance,
                         f"{corner} {check_name}: {len(moves)} ports, {second_name} minus {first_name} slack from "
                         f"{low[0]:+.3f} ({low[1]}) to {high[0]:+.3f} ({high[1]}) ns, within {tolerance}; "
                         f"worst port slack {worst[0]:.3f} and {worst[1]:.3f}")
    check.finish()


# Logs of the timing sessions

STA_COMPLETE = "views_ports: port slacks written"


def check_logs(args):
    check = Check("log")
    for path in args.log:
        lines = open(path).read().splitlines()
        messages = [line for line in lines if re.match(r"\s*(Warning|Error)\b", line)]
        check.expect(not messages, f"{path}: {len(messages)} warnings or errors; first {messages[:3]}")
        check.expect(any(line.startswith(STA_COMPLETE) for line in lines),
                     f"{path}: the session wrote its port slacks")
    check.finish()


# Cases written by the hand-off copy of the model

def check_cases(args):
    check = Check("model case")
    written = sorted(name for name in os.listdir(args.written) if name.endswith(".hex"))
    check.expect(written == sorted(args.name),
                 f"{len(written)} case files written, {len(args.name)} committed; "
                 f"differing {sorted(set(written) ^ set(args.name))[:5]}")
    for name in sorted(args.name):
        path = os.path.join(args.written, name)
        ours = open(path).read().splitlines() if os.path.exists(path) else []
        theirs = open(os.path.join(args.committed, name)).read().splitlines()
        first = next((index for index, (a, b) in enumerate(zip(ours, theirs)) if a != b), None)
        if first is None and len(ours) != len(theirs):
            first = min(len(ours), len(theirs))
        check.expect(first is None and bool(theirs),
                     f"{name}: {len(ours)} lines, committed {len(theirs)}"
                     + ("" if first is None else f"; first difference at line {first + 1}"))
    check.finish()


# Design named by the parasitics and the constraints

SPEF_DESIGN = re.compile(r'^\*DESIGN\s+"([^"]*)"\s*$')


def spef_designs(path):
    designs = []
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
            match = SPEF_DESIGN.match(line)
            if match:
                designs.append(match.group(1))
    return designs


def sdc_designs(path):
    # Take each current_design, and whether it comes ahead of every constraint
    designs = []
    constrained = False
    for line in open(path).read().replace("\\\n", " ").splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "current_design":
            designs.append((" ".join(words[1:]), not constrained))
        else:
            constrained = True
    return designs


def check_names(args):
    check = Check("design name")
    for path in args.view:
        if path.endswith(".spef"):
            designs = spef_designs(path)
            check.expect(designs == [args.cell], f"{path}: *DESIGN {designs} in the header")
        elif path.endswith(".sdc"):
            designs = sdc_designs(path)
            check.expect(designs == [(args.cell, True)],
                         f"{path}: current_design {[name for name, _ in designs]}, "
                         f"ahead of the constraints: {[first for _, first in designs]}")
        else:
            sys.exit(f"check_views: {path} is neither parasitics nor constraints")
    check.finish()


# Top-level netlist around the timing view, for timing it as a cell

def write_wrapper(args):
    module = json.load(open(args.json))["modules"][args.cell]
    declarations = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        vector = f"[{offset + width - 1}:{offset}] " if width > 1 else ""
        declarations.append(f"    {port['direction']} {vector}{name}")
    names = ",\n".join(f"    {name}" for name in module["ports"])
    connections = ",\n".join(f"        .{name}({name})" for name in module["ports"])
    with open(args.output, "w") as output:
        output.write(f"module {args.cell}_wrapper (\n{names}\n);\n")
        output.write(";\n".join(declarations) + ";\n")
        output.write(f"    {args.cell} u_{args.cell} (\n{connections}\n    );\nendmodule\n")
    print(f"check_views: wrote {args.output} with {len(module['ports'])} ports")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    abstract = commands.add_parser("abstract")
    abstract.add_argument("lef")
    abstract.add_argument("def_file")
    abstract.add_argument("--cell", required=True, help="the block's cell, the netlist's top module")
    abstract.add_argument("--gds", required=True)
    abstract.add_argument("--netlist", required=True)
    abstract.add_argument("--tech-lef", required=True)
    abstract.add_argument("--settings", action="append", help="flow settings, in the order the flow reads them")
    liberty = commands.add_parser("liberty")
    liberty.add_argument("lef")
    liberty.add_argument("--cell", required=True)
    liberty.add_argument("--view", action="append", required=True, help="CORNER:LIB:STA_PINS:YOSYS_JSON")
    ports = commands.add_parser("ports")
    ports.add_argument("--corner", action="append", required=True,
                       help="CORNER:FIRST_SLACKS:SECOND_SLACKS, with :TOLERANCE for a corner's own")
    ports.add_argument("--names", default="first,second")
    ports.add_argument("--tolerance", type=float)
    ports.add_argument("--skip", nargs="*", default=[])
    logs = commands.add_parser("logs")
    logs.add_argument("log", nargs="+")
    cases = commands.add_parser("cases")
    cases.add_argument("written")
    cases.add_argument("committed")
    cases.add_argument("name", nargs="+")
    names = commands.add_parser("names")
    names.add_argument("view", nargs="+", help="parasitics and constraints")
    names.add_argument("--cell", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("json")
    wrapper.add_argument("output")
    wrapper.add_argument("--cell", required=True)
    args = parser.parse_args()
    print(f"check_views: {args.command}")
    {"abstract": check_abstract, "liberty": check_liberty, "ports": check_ports, "logs": check_logs,
     "cases": check_cases, "names": check_names, "wrapper": write_wrapper}[args.command](args)


if __name__ == "__main__":
    main()
