#!/usr/bin/env python3
"""Delay per area of hold cell candidates at FF and their output transition at SS."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_body(text, cell):
    start = re.search(r"cell\s*\(\s*%s\s*\)\s*\{" % re.escape(cell), text)
    if not start:
        raise SystemExit("cell %s is not in the library" % cell)
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start.end():index]
    raise SystemExit("cell %s has no end" % cell)


def table(body, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);\s*values\s*\((.*?)\);", body, re.S)
    if not match:
        raise SystemExit("no %s table" % name)
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    return slews, loads, rows


def interpolate(points, values, x):
    for index in range(len(points) - 1):
        if x <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            fraction = (x - low) / (high - low)
            return values[index] + fraction * (values[index + 1] - values[index])
    return values[-1]


def lookup(body, name, slew, load):
    slews, loads, rows = table(body, name)
    column = [interpolate(loads, row, load) for row in rows]
    return interpolate(slews, column, slew)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fast", nargs="+", required=True, help="FF Liberty files")
    parser.add_argument("--slow", nargs="+", required=True, help="SS Liberty files")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--slew", type=float, default=10.0, help="input slew in ps")
    parser.add_argument("--load", type=float, default=1.44, help="load in fF for the delay at FF")
    parser.add_argument("--slow-loads", type=float, nargs="+", default=[1.44, 5.76, 11.52])
    args = parser.parse_args()

    fast_text = "".join(read_text(path) for path in args.fast)
    slow_text = "".join(read_text(path) for path in args.slow)
    header = "%-22s %8s %10s %12s" % ("cell", "um2", "FF ps", "ps per um2")
    header += "".join(" %11s" % ("SS tr %.2ffF" % load) for load in args.slow_loads)
    print(header)
    for cell in args.cells:
        fast = cell_body(fast_text, cell)
        slow = cell_body(slow_text, cell)
        area = float(re.search(r"area\s*:\s*([0-9.]+)", fast).group(1))
        delay = (lookup(fast, "cell_rise", args.slew, args.load) + lookup(fast, "cell_fall", args.slew, args.load)) / 2
        line = "%-22s %8.4f %10.1f %12.0f" % (cell, area, delay, delay / area)
        for load in args.slow_loads:
            transition = max(lookup(slow, "rise_transition", args.slew, load), lookup(slow, "fall_transition", args.slew, load))
            line += " %11.1f" % transition
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
