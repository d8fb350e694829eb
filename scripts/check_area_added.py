#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_utilization import read_def, read_lefs  # noqa: E402


def cell_area(path, masters, sites):
    """Standard cells and taps of a DEF, without macros, fill and decap."""
    _, components = read_def(path, sites)
    count, area = 0, 0.0
    for name, master, _ in components:
        if master not in masters or masters[master]["size"] is None:
            raise ValueError(f"{master} of {name} has no LEF size")
        kind = masters[master]["class"]
        if kind.startswith("BLOCK") or kind == "CORE SPACER":
            continue
        width, height = masters[master]["size"]
        count += 1
        area += width * height
    return count, area


def main():
    parser = argparse.ArgumentParser(description="Cell area that the clock tree, hold repair and the routed rounds add to the detailed placement.")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--routed", required=True, help="DEF of the routed block")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max", type=float, required=True, help="um2")
    args = parser.parse_args()

    try:
        for path in [args.placed, args.routed] + args.lef:
            if not os.path.exists(path):
                raise ValueError(f"missing {path}")
        masters, sites = read_lefs(args.lef)
        placed = cell_area(args.placed, masters, sites)
        routed = cell_area(args.routed, masters, sites)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL area added: {error}")
        return 1

    added = routed[1] - placed[1]
    print(f"{'placed':<8} {placed[0]:>7} cells {placed[1]:>9.1f} um2")
    print(f"{'routed':<8} {routed[0]:>7} cells {routed[1]:>9.1f} um2")
    print(f"{'added':<8} {routed[0] - placed[0]:>7} cells {added:>9.1f} um2")
    if added > args.max:
        print(f"FAIL area added: {added:.1f} um2 after detailed placement, more than {args.max:g} um2")
        return 1
    print(f"PASS area added: {added:.1f} um2 after detailed placement, at most {args.max:g} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
