# ============================================================================
# check.py : placed top against its floorplan and scan targets
# ============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
ASPECT          = 1.5      # die width over height
ASPECT_SLACK    = 0.005
UTILIZATION     = (50.0, 54.0)
CHANNEL_MAX     = 25.0
HALO            = 20.0
SIGNAL_LAYERS   = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
SUPPLY_LAYER    = "TopMetal2"
TILE_ORIENTS    = {"NW": "R0", "NE": "MY", "SW": "MX", "SE": "R180"}
TOP_CHAINS      = {16: "clk", 17: "clk", 18: "clk", 19: "rp_clk"}
PIN_SIDES = [
    (r"^pt_",                   "west"),
    (r"^scan_(en|mode|in)\b",   "west"),
    (r"^lb_",                   "east"),
    (r"^scan_out\b",            "east"),
    (r"^(clk|rst_n|rp_)",       "south"),
]

env = os.environ
failures = []


def check(name, passed, detail):
    print("%-4s %-20s %s" % ("ok" if passed else "FAIL", name, detail))
    if not passed:
        failures.append(name)


tech = Tech()
for lef in env["TOP_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(env["PLACED_DEF"])
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


die = block.getDieArea()
tiles = sorted((i for i in block.getInsts() if i.getMaster().getName() == env["TILE_DESIGN"]),
               key=lambda i: i.getName())
srams = [i for i in block.getInsts() if i.getMaster().isBlock() and i not in tiles]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
aspect = die.dx() / die.dy()
check("aspect", abs(aspect - ASPECT) <= ASPECT_SLACK * ASPECT,
      f"{um(die.dx()):.2f} x {um(die.dy()):.2f} um, {aspect:.4f}")

# The starting netlist, before any repair, is the one the outline was sized for
start_db = odb.dbDatabase.create()
for lef in env["TOP_LEFS"].split():
    odb.read_lef(start_db, lef)
odb.read_def(start_db.getTech(), env["START_DEF"])
start_block = start_db.getChip().getBlock()
top_cells = sum(area(i.getMaster()) for i in start_block.getInsts() if i.getMaster().isCore())
top_srams = sum(area(i.getMaster()) for i in srams)
tile_srams = sum(area(db.findMaster(name)) * 2 for name in env["TILE_SRAMS"].split())
tile_cells = float(env["TILE_CELL_AREA"])
core = um(die.dx()) * um(die.dy())
used = 100 * (top_cells + top_srams + len(tiles) * (tile_cells + tile_srams)) / core
check("utilization", UTILIZATION[0] <= used <= UTILIZATION[1],
      f"{used:.1f}% of the core, every level and all SRAMs")

# ----------------------------------------------------------------------------
# Tiles and channel
# ----------------------------------------------------------------------------
centre_x = (die.xMin() + die.xMax()) // 2
centre_y = (die.yMin() + die.yMax()) // 2
for inst in tiles:
    box = inst.getBBox()
    corner = ("N" if box.yMin() > centre_y else "S") + ("E" if box.xMin() > centre_x else "W")
    check("tile_orient", inst.getOrient() == TILE_ORIENTS[corner],
          f"{inst.getName()} {corner} {inst.getOrient()}")

west = [t.getBBox() for t in tiles if t.getBBox().xMax() < centre_x]
east = [t.getBBox() for t in tiles if t.getBBox().xMin() > centre_x]
channel_x0 = max(b.xMax() for b in west)
channel_x1 = min(b.xMin() for b in east)
check("channel", 0 < um(channel_x1 - channel_x0) <= CHANNEL_MAX,
      f"{um(channel_x1 - channel_x0):.2f} um between the tile columns")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
halo = int(HALO * dbu) - 1
intruders = []
for inst in block.getInsts():
    if not inst.getMaster().isCore():
        continue
    box = inst.getBBox()
    for macro in tiles + srams:
        keep = macro.getBBox()
        if (box.xMax() > keep.xMin() - halo and box.xMin() < keep.xMax() + halo
                and box.yMax() > keep.yMin() - halo and box.yMin() < keep.yMax() + halo):
            intruders.append(inst.getName())
            break
check("keep_outs", not intruders,
      f"{len(intruders)} cells within {HALO:.0f} um of a block" +
      (f", such as {intruders[0]}" if intruders else ""))

# SRAM pins lie on the bottom edge of the master; they must face the band's logic
for inst in srams:
    box = inst.getBBox()
    pins_up = inst.getOrient() in ("MX", "R180")
    faces = "up" if pins_up else "down"
    inner = box.yMin() > centre_y if not pins_up else box.yMax() < centre_y
    middle = box.yMin() < centre_y < box.yMax()
    check("sram_pins", inner or (middle and not pins_up),
          f"{inst.getName()} {inst.getOrient()} pins {faces}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
band_y0 = max(t.getBBox().yMax() for t in tiles if t.getBBox().yMax() < centre_y)
band_y1 = min(t.getBBox().yMin() for t in tiles if t.getBBox().yMin() > centre_y)


def side(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    return "north"


misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {b.getTechLayer().getName() for p in bterm.getBPins() for b in p.getBoxes()}
        check("supply_pins", layers == {SUPPLY_LAYER}, f"{bterm.getName()} on {' '.join(sorted(layers))}")
        continue
    wanted = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, bterm.getName())), None)
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            where = side(box)
            inside = (band_y0 <= box.yMin() and box.yMax() <= band_y1 if where in ("west", "east")
                      else channel_x0 <= box.xMin() and box.xMax() <= channel_x1)
            if where != wanted or not inside or box.getTechLayer().getName() not in SIGNAL_LAYERS:
                misplaced.append(bterm.getName())
