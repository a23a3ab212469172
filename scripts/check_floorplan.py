# ============================================================================
# check_floorplan.py : tile layout against its floorplan and scan targets
# ============================================================================
# Run by: openroad -python -exit scripts/check_floorplan.py, with TECH_LEF,
# SC_LEF, MACRO_LEFS, START_DEF (after the scan swap) and PLACED_DEF in env.
# Prints one line a check and exits 1 if any fails.

import os
import re
import sys

from openroad import Design, Tech

UTILIZATION = (50.5, 53.5)
PLACED_UTILIZATION_MAX = 60.0
HALO = 20.0
CHAINS = 4
CHAIN_SPREAD = 0.10
MAX_FANOUT = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

env = os.environ
failures = []


def check(name, passed, detail):
    print("%-4s %-22s %s" % ("ok" if passed else "FAIL", name, detail))
    if not passed:
        failures.append(name)


def load(path):
    tech = Tech()
    for lef in [env["TECH_LEF"], env["SC_LEF"], *env["MACRO_LEFS"].split()]:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(path)
    return tech, design.getBlock()


def is_flop(master):
    return any(t.getName() == "CLK" for t in master.getMTerms()) and any(
        t.getName() == "D" for t in master.getMTerms()
    )


def core_area(block):
    """The core as the bounding box of the rows and the banks, since a DEF
    keeps no core outline and rows are cut under the banks."""
    boxes = [r.getBBox() for r in block.getRows()] + [i.getBBox() for i in block.getInsts() if i.getMaster().isBlock()]
    return (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
            max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))


def utilization(block):
    x_min, y_min, x_max, y_max = core_area(block)
    area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts())
    return 100.0 * area / ((x_max - x_min) * (y_max - y_min))


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
_, start = load(env["START_DEF"])
start_util = utilization(start)
check("start_utilization", UTILIZATION[0] <= start_util <= UTILIZATION[1],
      "%.1f%% after the scan swap, target 52%%" % start_util)

tech, block = load(env["PLACED_DEF"])
dbu = block.getDbUnitsPerMicron()
halo = int(HALO * dbu)
core_x_min, core_y_min, core_x_max, core_y_max = core_area(block)
die = block.getDieArea()
placed_util = utilization(block)
check("placed_utilization", placed_util <= PLACED_UTILIZATION_MAX,
      "%.1f%% placed, at most %.0f%%" % (placed_util, PLACED_UTILIZATION_MAX))

# ----------------------------------------------------------------------------
# Banks: place and orientation
# ----------------------------------------------------------------------------
banks = [i for i in block.getInsts() if i.getMaster().isBlock()]
leaf = [i for i in banks if sum(t.getName().startswith("A_DOUT[") for t in i.getMaster().getMTerms()) == 64]
node = [i for i in banks if sum(t.getName().startswith("A_DOUT[") for t in i.getMaster().getMTerms()) == 32]
check("bank_count", len(leaf) == 2 and len(node) == 2, "%d leaf and %d node banks" % (len(leaf), len(node)))
check("leaf_banks", all(i.getOrient() == "R0" and i.getBBox().yMax() == core_y_max for i in leaf),
      "R0 along the north edge: " + ", ".join("%s %s" % (i.getName(), i.getOrient()) for i in leaf))
check("node_banks", all(i.getOrient() == "MX" and i.getBBox().yMin() == core_y_min for i in node),
      "MX along the south edge: " + ", ".join("%s %s" % (i.getName(), i.getOrient()) for i in node))
check("banks_fixed", all(i.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for i in banks),
      "placement status " + ", ".join(sorted({i.getPlacementStatus() for i in banks})))

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No cell within a halo of a bank, banks at least two halos apart, and a
# placement blockage covering each halo.
intruders = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    for bank in banks:
        keep = bank.getBBox()
        if (box.xMax() > keep.xMin() - halo and box.xMin() < keep.xMax() + halo
                and box.yMax() > keep.yMin() - halo and box.yMin() < keep.yMax() + halo):
            intruders.append(inst.getName())
check("halo_cells", not intruders, "%d cells within %.0f um of a bank %s" % (len(intruders), HALO, intruders[:3]))

close = []
for a in banks:
    for b in banks:
        if a.getName() < b.getName():
            ba, bb = a.getBBox(), b.getBBox()
            gap_x = max(ba.xMin() - bb.xMax(), bb.xMin() - ba.xMax())
            gap_y = max(ba.yMin() - bb.yMax(), bb.yMin() - ba.yMax())
            if max(gap_x, gap_y) < 2 * halo:
                close.append((a.getName(), b.getName()))
check("bank_spacing", not close, "pairs closer than two halos: %s" % close)

blockages = [b.getBBox() for b in block.getBlockages()]
uncovered = []
for bank in banks:
    keep = bank.getBBox()
    want = (max(keep.xMin() - halo, core_x_min), max(keep.yMin() - halo, core_y_min),
            min(keep.xMax() + halo, core_x_max), min(keep.yMax() + halo, core_y_max))
    if not any(b.xMin() <= want[0] and b.yMin() <= want[1] and b.xMax() >= want[2] and b.yMax() >= want[3]
               for b in blockages):
        uncovered.append(bank.getName())
