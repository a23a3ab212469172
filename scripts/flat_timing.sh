#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing of the top in every mode
# ============================================================================
# Usage: flat_timing.sh BUILD_DIR, with the FLAT_* settings of signoff.mk
set -uo pipefail

out=$1
repo=$(cd "$(dirname "$0")/.." && pwd)
results=$out/results.txt

fail() {
  echo "flat timing: FAIL, $*"
  exit 1
}

[ -n "${PNR_RUN:-}" ] || fail "PNR_RUN is not set"
mkdir -p "$out"
: >"$results"

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One corner is loaded in each session, as sign-off does, so that no view
# of one corner leaks into the other.
for role in slow fast; do
  if [ $role = slow ]; then
    corner=slow_1p08V_125C
    libs=$FLAT_SLOW_LIBS
    top_spef=$FLAT_TOP_SPEF_SLOW
    tile_spef=$FLAT_TILE_SPEF_SLOW
  else
    corner=fast_1p32V_m40C
    libs=$FLAT_FAST_LIBS
    top_spef=$FLAT_TOP_SPEF_FAST
    tile_spef=$FLAT_TILE_SPEF_FAST
  fi
  for entry in $FLAT_MODES; do
    mode=${entry%%:*}
    log=$out/${mode}_$corner.log
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_ROLE=$role FLAT_SDC=${entry#*:} FLAT_LIBS=$libs \
      FLAT_TOP_SPEF=$top_spef FLAT_TILE_SPEF=$tile_spef FLAT_REPORT_DIR=$out \
      $PNR_RUN "$repo/scripts/flat_timing.tcl" >"$log" 2>&1
    status=$?
    grep -E "^(flat |  )" "$log"
    result=$(grep "^RESULT " "$log" | tail -n 1)
    errors=$(grep -c "^\[ERROR" "$log")
    if [ $status -ne 0 ] || [ -z "$result" ] || [ "$errors" -ne 0 ]; then
      echo "ERROR $mode $corner exit $status, $errors errors, see $log" >>"$results"
    else
      echo "$result" >>"$results"
    fi
  done
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
echo
awk '
  BEGIN {
    printf "%-6s %-16s %10s %10s %10s %10s %12s\n", "mode", "corner", "setup WNS", "setup TNS",
           "hold WNS", "hold TNS", "unannotated"
    setup = hold = 1e9
  }
  $1 == "ERROR" {
    printf "%-6s %-16s %s\n", $2, $3, substr($0, index($0, $4))
    unfinished = unfinished sprintf(", %s %s did not finish", $2, $3)
    next
  }
  {
    printf "%-6s %-16s %+10.3f %10.3f %+10.3f %10.3f %12d\n", $2, $3, $4, $5, $6, $7, $8
    if ($4 < setup) { setup = $4; setup_at = $2 ", " $3 }
    if ($6 < hold)  { hold = $6;  hold_at = $2 ", " $3 }
    if ($5 < tns)   tns = $5
    if ($7 < tns)   tns = $7
    if ($8 > unannotated) unannotated = $8
    sessions++
  }
  END {
    worst = sprintf("worst setup %+.3f ns (%s), worst hold %+.3f ns (%s)", setup, setup_at, hold, hold_at)
    if (!sessions) {
      print "flat timing: FAIL, no session finished" unfinished
      exit 1
    }
    if (setup < 0 || hold < 0 || tns < 0 || unannotated > 0 || unfinished != "") {
      printf "flat timing: FAIL, %s", worst
      if (unannotated > 0) printf ", up to %d unannotated nets", unannotated
      print unfinished
      exit 1
    }
    print "flat timing: pass, " worst
  }
' "$results"
