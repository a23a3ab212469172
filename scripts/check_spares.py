#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare modules of a routed level
# ============================================================================

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

# ----------------------------------------------------------------------------
# Module plan
# ----------------------------------------------------------------------------
MODULE = {
    "inv_2": 2, "inv_4": 1, "nand2_2": 2, "nor2_2": 2, "and2_2": 2, "or2_2": 2,
    "a21o_2": 2, "a21oi_2": 1, "xor2_1": 1, "xnor2_1": 1, "mux2_2": 1, "buf_4": 2,
    "sdfrbpq_1": 1, "tiehi": 1,
}
TIES = ("tielo", "tiehi")
FLOP = "sdfrbpq_1"
LOGIC = {cell: count for cell, count in MODULE.items() if cell not in TIES and cell != FLOP}
LOGIC_GATES = sum(LOGIC.values())
TIE_LOADS_MAX = 8
NEIGHBOURS = 50
TILE = "orc_tile"

SPARE = re.compile(r"^spare_m(\d+)_(.+)_(\d+)$")
TIE_NET = re.compile(r"^spare_m(\d+)_tie_(\d+)$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = {"PLACED", "FIXED", "COVER"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF masters
# ----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}

    @property
    def is_block(self):
        return self.kind is not None and self.kind.startswith("BLOCK")

    @property
    def is_cell(self):
        return self.kind is not None and self.kind.startswith("CORE") and self.kind != "CORE SPACER"

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        master = pin = None
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master, pin = Master(words[1]), None
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    if master.size is None or master.kind is None:
                        raise Unreadable(f"{path}: macro {master.name} has no SIZE or CLASS")
                    master = None
            elif words[0] == "PIN" and len(words) > 1 and pin is None:
                pin = words[1]
                master.pins[pin] = ("INPUT", "SIGNAL")
            elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                direction, use = master.pins[pin]
                master.pins[pin] = (words[1], use) if words[0] == "DIRECTION" else (direction, words[1])
            elif pin is None and words[0] == "CLASS" and master.kind is None:
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif pin is None and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                master.size = (float(words[1]), float(words[3]))
    if not masters:
        raise Unreadable("no macro in " + " ".join(paths))
    return masters


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------
# A statement runs from its dash to its semicolon, across lines. Every one
# of a section must be read, and their count must be the one declared.
class Layout:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
        self.dbu = int(units.group(1))
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        self.design = design.group(1) if design else None
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.nets = self._nets(self._section(text, "NETS"))
        self.ports = self._ports(self._section(text, "PINS", required=False))

    def _section(self, text, name, required=True):
        found = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
        if not found:
            if required:
                raise Unreadable(f"{self.path}: no {name} section")
            return 0, []
        statements = [statement.split() for statement in found.group(2).split(";")]
        return int(found.group(1)), [words for words in statements if words]

    def _components(self, section):
        declared, statements = section
        found = {}
        for words in statements:
            if words[0] != "-" or len(words) < 3 or words[1] in found:
                raise Unreadable(f"{self.path}: component not read: {' '.join(words[:8])}")
            name, master = words[1], words[2]
            place = ("UNPLACED", None, None, None)
            for index, word in enumerate(words):
                if word in STATUSES and words[index - 1] == "+":
                    fields = words[index + 1:index + 6]
                    if (len(fields) < 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTS
                            or not all(re.fullmatch(r"-?\d+", value) for value in fields[1:3])):
                        raise Unreadable(f"{self.path}: placement of {name} not read")
                    place = (word, int(fields[1]), int(fields[2]), fields[4])
            found[name] = (master,) + place
        if len(found) != declared:
            raise Unreadable(f"{self.path}: {len(found)} components read, {declared} declared")
        return found

    def _nets(self, section):
        declared, statements = section
        found = {}
        for words in statements:
            if words[0] != "-" or len(words) < 2 or words[1] in found:
                raise Unreadable(f"{self.path}: net not read: {' '.join(words[:8])}")
            pins = []
            index = 2
            while index < len(words) and words[index] != "+":
                if words[index] != "(" or ")" not in words[index:]:
                    raise Unreadable(f"{self.path}: connections of net {words[1]} not read")
                close = words.index(")", index)
                group = words[index + 1:close]
                if len(group) < 2:
                    raise Unreadable(f"{self.path}: connection of net {words[1]} not read")
                pins.append((group[0], group[1]))
                index = close + 1
            found[words[1]] = pins
        if len(found) != declared:
            raise Unreadable(f"{self.path}: {len(found)} nets read, {declared} declared")
        return found

    def _ports(self, section):
        declared, statements = section
        found = {}
        for words in statements:
            if words[0] != "-" or len(words) < 2:
                raise Unreadable(f"{self.path}: pin not read: {' '.join(words[:8])}")
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words[:-1] else "INPUT"
            found[words[1]] = direction
        if len(found) != declared:
            raise Unreadable(f"{self.path}: {len(found)} pins read, {declared} declared")
        return found

    def pin_nets(self):
        joined = {}
        for net, pins in self.nets.items():
            for pin in pins:
                joined[pin] = net
        return joined


def plain(name):
    return name.replace("\\", "")


def box(layout, masters, name):
    master, status, x, y, orient = layout.components[name]
    width, height = masters[master].size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / layout.dbu, y / layout.dbu, x / layout.dbu + width, y / layout.dbu + height)