check("halo_blockages", not uncovered, "banks without a blockage over their halo: %s" % uncovered)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
signal_pins = [t for t in block.getBTerms() if t.getSigType() not in ("POWER", "GROUND")]
node_east = max((i.getBBox().xMax() for i in node), default=core_x_min)
wrong_side = []
wrong_layer = []
for term in signal_pins:
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if box.yMin() != die.yMin() or box.xMin() < node_east + halo:
                wrong_side.append(term.getName())
            if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                wrong_layer.append(term.getName())
check("pin_side", signal_pins and not wrong_side,
      "%d signal pins on the south edge east of the node banks; off: %s" % (len(signal_pins), wrong_side[:3]))
check("pin_layers", not wrong_layer, "signal pins above TopMetal1: %s" % wrong_layer[:3])

supply_layers = set()
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        for pin in term.getBPins():
            supply_layers |= {box.getTechLayer().getName() for box in pin.getBoxes()}
check("supply_pins", supply_layers == {"TopMetal1"}, "supply pins on %s" % sorted(supply_layers))

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
tracked = {g.getTechLayer().getName() for g in block.getTrackGrids()}
setting = open(os.path.join(env.get("FLOW_DIR", "flow"), "tile_setup.tcl")).read()
layers = re.search(r"set_routing_layers -signal (\S+)-(\S+)", setting)
check("routing_layers", layers is not None and layers.groups() == ("Metal1", "TopMetal1")
      and set(SIGNAL_LAYERS) <= tracked,
      "signal routing %s, tracks on %s" % ("-".join(layers.groups()) if layers else "unset", sorted(tracked)))

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
flops = [i for i in block.getInsts() if is_flop(i.getMaster())]
plain = [i.getName() for i in flops if not i.getMaster().getName().startswith("sg13g2_sdf")]
check("scan_flops", flops and not plain, "%d flops, %d not scan flops %s" % (len(flops), len(plain), plain[:3]))


def sinks(net):
    """Loads of a net seen through buffers and inverters, each with the
    number of inversions on the way, and the nets passed."""
    found, nets, pending = [], [], [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        nets.append(net)
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            master = term.getInst().getMaster().getName()
            if master.startswith("sg13g2_buf_"):
                pending.append((term.getInst().findITerm("X").getNet(), inversions))
            elif master.startswith("sg13g2_inv_"):
                pending.append((term.getInst().findITerm("Y").getNet(), inversions + 1))
            else:
                found.append((term, inversions))
    return found, nets


def scd_loads(net):
    return [t.getInst() for t, inversions in sinks(net)[0] if t.getMTerm().getName() == "SCD" and inversions % 2 == 0]


def reaches_port(net, port):
    return any(n.getName() == port.getNet().getName() for n in sinks(net)[1])


chains = []
broken = []
for index in range(CHAINS):
    scan_in = block.findBTerm("scan_in[%d]" % index)
    scan_out = block.findBTerm("scan_out[%d]" % index)
    chain = []
    net = scan_in.getNet() if scan_in else None
    while net is not None:
        loads = scd_loads(net)
        if len(loads) != 1:
            break
        chain.append(loads[0])
        net = loads[0].findITerm("Q").getNet()
    if net is None or scan_out is None or scan_out.getNet() is None or not reaches_port(net, scan_out):
        broken.append(index)
    chains.append(chain)
lengths = [len(c) for c in chains]
in_chains = {i.getName() for c in chains for i in c}
check("chains_stitched", not broken and len(in_chains) == len(flops) == sum(lengths),
      "%d chains of %s flops, %d flops in all; broken: %s" % (CHAINS, lengths, len(flops), broken))
check("chains_balanced", lengths and min(lengths) >= (1 - CHAIN_SPREAD) * max(lengths),
      "lengths within %.0f%% of each other" % (100 * CHAIN_SPREAD))

bad_stage = []
for chain in chains:
    for position, inst in enumerate(chain):
        if "meta_q" not in inst.getName():
            continue
        following = chain[position + 1] if position + 1 < len(chain) else None
        if following is None or following.findITerm("D").getNet().getName() != inst.findITerm("Q").getNet().getName():
            bad_stage.append(inst.getName())
check("synchronizer_stages", not bad_stage,
      "first stages not followed by their own second stage: %s" % bad_stage[:3])

# scan_en reaches every SCE pin through a tree of buffers and inverters, at
# its own polarity, with no net of the tree over the fanout limit.
loads, tree = sinks(block.findBTerm("scan_en").getNet())
reached = {t.getInst().getName() for t, inversions in loads if t.getMTerm().getName() == "SCE" and inversions % 2 == 0}
widest = max(sum(1 for t in n.getITerms() if t.isInputSignal()) for n in tree)
gated = {i.getName() for i in block.getInsts() if i.findITerm("SCE") is not None}
check("scan_enable_tree", reached == gated and widest <= MAX_FANOUT,
      "%d nets, widest fanout %d, SCE pins reached %d of %d" % (len(tree), widest, len(reached), len(gated)))

print("%d checks failed" % len(failures) if failures else "all checks passed")
sys.exit(1 if failures else 0)
