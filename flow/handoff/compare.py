#!/usr/bin/env python3
# ============================================================================
# compare.py : hand-off slacks against sign-off's run of the level
# ============================================================================
# Usage: compare.py LEVEL REPORT_JSON DEF TOLERANCE_PS OUT_REPORT
#                   CORNER=SIGNOFF_CORNER... -- RESULT_TSV...

import hashlib
import json
import os
import re
import sys

level, report_path, def_path, tolerance_ps, out_path = sys.argv[1:6]
tolerance = float(tolerance_ps) / 1000.0
rest = sys.argv[6:]
split = rest.index("--")
corner_names = dict(entry.split("=", 1) for entry in rest[:split])
result_paths = rest[split + 1:]
failures = []
out = []


def stop(message):
    print(f"timing {level}: FAIL, {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Sign-off's run
# ----------------------------------------------------------------------------
# The run must be of this layout: its inputs hold the DEF's hash.
if not os.path.isfile(report_path):
    stop(f"no sign-off report {report_path}")
report = json.load(open(report_path))
digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()
recorded = report.get("inputs", {}).get(def_path)
if recorded is None:
    stop(f"{report_path} does not name {def_path} among its inputs")
if recorded != digest:
    stop(f"{report_path} is of another {def_path} (sha256 {recorded[:12]}, now {digest[:12]})")

items = {}
slack = report.get("checks", {}).get("slack")
if not slack or not slack.get("items"):
    stop(f"{report_path} has no slack items")
for item in slack["items"]:
    value = re.match(r"\s*(-?[0-9.]+(?:e-?\d+)?) ns", item.get("text", ""))
    if value:
        items[item["name"]] = value.group(1)
figures = report.get("figures", {})

# ----------------------------------------------------------------------------
# Hand-off sessions
# ----------------------------------------------------------------------------
results = {}
for path in result_paths:
    rows = open(path).read().splitlines()
    if not rows:
        stop(f"{path} is empty")
    for row in rows:
        fields = row.split("\t")
        if len(fields) != 5:
            stop(f"unparsed row in {path}: {row}")
        mode, corner, kind, value, pin = fields
        results[(mode, corner, kind)] = (float(value), pin)


# ----------------------------------------------------------------------------
# Item by item
# ----------------------------------------------------------------------------
# An item's text gives five significant digits, so half a unit of its last
# digit is allowed on top of the tolerance. The figures of each mode and
# corner are exact.
def rounding(text):
    decimals = len(text.split(".")[1]) if "." in text else 0
    return 0.5 * 10 ** -decimals


SIDES = {"setup": ("setup", "output_setup", "recovery"), "hold": ("hold", "output_hold", "removal")}
largest = 0.0
compared = 0
out.append(f"{'mode':6} {'corner':16} {'check':13} {'hand-off':>11} {'sign-off':>11} {'diff (ps)':>10}  endpoint")
for mode in sorted({key[0] for key in results}):
    for corner in sorted({key[1] for key in results if key[0] == mode}):
        name = corner_names.get(corner)
        if not name:
            stop(f"no sign-off corner given for {corner}")
        kinds = {key[2] for key in results if key[:2] == (mode, corner)}
        side = "setup" if kinds & set(SIDES["setup"]) else "hold"
        expected = {kind for kind in SIDES[side] if f"{kind}/{mode}/{name}" in items}
        for kind in sorted(kinds | expected):
            item = f"{kind}/{mode}/{name}"
            if (mode, corner, kind) not in results:
                failures.append(f"{item}: sign-off has it, the hand-off session found no such check")
                continue
            if item not in items:
                failures.append(f"{item}: the hand-off session found it, sign-off's report has no item")
                continue
            value, pin = results[(mode, corner, kind)]
            difference = value - float(items[item])
            allowed = tolerance + rounding(items[item])
            status = "" if abs(difference) <= allowed else "  FAIL"
            if status:
                failures.append(f"{item}: {difference * 1000:+.2f} ps")
            largest = max(largest, abs(difference))
            compared += 1
            out.append(f"{mode:6} {name:16} {kind:13} {value:11.6f} {items[item]:>11} "
                       f"{difference * 1000:+10.2f}  {pin}{status}")
        figure = f"{side}_slack_{mode}_{name}_ns"
        if figure not in figures:
            failures.append(f"{figure}: not among sign-off's figures")
            continue
        value = min(results[(mode, corner, kind)][0] for kind in kinds)
        difference = value - float(figures[figure])
        status = "" if abs(difference) <= tolerance else "  FAIL"
        if status:
            failures.append(f"{figure}: {difference * 1000:+.2f} ps")
        largest = max(largest, abs(difference))
        compared += 1
        out.append(f"{mode:6} {name:16} {side + ' (all)':13} {value:11.6f} {figures[figure]:11.6f} "
                   f"{difference * 1000:+10.2f}{status}")

out.append("")
for failure in failures:
    out.append(f"FAIL, {failure}")
summary = (f"{compared} slacks against {report_path} ({report.get('verdict', 'no verdict')}), "
           f"largest difference {largest * 1000:.2f} ps, tolerance {tolerance_ps} ps")
out.append(f"timing {level}: {'pass' if not failures else 'FAIL'}, {summary}")
open(out_path, "w").write("\n".join(out) + "\n")
print("\n".join(out))
sys.exit(1 if failures else 0)
