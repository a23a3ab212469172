# ============================================================================
# spare_check.py : spare modules, their ties and the kept layout
# ============================================================================
# Run by: python3 eco/spare/spare_check.py --lef CELLS.lef --fanout N
#           --module "CELL:COUNT ..." START.def FINAL.def OUT.tsv
# Exits 1 when a module is incomplete, a spare input is not on a tie net of
# its own module, a spare output is connected, or the outline, pins,
# macros, clock nets or power grid differ from the start layout.

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_m(\d+)_(\w+)_(\d+)$")
TIE_NET = re.compile(r"^spare_m(\d+)_tie_(\d+)$")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def lef_cells(path):
    cells, name, pin = {}, None, None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            name = fields[1]
            cells[name] = {"size": (0.0, 0.0), "pins": {}}
        elif name and fields[0] == "SIZE":
            cells[name]["size"] = (float(fields[1]), float(fields[3]))
        elif name and fields[0] == "PIN":
            pin = fields[1]
        elif name and pin and fields[0] == "DIRECTION":
            cells[name]["pins"][pin] = fields[1]
        elif name and pin and fields[0] == "USE" and fields[1] in ("POWER", "GROUND"):
            cells[name]["pins"].pop(pin, None)
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None
    return cells


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for entry in section(text, "COMPONENTS").split(";")[1:]:
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        place = PLACE.search(entry)
        components[fields[1]] = (fields[2], place.groups() if place else None)
    nets = {}
    for entry in section(text, "NETS").split(";")[1:]:
        fields = entry.split(None, 2)
        if len(fields) < 3 or fields[0] != "-":
            continue
        head, _, rest = entry.partition("+")
        pins = CONNECTION.findall(head)
        routed = rest[rest.find("ROUTED"):] if "ROUTED" in rest else ""
        nets[fields[1]] = {"pins": pins, "clock": "USE CLOCK" in entry, "routed": routed.split()}
    return {
        "units": units,
        "die": re.search(r"^DIEAREA .*$", text, re.M).group(0),
        "pins": section(text, "PINS"),
        "special": section(text, "SPECIALNETS"),
        "components": components,
        "nets": nets,
    }


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--fanout", type=int, required=True)
parser.add_argument("--module", required=True)
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("out")
args = parser.parse_args()

faults = []
try:
    cells = lef_cells(args.lef)
    start, final = read_def(args.start), read_def(args.final)
except (OSError, ValueError, AttributeError) as fault:
    print(f"FAIL  spares: cannot be read ({fault})")
    sys.exit(1)

# Expected module, tie cells included
expected = Counter()
inputs = 0
for pair in args.module.split():
    name, count = pair.split(":")
    if name not in cells:
        faults.append(f"module cell {name} is not in {args.lef}")
        continue
    expected[name] += int(count)
    inputs += int(count) * sum(1 for kind in cells[name]["pins"].values() if kind == "INPUT")
expected["sg13g2_tielo"] = math.ceil(inputs / args.fanout)
expected["sg13g2_tiehi"] = 1

# Spares by module
modules = defaultdict(dict)
for name, (master, place) in final["components"].items():
    found = SPARE.match(name)
    if not found:
        continue
    number, short, _ = found.groups()
    if master != "sg13g2_" + short:
        faults.append(f"{name} is a {master}")
    if place is None:
        faults.append(f"{name} is not placed")
    modules[number][name] = (master, place)
if not modules:
    faults.append("no spare instances")
if any(SPARE.match(name) for name in start["components"]):
    faults.append("the start layout holds spares already")
widths = {len(number) for number in modules}
if len(widths) > 1:
    faults.append(f"module numbers of {sorted(widths)} digits")
if sorted(int(number) for number in modules) != list(range(len(modules))):
    faults.append("module numbers are not 0 to N-1")
for number, members in sorted(modules.items()):
    counts = Counter(master for master, _ in members.values())
    if counts != expected:
        faults.append(f"module {number} holds {dict(counts - expected)} over and {dict(expected - counts)} short")

