# ============================================================================
# eco_changes.py : changed instances between the frozen and ECO layouts
# ============================================================================
# Run by: python3 eco/eco_changes.py [--max-share S] START.def FINAL.def REPLACED.tsv OUT.tsv
# With --max-share, it fails when the changed instances exceed that share of
# the start layout's cells.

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


args = sys.argv[1:]
max_share = None
if args[:1] == ["--max-share"]:
    max_share = float(args[1])
    args = args[2:]
start_path, final_path, replaced_path, out_path = args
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

if max_share is not None:
    bound = max_share * len(start)
    verdict = "pass" if len(rows) <= bound else "FAIL"
    print(f"changes: {len(rows)} of {len(start)} instances ({100.0 * len(rows) / len(start):.2f}%), "
          f"bound {100.0 * max_share:.2f}%: {verdict}")
    if verdict != "pass":
        sys.exit(1)
