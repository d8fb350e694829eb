import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Mask layers that a metal-only change may touch. V0 is the contact to the local
# interconnect and stays with the base.
METAL_LAYER = re.compile(r"^(M|V)[1-9]$")
NAME_PROPERTY = 1


class CheckFailed(Exception):
    pass


def parse_arguments():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Compare two GDS files of one top cell layer by layer.")
    parser.add_argument("base", help="GDS of the base release")
    parser.add_argument("changed", help="GDS of the metal-only change")
    parser.add_argument("--top", default="otoro_srg")
    parser.add_argument("--tech", default=os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt"),
                        help="KLayout technology file whose layer properties name the layers")
    parser.add_argument("--output", help="text report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=25.0, help="tile edge in um")
    return parser.parse_args()


# LAYER NAMES
def read_layer_names(tech_path):
    """(layer, datatype) -> name from the technology's layer properties and LEF/DEF map."""
    try:
        tech = ElementTree.parse(tech_path).getroot()
        properties_file = tech.findtext("layer-properties_file")
        properties_path = os.path.join(os.path.dirname(tech_path), properties_file or "")
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckFailed(f"layer names not readable: {error}")

    names = {}
    for entry in properties.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        # Names carry their own numbers in front ("19 / 0 M1 drawing")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(name)

    # The DEF reader's own layers (DIEAREA) are named only in the map
    for layer_map in tech.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name)

    if not any(METAL_LAYER.match(name.split()[0]) for name in names.values()):
        raise CheckFailed(f"no metal layer named in {properties_path}")
    return names


def mask_layer(names, layer, datatype):
    """Mask layer name of a GDS pair, taken from any named datatype of its layer number."""
    name = names.get((layer, datatype))
    if name is None:
        name = next((value for (number, _), value in sorted(names.items()) if number == layer), None)
    return re.split(r"[\s.]", name)[0] if name else None


