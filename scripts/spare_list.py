#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import (InputError, TIE_ROLE, cluster_clocks, find_clusters, read_inputs)  # noqa: E402

COLUMNS = ("instance", "master", "x_um", "y_um", "orientation", "cluster", "clock")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        paths = [arguments.def_path, arguments.settings] + arguments.lef + arguments.liberty
        settings, roles, _, _, design, netlist = read_inputs(arguments, paths)
        clusters, extra = find_clusters(design, settings["spare_prefix"], roles)
        if not clusters:
            raise InputError(f"{arguments.def_path} holds no spare clusters")
        if extra:
            raise InputError(f"spare instances outside every cluster: {', '.join(extra[:5])}")
        clocks = cluster_clocks(netlist, clusters)
        untraced = [str(index) for index, clock in sorted(clocks.items()) if clock is None]
        if untraced:
            raise InputError(f"clusters {', '.join(untraced)} are on no traced clock")
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"FAIL spare list: {error}")
        return 1

    order = list(roles) + [TIE_ROLE]
    rows = []
    for index, members in sorted(clusters.items()):
        for role in sorted(members, key=order.index):
            name = members[role]
            master, place = design.components[name]
            if place is None:
                print(f"FAIL spare list: {name} is not placed")
                return 1
            rows.append((name, master, f"{place[0]:.3f}", f"{place[1]:.3f}", place[2], str(index), clocks[index]))
    widths = [max(len(row[column]) for row in rows + [COLUMNS]) for column in range(len(COLUMNS))]
    numeric = {"x_um", "y_um", "cluster"}
    with open(arguments.output, "w") as handle:
        handle.write(f"# Spare cells of {design.name}, written by scripts/spare_list.py from {arguments.def_path}\n")
        for row in [COLUMNS] + rows:
            cells = [value.rjust(width) if COLUMNS[column] in numeric else value.ljust(width)
                     for column, (value, width) in enumerate(zip(row, widths))]
            handle.write("  ".join(cells).rstrip() + "\n")
    counts = ", ".join(f"{sum(1 for clock in clocks.values() if clock == name)} on {name}"
                       for name in sorted(set(clocks.values())))
    print(f"spare list: {len(rows)} cells of {len(clusters)} clusters ({counts}) in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
