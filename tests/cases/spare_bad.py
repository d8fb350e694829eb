#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import read_lef_sizes, read_settings  # noqa: E402

PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
COUNT = re.compile(r"^(COMPONENTS|NETS) (\d+) ;")
GATE_ROLES = re.compile(r"^(icg|flop_\d+)$")


# Plain lines, and a list of lines for each statement of the component and net sections
def read_statements(path):
    items = []
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if section is None:
                if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                items.append(line)
                continue
            if words[:2] == ["END", section]:
                section = None
                items.append(line)
            elif words and words[0] == "-":
                items.append([section, line])
            elif isinstance(items[-1], list):
                items[-1].append(line)
            else:
                items.append(line)
    return items


def write_statements(items, path):
    counts = {"COMPONENTS": 0, "NETS": 0}
    for item in items:
        if isinstance(item, list) and item[0] in counts:
            counts[item[0]] += 1
    with open(path, "w") as handle:
        for item in items:
            if isinstance(item, list):
                handle.writelines(item[1:])
                continue
            match = COUNT.match(item)
            handle.write(f"{match.group(1)} {counts[match.group(1)]} ;\n" if match else item)


def name_of(item):
    return item[1].split()[1]


def connections(item):
    head = "".join(item[1:]).split(" + ")[0].split(";")[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def components(items):
    found = {}
    for item in items:
        if isinstance(item, list) and item[0] == "COMPONENTS":
            words = item[1].split()
            match = PLACE.search("".join(item[1:]))
            found[words[1]] = (words[2], match, item)
    return found


# BAD CASES
def remove_cluster(items, prefix):
    indices = sorted({int(match.group(1)) for match in (re.match(rf"^{prefix}_(\d+)_", name_of(item))
                      for item in items if isinstance(item, list) and item[0] == "COMPONENTS") if match})
    if len(indices) < 3:
        sys.exit("spare_bad: fewer than three spare clusters")
    # A cluster from the middle, so that the numbers have a gap.
    index = indices[len(indices) // 2]
    member = re.compile(rf"\(\s*{prefix}_{index}_\w+\s+\S+\s*\)")
    kept = []
    for item in items:
        if not isinstance(item, list):
            kept.append(item)
        elif item[0] == "COMPONENTS":
            if not name_of(item).startswith(f"{prefix}_{index}_"):
                kept.append(item)
        else:
            before = len(connections(item))
            lines = [item[1]] + [line for line in (member.sub("", line) for line in item[2:]) if line.strip()]
            item = [item[0], member.sub("", lines[0])] + lines[1:]
            if before == 0 or connections(item) or item[0] == "SPECIALNETS":
                kept.append(item)
    return kept, f"cluster {index} removed"


def float_input(items, prefix, roles, sizes_pins):
    role = next(role for role in roles if not GATE_ROLES.match(role))
    index = min(int(match.group(1)) for match in (re.match(rf"^{prefix}_(\d+)_", name_of(item))
                for item in items if isinstance(item, list) and item[0] == "COMPONENTS") if match)
    instance = f"{prefix}_{index}_{role}"
    pin = sizes_pins[roles[role]][0]
    pattern = re.compile(rf"\(\s*{re.escape(instance)}\s+{pin}\s*\)")
    for item in items:
        if isinstance(item, list) and item[0] == "NETS" and name_of(item) == f"{prefix}_{index}_tie_lo":
            if not pattern.search("".join(item[1:])):
                sys.exit(f"spare_bad: {instance} {pin} is not on its tie net")
            item[1:] = [pattern.sub("", line) for line in item[1:]]
            return items, f"{instance} {pin} taken off {prefix}_{index}_tie_lo"
    sys.exit(f"spare_bad: no net {prefix}_{index}_tie_lo")


def move_register(items, chains, clock, prefix, sizes, reach, units, rows):
    registers, spare_flops = [], []
    with open(chains) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] not in ("chain", "excluded") and words[1] == clock:
                (spare_flops if words[0].startswith(prefix + "_") else registers).append(words[0])
    found = components(items)

    def centre(master, x, y):
        width, height = sizes[master]
        return x + width / 2, y + height / 2

    targets = []
    for name in spare_flops:
        master, match, _ = found[name]
        targets.append(centre(master, int(match.group(2)) / units, int(match.group(3)) / units))
    if not registers or not targets:
        sys.exit(f"spare_bad: no registers or no spare flops on {clock}")
    name = registers[0]
    master, match, item = found[name]
    width = sizes[master][0]
    best = None
    for x, y, orientation, length in rows:
        for left in (x, x + length - width):
            cx, cy = centre(master, left, y)
            distance = min(abs(cx - fx) + abs(cy - fy) for fx, fy in targets)
            if best is None or distance > best[0]:
                best = (distance, left, y, orientation)
    distance, left, y, orientation = best
    if distance <= reach:
        sys.exit(f"spare_bad: no row lies beyond {reach:g} um of every spare flop on {clock}")
    item[1:] = [PLACE.sub(lambda old: f"+ {old.group(1)} ( {round(left * units)} {round(y * units)} ) {orientation}",
                          line) for line in item[1:]]
    return items, f"{name} moved to {left:.3f} {y:.3f} um, {distance:.1f} um from the nearest spare flop on {clock}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF with spare clusters")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock", default="fab_clk", help="clock of the register that is moved")
    parser.add_argument("--output", required=True, help="folder")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    prefix = settings["spare_prefix"]
    words = settings["spare_cells"]
    roles = dict(zip(words[0::2], words[1::2]))
    sizes = read_lef_sizes(args.lef)
    input_pins = {}
    for path in args.lef:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["PIN"]:
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "INPUT"] and master and pin:
                    input_pins.setdefault(master, []).append(pin)

    units, rows = None, []
    with open(args.def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = float(words[3])
            elif words[:1] == ["ROW"]:
                rows.append((float(words[3]), float(words[4]), words[5], int(words[7]) * float(words[11])))
            elif words[:1] == ["COMPONENTS"]:
                break
    rows = [(x / units, y / units, orientation, length / units) for x, y, orientation, length in rows]

    os.makedirs(args.output, exist_ok=True)
    cases = {
        "cluster_missing": lambda items: remove_cluster(items, prefix),
        "input_floating": lambda items: float_input(items, prefix, roles, input_pins),
        "register_far": lambda items: move_register(items, args.chains, args.clock, prefix, sizes,
                                                    float(settings["spare_reach"]), units, rows),
    }
    for case, make in cases.items():
        items, change = make(read_statements(args.def_path))
        write_statements(items, os.path.join(args.output, case + ".def"))
        print(f"spare_bad {case}: {change}")


if __name__ == "__main__":
    main()
