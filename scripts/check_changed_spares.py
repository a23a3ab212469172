#!/usr/bin/env python3
# ============================================================================
# check_changed_spares.py : instances an ECO on the spares changed
# ============================================================================

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import SPARE, Unreadable, Layout, plain, read_lefs


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
# A net is known by its drivers, so that a renamed net or one with new
# wires only is no change. An input pin changes when its drivers differ, an
# output pin when loads were taken from it. A pin that gained loads is left
# out, since the load that moved onto it shows the change.
def connectivity(layout, masters):
    directions = {}

    def direction(inst, pin):
        if inst == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(layout.ports.get(pin, "INOUT"), "INOUT")
        master = masters[layout.components[inst][0]]
        if pin not in master.pins:
            raise Unreadable(f"{layout.path}: {inst} ({master.name}) has no pin {pin}")
        return master.pins[pin][0]

    drivers, loads = {}, {}
    for net, pins in layout.nets.items():
        sources = frozenset(pin for pin in pins if direction(*pin) in ("OUTPUT", "INOUT"))
        sinks = frozenset(pin for pin in pins if direction(*pin) in ("INPUT", "INOUT"))
        for pin in pins:
            directions[pin] = direction(*pin)
            drivers[pin] = (sources - {pin}) or frozenset([("net", net)])
            loads[pin] = sinks - {pin}
    return directions, drivers, loads


def describe(pins):
    names = {"PIN": "port {1}", "net": "undriven net {1}"}
    return " ".join(sorted(names.get(inst, "{0}/{1}").format(plain(inst), plain(pin)) for inst, pin in pins)) or "none"


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(args):
    masters = read_lefs(args.lef)
    before, after = Layout(args.before), Layout(args.after)
    missing = sorted(({entry[0] for entry in before.components.values()} |
                      {entry[0] for entry in after.components.values()}) - set(masters))
    if missing:
        raise Unreadable(f"no LEF macro for {', '.join(missing[:5])}")
    spares = {name for name in before.components if SPARE.match(name)}
    if not spares:
        raise Unreadable(f"no spare cell in {args.before}")
    print(f"{args.before}: {len(before.components)} components, {len(spares)} spares")
    print(f"{args.after}: {len(after.components)} components")

    rows = []
    changes = defaultdict(list)

    # Base layers: an instance added, removed, moved, turned or of another cell
    for name in sorted(before.components.keys() | after.components.keys()):
        was, now = before.components.get(name), after.components.get(name)
        if was == now:
            continue
        if was is None:
            changes[name].append("added")
        elif now is None:
            changes[name].append("removed")
        else:
            kinds = [kind for kind, differs in (("cell", was[0] != now[0]), ("status", was[1] != now[1]),
                                                ("moved", was[2:4] != now[2:4]), ("turned", was[4] != now[4]))
                     if differs]
            changes[name].append(" ".join(kinds))
    base = set(changes)

    # Connections
    directions_before, drivers_before, loads_before = connectivity(before, masters)
    directions_after, drivers_after, loads_after = connectivity(after, masters)
    spare_outputs = {pin for pin, direction in directions_after.items()
                     if pin[0] in spares and direction == "OUTPUT"}
    boundary = defaultdict(list)
    for pin in sorted(directions_before.keys() | directions_after.keys()):
        inst, name = pin
        if inst == "PIN" or inst in base:
            continue
        direction = directions_after.get(pin, directions_before.get(pin))
        if direction in ("INPUT", "INOUT"):
            was, now = drivers_before.get(pin, frozenset()), drivers_after.get(pin, frozenset())
            if was != now:
                text = f"{name} from {describe(was)} to {describe(now)}"
                changes[inst].append(text)
                boundary[inst].append(bool(now) and now <= spare_outputs)
        if direction in ("OUTPUT", "INOUT"):
            lost = loads_before.get(pin, frozenset()) - loads_after.get(pin, frozenset())
            if lost:
                changes[inst].append(f"{name} lost {describe(lost)}")
                boundary[inst].append(all(drivers_after.get(load, frozenset()) <= spare_outputs
                                          and drivers_after.get(load) for load in lost))

    # A changed instance is a spare, or sits where a spare was cut in: its
    # inputs now come from spare outputs, and the loads it lost are now
    # driven by spares. Anything else fails.
    failed = 0
    for inst in sorted(changes):
        if inst in spares and inst not in base:
            verdict = "spare"
        elif inst not in base and inst in boundary and all(boundary[inst]):
            verdict = "spare load"
        else:
            verdict = "FAIL"
            failed += 1
        master = (after.components.get(inst) or before.components.get(inst))[0]
        rows.append((plain(inst), master, verdict, "; ".join(changes[inst])))

    print()
    print(f"{'instance':44s} {'cell':20s} {'verdict':10s} change")
    for inst, master, verdict, text in rows:
        print(f"{inst:44s} {master:20s} {verdict:10s} {text}")
    counts = {verdict: sum(1 for row in rows if row[2] == verdict) for verdict in ("spare", "spare load", "FAIL")}
    print()
    print(f"changed instances {len(rows)}: {counts['spare']} spares, {counts['spare load']} at a spare's "
          f"connection, {counts['FAIL']} others")
    if not rows and args.require_change:
        print(f"FAIL  no instance changed between {args.before} and {args.after}")
        failed += 1
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as table:
            table.write("instance\tcell\tverdict\tchange\n")
            for row in rows:
                table.write("\t".join(row) + "\n")
    return failed


def main():
    parser = argparse.ArgumentParser(description="List the instances an ECO on the spares changed.")
    parser.add_argument("before", help="DEF of the spare build")
    parser.add_argument("after", help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    parser.add_argument("--out", help="TSV of the changed instances")
    parser.add_argument("--require-change", action="store_true", help="fail when no instance changed")
    args = parser.parse_args()
    try:
        failed = compare(args)
    except (Unreadable, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        failed = 1
    print("changed: " + ("FAIL" if failed else "pass"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
