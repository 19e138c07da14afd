#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

from cell_counts import unit_of

WEST_UNITS = ("u_sample", "u_collect", "u_seq", "u_factor", "u_rsqrt", "u_rst_sync")
EAST_UNITS = ("u_score", "u_ring", "u_cfg", "u_ring_rst_sync")
WEST_PINS = ("clk", "rst_n", "smp_")
EAST_PINS = ("scr_",)
NORTH_WEST_PINS = ("scan_mode", "scan_en", "scan_in")
NORTH_EAST_PINS = ("ring_", "scan_out")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")

# Densities: every region within this much of the whole, and none above the ceiling
DENSITY_SPREAD = 0.08
DENSITY_CEILING = 0.80

# Legalization spills a few cells of a side-column unit past the column's
# edge into the channel mouths; up to two halos beyond the edge they count as
# inside, and a unit may leave this share of its cells, or two, further out
STRAY_SHARE = 0.05
STRAY_CELLS = 2

# Share of a lane's cells that must lie in the area along its bank's pin edge
LANE_SHARE = 0.90


class Check:
    def __init__(self):
        self.failures = 0
        self.lines = []

    def say(self, text):
        print(text)
        self.lines.append(text)

    def expect(self, condition, text):
        self.say(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            self.failures += 1


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}, "class": None}
            elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": None, "use": "SIGNAL", "rects": []}
            elif pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macros[name]["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                macros[name]["pins"][pin]["rects"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def read_layers(path):
    layers = []
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            layers.append(layer)
        elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
            layer = None
    return layers


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\b.*?^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(0)
    return found


def read_def(path):
    text = open(path).read()
    design = {}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["units"]
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / scale for v in box.groups())
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count, _, step, _ = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count) * int(step) / scale))
    parts = sections(text)
    design["components"] = {}
    for entry in parts["COMPONENTS"].split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", entry, re.S)
        if not match:
            continue
        name, master, status, x, y, orient = match.groups()
        location = (int(x) / scale, int(y) / scale) if x is not None else None
        design["components"][name] = {"master": master, "status": status, "location": location, "orient": orient}
    design["pins"] = {}
    for entry in parts["PINS"].split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name, net = match.groups()
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        location = (int(placed.group(1)) / scale, int(placed.group(2)) / scale) if placed else None
        design["pins"][name] = {"net": net, "layers": layers, "location": location, "special": "SPECIAL" in entry}
    design["nets"] = {}
    design["wire_layers"] = set()
    for entry in parts["NETS"].split(";")[1:]:
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split(" + ")[0]
        design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[match.end():])
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|\+ RECT|\+ POLYGON)\s+(\S+)", parts.get("SPECIALNETS", "")))
    return design


