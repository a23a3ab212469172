# ============================================================================
# check_banned.py : banned cells left in a layout or netlist
# ============================================================================
# Run by: python3 eco/check_banned.py SETTINGS FILE... (DEF, Verilog or GDS)
# Exits 1 when any file holds a banned instance or cannot be read.

import re
import sys
from collections import Counter


def banned_cells(settings):
    text = open(settings).read()
    found = re.search(r"set\s+kit_banned_cells\s+\{([^}]*)\}", text)
    if not found or not found.group(1).split():
        raise RuntimeError(f"no kit_banned_cells list in {settings}")
    return set(found.group(1).split())


def def_cells(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M)
    return {design.group(1) if design else path: Counter(entry.split()[2] for entry in section.split(";")[1:]
                                                       if len(entry.split()) > 2)}


def verilog_cells(path):
    counts, module = {}, None
    for line in open(path):
        head = re.match(r"\s*module\s+(\S+?)\s*[(;]", line)
        if head:
            module = head.group(1)
            counts[module] = Counter()
            continue
        cell = re.match(r"\s*(\w+)\s+\\?\S+\s*\(", line)
        if module and cell and cell.group(1) not in ("module", "input", "output", "wire", "assign"):
            counts[module][cell.group(1)] += 1
    return counts


# Instances of each cell, counted below each parent cell of the GDS, so a
# banned cell inside a hardened block is named with that block. A merge
# renames a second copy of a cell with a $N suffix.
def gds_cells(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    counts = {}
    for parent in layout.each_cell():
        found = Counter(re.sub(r"\$\d+$", "", layout.cell(inst.cell_index).name)
                        for inst in parent.each_inst() for _ in range(inst.size()))
        if found:
            counts[parent.name] = found
    return counts


status = 0
banned = banned_cells(sys.argv[1])
for path in sys.argv[2:]:
    try:
        reader = gds_cells if path.endswith(".gds") else verilog_cells if path.endswith(".v") else def_cells
        levels = reader(path)
    except (OSError, ValueError, RuntimeError) as fault:
        print(f"FAIL  {path}: cannot be read ({fault})")
        status = 1
        continue
    if not levels:
        print(f"FAIL  {path}: holds no cells")
        status = 1
        continue
    total = 0
    for level, counts in sorted(levels.items()):
        hits = {cell: counts[cell] for cell in sorted(banned) if counts[cell]}
        total += sum(hits.values())
        for cell, count in hits.items():
            print(f"      {path} {level}: {count} {cell}")
    cells = sum(sum(counts.values()) for counts in levels.values())
    print(f"{'FAIL' if total else 'ok  '}  {path}: {total} banned instances of {cells} in {len(levels)} cells or modules")
    status |= bool(total)
sys.exit(status)
