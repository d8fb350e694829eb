#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

TRUNK_LAYERS = ("M6", "M7")
METAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")

# Pin access: wire on another layer counts as the way into a pin when both ends of the
# segment lie within this distance of the outline of a cell or port pin on the same net.
PIN_REACH_UM = 1.0
# Every other wire off M6 and M7 on a net above the leaves is an exception, however
# short, a segment between two vias included: only vias and pin access are allowed.

# Cells that pass the clock on, by master name, with their input and output pins
CLOCK_STAGES = (
    (re.compile(r"^BUFx"), "A", "Y"),
    (re.compile(r"^INVx"), "A", "Y"),
    (re.compile(r"^ICGx"), "CLK", "GCLK"),
)
# Register and macro clock pins end the tree
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
REGISTER_CLOCK_PIN = "CLK"
MACRO_CLOCK_PIN = "clk"


class DefError(Exception):
    pass


def read_lef(paths):
    sizes = {}
    vias = {}
    for path in paths:
        macro = None
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    vias[via] = []
                elif via and words[0] == "LAYER" and len(words) >= 2:
                    vias[via].append(words[1])
                elif words[0] == "END" and len(words) >= 2 and words[1] in (macro, via):
                    macro = None
                    via = None
    return sizes, vias


def tokens_of_section(lines, name, required=True):
    """Statements of one DEF section, each as a list of words, ending at ';'."""
    inside = False
    statement = []
    for line in lines:
        words = line.split()
        if not inside:
            if words[:1] == [name]:
                inside = True
            continue
        if words[:2] == ["END", name]:
            return
        for word in words:
            if word == ";":
                if statement:
                    yield statement
                statement = []
            else:
                statement.append(word)
    if inside or required:
        raise DefError(f"section {name} is missing or has no end")


