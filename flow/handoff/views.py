#!/usr/bin/env python3
# ============================================================================
# views.py : pins and arcs of a level's abstract and models
# ============================================================================
# Usage: views.py MODULE NETLIST LEF REPORT LIB...
# A model named MODULE.shift.CORNER.lib must also time every scan port.

import os
import re
import sys
from collections import Counter

module, netlist_path, lef_path, report_path = sys.argv[1:5]
lib_paths = sys.argv[5:]
failures = []

# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------
text = open(netlist_path).read()
body = re.search(rf"^module\s+\\?{re.escape(module)}\s*\((.*?)^endmodule", text, re.S | re.M)
if not body:
    print(f"views: FAIL, no module {module} in {netlist_path}")
    sys.exit(1)
ports = {}
for direction, msb, lsb, names in re.findall(
        r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body.group(1), re.M):
    for name in (word.strip() for word in names.split(",")):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
if not ports:
    print(f"views: FAIL, no ports of {module} in {netlist_path}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
lef = open(lef_path).read()
macro = re.search(rf"^MACRO {re.escape(module)}\s*$(.*?)^END {re.escape(module)}", lef, re.S | re.M)
if not macro:
    print(f"views: FAIL, no macro {module} in {lef_path}")
    sys.exit(1)
size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", macro.group(1))
lef_pins = {}
for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
    use = re.search(r"USE\s+(\w+)", pin_body)
    lef_pins[name] = use.group(1) if use else "SIGNAL"
obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1), re.S | re.M)
obstructed = re.findall(r"LAYER\s+(\S+)", obstruction.group(1)) if obstruction else []
antenna = len(re.findall(r"^\s*ANTENNA\w+", macro.group(1), re.M))
gate_area = len({name for name, pin_body in re.findall(
    r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M)
    if "ANTENNAGATEAREA" in pin_body})
signal_pins = {name for name, use in lef_pins.items() if use not in ("POWER", "GROUND")}
if signal_pins != set(ports):
    failures.append(f"LEF pins and netlist ports differ: "
                    f"{sorted(signal_pins ^ set(ports))[:6]}")


# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# A bus group gives its own direction ahead of its member pins, which give
# theirs again. Each arc is kept under its pin with its type and clock.
def read_model(path):
    text = open(path).read()
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    pins = {}
    arcs = Counter()
    pin_arcs = {}
    current = None
    related = None
    for line in text.splitlines():
        if re.match(r"\s*bus\s*\(", line):
            current = None
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            current = match.group(1)
            pins[current] = None
            pin_arcs[current] = set()
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if match and current:
            pins[current] = match.group(1)
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
        if match:
            related = match.group(1).strip()
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            arcs[match.group(1)] += 1
            if current:
                pin_arcs[current].add((match.group(1), related))
    power = len(re.findall(r"^\s*(internal_power|leakage_power)\s*\(", text, re.M))
    return cell.group(1) if cell else None, pins, arcs, pin_arcs, power


# Scan ports of a shift model: setup and hold on every scan input, and a
# clock-to-output arc on every scan output, each from one clock.
SCAN_NEEDS = {"scan_in": ("setup_rising", "hold_rising"), "scan_out": ("rising_edge",)}


def scan_arcs(path, pins, pin_arcs):
    clocks = {name: Counter() for name in SCAN_NEEDS}
    for pin in sorted(pins):
        base = pin.split("[")[0]
        if base not in SCAN_NEEDS:
            continue
        found = pin_arcs.get(pin, set())
        for kind in SCAN_NEEDS[base]:
            if not any(arc_kind == kind for arc_kind, _ in found):
                failures.append(f"{os.path.basename(path)}: {pin} has no {kind} arc")
        related = sorted({clock for kind, clock in found if kind in SCAN_NEEDS[base]})
        if len(related) > 1:
            failures.append(f"{os.path.basename(path)}: {pin} is timed from {' and '.join(related)}")
        clocks[base][" ".join(related) or "none"] += 1
    if not sum(sum(counts.values()) for counts in clocks.values()):
        failures.append(f"{os.path.basename(path)}: no scan ports")
    return clocks


models = []
scan_lines = []
for path in lib_paths:
    cell, pins, arcs, pin_arcs, power = read_model(path)
    models.append((path, cell, pins, arcs, power))
    if re.fullmatch(rf"{re.escape(module)}\.shift\.\w+\.lib", os.path.basename(path)):
        clocks = scan_arcs(path, pins, pin_arcs)
        scan_lines.append(f"{os.path.basename(path):28} " + ", ".join(
            f"{base} " + " ".join(f"{clock} {count}" for clock, count in sorted(counts.items()))
            for base, counts in clocks.items()))
    if cell != module:
        failures.append(f"{path} holds cell {cell}, not {module}")
    if set(pins) != set(ports):
        failures.append(f"{path} pins and netlist ports differ: {sorted(set(pins) ^ set(ports))[:6]}")
    wrong = sorted(name for name, direction in pins.items()
                   if name in ports and direction != ports[name])
    if wrong:
        failures.append(f"{path} gives other directions to {wrong[:6]}")
    if not sum(arcs.values()):
        failures.append(f"{path} has no timing arc")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
directions = Counter(ports.values())
out = [f"views of {module}", ""]
out.append(f"netlist   {netlist_path}: {len(ports)} ports "
           f"({directions['input']} inputs, {directions['output']} outputs)")
out.append(f"abstract  {lef_path}: {size.group(1)} x {size.group(2)} um, {len(lef_pins)} pins "
           f"({len(signal_pins)} signal), {antenna} antenna statements on {gate_area} pins "
           f"with gate area, obstructions on {len(obstructed)} layers ({' '.join(obstructed)}), "
           f"{os.path.getsize(lef_path)} bytes")
out.append("")
kinds = sorted({kind for model in models for kind in model[3]})
header = f"{'model':28} {'pins':>5} {'arcs':>6} " + " ".join(f"{kind:>20}" for kind in kinds)
out.append(header + f" {'power':>6} {'bytes':>9}")
for path, cell, pins, arcs, power in models:
    out.append(f"{os.path.basename(path):28} {len(pins):5} {sum(arcs.values()):6} "
               + " ".join(f"{arcs[kind]:20}" for kind in kinds)
               + f" {power:6} {os.path.getsize(path):9}")
if scan_lines:
    out += ["", "scan ports of the shift models, by clock"]
    out += scan_lines
out.append("")
for failure in failures:
    out.append(f"FAIL, {failure}")
out.append(f"views: {'pass' if not failures else 'FAIL'}")
open(report_path, "w").write("\n".join(out) + "\n")
print("\n".join(out))
sys.exit(1 if failures else 0)
