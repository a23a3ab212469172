# ============================================================================
# targets.py : utilization, channels, hold buffers and IR drop
# ============================================================================

import hashlib
import json
import os
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_TARGET = 52.0
UTILIZATION_BAND   = (50.0, 54.0)
CHANNEL_MAX_UM     = 25.0
HOLD_SHARE_MAX     = 10.0
IR_DROP_MAX        = 3.0

TILE         = "orc_tile"
SRAMS        = 20
HOLD_PATTERN = re.compile(r"^hold\d+$")

env = os.environ
failed = []

# A grade in the same outline starts at a density of its own.
if env.get("TARGETS_UTILIZATION"):
    UTILIZATION_TARGET, low, high = (float(value) for value in env["TARGETS_UTILIZATION"].split())
    UTILIZATION_BAND = (low, high)


def result(target, item, figure, bound, passed):
    print("%-15s %-18s %-12s %-30s %s" % (target, item, figure, bound, "pass" if passed else "FAIL"))
    if not passed:
        failed.append(target)


def note(text):
    print("  " + text)


loaded = {}


def load(path):
    """Block of a DEF, read with every LEF of both levels"""
    if path in loaded:
        return loaded[path]
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} not found")
    db = odb.dbDatabase.create()
    for lef in env["TARGETS_LEFS"].split():
        if not os.path.isfile(lef):
            raise RuntimeError(f"{lef} not found")
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None:
        raise RuntimeError(f"{path} could not be read")
    loaded[path] = (db, chip.getBlock())
    return loaded[path]


def area(block, master):
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / dbu / dbu


def is_cell(master):
    return master.isCore() and master.getType() != "CORE_SPACER"


print("%-15s %-18s %-12s %-30s %s" % ("target", "item", "figure", "bound", "verdict"))

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------
# Cells of the first floorplan of each level, flops at the area of the scan
# flops that replace them, and every SRAM, over the top's core.
def cell_areas(db, block):
    cells = 0.0
    srams = []
    tiles = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == TILE:
            tiles.append(inst)
        elif master.isBlock():
            srams.append(area(block, master))
        elif is_cell(master):
            scan = db.findMaster(re.sub(r"^sg13g2_df", "sg13g2_sdf", master.getName()))
            cells += area(block, scan if scan else master)
    return cells, srams, tiles


try:
    top_db, top_block = load(env["TARGETS_TOP_FLOORPLAN"])
    tile_db, tile_block = load(env["TARGETS_TILE_FLOORPLAN"])
    top_cells, top_srams, tiles = cell_areas(top_db, top_block)
    tile_cells, tile_srams, _ = cell_areas(tile_db, tile_block)

    rows = [row.getBBox() for row in top_block.getRows()]
    if not rows:
        raise RuntimeError(f"{env['TARGETS_TOP_FLOORPLAN']} has no rows")
    dbu = top_block.getDbUnitsPerMicron()
    core_w = (max(r.xMax() for r in rows) - min(r.xMin() for r in rows)) / dbu
    core_h = (max(r.yMax() for r in rows) - min(r.yMin() for r in rows)) / dbu

    used = top_cells + sum(top_srams) + len(tiles) * (tile_cells + sum(tile_srams))
    srams = len(top_srams) + len(tiles) * len(tile_srams)
    utilization = 100.0 * used / (core_w * core_h)
    result("utilization", "top core", "%.1f %%" % utilization,
           "%.1f %%, held to %.0f to %.0f %%" % (UTILIZATION_TARGET, *UTILIZATION_BAND),
           UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1] and srams == SRAMS)
    note("core %.2f x %.2f um, top cells %.0f um2, top SRAMs %.0f um2 (%d), "
         "tile cells %.0f um2, tile SRAMs %.0f um2 (%d), %d tiles, %d SRAMs in all"
         % (core_w, core_h, top_cells, sum(top_srams), len(top_srams),
            tile_cells, sum(tile_srams), len(tile_srams), len(tiles), srams))
except Exception as error:
    result("utilization", "top core", "-", "%.0f to %.0f %%" % UTILIZATION_BAND, False)
    note(str(error))

