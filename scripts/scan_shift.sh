#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : shift simulation of a stitched netlist
# ============================================================================
# Usage: scan_shift.sh BUILD_DIR TOP CHAINS NETLIST...
set -uo pipefail

out=$1
top=$2
chains=$3
shift 3
repo=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${THREADS:-4}

fail() {
  echo "scan $top: FAIL, $*"
  exit 1
}

# Netlists
[ $# -gt 0 ] || fail "no netlist given"
for netlist in "$@"; do
  [ -s "$netlist" ] || fail "netlist $netlist not found"
done
mkdir -p "$out"

# Cells from Liberty; the clock gates come from the bench's own models
TMPDIR=/tmp yosys -q -l "$out/cells.log" \
  -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  -p "write_verilog -noattr $out/cells.v" >/dev/null 2>&1 || fail "cell models not written, see $out/cells.log"

# Build
defines=(+define+SCAN_DUT="$top")
[ "$top" = orc_top ] && defines+=(+define+SCAN_RP_CLK)
srams=()
for sram in 1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal 1P_512x32_c2_bm_bist \
            1P_512x64_c2_bm_bist 1P_256x64_c2_bm_bist 2P_512x32_c2_bm_bist; do
  srams+=(-v "$kit/sg13g2_sram/verilog/RM_IHPSG13_$sram.v")
done
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module orc_scan_tb -GCHAINS="$chains" "${defines[@]}" -Mdir "$out/obj" -o scan \
  "$out/cells.v" "$repo/tests/orc_cell_models.v" "${srams[@]}" "$@" "$repo/tests/orc_scan_tb.sv" \
  >"$out/build.log" 2>&1 || fail "build failed, see $out/build.log"

# Shift
"$out/obj/scan" >"$out/run.log" 2>&1
status=$?
grep -E "^(chain|SCAN)" "$out/run.log"
[ $status -eq 0 ] && grep -q "^SCAN PASS" "$out/run.log" || fail "see $out/run.log"
echo "scan $top: pass"
