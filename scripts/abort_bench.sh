#!/usr/bin/env bash
# ============================================================================
# abort_bench.sh : four-state run of the tile's frame abort test
# ============================================================================
# Usage: abort_bench.sh [-c CASES -a ASSERTION] BUILD_DIR NAME pass|fail TB_DIR SOURCE...
# SOURCE is rtl/orc_pkg.sv, then the tile's RTL or its netlist. CASES selects the bench's cases (+cases=), and
# ASSERTION is the path below the tile of the assertion that an expected failure must come from.
set -uo pipefail

usage="usage: abort_bench.sh [-c CASES -a ASSERTION] BUILD_DIR NAME pass|fail TB_DIR SOURCE..."
case_set=""
assertion=""
while getopts "c:a:" option; do
  case $option in
    c) case_set=$OPTARG ;;
    a) assertion=$OPTARG ;;
    *) echo "abort bench: FAIL, $usage"; exit 1 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -lt 5 ]; then
  echo "abort bench: FAIL, $usage"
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
  echo "abort bench $name: FAIL, $*"
  exit 1
}

# Inputs
[ "$expect" = pass ] || [ "$expect" = fail ] || fail "expected outcome '$expect' is neither pass nor fail"
[ -z "$assertion" ] || [ "$expect" = fail ] || fail "an assertion is named for a run expected to pass"
case $case_set in
  "") want_checks=7 ;;
  bld_valid_in_build) want_checks=2 ;;
  *) fail "no case set '$case_set' in the bench" ;;
esac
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
# The bench ends a case that loses a record and resets the tile, so the limit only catches a simulator that
# stops advancing.
limit=${ABORT_BENCH_SECONDS:-3600}
start=$SECONDS
(cd "$repo" && timeout "$limit" $FOUR_STATE_SIM -f "$out/files.f" --top orc_tile_tb +test=build_abort \
  ${case_set:++cases=$case_set} +period_ns=8.7) >"$out/run.log" 2>&1
status=$?
took="$((SECONDS - start)) s"
log=$out/run.log
[ $status -ne 124 ] || fail "no verdict within $limit s, see $log"
grep -E "^(check|summary) " "$log"
grep "^FAIL" "$log" | head -n 8

# Verdict
# A check line holds its name padded to 36 characters, then pass or FAIL. Every failure inside a case of the
# test starts with the case's name (abort OPERATION STATE OFFSET) or with that of the last probe. A failed
# assertion of the tile ends the run with a non-zero exit, and its message names it below orc_tile_tb.dut.
verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)
grep -q "^summary " "$log" && [ -n "$verdict" ] || fail "no summary or BENCH line after $took, exit $status, see $log"
tile_message=$(grep -m 1 "orc_tile_tb\.dut\." "$log" | sed "s/^ *//")
if [ -z "$assertion" ]; then
  [ $status -eq 0 ] || fail "exit $status after $took${tile_message:+, $tile_message}, see $log"
fi
checks=$(grep -c "^check " "$log")
[ "$checks" -eq "$want_checks" ] || fail "$checks of the $want_checks checks reported, see $log"
failed=$(grep "^check " "$log" | grep -cE "^check .{36} FAIL  ")

if [ "$expect" = pass ]; then
  [ "$verdict" = "BENCH PASS" ] && ! grep -qE "^(FAIL|BENCH FAIL)" "$log" && [ "$failed" -eq 0 ] ||
    fail "$verdict where pass was expected, after $took, see $log"
  cases=$(grep -E "^check abort of " "$log" | grep -oE "^check .{36} pass  [0-9]+" | awk '{s += $NF} END {print s}')
  echo "abort bench $name: pass, BENCH PASS as expected, $cases cases, $took"
  exit 0
fi

# An expected failure counts only as wrong outcomes of the cases: the run reaches its summary, and every
# failure printed belongs to a case or to the last probe.
[ "$verdict" = "BENCH FAIL" ] || fail "$verdict where the abort checks were expected to fail, after $took"
[ "$failed" -gt 0 ] || fail "BENCH FAIL without a failed check, see $log"
cases="^FAIL  cycle [0-9]+  (abort [a-z ]+ [0-9]+: |credits after the aborts: )"
stray=$(grep "^FAIL" "$log" | grep -vE "$cases" | head -n 1)
[ -z "$stray" ] || fail "a failure outside the abort cases: $stray"
lost=$(grep -oE "[0-9]+ failed$" "$log" | awk '{s += $1} END {print s + 0}')
[ "$lost" -gt 0 ] || fail "checks failed with no failed case counted, see $log"
if [ -z "$assertion" ]; then
  echo "abort bench $name: pass, fails as expected with $lost failed cases, $took"
  exit 0
fi

# With an assertion named, it must fail once in every failed case, and nothing else of the tile may report.
[ $status -ne 0 ] && [ $status -lt 128 ] || fail "exit $status where $assertion was expected to fail, see $log"
path="orc_tile_tb\.dut\.${assertion//./\\.}"
fired=$(grep -cE "$path([^A-Za-z0-9_]|$)" "$log")
other=$(grep "orc_tile_tb\.dut\." "$log" | grep -vE "$path([^A-Za-z0-9_]|$)" | sed "s/^ *//" | head -n 1)
[ -z "$other" ] || fail "a report of the tile other than $assertion: $other"
[ "$fired" -eq "$lost" ] || fail "$fired failures of $assertion for $lost failed cases, see $log"
echo "abort bench $name: pass, fails as expected by $assertion in each of $lost failed cases, $took"
