#!/usr/bin/env python3
# Metal change against its base layout

import argparse
import re
import sys
from collections import defaultdict

VIA_LAYER = re.compile(r"^(Via\d|TopVia\d)")


def read_def(path):
    """Components, pins, and each net's connections and wire segments by layer."""
    components = {}
    pins = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        text = stream.read()
    for statement in text.split(";"):
        words = statement.split()
        if words and words[0] == "END":
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if words[0] != "-" or section is None:
            continue
        name = words[1]
        if section == "COMPONENTS":
            components[name] = " ".join(words[2:])
        elif section == "PINS":
            pins[name] = " ".join(words[2:])
        elif section == "NETS":
            current = name
            body = " ".join(words[2:])
            route_at = body.find("+ ROUTED")
            head = body if route_at < 0 else body[:route_at]
            connections = sorted(re.findall(r"\( (\S+) (\S+) \)", head))
            shapes = defaultdict(list)
            if route_at >= 0:
                for piece in re.split(r"\b(?:ROUTED|NEW)\b", body[route_at:])[1:]:
                    parts = piece.split()
                    if not parts:
                        continue
                    layer = parts[0]
                    shapes[layer].append(" ".join(parts[1:]))
                    via = [p for p in parts[1:] if VIA_LAYER.match(p)]
                    for name_of_via in via:
                        shapes[VIA_LAYER.match(name_of_via).group(1)].append(" ".join(parts[1:]))
            nets[current] = (connections, {layer: sorted(items) for layer, items in shapes.items()})
        elif section == "SPECIALNETS":
            nets["special " + name] = ([], {"all": [" ".join(words[2:])]})
    return components, pins, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("final")
    parser.add_argument("--touched", help="nets that the change may route again, one a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--stack", help="the routing and cut layers from the lowest up, separated by spaces")
    parser.add_argument("--top-layer", help="highest layer on which a wire may change; needs --stack")
    args = parser.parse_args()
    stack = args.stack.split() if args.stack else []
    if args.top_layer and args.top_layer not in stack:
        sys.exit(f"metal_diff: top layer {args.top_layer} is not in the stack ({' '.join(stack) or 'none given'})")
    touched = None
    if args.touched:
        with open(args.touched) as stream:
            touched = {line.strip() for line in stream if line.strip()}
        if not touched:
            sys.exit(f"metal_diff: {args.touched} lists no net")

    print(f"metal_diff: reading {args.base}")
    base_cells, base_pins, base_nets = read_def(args.base)
    print(f"metal_diff: reading {args.final}")
    cells, pins, nets = read_def(args.final)
    if not base_cells or not cells or not base_nets or not nets:
        sys.exit("metal_diff: a DEF has no components or no nets")

    # Cells and pins
    added = sorted(set(cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(cells))
    changed = []
    for name in sorted(set(cells) & set(base_cells)):
        if cells[name] != base_cells[name]:
            changed.append(f"{name}: {base_cells[name]} -> {cells[name]}")
    pins_changed = sorted(name for name in set(pins) | set(base_pins) if pins.get(name) != base_pins.get(name))

    # Nets, their connections and their wires by layer
    new_nets = sorted(set(nets) - set(base_nets))
    lost_nets = sorted(set(base_nets) - set(nets))
    reconnected = []
    rerouted = []
    layers = defaultdict(int)
    layer_nets = defaultdict(list)
    for name in sorted(set(nets) | set(base_nets)):
        before = base_nets.get(name, ([], {}))
        after = nets.get(name, ([], {}))
        if before[0] != after[0]:
            reconnected.append(name)
        if before[1] != after[1]:
            rerouted.append(name)
            for layer in set(before[1]) | set(after[1]):
                if before[1].get(layer) != after[1].get(layer):
                    layers[layer] += 1
                    layer_nets[layer].append(name)
    special = [name for name in rerouted if name.startswith("special ")]

    # Layers above the top layer, and layers that the stack does not name,
    # must keep their wires
    over = []
    if args.top_layer:
        allowed = stack[:stack.index(args.top_layer) + 1]
        over = [layer for layer in stack[len(allowed):] if layer in layers]
        over += sorted(layer for layer in layers if layer not in stack)
    changed_layers = [layer for layer in stack if layer in layers] + sorted(set(layers) - set(stack))
    strays = []
    if touched is not None:
        strays = [name for name in rerouted + reconnected if name.replace("\\", "") not in touched]

    lines = [
        f"base   {args.base}",
        f"final  {args.final}",
        "",
        f"cells added {len(added)}, removed {len(removed)}, moved or changed {len(changed)}",
        f"pins changed {len(pins_changed)}",
        f"nets added {len(new_nets)}, removed {len(lost_nets)}, reconnected {len(reconnected)}, rerouted {len(rerouted)}",
        f"supply nets changed {len(special)}",
        f"nets changed that the change did not touch {len(strays) if touched is not None else 'not checked'}",
        f"layers changed {' '.join(changed_layers) or 'none'}",
        f"layers changed above {args.top_layer} {len(over)}" if args.top_layer else "layer bound not checked",
        "",
        "layers whose wires changed (nets):",
    ]
    lines += [f"  {layer:10s} {layers[layer]}" for layer in changed_layers]
    lines += ["", "nets added:"] + [f"  {name}" for name in new_nets]
    lines += ["", "nets rerouted:"] + [f"  {name}" for name in rerouted]
    for title, items in (("cells added", added), ("cells removed", removed), ("cells moved or changed", changed),
                         ("pins changed", pins_changed), ("nets removed", lost_nets),
                         (f"wires changed above {args.top_layer}",
                          [f"{layer}: {', '.join(layer_nets[layer])}" for layer in over]),
                         ("nets changed that the change did not touch", strays)):
        if items:
            lines += ["", f"{title}:"] + [f"  {item}" for item in items[:50]]
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[3:12 + len(layers)]))

    faults = len(added) + len(removed) + len(changed) + len(pins_changed) + len(lost_nets) + len(special) + len(strays)
    if over:
        faults += len(over)
        print(f"metal_diff: wires changed above {args.top_layer} on {', '.join(over)}")
    if faults:
        sys.exit(f"metal_diff: FAIL, {faults} changes outside the touched signal nets' metal"
                 + (f" up to {args.top_layer}" if args.top_layer else "") + f"; report {args.report}")
    print(f"metal_diff: PASS, cells, pins and supplies as in the base layout"
          + (", no untouched net changed" if touched is not None else "")
          + (f", no wire changed above {args.top_layer}" if args.top_layer else "") + f"; report {args.report}")


if __name__ == "__main__":
    main()