check("pin_sides", not misplaced,
      f"{len(misplaced)} pins off their edge, band, channel or layers" +
      (f", such as {misplaced[0]}" if misplaced else ""))

faced = []
for inst in tiles:
    box = inst.getBBox()
    edge = box.yMin() if box.yMin() > centre_y else box.yMax()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        shape = iterm.getBBox()
        if min(abs(shape.yMin() - edge), abs(shape.yMax() - edge)) > dbu:
            faced.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
check("tile_pins", not faced, f"{len(faced)} tile pins off the band edge")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    ports = {b.getName() for b in net.getBTerms()} if net else set()
    return "rp_clk" if "rp_clk" in ports else "clk"


flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_sdf")]
open_scd = [i.getName() for i in flops if i.findITerm("SCD").getNet() is None]
check("scan_inputs", not open_scd, f"{len(open_scd)} of {len(flops)} scan inputs open")

def downstream(net):
    """Scan flops and ports that a net reaches through buffers and inverters"""
    flops, ports, seen, nets = [], set(), set(), [net]
    while nets:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports.update(b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SCD" and master.startswith("sg13g2_sdf"):
                flops.append(inst)
            elif iterm.isInputSignal() and re.match(r"sg13g2_(buf|inv)_", master):
                nets += [o.getNet() for o in inst.getITerms() if o.isOutputSignal()]
    return flops, ports


chained = 0
for chain, clock in TOP_CHAINS.items():
    end = f"scan_out[{chain}]"
    flops_next, ports = downstream(block.findBTerm(f"scan_in[{chain}]").getNet())
    clocks, length, last = set(), 0, None
    while len(flops_next) == 1 and length <= len(flops):
        last = flops_next[0]
        clocks.add(clock_of(last))
        length += 1
        flops_next, ports = downstream(last.findITerm("Q").getNet())
    chained += length
    check("chain", end in ports and clocks == {clock} and last is not None and ".meta_q" not in last.getName(),
          f"{chain}: {length} flops on {' '.join(sorted(clocks))}, "
          f"{'reaches' if end in ports else 'misses'} {end}, ends on {last.getName() if last else '-'}")
check("chains_cover", chained == len(flops), f"{chained} of {len(flops)} top flops in chains 16 to 19")

print("check: " + ("FAIL " + " ".join(sorted(set(failures))) if failures else "pass"))
sys.exit(1 if failures else 0)