# Every spare pin as the nets see it
connection = {}
for net, record in final["nets"].items():
    for inst, pin in record["pins"]:
        if SPARE.match(inst):
            connection[(inst, pin)] = net
tie_nets = {net: record for net, record in final["nets"].items() if TIE_NET.match(net)}

for number, members in sorted(modules.items()):
    for inst, (master, _) in sorted(members.items()):
        for pin, kind in cells.get(master, {"pins": {}})["pins"].items():
            net = connection.get((inst, pin))
            if master == "sg13g2_tielo":
                index = SPARE.match(inst).group(3)
                if net != f"spare_m{number}_tie_{index}":
                    faults.append(f"{inst} {pin} drives {net}, not spare_m{number}_tie_{index}")
            elif kind == "INPUT":
                tie = TIE_NET.match(net or "")
                if not tie or tie.group(1) != number:
                    faults.append(f"{inst} {pin} is on {net}, not a tie net of its module")
            elif net is not None:
                faults.append(f"{inst} {pin} drives {net}")

for net, record in sorted(tie_nets.items()):
    number, index = TIE_NET.match(net).groups()
    drivers = [(inst, pin) for inst, pin in record["pins"] if pin == "L_LO"]
    loads = [(inst, pin) for inst, pin in record["pins"] if pin != "L_LO"]
    if drivers != [(f"spare_m{number}_tielo_{index}", "L_LO")]:
        faults.append(f"{net} is driven by {drivers}")
    if len(loads) > args.fanout:
        faults.append(f"{net} drives {len(loads)} inputs, over {args.fanout}")
    for inst, pin in loads:
        found = SPARE.match(inst)
        if not found or found.group(1) != number:
            faults.append(f"{net} reaches {inst} {pin} outside its module")

# Layout kept from the start
for key, label in (("die", "outline"), ("pins", "pins"), ("special", "power grid")):
    if start[key] != final[key]:
        faults.append(f"the {label} differs from the start layout")
for name, (master, place) in start["components"].items():
    if master not in cells and final["components"].get(name) != (master, place):
        faults.append(f"macro {name} moved or changed")
clock_cells = set()
for net, record in start["nets"].items():
    if record["clock"]:
        if sorted(final["nets"].get(net, {"pins": []})["pins"]) != sorted(record["pins"]):
            faults.append(f"clock net {net} changed its pins")
        clock_cells.update(inst for inst, _ in record["pins"] if inst != "PIN")
for inst in sorted(clock_cells):
    if final["components"].get(inst) != start["components"].get(inst):
        faults.append(f"clock tree cell {inst} moved or changed")

# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------
area = 0.0
with open(args.out, "w") as out:
    out.write("instance\tcell\tmodule\tx_um\ty_um\n")
    for number, members in sorted(modules.items()):
        for inst, (master, place) in sorted(members.items()):
            width, height = cells.get(master, {"size": (0.0, 0.0)})["size"]
            area += width * height
            x, y = (int(value) / final["units"] for value in place[:2]) if place else (0.0, 0.0)
            out.write(f"{inst}\t{master}\tspare_m{number}\t{x:.3f}\t{y:.3f}\n")

rewired = sum(1 for net, record in start["nets"].items()
              if net in final["nets"] and final["nets"][net]["routed"] != record["routed"])
count = sum(len(members) for members in modules.values())
print(f"spares: {len(modules)} modules, {count} cells, {area:.2f} um2, {len(tie_nets)} tie nets; "
      f"{rewired} of {len(start['nets'])} other nets rewired; listed in {args.out}")
for fault in faults[:40]:
    print(f"      {fault}")
if len(faults) > 40:
    print(f"      and {len(faults) - 40} more")
print(f"{'FAIL' if faults else 'ok  '}  {args.final}: {len(faults)} spare or layout faults")
sys.exit(1 if faults else 0)