# INPUT
def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CheckFailed(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise CheckFailed(f"{path} is empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckFailed(f"{path} is not readable: {str(error).splitlines()[0]}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise CheckFailed(f"{path} has top cell {' '.join(tops) or 'none'}, not {top_name}")
    top = layout.top_cell()
    if all(top.begin_shapes_rec(index).at_end() for index in layout.layer_indexes()):
        raise CheckFailed(f"{path} holds no shapes under {top_name}")
    return layout


def layer_pairs(layout):
    pairs = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not layout.top_cell().begin_shapes_rec(index).at_end():
            pairs[(info.layer, info.datatype)] = index
    return pairs


def layer_index(layout, pair):
    index = layout.find_layer(*pair)
    return layout.layer(*pair) if index is None else index


# CELL CLASSES
def via_cells(layout, names):
    """Cells drawn on metal and via layers only, with no children (the DEF's vias)."""
    vias = set()
    for cell in layout.each_cell():
        if cell.child_cells() > 0:
            continue
        layers = [layout.get_info(index) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        if layers and all(METAL_LAYER.match(mask_layer(names, info.layer, info.datatype) or "") for info in layers):
            vias.add(cell.name)
    return vias


def placement(instance):
    text = f"{instance.cell.name} {instance.dcplx_trans}"
    if instance.is_regular_array():
        text += f" array {instance.na}x{instance.nb} {instance.da} {instance.db}"
    return text


def placements(layout, vias):
    named = {}
    unnamed = collections.Counter()
    for instance in layout.top_cell().each_inst():
        if instance.cell.name in vias:
            continue
        name = instance.property(NAME_PROPERTY)
        if name is None:
            unnamed[placement(instance)] += 1
        else:
            named.setdefault(str(name), []).append(placement(instance))
    return named, unnamed


def compare_placements(base, changed, vias):
    base_named, base_unnamed = placements(base, vias)
    changed_named, changed_unnamed = placements(changed, vias)
    moved = sorted(name for name in base_named.keys() & changed_named.keys()
                   if sorted(base_named[name]) != sorted(changed_named[name]))
    removed = sorted(base_named.keys() - changed_named.keys())
    added = sorted(changed_named.keys() - base_named.keys())
    removed += sorted((base_unnamed - changed_unnamed).elements())
    added += sorted((changed_unnamed - base_unnamed).elements())

    lines = []
    for name in moved[:10]:
        lines.append(f"  moved {name}: {' '.join(base_named[name])} -> {' '.join(changed_named[name])}")
    lines += [f"  only in base: {name}" for name in removed[:10]]
    lines += [f"  only in changed: {name}" for name in added[:10]]
    count = len(base_named) + sum(base_unnamed.values())
    return count, moved, removed, added, lines


def compare_cell_layouts(base, changed, vias):
    """Names of placed cells whose own layout differs between the two files."""
    differ = []
    pairs = sorted({(info.layer, info.datatype) for layout in (base, changed) for info in
                    (layout.get_info(index) for index in layout.layer_indexes())})
    for base_cell in base.each_cell():
        if base_cell.cell_index() == base.top_cell().cell_index() or base_cell.name in vias:
            continue
        changed_cell = changed.cell(base_cell.name)
        if changed_cell is None:
            continue
        for pair in pairs:
            base_iterator = base_cell.begin_shapes_rec(layer_index(base, pair))
            changed_iterator = changed_cell.begin_shapes_rec(layer_index(changed, pair))
            if not (db.Region(base_iterator) ^ db.Region(changed_iterator)).is_empty() \
                    or label_set(base_cell, base, pair) != label_set(changed_cell, changed, pair):
                differ.append(f"{base_cell.name} on {pair[0]}/{pair[1]}")
                break
    return differ


# LAYER XOR
def label_set(cell, layout, pair):
    labels = collections.Counter()
    for text in db.Texts(cell.begin_shapes_rec(layer_index(layout, pair))).each():
        labels[(text.string, text.x, text.y)] += 1
    return labels


def xor_layer(base, changed, pair, threads, tile):
    processor = db.TilingProcessor()
    processor.input("a", base.top_cell().begin_shapes_rec(layer_index(base, pair)))
    processor.input("b", changed.top_cell().begin_shapes_rec(layer_index(changed, pair)))
    processor.dbu = base.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    removed = db.Region()
    added = db.Region()
    processor.output("removed", removed)
    processor.output("added", added)

    # Most tiles are equal, so the split into removed and added runs only where the XOR is not empty.
    processor.queue("var x = a ^ b; var same = x.is_empty; "
                    "same ? nil : _output(removed, x & a); "
                    "same ? nil : _output(added, x & b)")
    processor.execute(f"XOR {pair[0]}/{pair[1]}")
    removed.merge()
    added.merge()
    return removed, added


# REPORT
def main():
    arguments = parse_arguments()
    started = time.time()
    lines = [f"GDS layers of {arguments.top}", f"base     {os.path.abspath(arguments.base)}",
             f"changed  {os.path.abspath(arguments.changed)}", ""]
    failures = []

    try:
        names = read_layer_names(arguments.tech)
        base = read_gds(arguments.base, arguments.top)
        changed = read_gds(arguments.changed, arguments.top)
        if abs(base.dbu - changed.dbu) > 1e-12:
            raise CheckFailed(f"database units differ ({base.dbu} and {changed.dbu} um)")
    except CheckFailed as error:
        failures.append(f"FAIL gds input: {error}")
        finish(arguments, lines, failures, started)

    # Layer comparison
    area_scale = base.dbu * base.dbu
    pairs = sorted(layer_pairs(base).keys() | layer_pairs(changed).keys())
    header = f"{'layer':<8}{'name':<18}{'class':<7}{'removed':>9}{'added':>9}{'removed um2':>14}{'added um2':>14}{'labels -/+':>12}"
    table = []
    changed_base_layers = []
    for pair in pairs:
        removed, added = xor_layer(base, changed, pair, arguments.threads, arguments.tile)
        base_labels = label_set(base.top_cell(), base, pair)
        changed_labels = label_set(changed.top_cell(), changed, pair)
        labels_removed = sum((base_labels - changed_labels).values())
        labels_added = sum((changed_labels - base_labels).values())
        if removed.is_empty() and added.is_empty() and labels_removed == 0 and labels_added == 0:
            continue

        mask = mask_layer(names, *pair)
        name = names.get(pair, f"{mask} {pair[0]}/{pair[1]}" if mask else "unnamed")
        layer_class = "metal" if mask and METAL_LAYER.match(mask) else "base"
        if layer_class == "base":
            changed_base_layers.append(f"{pair[0]}/{pair[1]} ({name})")
        row = (f"{f'{pair[0]}/{pair[1]}':<8}{name:<18}{layer_class:<7}{removed.count():>9}"
               f"{added.count():>9}{removed.area() * area_scale:>14.4f}{added.area() * area_scale:>14.4f}"
               f"{f'{labels_removed}/{labels_added}':>12}")
        table.append(row)

    lines.append(f"Changed layers, {len(table)} of {len(pairs)} (XOR of the flattened top, merged shapes)")
    lines += [header] + table + [""]
    if changed_base_layers:
        failures.append(f"FAIL gds base layers: {len(changed_base_layers)} changed: {', '.join(changed_base_layers)}")

    # Cell placements and layouts
    vias = via_cells(base, names) | via_cells(changed, names)
    count, moved, removed, added, details = compare_placements(base, changed, vias)
    lines.append(f"Placed cells: {count} in base, {len(moved)} moved, {len(removed)} only in base, "
                 f"{len(added)} only in changed")
    lines += details
    if moved or removed or added:
        first = (moved + removed + added)[0]
        failures.append(f"FAIL gds placements: {len(moved)} moved, {len(removed)} only in base, "
                        f"{len(added)} only in changed (first {first})")

    differ = compare_cell_layouts(base, changed, vias)
    lines.append(f"Cell layouts differing: {len(differ)}")
    lines += [f"  {item}" for item in differ[:10]]
    if differ:
        failures.append(f"FAIL gds cell layouts: {len(differ)} cells differ (first {differ[0]})")

    if not failures:
        lines.append(f"PASS gds layers: base layers and placements unchanged, {len(table)} metal and via layers changed")
    finish(arguments, lines, failures, started)


def finish(arguments, lines, failures, started):
    lines += failures
    lines.append(f"Run time {time.time() - started:.0f} s")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as report:
            report.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except RuntimeError as error:
        print(f"FAIL gds layers: the comparison stopped: {error}")
        sys.exit(1)
