#!/usr/bin/env bash
# ============================================================================
# gate_reset.sh : four-state reset run of a level's netlist
# ============================================================================
# Usage: gate_reset.sh BUILD_DIR NAME pass|fail DESIGN_JSON RTL_FILE NETLIST
# The bench of DESIGN_JSON runs +test=reset_transfer on the netlist in place
# of RTL_FILE, with the kit's cell and SRAM models, at the period that the
# design file gives.
set -uo pipefail

if [ $# -ne 6 ]; then
  echo "gate reset: FAIL, usage: gate_reset.sh BUILD_DIR NAME pass|fail DESIGN_JSON RTL_FILE NETLIST"
  exit 1
fi
out=$1/$2
name=$2
expect=$3
design=$4
replaced=$5
netlist=$6
repo=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
  echo "gate reset $name: FAIL, $*"
  exit 1
}

# Inputs
[ "$expect" = pass ] || [ "$expect" = fail ] || fail "expected outcome '$expect' is neither pass nor fail"
[ -n "${FOUR_STATE_SIM:-}" ] || fail "FOUR_STATE_SIM, the four-state simulator command, is not set"
command -v "${FOUR_STATE_SIM%% *}" >/dev/null || fail "simulator '${FOUR_STATE_SIM%% *}' not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -s "$design" ] || fail "$design not found"
[ -s "$netlist" ] || fail "$netlist not found"
mkdir -p "$out"

# Sources: the design's RTL without the replaced file, the netlist, the
# bench, then the kit's models
python3 - "$design" "$replaced" "$netlist" "$out/files.f" "$out/plusargs" "$kit" <<'EOF' || fail "cannot read $design"
import json
import os
import sys

design_path, replaced, netlist, files_path, plusargs_path, kit = sys.argv[1:]
design = json.load(open(design_path))
files = [path for path in design["files"] if path != replaced]
if len(files) == len(design["files"]):
    sys.exit(f"{replaced} is not among the design's files")
files.append(netlist)
files += design["bench"]["files"]
models = [f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_{name}.v"
          for name in ("1P_core_behavioral_bm_bist", "2P_core_behavioral_bm_bist_ideal",
                       "1P_512x32_c2_bm_bist", "1P_512x64_c2_bm_bist", "2P_512x32_c2_bm_bist",
                       "1P_256x64_c2_bm_bist")]
models += [f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v", f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v"]
files = [path.replace("$PDK_ROOT", os.environ["PDK_ROOT"]) for path in files]
listed = set(files)
for path in files + models:
    if not os.path.isfile(path):
        sys.exit(f"{path} not found")
with open(files_path, "w") as out:
    out.write("+define+FUNCTIONAL\n")
    out.writelines(path + "\n" for path in files)
    out.writelines(f"-v {path}\n" for path in models if path not in listed)
period = [clock for clock in design["clocks"] if clock["port"] == "clk"][0]["period_ns"]
with open(plusargs_path, "w") as out:
    out.write(f"+test=reset_transfer +seed=5 +period_ns={period}\n")
EOF

# Run
limit=${GATE_RESET_SECONDS:-1800}
start=$SECONDS
(cd "$repo" && timeout "$limit" $FOUR_STATE_SIM -f "$out/files.f" --top orc_tb $(cat "$out/plusargs")) \
  >"$out/run.log" 2>&1
status=$?
took="$((SECONDS - start)) s"
log=$out/run.log
[ $status -ne 124 ] || fail "no verdict within $limit s, see $log"
grep -E "^(check|summary) " "$log"
grep "^FAIL" "$log" | head -n 4

# Verdict
verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)
grep -q "^summary " "$log" && [ -n "$verdict" ] || fail "no summary or BENCH line after $took (exit $status), see $log"
if [ "$expect" = pass ]; then
  [ "$verdict" = "BENCH PASS" ] && [ $status -eq 0 ] && ! grep -q "^FAIL" "$log" ||
    fail "$verdict after $took where a pass was expected, see $log"
else
  [ "$verdict" = "BENCH FAIL" ] && grep -qE "^FAIL .*in (core )?reset" "$log" ||
    fail "$verdict after $took where a failure of an output in reset was expected, see $log"
fi
echo "gate reset $name: pass, $verdict as expected, $took"
