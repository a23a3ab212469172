#!/usr/bin/env bash
# ============================================================================
# tile_ports.sh : top-level testbench with the tile port checks
# ============================================================================
# Usage: tile_ports.sh BUILD_DIR rtl
#        tile_ports.sh BUILD_DIR top  TOP_NETLIST
#        tile_ports.sh BUILD_DIR tile TILE_NETLIST
# TILE_PORTS_SRC names another folder with rtl/ and tb/ (a patched copy).
set -uo pipefail

out=$1
kind=$2
netlist=${3:-}
repo=$(cd "$(dirname "$0")/.." && pwd)
src=$(cd "${TILE_PORTS_SRC:-$repo}" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${THREADS:-4}

fail() {
  echo "tile ports $kind: FAIL, $*"
  exit 1
}

mkdir -p "$out"
tile_rtl="orc_tile orc_tile_arb orc_tile_context orc_tile_descend orc_tile_scan orc_tile_store orc_sram_512x32 orc_sram_512x64"
top_rtl="orc_top orc_frontier orc_intake orc_labeler orc_merge orc_query orc_regs orc_sequencer orc_sync orc_sram_256x64 orc_sram_2p512x32"

# Sources
{
  echo "+define+FUNCTIONAL"
  echo "$src/rtl/orc_pkg.sv"
  case $kind in
    rtl)
      ls "$src"/rtl/*.sv | grep -v '/orc_pkg\.sv$' ;;
    top|tile)
      [ -s "$netlist" ] || fail "netlist $netlist not found"
      echo "$out/cells.v"
      echo "$repo/tests/orc_cell_models.v"
      echo "$netlist"
      keep=$([ "$kind" = top ] && echo "$tile_rtl" || echo "$top_rtl")
      for module in orc_clock_gate orc_reset_sync $keep; do echo "$src/rtl/$module.sv"; done ;;
    *)
      fail "kind is rtl, top or tile" ;;
  esac
  for sram in 1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal 1P_512x32_c2_bm_bist \
              1P_512x64_c2_bm_bist 1P_256x64_c2_bm_bist 2P_512x32_c2_bm_bist; do
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_$sram.v"
  done
  [ "$kind" = rtl ] && echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" && \
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$src/tb/orc_tb.sv"
  echo "$src/tb/orc_tile_monitor.sv"
  echo "$src/tb/orc_tile_bind.sv"
} >"$out/files.f"

# Build
if [ "$kind" != rtl ]; then
  TMPDIR=/tmp yosys -q -l "$out/cells.log" \
    -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
    -p "write_verilog -noattr $out/cells.v" >/dev/null 2>&1 || fail "cell models not written, see $out/cells.log"
fi
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP --timescale 1ns/1ps \
  --top-module orc_tb -Mdir "$out/obj" -o bench -f "$out/files.f" >"$out/build.log" 2>&1 ||
  fail "build failed, see $out/build.log"

# Runs
status=0
while read -r args; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$out/run.$name.log"
  (cd "$repo" && "$out/obj/bench" $args +period_ns=8.7) >"$log" 2>&1
  tiles=$(grep -c "^tile ports .* pass " "$log")
  if grep -q "^BENCH PASS$" "$log" && ! grep -q "^BENCH FAIL" "$log" && [ "$tiles" -eq 4 ]; then
    echo "tile ports $kind $name: pass, $(grep -h '^tile ports' "$log" | awk '{s += $9} END {print s}') records"
  else
    echo "tile ports $kind $name: FAIL, $tiles tiles pass, $(grep -m1 '^FAIL' "$log")"
    status=1
  fi
done < <(python3 -c "import json; [print(p) for p in json.load(open('$repo/design.json'))['bench']['plusargs']]")
echo "tile ports $kind: $([ $status -eq 0 ] && echo pass || echo FAIL)"
exit $status
