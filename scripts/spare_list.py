#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import (InputError, TIE_ROLE, cluster_clocks, drive_figures, find_clusters, read_inputs,  # noqa: E402
                          read_used)

COLUMNS = ("instance", "master", "x_um", "y_um", "orientation", "cluster", "clock", "drives_um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--used", help="the change's list of used spare cells")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    columns = COLUMNS + (("used",) if arguments.used else ())

    try:
        paths = [arguments.def_path, arguments.settings] + arguments.lef + arguments.liberty
        paths += [arguments.used] if arguments.used else []
        settings, roles, _, library, design, netlist = read_inputs(arguments, paths)
        clusters, extra = find_clusters(design, settings["spare_prefix"], roles)
        if not clusters:
            raise InputError(f"{arguments.def_path} holds no spare clusters")
        if extra:
            raise InputError(f"spare instances outside every cluster: {', '.join(extra[:5])}")
        clocks = cluster_clocks(netlist, clusters)
        untraced = [str(index) for index, clock in sorted(clocks.items()) if clock is None]
        if untraced:
            raise InputError(f"clusters {', '.join(untraced)} are on no traced clock")
        # What each master drives: the wire within the transition limit at SS into the
        # heaviest spare data input, for every master with a data output.
        driving = sorted({master for role, master in roles.items() if role != TIE_ROLE})
        (pin_load, pin_master, pin_name), drives = drive_figures(library, roles, settings, driving)

        # Used cells, whose connections the spare check compares with the DEF
        used = set()
        if arguments.used:
            spares = {name for members in clusters.values() for name in members.values()}
            for instance, master, _, _ in read_used(arguments.used):
                if instance not in spares:
                    raise InputError(f"{arguments.used} lists {instance}, which is not a spare cell")
                if design.components[instance][0] != master:
                    raise InputError(f"{arguments.used} lists {instance} as {master}, "
                                     f"not {design.components[instance][0]}")
                used.add(instance)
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
            carried = f"{drives[master][1]:.1f}" if master in drives else "-"
            row = (name, master, f"{place[0]:.3f}", f"{place[1]:.3f}", place[2], str(index), clocks[index], carried)
            rows.append(row + (("yes" if name in used else "no",) if arguments.used else ()))
    widths = [max(len(row[column]) for row in rows + [columns]) for column in range(len(columns))]
    numeric = {"x_um", "y_um", "cluster", "drives_um"}
    with open(arguments.output, "w") as handle:
        handle.write(f"# Spare cells of {design.name}, written by scripts/spare_list.py from {arguments.def_path}\n")
        handle.write(f"# drives_um: the wire that the cell's output carries within {float(settings['spare_slew_limit']):g} ps "
                     f"of transition at SS, from a {float(settings['spare_slew_limit']):g} ps input, at "
                     f"{float(settings['spare_wire_cap']):g} fF/um into the heaviest spare data input "
                     f"({pin_master} {pin_name}, {pin_load:.3f} fF); a longer connection needs a spare BUFx2 "
                     f"as a repeater. The tie cell drives only its tie net.\n")
        if arguments.used:
            handle.write(f"# used: yes for a cell that the change connects, from {arguments.used}; the others "
                         "are as the base left them.\n")
        for row in [columns] + rows:
            cells = [value.rjust(width) if columns[column] in numeric else value.ljust(width)
                     for column, (value, width) in enumerate(zip(row, widths))]
            handle.write("  ".join(cells).rstrip() + "\n")
    counts = ", ".join(f"{sum(1 for clock in clocks.values() if clock == name)} on {name}"
                       for name in sorted(set(clocks.values())))
    marked = f", {len(used)} used" if arguments.used else ""
    print(f"spare list: {len(rows)} cells of {len(clusters)} clusters ({counts}){marked} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
