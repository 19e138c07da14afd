#!/usr/bin/env python3
"""Compare two GDSII streams record by record, time stamps aside.

BGNLIB and BGNSTR records hold the dates at which a library and each cell
were written, so two streams of the same layout differ there. Every other
record must be equal, byte for byte and in the same order. Exit 0 when the
streams are equal, 1 when they differ, 2 when a file can't be read.

    scripts/gds_compare.py A.gds B.gds
"""

import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
STAMPED = {BGNLIB, BGNSTR}
NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x05: "BGNSTR", 0x06: "STRNAME",
         0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT",
         0x0D: "LAYER", 0x0E: "DATATYPE", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME"}


def records(path):
    """Yield (offset, type, body) for each record, ENDLIB included."""
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset} does not fit")
        kind = data[offset + 2]
        yield offset, kind, data[offset + 2:offset + length]
        offset += length
        if kind == ENDLIB:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    first, second = sys.argv[1:]
    count = 0
    stamps = 0
    try:
        pairs = zip(records(first), records(second))
        for (offset_a, kind_a, body_a), (offset_b, kind_b, body_b) in pairs:
            count += 1
            if kind_a != kind_b:
                print(f"gds_compare: record {count} is {NAMES.get(kind_a, hex(kind_a))} at byte {offset_a} "
                      f"of {first} and {NAMES.get(kind_b, hex(kind_b))} at byte {offset_b} of {second}")
                return 1
            if kind_a in STAMPED:
                stamps += 1
                if len(body_a) != len(body_b):
                    print(f"gds_compare: record {count} ({NAMES[kind_a]}) differs in length")
                    return 1
                continue
            if body_a != body_b:
                print(f"gds_compare: record {count} ({NAMES.get(kind_a, hex(kind_a))}) differs, "
                      f"at byte {offset_a} of {first} and {offset_b} of {second}")
                return 1
        # Both streams must end together: count what remains of each
        rest_a = sum(1 for _ in records(first)) - count
        rest_b = sum(1 for _ in records(second)) - count
        if rest_a or rest_b:
            print(f"gds_compare: after {count} equal records, {first} has {rest_a} more and "
                  f"{second} {rest_b} more")
            return 1
    except (OSError, ValueError) as error:
        print(f"gds_compare: {error}")
        return 2
    print(f"gds_compare: equal, {count} records, {stamps} time stamp records not compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
