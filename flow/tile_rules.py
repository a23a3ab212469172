# ============================================================================
# tile_rules.py : extraction rules of each corner, with the kit's scale
# ============================================================================
# Run by: python3 flow/tile_rules.py, with KIT_SETTINGS, RULES_IN,
# RULES_SPREAD (CORNER=FACTOR ...) and RULES_DIR in env.

import os
import re

SCALED_LAYERS = {2, 3, 4, 5}

env = os.environ
settings = open(env["KIT_SETTINGS"]).read()
kit_scale = float(re.search(r"^\s*set\s+wire_cap_scale\s+(\S+)", settings, re.M).group(1))
source = open(env["RULES_IN"]).read().splitlines(keepends=True)

# ----------------------------------------------------------------------------
# Scaled copies
# ----------------------------------------------------------------------------
# The kit's rules are nominal. Each corner takes its spread on every layer's
# capacitance, and Metal2 to Metal5 take the kit setting's scale on top. A
# table row holds a distance, the coupling and the fringe capacitance and a
# resistance. The resistance tables (RESOVER) hold widths in those columns
# and stay as they are.
for entry in env["RULES_SPREAD"].split():
    corner, spread = entry.split("=")
    out = []
    scale = 1.0
    for line in source:
        head = re.match(r"^Metal (\d+) (\w+)", line)
        if head:
            scale = 1.0 if head.group(2) == "RESOVER" else float(spread)
            if head.group(2) != "RESOVER" and int(head.group(1)) in SCALED_LAYERS:
                scale *= kit_scale
        fields = line.split()
        if scale != 1.0 and len(fields) == 4 and re.fullmatch(r"[-+0-9.eE]+", fields[0]):
            fields[1] = "%.6g" % (float(fields[1]) * scale)
            fields[2] = "%.6g" % (float(fields[2]) * scale)
            line = " ".join(fields) + "\n"
        out.append(line)
    path = os.path.join(env["RULES_DIR"], "extraction_%s.rules" % corner)
    with open(path, "w") as rules:
        rules.writelines(out)
    print("rules: %s, capacitance x%s, Metal2 to Metal5 x%.3f more" % (path, spread, kit_scale))
