#!/usr/bin/env python3
import argparse
import os
import re
import sys

UTILIZATION_TOLERANCE = 0.03
ASPECT_TOLERANCE = 0.10
POSITION_TOLERANCE = 0.01
CHAIN_SPREAD = 2
SYNC_FLOPS = 6
UTILIZATION_KEY = "floorplan-utilization"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYER = "M9"
RAIL_LAYERS = ["M1", "M2"]

EDGES = [
    ("h2d_", "north"),
    ("d2h_", "north"),
    ("upd_", "south"),
    ("prb_", "south"),
    ("wbb_", "south"),
    ("pull_", "south"),
    ("cdat_", "south"),
    ("ahb_", "west"),
    ("scan_", "west"),
    ("core_clk", "west"),
    ("fab_clk", "west"),
    ("core_rst_n", "west"),
    ("fab_rst_n", "west"),
]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    text = ""
    for line in lines:
        text += " " + line.strip()
        while ";" in text:
            statement, text = text.split(";", 1)
            yield statement.split()


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "special_layers": {},
              "signal_layers": set()}
    with open(path) as handle:
        lines = handle.read().split("\n")
    section = None
    body = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
                body = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
            continue
        body.append(line)
    return design


def parse_section(design, section, body):
    for words in statements(body):
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (float(words[index + 2]), float(words[index + 3]), words[index + 5], word)
            design["components"][name] = (master, place)
        elif section == "PINS":
            name = words[1]
            layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (float(words[index + 2]), float(words[index + 3]))
            net = words[words.index("NET") + 1] if "NET" in words else name
            design["pins"][name] = (net, layers, place)
        elif section == "BLOCKAGES":
            if words[1] != "PLACEMENT":
                continue
            kind = "hard"
            if "SOFT" in words:
                kind = "soft"
            if "PARTIAL" in words:
                kind = "partial"
            numbers = [float(word) for word in words[words.index("RECT"):] if re.match(r"^-?\d+(\.\d+)?$", word)]
            design["blockages"].append((kind, numbers[:4]))
        elif section in ("SPECIALNETS", "NETS"):
            layers = set()
            starts = [index for index, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER")]
            for start, end in zip(starts, starts[1:] + [len(words)]):
                segment = words[start + 1:end]
                if not segment or not re.match(r"^M\d+$", segment[0]):
                    continue
                shape = segment[segment.index("SHAPE") + 1] if "SHAPE" in segment else "WIRE"
                points = segment.count("(")
                # Stacked vias leave enclosure patches (DRCFILL) and via cells on the layers between.
                if points >= 2 and shape != "DRCFILL":
                    layers.add(segment[0])
            if section == "SPECIALNETS":
                design["special_layers"][words[1]] = layers
            else:
                design["signal_layers"] |= layers


class Check:
    def __init__(self, pending=()):
        self.failures = []
        self.listed = []
        self.passes = 0
        self.pending = set(pending)
        self.seen = set()

    def expect(self, condition, message, key=None):
        if key:
            self.seen.add(key)
        if condition:
            self.passes += 1
            if key in self.pending:
                self.failures.append(f"{key} is listed as pending but passes, so its row must go")
                print(f"FAIL {key} is listed as pending but passes, so its row must go")
        elif key in self.pending:
            self.listed.append(message)
            print(f"FAIL {message} (listed as pending: {key})")
        else:
            self.failures.append(message)
            print("FAIL " + message)


def read_pending(path):
    """The keys of a pending list: one row each, key first, then the reason."""
    keys = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


def layer_range(value):
    low, high = value.split("-")
    return SIGNAL_LAYERS.index(low) if low in SIGNAL_LAYERS else -1, SIGNAL_LAYERS.index(high) if high in SIGNAL_LAYERS else -1


def check_settings(check, settings):
    for key in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings.get(key, "none-none"))
        check.expect(low >= 0 and high >= 0, f"settings: {key} {settings.get(key)} outside M1-M7")
    for key in ("pin_layers_horizontal", "pin_layers_vertical"):
        layers = settings.get(key, [])
        check.expect(layers and all(layer in SIGNAL_LAYERS for layer in layers),
                     f"settings: {key} {layers} outside M1-M7")
    check.expect(settings.get("supply_layers") == ["M8", "M9"],
                 f"settings: supply_layers {settings.get('supply_layers')} are not M8 and M9")
    check.expect(settings.get("scan_chains") == "8", f"settings: scan_chains {settings.get('scan_chains')} is not 8")


