#!/usr/bin/env python3
# ============================================================================
# spare_cases.py : short DEF cases for the spare checks
# ============================================================================

import os
import sys

HEADER = "# Written by scripts/spare_cases.py for the spare checks; do not edit.\n"
DBU = 1000

# ----------------------------------------------------------------------------
# Spare module
# ----------------------------------------------------------------------------
# Gates with their signal inputs, in the order they are placed
GATES = [
    ("inv_2", 2, ["A"]), ("inv_4", 1, ["A"]), ("nand2_2", 2, ["A", "B"]), ("nor2_2", 2, ["A", "B"]),
    ("and2_2", 2, ["A", "B"]), ("or2_2", 2, ["A", "B"]), ("a21o_2", 2, ["A1", "A2", "B1"]),
    ("a21oi_2", 1, ["A1", "A2", "B1"]), ("xor2_1", 1, ["A", "B"]), ("xnor2_1", 1, ["A", "B"]),
    ("mux2_2", 1, ["A0", "A1", "S"]), ("buf_4", 2, ["A"]),
    ("sdfrbpq_1", 1, ["D", "SCD", "SCE", "CLK", "RESET_B"]),
]
ROW = 3.78
ROW_CELLS = 6
PITCH = 7.68


class Case:
    def __init__(self, design="orc_tile", die=(1200.0, 600.0)):
        self.design = design
        self.die = die
        self.components = {}
        self.nets = {}
        self.ports = {}
        self.declared = 0

    def place(self, name, master, x, y, status="PLACED"):
        self.components[name] = [master, status, x, y]

    def connect(self, net, *pins):
        self.nets.setdefault(net, []).extend(pins)

    def disconnect(self, pin):
        for pins in self.nets.values():
            if pin in pins:
                pins.remove(pin)

    def module(self, number, x, y, skip=()):
        loads = []
        placed = 0
        for cell, count, inputs in GATES:
            for index in range(count):
                if (cell, index) in skip:
                    continue
                name = f"spare_m{number:02d}_{cell}_{index}"
                column, row = placed % ROW_CELLS, placed // ROW_CELLS
                self.place(name, f"sg13g2_{cell}", x + column * PITCH, y + row * ROW)
                placed += 1
                loads.extend((name, pin) for pin in inputs)
        # Every input takes a tie-low cell of at most eight loads, and the
        # tie-high cell is left open.
        row_y = y + (placed // ROW_CELLS + 1) * ROW
        self.place(f"spare_m{number:02d}_tiehi_0", "sg13g2_tiehi", x, row_y)
        for index in range(0, len(loads), 8):
            tie = f"spare_m{number:02d}_tielo_{index // 8}"
            self.place(tie, "sg13g2_tielo", x + (index // 8 + 1) * 2.4, row_y)
            self.connect(f"spare_m{number:02d}_tie_{index // 8}", (tie, "L_LO"), *loads[index:index + 8])

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(HEADER)
            handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
            handle.write(f"DESIGN {self.design} ;\nUNITS DISTANCE MICRONS {DBU} ;\n")
            handle.write(f"DIEAREA ( 0 0 ) ( {round(self.die[0] * DBU)} {round(self.die[1] * DBU)} ) ;\n")
            handle.write(f"COMPONENTS {len(self.components)} ;\n")
            for name, (master, status, x, y) in self.components.items():
                handle.write(f"    - {name} {master} + {status} ( {round(x * DBU)} {round(y * DBU)} ) N ;\n")
            handle.write("END COMPONENTS\n")
            handle.write(f"PINS {len(self.ports)} ;\n")
            for name, direction in self.ports.items():
                handle.write(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;\n")
            handle.write("END PINS\n")
            handle.write(f"NETS {len(self.nets) + self.declared} ;\n")
            for net, pins in self.nets.items():
                joined = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
                handle.write(f"    - {net} {joined} + USE SIGNAL ;\n")
            handle.write("END NETS\nEND DESIGN\n")


# ----------------------------------------------------------------------------
# Tile case
# ----------------------------------------------------------------------------
# An SRAM in the lower left corner, four modules, and named registers and
# gates of three units with a few anonymous cells among them.
def logic(case, unit, x, y, count):
    prefix = f"{unit}." if unit else ""
    for index in range(count):
        register = f"{prefix}state_q\\[{index}\\]$_DFF_PP0_"
        gate = f"{prefix}_{100 + index}_"
        case.place(register, "sg13g2_sdfrbpq_1", x + (index % 4) * 20.16, y + (index // 4) * ROW)
        case.place(gate, "sg13g2_nand2_1", x + (index % 4) * 20.16, y + ((count + 3) // 4 + index // 4) * ROW)
        case.connect(f"{prefix}next\\[{index}\\]", (gate, "Y"), (register, "D"))
        case.connect(f"{prefix}state\\[{index}\\]", (register, "Q"), (gate, "A"))
        case.connect("clk", (register, "CLK"))


def tile_case():
    case = Case()
    case.ports["clk"] = "INPUT"
    case.connect("clk", ("PIN", "clk"))
    case.place("u_arb.g_bank\\[0\\].u_node.u_macro", "RM_IHPSG13_1P_512x32_c2_bm_bist", 0.48, 3.78, "FIXED")
    logic(case, "u_scan", 110.0, 300.0, 12)
    logic(case, "u_store", 430.0, 300.0, 12)
    logic(case, "g_ctx\\[1\\]", 740.0, 300.0, 12)
    logic(case, "", 1000.0, 180.0, 28)
    case.place("_900_", "sg13g2_buf_1", 1150.0, 580.0)
    case.place("far_q$_DFF_PP0_", "sg13g2_sdfrbpq_1", 1150.0, 560.0)
    case.connect("far", ("_900_", "X"), ("far_q$_DFF_PP0_", "D"))
    case.module(0, 150.0, 330.0)
    case.module(1, 450.0, 330.0)
    case.module(2, 750.0, 330.0)
    case.module(3, 1000.0, 250.0)
    return case


def tight(path, rows):
    with open(path, "w") as handle:
        handle.write(HEADER)
        handle.write("endpoint\tregister\tcell\tunit\tslack_ns\tstartpoint\tstart_kind\n")
        for register, unit, slack in rows:
            handle.write(f"{register}/D\t{register}\tsg13g2_sdfrbpq_1\t{unit}\t{slack:.3f}\t{register}/CLK\tregister\n")


TIGHT = [("u_scan.state_q[3]$_DFF_PP0_", "u_scan", 0.412), ("u_store.state_q[11]$_DFF_PP0_", "u_store", 0.655),
         ("g_ctx[1].state_q[0]$_DFF_PP0_", "g_ctx[1]", 0.871), ("state_q[5]$_DFF_PP0_", "(level)", 0.934)]
FAR = TIGHT + [("far_q$_DFF_PP0_", "(level)", 0.720)]

# All 28 bits of the level's state_q, within reach of module 3 alone, whose
# 19 logic gates and two of each paired type are too few for them
SHORT = [(f"state_q[{index}]$_DFF_PP0_", "(level)", 0.500 + 0.010 * index) for index in range(28)]


# Two more units beside module 3, eight bits each, tight with eight bits of
# the level. Each group alone finds its mix there, but the 24 bits share
# 19 logic gates.
def shared():
    case = tile_case()
    logic(case, "u_arb", 940.0, 270.0, 8)
    logic(case, "u_desc", 1000.0, 290.0, 8)
    return case


SHARED = [(f"{prefix}state_q[{index}]$_DFF_PP0_", unit, 0.600 + 0.010 * index)
          for prefix, unit in (("", "(level)"), ("u_arb.", "u_arb"), ("u_desc.", "u_desc")) for index in range(8)]


def missing_cell():
    case = tile_case()
    for name in [name for name in case.components if name.startswith("spare_m01_")]:
        del case.components[name]
    for net in [net for net in case.nets if net.startswith("spare_m01_")]:
        del case.nets[net]
    case.module(1, 450.0, 330.0, skip={("xor2_1", 0)})
    return case


def halo():
    case = tile_case()
    case.components["spare_m00_nor2_2_1"][3] = 200.0
    return case


# One net more declared than written
def broken():
    case = tile_case()
    case.declared = 1
    return case


def untied():
    case = tile_case()
    case.disconnect(("spare_m02_nand2_2_0", "B"))
    return case


# A spare AND gate cut into the data input of a register of u_scan, and a
# gate input of the unit held low by a tie-low cell of the module
def used():
    case = tile_case()
    gate, register = "spare_m00_and2_2_0", "u_scan.state_q\\[3\\]$_DFF_PP0_"
    case.disconnect((gate, "A"))
    case.disconnect((gate, "B"))
    case.disconnect((register, "D"))
    case.connect("u_scan.next\\[3\\]", (gate, "A"))
    case.connect("u_scan.state\\[2\\]", (gate, "B"))
    case.connect("eco_abort_0", (gate, "X"), (register, "D"))
    case.connect("spare_m00_tie_1", ("u_scan._105_", "B"))
    return case


# A register of u_store taken from another gate of its unit, and a buffer
# added in the base layers
def rewired():
    case = used()
    register = "u_store.state_q\\[4\\]$_DFF_PP0_"
    case.disconnect((register, "D"))
    case.connect("u_store.next\\[5\\]", (register, "D"))
    case.place("eco_abort_buf_0", "sg13g2_buf_1", 600.0, 500.0)
    case.connect("u_store.next\\[4\\]", ("eco_abort_buf_0", "A"))
    return case


# ----------------------------------------------------------------------------
# Top case
# ----------------------------------------------------------------------------
# Two tiles side by side with a 100 um channel, so that a spare in it lies
# outside both halos.
TILE_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO orc_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 400 BY 300 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
END orc_tile
END LIBRARY
"""


def top_case(channel=False):
    case = Case("orc_top", (900.0, 700.0))
    case.ports["clk"] = "INPUT"
    case.connect("clk", ("PIN", "clk"), ("u_tile0", "clk"), ("u_tile1", "clk"))
    case.place("u_tile0", "orc_tile", 0.0, 0.0, "FIXED")
    case.place("u_tile1", "orc_tile", 500.0, 0.0, "FIXED")
    logic(case, "u_merge", 150.0, 440.0, 30)
    logic(case, "u_labeler", 600.0, 440.0, 30)
    case.module(0, 180.0, 500.0)
    case.module(1, 427.0 if channel else 620.0, 150.0 if channel else 500.0)
    return case


TOP_TIGHT = [("u_merge.state_q[6]$_DFF_PP0_", "u_merge", 0.629), ("u_merge.state_q[29]$_DFF_PP0_", "u_merge", 0.880)]


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "tests/cases/spares"
    os.makedirs(out, exist_ok=True)
    for name, case in (("good", tile_case()), ("missing_cell", missing_cell()), ("halo", halo()),
                       ("untied", untied()), ("broken", broken()), ("used", used()), ("rewired", rewired()),
                       ("shared", shared()), ("top_good", top_case()), ("top_channel", top_case(channel=True))):
        case.write(os.path.join(out, f"{name}.def"))
    tight(os.path.join(out, "good.tight.tsv"), TIGHT)
    tight(os.path.join(out, "far.tight.tsv"), FAR)
    tight(os.path.join(out, "short.tight.tsv"), SHORT)
    tight(os.path.join(out, "shared.tight.tsv"), SHARED)
    tight(os.path.join(out, "top.tight.tsv"), TOP_TIGHT)
    with open(os.path.join(out, "tile.lef"), "w") as handle:
        handle.write(HEADER + TILE_LEF)


if __name__ == "__main__":
    main()
