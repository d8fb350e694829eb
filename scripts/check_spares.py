#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Check, read_pending, read_settings  # noqa: E402

CLOCKS = ("core_clk", "fab_clk")
SCAN_ENABLE = "scan_en"
SCAN_OUTPUT = "scan_out"
TIE_ROLE = "tie"
GATE_ROLE = "icg"
FLOP_ROLE = re.compile(r"^flop_\d+$")
KEY_PREFIX = "spare-"
DRIVE_KEY = "spare-drive-"
REACH_FREE_KEY = "spare-reach-free-"
UNCONNECTED = "-"
USED_HEADER = ["instance", "master", "pin", "net"]
SHOWN = 20
WIRE_STEP = 0.01
WIRE_SEARCH = 1000.0


class InputError(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
COMMENT = re.compile(r"/\*.*?\*/", re.S)
CONTINUATION = re.compile(r"\\[ \t]*\r?\n")
CELL_START = re.compile(r'\bcell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{')
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == '"' and word[-1] == '"' else word


def liberty_tokens(text, where):
    text = CONTINUATION.sub(" ", text)
    leftover = TOKEN.sub(" ", text).strip()
    if leftover:
        raise InputError(f"{where}: cannot read {leftover[:40]!r}")
    return TOKEN.findall(text)


def parse_arguments(tokens, index, where):
    if tokens[index] != "(":
        raise InputError(f"{where}: '(' expected, not {tokens[index]!r}")
    arguments = []
    index += 1
    while tokens[index] != ")":
        if tokens[index] != ",":
            arguments.append(unquote(tokens[index]))
        index += 1
    return arguments, index + 1


def parse_group(tokens, index, where):
    kind = tokens[index]
    arguments, index = parse_arguments(tokens, index + 1, where)
    if tokens[index] != "{":
        raise InputError(f"{where}: '{{' expected after {kind}, not {tokens[index]!r}")
    group = Group(kind, arguments)
    index += 1
    while tokens[index] != "}":
        name, following = tokens[index], tokens[index + 1]
        if following == ":":
            # Some of the kit's files leave out the semicolon at the end of a line (area of BUFx2).
            group.attributes[name] = unquote(tokens[index + 2])
            index += 4 if tokens[index + 3] == ";" else 3
        elif following == "(":
            values, after = parse_arguments(tokens, index + 1, where)
            if tokens[after] == "{":
                child, index = parse_group(tokens, index, where)
                group.groups.append(child)
            elif tokens[after] == ";":
                group.attributes[name] = values
                index = after + 1
            else:
                raise InputError(f"{where}: {name} of {kind} {arguments} is neither an attribute nor a group")
        else:
            raise InputError(f"{where}: cannot read {name!r} in {kind} {arguments}")
    return group, index + 1


def parse_text(text, where):
    tokens = liberty_tokens(text, where)
    try:
        group, _ = parse_group(tokens, 0, where)
    except IndexError:
        raise InputError(f"{where}: ends inside a group")
    return group


def numbers(text, where):
    try:
        return [float(word) for word in text.replace(",", " ").split()]
    except ValueError:
        raise InputError(f"{where}: not a list of numbers: {text[:40]!r}")


class Pin:
    def __init__(self, group, cell):
        attributes = group.attributes
        self.name = group.arguments[0]
        self.direction = attributes.get("direction", "")
        self.function = attributes.get("function")
        self.clock = attributes.get("clock") == "true" or attributes.get("clock_gate_clock_pin") == "true"
        loads = [float(attributes[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                 if key in attributes]
        self.capacitance = max(loads) * cell.capacitance_scale if loads else None
        self.timings = group.find("timing")


class Cell:
    def __init__(self, group, library):
        self.name = group.arguments[0]
        self.where = library["where"]
        self.time_scale = library["time_scale"]
        self.capacitance_scale = library["capacitance_scale"]
        self.templates = library["templates"]
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        self.sequential = bool(group.find("ff") or group.find("latch") or group.find("statetable"))
        self.pins = {}
        for pin_group in group.find("pin"):
            pin = Pin(pin_group, self)
            self.pins[pin.name] = pin
        self.inputs = [pin for pin in self.pins.values() if pin.direction == "input"]
        self.outputs = [pin for pin in self.pins.values() if pin.direction == "output"]
        self.register = self.sequential and not self.clock_gate
        self.clock_pin = next((pin.name for pin in self.inputs if pin.clock), None)
        self.repeater = None
        if not self.sequential and len(self.inputs) == 1 and len(self.outputs) == 1 and self.outputs[0].function:
            function = re.sub(r"[\s()]", "", self.outputs[0].function)
            source = self.inputs[0].name
            if function == source:
                self.repeater = "buffer"
            elif function in ("!" + source, source + "'"):
                self.repeater = "inverter"

    # Worst transition of all arcs
    def transition(self, pin, slew, load):
        worst = None
        for timing in pin.timings:
            for kind in ("rise_transition", "fall_transition"):
                for table in timing.find(kind):
                    value = self.lookup(table, slew, load, f"{self.name} {pin.name} {kind}")
                    worst = value if worst is None else max(worst, value)
        if worst is None:
            raise InputError(f"{self.where}: {self.name} {pin.name} has no transition table")
        return worst

    def lookup(self, table, slew, load, where):
        template = self.templates.get(table.arguments[0] if table.arguments else "")
        if template is None:
            raise InputError(f"{self.where}: {where} names no known template")
        axes = {}
        for number in ("1", "2"):
            variable = template.get("variable_" + number)
            index = table.attributes.get("index_" + number, template.get("index_" + number))
            if variable is None or index is None:
                raise InputError(f"{self.where}: {where} is not a two-variable table")
            axes[variable] = numbers(" ".join(index), where)
        order = [template["variable_1"], template["variable_2"]]
        point = {"input_net_transition": slew / self.time_scale,
                 "total_output_net_capacitance": load / self.capacitance_scale}
        if sorted(order) != sorted(point):
            raise InputError(f"{self.where}: {where} is indexed by {order}")
        rows = [numbers(row, where) for row in table.attributes.get("values", [])]
        first, second = axes[order[0]], axes[order[1]]
        if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
            raise InputError(f"{self.where}: {where} has values that do not match its index")
        return bilinear(first, second, rows, point[order[0]], point[order[1]]) * self.time_scale


def segment(axis, value):
    if len(axis) < 2:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


# Extrapolated past the edges
def bilinear(first, second, rows, x, y):
    i, fx = segment(first, x)
    j, fy = segment(second, y)
    if len(first) < 2:
        rows = rows + rows
        i, fx = 0, 0.0
    if len(second) < 2:
        rows = [row + row for row in rows]
        j, fy = 0, 0.0
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * fy
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * fy
    return low + (high - low) * fx


class Library:
    def __init__(self, paths):
        self.files = []
        self.places = {}
        self.cells = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = COMMENT.sub(" ", handle.read())
        starts = list(CELL_START.finditer(text))
        if not starts:
            raise InputError(f"{path}: no cells")
        header = parse_text(text[:starts[0].start()] + "}", path)
        if header.kind != "library":
            raise InputError(f"{path}: does not open with a library group")
        time_unit = header.attributes.get("time_unit", "")
        capacitance_unit = header.attributes.get("capacitive_load_unit", [])
        if time_unit not in TIME_UNITS or len(capacitance_unit) != 2 \
                or capacitance_unit[1].lower() not in CAPACITANCE_UNITS:
            raise InputError(f"{path}: units {time_unit} and {capacitance_unit} are not known")
        templates = {}
        for template in header.find("lu_table_template"):
            templates[template.arguments[0]] = template.attributes
        library = {"where": os.path.basename(path), "text": text, "templates": templates,
                   "time_scale": TIME_UNITS[time_unit],
                   "capacitance_scale": float(capacitance_unit[0]) * CAPACITANCE_UNITS[capacitance_unit[1].lower()]}
        self.files.append(library)
        for number, start in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            self.places.setdefault(start.group(1), (library, start.start(), end))

    def cell(self, name):
        if name not in self.cells:
            place = self.places.get(name)
            if place is None:
                self.cells[name] = None
            else:
                library, start, end = place
                group = parse_text(library["text"][start:end], f"{library['where']} cell {name}")
                self.cells[name] = Cell(group, library)
        return self.cells[name]


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"size": None, "class": "", "pins": {}}
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


# DEF
NET_HEAD_END = re.compile(r"(?:^|\s)[+;]")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_nets = {}
        self.read()

    def read(self):
        section = None
        statement = []
        head_open = False
        with open(self.path) as handle:
            for line in handle:
                stripped = line.strip()
                if not stripped:
                    continue
                if section is None:
                    words = stripped.split()
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DESIGN":
                        self.name = words[1]
                    elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = words[0]
                        statement = []
                    continue
                if stripped.startswith("END ") and stripped.split()[1] == section:
                    self.finish(section, statement)
                    section = None
                    continue
                if section == "NETS":
                    if stripped.startswith("- "):
                        self.finish(section, statement)
                        statement = [stripped]
                        head_open = not NET_HEAD_END.search(stripped)
                    elif head_open:
                        statement.append(stripped)
                        head_open = not NET_HEAD_END.search(stripped)
                    continue
                if stripped.startswith("- "):
                    self.finish(section, statement)
                    statement = []
                statement.append(stripped)
        if self.units is None:
            raise InputError(f"{self.path}: no UNITS line")
        if not self.components:
            raise InputError(f"{self.path}: no components")
        for net, connections in self.nets.items():
            for connection in connections:
                self.pin_nets[connection] = net

    def finish(self, section, statement):
        if not statement:
            return
        text = " ".join(statement)
        if section == "NETS":
            end = NET_HEAD_END.search(text)
            head = text[:end.start()] if end else text
            words = head.split()
            if len(words) < 2 or words[0] != "-":
                raise InputError(f"{self.path}: cannot read net {head[:60]!r}")
            self.nets[words[1]] = [(first, second) for first, second in CONNECTION.findall(head)]
            return
        words = text.rstrip(";").split()
        if len(words) < 2 or words[0] != "-":
            raise InputError(f"{self.path}: cannot read {section} entry {text[:60]!r}")
        if section == "COMPONENTS":
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    x, y = float(words[index + 2]) / self.units, float(words[index + 3]) / self.units
                    place = (x, y, words[index + 5], word)
            self.components[words[1]] = (words[2], place)
        elif section == "PINS":
            net = words[words.index("NET") + 1] if "NET" in words else words[1]
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
            self.ports[words[1]] = (net, direction)


# NETLIST
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|R|L)$")


class Netlist:
    def __init__(self, design, macros, library):
        self.design = design
        self.macros = macros
        self.library = library
        self.drivers = {}
        for net, connections in design.nets.items():
            self.drivers[net] = [connection for connection in connections if self.drives(connection)]

    def master(self, instance):
        return self.design.components[instance][0]

    def pin_direction(self, instance, pin):
        macro = self.macros.get(self.master(instance))
        if macro is None or pin not in macro["pins"]:
            raise InputError(f"{instance} ({self.master(instance)}) has no LEF pin {pin}")
        return macro["pins"][pin]["direction"]

    def drives(self, connection):
        instance, pin = connection
        if instance == "PIN":
            return self.design.ports.get(pin, ("", ""))[1] == "INPUT"
        if instance not in self.design.components:
            raise InputError(f"net pin {instance} {pin} names no component")
        return self.pin_direction(instance, pin) == "OUTPUT"

    def model(self, instance):
        # Every flavour has the same functions and pins, so the LVT model serves for all.
        return self.library.cell(FLAVOUR.sub("_ASAP7_75t_L", self.master(instance)))

    def net(self, instance, pin):
        return self.design.pin_nets.get((instance, pin))

    def sinks(self, net):
        drivers = set(self.drivers.get(net, []))
        return [connection for connection in self.design.nets.get(net, []) if connection not in drivers]

    # Back to a port or a stopping cell
    def trace(self, instance, pin, through_inverters, through_gates):
        path = []
        while len(path) < 200:
            net = self.net(instance, pin)
            if net is None:
                return None, f"{instance} {pin} is on no net", path
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, f"net {net} has {len(drivers)} drivers", path
            source, source_pin = drivers[0]
            if source == "PIN":
                return ("port", source_pin), f"port {source_pin}", path
            model = self.model(source)
            if model is None:
                return ("cell", source, source_pin), f"{source} ({self.master(source)}) has no timing model", path
            path.append(source)
            if model.repeater == "buffer" or (through_inverters and model.repeater == "inverter"):
                instance, pin = source, model.inputs[0].name
            elif through_gates and model.clock_gate and model.clock_pin and source_pin in [
                    output.name for output in model.outputs]:
                instance, pin = source, model.clock_pin
            else:
                return ("cell", source, source_pin), f"{source} {source_pin} ({self.master(source)})", path
        return None, f"{instance} {pin} loops", path

    def clock_of(self, instance, pin):
        source, description, _ = self.trace(instance, pin, True, True)
        if source and source[0] == "port" and source[1] in CLOCKS:
            return source[1], description
        return None, description


# CLUSTERS
def spare_roles(settings):
    words = settings.get("spare_cells")
    if not isinstance(words, list) or len(words) % 2:
        raise InputError("settings: spare_cells is not a list of roles and masters")
    roles = dict(zip(words[0::2], words[1::2]))
    roles[TIE_ROLE] = settings["spare_tie"]
    return roles


def find_clusters(design, prefix, roles):
    pattern = re.compile(rf"^{re.escape(prefix)}_(\d+)_(\w+)$")
    clusters = {}
    extra = []
    for name in design.components:
        if not name.startswith(prefix + "_"):
            continue
        match = pattern.match(name)
        if match and match.group(2) in roles:
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = name
        else:
            extra.append(name)
    return clusters, sorted(extra)


def centre(design, macros, name):
    master, place = design.components[name]
    width, height = macros[master]["size"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return place[0] + width / 2, place[1] + height / 2


def shown(items):
    items = list(items)
    text = ", ".join(items[:SHOWN])
    return text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def spare_inputs(netlist, role, instance):
    model = netlist.model(instance)
    if role == GATE_ROLE:
        return ["ENA"]
    if FLOP_ROLE.match(role):
        return ["D"]
    return [pin.name for pin in model.inputs]


def cluster_clocks(netlist, clusters):
    clocks = {}
    for index, members in clusters.items():
        gate = members.get(GATE_ROLE)
        clocks[index] = netlist.clock_of(gate, "CLK")[0] if gate and netlist.model(gate) else None
    return clocks


# CHECKS
class SpareCheck(Check):
    def result(self, condition, passed, failed, key=None):
        if condition:
            print("PASS " + passed)
        self.expect(condition, failed, key)


def check_content(check, design, macros, roles, clusters, extra, clocks):
    problems = []
    indices = sorted(clusters)
    missing = sorted(set(range(indices[-1] + 1)) - set(indices)) if indices else []
    if missing:
        problems.append("no cluster " + shown(str(index) for index in missing))
    for index in indices:
        members = clusters[index]
        absent = [role for role in roles if role not in members]
        if absent:
            problems.append(f"cluster {index} lacks {', '.join(absent)}")
        for role, name in members.items():
            master, place = design.components[name]
            if master != roles[role]:
                problems.append(f"{name} is {master}, not {roles[role]}")
            if place is None:
                problems.append(f"{name} is not placed")
            elif place[3] != "FIXED":
                problems.append(f"{name} is {place[3]}, not FIXED")
    if extra:
        problems.append("extra spare instances " + shown(extra))
    count = {clock: sum(1 for index in indices if clocks.get(index) == clock) for clock in CLOCKS}
    untraced = sum(1 for index in indices if clocks.get(index) is None)
    cells = sum(len(members) for members in clusters.values())
    area = 0.0
    for members in clusters.values():
        for name in members.values():
            size = macros.get(design.components[name][0], {}).get("size")
            if size is None:
                problems.append(f"{name} has no LEF size")
            else:
                area += size[0] * size[1]
    figures = f"{len(indices)} clusters ({', '.join(f'{count[clock]} on {clock}' for clock in CLOCKS)}" \
              f"{f', {untraced} on no clock' if untraced else ''}), {cells} cells, {area:.2f} um2"
    check.result(indices and not problems, f"spare clusters: {figures}, each complete",
                 f"spare clusters: {figures}; " + ("no spare cells" if not indices else "; ".join(problems[:SHOWN])))


def check_tie_nets(check, netlist, prefix, clusters, used=frozenset()):
    spare_names = {name for members in clusters.values() for name in members.values()}
    problems = []
    total = 0
    for index, members in sorted(clusters.items()):
        tie_net = f"{prefix}_{index}_tie_lo"
        expected = set()
        for role, instance in members.items():
            if role != TIE_ROLE and instance not in used:
                expected |= {(instance, pin) for pin in spare_inputs(netlist, role, instance)}
        total += len(expected)
        tie = members.get(TIE_ROLE)
        allowed = set()
        if tie in used:
            # A used tie cell may hold logic inputs low; its net is checked against the list.
            allowed = {connection for connection in netlist.design.nets.get(tie_net, [])
                       if connection[0] not in spare_names}
        elif tie:
            outputs = [pin.name for pin in netlist.model(tie).outputs]
            for pin in outputs:
                if netlist.net(tie, pin) != tie_net:
                    problems.append(f"{tie} {pin} is on {netlist.net(tie, pin) or 'no net'}, not {tie_net}")
            expected |= {(tie, pin) for pin in outputs}
        if tie_net not in netlist.design.nets:
            problems.append(f"no net {tie_net}")
            continue
        connected = set(netlist.design.nets[tie_net])
        for instance, pin in sorted(expected - connected):
            problems.append(f"{instance} {pin} is on {netlist.net(instance, pin) or 'no net'}, not {tie_net}")
        for instance, pin in sorted(connected - expected - allowed):
            if instance not in used:
                problems.append(f"{tie_net} also holds {instance} {pin}")
        drivers = netlist.drivers.get(tie_net, [])
        if tie and tie not in used and drivers != [(tie, pin) for pin in outputs]:
            problems.append(f"{tie_net} is driven by {shown(' '.join(driver) for driver in drivers) or 'nothing'}")
    free = " free" if used else ""
    check.result(clusters and not problems,
                 f"spare inputs: {total}{free} inputs of {len(clusters)} clusters on their own tie nets, "
                 "each driven by its tie cell alone",
                 "spare inputs: " + ("no clusters" if not clusters else shown(problems)))


def scan_sinks(netlist, net, lockups, problems, owner, depth=0):
    reached = 0
    for instance, pin in netlist.sinks(net):
        if instance == "PIN":
            if pin.startswith(SCAN_OUTPUT):
                reached += 1
            else:
                problems.append(f"{owner} QN reaches port {pin}")
            continue
        model = netlist.model(instance)
        if pin == "SI" and model and model.register:
            reached += 1
        elif instance in lockups and pin == "D":
            reached += 1
        elif model and model.repeater == "buffer" and depth < 50:
            output = netlist.net(instance, model.outputs[0].name)
            if output:
                reached += scan_sinks(netlist, output, lockups, problems, owner, depth + 1)
        else:
            problems.append(f"{owner} QN reaches {instance} {pin}")
    return reached


def check_outputs(check, netlist, clusters, lockups, used=frozenset()):
    gate_problems = []
    gate_outputs = 0
    scan_problems = []
    flops = 0
    for index, members in sorted(clusters.items()):
        for role, instance in sorted(members.items()):
            model = netlist.model(instance)
            if role in (TIE_ROLE, GATE_ROLE) or instance in used:
                continue
            if FLOP_ROLE.match(role):
                flops += 1
                net = netlist.net(instance, "QN")
                if net is None:
                    scan_problems.append(f"{instance} QN is open")
                elif scan_sinks(netlist, net, lockups, scan_problems, instance) == 0:
                    scan_problems.append(f"{instance} QN reaches no scan input")
                continue
            for pin in model.outputs:
                gate_outputs += 1
                net = netlist.net(instance, pin.name)
                others = [connection for connection in netlist.design.nets.get(net, [])
                          if connection != (instance, pin.name)]
                if others:
                    gate_problems.append(f"{instance} {pin.name} drives {shown(' '.join(other) for other in others)}")
    free = " free" if used else ""
    check.result(clusters and not gate_problems, f"spare outputs: {gate_outputs}{free} gate outputs open",
                 "spare outputs: " + ("no clusters" if not clusters else shown(gate_problems)))
    check.result(clusters and not scan_problems,
                 f"spare scan path: {flops}{free} flop outputs reach only scan inputs, lockup latches and scan outputs",
                 "spare scan path: " + ("no clusters" if not clusters else shown(scan_problems)))


def check_clocks(check, netlist, prefix, clusters, clocks, members_of_chains, used=frozenset()):
    clock_problems = []
    enable_problems = []
    chain_problems = []
    flops = 0
    clocked = 0
    gates = 0
    for index, members in sorted(clusters.items()):
        gate = members.get(GATE_ROLE)
        gated_net = f"{prefix}_{index}_gclk"
        if gate and gate not in used:
            gates += 1
            if clocks.get(index) is None:
                clock_problems.append(f"{gate} CLK comes from {netlist.clock_of(gate, 'CLK')[1]}, not a clock port")
            if netlist.net(gate, "GCLK") != gated_net:
                clock_problems.append(f"{gate} GCLK is on {netlist.net(gate, 'GCLK') or 'no net'}, not {gated_net}")
        for role, instance in sorted(members.items()):
            if role == GATE_ROLE or FLOP_ROLE.match(role):
                # Timing repair may split the enable with a pair of inverters.
                source, description, path = netlist.trace(instance, "SE", True, False)
                inverters = sum(1 for cell in path if netlist.model(cell).repeater == "inverter")
                if source != ("port", SCAN_ENABLE):
                    enable_problems.append(f"{instance} SE comes from {description}")
                elif inverters % 2:
                    enable_problems.append(f"{instance} SE is {SCAN_ENABLE} inverted")
            if not FLOP_ROLE.match(role):
                continue
            flops += 1
            if instance not in members_of_chains:
                chain_problems.append(instance)
            if instance in used:
                continue
            clocked += 1
            source, description, _ = netlist.trace(instance, "CLK", True, False)
            if not gate or source != ("cell", gate, "GCLK"):
                clock_problems.append(f"{instance} CLK comes from {description}, not {gate or 'its cluster gate'} GCLK")
    free = " free" if used else ""
    check.result(clusters and not clock_problems,
                 f"spare clocks: {clocked}{free} flops behind their own cluster gate, {gates}{free} gates on the "
                 "clock trees",
                 "spare clocks: " + ("no clusters" if not clusters else shown(clock_problems)))
    check.result(clusters and not enable_problems,
                 f"spare scan enable: {flops + len(clusters)} SE pins reached from {SCAN_ENABLE} through buffers "
                 "and inverter pairs",
                 "spare scan enable: " + ("no clusters" if not clusters else shown(enable_problems)))
    check.result(clusters and not chain_problems, f"spare chains: {flops} flops on the scan chains",
                 "spare chains: " + ("no clusters" if not clusters else "not on a chain: " + shown(chain_problems)))


def check_reach(check, netlist, macros, clusters, clocks, reach, used=None):
    design = netlist.design
    spare_names = {name for members in clusters.values() for name in members.values()}
    flops = {clock: [] for clock in CLOCKS}
    for index, members in clusters.items():
        # The flops behind a used gate load on its enable, so none of them is free.
        if clocks.get(index) in flops and (used is None or members.get(GATE_ROLE) not in used):
            for role, name in members.items():
                if FLOP_ROLE.match(role) and design.components[name][1] and (used is None or name not in used):
                    flops[clocks[index]].append(centre(design, macros, name))
    registers = {clock: [] for clock in CLOCKS}
    untraced = []
    for name, (master, place) in design.components.items():
        if name in spare_names or not macros.get(master, {}).get("class", "").startswith("CORE"):
            continue
        model = netlist.model(name)
        if model is None or not model.register:
            continue
        if not model.clock_pin:
            untraced.append(f"{name} (no clock pin)")
            continue
        clock, description = netlist.clock_of(name, model.clock_pin)
        if clock is None:
            untraced.append(f"{name} (from {description})")
        elif place is None:
            untraced.append(f"{name} (not placed)")
        else:
            registers[clock].append(name)
    check.result(not untraced, f"spare reach: every register clocked from {' or '.join(CLOCKS)}",
                 f"spare reach: {len(untraced)} registers on no traced clock: {shown(untraced)}")
    for clock in CLOCKS:
        beyond = []
        worst = (0.0, None)
        for name in registers[clock]:
            x, y = centre(design, macros, name)
            distance = min((abs(x - fx) + abs(y - fy) for fx, fy in flops[clock]), default=float("inf"))
            if distance > worst[0] or worst[1] is None:
                worst = (distance, name)
            if distance > reach:
                beyond.append((distance, name))
        beyond.sort(reverse=True)
        kind = "spare flops" if used is None else "free spare flops"
        figures = f"{len(registers[clock])} registers, {len(flops[clock])} {kind}, " \
                  f"worst {worst[0]:.2f} um at {worst[1]}"
        if not registers[clock]:
            figures = f"no registers, {len(flops[clock])} {kind}"
        elif not flops[clock]:
            figures = f"{len(registers[clock])} registers, no {kind}"
        label = f"spare reach {clock}" if used is None else f"spare reach free {clock}"
        check.result(registers[clock] and not beyond,
                     f"{label}: {figures}, within {reach:g} um",
                     f"{label}: {figures}; {len(beyond)} beyond {reach:g} um: "
                     + shown(f"{name} {distance:.2f} um" for distance, name in beyond),
                     key=None if used is None else REACH_FREE_KEY + clock)


def check_used(check, netlist, macros, clusters, listing):
    design = netlist.design
    spare_names = {name for members in clusters.values() for name in members.values()}
    problems = []
    listed = {}
    for instance, master, pin, net in listing:
        cell = listed.setdefault(instance, {"master": master, "pins": {}})
        if master != cell["master"]:
            problems.append(f"{instance} is listed as {cell['master']} and as {master}")
        if pin in cell["pins"]:
            problems.append(f"{instance} {pin} is listed twice")
        cell["pins"][pin] = net

    # Connections as listed
    for instance, cell in sorted(listed.items()):
        if instance not in design.components:
            problems.append(f"{instance} is not in the DEF")
            continue
        if instance not in spare_names:
            problems.append(f"{instance} is not a spare cell")
            continue
        master = design.components[instance][0]
        if master != cell["master"]:
            problems.append(f"{instance} is {master}, listed as {cell['master']}")
            continue
        signals = [pin for pin, fields in macros[master]["pins"].items() if fields["use"] not in ("POWER", "GROUND")]
        for pin in sorted(set(cell["pins"]) - set(signals)):
            problems.append(f"{instance} has no signal pin {pin}")
        for pin in signals:
            if pin not in cell["pins"]:
                problems.append(f"{instance} {pin} is not listed")
                continue
            net = netlist.net(instance, pin) or UNCONNECTED
            if net != cell["pins"][pin]:
                problems.append(f"{instance} {pin} is on {net}, listed on {cell['pins'][pin]}")
    used = {instance for instance in listed if instance in spare_names}
    touched = sorted(index for index, members in clusters.items() if used & set(members.values()))
    figures = f"{len(used)} cells of {len(touched)} clusters ({', '.join(str(index) for index in touched)}) used, " \
              f"{len(spare_names) - len(used)} of {len(spare_names)} spare cells free"
    check.result(used and not problems, f"spare used: {figures}, every used pin on its listed net",
                 f"spare used: {figures}; " + shown(problems))

    # Gate groups
    group_problems = []
    gates = 0
    for index, members in sorted(clusters.items()):
        if members.get(GATE_ROLE) in used:
            gates += 1
            group_problems += [f"{name} is behind the used {members[GATE_ROLE]} but not listed"
                               for role, name in sorted(members.items()) if FLOP_ROLE.match(role) and name not in used]
    check.result(not group_problems, f"spare used groups: {gates} used gates listed with every flop behind them",
                 "spare used groups: " + shown(group_problems))
    return used


# Scan inputs reached through buffers and inverter pairs
def scan_targets(netlist, net, inverted=False, depth=0):
    reached = set()
    for instance, pin in netlist.sinks(net):
        if not inverted:
            reached.add((instance, pin))
        model = netlist.model(instance) if instance != "PIN" else None
        if model and model.repeater and depth < 50:
            output = netlist.net(instance, model.outputs[0].name)
            if output:
                reached |= scan_targets(netlist, output, inverted != (model.repeater == "inverter"), depth + 1)
    return reached


def check_used_chains(check, netlist, clusters, used, order, lockups):
    problems = []
    flops = 0
    for index, members in sorted(clusters.items()):
        for role, instance in sorted(members.items()):
            if not FLOP_ROLE.match(role) or instance not in used:
                continue
            flops += 1
            if instance not in order:
                problems.append(f"{instance} is on no chain")
                continue
            before, after = order[instance]
            # Repair splits long scan hops with inverter pairs.
            source, description, path = netlist.trace(instance, "SI", True, False)
            inverters = sum(1 for cell in path if netlist.model(cell).repeater == "inverter")
            if (source or ())[:2] != before:
                expected = f"port {before[1]}" if before[0] == "port" else before[1]
                problems.append(f"{instance} SI comes from {description}, not {expected}")
            elif inverters % 2:
                problems.append(f"{instance} SI is {description} inverted")
            net = netlist.net(instance, "QN")
            target = after if after[0] == "PIN" else (after[1], "D" if after[1] in lockups else "SI")
            if net is None or target not in scan_targets(netlist, net):
                expected = f"port {after[1]}" if after[0] == "PIN" else " ".join(target)
                problems.append(f"{instance} QN does not reach {expected}")
    check.result(not problems, f"spare used scan path: {flops} used flops between their chain neighbours",
                 "spare used scan path: " + shown(problems))


def drive_figures(library, roles, settings, masters=None):
    """For each master (the gates by default): the worst output transition at SS into
    the reach distance and the heaviest spare data input, and the wire it carries within
    the transition limit into that input. Returns the load and the figures by master."""
    reach = float(settings["spare_reach"])
    limit = float(settings["spare_slew_limit"])
    wire = float(settings["spare_wire_cap"])
    models = {}
    for role, master in roles.items():
        model = library.cell(master)
        if model is None:
            raise InputError(f"{master} of role {role} is in no Liberty file")
        models[master] = model
    # A change connects a spare output to a data pin, so clock pins set no load here.
    loads = [(pin.capacitance, master, pin.name) for master, model in models.items() for pin in model.inputs
             if not pin.clock]
    missing = [f"{master} {pin}" for capacitance, master, pin in loads if capacitance is None]
    if missing or not loads:
        raise InputError(f"no input capacitance for {', '.join(missing) or 'any spare master'}")
    load = max(loads)
    pin_load = load[0]
    if masters is None:
        masters = sorted({master for role, master in roles.items()
                          if role != TIE_ROLE and not models[master].sequential and not models[master].clock_gate})
    figures = {}
    for master in masters:
        model = models[master]
        if not model.outputs:
            raise InputError(f"{master} has no output pin")

        def worst(length):
            return max(model.transition(pin, limit, length * wire + pin_load) for pin in model.outputs)

        figure = worst(reach)
        carried = 0.0
        if worst(0.0) <= limit:
            low, high = 0.0, WIRE_SEARCH
            if worst(high) <= limit:
                low = high
            while high - low > WIRE_STEP:
                middle = (low + high) / 2
                low, high = (middle, high) if worst(middle) <= limit else (low, middle)
            carried = low
        figures[master] = (figure, carried)
    return load, figures


def check_drive(check, library, roles, settings):
    reach = float(settings["spare_reach"])
    limit = float(settings["spare_slew_limit"])
    wire = float(settings["spare_wire_cap"])
    (pin_load, pin_master, pin_name), figures = drive_figures(library, roles, settings)
    print(f"spare drive: {limit:g} ps in, {reach:g} um x {wire:g} fF/um and {pin_load:.3f} fF "
          f"({pin_master} {pin_name}) = {reach * wire + pin_load:.3f} fF")
    for master, (figure, carried) in figures.items():
        text = f"spare drive {master}: {figure:.1f} ps at {reach:g} um, carries {carried:.1f} um within {limit:g} ps"
        check.result(figure <= limit, text, text, key=DRIVE_KEY + master)


def check_unmoved(check, design, placed, prefix):
    names = {name for name in design.components if name.startswith(prefix + "_")}
    placed_names = {name for name in placed.components if name.startswith(prefix + "_")}
    problems = []
    if names - placed_names:
        problems.append("not in the placed DEF: " + shown(sorted(names - placed_names)))
    if placed_names - names:
        problems.append("missing from the routed DEF: " + shown(sorted(placed_names - names)))
    for name in sorted(names & placed_names):
        here, there = design.components[name], placed.components[name]
        if here[0] != there[0]:
            problems.append(f"{name} is {here[0]}, placed as {there[0]}")
        if here[1] is None or there[1] is None:
            problems.append(f"{name} is not placed in both DEFs")
            continue
        if here[1][:3] != there[1][:3]:
            problems.append(f"{name} at {here[1][0]:.3f} {here[1][1]:.3f} {here[1][2]}, "
                            f"placed at {there[1][0]:.3f} {there[1][1]:.3f} {there[1][2]}")
        if here[1][3] != "FIXED" or there[1][3] != "FIXED":
            problems.append(f"{name} is {there[1][3]} placed and {here[1][3]} routed, not FIXED in both")
    check.result(names and not problems,
                 f"spare cells unmoved: {len(names)} cells with the placed master, place, orientation and FIXED status",
                 "spare cells unmoved: " + ("no spare cells" if not names else "; ".join(problems[:SHOWN])))


# INPUTS
# Each element's scan source and scan load. The scan-in end takes the form that a trace
# returns and the scan-out end the form of a DEF net pin.
def chain_order(chains):
    order = {}
    for scan_in, elements, scan_out in chains:
        ends = [("port", scan_in)] + [("cell", name) for name in elements] + [("PIN", scan_out)]
        for number, name in enumerate(elements, 1):
            order[name] = (ends[number - 1], ends[number + 1])
    return order


def read_chains(path):
    members = set()
    lockups = set()
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) >= 4:
                chains.append((words[2], [], words[3]))
            elif words[0] == "excluded":
                continue
            elif len(words) == 2 and chains:
                (lockups if words[1] == "lockup" else members).add(words[0])
                chains[-1][1].append(words[0])
            else:
                raise InputError(f"{path}: cannot read {line.strip()[:60]!r}")
    if not chains:
        raise InputError(f"{path}: no chains")
    return members, lockups, chain_order(chains)


def read_used(path):
    rows = []
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\r\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split("\t")
            if not header:
                if fields != USED_HEADER:
                    raise InputError(f"{path}:{number}: header is not {' '.join(USED_HEADER)} (tab separated)")
                header = True
            elif len(fields) != len(USED_HEADER) or not all(field.strip() == field and field for field in fields):
                raise InputError(f"{path}:{number}: cannot read {text[:60]!r}")
            else:
                rows.append(tuple(fields))
    if not rows:
        raise InputError(f"{path}: lists no used cells")
    return rows


def read_inputs(arguments, paths):
    for path in paths:
        if not os.path.exists(path):
            raise InputError(f"missing {path}")
    settings = read_settings(arguments.settings)
    for key in ("spare_prefix", "spare_cells", "spare_tie", "spare_reach", "spare_slew_limit", "spare_wire_cap"):
        if key not in settings:
            raise InputError(f"settings: no {key}")
    roles = spare_roles(settings)
    macros = read_lef(arguments.lef)
    library = Library(arguments.liberty)
    design = Design(arguments.def_path)
    for master in set(master for master, _ in design.components.values()):
        if master not in macros:
            raise InputError(f"{master} is in no LEF")
    # A cell without a model would end a trace unseen.
    for master in set(master for master, _ in design.components.values()):
        signals = [pin for pin in macros[master]["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
        if signals and not macros[master]["class"].startswith("BLOCK") \
                and library.cell(FLAVOUR.sub("_ASAP7_75t_L", master)) is None:
            raise InputError(f"{master} is in no Liberty file")
    netlist = Netlist(design, macros, library)
    return settings, roles, macros, library, design, netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--placed", help="placed DEF, against which a routed DEF is compared")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--pending")
    parser.add_argument("--used", help="the change's list of used spare cells: instance, master, pin, net")
    arguments = parser.parse_args()

    try:
        paths = [arguments.def_path, arguments.chains, arguments.settings] + arguments.lef + arguments.liberty
        paths += [path for path in (arguments.placed, arguments.pending, arguments.used) if path]
        settings, roles, macros, library, design, netlist = read_inputs(arguments, paths)

        # Clusters and their clocks
        check = SpareCheck(read_pending(arguments.pending) if arguments.pending else ())
        prefix = settings["spare_prefix"]
        members_of_chains, lockups, order = read_chains(arguments.chains)
        listing = read_used(arguments.used) if arguments.used else None
        clusters, extra = find_clusters(design, prefix, roles)
        clocks = cluster_clocks(netlist, clusters)

        # Cells used by a change
        used = frozenset()
        if listing is not None:
            used = check_used(check, netlist, macros, clusters, listing)
            check_used_chains(check, netlist, clusters, used, order, lockups)

        # Structure, reach and drive
        check_content(check, design, macros, roles, clusters, extra, clocks)
        check_tie_nets(check, netlist, prefix, clusters, used)
        check_outputs(check, netlist, clusters, lockups, used)
        check_clocks(check, netlist, prefix, clusters, clocks, members_of_chains, used)
        check_reach(check, netlist, macros, clusters, clocks, float(settings["spare_reach"]),
                    used if listing is not None else None)
        check_drive(check, library, roles, settings)
        if arguments.placed:
            check_unmoved(check, design, Design(arguments.placed), prefix)
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL spare check cannot run: {error}")
        return 1

    # Rows that no check read
    # The reach on free flops is read only with a change's list, so the base's check passes its rows over.
    unread = {key for key in check.pending - check.seen if key.startswith(KEY_PREFIX)}
    if not arguments.used:
        unread = {key for key in unread if not key.startswith(REACH_FREE_KEY)}
    for key in sorted(unread):
        check.expect(False, f"{key} is listed as pending, but this check does not run it")
    print(f"{check.passes} passed, {len(check.failures)} failed, {len(check.listed)} failed and listed as pending")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
