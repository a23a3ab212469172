#!/usr/bin/env python3
# ============================================================================
# scan_sample.py : two-chain netlist that proves the scan shift bench
# ============================================================================

import sys

# Chain 0 runs on the free clock with a buffer inside. Chain 1 runs behind a
# clock gate and ends on a lockup latch, as the layout's chains can.
LENGTHS = (23, 41)

wires = ["gclk", "high", "c0_mid"]
cells = [
    "sg13g2_tiehi u_high (.L_HI(high));",
    "sg13g2_slgcp_1 u_gate (.GCLK(gclk), .GATE(c0_q0), .CLK(clk), .SCE(scan_en));",
]

for chain, length in enumerate(LENGTHS):
    previous = f"scan_in[{chain}]"
    for i in range(length):
        q = f"c{chain}_q{i}"
        wires += [q, f"{q}_n"]
        if chain == 0:
            cells.append(f"sg13g2_sdfrbp_1 u_c0_{i} (.CLK(clk), .D({q}_n), .Q({q}), .Q_N({q}_n), "
                         f".RESET_B(rst_n), .SCD({previous}), .SCE(scan_en));")
        else:
            cells.append(f"sg13g2_inv_1 u_c1_{i}_inv (.A({q}), .Y({q}_n));")
            cells.append(f"sg13g2_sdfrbpq_1 u_c1_{i} (.CLK(gclk), .D({q}_n), .Q({q}), "
                         f".RESET_B(rst_n), .SCD({previous}), .SCE(scan_en));")
        previous = q
        if chain == 0 and i == length // 2:
            cells.append(f"sg13g2_buf_1 u_c0_mid (.A({q}), .X(c0_mid));")
            previous = "c0_mid"
    if chain == 0:
        cells.append(f"sg13g2_buf_2 u_out0 (.A({previous}), .X(scan_out[0]));")
    else:
        cells.append(f"sg13g2_dllrq_1 u_lockup (.D({previous}), .Q(scan_out[1]), .RESET_B(high), .GATE_N(gclk));")

with open(sys.argv[1], "w") as netlist:
    netlist.write("module orc_scan_sample (clk, rst_n, scan_en, scan_mode, scan_in, scan_out);\n")
    netlist.write("  input clk, rst_n, scan_en, scan_mode;\n  input [1:0] scan_in;\n  output [1:0] scan_out;\n")
    netlist.writelines(f"  wire {name};\n" for name in wires)
    netlist.writelines(f"  {cell}\n" for cell in cells)
    netlist.write("endmodule\n")
