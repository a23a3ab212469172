# ============================================================================
# tile_outline.py : tile outline taken from an earlier layout
# ============================================================================
# Run by: python3 flow/tile_outline.py, after flow/tile_size.py, with
# OUTLINE_DEF naming the layout whose die and core the tile keeps.

import os
import re
import sys

env = os.environ

# ----------------------------------------------------------------------------
# Die and rows of the earlier layout
# ----------------------------------------------------------------------------
text = open(env["OUTLINE_DEF"]).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if die is None:
    sys.exit("tile_outline: no DIEAREA in %s" % env["OUTLINE_DEF"])
die = [int(value) / units for value in die.groups()]

# The core is the rows' bounding box, as the floorplan leaves it, and the
# rows abut, so their pitch is their height.
rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;", text, re.M)
heights = sorted({int(row[1]) for row in rows})
if len(heights) < 2:
    sys.exit("tile_outline: fewer than two rows in %s" % env["OUTLINE_DEF"])
x_low = min(int(row[0]) for row in rows) / units
y_low = heights[0] / units
x_high = max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows) / units
y_high = (heights[-1] + heights[1] - heights[0]) / units
core = [x_low, y_low, x_high, y_high]

with open(env["SIZE_TCL"], "w") as out:
    out.write("set die_area  {%.2f %.2f %.2f %.2f}\n" % tuple(die))
    out.write("set core_area {%.2f %.2f %.2f %.2f}\n" % tuple(core))

# ----------------------------------------------------------------------------
# Utilization of this netlist in that outline
# ----------------------------------------------------------------------------
# The sizing report keeps its cell counts and areas; its outline lines are
# replaced by the kept outline.
report = {}
order = []
for line in open(env["SIZE_REPORT"]):
    if line.strip():
        name, value = line.split(None, 1)
        report[name] = value.strip()
        order.append(name)

used = float(report["cell_area_scan_um2"]) + float(report["macro_area_um2"])
die_w, die_h = die[2] - die[0], die[3] - die[1]
core_w, core_h = core[2] - core[0], core[3] - core[1]
report["core_um"] = "%.2f x %.2f" % (core_w, core_h)
report["die_um"] = "%.2f x %.2f" % (die_w, die_h)
report["utilization_pct"] = "%.1f" % (100 * used / (die_w * die_h))
report["core_utilization_pct"] = "%.1f" % (100 * used / (core_w * core_h))
report["outline_from"] = env["OUTLINE_DEF"]
if "outline_from" not in order:
    order.append("outline_from")

with open(env["SIZE_REPORT"], "w") as out:
    for name in order:
        out.write("%-22s %s\n" % (name, report[name]))
print(open(env["SIZE_REPORT"]).read())
