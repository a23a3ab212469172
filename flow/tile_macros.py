# ============================================================================
# tile_macros.py : bank placement, halos and rows of the tile
# ============================================================================
# Run by: openroad -python -exit flow/tile_macros.py, with the stage's env.

import os

import odb
from openroad import Design, Tech

HALO = 20.0

env = os.environ
tech = Tech()
for lef in [env["TECH_LEF"], env["SC_LEF"], *env["MACRO_LEFS"].split()]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(env["IN_DEF"])

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
halo = int(HALO * dbu)
core = block.getCoreArea()


def data_bits(master):
    return sum(1 for term in master.getMTerms() if term.getName().startswith("A_DOUT["))


# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Leaf banks hold 64-bit slot words and node banks 32-bit node words, told
# apart by the width of their read port. Bank 0 stands west of bank 1.
banks = sorted((i for i in block.getInsts() if i.getMaster().isBlock()), key=lambda i: i.getName())
leaf_banks = [i for i in banks if data_bits(i.getMaster()) == 64]
node_banks = [i for i in banks if data_bits(i.getMaster()) == 32]
assert len(leaf_banks) == 2 and len(node_banks) == 2, "expected two leaf and two node banks"

# Leaf banks side by side along the north edge from the west end, in R0, so
# their pins face the band to the south. They stand exactly two halos apart,
# since a narrower slot of rows between them gets no supply strap.
leaf_w = leaf_banks[0].getMaster().getWidth()
leaf_h = leaf_banks[0].getMaster().getHeight()
x = core.xMin()
for inst in leaf_banks:
    inst.setOrient("R0")
    inst.setLocation(x, core.yMax() - leaf_h)
    inst.setPlacementStatus("FIRM")
    x += leaf_w + 2 * halo

# Node banks side by side along the south edge from the west end, mirrored
# (MX) so their pins face the descent logic to the north. The pin group takes
# the rest of the south edge, to the east.
node_w = node_banks[0].getMaster().getWidth()
x = core.xMin()
for inst in node_banks:
    inst.setOrient("MX")
    inst.setLocation(x, core.yMin())
    inst.setPlacementStatus("FIRM")
    x += node_w + 2 * halo

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------
# Rows are cut and placement is barred within the halo of every bank. Row
# pieces narrower than a TopMetal1 strap pitch (75.6 um) go too, as they could
# miss the straps of one supply.
for inst in banks:
    box = inst.getBBox()
    odb.dbBlockage_create(
        block,
        max(box.xMin() - halo, core.xMin()),
        max(box.yMin() - halo, core.yMin()),
        min(box.xMax() + halo, core.xMax()),
        min(box.yMax() + halo, core.yMax()),
    )
design.evalTclString("cut_rows -halo_width_x %g -halo_width_y %g -row_min_width 75.6" % (HALO, HALO))

odb.write_def(block, env["OUT_DEF"])
