#!/usr/bin/env python3
# Constraints of the hand-off views

import argparse
import re
import sys

HELPER = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")
ARRIVAL_SET = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
ARRIVAL_USE = re.compile(r"\{\*\}\$(\w+)")
OBJECT_SET = re.compile(r"^\s*set\s+(\w+)\s+(\[get_(?:ports|pins|cells|nets|clocks)\s.*\])\s*$")
VARIABLE_USE = re.compile(r"\$(\w+)\b")
PROPAGATE_BLOCK = re.compile(
    r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n(\s*set_propagated_clock [^\n]*)\n\}\n",
    re.M)
LEFTOVERS = ("at_mean_arrival", "mean_clock_arrival", "{*}", "source ", "clock_tree_built", "$")


def commands(text):
    return text.replace("\\\n", " ").splitlines()


def without(text, command):
    kept = [line for line in commands(text) if not line.lstrip().startswith(command)]
    dropped = len(commands(text)) - len(kept)
    if not dropped:
        sys.exit(f"handoff_sdc: no {command} line to drop")
    print(f"handoff_sdc: {dropped} {command} lines dropped")
    return "\n".join(kept) + "\n"


def shifted(line, arrival):
    words = line.split()
    command = words[0]
    if command not in ("set_input_delay", "set_output_delay"):
        sys.exit(f"handoff_sdc: clock arrival used outside a port delay: {line.strip()}")
    sign = 1 if command == "set_input_delay" else -1
    for index, word in enumerate(words[:-1]):
        if word in ("-max", "-min"):
            try:
                value = float(words[index + 1])
            except ValueError:
                sys.exit(f"handoff_sdc: delay is not a number: {line.strip()}")
            time = arrival["late" if word == "-max" else "early"]
            words[index + 1] = f"{value + sign * time:.3f}"
            indent = line[:len(line) - len(line.lstrip())]
            return indent + " ".join(words)
    sys.exit(f"handoff_sdc: port delay without -max or -min: {line.strip()}")


def literal(text, arrivals, corner):
    text, count = PROPAGATE_BLOCK.subn(lambda match: match.group(1).strip() + "\n", text)
    if count != 1:
        sys.exit("handoff_sdc: the conditional set_propagated_clock block was not found once")
    names = {}
    objects = {}
    lines = []
    for line in commands(text):
        if HELPER.match(line):
            lines.append("# Port delays add the clock's late (-max) or early (-min) arrival at the register")
            lines.append(f"# nearest the mean arrival, at the {corner} corner:")
            for clock, arrival in arrivals.items():
                lines.append(f"#   {clock} at {arrival['register']}: late {arrival['late']:.3f} ns, "
                             f"early {arrival['early']:.3f} ns")
            continue
        match = ARRIVAL_SET.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                sys.exit(f"handoff_sdc: no arrival measured for clock {clock}")
            names[variable] = clock
            continue

        # Write each object list in place of the variable that holds it
        match = OBJECT_SET.match(line)
        if match:
            objects[match.group(1)] = match.group(2)
            continue
        for variable in VARIABLE_USE.findall(line):
            if variable in objects:
                line = line.replace(f"${variable}", objects[variable])
        uses = ARRIVAL_USE.findall(line)
        if uses:
            if len(uses) != 1 or uses[0] not in names:
                sys.exit(f"handoff_sdc: unknown clock arrival in: {line.strip()}")
            clock = names[uses[0]]
            line = shifted(ARRIVAL_USE.sub(f"-clock {clock}", line), arrivals[clock])
        lines.append(line)
    body = "\n".join(line for line in lines if not line.lstrip().startswith("#"))
    if re.search(r"^\s*(set|if|proc|foreach)\s", body, re.M):
        sys.exit("handoff_sdc: a Tcl command is left in the literal constraints")
    for word in LEFTOVERS:
        if word in body:
            sys.exit(f"handoff_sdc: '{word}' is left in the literal constraints")
    return "\n".join(lines) + "\n"


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4:
            sys.exit(f"handoff_sdc: unreadable arrival line in {path}: {line.strip()}")
        arrivals[words[0]] = {"late": float(words[1]), "early": float(words[2]), "register": words[3]}
    if not arrivals:
        sys.exit(f"handoff_sdc: no arrivals in {path}")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("model", "no_derate", "wrapper", "literal"))
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--arrivals")
    parser.add_argument("--corner")
    parser.add_argument("--design", help="the cell that the literal constraints name")
    args = parser.parse_args()

    text = open(args.sdc).read()
    if args.kind == "model":
        head = f"# Written by scripts/handoff_sdc.py from {args.sdc}, without port drivers\n"
        body = without(text, "set_driving_cell")
    elif args.kind == "no_derate":
        head = f"# Written by scripts/handoff_sdc.py from {args.sdc}, without on-chip variation derates\n"
        body = without(text, "set_timing_derate")
    elif args.kind == "wrapper":
        # Drop the design's name, because the wrapper is the linked top and a
        # current_design that names another cell draws a warning
        head = f"# Written by scripts/handoff_sdc.py from {args.sdc}, for a wrapper around the timing view\n"
        body = without(text, "current_design")
    else:
        if not args.arrivals or not args.corner or not args.design:
            sys.exit("handoff_sdc: literal constraints need --arrivals, --corner and --design")
        arrivals = read_arrivals(args.arrivals)
        head = (f"# Written by scripts/handoff_sdc.py from {args.sdc} for the {args.corner} corner of the routed design\n"
                f"current_design {args.design}\n\n")
        body = literal(text, arrivals, args.corner)
    with open(args.output, "w") as output:
        output.write(head + body)
    print(f"handoff_sdc: wrote {args.output}")


if __name__ == "__main__":
    main()
