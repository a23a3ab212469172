#!/usr/bin/env bash
# ============================================================================
# contexts.sh : reference frame at another query context count
# ============================================================================
# Usage: contexts.sh BUILD_DIR VALUE [LIMIT]
set -uo pipefail

value=$2
limit=${3:-}
out=$1/$value
repo=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${THREADS:-4}

fail() {
  echo "contexts $value: FAIL, $*"
  exit 1
}

# Package copy with the value changed
mkdir -p "$out"
sed -E "s/(localparam int QUERY_CONTEXTS *= *)[0-9]+;/\1$value;/" "$repo/rtl/orc_pkg.sv" >"$out/orc_pkg.sv"
grep -Eq "localparam int QUERY_CONTEXTS *= *$value;" "$out/orc_pkg.sv" || fail "QUERY_CONTEXTS not set in the package copy"

# Build
{
  echo "+define+FUNCTIONAL"
  echo "$out/orc_pkg.sv"
  ls "$repo"/rtl/*.sv | grep -v '/orc_pkg\.sv$'
  for sram in 1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal 1P_512x32_c2_bm_bist \
              1P_512x64_c2_bm_bist 1P_256x64_c2_bm_bist 2P_512x32_c2_bm_bist; do
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_$sram.v"
  done
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$repo/tb/orc_tb.sv"
} >"$out/files.f"
verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module orc_tb \
  -Mdir "$out/obj" -o bench -f "$out/files.f" >"$out/build.log" 2>&1 || fail "build failed, see $out/build.log"

# Reference frame
(cd "$repo" && "$out/obj/bench" +test=workload) >"$out/run.log" 2>&1
status=$?
cycles=$(sed -n 's/^FIGURE frame_cycles \([0-9][0-9]*\)$/\1/p' "$out/run.log" | tail -n 1)
[ -n "$cycles" ] || fail "no frame_cycles figure, see $out/run.log"
bench=FAIL
[ $status -eq 0 ] && grep -q "^BENCH PASS$" "$out/run.log" && ! grep -q "^BENCH FAIL" "$out/run.log" && bench=pass

# Verdict
verdict=pass
[ $bench = pass ] || verdict=FAIL
[ -z "$limit" ] || [ "$cycles" -le "$limit" ] || verdict=FAIL
echo "contexts $value: frame_cycles $cycles${limit:+ against $limit}, bench $bench: $verdict"
[ $verdict = pass ]
