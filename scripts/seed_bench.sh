#!/usr/bin/env bash
# ============================================================================
# seed_bench.sh : four-state run of the tile's back-to-back seed test
# ============================================================================
# Usage: seed_bench.sh BUILD_DIR NAME pass|fail TB_DIR SOURCE...
# SOURCE is rtl/orc_pkg.sv, then the tile's RTL or its netlist.
set -uo pipefail

if [ $# -lt 5 ]; then
  echo "seed bench: FAIL, usage: seed_bench.sh BUILD_DIR NAME pass|fail TB_DIR SOURCE..."
  exit 1
fi
out=$1/$2
name=$2
expect=$3
bench=$4/orc_tile_tb.sv
shift 4
repo=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
  echo "seed bench $name: FAIL, $*"
  exit 1
}

# Inputs
[ "$expect" = pass ] || [ "$expect" = fail ] || fail "expected outcome '$expect' is neither pass nor fail"
[ -n "${FOUR_STATE_SIM:-}" ] || fail "FOUR_STATE_SIM, the four-state simulator command, is not set"
command -v "${FOUR_STATE_SIM%% *}" >/dev/null || fail "simulator '${FOUR_STATE_SIM%% *}' not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -s "$bench" ] || fail "$bench not found"
bench=$(realpath "$bench")
sources=()
for source in "$@"; do
  [ -s "$source" ] || fail "$source not found"
  sources+=("$(realpath "$source")")
done

# Sources with the kit's cell and SRAM models
models=()
for sram in 1P_core_behavioral_bm_bist 1P_512x32_c2_bm_bist 1P_512x64_c2_bm_bist; do
  models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_$sram.v")
done
models+=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
for model in "${models[@]}"; do
  [ -s "$model" ] || fail "$model not found"
done
mkdir -p "$out"
{
  echo "+define+FUNCTIONAL"
  printf '%s\n' "${sources[@]}"
  printf -- '-v %s\n' "${models[@]}"
  echo "$bench"
} >"$out/files.f"

# Run
# The bench's own watchdog ends a hung frame, so the limit only catches a simulator that stops advancing.
limit=${SEED_BENCH_SECONDS:-3600}
start=$SECONDS
(cd "$repo" && timeout "$limit" $FOUR_STATE_SIM -f "$out/files.f" --top orc_tile_tb +test=seeds_back_to_back \
  +period_ns=8.7) >"$out/run.log" 2>&1
status=$?
took="$((SECONDS - start)) s"
log=$out/run.log
[ $status -ne 124 ] || fail "no verdict within $limit s, see $log"
grep -E "^(check|summary) " "$log"
grep "^FAIL" "$log" | head -n 4

# Verdict
# A check line holds its name padded to 36 characters, then pass or FAIL.
verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)
[ $status -eq 0 ] || fail "exit $status after $took, see $log"
grep -q "^summary " "$log" && [ -n "$verdict" ] || fail "no summary or BENCH line after $took, see $log"
seed_checks=$(grep -c "^check seeds " "$log")
[ "$seed_checks" -eq 2 ] || fail "$seed_checks of the 2 seed checks reported, see $log"
seed_failed=$(grep "^check seeds " "$log" | grep -cE "^check .{36} FAIL  ")
other_failed=$(grep "^check " "$log" | grep -v "^check seeds " | grep -cE "^check .{36} FAIL  ")

if [ "$expect" = pass ]; then
  [ "$verdict" = "BENCH PASS" ] && ! grep -qE "^(FAIL|BENCH FAIL)" "$log" && [ "$seed_failed" -eq 0 ] ||
    fail "$verdict where pass was expected, after $took, see $log"
  echo "seed bench $name: pass, BENCH PASS as expected, $took"
  exit 0
fi

# An expected failure counts only as wrong answers to seeds: every other check passes, and every failure
# printed is a seed record, a no-seed record, or the end of a frame with slots never returned.
[ "$verdict" = "BENCH FAIL" ] || fail "$verdict where the seed checks were expected to fail, after $took"
[ "$other_failed" -eq 0 ] || fail "$other_failed checks other than the seed checks failed, see $log"
[ "$seed_failed" -gt 0 ] || fail "BENCH FAIL without a failed seed check, see $log"
answers="^FAIL  cycle [0-9]+  (seed [0-9]+: |seeds ended with slot |no run of no-seed records )|^FAIL  further failures"
stray=$(grep "^FAIL" "$log" | grep -vE "$answers" | head -n 1)
[ -z "$stray" ] || fail "a failure other than a seed answer: $stray"
wrong=$(grep -E "^check seeds " "$log" | grep -oE "[0-9]+ wrong seed records" | awk '{s += $1} END {print s + 0}')
false_none=$(grep -E "^check seeds " "$log" | grep -oE "[0-9]+ false no-seed records" | awk '{s += $1} END {print s + 0}')
[ $((wrong + false_none)) -gt 0 ] || fail "seed checks failed with no wrong seed answer counted, see $log"
echo "seed bench $name: pass, fails as expected with $wrong wrong seed records and $false_none false no-seed records, $took"
