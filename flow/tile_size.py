# ============================================================================
# tile_size.py : tile outline for the starting utilization
# ============================================================================
# Run by: openroad -python -exit flow/tile_size.py, with the stage's env.

import math
import os

from openroad import Design, Tech

UTILIZATION = 0.524
ASPECT = 940.0 / 1727.0
HALO = 20.0
STRAP_PITCH = 75.6
MARGIN_X = 0.48
MARGIN_Y = 0.42

env = os.environ
tech = Tech()
for lef in [env["TECH_LEF"], env["SC_LEF"], *env["MACRO_LEFS"].split()]:
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(env["NETLIST"])
design.link(env["DESIGN"])

db = tech.getDB()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def area_um2(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# ----------------------------------------------------------------------------
# Cell area, with every flop at the size of its scan twin
# ----------------------------------------------------------------------------
macro_area = 0.0
macros = []
cell_area = 0.0
scan_area = 0.0
flops = 0
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += area_um2(master)
        macros.append(master)
        continue
    cells += 1
    cell_area += area_um2(master)
    twin = db.findMaster(master.getName().replace("sg13g2_df", "sg13g2_sdf", 1))
    if twin is not None and twin.getName() != master.getName():
        flops += 1
        scan_area += area_um2(twin)
    else:
        scan_area += area_um2(master)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The top counts the tile's die, so the die, not the core, is sized for the
# starting utilization. The core keeps one site of margin across and one
# Metal1 track along the rows: the cells' n-wells reach 0.24 um past their
# sides and 0.39 um above their row, the outer rails 0.22 um past the rows
# and the signal pins 0.36 um into the die, and the core stays on the
# tracks' grid of 0.48 x 0.42 um.
site = next(s for lib in db.getLibs() for s in lib.getSites() if s.getName() == "CoreSite")
site_w = site.getWidth() / dbu
row_h = site.getHeight() / dbu

# The widest banks stand side by side along the outer edge, the first at the
# core's west edge and the others two halos apart, with a strip of rows
# beside the last one at least a TopMetal1 strap pitch wide. The rows then
# reach the top of the core, whose outline the database keeps only as the
# rows' bounding box. A die that would be narrower keeps the utilization and
# gives up some of the aspect ratio.
widest = max(m.getWidth() for m in macros)
outer_row = [m for m in macros if m.getWidth() == widest]
least_w = sum(m.getWidth() / dbu for m in outer_row) + HALO * (2 * len(outer_row) - 1) + STRAP_PITCH

die_target = (scan_area + macro_area) / UTILIZATION
die_w = max(math.sqrt(die_target / ASPECT), least_w + 2 * MARGIN_X)
sites = math.ceil((die_w - 2 * MARGIN_X) / site_w)
core_w = sites * site_w
die_w = core_w + 2 * MARGIN_X
rows = round((die_target / die_w - 2 * MARGIN_Y) / row_h)
core_h = rows * row_h
die_h = core_h + 2 * MARGIN_Y

die = (0.0, 0.0, die_w, die_h)
core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_w, MARGIN_Y + core_h)
utilization = (scan_area + macro_area) / (die_w * die_h)
core_utilization = (scan_area + macro_area) / (core_w * core_h)

with open(env["SIZE_TCL"], "w") as out:
    out.write("set die_area  {%.2f %.2f %.2f %.2f}\n" % die)
    out.write("set core_area {%.2f %.2f %.2f %.2f}\n" % core)

with open(env["SIZE_REPORT"], "w") as out:
    rows_out = [
        ("cells", "%d" % cells),
        ("flops", "%d" % flops),
        ("cell_area_um2", "%.0f" % cell_area),
        ("cell_area_scan_um2", "%.0f" % scan_area),
        ("macro_area_um2", "%.0f" % macro_area),
        ("core_um", "%.2f x %.2f" % (core_w, core_h)),
        ("die_um", "%.2f x %.2f" % (die_w, die_h)),
        ("utilization_pct", "%.1f" % (100 * utilization)),
        ("core_utilization_pct", "%.1f" % (100 * core_utilization)),
    ]
    for name, value in rows_out:
        out.write("%-22s %s\n" % (name, value))
print(open(env["SIZE_REPORT"]).read())
