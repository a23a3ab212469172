#!/usr/bin/env python3
# ============================================================================
# macro_cases.py : short DEF pairs for the macro check
# ============================================================================

import os
import sys

# ----------------------------------------------------------------------------
# Components
# ----------------------------------------------------------------------------
# Two SRAMs and a tile among standard cells, one of them placed over two
# lines as the layout tool writes a cell with a source.
MACROS = [
    ("u_bank0.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", "FIXED", 480, 715860, "N"),
    ("u_bank1.u_macro", "RM_IHPSG13_1P_512x32_c2_bm_bist", "FIXED", 457120, 3780, "FS"),
    ("u_tile0", "orc_tile", "FIXED", 1730880, 1382640, "N"),
]
CELLS = [
    ("_1001_", "sg13g2_nand2_1", "PLACED", 900480, 30240, "N"),
    ("hold17", "sg13g2_buf_1", "PLACED", 901440, 34020, "FS"),
    ("FILLER_0_12", "sg13g2_fill_2", "PLACED", 902400, 30240, "N"),
]

CASES = {
    "frozen": {},
    "same": {},
    "moved": {"u_bank1.u_macro": {"x": 459520}},
    "turned": {"u_tile0": {"orient": "FN"}},
    "broken": {"count": 1},
}


def component(entry, change):
    name, master, status, x, y, orient = entry
    x = change.get("x", x)
    orient = change.get("orient", orient)
    if name == "hold17":
        return f"    - {name} {master}\n      + SOURCE TIMING + {status} ( {x} {y} ) {orient} ;\n"
    return f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;\n"


def write(path, changes):
    entries = MACROS + CELLS
    count = len(entries) + changes.get("count", 0)
    with open(path, "w") as handle:
        handle.write("# Written by scripts/macro_cases.py for the macro check; do not edit.\n")
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
        handle.write("DESIGN orc_macro_case ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        handle.write("DIEAREA ( 0 0 ) ( 3436800 2290680 ) ;\n")
        handle.write(f"COMPONENTS {count} ;\n")
        for entry in entries:
            handle.write(component(entry, changes.get(entry[0], {})))
        handle.write("END COMPONENTS\nEND DESIGN\n")


out = sys.argv[1] if len(sys.argv) > 1 else "tests/cases/macros"
os.makedirs(out, exist_ok=True)
for name, changes in CASES.items():
    write(os.path.join(out, f"{name}.def"), changes)
