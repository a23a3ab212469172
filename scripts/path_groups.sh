#!/usr/bin/env bash
# ============================================================================
# path_groups.sh : path groups of tile, top and flat top
# ============================================================================
# Usage: path_groups.sh OUT_DIR, with GROUPS_PERIOD and the layout folders
set -uo pipefail

out=$1
repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo" || exit 1

period=${GROUPS_PERIOD:-8.00}
tile_dir=${GROUPS_TILE_DIR:-build/eco_seed/orc_tile}
top_dir=${GROUPS_TOP_DIR:-build/eco/orc_top}
tile_sdc=${GROUPS_TILE_SDC:-constraints/orc_tile.func.sdc}
top_sdc=${GROUPS_TOP_SDC:-constraints/orc_top.func.sdc}
levels=${GROUPS_LEVELS:-tile top flat}
corners=${GROUPS_CORNERS:-slow fast}
run=${STA_RUN:-sta -threads 4 -no_splash -exit}

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
tile_srams="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist"
top_srams="RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"

mkdir -p "$out"
results=$out/results.txt
: >"$results"

libs_of() {
  local corner=$1 sram_corner=$2
  shift 2
  echo -n "$platform/lib/sg13g2_stdcell_$corner.lib"
  for sram in "$@"; do
    echo -n " $sram_dir/lib/${sram}_$sram_corner.lib"
  done
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One corner a session, as sign-off loads them
for level in $levels; do
  for role in $corners; do
    case $role in
      slow) corner=slow_1p08V_125C sram_corner=slow_1p08V_125C ;;
      typ)  corner=typ_1p20V_25C sram_corner=typ_1p20V_25C ;;
      fast) corner=fast_1p32V_m40C sram_corner=fast_1p32V_m55C ;;
      *) echo "path groups: FAIL, unknown corner $role"; exit 1 ;;
    esac
    unset GROUPS_TILE_NETLIST GROUPS_TILE_SPEF GROUPS_RESET_SYNCS GROUPS_WATCH
    case $level in
      tile)
        design=orc_tile netlist=$tile_dir/final.v spef=$tile_dir/final_$role.spef sdc=$tile_sdc
        libs=$(libs_of $corner $sram_corner $tile_srams)
        export GROUPS_RESET_SYNCS='u_rst.sync_q*'
        ;;
      top)
        design=orc_top netlist=$top_dir/final.v spef=$top_dir/final_$role.spef sdc=$top_sdc
        libs="$(libs_of $corner $sram_corner $top_srams) $tile_dir/orc_tile_$role.lib"
        export GROUPS_RESET_SYNCS='u_core_reset_sync.sync_q* u_port_reset_sync.sync_q*'
        export GROUPS_WATCH=${GROUPS_TOP_WATCH:-}
        ;;
      flat)
        design=orc_top netlist=$top_dir/final.v spef=$top_dir/final_$role.spef sdc=$top_sdc
        libs=$(libs_of $corner $sram_corner $top_srams $tile_srams)
        export GROUPS_TILE_NETLIST=$tile_dir/final.v GROUPS_TILE_SPEF=$tile_dir/final_$role.spef
        ;;
      *)
        echo "path groups: FAIL, unknown level $level"
        exit 1
        ;;
    esac
    log=$out/${level}_$role.log
    GROUPS_LEVEL=$level GROUPS_CORNER=$role GROUPS_PERIOD=$period GROUPS_DESIGN=$design \
      GROUPS_LIBS="$libs" GROUPS_NETLIST=$netlist GROUPS_SPEF=$spef GROUPS_SDC=$sdc \
      GROUPS_REPORT_DIR=$out $run scripts/path_groups.tcl >"$log" 2>&1
    status=$?
    grep -E "^(groups |  )" "$log"
    result=$(grep "^RESULT " "$log" | tail -n 1)
    errors=$(grep -c "^\[\?Error" "$log")
    if [ $status -ne 0 ] || [ -z "$result" ] || [ "$errors" -ne 0 ]; then
      echo "ERROR $level $role exit $status, $errors errors, see $log" | tee -a "$results"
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
  BEGIN { printf "%-5s %-5s %7s %10s %10s %12s\n", "level", "corner", "period", "late WNS", "early WNS", "unannotated" }
  $1 == "ERROR" { print; failed = 1; next }
  {
    printf "%-5s %-5s %7s %+10.3f %+10.3f %12d\n", $2, $3, $4, $5, $6, $7
    if ($7 > 0) unannotated = 1
  }
  END {
    if (failed) { print "path groups: FAIL, a session did not finish"; exit 1 }
    if (unannotated) { print "path groups: FAIL, loaded nets without parasitics"; exit 1 }
    print "path groups: done"
  }
' "$results"
