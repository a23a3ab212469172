# ============================================================================
# equiv_verdict.py : expected outcome of an eqcheck run
# ============================================================================
# Usage: python3 tools/equiv_verdict.py --expect equal|unequal STATUS WORK
# An unequal design counts only with eqcheck's refuted difference and its
# exit status 1; no answer (exit 2), a crash or a missing report fails.

import json
import os
import sys

args = sys.argv[1:]
if len(args) != 4 or args[0] != "--expect" or args[1] not in ("equal", "unequal"):
    print("equiv verdict: FAIL, usage: equiv_verdict.py --expect equal|unequal STATUS WORK")
    sys.exit(1)
expect, status, work = args[1], int(args[2]), args[3]

path = os.path.join(work, "report.json")
if not os.path.isfile(path):
    print(f"equiv verdict: FAIL, no report in {work} (exit {status})")
    sys.exit(1)
report = json.load(open(path))
verdict = report.get("verdict", "")
comparison = report.get("comparison", {})
found = comparison.get("differences_found", 0)
kind = comparison.get("difference_kind", "")

if expect == "equal":
    passed = status == 0 and verdict == "EQUIVALENT"
else:
    passed = status == 1 and verdict == "NOT-EQUIVALENT" and found >= 1 and kind == "refuted"

print(f"equiv verdict: {verdict} (exit {status}), {found} difference(s) {kind}")
if report.get("why"):
    print(f"equiv verdict: {report['why']}")
print(f"equiv verdict: {'pass' if passed else 'FAIL'}, {expect} expected")
sys.exit(0 if passed else 1)
