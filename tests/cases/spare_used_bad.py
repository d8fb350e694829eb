#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import read_settings  # noqa: E402
from check_spares import GATE_ROLE, FLOP_ROLE, TIE_ROLE, read_lef, read_used  # noqa: E402


def role_of(instance, prefix):
    match = re.match(rf"^{re.escape(prefix)}_(\d+)_(\w+)$", instance)
    return (int(match.group(1)), match.group(2)) if match else (None, None)


# BAD CASES
# A used gate with an input lifted off its tie net, which the rules of an unused cell reject
def lifted_gate(cells, prefix, macros):
    for instance, (master, pins) in cells.items():
        index, role = role_of(instance, prefix)
        if role in (None, GATE_ROLE, TIE_ROLE) or FLOP_ROLE.match(role):
            continue
        inputs = [pin for pin, fields in macros[master]["pins"].items() if fields["direction"] == "INPUT"]
        if any(pins.get(pin) != f"{prefix}_{index}_tie_lo" for pin in inputs):
            return instance
    sys.exit("spare_used_bad: no used gate has an input off its tie net")


# A flop behind a used clock gate that the change leaves as the base did
def quiet_flop(cells, prefix, macros):
    roles = {instance: role_of(instance, prefix) for instance in cells}
    gates = {index for index, role in roles.values() if role == GATE_ROLE}
    flops = [instance for instance, (index, role) in roles.items() if index in gates and FLOP_ROLE.match(role)]
    for instance in flops:
        if cells[instance][1].get("D") == f"{prefix}_{roles[instance][0]}_tie_lo":
            return instance
    if flops:
        return flops[-1]
    sys.exit("spare_used_bad: no flop behind a used clock gate")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--used", required=True, help="the change's list of used spare cells")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="folder")
    args = parser.parse_args()

    prefix = read_settings(args.settings)["spare_prefix"]
    macros = read_lef(args.lef)
    rows = read_used(args.used)
    cells = {}
    for instance, master, pin, net in rows:
        cells.setdefault(instance, (master, {}))[1][pin] = net
    unknown = sorted({master for master, _ in cells.values() if master not in macros})
    if unknown:
        sys.exit(f"spare_used_bad: {', '.join(unknown)} in no LEF")

    # The removed cell goes in a comment, so that make can look for its own FAIL line.
    os.makedirs(args.output, exist_ok=True)
    cases = {
        "used_cell_missing": lifted_gate,
        "group_flop_missing": quiet_flop,
    }
    for case, choose in cases.items():
        removed = choose(cells, prefix, macros)
        with open(os.path.join(args.output, case + ".tsv"), "w") as handle:
            handle.write(f"# removed: {removed}\n")
            handle.write("instance\tmaster\tpin\tnet\n")
            handle.writelines("\t".join(row) + "\n" for row in rows if row[0] != removed)
        print(f"spare_used_bad {case}: {removed} left out of the list")


if __name__ == "__main__":
    main()
