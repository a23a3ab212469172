# ============================================================================
# orc_tile_eco_abort.toml : sign-off configuration of the abort-ECO tile
# ============================================================================
include = "signoff/orc_tile.limits.toml"
design  = "designs/orc_tile_eco_abort.json"
patience = 3

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
[files]
synth = "build/eco_abort/synth/synth.v"
def   = "build/eco_abort/orc_tile/final.def"
gds   = "build/eco_abort/orc_tile/final.gds"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------
[frozen]
start  = "build/eco_spare/orc_tile/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "the frame abort is a metal-only change of the spare tile: spare gates that stand in the base layers are connected by new wires, and no instance is added, moved, resized or removed, fill included, so placement and base layers stay and only the metal and via layers change; no metal layer is held, since the rewired nets run on every layer from Metal1 to TopMetal1"

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The revised dielectric adds 10% to the capacitance of Metal2 to Metal5.
# Each corner's rules hold the kit's spread (12% up at slow, 12% down at
# fast) and that scale, written by the ECO from the kit's nominal rules.
[[corner]]
name = "slow_1p08V_125C"
rcx  = "build/eco_abort/orc_tile/extraction_slow.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx  = "build/eco_abort/orc_tile/extraction_typ.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx  = "build/eco_abort/orc_tile/extraction_fast.rules"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/orc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orc_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top registers its side of every tile port, so a tile port gets 80% of
# the period outside (the top's wire) and keeps 1.74 ns for its own register,
# buffer and wire to the pin group. Scan ports get 40% of the shift clock.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 6.96]
output_ns = [0.0, 6.96]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The kit folder's Liberty files are named, because the flow platform's copies
# of the single-port views give the output load limit as a string that reads
# as zero.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizer, so in test the reset comes straight from its port"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through the tile's two-flop reset synchronizer"

# ----------------------------------------------------------------------------
# Tile bench
# ----------------------------------------------------------------------------
# The top never sends more than 1,024 points to a tile, nor bld_valid with
# bld_start, nor a seed straight after a seed record, and leaves sts_count,
# sts_full and res_slot unseen at its ports, so the tile's own bench checks
# them.
[[extra_bench]]
top      = "orc_tile_tb"
files    = ["build/eco_abort/src/tb/orc_tile_tb.sv"]
plusargs = ["+test=tile +seed=1", "+test=tile +seed=2", "+test=seeds_back_to_back", "+test=build_abort"]

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "orc_tile_store"
text   = ["default: begin"]
reason = "st_q holds only the thirteen named states: reset and bld_start set B_IDLE and every assignment names a state, so codes 13 to 15 of the four-bit register never occur"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The top never sends a seed at the first edge after a seed record, nor
# bld_start with an operation open, so the port monitor's rules for both are
# tried on patched copies. The first puts back the 1.0 scanner, which
# answers such a seed with a later slot. The second lets tile 0 send a
# record in its frame-start cycle, which a top copy that aborts a seed
# reaches, so that the record leaves after the abort window.
[[fault]]
name  = "seed_after_seed_record"
patch = "tests/faults/seed_after_seed_record_abort.patch"
build = "cp rtl/orc_tile_scan.sv build/eco_abort/src/rtl/orc_tile_scan.sv"
fails = "bench:run/test=directed,cases=big_cluster,overflow_tile"
says  = "seed record, first unclaimed slot"

[[fault]]
name  = "record_after_abort_window"
patch = "tests/faults/record_after_abort_window.patch"
fails = "bench:run/test=directed,cases=big_cluster,overflow_tile"
says  = "past the abort window"