def centre(bounds):
    return ((bounds[0] + bounds[2]) / 2, (bounds[1] + bounds[3]) / 2)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# First part of a cell name outside brackets. Synthesis and repair name
# their own cells (_123_, hold45, eco_cell_6) at the level, and those belong
# to no unit, while a register of the level's own logic carries the $ mark.
def unit_of(name):
    name = plain(name)
    depth = 0
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            return name[:index]
    return "top level" if "$" in name else None


def banned_cells(settings):
    try:
        text = open(settings).read()
    except OSError as error:
        raise Unreadable(f"{settings}: {error.strerror}")
    found = re.search(r"set\s+kit_banned_cells\s+\{([^}]*)\}", text)
    if not found or not found.group(1).split():
        raise Unreadable(f"no kit_banned_cells list in {settings}")
    return set(found.group(1).split())


def tight_registers(path):
    try:
        lines = [line for line in open(path).read().splitlines() if not line.startswith("#")]
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines:
        raise Unreadable(f"{path}: empty, no header")
    header = lines[0].split("\t")
    if "register" not in header or "slack_ns" not in header:
        raise Unreadable(f"{path}: no register and slack_ns columns")
    registers = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Unreadable(f"{path}: line {number} not read")
        row = dict(zip(header, fields))
        slack = float(row["slack_ns"])
        name = plain(row["register"])
        if name not in registers or slack < registers[name]:
            registers[name] = slack
    return registers


# ----------------------------------------------------------------------------
# Capacity
# ----------------------------------------------------------------------------
# RTL register name of a bit: the cell name without the synthesis suffix
# and the bit indices
def group_of(register):
    name = plain(register).split("$")[0] or plain(register)
    return re.sub(r"(\[\d+\])+$", "", name)


# A change that edits every bit of a group takes about a gate a bit, of the
# module's mix, and a flop.
def demand(bits):
    wanted = {cell: math.ceil(bits * count / LOGIC_GATES) for cell, count in LOGIC.items()}
    wanted[FLOP] = 1
    return wanted


