# ============================================================================
# Makefile : synthesis and layout of the clusterer
# ============================================================================

include tools/tools.mk

SHELL := /bin/bash

BUILD        := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
export PLATFORM_DIR
export TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF       := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export KIT_SETTINGS ?= constraints/orc_kit.tcl
export FLOW_DIR     := flow
export THREADS

# ----------------------------------------------------------------------------
# Search tile
# ----------------------------------------------------------------------------
TILE       := orc_tile
TILE_DIR   := $(BUILD)/$(TILE)
TILE_BANKS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
TILE_RTL   := rtl/orc_pkg.sv rtl/orc_clock_gate.sv rtl/orc_reset_sync.sv \
              rtl/orc_sram_512x32.sv rtl/orc_sram_512x64.sv \
              rtl/orc_tile_arb.sv rtl/orc_tile_context.sv rtl/orc_tile_descend.sv \
              rtl/orc_tile_scan.sv rtl/orc_tile_store.sv rtl/orc_tile.sv
TILE_SDC   := constraints/orc_tile.func.sdc

TILE_ENV = DESIGN=$(TILE) SDC_FILE=$(TILE_SDC) \
           MACRO_LEFS="$(foreach m,$(TILE_BANKS),$(SRAM_DIR)/lef/$(m).lef)" \
           MACRO_SLOW_LIBS="$(foreach m,$(TILE_BANKS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)"

TILE_SETUP := $(FLOW_DIR)/tile_setup.tcl $(TILE_SDC) $(KIT_SETTINGS) tools/tools.mk

# ----------------------------------------------------------------------------
# Stages keyed on content
# ----------------------------------------------------------------------------
# A stage runs again only when the hash of its inputs (scripts, constraints,
# settings and the database of the stage before it) differs from the one
# stored beside its outputs, whatever the files' dates.
#   $(call stage,DIR,NAME,INPUTS,SETTINGS,OUTPUT,COMMANDS)
define stage
	@mkdir -p $(1)/keys $(1)/logs $(1)/reports
	@key=$$( { sha256sum $(3); echo '$(4)'; } | sha256sum | cut -c1-16 ); \
	if [ -f $(1)/keys/$(2) ] && [ "$$(cat $(1)/keys/$(2))" = "$$key" ] && [ -f $(5) ]; then \
	  echo "$(2): inputs unchanged, kept $(5)"; \
	else \
	  rm -f $(1)/keys/$(2); \
	  echo "$(2): running, log in $(1)/logs/$(2).log"; \
	  ( $(6) ) > $(1)/logs/$(2).log 2>&1 || { tail -30 $(1)/logs/$(2).log; exit 1; }; \
	  echo $$key > $(1)/keys/$(2); \
	fi
endef

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The top is synthesized with the tile as a black box of its own ports; its
# Liberty joins the macros' once the tile's views are built.
TOP            := orc_top
TOP_DIR        := $(BUILD)/$(TOP)
TOP_BANKS      := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_RTL        := rtl/orc_pkg.sv rtl/orc_clock_gate.sv rtl/orc_sync.sv rtl/orc_reset_sync.sv \
                  rtl/orc_sram_2p512x32.sv rtl/orc_sram_256x64.sv \
                  rtl/orc_intake.sv rtl/orc_sequencer.sv rtl/orc_frontier.sv rtl/orc_query.sv \
                  rtl/orc_merge.sv rtl/orc_labeler.sv rtl/orc_regs.sv $(TILE_RTL) rtl/orc_top.sv
TOP_SYNTH_SDC  := constraints/orc_top.func.sdc
TILE_VIEW_LIBS := $(wildcard $(TILE_DIR)/$(TILE)_slow.lib)

TOP_SYNTH_ENV = DESIGN=$(TOP) SDC_FILE=$(TOP_SYNTH_SDC) BLACKBOXES=$(TILE) \
                MACRO_LEFS="$(foreach m,$(TOP_BANKS),$(SRAM_DIR)/lef/$(m).lef)" \
                MACRO_SLOW_LIBS="$(foreach m,$(TOP_BANKS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(TILE_VIEW_LIBS)"

.PHONY: synth-top synth-tile floorplan-tile scan-tile pdn-tile pins-tile place-global-tile \
        chains-tile place-tile image-tile check-floorplan-tile equiv-tile abstract-tile clean-tile

