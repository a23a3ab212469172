#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power by unit, register, SRAM and clock
# ============================================================================

import argparse
import collections
import hashlib
import json
import os
import re
import sys
import textwrap

TOLERANCE = 0.005
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SPARE = re.compile(r"^spare_m\d+_")
HOLD = re.compile(r"^hold\d+$")
GROUP_SUFFIX = re.compile(r"(\[[^\]]*\])*(\$_\w+)?$")

SPECIAL_ROWS = ["clock tree", "hold buffers", "spare cells", "tie cells", "antenna diodes", "fill and decap cells"]


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == text[-1] == '"':
        return text[1:-1]
    return text


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index, count = 0, len(tokens)
    while index < count:
        token = tokens[index]
        if token in ("\n", ";"):
            index += 1
            continue
        if token == "}":
            stack.pop()
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
            index += 1
            continue
        name = token
        index += 1
        if index < count and tokens[index] == ":":
            index += 1
            value = []
            while index < count and tokens[index] not in ("\n", ";", "}"):
                value.append(tokens[index])
                index += 1
            stack[-1].attrs[name] = unquote(" ".join(value))
        elif index < count and tokens[index] == "(":
            index += 1
            depth, args, current = 1, [], []
            while index < count:
                token = tokens[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                if token == "," and depth == 1:
                    args.append(unquote("".join(current)))
                    current = []
                elif token != "\n":
                    current.append(token)
                index += 1
            if current or args:
                args.append(unquote("".join(current)))
            index += 1
            ahead = index
            while ahead < count and tokens[ahead] == "\n":
                ahead += 1
            if ahead < count and tokens[ahead] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = ahead + 1
            else:
                stack[-1].attrs[name] = args
        else:
            raise Unreadable(f"{path}: '{name}' is neither an attribute nor a group")
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: no library group")
    return libraries[0]


class Pin:
    def __init__(self, name, direction, group):
        self.name = name
        self.direction = direction
        self.group = group
        self.clock = group is not None and group.attrs.get("clock", "false") == "true"
        self.function = group.attrs.get("function") if group is not None else None
        self.capacitance = float(group.attrs.get("capacitance", 0.0)) if group is not None else 0.0


class Cell:
    def __init__(self, name, group, library):
        self.name = name
        self.group = group
        self.library = library
        self.pins = {}
        self.buses = {}
        types = {entry.args[0]: entry for entry in library.group.children("type") + group.children("type")}
        for pin in group.children("pin"):
            for name in pin.args:
                self.pins[name] = Pin(name, pin.attrs.get("direction", ""), pin)
        for bus in group.children("bus"):
            name = bus.args[0]
            kind = types.get(bus.attrs.get("bus_type", ""))
            if kind is None:
                raise Unreadable(f"{library.path}: bus {name} of {self.name} has no type")
            first, last = int(kind.attrs.get("bit_from", 0)), int(kind.attrs.get("bit_to", 0))
            step = 1 if last >= first else -1
            bits = list(range(first, last + step, step))
            self.buses[name] = bits
            direction = bus.attrs.get("direction", "")
            for bit in bits:
                self.pins[f"{name}[{bit}]"] = Pin(f"{name}[{bit}]", direction, None)
        self.inputs = [pin for pin in self.pins.values() if pin.direction == "input"]
        self.outputs = [pin for pin in self.pins.values() if pin.direction == "output"]
        self.flop = bool(group.children("ff"))
        self.gate = "clock_gating_integrated_cell" in group.attrs

    def buffer_input(self):
        # Buffer or inverter
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.flop or self.gate:
            return None
        function = re.sub(r"[()\s]", "", self.outputs[0].function or "")
        name = self.inputs[0].name
        return name if function in (name, f"!{name}", f"{name}'") else None

    def tie(self):
        return not self.inputs and self.outputs and all(
            (pin.function or "").strip() in ("0", "1") for pin in self.outputs)

    def physical(self):
        return not self.inputs and not self.outputs

    def antenna(self):
        return self.inputs and not self.outputs


class Library:
    def __init__(self, path):
        self.path = path
        self.group = parse_liberty(path)
        unit = self.group.attrs.get("capacitive_load_unit", ["1", "pf"])
        scale = {"ff": 1e-15, "pf": 1e-12}.get(unit[1].lower() if len(unit) > 1 else "", None)
        if scale is None:
            raise Unreadable(f"{path}: capacitive_load_unit {unit} not read")
        self.farad = float(unit[0]) * scale
        volts = re.fullmatch(r"(\d+(?:\.\d*)?)\s*(m?)V", self.group.attrs.get("voltage_unit", "1V"))
        if not volts:
            raise Unreadable(f"{path}: voltage_unit not read")
        self.volt = float(volts.group(1)) * (1e-3 if volts.group(2) else 1.0)
        self.joule = self.farad * self.volt ** 2
        self.nominal = float(self.group.attrs.get("nom_voltage", 0.0))
        self.cells = {}
        for cell in self.group.children("cell"):
            self.cells[cell.args[0]] = Cell(cell.args[0], cell, self)


def literals(condition):
    return frozenset(part.strip("() ") for part in re.split(r"[*&]", condition.replace(" ", "")) if part.strip("() "))


def table_value(group, slew):
    axis = [float(value) for value in group.attrs.get("index_1", ["0"])[0].split(",")] if "index_1" in group.attrs \
        else [0.0]
    values = [float(value) for value in ",".join(group.attrs["values"]).split(",")]
    if len(values) == 1:
        return values[0]
    if len(values) != len(axis):
        raise Unreadable(f"table of {len(values)} values over an axis of {len(axis)}")
    if slew <= axis[0]:
        return values[0]
    for index in range(1, len(axis)):
        if slew <= axis[index]:
            weight = (slew - axis[index - 1]) / (axis[index] - axis[index - 1])
            return values[index - 1] + weight * (values[index] - values[index - 1])
    return values[-1]


def pin_energies(cell, pin_name, slew):
    # Rise plus fall energy in joules, by condition
    pin = cell.pins[pin_name]
    energies = {}
    for power in pin.group.children("internal_power"):
        total = 0.0
        for edge in ("rise_power", "fall_power"):
            for table in power.children(edge):
                total += table_value(table, slew)
        energies[literals(power.attrs.get("when", ""))] = total * cell.library.joule
    return energies


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|(?:\\\S+\s*|[^()\s]*))\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


