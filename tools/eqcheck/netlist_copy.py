#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import re
import sys

HEADER = re.compile(r"\bmodule\s+\w+\s*\((.*?)\);", re.S)


def drop_port(text, port):
    header = HEADER.search(text)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"netlist_copy: no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
    if count != 1:
        sys.exit(f"netlist_copy: found {count} declarations of {port}")
    return text


def bypass(text, master, source, target):
    instance = re.compile(r"^\s*" + re.escape(master) + r"\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    count = 0
    while True:
        match = instance.search(text)
        if not match:
            break
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(2)))
        if not pins.get(source) or not pins.get(target):
            sys.exit(f"netlist_copy: {match.group(1)} has no {source} or {target} connection")
        text = text[: match.start()] + f"\n  assign {pins[target]} = {pins[source]} ;\n" + text[match.end():]
        count += 1
    return text, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--bypass", action="append", default=[], metavar="MASTER:INPUT:OUTPUT")
    args = parser.parse_args()

    text = open(args.source).read()
    if not HEADER.search(text):
        sys.exit(f"netlist_copy: no module header in {args.source}")
    for port in args.drop_port:
        text = drop_port(text, port)
        print(f"netlist_copy: port {port} taken off")
    for rule in args.bypass:
        master, source, target = rule.split(":")
        text, count = bypass(text, master, source, target)
        print(f"netlist_copy: {count} {master} replaced by a wire from {source} to {target}")
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
