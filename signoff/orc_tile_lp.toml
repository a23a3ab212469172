# ============================================================================
# orc_tile_lp.toml : sign-off configuration of the low-power tile
# ============================================================================
include = "signoff/orc_tile_lp.limits.toml"
design  = "designs/orc_tile_lp.json"
patience = 3

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
[files]
synth = "build/lp/orc_tile/synth.v"
def   = "build/lp/orc_tile/final.def"
gds   = "build/lp/orc_tile/final.gds"

# ----------------------------------------------------------------------------
# Outline of release 1.3
# ----------------------------------------------------------------------------
[frozen]
start  = "build/eco_abort/orc_tile/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the derivative is a new layout from synthesis that must drop into the chip floorplan of release 1.3 in place of its tile, so its ports, pin shapes, pin order and outline are those of the 1.3 tile; cells, wires, spares and the clock tree with its gates are new"

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The revised dielectric adds 10% to the capacitance of Metal2 to Metal5.
# Each corner's rules hold the kit's spread (12% up at slow, 12% down at
# fast) and that scale, written by the flow from the kit's nominal rules.
[[corner]]
name = "slow_1p08V_125C"
rcx  = "build/lp/orc_tile/extraction_slow.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx  = "build/lp/orc_tile/extraction_typ.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx  = "build/lp/orc_tile/extraction_fast.rules"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/orc_tile_lp.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orc_tile_lp.shift.sdc"]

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
files    = ["build/lp/src/tb/orc_tile_tb.sv"]
plusargs = ["+test=tile +seed=1", "+test=tile +seed=2", "+test=seeds_back_to_back", "+test=build_abort"]

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "orc_tile_store"
text   = ["default: begin"]
reason = "st_q holds only the thirteen named states: reset and bld_start set B_IDLE and every assignment names a state, so codes 13 to 15 of the four-bit register never occur"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["qry_label*"]
reason = "the tile no longer writes a label into the slot word (the field was never read), so the query's label has no load inside the tile; the port stays so that the tile drops into the 1.3 chip floorplan with its pins and the top keeps driving it"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The faults of the 1.3 tile, planted in the derivative's copies: their
# patches name the 1.3 copies under build/eco_abort/src, so each is applied
# to build/lp/src with its paths changed. The first also takes the seed fix
# of release 1.1 out of the derivative's scanner, whose tokens of a seed
# search then stay behind its hit, so that a seed sent at the first edge
# after a seed record is answered with a later slot. The second lets tile 0 send a record in its frame-start cycle,
# which a top copy that aborts a seed reaches.
[[fault]]
name  = "seed_after_seed_record"
build = "sed 's#build/eco_abort/src/#build/lp/src/#g' tests/faults/seed_after_seed_record_abort.patch | patch -p1 --no-backup-if-mismatch && patch -p1 --no-backup-if-mismatch < tests/faults/seed_after_seed_record_lp.patch"
fails = "bench:run/test=directed,cases=big_cluster,overflow_tile"
says  = "seed record, first unclaimed slot"

[[fault]]
name  = "record_after_abort_window"
build = "sed 's#build/eco_abort/src/#build/lp/src/#g' tests/faults/record_after_abort_window.patch | patch -p1 --no-backup-if-mismatch"
fails = "bench:run/test=directed,cases=big_cluster,overflow_tile"
says  = "past the abort window"
