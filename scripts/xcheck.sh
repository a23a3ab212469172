#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state run of the unknown-output bench
# ============================================================================
# Usage: xcheck.sh BUILD_DIR NAME SOURCE...
set -uo pipefail

out=$1/$2
name=$2
shift 2
repo=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "xcheck $name: FAIL, $*"
  exit 1
}

# The command comes from the tool settings, so that the simulator can change
[ -n "${FOUR_STATE_SIM:-}" ] || fail "FOUR_STATE_SIM, the four-state simulator command, is not set"
[ $# -gt 0 ] || fail "no source given"
for source in "$@"; do
  [ -s "$source" ] || fail "$source not found"
done

# Sources with the kit's cell and SRAM models
mkdir -p "$out"
{
  echo "+define+FUNCTIONAL"
  printf '%s\n' "$@"
  for sram in 1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal 1P_512x32_c2_bm_bist \
              1P_512x64_c2_bm_bist 1P_256x64_c2_bm_bist 2P_512x32_c2_bm_bist; do
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_$sram.v"
  done
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$repo/tests/orc_xcheck_tb.sv"
} >"$out/files.f"

# Run
(cd "$repo" && $FOUR_STATE_SIM -f "$out/files.f" --top orc_xcheck_tb ${XCHECK_ARGS:-}) >"$out/run.log" 2>&1
status=$?
grep "^unknown" "$out/run.log" | head -n 4
grep -E "^(xcheck:|XCHECK)" "$out/run.log"
[ $status -eq 0 ] && grep -q "^XCHECK PASS$" "$out/run.log" || fail "exit $status, see $out/run.log"
echo "xcheck $name: pass"
