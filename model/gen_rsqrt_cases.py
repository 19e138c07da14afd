#!/usr/bin/env python3
"""Reciprocal square root test vectors.

Writes tests/cases/rsqrt.hex, which is generated: rerun this script instead of editing it.
Each line is one 17-digit hex word for $readmemh:

    digits 0-9     input value v (40 bits)
    digits 10-14   expected result g (17 bits)
    digits 15-16   expected shift z, two's complement in 8 bits

where (g, z) = rsqrtn(v). The file ends with a line of 17 F's.
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from htd_arith import rsqrt, rsqrtn  # noqa: E402

VALUE_LIMIT = 1 << 40
PIVOT_LIMIT = 1 << 26
NORM_LIMIT = 1 << 39
K = 28
SEED = 20
LOG_UNIFORM = 1600
UNIFORM = 400
NEAR_TIES = 300
BOUNDARY_VALUES = 40
SENTINEL = "F" * 17


def neighbours(spread):
    values = set()
    for bit in range(VALUE_LIMIT.bit_length()):
        for offset in range(-spread, spread + 1):
            candidate = (1 << bit) + offset
            if 1 <= candidate < VALUE_LIMIT:
                values.add(candidate)
    return values


def log_uniform(rng):
    bits = rng.randrange(1, VALUE_LIMIT.bit_length())
    return rng.randrange(1 << (bits - 1), 1 << bits)


def near_ties(rng):
    """Scaled values where 2^28 / sqrt(v) lies close to a half."""
    values = set()
    while len(values) < NEAR_TIES:
        root = rsqrt(rng.randrange(1 << 22, 1 << 24), K)
        centre = round((1 << (2 * K + 2)) / (2 * root - 1) ** 2)
        for candidate in (centre - 1, centre, centre + 1):
            if (1 << 22) <= candidate < (1 << 24):
                values.add(candidate)
    return values


def rounding_values(rng):
    """Values whose own rounding decides the result.

    Each scaled value below changes the result by one when it grows by one, and the
    value sits exactly halfway, or just past halfway, under every shift that fits.
    """
    values = set()
    while len(values) < 8 * BOUNDARY_VALUES:
        scaled = rng.randrange(1 << 22, 1 << 24)
        if rsqrt(scaled, K) == rsqrt(scaled + 1, K):
            continue
        for shift in range(1, 9):
            half = 1 << (2 * shift - 1)
            value = (scaled << (2 * shift)) + half
            if value >= VALUE_LIMIT:
                break
            values.add(value)
            values.add(value + 1 if scaled % 2 == 0 else value - 1)
    return values


def edge_values():
    values = {1, 2, 3, 63, 64, 65, (1 << 22) - 1, 1 << 22, 1 << 24, PIVOT_LIMIT - 1, NORM_LIMIT - 1,
              VALUE_LIMIT - 1}
    values |= set(range(1, 300))
    values |= set(range(1 << 22, (1 << 22) + 200))
    values |= set(range((1 << 24) - 20, (1 << 24) + 20))
    values |= neighbours(3)
    for bits in range(25, 41):
        values.add((1 << bits) - 1)
    for shift in range(2, 18, 2):
        # put the rounding of the value exactly halfway
        for base in ((1 << 22) + 1, (1 << 22) + 2, (1 << 23) + 1, (1 << 23) + 2, (1 << 24) - 1):
            values.add((base << shift) - (1 << (shift - 1)))
    return values


def line(value):
    result, shift = rsqrtn(value)
    return f"{value:010X}{result:05X}{shift & 0xFF:02X}"


def main():
    rng = random.Random(SEED)
    root = Path(__file__).resolve().parent.parent
    target = root / "tests" / "cases" / "rsqrt.hex"

    # Collect the values
    values = edge_values()
    print(f"edge values: {len(values)}")
    values |= near_ties(rng)
    values |= rounding_values(rng)
    print(f"with rounding cases: {len(values)}")
    for _ in range(LOG_UNIFORM):
        values.add(log_uniform(rng))
    for _ in range(UNIFORM):
        values.add(rng.randrange(1, PIVOT_LIMIT))
        values.add(rng.randrange(1, NORM_LIMIT))
    print(f"with random values: {len(values)}")

    # Shuffle and write
    ordered = sorted(values)
    rng.shuffle(ordered)
    lines = [line(value) for value in ordered]
    lines.append(SENTINEL)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(lines) - 1} vectors to {target.relative_to(root)}")


if __name__ == "__main__":
    main()
