# ============================================================================
# orc_top.toml : sign-off configuration of the clusterer top level
# ============================================================================
include = "signoff/orc_top.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
[files]
synth = "build/orc_top/synth.v"
def   = "build/orc_top/final.def"
gds   = "build/orc_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/orc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orc_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Memories and the hardened tile
# ----------------------------------------------------------------------------
# The kit folder's Liberty files are named, because the flow platform's copies
# of the single-port views give the output load limit as a string that reads
# as zero.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "orc_tile"
lef  = "build/orc_tile/orc_tile.lef"
gds  = "build/orc_tile/final.gds"
lib  = { slow = "build/orc_tile/orc_tile_slow.lib", typical = "build/orc_tile/orc_tile_typ.lib", fast = "build/orc_tile/orc_tile_fast.lib" }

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
from   = ["rst_n", "rp_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in test the resets come straight from their ports"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_tile0.rst_n", "u_tile1.rst_n", "u_tile2.rst_n", "u_tile3.rst_n"]
modes  = ["func"]
reason = "each tile releases the core reset through its own two-flop reset synchronizer, which the tile's sign-off judges"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rp_rst_n"]
modes  = ["func"]
reason = "each asserted asynchronously and released through a two-flop synchronizer on its own clock"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "orc_intake"
text   = ["end else if (!skid_valid_q[1]) begin"]
reason = "both skid entries valid without a pop cannot occur: code_load is low only in the one inserting cycle of a frame, and the cycle before it popped the frame's first point from a skid that held that point alone, since pt_ready is low from pt_last until the end record and an empty or dispatching code stage loads every cycle"

[[coverage.exclude]]
module = "orc_labeler"
text   = ["default: begin"]
reason = "read_state_q holds only the seven named states: reset sets READ_IDLE and every assignment names a state, so the eighth code of the three-bit register never occurs"

[[coverage.exclude]]
module = "orc_sequencer"
text   = ["default: begin"]
reason = "state_q holds only the ten named states: reset sets SEQ_IDLE and every assignment names a state, so codes 10 to 15 of the four-bit register never occur"

[[coverage.exclude]]
module = "orc_tile_scan"
text   = ["end else if (tk_q[NST] == TK_NOSEED) begin"]
reason = "no point, done or sweep token reaches the claim stage while a seed search is active: orc_sequencer sends OP_SEED to one tile and waits in SEQ_SEED_WAIT for its seed or no-seed record before any query or sweep, and sd_act_q falls at the claim stage of that record"

[[coverage.exclude]]
module = "orc_tile_store"
text   = ["count_q <= store_wr ? COUNT_W'(1) : '0;"]
reason = "the top never sends bld_valid in the cycle of bld_start: orc_intake forms bld_start from its inserting cycle and bld_valid from storing, which needs dispatching, and the two are exclusive states of the code stage (started_q low and high), delayed alike"

[[coverage.exclude]]
module = "orc_tile_store"
text   = ["default: begin"]
reason = "st_q holds only the thirteen named states: reset and bld_start set B_IDLE and every assignment names a state, so codes 13 to 15 of the four-bit register never occur"

# Register-port handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_q", "u_regs.ack_q"]
reason = "request and acknowledge of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.held_addr_q", "u_regs.held_wdata_q", "u_regs.held_write_q"]
reason = "held in rp_clk registers while the request is up; the core loads from them only in the cycle its synchronized request rises"

[[crossing]]
scheme = "other"
from   = ["u_regs.rdata_q"]
to     = ["rp_rdata"]
reason = "read data is held in a core register from before the acknowledge rises until the request falls, and the requester samples it with rp_ack, which comes through the acknowledge synchronizer"

# ----------------------------------------------------------------------------
# Second bench
# ----------------------------------------------------------------------------
# lb_ready held low with the last label records queued until the output phase
# has begun, so that the box and end records meet a full output buffer.
[[extra_bench]]
top      = "orc_output_stall_tb"
files    = ["tests/orc_output_stall_tb.sv"]
plusargs = ["+cases=two_boxes,big_cluster +seed=1", "+cases=overflow_tile,faces_r511 +seed=2"]

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# A fourth entry in the labeler's output queue shows only when a box or end
# record meets a full output buffer, which the second bench brings about. The
# bench check runs only the design's bench, so make stall-bench runs the second.
[[fault]]
name    = "labeler_queue_depth"
patch   = "tests/faults/labeler_queue_depth.patch"
command = "make stall-bench"
says    = "label records before the box records"
