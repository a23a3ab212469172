# ============================================================================
# tile_pins.py : signal pins of the tile
# ============================================================================
# Run by: openroad -python -exit flow/tile_pins.py, with the stage's env.

import os
import re

import odb
from openroad import Design, Tech

# Interfaces from west to east along the south edge. The clock and reset sit
# in the middle of the group, where the top's tree reaches all four tiles.
ORDER = ["qry_", "cfg_", "bld_", "clk", "rst_n", "scan_en", "scan_mode", "res_", "sts_", "scan_in", "scan_out"]
LAYERS = ["Metal2", "Metal4"]
STEP_TRACKS = 2
HALO = 20.0

env = os.environ
tech = Tech()
for lef in [env["TECH_LEF"], env["SC_LEF"], *env["MACRO_LEFS"].split()]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(env["IN_DEF"])

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def interface(name):
    return next(i for i, prefix in enumerate(ORDER) if name.startswith(prefix))


def bit(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


# ----------------------------------------------------------------------------
# Pin group
# ----------------------------------------------------------------------------
# The group ends at the east edge of the core and runs west, one pin every
# two tracks, alternating Metal2 and Metal4, so each layer has a pin every
# four tracks. It must clear the halo of the node banks.
ports = [t for t in block.getBTerms() if t.getSigType() not in ("POWER", "GROUND")]
ports.sort(key=lambda t: (interface(t.getName()), re.sub(r"\[\d+\]$", "", t.getName()), bit(t.getName())))

pitch = tech.getDB().getTech().findLayer("Metal2").getPitchX()
step = STEP_TRACKS * pitch
east = (core.xMax() // pitch) * pitch - 4 * pitch
west = east - (len(ports) - 1) * step
banks_east = max(i.getBBox().xMax() for i in block.getInsts() if i.getMaster().isBlock() and i.getBBox().yMin() == core.yMin())
assert west >= banks_east + HALO * dbu, "pin group runs into the node banks' halo"

for index, port in enumerate(ports):
    x = (west + index * step) / dbu
    layer = LAYERS[index % len(LAYERS)]
    design.evalTclString(
        "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -force_to_die_boundary"
        % (port.getName(), layer, x, die.yMin() / dbu)
    )

odb.write_def(block, env["OUT_DEF"])
print("pins: %d from x %.2f to %.2f um on the south edge" % (len(ports), west / dbu, east / dbu))