synth-tile:
	$(call stage,$(TILE_DIR),synth,$(TILE_RTL) $(SYNTH_SCRIPT) $(TILE_SDC) $(KIT_SETTINGS) tools/tools.mk,\
	  $(TILE) $(SYNTH_EFFORT),\
	  $(TILE_DIR)/synth.v,\
	  $(TILE_ENV) SYNTH_DIR=$(TILE_DIR) RTL_FILES="$(TILE_RTL)" SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_RUN))
	@cat $(TILE_DIR)/synth.results.rpt

synth-top:
	$(call stage,$(TOP_DIR),synth,$(TOP_RTL) $(SYNTH_SCRIPT) $(TOP_SYNTH_SDC) $(KIT_SETTINGS) tools/tools.mk \
	  $(TILE_VIEW_LIBS),$(TOP) $(SYNTH_EFFORT),\
	  $(TOP_DIR)/synth.v,\
	  $(TOP_SYNTH_ENV) SYNTH_DIR=$(TOP_DIR) RTL_FILES="$(TOP_RTL)" SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_RUN))
	@cat $(TOP_DIR)/synth.results.rpt

$(TOP_DIR)/synth.v: synth-top ;

floorplan-tile: synth-tile
	$(call stage,$(TILE_DIR),floorplan,$(TILE_DIR)/synth.v $(TILE_SETUP) $(FLOW_DIR)/tile_size.py \
	  $(FLOW_DIR)/tile_floorplan.tcl $(FLOW_DIR)/tile_macros.py,,\
	  $(TILE_DIR)/1_floorplan.def,\
	  export $(TILE_ENV) NETLIST=$(TILE_DIR)/synth.v SIZE_TCL=$(TILE_DIR)/floorplan_size.tcl \
	    SIZE_REPORT=$(TILE_DIR)/reports/floorplan_size.rpt && \
	  $(OPENROAD_PY) $(FLOW_DIR)/tile_size.py && \
	  OUT_DEF=$(TILE_DIR)/1_0_outline.def $(PNR_RUN) $(FLOW_DIR)/tile_floorplan.tcl && \
	  IN_DEF=$(TILE_DIR)/1_0_outline.def OUT_DEF=$(TILE_DIR)/1_floorplan.def $(OPENROAD_PY) $(FLOW_DIR)/tile_macros.py)
	@cat $(TILE_DIR)/reports/floorplan_size.rpt

scan-tile: floorplan-tile
	$(call stage,$(TILE_DIR),scan,$(TILE_DIR)/1_floorplan.def $(TILE_SETUP) $(FLOW_DIR)/tile_scan_swap.tcl,,\
	  $(TILE_DIR)/2_scan.def,\
	  $(TILE_ENV) IN_DEF=$(TILE_DIR)/1_floorplan.def OUT_DEF=$(TILE_DIR)/2_scan.def OUT_ODB=$(TILE_DIR)/2_scan.odb \
	  $(PNR_RUN) $(FLOW_DIR)/tile_scan_swap.tcl)

pdn-tile: scan-tile
	$(call stage,$(TILE_DIR),pdn,$(TILE_DIR)/2_scan.def $(TILE_SETUP) $(FLOW_DIR)/tile_pdn.tcl,,\
	  $(TILE_DIR)/3_pdn.def,\
	  $(TILE_ENV) IN_DEF=$(TILE_DIR)/2_scan.def OUT_DEF=$(TILE_DIR)/3_pdn.def OUT_ODB=$(TILE_DIR)/3_pdn.odb \
	  $(PNR_RUN) $(FLOW_DIR)/tile_pdn.tcl)

pins-tile: pdn-tile
	$(call stage,$(TILE_DIR),pins,$(TILE_DIR)/3_pdn.def $(FLOW_DIR)/tile_pins.py,,\
	  $(TILE_DIR)/4_pins.def,\
	  $(TILE_ENV) IN_DEF=$(TILE_DIR)/3_pdn.def OUT_DEF=$(TILE_DIR)/4_pins.def \
	  $(OPENROAD_PY) $(FLOW_DIR)/tile_pins.py)

place-global-tile: pins-tile
	$(call stage,$(TILE_DIR),place_global,$(TILE_DIR)/4_pins.def $(TILE_SETUP) $(FLOW_DIR)/tile_place_global.tcl,,\
	  $(TILE_DIR)/5_place_global.def,\
	  $(TILE_ENV) IN_DEF=$(TILE_DIR)/4_pins.def OUT_DEF=$(TILE_DIR)/5_place_global.def \
	  OUT_ODB=$(TILE_DIR)/5_place_global.odb $(PNR_RUN) $(FLOW_DIR)/tile_place_global.tcl)