def check_floorplan(check, design, settings, sizes, routed=False):
    units = design["units"]
    die = [value / units for value in design["die"]]
    row_boxes = []
    site_width, site_height = 0.054, 0.27
    for row in design["rows"]:
        x, y = float(row[3]) / units, float(row[4]) / units
        columns, step = int(row[7]), float(row[11]) / units
        row_boxes.append((x, y, x + columns * (step or site_width), y + site_height))
    check.expect(len(row_boxes) > 0, "floorplan: no rows")
    if not row_boxes:
        return
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    target_aspect = float(settings["aspect_ratio"])
    check.expect(abs(aspect / target_aspect - 1) <= ASPECT_TOLERANCE,
                 f"floorplan: aspect {aspect:.2f} is not near {target_aspect}")

    used = 0.0
    for name, (master, place) in design["components"].items():
        check.expect(place is not None, f"placement: {name} is not placed")
        if master not in sizes:
            check.expect(False, f"placement: no size for {master}")
            continue
        width, height = sizes[master]
        used += width * height
    utilization = used / (core_width * core_height)
    target = float(settings["target_utilization"])
    frozen = settings.get("core_size")
    if frozen:
        frozen_width, frozen_height = float(frozen[0]), float(frozen[1])
        check.expect(abs(core_width - frozen_width) <= POSITION_TOLERANCE
                     and abs(core_height - frozen_height) <= POSITION_TOLERANCE,
                     f"floorplan: core {core_width:.3f} x {core_height:.3f} um is not the frozen "
                     f"{frozen_width:.3f} x {frozen_height:.3f} um")
    # Fill and decap take the free rows of a routed DEF, so its utilization is reported only.
    if not routed:
        check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                     f"floorplan: utilization {100 * utilization:.2f}% is not within "
                     f"{100 * UTILIZATION_TOLERANCE:g} points of {100 * target:g}%", key=UTILIZATION_KEY)
    print(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.2f}, utilization {100 * utilization:.1f}%")

    tag, data = settings["tag_macro"], settings["data_macro"]
    way_channel, data_channel = float(settings["way_channel"]), float(settings["data_channel"])
    tags = {}
    datas = {}
    for name, (master, place) in design["components"].items():
        if master not in (tag, data) or place is None:
            continue
        x, y, orientation, status = place[0] / units, place[1] / units, place[2], place[3]
        check.expect(abs(y - core[1]) <= POSITION_TOLERANCE, f"macros: {name} is not on the south core edge")
        check.expect(status in ("FIXED", "COVER"), f"macros: {name} is {status}, not fixed")
        if master == tag:
            way = re.search(r"\[(\d+)\\?\]", name) or re.search(r"way_?(\d+)", name)
            bank = re.search(r"bank_?([01])", name)
            check.expect(way and bank, f"macros: cannot tell way and bank of {name}")
            if way and bank:
                tags[(int(way.group(1)), int(bank.group(1)))] = (x, orientation)
        else:
            kind = "staging" if re.search(r"stag", name, re.I) else "writeback"
            datas[kind] = (x, orientation)
    check.expect(len(tags) == 16, f"macros: {len(tags)} tag macros, expected 16")
    check.expect(len(datas) == 2, f"macros: {len(datas)} data macros, expected 2")
    tag_width = sizes[tag][0]
    data_width = sizes[data][0]
    pair_width = 2 * tag_width + way_channel
    for (way, bank), (x, orientation) in sorted(tags.items()):
        expected_x = core[0] + way * pair_width + bank * (tag_width + way_channel)
        expected_orientation = "FN" if bank == 0 else "N"
        check.expect(orientation == expected_orientation,
                     f"macros: way {way} bank {bank} is {orientation}, expected {expected_orientation}")
        check.expect(abs(x - expected_x) <= POSITION_TOLERANCE,
                     f"macros: way {way} bank {bank} at x {x:.3f}, expected {expected_x:.3f}")
    if "staging" in datas:
        x, orientation = datas["staging"]
        check.expect(abs(x + data_width - core[2]) <= POSITION_TOLERANCE, "macros: staging macro is not flush east")
    for kind, (x, orientation) in datas.items():
        check.expect(orientation == "N", f"macros: {kind} macro is {orientation}, expected N")

    def covered(region, kinds):
        for kind, box in design["blockages"]:
            box = [value / units for value in box]
            if kind in kinds and box[0] <= region[0] + POSITION_TOLERANCE and box[2] >= region[2] - POSITION_TOLERANCE \
                    and box[1] <= region[1] + POSITION_TOLERANCE and box[3] >= region[3] - POSITION_TOLERANCE:
                return True
        return False

    tag_height = sizes[tag][1]
    for way in range(8):
        left = core[0] + way * pair_width + tag_width
        region = (left, core[1], left + way_channel, core[1] + tag_height)
        check.expect(covered(region, ("hard",)), f"blockages: way {way} channel has no hard blockage")
    data_height = sizes[data][1]
    for kind, (x, orientation) in datas.items():
        region = (x - data_channel, core[1], x, core[1] + data_height)
        check.expect(covered(region, ("soft", "partial")), f"blockages: {kind} channel has no soft or partial blockage")

    return die