def net_name(text):
    text = text.strip()
    if not text or re.fullmatch(r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+", text):
        return None
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, cells):
        text = read_text(path)
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            raise Unreadable(f"{path}: {len(modules)} modules, one flat module expected")
        self.top = modules[0]
        self.instances = {}
        self.inputs, self.outputs = set(), set()
        aliases = {}
        for statement in text.split(";")[1:]:
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            if statement.startswith("endmodule"):
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind = declaration.group(1)
                if kind == "wire":
                    continue
                names = [net_name(name) for name in declaration.group(5).split(",")]
                bits = [None]
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    bits = range(min(high, low), max(high, low) + 1)
                for name in names:
                    for bit in bits:
                        port = name if bit is None else f"{name}[{bit}]"
                        (self.inputs if kind == "input" else self.outputs).add(port)
                continue
            if statement.startswith("assign"):
                left, _, right = statement[len("assign"):].partition("=")
                aliases[net_name(left)] = net_name(right)
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise Unreadable(f"{path}: statement not read: {statement[:80]}")
            cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            if cell not in cells:
                raise Unreadable(f"{path}: {name} is a {cell}, which no Liberty file of the run holds")
            pins = {}
            for pin, value in CONNECTION.findall(body):
                if value.startswith("{"):
                    parts = [net_name(part) for part in value[1:-1].split(",")]
                    bits = cells[cell].buses.get(pin)
                    if bits is None or len(bits) != len(parts):
                        raise Unreadable(f"{path}: bus {pin} of {name} does not match the {cell} Liberty")
                    for bit, part in zip(bits, parts):
                        if part:
                            pins[f"{pin}[{bit}]"] = part
                else:
                    part = net_name(value)
                    if part:
                        pins[pin] = part
            self.instances[name] = (cell, pins)

        # Port aliases of assign statements
        def resolve(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (cell, pins) in self.instances.items():
            for pin, net in list(pins.items()):
                net = resolve(net)
                pins[pin] = net
                direction = cells[cell].pins.get(pin)
                if direction is None:
                    raise Unreadable(f"{path}: {name} connects {pin}, which {cell} does not have")
                if direction.direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_loads = collections.defaultdict(list)
        for port in self.outputs:
            self.port_loads[resolve(port)].append(port)


# ----------------------------------------------------------------------------
# Run folder
# ----------------------------------------------------------------------------
def read_instances(path):
    rows = []
    text = read_text(path)
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Unreadable(f"{path}: header not read")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{path}:{number}: {len(fields)} fields where 6 are expected")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise Unreadable(f"{path}:{number}: power not read")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            raise Unreadable(f"{path}:{number}: parts do not add up to the total of {fields[0]}")
        rows.append((fields[0], fields[1], values[0], values[1], values[2], values[3]))
    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        raise Unreadable(f"{path}: an instance is listed twice")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for line in read_text(path).split("\n"):
        match = ACTIVITY.match(line)
        if match:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Unreadable(f"{path}: no activity read")
    return activity


def read_spef(path, wanted):
    caps, names = {}, {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                elif fields and fields[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                    in_map = False
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                name = re.sub(r"\\(.)", r"\1", names.get(fields[1], fields[1]))
                if name in wanted:
                    caps[name] = float(fields[2])
    return caps


def read_sdc_clocks(path):
    clocks = {}
    for line in read_text(path).split("\n"):
        match = re.match(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+.*get_ports\s+\{?([^}\]\s]+)", line)
        if match:
            clocks[match.group(3)] = (match.group(1), float(match.group(2)))
    if not clocks:
        raise Unreadable(f"{path}: no create_clock read")
    return clocks


def tcl_setting(text, name, path):
    match = re.search(r"^set ::so::%s (.*)$" % name, text, re.M)
    if not match:
        raise Unreadable(f"{path}: ::so::{name} not set")
    return re.findall(r'"([^"]*)"', match.group(1))


def display(path):
    # Repository path, through the build link
    path = os.path.normpath(path)
    if not os.path.isabs(path):
        return path
    if path.startswith(ROOT + os.sep):
        return os.path.relpath(path, ROOT)
    for entry in os.listdir(ROOT):
        link = os.path.join(ROOT, entry)
        if os.path.islink(link):
            target = os.path.realpath(link)
            if path.startswith(target + os.sep):
                return os.path.join(entry, os.path.relpath(path, target))
    return path


class Run:
    def __init__(self, folder):
        self.folder = folder
        self.name = display(folder)
        report_path = os.path.join(folder, "report.json")
        try:
            self.report = json.loads(read_text(report_path))
        except json.JSONDecodeError as error:
            raise Unreadable(f"{report_path}: {error}")
        figures = self.report.get("figures", {})
        for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                    "clock_power_mw", "macro_power_mw", "workload_ns"):
            if not isinstance(figures.get(key), (int, float)):
                raise Unreadable(f"{report_path}: no figure {key}")
        self.figures = figures
        self.top = self.report.get("top", "")
        self.slew_ns = figures.get("clock_slew_ps", 0.0) / 1000.0
        self.total_text = ""
        for item in self.report.get("checks", {}).get("power", {}).get("items", []):
            if item.get("name") == "total":
                self.total_text = item.get("text", "")

        power_tcl = os.path.join(folder, "power", "power.tcl")
        text = read_text(power_tcl)
        self.liberty_paths = tcl_setting(text, "libs", power_tcl)
        spef = tcl_setting(text, "spef", power_tcl)
        self.spef_path = spef[0] if spef else ""
        if not self.spef_path:
            raise Unreadable(f"{power_tcl}: the power run read no parasitics")
        for path in [self.spef_path] + self.liberty_paths:
            if not os.path.isfile(path):
                raise Unreadable(f"{path}: No such file or directory")
        self.libraries = [Library(path) for path in self.liberty_paths]
        self.cells = {}
        for library in self.libraries:
            for name, cell in library.cells.items():
                self.cells.setdefault(name, cell)
        self.voltage = self.libraries[0].nominal
        if not self.voltage:
            raise Unreadable(f"{self.liberty_paths[0]}: no nom_voltage")

        self.rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
        self.activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        self.netlist = Netlist(os.path.join(folder, "layout", "final.v"), self.cells)
        self.clocks = read_sdc_clocks(os.path.join(folder, "power", "mode.sdc"))
        self.hardened = self.read_hardened()

    def read_hardened(self):
        # A hardened block counts with its own run's power, from the report that the inputs name.
        hardened = {}
        for path, digest in self.report.get("inputs", {}).items():
            if not path.endswith("report.json"):
                continue
            full = path if os.path.isabs(path) else os.path.join(ROOT, path)
            try:
                with open(full, "rb") as handle:
                    data = handle.read()
            except OSError as error:
                raise Unreadable(f"{path}: {error.strerror}")
            if hashlib.sha256(data).hexdigest() != digest:
                raise Unreadable(f"{path} is not the report that the run {self.name} read")
            report = json.loads(data)
            figures = report.get("figures", {})
            hardened[report.get("top")] = (figures, display(os.path.dirname(full)))
        return hardened


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------
def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def register_group(name):
    head, _, last = name.rpartition(".")
    last = GROUP_SUFFIX.sub("", last)
    return f"{head}.{last}" if head else last


class Breakdown:
    def __init__(self, run):
        self.run = run
        self.netlist = run.netlist
        self.cells = run.cells
        self.level = f"{run.top} level"
        self.hardened_rows = set()
        self.power = {row[0]: row for row in run.rows}
        self.check_coverage()
        self.trace_clocks()
        self.classify()
        self.attribute()

    def check_coverage(self):
        instances = self.netlist.instances
        for name, cell, *_ in self.run.rows:
            if name in instances:
                if instances[name][0] != cell:
                    raise Unreadable(f"{name} is a {cell} in instances.tsv and a {instances[name][0]} in the netlist")
            elif cell not in self.cells or not self.cells[cell].physical():
                raise Unreadable(f"instances.tsv line of {name} ({cell}) not classified: not in the netlist")
        missing = [name for name in instances if name not in self.power]
        if missing:
            raise Unreadable(f"{len(missing)} netlist instances have no line in instances.tsv, first {missing[0]}")

    # Clock tree
    def trace_clocks(self):
        self.tree = {}
        self.net_root = {}
        self.sinks = []
        for name, (cell, pins) in self.netlist.instances.items():
            for pin, net in pins.items():
                if self.cells[cell].pins[pin].clock:
                    root = self.root_of(net)
                    if not self.tied(root):
                        self.sinks.append((name, pin, net, root))
        for name in [name for name, root in self.tree.items() if self.tied(root)]:
            del self.tree[name]
        self.net_root = {net: root for net, root in self.net_root.items() if not self.tied(root)}

    def tied(self, root):
        return root[0] == "cell" and self.cells[self.netlist.instances[root[1]][0]].tie()

    def root_of(self, net):
        chain = []
        while net not in self.net_root:
            driver = self.netlist.driver.get(net)
            if driver is None:
                raise Unreadable(f"clock net {net} has no driver")
            if driver[0] == "port":
                root = ("port", driver[1])
                break
            cell = self.cells[self.netlist.instances[driver[0]][0]]
            through = cell.buffer_input()
            if through is None:
                root = ("cell", driver[0])
                break
            chain.append((net, driver[0]))
            net = self.netlist.instances[driver[0]][1].get(through)
            if net is None:
                raise Unreadable(f"clock buffer {driver[0]} has no input net")
        else:
            root = self.net_root[net]
        self.net_root[net] = root
        for net, buffer in chain:
            self.net_root[net] = root
            self.tree[buffer] = root
        return root

    def root_label(self, root):
        kind, name = root
        if kind == "port":
            return name
        cell = self.netlist.instances[name][0]
        if self.cells[cell].gate:
            clock = [net for pin, net in self.netlist.instances[name][1].items() if self.cells[cell].pins[pin].clock]
            source = self.root_label(self.net_root[clock[0]]) if clock and clock[0] in self.net_root else "?"
            return f"{source} gated by {name}"
        return f"{name} ({cell})"

    # Rows
    def classify(self):
        self.category = {}
        for name, cell_name, *_ in self.run.rows:
            cell = self.cells.get(cell_name)
            if cell_name in self.run.hardened:
                category = ("hardened", name)
            elif cell is None:
                raise Unreadable(f"instances.tsv line of {name} not classified: no Liberty cell {cell_name}")
            elif cell.physical():
                category = ("row", "fill and decap cells")
            elif SPARE.match(name):
                category = ("row", "spare cells")
            elif cell.tie():
                category = ("row", "tie cells")
            elif cell.antenna():
                category = ("row", "antenna diodes")
            elif name in self.tree:
                category = ("row", "clock tree")
            elif HOLD.match(name):
                category = ("row", "hold buffers")
            elif unit_of(name):
                category = ("unit", unit_of(name))
            elif cell.flop or cell.gate or cell.group.children("latch"):
                category = ("unit", self.level)
            else:
                category = ("logic", None)
            self.category[name] = category

    def attribute(self):
        self.share = {}
        self.fallback = 0
        transparent = {"logic", "hold", "spare"}

        def kind(name):
            category = self.category.get(name)
            if category is None:
                return "skip", None
            if category[0] == "unit":
                return "unit", category[1]
            if category[0] == "hardened":
                return "unit", self.level
            if category[0] == "logic":
                return "logic", None
            if category[1] == "hold buffers":
                return "hold", None
            if category[1] == "spare cells":
                return "spare", None
            return "skip", None

        def loads(name):
            cell, pins = self.netlist.instances[name]
            for pin, net in pins.items():
                if self.cells[cell].pins[pin].direction == "output":
                    for load, _ in self.netlist.loads.get(net, []):
                        yield load
                    for _ in self.netlist.port_loads.get(net, []):
                        yield None

        memo, state = {}, {}
        for start in self.category:
            if self.category[start][0] not in ("logic",) or start in memo:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if expanded:
                    weights = collections.Counter()
                    for load in loads(name):
                        if load is None:
                            weights[self.level] += 1
                            continue
                        what, unit = kind(load)
                        if what == "unit":
                            weights[unit] += 1
                        elif what in transparent and load in memo:
                            for other, part in memo[load].items():
                                weights[other] += part
                    total = sum(weights.values())
                    memo[name] = {unit: part / total for unit, part in weights.items()} if total else {}
                    state[name] = 2
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                for load in loads(name):
                    if load is not None and kind(load)[0] in transparent and not state.get(load):
                        stack.append((load, False))

        for name, category in self.category.items():
            if category[0] != "logic":
                continue
            share = memo.get(name) or {}
            if not share:
                self.fallback += 1
                weights = collections.Counter()
                cell, pins = self.netlist.instances[name]
                for pin, net in pins.items():
                    if self.cells[cell].pins[pin].direction != "output":
                        driver = self.netlist.driver.get(net)
                        if driver and driver[0] != "port":
                            what, unit = kind(driver[0])
                            if what == "unit":
                                weights[unit] += 1
                            elif what in transparent and memo.get(driver[0]):
                                for other, part in memo[driver[0]].items():
                                    weights[other] += part
                total = sum(weights.values())
                share = {unit: part / total for unit, part in weights.items()} if total else {self.level: 1.0}
            self.share[name] = share

    # Tables
    def unit_rows(self):
        rows = collections.OrderedDict()

        def row(key):
            if key not in rows:
                rows[key] = {"cells": 0, "flops": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                             "total": 0.0, "attributed": 0.0, "source": self.run.name}
            return rows[key]

        for name, cell_name, internal, switching, leakage, total in self.run.rows:
            kind, key = self.category[name]
            if kind == "hardened":
                figures, source = self.run.hardened[cell_name]
                self.hardened_rows.add(f"{name} ({cell_name})")
                entry = row(f"{name} ({cell_name})")
                entry["cells"] += 1
                entry["source"] = source
                entry["internal"] += figures.get("internal_power_mw", 0.0) * 1e-3 + internal
                entry["switching"] += figures.get("switching_power_mw", 0.0) * 1e-3 + switching
                entry["leakage"] += figures.get("leakage_power_mw", 0.0) * 1e-3 + leakage
                entry["total"] += figures["power_mw"] * 1e-3 + total
                continue
            if kind == "logic":
                share = self.share[name]
                row(max(share, key=share.get))["cells"] += 1
                for unit, part in share.items():
                    entry = row(unit)
                    entry["internal"] += internal * part
                    entry["switching"] += switching * part
                    entry["leakage"] += leakage * part
                    entry["total"] += total * part
                    entry["attributed"] += total * part
                continue
            entry = row(key)
            entry["cells"] += 1
            entry["flops"] += 1 if self.cells[cell_name].flop and kind == "unit" else 0
            entry["internal"] += internal
            entry["switching"] += switching
            entry["leakage"] += leakage
            entry["total"] += total

        units = [key for key in rows if key not in SPECIAL_ROWS and key != self.level and key not in self.hardened_rows]
        units.sort(key=lambda key: -rows[key]["total"])
        hardened = sorted(key for key in rows if key in self.hardened_rows)
        order = units + hardened + ([self.level] if self.level in rows else []) + \
            [key for key in SPECIAL_ROWS if key in rows]
        return [(key, rows[key]) for key in order]

    def register_rows(self):
        groups = collections.OrderedDict()
        main = self.main_clock()
        for name, (cell_name, pins) in self.netlist.instances.items():
            cell = self.cells[cell_name]
            if not cell.flop or self.category[name][0] != "unit":
                continue
            group = groups.setdefault(register_group(name), {"flops": 0, "total": 0.0, "rate": 0.0, "roots": set()})
            group["flops"] += 1
            group["total"] += self.power[name][5]
            for pin in cell.outputs:
                if pin.name in pins:
                    group["rate"] += self.activity_of(name, pin.name)[0] / main[1] / len(
                        [other for other in cell.outputs if other.name in pins])
            for pin, net in pins.items():
                if cell.pins[pin].clock:
                    group["roots"].add(self.root_label(self.net_root[net]) if net in self.net_root else "none")
        rows = sorted(groups.items(), key=lambda item: -item[1]["total"])
        return rows

    def activity_of(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.run.activity:
            raise Unreadable(f"activity.tcl holds no activity for {key}")
        return self.run.activity[key]

    def main_clock(self):
        # Port clock with the most flops
        counts = collections.Counter()
        for name, pin, net, root in self.sinks:
            while root[0] == "cell" and self.cells[self.netlist.instances[root[1]][0]].gate:
                clock = [other for other, used in self.netlist.instances[root[1]][1].items()
                         if self.cells[self.netlist.instances[root[1]][0]].pins[other].clock]
                root = self.net_root.get(self.netlist.instances[root[1]][1][clock[0]], ("none", ""))
            if root[0] == "port":
                counts[root[1]] += 1
        if not counts:
            raise Unreadable("no clock pin reaches a port")
        port = counts.most_common(1)[0][0]
        if port not in self.run.clocks:
            raise Unreadable(f"mode.sdc creates no clock on port {port}")
        name, period = self.run.clocks[port]
        return name, 1e9 / period, port

    def sram_rows(self):
        main = self.main_clock()
        rows = []
        for name, (cell_name, pins) in sorted(self.netlist.instances.items()):
            cell = self.cells[cell_name]
            if not cell_name.startswith("RM_IHPSG13_"):
                continue
            ports = sorted(match.group(1) for match in (re.fullmatch(r"([A-Z])_MEN", pin) for pin in cell.pins)
                           if match)
            if not ports:
                raise Unreadable(f"{cell_name} has no enable pin X_MEN")
            for index, port in enumerate(ports):
                for pin in (f"{port}_MEN", f"{port}_WEN", f"{port}_REN", f"{port}_CLK"):
                    if pin not in cell.pins:
                        raise Unreadable(f"{cell_name} has no pin {pin}")
                energies = pin_energies(cell, f"{port}_CLK", self.run.slew_ns)
                highest = max(energies, key=energies.get)
                if f"{port}_MEN" not in highest:
                    raise Unreadable(f"{cell_name}: {port}_MEN is not active high in its clock power")
                idle = energies.get(frozenset({f"!{port}_MEN", f"!{port}_WEN", f"{port}_REN"}), 0.0)
                enable = self.activity_of(name, f"{port}_MEN")[1]
                write = self.activity_of(name, f"{port}_WEN")[1]
                read_enable = self.activity_of(name, f"{port}_REN")[1]
                edges = self.activity_of(name, f"{port}_CLK")[0] / 2.0 / main[1]
                writes = min(write, enable) * edges
                reads = max(enable - write, 0.0) * edges
                idle_rate = max(read_enable * edges - reads, 0.0)
                rows.append({
                    "instance": name if index == 0 else "", "macro": cell_name if index == 0 else "", "port": port,
                    "reads": reads, "writes": writes, "idle": idle_rate,
                    "idle_w": idle_rate * main[1] * idle,
                    "total": self.power[name][5] if index == 0 else None})
        return rows

    def clock_tables(self):
        by_cell = collections.OrderedDict()
        by_root = collections.OrderedDict()
        for name in sorted(self.tree, key=lambda item: self.netlist.instances[item][0]):
            cell = self.netlist.instances[name][0]
            entry = by_cell.setdefault(cell, [0, 0.0, 0.0, 0.0, 0.0])
            row = self.power[name]
            entry[0] += 1
            for index in range(4):
                entry[index + 1] += row[index + 2]
        roots = set(self.tree.values()) | {sink[3] for sink in self.sinks}
        for root in sorted(roots, key=lambda item: (item[0] != "port", item[1])):
            by_root[root] = {"buffers": 0, "power": 0.0, "flops": 0, "other": 0, "wire": 0.0, "pins": 0.0}
        for name, root in self.tree.items():
            by_root[root]["buffers"] += 1
            by_root[root]["power"] += self.power[name][5]
        for name, pin, net, root in self.sinks:
            cell = self.cells[self.netlist.instances[name][0]]
            by_root[root]["flops" if cell.flop else "other"] += 1

        # Nets of the tree and their capacitance
        nets = {net: root for net, root in self.net_root.items()}
        caps = read_spef(self.run.spef_path, set(nets))
        missing = [net for net in nets if net not in caps]
        if missing:
            raise Unreadable(f"{self.run.spef_path}: no parasitics for clock net {missing[0]}")
        switching_table = 0.0
        switching_estimate = 0.0
        port_estimate = 0.0
        wire_total = 0.0
        pin_total = 0.0
        for net, root in nets.items():
            pin_cap = 0.0
            for load, pin in self.netlist.loads.get(net, []):
                cell = self.cells[self.netlist.instances[load][0]]
                pin_cap += cell.pins[pin].capacitance * cell.library.farad
            wire = caps[net] * 1e-12
            by_root[root]["wire"] += wire
            by_root[root]["pins"] += pin_cap
            wire_total += wire
            pin_total += pin_cap
            driver = self.netlist.driver[net]
            density = self.run.activity.get(driver[1] if driver[0] == "port" else f"{driver[0]}.{driver[1]}",
                                            (0.0, 0.0))[0]
            estimate = 0.5 * (wire + pin_cap) * self.run.voltage ** 2 * density
            if driver[0] == "port":
                port_estimate += estimate
            else:
                switching_estimate += estimate
                switching_table += self.power[driver[0]][3]
        return by_cell, by_root, {
            "nets": len(nets), "wire": wire_total, "pins": pin_total, "table": switching_table,
            "estimate": switching_estimate, "port": port_estimate}

    def clock_pin_share(self):
        per_cell = collections.OrderedDict()
        totals = {"state": 0.0, "booked": 0.0, "least": 0.0, "internal": 0.0, "flops": 0}
        for name, pin, net, root in self.sinks:
            cell_name = self.netlist.instances[name][0]
            cell = self.cells[cell_name]
            if not cell.flop:
                continue
            if cell_name not in per_cell:
                energies = pin_energies(cell, pin, self.run.slew_ns)
                held = [key for key in energies if "RESET_B" in key and "!SCE" in key and len(key) == 4]
                high_key = [key for key in held if "D" in key and "Q" in key]
                low_key = [key for key in held if "!D" in key and "!Q" in key]
                if len(high_key) != 1 or len(low_key) != 1:
                    raise Unreadable(f"{cell_name}: no {pin} power with D and Q held high and low")
                per_cell[cell_name] = {"energies": energies, "least": pin_energies(cell, pin, 0.0),
                                       "high": energies[high_key[0]], "low": energies[low_key[0]],
                                       "plain": energies.get(frozenset(), 0.0), "pin": pin,
                                       "flops": 0, "state": 0.0, "booked": 0.0}
            entry = per_cell[cell_name]
            rate = self.activity_of(name, pin)[0] / 2.0
            outputs = [other.name for other in cell.outputs if other.name in self.netlist.instances[name][1]]
            high = self.activity_of(name, outputs[0])[1] if outputs else 0.0
            state = rate * (high * entry["high"] + (1 - high) * entry["low"])

            # The power run weights each group by the product of its pins' probabilities and adds the
            # group without a condition at all times, so the sum is kept beside the state table.
            booked = least = 0.0
            for condition, energy in entry["energies"].items():
                duty = 1.0
                for part in condition:
                    probability = self.activity_of(name, part.lstrip("!"))[1]
                    duty *= 1 - probability if part.startswith("!") else probability
                booked += rate * duty * energy
                least += rate * duty * entry["least"][condition]
            entry["flops"] += 1
            entry["state"] += state
            entry["booked"] += booked
            totals["state"] += state
            totals["booked"] += booked
            totals["least"] += least
            totals["internal"] += self.power[name][2]
            totals["flops"] += 1
        return per_cell, totals


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def table(headers, rows, align):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.rjust(width) if kind == "r" else value.ljust(width)
                         for value, width, kind in zip(row, widths, align)).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def literal(text):
    return f"``{text}``" if text else ".."


def mw(watts, places=3):
    return f"{round(watts * 1e3, places) + 0.0:.{places}f}"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def document(breakdown):
    run = breakdown.run
    figures = run.figures
    total_mw = figures["power_mw"]
    lines = []

    def say(*paragraphs):
        for paragraph in paragraphs:
            if "\n" not in paragraph:
                paragraph = textwrap.fill(paragraph, 79, break_long_words=False, break_on_hyphens=False)
            lines.append(paragraph)
            lines.append("")

    units = breakdown.unit_rows()
    unit_total = sum(entry["total"] for _, entry in units) * 1e3
    flat = [sum(row[index] for row in run.rows) * 1e3 for index in (2, 3, 4, 5)]
    hardened_mw = sum(entry["total"] for key, entry in units if key in breakdown.hardened_rows) * 1e3
    checks = [("unit table", unit_total, total_mw),
              ("internal", flat[0], figures["internal_power_mw"]),
              ("switching", flat[1], figures["switching_power_mw"]),
              ("leakage", flat[2], figures["leakage_power_mw"])]
    failed = [f"{name} {value:.4f} mW against {reference:.4f} mW in report.json"
              for name, value, reference in checks
              if abs(value - reference) > TOLERANCE * max(abs(reference), 1e-6)]
    if failed:
        raise Unreadable("totals do not add up: " + "; ".join(failed))

    clock_name, frequency, _ = breakdown.main_clock()
    corner = re.search(r"mode (\S+), corner (\S+)", run.total_text)
    setting = f"mode {corner.group(1).rstrip(',')}, corner {corner.group(2)}" if corner else "the typical corner"
    title = f"{run.top} power breakdown, {os.path.basename(os.path.normpath(run.folder))}"
    lines += ["=" * len(title), title, "=" * len(title), ""]
    say(f"{run.top} draws {total_mw:.3f} mW on the reference frame workload of sign-off run "
        f"{literal(run.name)} ({setting}, {figures['workload_ns']:,.0f} ns of workload, {clock_name} at "
        f"{frequency / 1e6:.2f} MHz). Internal power is {figures['internal_power_mw']:.3f} mW, switching "
        f"{figures['switching_power_mw']:.3f} mW and leakage {figures['leakage_power_mw']:.3f} mW"
        + (f", and the hardened blocks add {hardened_mw:.3f} mW." if hardened_mw else "."),
        f"Every figure below comes from {literal(run.name)} (its ``report.json``, ``power/instances.tsv``, "
        f"``activity/activity.tcl``, ``layout/final.v``, the parasitics "
        f"{literal(display(run.spef_path))} and the Liberty files of ``power/power.tcl``), unless a row "
        f"names another run.")

    # Units
    lines += [heading("1 Units", "="), ""]
    say(f"Table 1 gives the power of each RTL unit, taken from the instance name, with the clock tree, hold "
        f"buffers and physical cells in rows of their own. The unit rows include the logic that synthesis "
        f"and the router left without a unit name, charged as section 5 describes (column Charged). "
        f"Run: {literal(run.name)}.")
    rows = []
    for key, entry in units:
        name = literal(key) if key not in SPECIAL_ROWS and key != breakdown.level else key
        if entry["source"] != run.name:
            name += f", run {literal(entry['source'])}"
        rows.append([name, entry["cells"], entry["flops"] or "", mw(entry["internal"]), mw(entry["switching"]),
                     mw(entry["leakage"]), mw(entry["attributed"]) if entry["attributed"] else "",
                     mw(entry["total"]), f"{100 * entry['total'] * 1e3 / total_mw:.1f}"])
    rows.append(["Total", sum(entry["cells"] for _, entry in units), sum(entry["flops"] for _, entry in units),
                 mw(sum(entry["internal"] for _, entry in units)), mw(sum(entry["switching"] for _, entry in units)),
                 mw(sum(entry["leakage"] for _, entry in units)), mw(sum(entry["attributed"] for _, entry in units)),
                 f"{unit_total:.3f}", f"{100 * unit_total / total_mw:.1f}"])
    say(table(["Unit", "Cells", "Flops", "Internal mW", "Switching mW", "Leakage mW", "Charged mW", "Total mW",
               "Share %"], rows, "lrrrrrrrr"))
    say(f"The total differs from the {total_mw:.3f} mW of ``report.json`` by "
        f"{100 * (unit_total - total_mw) / total_mw:+.3f}%.")

    # Register groups
    groups = breakdown.register_rows()
    lines += [heading("2 Register groups", "="), ""]
    say(f"Table 2 gives every register of the RTL as a group of flops, named as in the netlist without bit "
        f"index and cell suffix, by power. The toggle rate is the mean over the group of the Q output's "
        f"transitions a second in ``activity/activity.tcl``, divided by the {frequency / 1e6:.2f} MHz of "
        f"{clock_name}, so that a Q that changes every cycle reads 1 and the clock itself 2. The clock column "
        f"names the root that the flops' clock pins reach through the tree. Run: {literal(run.name)}.")
    rows = []
    for name, group in groups:
        rows.append([literal(name), group["flops"], mw(group["total"]), f"{group['total'] * 1e6 / group['flops']:.2f}",
                     f"{group['rate'] / group['flops']:.4f}", ", ".join(sorted(group["roots"]))])
    flop_count = sum(group["flops"] for _, group in groups)
    flop_power = sum(group["total"] for _, group in groups)
    rows.append(["Total", flop_count, mw(flop_power), f"{flop_power * 1e6 / max(flop_count, 1):.2f}", "", ""])
    say(table(["Register", "Flops", "mW", "uW/flop", "Toggles/cycle", "Clock"], rows, "lrrrrl"))

    # SRAM banks
    srams = breakdown.sram_rows()
    lines += [heading("3 SRAM banks", "="), ""]
    if srams:
        say(f"Table 3 gives each SRAM port's accesses per {clock_name} cycle. The kit's Liberty gives "
            f"``X_MEN``, ``X_WEN`` and ``X_REN`` active high, and the highest clock-pin energy with ``X_MEN`` "
            f"asserted. An access is taken as a cycle with ``X_MEN`` high and a write as one with ``X_WEN`` "
            f"high too, from the static probabilities of ``activity/activity.tcl`` scaled by the rate of the "
            f"port's clock, so reads are the enabled cycles that do not write. Idle read enable counts the "
            f"cycles with ``X_REN`` high outside a read, which the Liberty charges on each clock edge "
            f"(column Idle uW). Run: {literal(run.name)}.")
        rows = []
        for entry in srams:
            rows.append([literal(entry["instance"]), literal(entry["macro"]), entry["port"],
                         f"{entry['reads']:.5f}", f"{entry['writes']:.5f}", f"{entry['idle']:.5f}",
                         f"{entry['idle_w'] * 1e6:.1f}", mw(entry["total"]) if entry["total"] is not None else ""])
        sram_total = sum(entry["total"] for entry in srams if entry["total"] is not None)
        rows.append(["Total", "", "", "", "", "", "", mw(sram_total)])
        say(table(["Instance", "Macro", "Port", "Reads/cycle", "Writes/cycle", "Idle REN/cycle", "Idle uW", "mW"],
                  rows, "lllrrrrr"))
    else:
        say(f"The run {literal(run.name)} holds no SRAM.")

    # Clock tree
    by_cell, by_root, nets = breakdown.clock_tables()
    tree_power = sum(entry[4] for entry in by_cell.values())
    lines += [heading("4 Clock tree", "="), ""]
    lines += [heading("4.1 Cells", "-"), ""]
    say(f"Table 4 gives the buffers and inverters of the clock tree by cell. Their {tree_power * 1e3:.3f} mW "
        f"compare with the clock power of {figures['clock_power_mw']:.3f} mW in ``report.json``, which also "
        f"counts the clock gates. Run: {literal(run.name)}.")
    rows = [[literal(cell), entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3], 5), mw(entry[4])]
            for cell, entry in by_cell.items()]
    rows.append(["Total", sum(entry[0] for entry in by_cell.values()), mw(sum(entry[1] for entry in by_cell.values())),
                 mw(sum(entry[2] for entry in by_cell.values())), mw(sum(entry[3] for entry in by_cell.values()), 5),
                 mw(tree_power)])
    say(table(["Cell", "Count", "Internal mW", "Switching mW", "Leakage mW", "Total mW"], rows, "lrrrrr"))

    lines += [heading("4.2 Roots", "-"), ""]
    say(f"Table 5 gives each root of the tree, a clock port or a clock gate, with the buffers below it, the "
        f"clock pins it reaches and the capacitance of its nets. Wire capacitance is the total of each net in "
        f"the parasitics, which hold no pin capacitance, and pin capacitance is the Liberty capacitance of "
        f"the loads. Run: {literal(run.name)}.")
    rows = []
    for root, entry in by_root.items():
        rows.append([literal(breakdown.root_label(root)), entry["buffers"], mw(entry["power"]), entry["flops"],
                     entry["other"], f"{entry['wire'] * 1e12:.3f}", f"{entry['pins'] * 1e12:.3f}"])
    rows.append(["Total", sum(entry["buffers"] for entry in by_root.values()), mw(tree_power),
                 sum(entry["flops"] for entry in by_root.values()), sum(entry["other"] for entry in by_root.values()),
                 f"{nets['wire'] * 1e12:.3f}", f"{nets['pins'] * 1e12:.3f}"])
    say(table(["Root", "Buffers", "Buffer mW", "Flop pins", "Other pins", "Wire pF", "Pin pF"], rows, "lrrrrrr"))
    other_sinks = collections.Counter()
    for name, pin, net, root in breakdown.sinks:
        cell = breakdown.netlist.instances[name][0]
        if not breakdown.cells[cell].flop:
            other_sinks[cell] += 1
    say("The other clock pins are those of " + ", ".join(
        f"{count} {literal(cell)}" for cell, count in sorted(other_sinks.items())) + "." if other_sinks
        else "Every clock pin is a flop's.")

    lines += [heading("4.3 Nets and sinks", "-"), ""]
    per_cell, share = breakdown.clock_pin_share()
    say(f"Table 6 compares the switching power of the {nets['nets']} clock nets with an estimate of "
        f"C V^2 f / 2 from their wire and pin capacitance, at {run.voltage:.2f} V and the transition rate of "
        f"each driver in ``activity/activity.tcl``, and gives the share of the flops' clock pins in their "
        f"internal power. Run: {literal(run.name)}.")
    rows = [
        ["Clock nets", nets["nets"], ""],
        ["Wire capacitance, pF", f"{nets['wire'] * 1e12:.3f}", "parasitics"],
        ["Pin capacitance, pF", f"{nets['pins'] * 1e12:.3f}", "Liberty"],
        ["Switching of nets driven by cells, mW", mw(nets["table"]), "instances.tsv"],
        ["Same, estimated, mW", mw(nets["estimate"]), "C V^2 f / 2"],
        ["Switching of port nets, estimated, mW", mw(nets["port"]), "C V^2 f / 2, in no instance"],
        ["Flop clock pins", share["flops"], ""],
        ["Flops' internal power, mW", mw(share["internal"]), "instances.tsv"],
        ["Clock pins as booked, mW", mw(share["booked"]), "Liberty, every group"],
        ["Share of flop internal, %", f"{100 * share['booked'] / max(share['internal'], 1e-30):.1f}", ""],
        ["Clock pins by state tables, mW", mw(share["state"]), "Liberty, D and Q held"],
        ["Share of flop internal, %", f"{100 * share['state'] / max(share['internal'], 1e-30):.1f}", ""],
        ["Clock pins as booked, share of total, %", f"{100 * share['booked'] * 1e3 / total_mw:.1f}", ""],
    ]
    say(table(["Item", "Figure", "Source"], rows, "lrl"))
    first = next(iter(per_cell.values()), None)
    pin = first["pin"] if first else "CLK"
    library = display(breakdown.cells[next(iter(per_cell))].library.path) if per_cell else ""
    say(f"The clock-pin power of a flop is taken from the internal power groups of its pin {literal(pin)} "
        f"in {literal(library)}, rise plus fall energy at a clock slew of {run.slew_ns * 1e3:.1f} ps (the "
        f"worst clock-pin slew of the typical corner in ``report.json``), at the rate of rising edges of the "
        f"flop's own clock pin. Two sums are given. By the state tables, only the group of the flop's state "
        f"with D equal to Q, reset released and scan off counts, weighted by the static probability of Q. "
        f"As booked, every group counts at the product of the static probabilities of the pins in its "
        f"condition, and the group without a condition at all times, which is how the power run sums them: "
        f"this sum gives {100 * share['booked'] / max(share['internal'], 1e-30):.1f}% of the flops' internal "
        f"power in ``instances.tsv``, the rest being the D and Q arcs. The booked sum is "
        f"{share['booked'] / max(share['state'], 1e-30):.2f} times the state sum, because the group without "
        f"a condition is added to the state groups and D and Q are taken as independent. At the table's "
        f"smallest slew the booked sum is {mw(share['least'])} mW. Table 7 gives the energies for each flop "
        f"cell.")
    rows = []
    for cell, entry in per_cell.items():
        rows.append([literal(cell), entry["flops"], f"{entry['high'] * 1e15:.2f}", f"{entry['low'] * 1e15:.2f}",
                     f"{entry['plain'] * 1e15:.2f}", mw(entry["booked"]), mw(entry["state"])])
    say(table(["Cell", "Flops", "Q high fJ", "Q low fJ", "No condition fJ", "Booked mW", "State mW"], rows,
              "lrrrrrr"))

    # Method
    lines += [heading("5 Method", "="), ""]
    logic = [name for name, category in breakdown.category.items() if category[0] == "logic"]
    logic_power = sum(breakdown.power[name][5] for name in logic)
    say(f"An instance belongs to the unit that its name starts with (the first level of hierarchy, or the "
        f"first two under a generate block ``g_``). A flop or clock gate without hierarchy belongs to the "
        f"{breakdown.level} row. Fill and decap cells, spare cells (``spare_m``), tie cells, antenna diodes, "
        f"hold buffers (``hold``) and the clock tree are taken out first. The cell kinds come from the "
        f"Liberty files, the names from the netlist.",
        f"The {len(logic)} cells without a unit name ({logic_power * 1e3:.3f} mW), from synthesis, repair, "
        f"the ECO and the port buffers, are charged to the units of the pins their outputs drive, in "
        f"proportion to the number of pins, through any further such cell or hold buffer. An output port or "
        f"a hardened block counts as the {breakdown.level}. {breakdown.fallback} cells drive no such pin and "
        f"are charged to the units that drive their inputs.",
        f"The clock tree is traced back from every clock pin of the Liberty (flops, clock gates, SRAMs and "
        f"hardened blocks) through buffers and inverters only, to a port or to the cell that drives the net "
        f"otherwise (a clock gate). Every buffer and inverter on that path is a clock-tree cell, whatever its "
        f"name. Clock pins on a tie cell (unused SRAM test clocks, spare flops) are not counted.",
        f"Totals are checked against ``report.json``: the rows of Table 1 against ``power_mw``, and the "
        f"internal, switching and leakage sums of ``instances.tsv`` against their figures, each within "
        f"{100 * TOLERANCE:.1f}%. A hardened block counts with the ``power_mw`` of the report that the run's "
        f"inputs name, whose hash must be the one the run recorded.")
    return "\n".join(lines).rstrip() + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Write the power breakdown of a sign-off run as reStructuredText.")
parser.add_argument("run", help="sign-off run folder, e.g. build/signoff/orc_tile_eco_abort")
parser.add_argument("--out", help="file to write, standard output by default")
args = parser.parse_args()

try:
    if not os.path.isdir(args.run):
        raise Unreadable(f"{args.run}: no such run folder")
    breakdown = Breakdown(Run(args.run))
    text = document(breakdown)
except Unreadable as error:
    print(f"power breakdown: FAIL, {error}", file=sys.stderr)
    sys.exit(1)

if args.out:
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"power breakdown: {display(args.run)} written to {args.out}")
else:
    sys.stdout.write(text)
