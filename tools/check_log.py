#!/usr/bin/env python3
# Stop a stage on messages that mark a broken step

import re
import sys

# Messages of each tool that a stage must not leave behind
STOPS = {
    "synthesis": [
        r"^ERROR:",
        r"\[SDC-00[0-9]+\]",
        r"\[OUT-011\]",
    ],
    "layout": [
        r"\[ERROR ",
        r"\[WARNING STA-0(366|349|363|471|473|350|351)\]",
        r"\[WARNING ODB-0045\]",
        r"\[WARNING DPL-",
        r"\[WARNING PDN-",
    ],
}


def main():
    kind, path = sys.argv[1:]
    patterns = [re.compile(pattern) for pattern in STOPS[kind]]
    found = [line.rstrip() for line in open(path, errors="replace") if any(p.search(line) for p in patterns)]
    for line in found[:20]:
        print(f"{path}: {line}")
    if found:
        sys.exit(f"check_log: {len(found)} lines in {path} stop the flow")
    print(f"check_log: {path} is clean")


if __name__ == "__main__":
    main()
