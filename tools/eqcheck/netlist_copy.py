#!/usr/bin/env python3
# Netlist copy without some output ports

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"netlist_copy: no module header in {source}")
    for port in ports:
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"netlist_copy: {source} has no port {port}")
        kept = ", ".join(name for name in names if name != port)
        text = text[: header.start(1)] + kept + text[header.end(1):]
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
        if count != 1:
            sys.exit(f"netlist_copy: found {count} declarations of {port}")
        header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    open(target, "w").write(text)
    print(f"netlist_copy: {target} without {', '.join(ports)}")


if __name__ == "__main__":
    main()
