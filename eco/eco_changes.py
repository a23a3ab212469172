# ============================================================================
# eco_changes.py : changed instances between the frozen and ECO layouts
# ============================================================================
# Run by: python3 eco/eco_changes.py START.def FINAL.def REPLACED.tsv OUT.tsv

import re
import sys
from collections import Counter

PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
FILL = re.compile(r"^sg13g2_(fill|decap)_")


def components(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    found = {}
    for entry in section.split(";")[1:]:
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-" or FILL.match(fields[2]):
            continue
        place = PLACE.search(entry)
        found[fields[1]] = (fields[2], place.groups() if place else None)
    return found


start_path, final_path, replaced_path, out_path = sys.argv[1:5]
start, final = components(start_path), components(final_path)

# New cells that stand in for a banned instance
replaces = {}
for line in open(replaced_path).read().splitlines()[1:]:
    name, banned, _, cells = line.split("\t")
    for cell in cells.split():
        replaces[cell.split("=")[0]] = f"{name} ({banned})"

rows = []
for name in sorted(start.keys() | final.keys()):
    was, now = start.get(name), final.get(name)
    if was == now:
        continue
    if was is None:
        change = "added"
    elif now is None:
        change = "removed"
    elif was[0] != now[0]:
        change = "resized" if name not in replaces else "replaced"
    else:
        change = "moved"
    rows.append((name, change, was[0] if was else "-", now[0] if now else "-", replaces.get(name, "-")))

with open(out_path, "w") as out:
    out.write("instance\tchange\tcell before\tcell after\tstands in for\n")
    for row in rows:
        out.write("\t".join(row) + "\n")

counts = Counter(row[1] for row in rows)
print("changes: " + ", ".join(f"{counts[kind]} {kind}" for kind in ("replaced", "resized", "added", "removed", "moved")))
