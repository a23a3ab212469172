# ============================================================================
# gds.py : routed DEF merged with the cell layouts
# ============================================================================

import os
import sys

import klayout.db as db

env = os.environ

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Each LEF macro takes the cell of its FOREIGN name from these layouts. A
# block named in GDS_ABSTRACT_CELLS may be left without one while its own
# layout is not built.
sources = []
for path in env["GDS_CELL_FILES"].split():
    layout = db.Layout()
    layout.read(path)
    sources.append(layout)
    print(f"gds: {len(list(layout.each_cell()))} cells from {path}")

config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.abspath(env["GDS_LAYER_MAP"])
config.lef_files = [os.path.abspath(path) for path in env["TOP_LEFS"].split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layouts = sources

options = db.LoadLayoutOptions()
options.lefdef_config = config

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------
merged = db.Layout()
merged.read(env["GDS_DEF"], options)
top = merged.top_cell()

abstract = set(env.get("GDS_ABSTRACT_CELLS", "").split())
empty = []
for index in top.each_child_cell():
    cell = merged.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
missing = sorted(set(empty) - abstract)
print(f"gds: top cell {top.name}, {len(list(top.each_child_cell()))} masters placed")
for name in sorted(set(empty) & abstract):
    print(f"gds: {name} has no layout yet and stays empty")
if missing:
    print(f"gds: no layout for {' '.join(missing)}", file=sys.stderr)
    sys.exit(1)

merged.write(env["GDS_OUT"])
print(f"gds: wrote {env['GDS_OUT']}")