# Maximum matching of claimants to gates by augmenting paths. Claimants are
# taken in the given order and each tries its nearest gate first, so ties
# go the same way every run.
def match(order, reachable):
    owner = {}

    def augment(claimant, seen):
        for gate in reachable[claimant]:
            if gate in seen:
                continue
            seen.add(gate)
            if gate not in owner or augment(owner[gate], seen):
                owner[gate] = claimant
                return True
        return False

    return {claimant: augment(claimant, set()) for claimant in order}


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(args):
    failed = []

    def fail(text):
        failed.append(text)
        print("FAIL  " + text)

    masters = read_lefs(args.lef)
    layout = Layout(args.def_file)
    banned = banned_cells(args.banned)
    tight = tight_registers(args.tight)
    missing = sorted({entry[0] for entry in layout.components.values()} - set(masters))
    if missing:
        raise Unreadable(f"no LEF macro for {', '.join(missing[:5])}" + (" ..." if len(missing) > 5 else ""))
    joined = layout.pin_nets()
    print(f"level {layout.design}, {args.def_file}, {len(layout.components)} components, {len(layout.nets)} nets")

    # Spares by module
    spares, modules = {}, defaultdict(list)
    for name, (master, status, *_) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        found = SPARE.match(name)
        if not found:
            fail(f"{name}: name not read as spare_mNN_<cell>_<i>")
            continue
        module, cell = int(found.group(1)), found.group(2)
        if master != "sg13g2_" + cell:
            fail(f"{name}: cell {master}, name gives sg13g2_{cell}")
        if status == "UNPLACED":
            fail(f"{name}: unplaced")
            continue
        spares[name] = (module, cell, master)
        modules[module].append(name)
    if not spares:
        fail(f"no spare cell in {args.def_file}")
        fail(f"tight registers without a module within {args.bound:g} um: {len(tight)}")
        return failed

    bounds = {name: box(layout, masters, name) for name in spares}
    centres = {}
    for module, names in modules.items():
        boxes = [bounds[name] for name in names]
        centres[module] = centre((min(b[0] for b in boxes), min(b[1] for b in boxes),
                                  max(b[2] for b in boxes), max(b[3] for b in boxes)))

    # Tie nets and their drivers
    tie_nets = {}
    for name, (module, cell, master) in spares.items():
        if cell not in TIES:
            continue
        outputs = masters[master].signal_pins("OUTPUT")
        net = joined.get((name, outputs[0])) if outputs else None
        if net is None or len(layout.nets[net]) == 1:
            continue
        found = TIE_NET.match(net)
        if not found:
            fail(f"{name}: drives {plain(net)}, not a spare tie net")
            continue
        if int(found.group(1)) != module:
            fail(f"{name}: drives {net} of another module")
        loads = [pin for pin in layout.nets[net] if pin != (name, outputs[0])]
        if len(loads) > TIE_LOADS_MAX:
            fail(f"{name}: {len(loads)} loads on {net}, at most {TIE_LOADS_MAX}")
        tie_nets[net] = (name, module, loads)
    for net in layout.nets:
        if TIE_NET.match(net) and net not in tie_nets:
            fail(f"{net}: spare tie net without a spare tie cell")

    # Inputs and outputs of the spare gates
    used = {}
    for name, (module, cell, master) in sorted(spares.items()):
        if cell in TIES:
            continue
        off_tie = []
        for pin in masters[master].signal_pins("INPUT"):
            net = joined.get((name, pin))
            if net in tie_nets:
                if tie_nets[net][1] != module:
                    fail(f"{name}/{pin}: on {net} of another module")
                continue
            off_tie.append(pin)
            driven = net is not None and any(
                (inst == "PIN" and layout.ports.get(other) in ("INPUT", "INOUT")) or
                (inst in layout.components and other in masters[layout.components[inst][0]].signal_pins("OUTPUT"))
                for inst, other in layout.nets[net])
            if args.mode == "base":
                fail(f"{name}/{pin}: {'on ' + plain(net) if net else 'not connected'}, not on a spare tie net")
            elif not driven:
                fail(f"{name}/{pin}: {'on undriven net ' + plain(net) if net else 'not connected'}")
        used[name] = bool(off_tie)
        for pin in masters[master].signal_pins("OUTPUT"):
            net = joined.get((name, pin))
            loads = [other for other in layout.nets[net] if other != (name, pin)] if net else []
            if loads and not used[name]:
                fail(f"{name}/{pin}: drives {plain(net)} while its inputs are tied")
            elif not loads and used[name] and args.mode == "used":
                fail(f"{name}/{pin}: used spare with its output open")

    # A tie cell is used when it holds logic outside the spares at a constant
    for net, (name, module, loads) in tie_nets.items():
        outside = [pin for pin in loads if pin[0] not in spares]
        used[name] = bool(outside)
        if outside and args.mode == "base":
            fail(f"{name}: {net} reaches pins outside the spares, first {plain(outside[0][0])}/{outside[0][1]} "
                 f"({len(outside)} in all)")

    # Contents of each module
    if args.mode == "base":
        for module in sorted(modules):
            cells = Counter(spares[name][1] for name in modules[module])
            short = [f"{cell} {cells[cell]} of {count}" for cell, count in MODULE.items() if cells[cell] != count]
            extra = [cell for cell in cells if cell not in MODULE and cell != "tielo"]
            lows = [name for name in modules[module] if spares[name][1] == "tielo"]
            if not lows:
                short.append("tielo 0 of at least 1")
            if short or extra:
                fail(f"module m{module:02d}: " + ", ".join(short + [f"{cell} not in the plan" for cell in extra]))

    # Halos, channel and banned cells
    macros = {name: box(layout, masters, name) for name, entry in layout.components.items()
              if masters[entry[0]].is_block and entry[1] != "UNPLACED"}
    if not macros:
        fail(f"no placed macro in {args.def_file}, halos not checked")
    for module in sorted(modules):
        for macro, bounds_macro in sorted(macros.items()):
            halo = (bounds_macro[0] - args.halo, bounds_macro[1] - args.halo,
                    bounds_macro[2] + args.halo, bounds_macro[3] + args.halo)
            inside = [name for name in sorted(modules[module]) if overlaps(bounds[name], halo)]
            if inside:
                x, y = bounds[inside[0]][:2]
                fail(f"module m{module:02d}: {len(inside)} cell{'s' if len(inside) != 1 else ''} within {args.halo:g} um of {plain(macro)}, "
                     f"first {inside[0]} at ({x:.2f}, {y:.2f})")
    channels = []
    if args.level == "top":
        tiles = sorted(name for name, entry in layout.components.items() if entry[0] == TILE)
        for index, first in enumerate(tiles):
            for second in tiles[index + 1:]:
                a, b = macros[first], macros[second]
                if not (a[1] < b[3] and b[1] < a[3]):
                    continue
                span = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
                between = [t for t in tiles if t not in (first, second) and overlaps(macros[t], span)]
                if span[2] > span[0] and not between:
                    channels.append((first, second, span))
        if not channels:
            fail(f"no channel between the tile columns of {args.def_file}")
        for first, second, span in channels:
            print(f"channel {first} {second}: x {span[0]:.2f} to {span[2]:.2f}, y {span[1]:.2f} to {span[3]:.2f} um")
            for module in sorted(modules):
                inside = [name for name in sorted(modules[module]) if overlaps(bounds[name], span)]
                if inside:
                    fail(f"module m{module:02d}: {len(inside)} cell{'s' if len(inside) != 1 else ''} in the channel of {first} and {second}, "
                         f"first {inside[0]}")
    for name, (module, cell, master) in sorted(spares.items()):
        if master in banned:
            fail(f"{name}: banned cell {master}")

    # Regions
    named = []
    for name, (master, status, *_) in layout.components.items():
        unit = unit_of(name)
        if unit and name not in spares and masters[master].is_cell and status != "UNPLACED":
            named.append((centre(box(layout, masters, name)), unit))
    regions = {}
    for module, (x, y) in centres.items():
        nearest = sorted(named, key=lambda item: (item[0][0] - x) ** 2 + (item[0][1] - y) ** 2)[:NEIGHBOURS]
        votes = Counter(unit for _, unit in nearest)
        # A tie goes to the unit of the nearer cell
        rank = {}
        for order, (_, unit) in enumerate(nearest):
            rank.setdefault(unit, order)
        regions[module] = min(votes, key=lambda unit: (-votes[unit], rank[unit])) if votes else "none"

    # Area
    cell_area = sum(masters[entry[0]].size[0] * masters[entry[0]].size[1]
                    for entry in layout.components.values() if masters[entry[0]].is_cell)
    spare_area = sum(masters[master].size[0] * masters[master].size[1] for _, _, master in spares.values())

    # Reach of the tight registers
    reach = []
    by_plain = {plain(name): name for name in layout.components}
    for register, slack in sorted(tight.items()):
        if register not in by_plain:
            fail(f"tight register {register} not in {args.def_file}")
            continue
        x, y = centre(box(layout, masters, by_plain[register]))
        module = min(centres, key=lambda number: math.hypot(centres[number][0] - x, centres[number][1] - y))
        distance = math.hypot(centres[module][0] - x, centres[module][1] - y)
        reach.append((distance, register, slack, x, y, module,
                      abs(centres[module][0] - x) + abs(centres[module][1] - y)))
    reach.sort(reverse=True)

    # ------------------------------------------------------------------------
    # Inventory
    # ------------------------------------------------------------------------
    print()
    print(f"spare modules {len(modules)}, spare cells {len(spares)}, "
          f"spare area {spare_area:.1f} um2 of {cell_area:.1f} um2 standard cells "
          f"({100.0 * spare_area / cell_area:.2f} %)")
    counted = args.mode == "used"
    print()
    print(f"{'cell':20s} {'count':>7s}" + (f" {'used':>7s} {'left':>7s}" if counted else ""))
    types = Counter(spares[name][2] for name in spares)
    for master in sorted(types) + ["all"]:
        names = [name for name in spares if master in ("all", spares[name][2])]
        taken = sum(1 for name in names if used.get(name))
        print(f"{master:20s} {len(names):7d}" + (f" {taken:7d} {len(names) - taken:7d}" if counted else ""))
    print()
    print(f"{'region':20s} {'modules':>7s} {'cells':>7s}" + (f" {'used':>7s}" if counted else ""))
    for region in sorted(set(regions.values())):
        numbers = [module for module in modules if regions[module] == region]
        names = [name for module in numbers for name in modules[module]]
        taken = sum(1 for name in names if used.get(name))
        print(f"{region:20s} {len(numbers):7d} {len(names):7d}" + (f" {taken:7d}" if counted else ""))
    print()
    if reach:
        distance, register, slack, x, y, module, manhattan = reach[0]
        verdict = "pass" if distance <= args.bound else "FAIL"
        print(f"reach: {len(reach)} tight registers, farthest {register} (slack {slack:+.3f} ns) "
              f"{distance:.1f} um from module m{module:02d} ({manhattan:.1f} um along the axes), "
              f"bound {args.bound:g} um: {verdict}")
        for distance, register, slack, x, y, module, manhattan in reach[1:5]:
            print(f"  {register} {distance:.1f} um from m{module:02d}")
        beyond = [item for item in reach if item[0] > args.bound]
        if beyond:
            fail(f"tight registers farther than {args.bound:g} um from a module: {len(beyond)}, "
                 f"farthest {reach[0][1]} at {reach[0][0]:.1f} um")
    else:
        print(f"reach: no tight register in {args.tight}")

    # ------------------------------------------------------------------------
    # Capacity of the tight register groups
    # ------------------------------------------------------------------------
    # Free gates are the spares that no change took. Every tight bit needs a
    # free logic gate of its own within the bound, all groups at once, so a
    # gate serves one bit and one group. Each group alone needs the module's
    # mix for its bits and a flop within the bound of any of its bits.
    bits = defaultdict(list)
    for distance, register, slack, x, y, *_ in reach:
        bits[group_of(register)].append((register, slack, x, y))
    order = sorted(bits, key=lambda group: (min(slack for _, slack, _, _ in bits[group]), group))
    free = defaultdict(list)
    for name, (module, cell, master) in spares.items():
        if (cell in LOGIC or cell == FLOP) and not used.get(name):
            free[cell].append(centre(bounds[name]))
    usable = list(LOGIC) + [FLOP]
    wanted = {group: demand(len(bits[group])) for group in order}
    supply = {group: {cell: sum(1 for gx, gy in free[cell]
                                if any(math.hypot(gx - x, gy - y) <= args.bound for _, _, x, y in bits[group]))
                      for cell in usable} for group in order}

    tight_bits = sorted(((slack, register, x, y) for group in order for register, slack, x, y in bits[group]))
    gates = [(cell, index, position) for cell in LOGIC for index, position in enumerate(free[cell])]
    reachable = {}
    for _, register, x, y in tight_bits:
        near = sorted((math.hypot(gx - x, gy - y), cell, index) for cell, index, (gx, gy) in gates)
        reachable[register] = [(cell, index) for distance, cell, index in near if distance <= args.bound]
    registers = [register for _, register, _, _ in tight_bits]
    served = match(registers, reachable)

    print()
    print(f"capacity: {len(order)} group{'s' if len(order) != 1 else ''} of {len(tight_bits)} tight bits, "
          f"{sum(len(free[cell]) for cell in LOGIC)} free logic gates and {len(free[FLOP])} free flops, "
          f"bound {args.bound:g} um")
    shortfalls = []
    if order:
        width = max(len(group) for group in order + ["free in level"])
        print("per type the free gates within the bound of the group's bits and the demand, and the tight bits "
              "served by a gate of their own")
        print(f"{'group':{width}s} {'bits':>4s} {'slack':>7s} " + " ".join(f"{cell:>9s}" for cell in usable)
              + f" {'served':>7s}  shortfall")
    for group in order:
        count = len(bits[group])
        slack = min(slack for _, slack, _, _ in bits[group])
        gaps = [(wanted[group][cell] - supply[group][cell], cell) for cell in usable]
        worst, cell = max(gaps, key=lambda item: (item[0], -usable.index(item[1])))
        unserved = sum(1 for register, *_ in bits[group] if not served[register])
        shortfalls.append((group, worst, cell, unserved))
        cells = " ".join(f"{supply[group][cell]:>4d}/{wanted[group][cell]:<4d}" for cell in usable)
        text = ", ".join(([f"{worst} {cell}"] if worst > 0 else []) +
                         ([f"{unserved} bit{'s' if unserved != 1 else ''} without a gate"] if unserved else []))
        print(f"{group:{width}s} {count:4d} {slack:+7.3f} {cells} {count - unserved:3d}/{count:<3d}  {text or 'none'}")
    if order:
        count = len(tight_bits)
        print(f"{'free in level':{width}s} {count:4d} {'':7s} " + " ".join(f"{len(free[cell]):>9d}" for cell in usable)
              + f" {sum(map(int, served.values())):3d}/{count:<3d}")

    short = fail if args.capacity == "check" else (lambda text: print("short " + text))
    for group, worst, cell, unserved in shortfalls:
        missing = [f"{wanted[group][other] - supply[group][other]} {other}" for other in usable
                   if supply[group][other] < wanted[group][other]]
        if missing:
            short(f"capacity of {group}: short of " + ", ".join(missing) + f" within {args.bound:g} um")
        if unserved:
            short(f"capacity of {group}: {unserved} of {len(bits[group])} tight bits without a free logic gate "
                  f"of their own within {args.bound:g} um")
    short_groups = [group for group, worst, _, unserved in shortfalls if worst > 0 or unserved]
    if order:
        unserved_total = len(tight_bits) - sum(map(int, served.values()))
        print(f"capacity: {len(short_groups)} of {len(order)} groups short, "
              f"{unserved_total} tight bit{'s' if unserved_total != 1 else ''} without a gate: "
              + ("pass" if not short_groups else "FAIL" if args.capacity == "check" else "reported only"))

    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out + ".modules.tsv", "w") as table:
            table.write("module\tx_um\ty_um\tregion\tcells\tused\n")
            for module in sorted(modules):
                x, y = centres[module]
                table.write(f"m{module:02d}\t{x:.2f}\t{y:.2f}\t{regions[module]}\t{len(modules[module])}\t"
                            f"{sum(1 for name in modules[module] if used.get(name))}\n")
        with open(args.out + ".reach.tsv", "w") as table:
            table.write("register\tslack_ns\tx_um\ty_um\tmodule\tdistance_um\n")
            for distance, register, slack, x, y, module, _ in reach:
                table.write(f"{register}\t{slack:.3f}\t{x:.2f}\t{y:.2f}\tm{module:02d}\t{distance:.1f}\n")
        with open(args.out + ".capacity.tsv", "w") as table:
            table.write("group\tbits\tslack_ns\tserved\tcell\tdemand\tin_reach\tshort\n")
            for group in order:
                slack = min(slack for _, slack, _, _ in bits[group])
                count = sum(1 for register, *_ in bits[group] if served[register])
                for cell in usable:
                    table.write(f"{group}\t{len(bits[group])}\t{slack:.3f}\t{count}\tsg13g2_{cell}\t"
                                f"{wanted[group][cell]}\t{supply[group][cell]}\t"
                                f"{max(0, wanted[group][cell] - supply[group][cell])}\n")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Check the spare modules of a routed level.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    parser.add_argument("--tight", required=True, help="tight-register TSV")
    parser.add_argument("--banned", required=True, help="kit settings with kit_banned_cells")
    parser.add_argument("--level", choices=("tile", "top"), default="tile")
    parser.add_argument("--mode", choices=("base", "used"), default="base",
                        help="base: the spare base as placed; used: after an ECO on the spares")
    parser.add_argument("--bound", type=float, default=100.0, help="reach of a module in um")
    parser.add_argument("--halo", type=float, default=20.0, help="macro halo in um")
    parser.add_argument("--capacity", choices=("check", "report"), default="check",
                        help="check: a group short of free gates fails; report: it is listed only")
    parser.add_argument("--out", help="prefix of the module, reach and capacity tables")
    args = parser.parse_args()
    sys.setrecursionlimit(20000)
    try:
        failed = check(args)
    except (Unreadable, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        failed = [str(error)]
    print("spares: " + ("FAIL" if failed else "pass"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
