#!/usr/bin/env bash
# ============================================================================
# tight_registers.sh : tight register endpoints of one routed level
# ============================================================================
# Usage: tight_registers.sh OUT_DIR LEVEL LEVEL_DIR [TILE_DIR], LEVEL tile or top
set -uo pipefail

[ $# -ge 3 ] || { echo "tight: FAIL, usage: tight_registers.sh OUT_DIR LEVEL LEVEL_DIR [TILE_DIR]"; exit 1; }
out=$1 level=$2 level_dir=$3 tile_dir=${4:-}
repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo" || exit 1

threshold=${TIGHT_THRESHOLD:-1.0}
corner=${TIGHT_CORNER:-slow}
run=${STA_RUN:-sta -threads 4 -no_splash -exit}

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

case $corner in
  slow) lib_corner=slow_1p08V_125C sram_corner=slow_1p08V_125C ;;
  typ)  lib_corner=typ_1p20V_25C sram_corner=typ_1p20V_25C ;;
  fast) lib_corner=fast_1p32V_m40C sram_corner=fast_1p32V_m55C ;;
  *) echo "tight $level: FAIL, unknown corner $corner"; exit 1 ;;
esac

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------
# The top links its tiles to the tile's Liberty view of the same corner.
case $level in
  tile)
    design=orc_tile sdc=constraints/orc_tile.func.sdc
    srams="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist"
    views=
    ;;
  top)
    [ -n "$tile_dir" ] || { echo "tight top: FAIL, no tile folder for the tile's view"; exit 1; }
    design=orc_top sdc=constraints/orc_top.func.sdc
    srams="RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
    views=$tile_dir/orc_tile_$corner.lib
    ;;
  *)
    echo "tight: FAIL, unknown level $level"
    exit 1
    ;;
esac
libs="$platform/lib/sg13g2_stdcell_$lib_corner.lib"
for sram in $srams; do
  libs="$libs $sram_dir/lib/${sram}_$sram_corner.lib"
done
libs="$libs $views"

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
mkdir -p "$out"
log=$out/$level.tight.log
rm -f "$out/$level.tight.tsv" "$out/$level.tight.rpt"
TIGHT_LEVEL=$level TIGHT_CORNER=$corner TIGHT_THRESHOLD=$threshold TIGHT_DESIGN=$design \
  TIGHT_LIBS="$libs" TIGHT_NETLIST=$level_dir/final.v TIGHT_SPEF=$level_dir/final_$corner.spef \
  TIGHT_SDC=$sdc TIGHT_PREFIX=$out/$level $run scripts/tight_registers.tcl >"$log" 2>&1
status=$?
grep -E "^(tight |  )" "$log"

result=$(grep "^RESULT " "$log" | tail -n 1)
errors=$(grep -c "^\[\?Error" "$log")
# A table from a failed session is removed, so that no check reads it
unannotated=$(echo "$result" | awk '{print $7}')
if [ $status -ne 0 ] || [ -z "$result" ] || [ "$errors" -ne 0 ]; then
  rm -f "$out/$level.tight.tsv"
  echo "tight $level: FAIL, exit $status, $errors errors, see $log"
  exit 1
fi
if [ "$unannotated" -ne 0 ]; then
  rm -f "$out/$level.tight.tsv"
  echo "tight $level: FAIL, $unannotated loaded nets without parasitics, see $log"
  exit 1
fi
echo "tight $level: done, $out/$level.tight.tsv"