chains-tile: place-global-tile
	$(call stage,$(TILE_DIR),chains,$(TILE_DIR)/5_place_global.def $(TILE_SETUP) $(FLOW_DIR)/tile_scan_chains.tcl,,\
	  $(TILE_DIR)/6_chains.def,\
	  $(TILE_ENV) IN_DEF=$(TILE_DIR)/5_place_global.def OUT_DEF=$(TILE_DIR)/6_chains.def \
	  OUT_ODB=$(TILE_DIR)/6_chains.odb $(PNR_RUN) $(FLOW_DIR)/tile_scan_chains.tcl)

place-tile: chains-tile
	$(call stage,$(TILE_DIR),place_detail,$(TILE_DIR)/6_chains.def $(TILE_SETUP) $(FLOW_DIR)/tile_place_detail.tcl,,\
	  $(TILE_DIR)/7_place.def,\
	  $(TILE_ENV) IN_DEF=$(TILE_DIR)/6_chains.def OUT_DEF=$(TILE_DIR)/7_place.def OUT_ODB=$(TILE_DIR)/7_place.odb \
	  OUT_NETLIST=$(TILE_DIR)/7_place.v REPORT_DIR=$(TILE_DIR)/reports $(PNR_RUN) $(FLOW_DIR)/tile_place_detail.tcl)
	@cat $(TILE_DIR)/reports/place.wns.rpt

image-tile: place-tile
	$(call stage,$(TILE_DIR),image,$(TILE_DIR)/7_place.def $(FLOW_DIR)/tile_image.tcl,,\
	  $(TILE_DIR)/7_place.png,\
	  $(TILE_ENV) IN_DEF=$(TILE_DIR)/7_place.def OUT_PNG=$(TILE_DIR)/7_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) $(FLOW_DIR)/tile_image.tcl)

check-floorplan-tile: place-tile
	$(TILE_ENV) START_DEF=$(TILE_DIR)/2_scan.def PLACED_DEF=$(TILE_DIR)/7_place.def \
	  $(OPENROAD_PY) scripts/check_floorplan.py

# The views are timed on the placed tile's estimated wires and ideal clock,
# from the functional constraints without their driving cells, which name the
# slow library.
TILE_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach m,$(TILE_BANKS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

abstract-tile: place-tile
	$(call stage,$(TILE_DIR),abstract,$(TILE_DIR)/7_place.def $(TILE_SETUP) $(FLOW_DIR)/tile_abstract.tcl,,\
	  $(TILE_DIR)/$(TILE)_fast.lib,\
	  grep -v '^set_driving_cell' $(TILE_SDC) > $(TILE_DIR)/$(TILE).views.sdc && \
	  export $(TILE_ENV) SDC_FILE=$(TILE_DIR)/$(TILE).views.sdc IN_DEF=$(TILE_DIR)/7_place.def && \
	  VIEW_LIBRARY=$(TILE)_slow OUT_LIB=$(TILE_DIR)/$(TILE)_slow.lib OUT_LEF=$(TILE_DIR)/$(TILE).lef \
	    $(PNR_RUN) $(FLOW_DIR)/tile_abstract.tcl && \
	  VIEW_LIBRARY=$(TILE)_fast OUT_LIB=$(TILE_DIR)/$(TILE)_fast.lib CORNER_LIBS="$(TILE_FAST_LIBS)" \
	    $(PNR_RUN) $(FLOW_DIR)/tile_abstract.tcl)

equiv-tile: place-tile
	$(call stage,$(TILE_DIR),equiv,$(TILE_DIR)/7_place.v $(TILE_DIR)/synth_stages/ladder.txt $(TILE_RTL) \
	  tools/equiv.py tools/tools.mk,,\
	  $(TILE_DIR)/equiv/report.json,\
	  $(EQUIV_RUN) $(TILE_DIR)/equiv $(TILE) $(TILE_DIR)/7_place.v $(TILE_DIR)/synth_stages \
	    "$(SLOW_LIB) $(foreach m,$(TILE_BANKS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)" -- $(TILE_RTL))
	@tail -1 $(TILE_DIR)/equiv/equiv.log

clean-tile:
	rm -rf $(TILE_DIR)

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------
# Constraints and taps of each level, on the placed tile and on the top's
# netlist.
.PHONY: early-tile early-top

early-tile: place-tile
	signoff run signoff/$(TILE).toml --early $(TILE_DIR)/7_place.def

early-top: synth-top
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/synth.v

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci

ci: check-floorplan-tile equiv-tile early-tile early-top

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
include flow/top.mk

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The scan shift runs on the placed tile, whose chains are stitched.
SCAN_TILE_NETLIST := $(TILE_DIR)/7_place.v

include scripts/checks.mk
