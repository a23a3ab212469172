#!/usr/bin/env python3
# ============================================================================
# sdc.py : stand-alone hand-off constraints of one mode and corner
# ============================================================================
# Usage: sdc.py RAW_SDC ARRIVALS PROJECT_SDC OUT_SDC

import os
import re
import sys
import textwrap

raw_path, arrivals_path, project_sdc, out_path = sys.argv[1:5]
name = os.path.basename(out_path)


def fail(message):
    print(f"sdc: FAIL, {name}: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Commands by section
# ----------------------------------------------------------------------------
# Only plain SDC may stand in the file. Any other command, a procedure call
# or a source line among them, stops the step.
SECTIONS = [
    ("Design", {"current_design"}),
    ("Clocks", {"create_clock", "create_generated_clock", "set_clock_uncertainty",
                "set_clock_latency", "set_clock_transition", "set_propagated_clock",
                "set_clock_groups"}),
    ("Mode and variation", {"set_case_analysis", "set_timing_derate", "set_disable_timing"}),
    ("Drivers and loads", {"set_driving_cell", "set_input_transition", "set_load"}),
    ("Port delays", {"set_input_delay", "set_output_delay"}),
    ("Exceptions", {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
                    "group_path"}),
    ("Design rules", {"set_max_transition", "set_max_capacitance", "set_max_fanout"}),
]
section_of = {command: title for title, commands in SECTIONS for command in commands}

# ----------------------------------------------------------------------------
# Statements of the written constraints
# ----------------------------------------------------------------------------
statements = []
pending = ""
for line in open(raw_path):
    line = line.rstrip("\n")
    if not pending and (not line.strip() or line.lstrip().startswith("#")):
        continue
    if line.endswith("\\"):
        pending += line[:-1].rstrip() + " "
        continue
    statements.append(re.sub(r"\s+", " ", (pending + line).strip()))
    pending = ""
if pending:
    fail("the constraints end inside a statement")

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
arrivals = {}
lines = open(arrivals_path).read().splitlines()
if not lines or lines[0].split("\t")[:5] != ["clock", "pin", "corner", "early_ns", "late_ns"]:
    fail(f"{arrivals_path} has no table of arrivals")
corners = set()
for row in lines[1:]:
    fields = row.split("\t")
    if len(fields) != 6:
        fail(f"unparsed arrival row: {row}")
    clock, pin, corner, early, late, mean = fields
    arrivals[(clock, pin)] = (float(early), float(late), float(mean))
    corners.add(corner)
if len(corners) != 1:
    fail(f"the arrivals are of {len(corners)} corners, not one")
corner = corners.pop()

# ----------------------------------------------------------------------------
# Port delays as numbers
# ----------------------------------------------------------------------------
# A port delay counted from a reference pin becomes a plain delay on the
# clock: the budget plus the late arrival (-max) or the early arrival (-min)
# for an input, the budget less it for an output. That is what sign-off
# times, and no timer then has to choose an edge of the reference path.
delay_pattern = re.compile(
    r"^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*?) -reference_pin \[get_pins \{([^}]+)\}\] (.*)$")
clock_pattern = re.compile(r"-clock \[get_clocks \{([^}]+)\}\]")
used = {}
sections = {title: [] for title, _ in SECTIONS}
for statement in statements:
    command = statement.split(" ", 1)[0]
    if command not in section_of:
        fail(f"not a plain SDC command: {statement[:80]}")
    match = delay_pattern.match(statement)
    if "-reference_pin" in statement and not match:
        fail(f"unparsed reference pin: {statement[:80]}")
    if match:
        command, value, options, pin, targets = match.groups()
        words = options.split()
        clock = clock_pattern.search(options)
        if not clock or ("-max" in words) == ("-min" in words) or "-clock_fall" in words:
            fail(f"a delay needs one clock's rising edge and one of -max and -min: {statement[:80]}")
        key = (clock.group(1), pin)
        if key not in arrivals:
            fail(f"no arrival of {key[0]} at {pin}")
        early, late, mean = arrivals[key]
        arrival = late if "-max" in words else early
        used[key] = arrivals[key]
        delay = float(value) + arrival if command == "set_input_delay" else float(value) - arrival
        statement = f"{command} {delay:.6f} {options} {targets}"
    if "at_mean_arrival" in statement or "mean_clock_arrival" in statement:
        fail(f"helper call left in: {statement[:80]}")
    sections[section_of[command]].append(statement)
    if command == "current_design":
        sections["Design"].append("set_units -time ns -capacitance pF")

if not sections["Clocks"]:
    fail("no clock")

# ----------------------------------------------------------------------------
# File
# ----------------------------------------------------------------------------
rule = "# " + "=" * 76
thin = "# " + "-" * 76
out = [rule, f"# {name} : {project_sdc} at the {corner} corner", rule]
note = (f"Resolved from {project_sdc} on the routed layout of the hand-off, so that it "
        "reads without the mean-arrival helper. Each port delay holds the clock's "
        "arrival at the register nearest the mean arrival at this corner: an input "
        "delay is its budget plus that arrival, an output delay its budget less it, "
        "late arrival in -max and early in -min. The other corners have files of "
        "their own, since the arrival differs by corner.")
out += textwrap.wrap(note, 76, initial_indent="# ", subsequent_indent="# ")
out.append("#")
width = max([len(pin) for _, pin in used] + [20])
out.append(f"#   {'clock':8} {'register clock pin':{width}} {'early':>9} {'late':>9} {'mean':>9}")
for (clock, pin), (early, late, mean) in sorted(used.items()):
    out.append(f"#   {clock:8} {pin:{width}} {early:9.6f} {late:9.6f} {mean:9.6f}")
out.append("#   (ns, rising edge)")

for title, _ in SECTIONS:
    if not sections[title]:
        continue
    out += ["", thin, f"# {title}", thin]
    out += sections[title]

with open(out_path, "w") as handle:
    handle.write("\n".join(out) + "\n")
count = len(sections["Port delays"])
print(f"sdc: {name}, {len(statements)} statements, {count} port delays from {len(used)} reference pins")
