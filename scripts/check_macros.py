#!/usr/bin/env python3
# ============================================================================
# check_macros.py : macros of an ECO layout against the frozen one
# ============================================================================

import argparse
import fnmatch
import re
import sys

MASTERS = ["RM_IHPSG13_*", "orc_tile"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = {"PLACED", "FIXED", "COVER"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Components of a DEF
# ----------------------------------------------------------------------------
# A component runs from its dash to its semicolon, across lines. Every one
# must be read, and their count must be the one that the section declares.
def components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    found = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3 or words[1] in found:
            raise Unreadable(f"{path}: component not read: {' '.join(words[:8])}")
        name, master = words[1], words[2]
        place = ("UNPLACED", None, None, None)
        for index, word in enumerate(words):
            if word in STATUSES and words[index - 1] == "+":
                fields = words[index + 1:index + 6]
                if (len(fields) < 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTS
                        or not all(re.fullmatch(r"-?\d+", value) for value in fields[1:3])):
                    raise Unreadable(f"{path}: placement of {name} not read: {' '.join(words[index:index + 6])}")
                place = (word, int(fields[1]), int(fields[2]), fields[4])
        found[name] = (master,) + place
    if len(found) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(found)} components read, {section.group(1)} declared")
    return found


def macros(path, masters):
    return {name: entry for name, entry in components(path).items()
            if any(fnmatch.fnmatchcase(entry[0], pattern) for pattern in masters)}


def describe(entry):
    master, status, x, y, orient = entry
    if status == "UNPLACED":
        return f"{master} UNPLACED"
    return f"{master} {status} ( {x} {y} ) {orient}"


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Compare the macros of two DEF files.")
parser.add_argument("frozen")
parser.add_argument("eco")
parser.add_argument("--masters", nargs="+", default=MASTERS, help="macro master patterns")
parser.add_argument("--count", type=int, help="macros expected in each file")
args = parser.parse_args()

try:
    frozen = macros(args.frozen, args.masters)
    eco = macros(args.eco, args.masters)
except Unreadable as error:
    print(f"error {error}")
    print("macros: FAIL")
    sys.exit(1)

failed = []
for name in sorted(set(frozen) | set(eco)):
    if name not in eco:
        line, verdict = f"{describe(frozen[name])} -> none", "FAIL missing"
    elif name not in frozen:
        line, verdict = f"none -> {describe(eco[name])}", "FAIL added"
    elif frozen[name] != eco[name]:
        before, after = frozen[name], eco[name]
        changes = [word for word, differs in (("master", before[0] != after[0]), ("status", before[1] != after[1]),
                                            ("moved", before[2:4] != after[2:4]), ("turned", before[4] != after[4]))
                   if differs]
        line, verdict = f"{describe(before)} -> {describe(after)}", f"FAIL {', '.join(changes)}"
    else:
        line, verdict = describe(frozen[name]), "same"
    print(f"{name:40s} {line}  {verdict}")
    if verdict != "same":
        failed.append(name)

if not frozen:
    print(f"error no macro of {' '.join(args.masters)} in {args.frozen}")
    failed.append("none")
if args.count is not None and args.count != len(frozen):
    print(f"error {len(frozen)} macros in {args.frozen}, {args.count} expected")
    failed.append("count")

print("macros: " + ("FAIL" if failed else "pass"))
sys.exit(1 if failed else 0)
