#!/usr/bin/env python3
# Parasitics of one corner

import argparse
import re
import shutil
import sys

CAPACITANCE_UNIT = re.compile(r"^\*C_UNIT\s+(\S+)\s+(\S+)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--capacitance", type=float, required=True)
    args = parser.parse_args()

    # Scale every capacitance through the header's unit, and copy the rest
    with open(args.spef) as source, open(args.output, "w") as output:
        found = 0
        for line in source:
            match = CAPACITANCE_UNIT.match(line)
            if match:
                value, unit = match.groups()
                line = f"*C_UNIT {float(value) * args.capacitance:g} {unit}\n"
                found += 1
            output.write(line)
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
        if found != 1:
            sys.exit(f"scale_spef: {found} *C_UNIT lines in the header of {args.spef}, expected one")
        shutil.copyfileobj(source, output, 1 << 24)
    print(f"scale_spef: {args.output} has the capacitance of {args.spef} times {args.capacitance:g}")


if __name__ == "__main__":
    main()
