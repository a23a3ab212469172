# ============================================================================
# gds_check.py : merged GDS holds every macro's own layout
# ============================================================================
# Run by: klayout -zz -r flow/handoff/gds_check.py, with HANDOFF_GDS (the
# merged layout), HANDOFF_GDS_DEF (its routed DEF) and HANDOFF_GDS_SOURCES
# (the layouts of the macros it must hold) in env.

import os
import re
import sys

import klayout.db as db

env = os.environ
failures = []


def say(line):
    print(f"gds: {line}")


# ----------------------------------------------------------------------------
# Macro instances of the DEF
# ----------------------------------------------------------------------------
text = open(env["HANDOFF_GDS_DEF"]).read()
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not components:
    say(f"FAIL, no COMPONENTS section in {env['HANDOFF_GDS_DEF']}")
    sys.exit(1)
placed = {}
for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(1), re.M):
    placed[master] = placed.get(master, 0) + 1


# ----------------------------------------------------------------------------
# Shapes of a cell with everything below it
# ----------------------------------------------------------------------------
# Counted per layer through the hierarchy, so that cells renamed by the
# merge still compare equal.
def flat_counts(layout):
    memo = {}
    layers = list(layout.layer_indexes())

    def count(index):
        if index in memo:
            return memo[index]
        cell = layout.cell(index)
        totals = {}
        for layer in layers:
            size = cell.shapes(layer).size()
            if size:
                info = layout.get_info(layer)
                key = (info.layer, info.datatype)
                totals[key] = totals.get(key, 0) + size
        for instance in cell.each_inst():
            child = count(instance.cell_index)
            repeat = instance.cell_inst.size()
            for key, size in child.items():
                totals[key] = totals.get(key, 0) + size * repeat
        memo[index] = totals
        return totals

    return count


merged = db.Layout()
merged.read(env["HANDOFF_GDS"])
top = merged.top_cell()
merged_count = flat_counts(merged)
say(f"{env['HANDOFF_GDS']}: top cell {top.name}")

# ----------------------------------------------------------------------------
# Every macro against its own layout
# ----------------------------------------------------------------------------
for path in env["HANDOFF_GDS_SOURCES"].split():
    source = db.Layout()
    source.read(path)
    tops = [cell for cell in source.top_cells()]
    if len(tops) != 1:
        failures.append(f"{path} has {len(tops)} top cells")
        continue
    name = tops[0].name
    cell = merged.cell(name)
    if cell is None:
        failures.append(f"{name} is missing")
        continue
    expected = flat_counts(source)(tops[0].cell_index())
    found = merged_count(cell.cell_index())
    shapes = sum(found.values())
    instances = sum(instance.cell_inst.size() for instance in top.each_inst()
                    if instance.cell_index == cell.cell_index())
    same = found == expected and cell.bbox() == tops[0].bbox()
    say(f"{name}: {instances} placed (DEF {placed.get(name, 0)}), {shapes} shapes on "
        f"{len(found)} layers, {'equal to' if same else 'DIFFERENT from'} {path}")
    if not same:
        failures.append(f"{name} differs from {path}")
    if not instances or instances != placed.get(name, 0):
        failures.append(f"{name} placed {instances} times, the DEF {placed.get(name, 0)}")

# ----------------------------------------------------------------------------
# No empty cell
# ----------------------------------------------------------------------------
empty = sorted({merged.cell(index).name for index in top.each_child_cell()
                if merged.cell(index).is_empty() and merged.cell(index).child_cells() == 0})
if empty:
    failures.append(f"no layout for {' '.join(empty)}")

for failure in failures:
    say(f"FAIL, {failure}")
say("pass" if not failures else "FAIL")
sys.exit(1 if failures else 0)
