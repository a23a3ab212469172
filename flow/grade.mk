# ============================================================================
# grade.mk : 125 MHz grade of tile and top
# ============================================================================
# Included by the Makefile after eco/seed.mk. The grade is a new layout of
# both levels from synthesis, on the RTL of release 1.1 (the patched copies
# of the seed ECO), with the kit update's settings from the start, in the
# 1.1 outline. Each level runs the stages of its 1.1 flow in a folder of its
# own, with the grade's constraints and settings.

GRADE_BUILD    := $(BUILD)/g125
GRADE_TILE_DIR := $(GRADE_BUILD)/$(TILE)
GRADE_TOP_DIR  := $(GRADE_BUILD)/$(TOP)

GRADE_TILE_SDC := constraints/orc_tile_125.func.sdc
GRADE_TOP_SDC  := constraints/orc_top_125.func.sdc
GRADE_TOP_RTL  := $(patsubst rtl/%,$(SEED_SRC)/rtl/%,$(TOP_RTL))

# The outline of release 1.1: the tile's floorplan before its SRAMs cut the
# rows, whose die the top's
# floorplan derives its own from
GRADE_OUTLINE  := $(TILE_DIR)/1_0_outline.def

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
GRADE_SETTINGS = BUILD=$(GRADE_BUILD) KIT_SETTINGS=$(ECO_SETTINGS) THREADS=$(THREADS)

# Clock tree: drive 4 and up from root to leaves; reset tree from the
# synchronizer in clusters of the library's fanout limit
GRADE_CTS_BUFFERS    := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
GRADE_CTS_ROOT       := sg13g2_buf_16
GRADE_RESET_FANOUT   := 8
GRADE_RESET_LEAF     := sg13g2_buf_2
GRADE_RESET_BRANCH   := sg13g2_buf_8
GRADE_RESET_ROOT     := sg13g2_buf_16
GRADE_PORT_BUFFER    := sg13g2_buf_4

GRADE_TILE_CTS_ENV = CTS_BUFFERS="$(GRADE_CTS_BUFFERS)" CTS_ROOT_BUFFER=$(GRADE_CTS_ROOT) \
                     RESET_SYNC_FLOP="u_rst.sync_q*" RESET_FANOUT=$(GRADE_RESET_FANOUT) \
                     RESET_LEAF_CELL=$(GRADE_RESET_LEAF) RESET_BRANCH_CELL=$(GRADE_RESET_BRANCH) \
                     RESET_ROOT_CELL=$(GRADE_RESET_ROOT) PORT_BUFFER_CELL=$(GRADE_PORT_BUFFER)

GRADE_TILE_SETTINGS = $(GRADE_SETTINGS) TILE_SDC=$(GRADE_TILE_SDC) TILE_RTL="$(SEED_TILE_RTL)" \
                      TILE_OUTLINE=$(GRADE_OUTLINE) TILE_CTS_TCL=$(FLOW_DIR)/tile_cts_125.tcl \
                      TILE_CTS_EXTRA=$(FLOW_DIR)/reset_tree.tcl \
                      TILE_CTS_ENV='$(GRADE_TILE_CTS_ENV)'

# The grade's band carries more wires through the gap between the frontier
# banks, where the tile pin groups and the merge meet. With the 1.1 reserve
# of 0.65 on Metal2 and 0.5 on Metal3, 28 gcell edges there ran over at
# global route; at 0.5 and 0.4 none do.
GRADE_TOP_GR_ADJUST_METAL2 := 0.5
GRADE_TOP_GR_ADJUST_METAL3 := 0.4

GRADE_TOP_CTS_ENV  = CTS_BUFFERS="$(GRADE_CTS_BUFFERS)" RESET_FANOUT=$(GRADE_RESET_FANOUT) \
                     RESET_LEAF_CELL=$(GRADE_RESET_LEAF) RESET_BRANCH_CELL=$(GRADE_RESET_BRANCH) \
                     RESET_ROOT_CELL=$(GRADE_RESET_ROOT)

GRADE_TOP_SETTINGS  = $(GRADE_SETTINGS) TOP_BUILD=$(GRADE_TOP_DIR) TILE_BUILD=$(GRADE_TILE_DIR) \
                      TOP_SDC=$(GRADE_TOP_SDC) TOP_SYNTH_SDC=$(GRADE_TOP_SDC) \
                      TILE_SDC=$(GRADE_TILE_SDC) TILE_RTL="$(SEED_TILE_RTL)" TOP_RTL="$(GRADE_TOP_RTL)" \
                      TOP_CTS_TCL=flow/top/cts_125.tcl TOP_CTS_EXTRA=$(FLOW_DIR)/reset_tree.tcl \
                      TOP_CTS_ENV='$(GRADE_TOP_CTS_ENV)' TOP_LIMITS_LAST=1 \
                      TOP_GR_ADJUST_METAL2=$(GRADE_TOP_GR_ADJUST_METAL2) \
                      TOP_GR_ADJUST_METAL3=$(GRADE_TOP_GR_ADJUST_METAL3)

.PHONY: grade-tile grade-top grade-place-tile grade-early-tile grade-place-top grade

# ----------------------------------------------------------------------------
# Search tile
# ----------------------------------------------------------------------------
grade-place-tile: seed-src floorplan-tile
	@$(MAKE) --no-print-directory place-tile $(GRADE_TILE_SETTINGS)

grade-cts-tile: seed-src floorplan-tile
	@$(MAKE) --no-print-directory cts-tile $(GRADE_TILE_SETTINGS)

grade-early-tile: seed-src floorplan-tile
	@$(MAKE) --no-print-directory place-tile rules-tile $(GRADE_TILE_SETTINGS)

grade-tile: seed-src floorplan-tile
	@$(MAKE) --no-print-directory layout-tile $(GRADE_TILE_SETTINGS)
	@python3 eco/check_banned.py $(ECO_SETTINGS) $(GRADE_TILE_DIR)/final.def $(GRADE_TILE_DIR)/final.v \
	  $(GRADE_TILE_DIR)/final.gds

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
grade-place-top: grade-tile
	@$(MAKE) --no-print-directory synth-top place-top $(GRADE_TOP_SETTINGS)

grade-top: grade-tile
	@$(MAKE) --no-print-directory synth-top gds-top image-route-top $(GRADE_TOP_SETTINGS)
	@python3 eco/check_banned.py $(ECO_SETTINGS) $(GRADE_TOP_DIR)/final.def $(GRADE_TOP_DIR)/final.v \
	  $(GRADE_TOP_DIR)/final.gds

grade: grade-tile grade-top