def check_pins(check, design, die):
    for name, (net, layers, place) in design["pins"].items():
        if net in ("VDD", "VSS"):
            check.expect(layers and all(layer == SUPPLY_PIN_LAYER for layer in layers),
                         f"pins: supply pin {name} on {layers}, expected {SUPPLY_PIN_LAYER}")
            continue
        check.expect(place is not None, f"pins: {name} is not placed")
        if place is None:
            continue
        check.expect(layers and all(layer in SIGNAL_LAYERS for layer in layers),
                     f"pins: {name} on {layers}, outside M1-M7")
        x, y = place[0] / design["units"], place[1] / design["units"]
        distances = {"west": abs(x - die[0]), "south": abs(y - die[1]), "east": abs(x - die[2]),
                     "north": abs(y - die[3])}
        edge = min(distances, key=distances.get)
        expected = None
        for prefix, side in EDGES:
            if name.startswith(prefix):
                expected = side
                break
        check.expect(expected is not None, f"pins: {name} has no edge rule")
        if expected:
            check.expect(edge == expected, f"pins: {name} is on the {edge} edge, expected {expected}")


def check_layers(check, design):
    for net, layers in design["special_layers"].items():
        allowed = set(RAIL_LAYERS + ["M8", SUPPLY_PIN_LAYER])
        check.expect(layers <= allowed, f"layers: supply net {net} has wires on {sorted(layers - allowed)}")
    extra = design["signal_layers"] - set(SIGNAL_LAYERS)
    check.expect(not extra, f"layers: signal wires on {sorted(extra)}")


def check_chains(check, design, path, settings):
    chains = []
    excluded = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append([])
            elif words[0] == "excluded":
                excluded.append(words[1])
            elif chains:
                chains[-1].append((words[0], words[1] if len(words) > 1 else ""))
    count = int(settings.get("scan_chains", 8))
    check.expect(len(chains) == count, f"chains: {len(chains)} chains, expected {count}")
    flop_lengths = [sum(1 for _, kind in chain if kind != "lockup") for chain in chains]
    if flop_lengths:
        check.expect(max(flop_lengths) - min(flop_lengths) <= CHAIN_SPREAD,
                     f"chains: lengths {min(flop_lengths)} to {max(flop_lengths)} differ by more than {CHAIN_SPREAD}")
    members = [name for chain in chains for name, kind in chain if kind != "lockup"]
    check.expect(len(members) == len(set(members)), "chains: a flop is on two chains")
    scan_flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDF")}
    plain_flops = {name for name, (master, _) in design["components"].items() if master.startswith("DFF")}
    missing = scan_flops - set(members)
    check.expect(not missing, f"chains: {len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    check.expect(plain_flops == set(excluded),
                 f"chains: plain flops {len(plain_flops)} are not the {len(excluded)} listed synchronizer flops")
    check.expect(len(excluded) == SYNC_FLOPS, f"chains: {len(excluded)} synchronizer flops, expected {SYNC_FLOPS}")
    check.expect(not (set(excluded) & set(members)), "chains: a synchronizer flop is on a chain")
    if chains:
        last = chains[-1]
        kinds = [kind for _, kind in last]
        lockups = [index for index, kind in enumerate(kinds) if kind == "lockup"]
        check.expect(len(lockups) == 1, f"chains: last chain has {len(lockups)} lockup latches, expected 1")
        if len(lockups) == 1:
            head = kinds[:lockups[0]]
            tail = kinds[lockups[0] + 1:]
            check.expect(head and all(kind == "fab_clk" for kind in head), "chains: last chain does not start with the fabric flops")
            check.expect(all(kind == "core_clk" for kind in tail), "chains: core flops before the lockup latch")
        for chain in chains[:-1]:
            check.expect(all(kind == "core_clk" for _, kind in chain), "chains: a fabric flop outside the last chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--routed", action="store_true", help="the DEF holds fill")
    parser.add_argument("--pending", help="a pending list, whose row " + UTILIZATION_KEY +
                        " lets a utilization miss stand as listed")
    arguments = parser.parse_args()

    for path in [arguments.def_path, arguments.chains, arguments.settings] + ([arguments.pending] if arguments.pending else []):
        if not os.path.exists(path):
            print(f"FAIL missing {path}")
            return 1

    settings = read_settings(arguments.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in
            ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             settings["tag_macro"] + ".lef", settings["data_macro"] + ".lef")]
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_path)

    check = Check(read_pending(arguments.pending) if arguments.pending else ())
    check_settings(check, settings)
    die = check_floorplan(check, design, settings, sizes, arguments.routed)
    if die:
        check_pins(check, design, die)
    check_layers(check, design)
    check_chains(check, design, arguments.chains, settings)
    # A listed row whose check never ran would hide nothing, and must go too.
    for key in sorted(check.pending & {UTILIZATION_KEY} - check.seen):
        check.expect(False, f"{key} is listed as pending, but this check does not run it")
    print(f"{check.passes} passed, {len(check.failures)} failed, {len(check.listed)} failed and listed as pending")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