def read_settings(paths):
    """Read the flow's settings; a later file, such as a derivative's own, overrides an earlier one"""
    settings = {}
    for path in [paths] if isinstance(paths, str) else paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def placed_box(component, macro):
    x, y = component["location"]
    width, height = macro["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append", help="flow settings, in the order the flow reads them (default flow/settings.tcl)")
    parser.add_argument("--limits", default="signoff/htd.limits.toml")
    parser.add_argument("--report")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    settings = read_settings(args.settings or ["flow/settings.tcl"])
    tech_lef = os.path.join(platform, "sg13g2_tech.lef")
    sram_master = settings["sram_master"]
    macros = read_lef([os.path.join(platform, "sg13g2_stdcell.lef"),
                       os.path.join(kit, "sg13g2_sram", "lef", sram_master + ".lef")])
    layers = read_layers(tech_lef)
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    check = Check()
    halo = float(settings["sram_halo"])
    aspect = float(settings["die_aspect"])

    # Outline
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(die_width / die_height - aspect) < 0.002,
                 f"outline {die_width:.2f} x {die_height:.2f} um, aspect {die_width / die_height:.4f} (target {aspect})")
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + float(settings["row_height"]))

    # Hold the die and the rows' extent to the boxes fixed at the RTL freeze, to the database unit
    resolution = 0.5 / design["units"]
    for name, found in (("die", die), ("core", core)):
        fixed = tuple(float(v) for v in settings[name + "_box"].split())
        same = all(abs(a - b) < resolution for a, b in zip(found, fixed))
        check.expect(same, f"{name} box ({' '.join(f'{v:.2f}' for v in found)}) equal to the fixed "
                           f"({' '.join(f'{v:.2f}' for v in fixed)})")

    # SRAM rows: pins down at the north edge, up, down back to back a gap apart, up at the south edge
    srams = {name: c for name, c in design["components"].items() if c["master"] == sram_master}
    check.expect(len(srams) == 8, f"{len(srams)} SRAMs of {sram_master}")
    boxes = {name: placed_box(c, macros[sram_master]) for name, c in srams.items()}
    rows = defaultdict(list)
    for name, box in boxes.items():
        rows[round(box[1], 2)].append(name)
    ordered = sorted(rows, reverse=True)
    check.expect(len(ordered) == 4 and all(len(rows[y]) == 2 for y in ordered), "SRAMs stand in four rows of two")
    pin_y = [rect[1] for pin in macros[sram_master]["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    native_bottom = max(pin_y) < macros[sram_master]["size"][1] / 2
    expected = ["down", "up", "down", "up"]
    for index, y in enumerate(ordered):
        for name in sorted(rows[y]):
            flipped = srams[name]["orient"] in ("FS", "S")
            facing = "down" if native_bottom != flipped else "up"
            bank = int(re.search(r"g_bank\\?\[(\d+)\\?\]", name).group(1))
            bank_row = 2 * (bank // 4) + bank % 2
            bank_side = "east" if (bank // 2) % 2 else "west"
            side = "east" if boxes[name][0] > min(b[0] for b in boxes.values()) else "west"
            check.expect(facing == expected[index] and bank_row == index and side == bank_side,
                         f"{name} in row {index + 1} on the {side} ({srams[name]['orient']}), pins {facing}, "
                         f"planned row {bank_row + 1} on the {bank_side}")
    if len(ordered) == 4:
        top, second, third, bottom = (boxes[rows[y][0]] for y in ordered)
        check.expect(abs(top[3] - core[3]) < 0.01, "top SRAM row at the north core edge")
        check.expect(abs(bottom[1] - core[1]) < 0.01, "bottom SRAM row at the south core edge")
        gap = float(settings["sram_gap"])
        check.expect(abs(second[1] - third[3] - gap) < 0.01,
                     f"second and third rows back to back {second[1] - third[3]:.2f} um apart (set {gap:.2f})")
    sram_x0 = min(b[0] for b in boxes.values())
    sram_x1 = max(b[2] for b in boxes.values())
    left = [b for b in boxes.values() if b[0] == sram_x0]
    centre = min(b[0] for b in boxes.values() if b[0] > sram_x0) - max(b[2] for b in left) if left else 0
    check.say(f"info  west column {sram_x0 - core[0]:.1f} um, centre column {centre:.1f} um, east column {core[2] - sram_x1:.1f} um")

    # Keep-outs: no row and no cell inside an SRAM's halo
    halos = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    row_height = float(settings["row_height"])
    rows_in_halo = sum(1 for r in design["rows"] for h in halos
                       if overlap((r[0], r[1], r[0] + r[2], r[1] + row_height), h) > 1e-6)
    check.expect(rows_in_halo == 0, f"{rows_in_halo} rows inside the {halo} um SRAM halos")
    cells = {}
    for name, c in design["components"].items():
        if c["master"] == sram_master:
            continue
        if c["location"] is None or c["status"] == "UNPLACED":
            cells[name] = None
            continue
        cells[name] = placed_box(c, macros[c["master"]])
    unplaced = [n for n, b in cells.items() if b is None]
    check.expect(not unplaced, f"{len(unplaced)} cells unplaced")
    intruders = [n for n, b in cells.items() if b and any(overlap(b, h) > 1e-6 for h in halos)]
    check.expect(not intruders, f"{len(intruders)} cells inside SRAM halos" + (f", such as {intruders[0]}" if intruders else ""))

    # Density of each region over its rows, flip-flops as placed (scan)
    def region_of(x):
        return "west" if x < sram_x0 else "east" if x >= sram_x1 else "lanes"
    row_area = defaultdict(float)
    for x, y, length in design["rows"]:
        for region, (low, high) in (("west", (core[0], sram_x0)), ("lanes", (sram_x0, sram_x1)), ("east", (sram_x1, core[2]))):
            row_area[region] += max(0.0, min(x + length, high) - max(x, low)) * row_height
    cell_area = defaultdict(float)
    misplaced = defaultdict(int)
    for name, box in cells.items():
        if box is None or design["components"][name]["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        region = region_of((box[0] + box[2]) / 2)
        cell_area[region] += (box[2] - box[0]) * (box[3] - box[1])
        unit = unit_of(name)
        centre = (box[0] + box[2]) / 2
        if unit in WEST_UNITS and centre > sram_x0 + 2 * halo or unit in EAST_UNITS and centre < sram_x1 - 2 * halo:
            misplaced[unit] += 1
    whole = sum(cell_area.values()) / sum(row_area.values())
    check.say(f"info  {'region':<8} {'cells um2':>11} {'rows um2':>11} {'density':>8}")
    for region in ("west", "lanes", "east"):
        density = cell_area[region] / row_area[region] if row_area[region] else 0.0
        check.say(f"info  {region:<8} {cell_area[region]:>11.0f} {row_area[region]:>11.0f} {density:>8.3f}")
        check.expect(abs(density - whole) <= DENSITY_SPREAD and density <= DENSITY_CEILING,
                     f"{region} density {density:.3f} within {DENSITY_SPREAD} of the whole {whole:.3f} and at most {DENSITY_CEILING}")
    unit_cells = defaultdict(int)
    for name in cells:
        unit_cells[unit_of(name)] += 1
    strays = {unit: count for unit, count in misplaced.items() if count > max(STRAY_CELLS, STRAY_SHARE * unit_cells[unit])}
    check.expect(not strays, f"side-column units inside their columns, {STRAY_SHARE:.0%} of a unit's cells or {STRAY_CELLS} aside" +
                 "".join(f", {unit} has {count} outside" for unit, count in sorted(misplaced.items())))

    # Each lane along its banks' pin edges: the half of the channel that the
    # pins of each of its banks face, or the half of the centre column beside
    # each of its banks
    centre_left = max(b[2] for b in boxes.values() if b[0] == sram_x0)
    centre_right = min(b[0] for b in boxes.values() if b[0] > sram_x0)
    centre_middle = (centre_left + centre_right) / 2
    lane_cells = defaultdict(list)
    for name, box in cells.items():
        match = re.match(r"g_lane\\?\[(\d+)\\?\]\.u_lane\.", name)
        if match and box:
            lane_cells[int(match.group(1))].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    bank_of = {int(re.search(r"g_bank\\?\[(\d+)\\?\]", n).group(1)): n for n in srams}
    banks_per_lane = len(bank_of) // max(1, len(lane_cells))
    for lane in sorted(lane_cells):
        areas = []
        for bank in range(lane * banks_per_lane, (lane + 1) * banks_per_lane):
            box = boxes[bank_of[bank]]
            below = native_bottom != (srams[bank_of[bank]]["orient"] in ("FS", "S"))
            edge = box[1] if below else box[3]
            facing = [b[3] if below else b[1] for b in boxes.values()
                      if abs(b[0] - box[0]) < 1 and ((b[3] <= box[1]) if below else (b[1] >= box[3]))]
            other = (max(facing) if below else min(facing)) if facing else (core[1] if below else core[3])
            middle = (edge + other) / 2
            areas.append((box[0], min(edge, middle), box[2], max(edge, middle)))
            areas.append((box[2], box[1], centre_middle, box[3]) if box[2] <= centre_middle
                         else (centre_middle, box[1], box[0], box[3]))
        points = lane_cells[lane]
        inside = sum(1 for x, y in points if any(a[0] <= x <= a[2] and a[1] <= y <= a[3] for a in areas))
        share = inside / len(points)
        banks = ", ".join(str(b) for b in range(lane * banks_per_lane, (lane + 1) * banks_per_lane))
        check.expect(share >= LANE_SHARE, f"lane {lane}: {share:.0%} of {len(points)} cells along the pin edges "
                     f"of bank {banks} or beside them in the centre column")

    # Pins on their edges
    margin = 1.0
    for name, pin in sorted(design["pins"].items()):
        if pin["special"] or pin["location"] is None:
            continue
        x, y = pin["location"]
        base = name.split("[")[0]
        if base.startswith(WEST_PINS):
            ok = x <= die[0] + margin
            if base.startswith("smp_") and len(ordered) == 4:
                ok = ok and boxes[rows[ordered[2]][0]][1] <= y <= boxes[rows[ordered[1]][0]][3]
            where = "west edge" + (", middle rows" if base.startswith("smp_") else "")
        elif base.startswith(EAST_PINS):
            ok = x >= die[2] - margin
            where = "east edge"
        elif base.startswith(NORTH_WEST_PINS):
            ok = y >= die[3] - margin and core[0] <= x <= sram_x0
            where = "north edge over the west column"
        elif base.startswith(NORTH_EAST_PINS):
            ok = y >= die[3] - margin and sram_x1 <= x <= core[2]
            where = "north edge over the east column"
        else:
            ok = False
            where = "a known edge"
        if not ok:
            check.expect(False, f"pin {name} at ({x:.1f}, {y:.1f}) is not on the {where}")
    check.expect(True, f"{len([p for p in design['pins'].values() if not p['special']])} signal pins checked against their edges")

    # Routing layers: nothing above the limit's top layer
    limits = tomllib.load(open(args.limits, "rb"))
    top = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    flow_top = settings["signal_layers"].split("-")[-1]
    check.expect(flow_top == top, f"flow routes signals up to {flow_top}, the limit is {top}")
    above = layers[layers.index(top) + 1:]
    above_supply = layers[layers.index(top_supply) + 1:]
    pin_layers = {layer for p in design["pins"].values() if not p["special"] for layer in p["layers"]}
    check.expect(not pin_layers & set(above), f"signal pins on {sorted(pin_layers)}")
    check.expect(not design["wire_layers"] & set(above), f"signal wires on {sorted(design['wire_layers']) or 'no layer yet'}")
    supply = design["special_layers"] | {layer for p in design["pins"].values() if p["special"] for layer in p["layers"]}
    check.expect(not supply & set(above_supply), f"supply shapes on {sorted(supply & set(layers))}")

    # Scan chains
    check_chains(design, macros, settings, check)

    report = "\n".join(check.lines) + "\n"
    if args.report:
        open(args.report, "w").write(report)
    print(f"check_floorplan: {check.failures} failures")
    sys.exit(1 if check.failures else 0)


def check_chains(design, macros, settings, check):
    components = design["components"]
    loads = defaultdict(list)
    driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = macros.get(components.get(instance, {}).get("master"), {"pins": {}})
            direction = master["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    # Trace the clock port behind each flip-flop
    def clock_port(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for name, pin in design["pins"].items():
                if pin["net"] == net:
                    return name
            source = driver.get(net)
            if source is None:
                return None
            master = components[source[0]]["master"]
            inputs = [p for p, d in macros[master]["pins"].items() if d["direction"] == "INPUT"]
            step = "CLK" if "CLK" in inputs else inputs[0] if len(inputs) == 1 else None
            if step is None:
                return None
            net = net_of.get((source[0], step))
        return None

    flops = {n for n, c in components.items() if SCAN_FLOP.match(c["master"])}
    ring = {n for n in flops if clock_port(n) == "ring_clk"}
    count = int(settings["scan_chains"])
    lockup = settings["lockup_master"]
    seen = set()
    lengths = []
    port_of_net = {pin["net"]: name for name, pin in design["pins"].items()}

    # Follow one link of a chain through buffers and inverters
    def next_link(net):
        found = []
        inversions = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop()
            if current in port_of_net and port_of_net[current].startswith("scan_out"):
                found.append((port_of_net[current], "PIN", inversions[current]))
            for instance, pin in loads.get(current, []):
                master = components[instance]["master"]
                if SCAN_FLOP.match(master) and pin == "SCD" or master == lockup and pin == "D":
                    found.append((instance, pin, inversions[current]))
                elif PASS_THROUGH.match(master):
                    outputs = [p for p, d in macros[master]["pins"].items() if d["direction"] == "OUTPUT"]
                    following = net_of.get((instance, outputs[0]))
                    if following and following not in inversions:
                        inversions[following] = inversions[current] + master.startswith("sg13g2_inv")
                        queue.append(following)
        return found

    for chain in range(count):
        net = port_net.get(f"scan_in[{chain}]")
        order = []
        inverted = 0
        latches = []
        ends = False
        for _ in range(len(components) + 1):
            links = next_link(net)
            if len(links) != 1:
                break
            instance, pin, inversions = links[0]
            inverted += inversions
            if pin == "PIN":
                ends = instance == f"scan_out[{chain}]"
                break
            if components[instance]["master"] == lockup:
                latches.append((len(order), instance))
            else:
                order.append(instance)
            net = net_of.get((instance, "Q"))
        seen.update(order)
        lengths.append(len(order))
        check.expect(ends and order, f"chain {chain}: {len(order)} flip-flops from scan_in[{chain}] to "
                     f"{'scan_out[' + str(chain) + ']' if ends else 'a dead end'}"
                     + (f", {inverted} inversions" if inverted % 2 else ""))
        if order:
            check.expect("sync_first" not in order[-1], f"chain {chain} ends at {order[-1]}, not a synchronizer's first stage")
        tail = [n for n in order if n in ring]
        if chain == count - 1:
            position = latches[0][0] if latches else -1
            check.expect(len(latches) == 1 and set(order[position:]) == ring and len(tail) == len(ring),
                         f"chain {chain} ends with the {len(ring)} ring-domain flip-flops behind a lockup latch")
        else:
            check.expect(not tail and not latches, f"chain {chain} holds no ring-domain flip-flop and no latch")
    check.expect(seen == flops, f"{len(seen)} of {len(flops)} scan flip-flops on the chains")
    if lengths:
        check.expect(max(lengths) - min(lengths) <= 1, f"chains balanced within one flip-flop ({min(lengths)} to {max(lengths)})")


if __name__ == "__main__":
    main()