def read_def(path, sizes, lef_vias):
    with open(path) as handle:
        lines = handle.readlines()

    units = None
    for line in lines:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break
    if not units:
        raise DefError("no UNITS DISTANCE MICRONS")

    vias = dict(lef_vias)
    for statement in tokens_of_section(lines, "VIAS", required=False):
        name = statement[1]
        layers = []
        for index, word in enumerate(statement):
            if word == "RECT" or word == "POLYGON":
                layers.append(statement[index + 1])
            elif word == "+LAYERS" or (word == "LAYERS" and statement[index - 1] == "+"):
                layers.extend(statement[index + 1:index + 4])
        vias[name] = layers

    components = {}
    for statement in tokens_of_section(lines, "COMPONENTS"):
        name, master = statement[1], statement[2]
        box = None
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER"):
                x = int(statement[index + 2]) / units
                y = int(statement[index + 3]) / units
                orient = statement[index + 5]
                if master not in sizes:
                    raise DefError(f"no LEF size for {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = (x, y, x + width, y + height)
        components[name] = (master, box)

    ports = {}
    for statement in tokens_of_section(lines, "PINS"):
        name = statement[1]
        rect = None
        place = None
        for index, word in enumerate(statement):
            if word == "LAYER":
                rect = [int(statement[index + k]) / units for k in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED"):
                place = (int(statement[index + 2]) / units, int(statement[index + 3]) / units)
        if rect and place:
            ports[name] = (place[0] + rect[0], place[1] + rect[1], place[0] + rect[2], place[1] + rect[3])

    nets = {}
    for statement in tokens_of_section(lines, "NETS"):
        nets[statement[1]] = parse_net(statement, units, vias)
    return components, ports, nets


def parse_net(statement, units, vias):
    pins = []
    index = 2
    while index < len(statement) and statement[index] == "(":
        pins.append((statement[index + 1], statement[index + 2]))
        index += 4
    segments = []
    via_count = 0
    layer = None
    last = None
    while index < len(statement):
        word = statement[index]
        if word == "+" and index + 1 < len(statement) and statement[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layer = statement[index + 2]
            last = None
            index += 3
        elif word == "NEW":
            layer = statement[index + 1]
            last = None
            index += 2
        elif word == "(":
            close = statement.index(")", index)
            values = statement[index + 1:close]
            if layer is None or len(values) not in (2, 3):
                raise DefError(f"net {statement[1]}: unreadable point {' '.join(statement[index:close + 1])}")
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            if last is not None:
                segments.append((layer, last, (x, y)))
            last = (x, y)
            index = close + 1
        elif word == "RECT":
            # A patch of metal at the last point; it adds no length.
            close = statement.index(")", index + 2)
            index = close + 1
        elif word in ("MASK", "STYLE", "TAPER", "TAPERRULE", "SHAPE", "VIRTUAL"):
            index += 1 if word == "TAPER" else 2
        elif word == "+":
            # Net properties (USE, SOURCE, WEIGHT, NONDEFAULTRULE and the like)
            index += 3 if index + 2 < len(statement) and statement[index + 1] in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ORIGINAL", "FIXEDBUMP", "FREQUENCY", "ESTCAP") else 2
        elif word in vias:
            via_count += 1
            metals = [name for name in vias[word] if name in METAL_LAYERS]
            if layer in metals and len(metals) == 2:
                layer = metals[1] if metals[0] == layer else metals[0]
            index += 1
        elif word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            index += 1
        else:
            raise DefError(f"net {statement[1]}: unread word {word}")
    return {"pins": pins, "segments": segments, "vias": via_count}


def clock_nets(port, components, nets):
    """Nets of the tree below one clock port, each marked leaf or not."""
    net_of_pin = {}
    for name, net in nets.items():
        for pin in net["pins"]:
            net_of_pin[pin] = name
    start = net_of_pin.get(("PIN", port))
    if start is None:
        raise DefError(f"no net on port {port}")

    found = {}
    queue = [start]
    while queue:
        name = queue.pop()
        if name in found:
            continue
        leaf = False
        odd = []
        for instance, pin in nets[name]["pins"]:
            if instance == "PIN":
                continue
            master = components[instance][0]
            stage = next((stage for stage in CLOCK_STAGES if stage[0].match(master)), None)
            if stage and pin == stage[1]:
                output = net_of_pin.get((instance, stage[2]))
                if output:
                    queue.append(output)
            elif stage and pin == stage[2]:
                continue
            elif REGISTER.match(master) and pin == REGISTER_CLOCK_PIN:
                leaf = True
            elif pin == MACRO_CLOCK_PIN and master.startswith("fakeram"):
                leaf = True
            else:
                odd.append(f"{instance}/{pin}")
        found[name] = {"leaf": leaf, "odd": odd}
    return found


def near(point, box, reach):
    return box[0] - reach <= point[0] <= box[2] + reach and box[1] - reach <= point[1] <= box[3] + reach


def measure(name, net, components, ports):
    boxes = []
    for instance, pin in net["pins"]:
        if instance == "PIN":
            if pin in ports:
                boxes.append(ports[pin])
        elif components[instance][1]:
            boxes.append(components[instance][1])
    lengths = defaultdict(float)
    access = 0.0
    beyond = 0.0
    exceptions = 0
    for layer, start, end in net["segments"]:
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        lengths[layer] += length
        if layer in TRUNK_LAYERS or length == 0.0:
            # A point with no length is a via's landing, not wire.
            continue
        if any(near(start, box, PIN_REACH_UM) and near(end, box, PIN_REACH_UM) for box in boxes):
            access += length
        else:
            beyond += length
            exceptions += 1
    return lengths, access, beyond, exceptions


def main():
    parser = argparse.ArgumentParser(description="Wire of every clock net by layer; fails where a net above the leaves leaves M6 and M7.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF files")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--report", help="write the report here as well")
    options = parser.parse_args()

    try:
        sizes, lef_vias = read_lef(options.lef)
        components, ports, nets = read_def(options.def_file, sizes, lef_vias)
        trees = {clock: clock_nets(clock, components, nets) for clock in options.clock}
    except (DefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    layers = METAL_LAYERS[:7]
    lines = []
    lines.append(f"Clock nets above the leaves must keep to {' and '.join(TRUNK_LAYERS)}. Wire on another layer is pin access "
                 f"when both ends of the segment lie within {PIN_REACH_UM} um of the outline of a cell or port on the net; "
                 f"every other segment off {' and '.join(TRUNK_LAYERS)} is an exception, however short.")
    lines.append("")
    header = f"{'net':<40} {'clock':<9} " + " ".join(f"{layer:>8}" for layer in layers) + f" {'access':>8} {'beyond':>8} {'except':>6} {'vias':>6}"
    lines.append("Wire in um by layer, nets above the leaves")
    lines.append(header)
    failures = []
    exception_total = 0
    exception_length = 0.0
    empty = []
    leaf_totals = defaultdict(float)
    counts = defaultdict(int)
    for clock, tree in trees.items():
        for name in sorted(tree):
            info = tree[name]
            if info["odd"]:
                failures.append(f"{name}: clock reaches {', '.join(info['odd'][:3])}, which is neither a clock stage nor a clock pin")
            lengths, access, beyond, exceptions = measure(name, nets[name], components, ports)
            if info["leaf"]:
                counts[clock, "leaf"] += 1
                for layer, length in lengths.items():
                    leaf_totals[layer] += length
                continue
            counts[clock, "trunk"] += 1
            if not nets[name]["segments"] and not nets[name]["vias"]:
                empty.append(name)
            lines.append(f"{name:<40} {clock:<9} " + " ".join(f"{lengths.get(layer, 0.0):8.1f}" for layer in layers)
                         + f" {access:8.1f} {beyond:8.3f} {exceptions:6d} {nets[name]['vias']:6d}")
            if exceptions:
                exception_total += exceptions
                exception_length += beyond
                failures.append(f"{name}: {exceptions} segments, {beyond:.3f} um, off {'/'.join(TRUNK_LAYERS)} beyond pin access")
    lines.append("")
    lines.append("Leaf nets, wire in um by layer")
    lines.append(" ".join(f"{layer:>8}" for layer in layers))
    lines.append(" ".join(f"{leaf_totals.get(layer, 0.0):8.1f}" for layer in layers))
    lines.append("")
    for clock in options.clock:
        lines.append(f"{clock}: {counts[clock, 'trunk']} nets above the leaves, {counts[clock, 'leaf']} leaf nets")
    lines.append(f"exceptions: {exception_total} segments, {exception_length:.3f} um, on nets above the leaves")
    for name in empty:
        failures.append(f"{name}: no wire")
    for clock in options.clock:
        if counts[clock, "trunk"] == 0:
            failures.append(f"{clock}: no net above the leaves, so the tree was not found")
    lines.append("")
    if failures:
        lines.extend(f"FAIL: {failure}" for failure in failures)
    else:
        lines.append("PASS: every clock net above the leaves is on " + " and ".join(TRUNK_LAYERS) + " apart from vias and pin access")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
