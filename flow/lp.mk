# ============================================================================
# lp.mk : low-power derivative of tile and top
# ============================================================================
# Included by the Makefile after flow/grade.mk. The derivative is a new
# layout of both levels from synthesis, on the RTL of release 1.3 with the
# patches of lp/ on top, at 115 MHz, with the kit update's settings from the
# start and in the 1.1 outline. Each level runs the stages of its 1.1 flow in
# a folder of its own, with a spare stage between placement and clock tree
# and a clock tree that handles the RTL's clock gates.

LP_BUILD    := $(BUILD)/lp
LP_SRC      := $(LP_BUILD)/src
LP_TILE_DIR := $(LP_BUILD)/$(TILE)
LP_TOP_DIR  := $(LP_BUILD)/$(TOP)

LP_PATCHES  := $(sort $(wildcard lp/*.patch))
LP_TILE_RTL := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(TILE_RTL))
LP_TOP_RTL  := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(TOP_RTL))

LP_TILE_SDC := constraints/orc_tile_lp.func.sdc
LP_TOP_SDC  := constraints/orc_top_lp.func.sdc

# The outline of release 1.1, as the grade takes it
LP_OUTLINE  := $(TILE_DIR)/1_0_outline.def

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
LP_SETTINGS = BUILD=$(LP_BUILD) KIT_SETTINGS=$(ECO_SETTINGS) THREADS=$(THREADS)

# Each level's tree starts from its spare stage's database, which keeps the
# spares' dont_touch that DEF drops. The tile's tree stage is given it as
# IN_ODB, which follows the stage's own IN_DEF and is read in its place;
# the top's tree script reads spare.odb. The database stands among the
# tree's extra inputs, so that the tree's key follows it.
LP_GATES = $(FLOW_DIR)/lp_gates.tcl

# The top's tree is built to the tile's skew bound, which its 1.3 flow
# leaves out, and checked against the top's plan, which the derivative
# takes from the grade (specification Table 8b: top registers within
# 0.25 ns of each other). Its gated merge entries
# span up to 1.6 mm, so their branches arrive up to 45 ps after the free
# registers.
LP_TOP_CTS_MAX_SKEW := $(TILE_CTS_MAX_SKEW)
LP_TOP_SKEW_BOUND   := 0.25

LP_TILE_SETTINGS = $(LP_SETTINGS) TILE_SDC=$(LP_TILE_SDC) TILE_RTL="$(LP_TILE_RTL)" \
                   TILE_OUTLINE=$(LP_OUTLINE) TILE_CTS_TCL=$(FLOW_DIR)/lp_cts.tcl \
                   TILE_CTS_EXTRA="$(LP_GATES) $(LP_TILE_DIR)/7_spare.odb" \
                   TILE_CTS_ENV='IN_ODB=$(LP_TILE_DIR)/7_spare.odb'

LP_TOP_SETTINGS  = $(LP_SETTINGS) TOP_BUILD=$(LP_TOP_DIR) TILE_BUILD=$(LP_TILE_DIR) \
                   TOP_SDC=$(LP_TOP_SDC) TOP_SYNTH_SDC=$(LP_TOP_SDC) \
                   TILE_SDC=$(LP_TILE_SDC) TILE_RTL="$(LP_TILE_RTL)" TOP_RTL="$(LP_TOP_RTL)" \
                   TOP_CTS_TCL=flow/top/lp_cts.tcl TOP_CTS_ENV='CTS_MAX_SKEW=$(LP_TOP_CTS_MAX_SKEW) SKEW_BOUND=$(LP_TOP_SKEW_BOUND)' \
                   TOP_CTS_EXTRA="$(LP_GATES) $(LP_TOP_DIR)/spare.odb"

# ----------------------------------------------------------------------------
# Spare modules
# ----------------------------------------------------------------------------
# The modules of release 1.3 on its lattice, placed by the flow on the
# placed database, which has no fill of its own: the placement puts fill in
# for the modules' room and takes it out again. Both levels call it from
# here, and LP_SPARE_CAPACITY takes the settings of the capacity rule.
LP_FILL_CELLS     := $(TILE_FILL_CELLS)
# Capacity: tight registers from placement timing, whose slack reads 0.3 to
# 1.3 ns (median 0.4 ns) above sign-off's on the 1.0 tile, so 1.4 ns at
# placement takes in the registers under 1.0 ns at sign-off.
LP_SPARE_CAPACITY ?= SPARE_TIGHT_SLACK=1.4 SPARE_REACH=100

LP_SPARE_KEY = $(SPARE_KEY) $(LP_FILL_CELLS) $(LP_SPARE_CAPACITY)
LP_SPARE_RUN = $(SPARE_SETTINGS) SPARE_FILL_CELLS="$(LP_FILL_CELLS)" $(LP_SPARE_CAPACITY) \
               $(PNR_RUN) eco/spare/spare_place.tcl

LP_SPARE_INPUTS = eco/spare/spare_place.tcl eco/eco_load.tcl scripts/tight_registers.tcl \
                  $(ECO_SETTINGS) $(KIT_SETTINGS) tools/tools.mk

.PHONY: lp-src lp-tile lp-top lp lp-place-tile lp-spare-tile lp-cts-tile lp-early-tile \
        lp-place-top lp-spare-top lp-cts-top

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The patches of release 1.3 in its order, then those of the derivative
lp-src:
	$(call stage,$(LP_BUILD),src,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(SEED_PATCHES) $(ABORT_PATCHES) \
	  $(LP_PATCHES),,\
	  $(LP_SRC)/rtl/orc_tile_scan.sv,\
	  rm -rf $(LP_SRC) && mkdir -p $(LP_SRC) && cp -r rtl tb $(LP_SRC)/ && \
	  for patch in $(SEED_PATCHES) $(ABORT_PATCHES) $(LP_PATCHES); do \
	    patch -p1 -d $(LP_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	  done)

# ----------------------------------------------------------------------------
# Search tile
# ----------------------------------------------------------------------------
LP_TILE_SPARE_ENV = $(TILE_ENV) SDC_FILE=$(LP_TILE_SDC) KIT_SETTINGS=$(ECO_SETTINGS) ECO_LEVEL=tile \
                    ECO_DIR=$(LP_TILE_DIR)/spare REPORT_DIR=$(LP_TILE_DIR)/reports/spare \
                    GR_ADJUST_METAL2=$(TILE_GR_ADJUST_METAL2) GR_ADJUST_METAL3=$(TILE_GR_ADJUST_METAL3) \
                    GR_ADJUST_UPPER=$(TILE_GR_ADJUST_UPPER)

lp-place-tile: lp-src floorplan-tile
	@$(MAKE) --no-print-directory place-tile $(LP_TILE_SETTINGS)

lp-spare-tile: lp-place-tile
	$(call stage,$(LP_TILE_DIR),spare,$(LP_TILE_DIR)/7_place.odb $(FLOW_DIR)/tile_setup.tcl $(LP_TILE_SDC) \
	  $(LP_SPARE_INPUTS),\
	  $(LP_SPARE_KEY) $(TILE_GR_ADJUST_METAL2) $(TILE_GR_ADJUST_METAL3) $(TILE_GR_ADJUST_UPPER),\
	  $(LP_TILE_DIR)/7_spare.odb,\
	  mkdir -p $(LP_TILE_DIR)/spare && \
	  $(LP_TILE_SPARE_ENV) IN_ODB=$(LP_TILE_DIR)/7_place.odb OUT_ODB=$(LP_TILE_DIR)/7_spare.odb \
	    OUT_DEF=$(LP_TILE_DIR)/7_spare.def $(LP_SPARE_RUN))
	@cat $(LP_TILE_DIR)/reports/spare/place.summary.rpt

lp-cts-tile: lp-spare-tile
	@$(MAKE) --no-print-directory cts-tile $(LP_TILE_SETTINGS)
	@tail -3 $(LP_TILE_DIR)/reports/cts.gates.rpt

lp-early-tile: lp-spare-tile
	@$(MAKE) --no-print-directory rules-tile $(LP_TILE_SETTINGS)

lp-tile: lp-spare-tile
	@$(MAKE) --no-print-directory layout-tile $(LP_TILE_SETTINGS)
	@tail -3 $(LP_TILE_DIR)/reports/cts.gates.rpt
	@python3 eco/check_banned.py $(ECO_SETTINGS) $(LP_TILE_DIR)/final.def $(LP_TILE_DIR)/final.v \
	  $(LP_TILE_DIR)/final.gds

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The top is placed with the derivative tile's views, as the grade's.
LP_TOP_LEFS      = $(filter-out $(TILE_LEF),$(TOP_LEFS)) $(LP_TILE_DIR)/$(TILE).lef
LP_TOP_LIBS_SLOW = $(filter-out $(TILE_LIB_SLOW),$(TOP_LIBS_SLOW)) $(LP_TILE_DIR)/$(TILE)_slow.lib
LP_TOP_LIBS_FAST = $(filter-out $(TILE_LIB_FAST),$(TOP_LIBS_FAST)) $(LP_TILE_DIR)/$(TILE)_fast.lib

LP_TOP_SPARE_ENV = $(TOP_ENV) TOP_BUILD=$(LP_TOP_DIR) TOP_SDC=$(LP_TOP_SDC) TOP_LEFS="$(LP_TOP_LEFS)" \
                   TOP_LIBS_SLOW="$(LP_TOP_LIBS_SLOW)" TOP_LIBS_FAST="$(LP_TOP_LIBS_FAST)" \
                   KIT_SETTINGS=$(ECO_SETTINGS) ECO_LEVEL=top ECO_DIR=$(LP_TOP_DIR)/spare \
                   REPORT_DIR=$(LP_TOP_DIR)/reports/spare

lp-place-top: lp-tile
	@$(MAKE) --no-print-directory synth-top place-top $(LP_TOP_SETTINGS)

lp-spare-top: lp-place-top
	$(call stage,$(LP_TOP_DIR),spare,$(LP_TOP_DIR)/place.odb flow/top/load.tcl $(LP_TOP_SDC) \
	  $(LP_TOP_LEFS) $(LP_TOP_LIBS_SLOW) $(LP_TOP_LIBS_FAST) $(LP_SPARE_INPUTS),\
	  $(LP_SPARE_KEY) $(TOP_GR_ADJUST_METAL2) $(TOP_GR_ADJUST_METAL3) $(TOP_GR_ADJUST_UPPER),\
	  $(LP_TOP_DIR)/spare.odb,\
	  mkdir -p $(LP_TOP_DIR)/spare && \
	  $(LP_TOP_SPARE_ENV) IN_ODB=$(LP_TOP_DIR)/place.odb OUT_ODB=$(LP_TOP_DIR)/spare.odb \
	    OUT_DEF=$(LP_TOP_DIR)/spare.def $(LP_SPARE_RUN))
	@cat $(LP_TOP_DIR)/reports/spare/place.summary.rpt

lp-cts-top: lp-spare-top
	@$(MAKE) --no-print-directory cts-top $(LP_TOP_SETTINGS)
	@tail -3 $(LP_TOP_DIR)/reports/cts_gates.rpt

lp-top: lp-spare-top
	@$(MAKE) --no-print-directory gds-top image-route-top $(LP_TOP_SETTINGS)
	@tail -3 $(LP_TOP_DIR)/reports/cts_gates.rpt
	@python3 eco/check_banned.py $(ECO_SETTINGS) $(LP_TOP_DIR)/final.def $(LP_TOP_DIR)/final.v \
	  $(LP_TOP_DIR)/final.gds

lp: lp-tile lp-top
