# ============================================================================
# floorplan.py : die, tiles, band SRAMs and pins of orc_top
# ============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
CHANNEL_MAX     = 25.0     # plain channel between the tile columns, um
HALO            = 20.0     # keep-out around every SRAM and tile, um
SRAM_GAP        = 60.0     # between two SRAMs side by side, um
ASPECT          = 1.5      # die width over height
UTILIZATION     = 0.52     # starting utilization the outline is sized for
SITE            = "CoreSite"

TILE_MASTER     = "orc_tile"
FRONTIER_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
BOX_MASTER      = "RM_IHPSG13_1P_256x64_c2_bm_bist"
TILE_SRAMS      = {"RM_IHPSG13_1P_512x32_c2_bm_bist": 2,
                   "RM_IHPSG13_1P_512x64_c2_bm_bist": 2}

# Tiles in instance-name order: corner, orientation
TILE_CORNERS    = [("NW", "R0"), ("NE", "MY"), ("SW", "MX"), ("SE", "R180")]

# Pin groups: port pattern, edge, layers
PIN_GROUPS = [
    ("west",  r"^pt_",                          ["Metal3"]),
    ("west",  r"^scan_(en|mode|in)\b",          ["Metal3"]),
    ("east",  r"^lb_",                          ["Metal3"]),
    ("east",  r"^scan_out\b",                   ["Metal3"]),
    ("south", r"^(clk|rst_n|rp_)",              ["Metal2", "Metal4"]),
]

# Tracks: layer, x pitch, x offset, y pitch, y offset (um)
TRACKS = [
    ("Metal1",    0.48, 0.0,  0.42, 0.0),
    ("Metal2",    0.48, 0.0,  0.42, 0.0),
    ("Metal3",    0.48, 0.0,  0.42, 0.0),
    ("Metal4",    0.48, 0.0,  0.42, 0.0),
    ("Metal5",    0.48, 0.0,  0.42, 0.0),
    ("TopMetal1", 2.28, 1.64, 2.28, 1.64),
    ("TopMetal2", 4.00, 2.00, 4.00, 2.00),
]

env = os.environ


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
tech = Tech()
for lef in env["TOP_LEFS"].split():
    tech.readLef(lef)

design = Design(tech)
design.readVerilog(env["TOP_NETLIST"])
design.link(env.get("TOP_DESIGN", "orc_top"))
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


site = design.getFloorplan().findSite(SITE)
site_w = site.getWidth()
row_h = site.getHeight()