# ----------------------------------------------------------------------------
# Channels between tiles
# ----------------------------------------------------------------------------
# Facing tiles with no other tile between them leave a channel. It is plain
# when no SRAM stands in it; the band between the tile rows holds the top's
# SRAMs and logic and is no plain channel.
try:
    top_db, top_block = load(env["TARGETS_TOP_DEF"])
    dbu = top_block.getDbUnitsPerMicron()
    tiles = sorted((i for i in top_block.getInsts() if i.getMaster().getName() == TILE),
                   key=lambda inst: inst.getName())
    srams = [i.getBBox() for i in top_block.getInsts()
             if i.getMaster().isBlock() and i.getMaster().getName() != TILE]
    if len(tiles) < 2:
        raise RuntimeError(f"{len(tiles)} tiles in {env['TARGETS_TOP_DEF']}")

    def overlaps(low_a, high_a, low_b, high_b):
        return low_a < high_b and low_b < high_a

    channels = 0
    for index, first in enumerate(tiles):
        for second in tiles[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if overlaps(a.yMin(), a.yMax(), b.yMin(), b.yMax()):
                gap = (max(a.xMin(), b.xMin()) - min(a.xMax(), b.xMax()))
                span = (min(a.xMax(), b.xMax()), max(a.yMin(), b.yMin()),
                        max(a.xMin(), b.xMin()), min(a.yMax(), b.yMax()))
            elif overlaps(a.xMin(), a.xMax(), b.xMin(), b.xMax()):
                gap = (max(a.yMin(), b.yMin()) - min(a.yMax(), b.yMax()))
                span = (max(a.xMin(), b.xMin()), min(a.yMax(), b.yMax()),
                        min(a.xMax(), b.xMax()), max(a.yMin(), b.yMin()))
            else:
                continue
            x0, y0, x1, y1 = span
            between = [t.getName() for t in tiles if t not in (first, second) and
                       overlaps(t.getBBox().xMin(), t.getBBox().xMax(), x0, x1) and
                       overlaps(t.getBBox().yMin(), t.getBBox().yMax(), y0, y1)]
            if between:
                continue
            inside = sum(1 for box in srams if overlaps(box.xMin(), box.xMax(), x0, x1) and
                         overlaps(box.yMin(), box.yMax(), y0, y1))
            pair = f"{first.getName()} {second.getName()}"
            if inside and gap > 0:
                note(f"band {pair} {gap / dbu:.2f} um with SRAMs in it ({inside}), no plain channel")
                continue
            channels += 1
            result("channel_width", pair, "%.2f um" % (gap / dbu),
                   "above 0, at most %.0f um" % CHANNEL_MAX_UM, 0 < gap / dbu <= CHANNEL_MAX_UM)
    if not channels:
        raise RuntimeError(f"no plain channel between the tiles of {env['TARGETS_TOP_DEF']}")
except Exception as error:
    result("channel_width", "tiles", "-", "at most %.0f um" % CHANNEL_MAX_UM, False)
    note(str(error))

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# Hold repair names its cells hold<N>. Their area is taken against the
# level's own standard cells without fill, so the tiles and SRAMs stay out.
for level, key in (("orc_tile", "TARGETS_TILE_DEF"), ("orc_top", "TARGETS_TOP_DEF")):
    try:
        db, block = load(env[key])
        cells = [inst for inst in block.getInsts() if is_cell(inst.getMaster())]
        if not cells:
            raise RuntimeError(f"no standard cells in {env[key]}")
        holds = [inst for inst in cells if HOLD_PATTERN.match(inst.getName())]
        cell_area = sum(area(block, inst.getMaster()) for inst in cells)
        hold_area = sum(area(block, inst.getMaster()) for inst in holds)
        share = 100.0 * hold_area / cell_area
        result("hold_buffers", level, "%.2f %%" % share, "under %.0f %% of cell area" % HOLD_SHARE_MAX,
               share < HOLD_SHARE_MAX)
        note(f"{level}: {len(holds)} hold cells, {hold_area:.0f} of {cell_area:.0f} um2, {env[key]}")
    except Exception as error:
        result("hold_buffers", level, "-", "under %.0f %% of cell area" % HOLD_SHARE_MAX, False)
        note(str(error))

# ----------------------------------------------------------------------------
# Static IR drop of both levels
# ----------------------------------------------------------------------------
# The drops of the two levels add on each rail. A report counts only while
# every file it was run on is unchanged.
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def level_drops(level, path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no sign-off report of {level} at {path}")
    with open(path) as handle:
        report = json.load(handle)
    changed = [name for name, digest in report.get("inputs", {}).items()
               if not os.path.isfile(name) or sha256(name) != digest]
    if changed:
        raise RuntimeError(f"{path} is older than {changed[0]}" +
                           (f" and {len(changed) - 1} more inputs" if len(changed) > 1 else ""))
    ir = report.get("checks", {}).get("ir")
    if not ir or "ir_drop_pct" not in ir.get("figures", {}):
        raise RuntimeError(f"{path} has no IR drop figure")
    drops = {}
    for item in ir.get("items", []):
        match = re.match(r"drop/(\S+)$", item["name"])
        figure = re.match(r"([-+0-9.eE]+) %", item["text"])
        if match and figure:
            drops[match.group(1)] = float(figure.group(1))
    if not drops:
        raise RuntimeError(f"{path} gives no drop for any rail")
    worst = ir["figures"]["ir_drop_pct"]["value"]
    if abs(max(drops.values()) - worst) > 1e-3:
        raise RuntimeError(f"{path} gives ir_drop_pct {worst} against a worst rail of {max(drops.values())}")
    return drops


try:
    levels = {level: level_drops(level, env[key])
              for level, key in (("orc_tile", "TARGETS_TILE_REPORT"), ("orc_top", "TARGETS_TOP_REPORT"))}
    for rail in sorted(set().union(*levels.values())):
        total = sum(drops.get(rail, 0.0) for drops in levels.values())
        result("ir_drop_levels", rail, "%.3f %%" % total, "at most %.0f %% a rail" % IR_DROP_MAX,
               total <= IR_DROP_MAX)
        note(f"{rail}: " + ", ".join(f"{level} {drops.get(rail, 0.0):.3f} %" for level, drops in levels.items()))
except Exception as error:
    result("ir_drop_levels", "rails", "-", "at most %.0f %% a rail" % IR_DROP_MAX, False)
    note(str(error))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
print("targets: " + ("FAIL " + " ".join(sorted(set(failed))) if failed else "pass"))
sys.exit(1 if failed else 0)
