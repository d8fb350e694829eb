#!/usr/bin/env python3
import argparse
import csv
import json
import os
import sys

# STAGES
# The synthesized netlist, then every saved stage of the layout in flow order
STAGES = [
    "synth", "1_floorplan", "2_pdn", "3_scan_swap", "3_1_spares", "4_place_global", "5_scan_stitch",
    "6_place_detail", "7_1_tree", "7_2_restitch", "7_cts", "9_route", "10_eco",
]
PLACED = "6_place_detail"
ROUTED = "10_eco"
AFTER_TREE = ("7_cts", "9_route", "10_eco")
POINTS = {"synthesis": "synth", "placed": PLACED, "routed": ROUTED}

# CLASSES
# A row marked False counts cells that another row holds, and its area is their
# change of area alone.
CLASSES = [
    ("registers", "registers (as synthesized)", True),
    ("scan_swap", "scan growth: flop swap", False),
    ("lockup", "scan growth: lockup latches", True),
    ("clock_gates", "clock gates", True),
    ("logic", "logic", True),
    ("taps", "taps and endcaps", True),
    ("spares", "spare cells", True),
    ("global_buffers", "global placement repair: buffers and inverters", True),
    ("global_resizes", "global placement repair: resizes", False),
    ("port_buffers", "port buffers", True),
    ("scan_enable", "detailed placement: scan enable tree", True),
    ("electrical_buffers", "detailed placement: electrical repair buffers", True),
    ("timing_buffers", "detailed placement: timing repair buffers", True),
    ("rebuilt", "detailed placement: rebuilt logic (remap cones)", True),
    ("placement_resizes", "detailed placement: resizes (electrical and timing)", False),
    ("clock", "clock tree and its taps", True),
    ("hold", "hold cells", True),
    ("tree_buffers", "repair after the tree: buffers and inverters", True),
    ("tree_rebuilt", "repair after the tree: rebuilt logic", True),
    ("tree_resizes", "repair after the tree: resizes", False),
]
LABELS = {key: label for key, label, _ in CLASSES}
ADDS_CELLS = {key: adds for key, _, adds in CLASSES}
BUFFER_CLASSES = ("global_buffers", "port_buffers", "scan_enable", "electrical_buffers", "timing_buffers", "tree_buffers")
RESIZE_CLASS = {"4_place_global": "global_resizes", PLACED: "placement_resizes"}
RESIZE_CLASS.update({stage: "tree_resizes" for stage in AFTER_TREE})

# Instance names that the repair steps and the scan stitching give their new cells
ELECTRICAL_PREFIX = "load_slew"
TIMING_PREFIX = "rebuffer"
REBUILT_PREFIX = "remap"
HOLD_PREFIX = "hold"
LOCKUP_PREFIX = "scan_lockup"
SCAN_ENABLE_PREFIX = "scan_enable_"

WIDTH = 52


def fail(message):
    sys.exit(f"FAIL area table: {message}")