def snap(value, pitch, up=False):
    steps = -(-value // pitch) if up else value // pitch
    return int(steps * pitch)


def instances_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


tiles = instances_of(TILE_MASTER)
frontier = instances_of(FRONTIER_MASTER)
boxes = instances_of(BOX_MASTER)
if len(tiles) != 4 or len(frontier) != 2 or len(boxes) != 2:
    fail(f"expected 4 tiles, 2 frontier and 2 box banks, found "
         f"{len(tiles)}, {len(frontier)} and {len(boxes)}")

tile_w = tiles[0].getMaster().getWidth()
tile_h = tiles[0].getMaster().getHeight()

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The tile columns fix the width; the channel takes what is left under 25 um.
die_w = snap(2 * tile_w + to_dbu(CHANNEL_MAX), site_w)
channel = die_w - 2 * tile_w
die_h = int(round(die_w / ASPECT / row_h)) * row_h
band_y0 = tile_h
band_y1 = die_h - tile_h
band_h = band_y1 - band_y0
if band_h <= 0:
    fail("the tile rows leave no band")

fp = design.getFloorplan()
fp.initFloorplan(odb.Rect(0, 0, die_w, die_h), odb.Rect(0, 0, die_w, die_h), site)
for layer_name, x_pitch, x_offset, y_pitch, y_offset in TRACKS:
    layer = tech.getDB().getTech().findLayer(layer_name)
    fp.makeTracks(layer, to_dbu(x_offset), to_dbu(x_pitch), to_dbu(y_offset), to_dbu(y_pitch))

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
tile_places = {
    "NW": (0, die_h - tile_h),
    "NE": (die_w - tile_w, die_h - tile_h),
    "SW": (0, 0),
    "SE": (die_w - tile_w, 0),
}


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    if (box.xMin(), box.yMin()) != (x, y):
        fail(f"{inst.getName()} landed at {um(box.xMin())}, {um(box.yMin())}")


for inst, (corner, orient) in zip(tiles, TILE_CORNERS):
    place(inst, *tile_places[corner], orient)

# ----------------------------------------------------------------------------
# Band SRAMs
# ----------------------------------------------------------------------------
# Box banks stacked at the east edge, pins facing the labeler between them
box_w = boxes[0].getMaster().getWidth()
box_h = boxes[0].getMaster().getHeight()
box_x = die_w - box_w
place(boxes[0], box_x, snap(band_y1 - to_dbu(HALO) - box_h, row_h), "R0")
place(boxes[1], box_x, snap(band_y0 + to_dbu(HALO), row_h, up=True), "MX")

# Frontier banks mirrored about the centre line, pins down
fb_w = frontier[0].getMaster().getWidth()
fb_h = frontier[0].getMaster().getHeight()
fb_y = band_y0 + snap((band_h - fb_h) // 2, row_h)
fb1_x = snap(box_x - to_dbu(SRAM_GAP) - fb_w, site_w)
fb0_x = snap(die_w - fb1_x - fb_w, site_w)
place(frontier[0], fb0_x, fb_y, "MY")
place(frontier[1], fb1_x, fb_y, "R0")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def port_key(bterm):
    match = re.match(r"(.*?)\[(\d+)\]$", bterm.getName())
    return (match.group(1), int(match.group(2))) if match else (bterm.getName(), -1)


labeler_y0 = boxes[1].getBBox().yMax() + to_dbu(HALO)
labeler_y1 = boxes[0].getBBox().yMin() - to_dbu(HALO)
spans = {
    "west":  (band_y0 + to_dbu(HALO), band_y1 - to_dbu(HALO)),
    "east":  (labeler_y0, labeler_y1),
    "south": (tile_w, die_w - tile_w),
}

edge_ports = {edge: [] for edge in spans}
claimed = set()
for edge, pattern, layers in PIN_GROUPS:
    group = [bterm for bterm in block.getBTerms()
             if re.match(pattern, bterm.getName()) and bterm.getName() not in claimed]
    group.sort(key=port_key)
    claimed.update(bterm.getName() for bterm in group)
    edge_ports[edge].append((group, layers))

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getName() not in claimed and bterm.getSigType() not in ("POWER", "GROUND")]
if unplaced:
    fail(f"ports without a side: {' '.join(unplaced[:8])}")


def track_pitch(layer_name, along_x):
    for name, x_pitch, x_offset, y_pitch, y_offset in TRACKS:
        if name == layer_name:
            return (to_dbu(x_pitch), to_dbu(x_offset)) if along_x else (to_dbu(y_pitch), to_dbu(y_offset))
    fail(f"no tracks on {layer_name}")


def pin_shape(bterm, layer_name, edge, centre):
    layer = tech.getDB().getTech().findLayer(layer_name)
    width = layer.getWidth()
    length = max(to_dbu(1.0), int(-(-layer.getArea() * dbu * dbu // width)))
    half = width // 2
    if edge == "west":
        box = (0, centre - half, length, centre + half)
    elif edge == "east":
        box = (die_w - length, centre - half, die_w, centre + half)
    else:
        box = (centre - half, 0, centre + half, length)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


for edge, groups in edge_ports.items():
    count = sum(len(group) for group, layers in groups)
    if not count:
        continue
    layers = groups[0][1]
    pitch, offset = track_pitch(layers[0], edge == "south")
    low, high = spans[edge]
    per_layer = -(-count // len(layers))

    # Widest spacing in whole tracks, up to four, that fits every pin
    step = min(4, (high - low) // pitch // (per_layer + 1))
    if step < 2 and len(layers) == 1 or step < 1:
        fail(f"{count} pins do not fit the {edge} edge")
    span = step * pitch * (per_layer - 1)
    first = snap((low + high - span) // 2 - offset, pitch) + offset
    shift = step // len(layers)

    position = 0
    for group, group_layers in groups:
        for bterm in group:
            lane = position % len(group_layers)
            centre = first + pitch * (step * (position // len(group_layers)) + shift * lane)
            pin_shape(bterm, group_layers[lane], edge, centre)
            position += 1

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------
centre_x = die_w // 2
for inst in tiles:
    box = inst.getBBox()
    faces_band = box.yMin() if box.yMin() > 0 else box.yMax()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        shape = iterm.getBBox()
        if min(abs(shape.yMin() - faces_band), abs(shape.yMax() - faces_band)) > to_dbu(1.0):
            fail(f"{inst.getName()}/{iterm.getMTerm().getName()} is not on the band edge")
        xs.append(shape.xCenter())
    if max(abs(x - centre_x) for x in xs) > tile_w // 2:
        fail(f"the pins of {inst.getName()} are not at the end near the centre line")


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# Flops count at the size of the scan flops that replace them
def placed_area(master):
    twin = db.findMaster(re.sub(r"^sg13g2_df", "sg13g2_sdf", master.getName()))
    return area(twin if twin else master)


top_cells = sum(placed_area(inst.getMaster()) for inst in block.getInsts() if inst.getMaster().isCore())
top_srams = sum(area(inst.getMaster()) for inst in frontier + boxes)
tile_srams = sum(area(db.findMaster(name)) * count for name, count in TILE_SRAMS.items())
tile_cells = float(env.get("TILE_CELL_AREA", "384000"))
total = top_cells + top_srams + 4 * (tile_cells + tile_srams)
core = um(die_w) * um(die_h)
band = um(die_w) * um(band_h)

lines = [
    f"die_um            {um(die_w):.2f} x {um(die_h):.2f}",
    f"tile_um           {um(tile_w):.2f} x {um(tile_h):.2f}",
    f"band_um           {um(die_w):.2f} x {um(band_h):.2f}",
    f"channel_um        {um(channel):.2f}",
    f"labeler_rows_um   {um(labeler_y1 - labeler_y0):.2f}",
    f"top_cells_um2     {top_cells:.0f}",
    f"top_srams_um2     {top_srams:.0f}",
    f"tile_cells_um2    {tile_cells:.0f}",
    f"tile_srams_um2    {tile_srams:.0f}",
    f"utilization_die   {100 * total / core:.1f}",
    f"utilization_band  {100 * (top_cells + top_srams) / band:.1f}",
    f"die_for_52_um     {(total / UTILIZATION * ASPECT) ** 0.5:.0f} x "
    f"{(total / UTILIZATION / ASPECT) ** 0.5:.0f}",
]
for inst in tiles + frontier + boxes:
    box = inst.getBBox()
    lines.append(f"{inst.getName():<40} {inst.getOrient():<5} "
                 f"{um(box.xMin()):9.2f} {um(box.yMin()):9.2f}")
with open(env["TOP_FLOORPLAN_REPORT"], "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))

odb.write_def(block, env["TOP_FLOORPLAN_DEF"])
