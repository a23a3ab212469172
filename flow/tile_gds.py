# ============================================================================
# tile_gds.py : routed tile merged with the cell and bank layouts
# ============================================================================
# Run by: klayout -zz -r flow/tile_gds.py, with the stage's env.

import os
import sys

import klayout.db as db

env = os.environ

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Each LEF macro takes the cell of its FOREIGN name from these layouts.
sources = []
for path in env["GDS_CELL_FILES"].split():
    layout = db.Layout()
    layout.read(path)
    sources.append(layout)

config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.abspath(env["GDS_LAYER_MAP"])
config.lef_files = [os.path.abspath(path) for path in env["GDS_LEFS"].split()]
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

empty = sorted({merged.cell(i).name for i in top.each_child_cell()
                if merged.cell(i).is_empty() and merged.cell(i).child_cells() == 0})
if empty:
    print("gds: no layout for %s" % " ".join(empty), file=sys.stderr)
    sys.exit(1)

merged.write(env["GDS_OUT"])
print("gds: %s with %d masters placed" % (top.name, len(list(top.each_child_cell()))))