def read_cells(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    cells = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            row["area"] = float(row.pop("area_um2"))
            for flag in ("register", "buffer", "port", "clock", "hold_master"):
                row[flag] = row[flag] == "1"
            cells[row.pop("name")] = row
    if not cells:
        fail(f"{path} holds no cells")
    return cells


def read_def_area(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        rows = {row["kind"]: (int(row["cells"]), float(row["area_um2"])) for row in csv.DictReader(stream, delimiter="\t")}
    if "cell" not in rows or "tap" not in rows:
        fail(f"{path} gives no cell or tap area")
    return rows


def read_slacks(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        slacks = {row["name"]: None if row["setup_ps"] == "untimed" else float(row["setup_ps"])
                  for row in csv.DictReader(stream, delimiter="\t")}
    summary = os.path.splitext(path)[0] + ".txt"
    timer = None
    references = []
    with open(summary) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst_setup_ps":
                timer = float(fields[1])
            elif fields[0] == "reference" and len(fields) == 4:
                references.append(fields[1:])
    if timer is None:
        fail(f"{summary} gives no worst setup slack")
    return slacks, timer, references


def origin_class(stage, name, cell):
    """Class of a cell by the stage in which it first appears, or None."""
    if stage == "synth":
        if cell["master"].startswith("ICG"):
            return "clock_gates"
        return "registers" if cell["register"] else "logic"
    if cell["kind"] == "tap":
        return "taps" if stage == "1_floorplan" else None
    if stage == "3_1_spares":
        return "spares"
    if stage == "4_place_global":
        return "global_buffers"
    if stage == "5_scan_stitch" and name.startswith(LOCKUP_PREFIX):
        return "lockup"
    if stage == PLACED:
        if cell["port"] and cell["buffer"]:
            return "port_buffers"
        if name.startswith(SCAN_ENABLE_PREFIX):
            return "scan_enable"
        if name.startswith(ELECTRICAL_PREFIX):
            return "electrical_buffers"
        if name.startswith(TIMING_PREFIX):
            return "timing_buffers"
        if name.startswith(REBUILT_PREFIX):
            return "rebuilt"
    if stage == "7_1_tree":
        return "clock"
    if stage in AFTER_TREE:
        if name.startswith(HOLD_PREFIX):
            return "hold"
        if name.startswith(REBUILT_PREFIX):
            return "tree_rebuilt"
        if name.startswith((ELECTRICAL_PREFIX, TIMING_PREFIX)):
            return "tree_buffers"
    return None


def trace(stages, point):
    """Each cell present at the stage of the point, with its class, its unit, the area
    of its first master and each later change of master as (class, before, after)."""
    last = STAGES.index(point)
    cells = {}
    unknown = []
    for name, cell in stages[point].items():
        if cell["kind"] == "macro":
            continue
        first = last
        while first > 0 and name in stages[STAGES[first - 1]]:
            first -= 1
        start = stages[STAGES[first]][name]
        key = origin_class(STAGES[first], name, start)
        if key is None:
            unknown.append(f"{name} ({start['master']}) first in {STAGES[first]}")
            continue
        changes = []
        for index in range(first + 1, last + 1):
            stage = STAGES[index]
            before = stages[STAGES[index - 1]][name]
            after = stages[stage][name]
            if after["master"] == before["master"]:
                continue
            if key in ("hold", "clock"):
                target = key
            elif stage == "3_scan_swap" and key == "registers":
                target = "scan_swap"
            elif stage in RESIZE_CLASS:
                target = RESIZE_CLASS[stage]
            else:
                unknown.append(f"{name} changes master in {stage}")
                continue
            changes.append((target, before["area"], after["area"]))
        cells[name] = {"class": key, "base": start["area"], "changes": changes, "area": cell["area"],
                       "unit": "clock" if key == "clock" else cell["unit"], "buffer": cell["buffer"]}
    if unknown:
        fail(f"{len(unknown)} cells fit no class at {point}, such as {'; '.join(unknown[:3])}")
    return cells


def class_table(cells):
    table = {key: {"cells": 0, "area": 0.0, "before": 0.0, "after": 0.0, "names": set()} for key in LABELS}
    for name, entry in cells.items():
        row = table[entry["class"]]
        row["cells"] += 1
        row["area"] += entry["base"]
        row["names"].add(name)
        for target, before, after in entry["changes"]:
            row = table[target]
            row["area"] += after - before
            if target != entry["class"]:
                row["cells"] += 1
                row["before"] += before
                row["after"] += after
                row["names"].add(name)
    return table


def unit_table(cells):
    table = {}
    for name, entry in cells.items():
        row = table.setdefault(entry["unit"], {"cells": 0, "area": 0.0, "names": set()})
        row["cells"] += 1
        row["area"] += entry["area"]
        row["names"].add(name)
    return table


def macro_table(stages):
    table = {}
    for point, stage in POINTS.items():
        for name, cell in stages[stage].items():
            if cell["kind"] == "macro":
                row = table.setdefault(cell["unit"], {}).setdefault(point, {"cells": 0, "area": 0.0, "names": set()})
                row["cells"] += 1
                row["area"] += cell["area"]
                row["names"].add(name)
    return table


def ledger(stages):
    rows = []
    for index in range(1, len(STAGES)):
        old = {name: cell for name, cell in stages[STAGES[index - 1]].items() if cell["kind"] != "macro"}
        new = {name: cell for name, cell in stages[STAGES[index]].items() if cell["kind"] != "macro"}
        added = [new[name]["area"] for name in new if name not in old]
        removed = [old[name]["area"] for name in old if name not in new]
        resized = [(old[name]["area"], new[name]["area"]) for name in new
                   if name in old and old[name]["master"] != new[name]["master"]]
        before = sum(pair[0] for pair in resized)
        after = sum(pair[1] for pair in resized)
        rows.append({"stage": STAGES[index], "added": len(added), "added_area": sum(added),
                     "removed": len(removed), "removed_area": sum(removed), "resized": len(resized),
                     "before": before, "after": after, "net": sum(added) - sum(removed) + after - before})
    return rows


def worst(names, slacks):
    if slacks is None:
        return "not run"
    timed = [slacks[name] for name in names if slacks.get(name) is not None]
    return min(timed) if timed else "untimed"


SLACK_BOUNDS = (50.0, 100.0, 200.0)
SLACK_LABELS = ("<50 ps", "50-100", "100-200", ">=200", "untimed")


def slack_bins(names, cells, slacks):
    """Area of the cells by their worst setup slack, in the bins of SLACK_LABELS."""
    bins = [0.0] * len(SLACK_LABELS)
    for name in names:
        slack = slacks.get(name)
        if not isinstance(slack, float):
            index = len(SLACK_LABELS) - 1
        else:
            index = next((number for number, bound in enumerate(SLACK_BOUNDS) if slack < bound), len(SLACK_BOUNDS))
        bins[index] += cells[name]["area"]
    return bins


def slack_text(value, digits=1):
    return value if isinstance(value, str) else f"{value:+.{digits}f}"


def counts_line(label, rows, slack, adds=True):
    parts = []
    for point in POINTS:
        row = rows.get(point, {"cells": 0, "area": 0.0})
        count = f"{row['cells']}" if adds else f"({row['cells']})"
        parts.append(f"{count:>7} {row['area']:9.2f}")
    return f"{label:{WIDTH}} {' '.join(parts)} {slack_text(slack):>12}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stages", required=True, help="folder of the cell lists, one STAGE.tsv a stage")
    parser.add_argument("--placed-def", required=True, help="cell area of the placed DEF")
    parser.add_argument("--routed-def", required=True, help="cell area of the routed DEF")
    parser.add_argument("--slack", help="worst setup slack of each routed cell; without it the slack is not run")
    parser.add_argument("--signoff-report", help="sign-off's report.json, whose setup slack the cells must meet")
    parser.add_argument("--tolerance-ps", type=float, default=0.5)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    stages = {stage: read_cells(os.path.join(arguments.stages, f"{stage}.tsv")) for stage in STAGES}
    placed_def = read_def_area(arguments.placed_def)
    routed_def = read_def_area(arguments.routed_def)
    failures = []

    # SYNTHESIS AGAINST THE FLOORPLAN
    added = [name for name in stages["1_floorplan"] if name not in stages["synth"]]
    lost = [name for name in stages["synth"] if name not in stages["1_floorplan"]]
    if lost or any(stages["1_floorplan"][name]["kind"] != "tap" for name in added):
        fail(f"the floorplan is not the synthesized netlist and taps ({len(lost)} cells lost, {len(added)} added)")

    # CLASSES AND UNITS
    points = {point: trace(stages, stage) for point, stage in POINTS.items()}
    classes = {point: class_table(cells) for point, cells in points.items()}
    units = {point: unit_table(cells) for point, cells in points.items()}
    for point, cells in points.items():
        total = sum(entry["area"] for entry in cells.values())
        summed = sum(row["area"] for row in classes[point].values())
        if abs(total - summed) > 1e-6:
            fail(f"the classes hold {summed:.4f} um2 at {point}, the cells {total:.4f} um2")
        for key in BUFFER_CLASSES:
            others = [name for name in classes[point][key]["names"] if not points[point][name]["buffer"]]
            if others:
                failures.append(f"{len(others)} cells of {LABELS[key]} are no buffer or inverter, such as {others[0]}")

    # EXACT AREAS
    for point, figures in (("placed", placed_def), ("routed", routed_def)):
        area = figures["cell"][1] + figures["tap"][1]
        database = sum(entry["area"] for entry in points[point].values())
        if abs(area - database) > 1e-3:
            failures.append(f"the {point} DEF holds {area:.4f} um2 of cells and taps, its database {database:.4f} um2")
    placed_area = placed_def["cell"][1] + placed_def["tap"][1]
    routed_area = routed_def["cell"][1] + routed_def["tap"][1]

    # HOLD CELLS
    # The hold class goes by name, as the hold class report does. A cell of a hold
    # master without such a name must be one that was placed before the tree and that
    # hold repair resized, such as a port buffer; its change counts among the resizes.
    routed = stages[ROUTED]
    hold_named = [name for name in routed if name.startswith(HOLD_PREFIX)]
    hold_masters = [name for name in routed if routed[name]["hold_master"]]
    unnamed = [name for name in hold_masters if not name.startswith(HOLD_PREFIX)]
    hold_resized = [name for name in unnamed if name in stages[PLACED]]
    added_unnamed = [name for name in unnamed if name not in stages[PLACED]]
    if added_unnamed:
        failures.append(f"{len(added_unnamed)} cells of a hold master added after placement are not named as hold cells, "
                        f"such as {added_unnamed[0]}")

    # SLACK
    slacks = None
    worst_cell = "not run"
    signoff_setup = None
    signoff_cells = None
    if arguments.signoff_report:
        if not os.path.exists(arguments.signoff_report):
            fail(f"{arguments.signoff_report} is missing")
        with open(arguments.signoff_report) as stream:
            figures = json.load(stream).get("figures", {})
        if "setup_slack_func_SS_ns" not in figures or "cell_area_um2" not in figures:
            fail(f"{arguments.signoff_report} gives no setup slack at SS in func mode or no cell area")
        signoff_setup = figures["setup_slack_func_SS_ns"] * 1000.0
        signoff_cells = figures["cell_area_um2"]
    if arguments.slack:
        if signoff_setup is None:
            fail("the cells are timed, but no sign-off report is given to hold them to")
        slacks, timer_worst, references = read_slacks(arguments.slack)
        missing = [name for name in points["routed"] if name not in slacks]
        if missing:
            fail(f"{len(missing)} routed cells have no slack, such as {missing[0]}")
        worst_cell = worst(points["routed"], slacks)
        if isinstance(worst_cell, str):
            fail("no routed cell has a timed pin")
        if abs(worst_cell - signoff_setup) > arguments.tolerance_ps:
            failures.append(f"the worst cell slack of {worst_cell:+.2f} ps is not sign-off's {signoff_setup:+.2f} ps "
                            f"within {arguments.tolerance_ps} ps")

    # TEXT
    lines = [arguments.title, ""] if arguments.title else []
    heading = f"{'cells':>7} {'um2':>9} {'cells':>7} {'um2':>9} {'cells':>7} {'um2':>9} {'SS func ps':>12}"
    lines.append(f"{'':{WIDTH}} {'synthesis':>17} {'placed':>17} {'routed':>17} {'worst setup':>12}")
    lines.append(f"{'class':{WIDTH}} {heading}")
    rows = []
    for key, label, adds in CLASSES:
        slack = worst(classes["routed"][key]["names"], slacks)
        lines.append(counts_line(label, {point: classes[point][key] for point in POINTS}, slack, adds))
        for point in POINTS:
            row = classes[point][key]
            rows.append(["class", label, point, row["cells"], f"{row['area']:.4f}",
                         "" if adds else f"{row['before']:.4f}", "" if adds else f"{row['after']:.4f}",
                         slack_text(slack, 2) if point == "routed" else ""])
    totals = {}
    for point in POINTS:
        totals[point] = {"cells": sum(row["cells"] for key, row in classes[point].items() if ADDS_CELLS[key]),
                         "area": sum(row["area"] for row in classes[point].values())}
        rows.append(["class", "total", point, totals[point]["cells"], f"{totals[point]['area']:.4f}", "", "",
                     slack_text(worst_cell, 2) if point == "routed" else ""])
    lines.append(counts_line("total", totals, worst_cell))
    lines += [
        "Counts in parentheses are cells that another row holds, and the area beside them is their change alone.",
        "A clock cell carries the slack of the paths that it launches.",
        "",
        f"{'resized cells':{WIDTH}} {'placed':>7} {'before':>9} {'after':>9} {'routed':>7} {'before':>9} {'after':>9}",
    ]
    for key, label, adds in CLASSES:
        if not adds:
            parts = [f"{classes[point][key]['cells']:>7} {classes[point][key]['before']:9.2f} {classes[point][key]['after']:9.2f}"
                     for point in ("placed", "routed")]
            lines.append(f"{label:{WIDTH}} {' '.join(parts)}")

    # AREA BY SLACK
    # Routed area of each class and unit by the worst setup slack of its cells, which
    # shows where area lies on paths that keep time in hand at the period.
    if slacks is not None:
        lines += ["", f"{'routed area by worst setup slack, SS func':{WIDTH}} "
                  + " ".join(f"{label:>9}" for label in SLACK_LABELS)]
        for table, names in (("class", [(key, label) for key, label, adds in CLASSES if adds]),
                             ("unit", [(unit, unit) for unit in sorted(units["routed"])])):
            for key, label in names:
                members = [name for name, entry in points["routed"].items() if entry[table] == key]
                if not members:
                    continue
                bins = slack_bins(members, points["routed"], slacks)
                lines.append(f"{table + ' ' + label:{WIDTH}} " + " ".join(f"{area:9.2f}" for area in bins))
                rows += [[f"{table} by slack", label, SLACK_LABELS[index], "", f"{area:.4f}", "", "", ""]
                         for index, area in enumerate(bins)]

    lines += ["", f"{'unit':{WIDTH}} {heading}"]
    for unit in sorted(set().union(*units.values()), key=lambda name: (-units["routed"].get(name, {"area": 0.0})["area"], name)):
        slack = worst(units["routed"].get(unit, {"names": ()})["names"], slacks)
        lines.append(counts_line(unit, {point: units[point][unit] for point in POINTS if unit in units[point]}, slack))
        for point in POINTS:
            row = units[point].get(unit, {"cells": 0, "area": 0.0})
            rows.append(["unit", unit, point, row["cells"], f"{row['area']:.4f}", "", "",
                         slack_text(slack, 2) if point == "routed" else ""])
    lines.append("The unit top holds cells that serve several units alike, or ports alone.")

    lines += ["", f"{'macros':{WIDTH}} {heading}"]
    for unit, table in sorted(macro_table(stages).items()):
        slack = worst(table.get("routed", {"names": ()})["names"], slacks)
        lines.append(counts_line(unit, table, slack))
        for point in POINTS:
            row = table.get(point, {"cells": 0, "area": 0.0})
            rows.append(["macro", unit, point, row["cells"], f"{row['area']:.4f}", "", "",
                         slack_text(slack, 2) if point == "routed" else ""])

    lines += ["", f"{'stage':16} {'added':>7} {'um2':>9} {'removed':>8} {'um2':>9} {'resized':>8} {'before':>9} {'after':>9} {'net um2':>9}"]
    for row in ledger(stages):
        lines.append(f"{row['stage']:16} {row['added']:7} {row['added_area']:9.2f} {row['removed']:8} "
                     f"{row['removed_area']:9.2f} {row['resized']:8} {row['before']:9.2f} {row['after']:9.2f} {row['net']:+9.2f}")
        rows.append(["stage", row["stage"], "added", row["added"], f"{row['added_area']:.4f}", "", "", ""])
        rows.append(["stage", row["stage"], "removed", row["removed"], f"{-row['removed_area']:.4f}", "", "", ""])
        rows.append(["stage", row["stage"], "resized", row["resized"], f"{row['after'] - row['before']:.4f}",
                     f"{row['before']:.4f}", f"{row['after']:.4f}", ""])

    lines.append("")
    figures = [
        ("placed standard cells and taps (placed DEF)", placed_def["cell"][0] + placed_def["tap"][0], placed_area),
        ("routed standard cells and taps (routed DEF)", routed_def["cell"][0] + routed_def["tap"][0], routed_area),
        ("added after detailed placement", None, routed_area - placed_area),
        ("routed standard cells without taps", routed_def["cell"][0], routed_def["cell"][1]),
        ("routed taps and endcaps", routed_def["tap"][0], routed_def["tap"][1]),
    ]
    if signoff_cells is not None:
        figures.append(("sign-off cell_area_um2", None, signoff_cells))
    for label, count, area in figures:
        lines.append(f"{label:{WIDTH}} {'' if count is None else count:>7} {area:10.4f} um2")
        rows.append(["figure", label, "", "" if count is None else count, f"{area:.4f}", "", "", ""])
    if signoff_cells is not None:
        difference = routed_def["cell"][1] - signoff_cells
        lines.append("Sign-off's cell area equals the routed standard cells without taps." if abs(difference) < 0.01 else
                     f"Sign-off's cell area lies {difference:+.4f} um2 from the routed standard cells without taps.")
    lines.append(f"Hold cells: {len(hold_named)} named as hold cells, "
                 f"{len(hold_masters) - len(unnamed)} of them of a hold master.")
    if hold_resized:
        lines.append(f"Placed cells that hold repair resized to a hold master: {len(hold_resized)}, "
                     f"such as {hold_resized[0]}, counted among the resizes.")
    if slacks is None:
        lines.append("Worst setup slack at SS in func mode: not run, because no sign-off parasitics were given.")
    else:
        lines.append(f"Worst setup slack at SS in func mode: {worst_cell:+.2f} ps over the cells, {timer_worst:+.2f} ps by "
                     f"the timer, {signoff_setup:+.2f} ps in sign-off.")
        for clock, signoff_pin, router_pin in references:
            lines.append(f"Port budgets of {clock} count from {signoff_pin} as in sign-off (the router alone takes {router_pin}).")

    with open(arguments.text, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(arguments.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["table", "name", "point", "cells", "area_um2", "before_um2", "after_um2", "worst_setup_ps"])
        writer.writerows(rows)

    # SUMMARY
    print(f"placed {placed_area:.2f} um2, routed {routed_area:.2f} um2 (standard cells and taps), "
          f"added after detailed placement {routed_area - placed_area:+.2f} um2")
    if signoff_cells is not None:
        print(f"sign-off cell_area_um2 {signoff_cells:.2f} um2, routed standard cells without taps "
              f"{routed_def['cell'][1]:.2f} um2, taps {routed_def['tap'][1]:.2f} um2")
    largest = sorted(CLASSES, key=lambda entry: -abs(classes["routed"][entry[0]]["area"]))[:4]
    print("largest classes routed: " + ", ".join(f"{label} {classes['routed'][key]['area']:.1f} um2" for key, label, _ in largest))
    if slacks is None:
        print("worst setup slack at SS func: not run")
    else:
        print(f"worst setup slack at SS func over the cells {worst_cell:+.2f} ps, sign-off {signoff_setup:+.2f} ps")
    print(f"REPORT area table: {arguments.text} and {arguments.csv}")
    if failures:
        for failure in failures:
            print(f"FAIL area table: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
