#!/usr/bin/env python3
# ============================================================================
# gated_share.py : share of a level's flops behind clock gates
# ============================================================================

import argparse
import re
import sys
from collections import Counter

FLOP = re.compile(r"^sg13g2_sdfrbpq_\d+$")
GATE = re.compile(r"^sg13g2_slgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
def read_netlist(path, module):
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise Unreadable(f"module {module} not found in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = set()
    for match in re.finditer(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", body, re.M):
        ports.add(match.group(1))
    cells, drivers = {}, {}
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise Unreadable(f"unparsed statement: {statement[:80]}")
        cell, name, pins = match.groups()
        connections = dict(CONNECTION.findall(pins))
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in OUTPUTS and net:
                drivers[net] = (name, pin)
    if not cells:
        raise Unreadable(f"no cells in module {module}")
    return ports, cells, drivers


# ----------------------------------------------------------------------------
# Clock source of each flop
# ----------------------------------------------------------------------------
def clock_source(net, ports, cells, drivers, clocks):
    seen = set()
    while True:
        if net in clocks:
            return ("free", None)
        if net in seen:
            raise Unreadable(f"loop on clock net {net}")
        seen.add(net)
        if net not in drivers:
            if net in ports:
                raise Unreadable(f"clock pin on port {net}, which is no clock")
            raise Unreadable(f"clock net {net} has no driver")
        name, _ = drivers[net]
        cell, connections = cells[name]
        if GATE.match(cell):
            return ("gated", name)
        if TIE.match(cell):
            return ("tied", name)
        if BUFFER.match(cell):
            net = connections.get("A", "")
            continue
        raise Unreadable(f"clock net {net} is driven by {cell} {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--min-share", type=float, default=0.0)
    parser.add_argument("--table")
    args = parser.parse_args()

    try:
        ports, cells, drivers = read_netlist(args.netlist, args.module)
        count, by_gate = Counter(), Counter()
        for name, (cell, connections) in cells.items():
            if not FLOP.match(cell):
                continue
            if "CLK" not in connections:
                raise Unreadable(f"flop {name} has no clock connection")
            kind, gate = clock_source(connections["CLK"], ports, cells, drivers, set(args.clock))
            count[kind] += 1
            if gate and kind == "gated":
                by_gate[gate] += 1
    except (Unreadable, OSError) as error:
        print(f"gated share {args.module}: FAIL, {error}")
        return 1

    clocked = count["free"] + count["gated"]
    if clocked == 0:
        print(f"gated share {args.module}: FAIL, no clocked flop")
        return 1
    share = count["gated"] / clocked
    if args.table:
        with open(args.table, "w") as table:
            table.write("gate\tflops\n")
            for gate, flops in sorted(by_gate.items()):
                table.write(f"{gate}\t{flops}\n")
    verdict = "pass" if share >= args.min_share else "FAIL"
    print(f"gated share {args.module}: {verdict}, {count['gated']} of {clocked} clocked flops "
          f"({100 * share:.1f}%) behind {len(by_gate)} gates, {count['free']} on the free clock, "
          f"{count['tied']} with a tied clock (spares); bound {100 * args.min_share:.1f}%")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
