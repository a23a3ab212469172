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

TILE_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach m,$(TILE_BANKS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
TILE_TYP_LIBS  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach m,$(TILE_BANKS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Stages from the clock tree on load the fast corner beside the slow one.
TILE_LATE_ENV = $(TILE_ENV) FAST_LIBS="$(TILE_FAST_LIBS)" REPORT_DIR=$(TILE_DIR)/reports

# ----------------------------------------------------------------------------
# Search tile: clock tree, repair, routing and extraction
# ----------------------------------------------------------------------------
TILE_CTS_CLUSTER_SIZE ?= 8
TILE_CTS_BUF_DISTANCE ?= 600
TILE_CTS_MAX_SKEW     ?= 0.10
TILE_CTS_TCL          ?= $(FLOW_DIR)/tile_cts.tcl
TILE_CTS_EXTRA        ?=
TILE_CTS_ENV          ?=

TILE_SETUP_MARGIN     ?= 0.10
TILE_HOLD_MARGIN      ?= 0.10

TILE_GR_ADJUST_METAL2 ?= 0.65
TILE_GR_ADJUST_METAL3 ?= 0.5
TILE_GR_ADJUST_UPPER  ?= 0.15
TILE_DIODE_CELL       ?= sg13g2_antennanp
TILE_ANTENNA_MARGIN   ?= 10
TILE_FILL_CELLS       ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# The kit's extraction rules are nominal. The slow and fast corners take the
# spread of its other rule sets, 12% on capacitance either way.
TILE_RULES_IN     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
TILE_RULES_SPREAD := slow=1.12 typ=1.00 fast=0.88

TILE_GDS_FILES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                  $(foreach m,$(TILE_BANKS),$(SRAM_DIR)/gds/$(m).gds)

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
        chains-tile place-tile image-tile check-floorplan-tile equiv-tile abstract-tile clean-tile \
        cts-tile repair-tile groute-tile route-tile rules-tile final-tile gds-tile image-route-tile \
        layout-tile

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

# TILE_OUTLINE names an earlier floorplan whose die and core the tile keeps
# in place of the sized outline.
TILE_OUTLINE ?=

floorplan-tile: synth-tile
	$(call stage,$(TILE_DIR),floorplan,$(TILE_DIR)/synth.v $(TILE_SETUP) $(FLOW_DIR)/tile_size.py \
	  $(FLOW_DIR)/tile_floorplan.tcl $(FLOW_DIR)/tile_macros.py \
	  $(if $(TILE_OUTLINE),$(FLOW_DIR)/tile_outline.py $(TILE_OUTLINE)),,\
	  $(TILE_DIR)/1_floorplan.def,\
	  export $(TILE_ENV) NETLIST=$(TILE_DIR)/synth.v SIZE_TCL=$(TILE_DIR)/floorplan_size.tcl \
	    SIZE_REPORT=$(TILE_DIR)/reports/floorplan_size.rpt && \
	  $(OPENROAD_PY) $(FLOW_DIR)/tile_size.py && \
	  $(if $(TILE_OUTLINE),OUTLINE_DEF=$(TILE_OUTLINE) python3 $(FLOW_DIR)/tile_outline.py &&) \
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

cts-tile: place-tile
	$(call stage,$(TILE_DIR),cts,$(TILE_DIR)/7_place.def $(TILE_SETUP) $(TILE_CTS_TCL) $(TILE_CTS_EXTRA),\
	  $(TILE_CTS_CLUSTER_SIZE) $(TILE_CTS_BUF_DISTANCE) $(TILE_CTS_MAX_SKEW),\
	  $(TILE_DIR)/8_cts.odb,\
	  $(TILE_ENV) REPORT_DIR=$(TILE_DIR)/reports IN_DEF=$(TILE_DIR)/7_place.def \
	  OUT_DEF=$(TILE_DIR)/8_cts.def OUT_ODB=$(TILE_DIR)/8_cts.odb \
	  CTS_CLUSTER_SIZE=$(TILE_CTS_CLUSTER_SIZE) CTS_BUF_DISTANCE=$(TILE_CTS_BUF_DISTANCE) \
	  CTS_MAX_SKEW=$(TILE_CTS_MAX_SKEW) $(TILE_CTS_ENV) $(PNR_RUN) $(TILE_CTS_TCL))
	@cat $(TILE_DIR)/reports/cts.wns.rpt $(TILE_DIR)/reports/cts.banks.rpt

repair-tile: cts-tile
	$(call stage,$(TILE_DIR),repair,$(TILE_DIR)/8_cts.odb $(TILE_SETUP) $(FLOW_DIR)/tile_repair.tcl,\
	  $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN),\
	  $(TILE_DIR)/9_repair.odb,\
	  $(TILE_LATE_ENV) IN_ODB=$(TILE_DIR)/8_cts.odb OUT_DEF=$(TILE_DIR)/9_repair.def \
	  OUT_ODB=$(TILE_DIR)/9_repair.odb OUT_NETLIST=$(TILE_DIR)/9_repair.v \
	  SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) $(PNR_RUN) $(FLOW_DIR)/tile_repair.tcl)
	@cat $(TILE_DIR)/reports/repair.wns.rpt $(TILE_DIR)/reports/repair.hold.rpt

groute-tile: repair-tile
	$(call stage,$(TILE_DIR),groute,$(TILE_DIR)/9_repair.odb $(TILE_SETUP) $(FLOW_DIR)/tile_groute.tcl,\
	  $(TILE_DIODE_CELL) $(TILE_GR_ADJUST_METAL2) $(TILE_GR_ADJUST_METAL3) $(TILE_GR_ADJUST_UPPER) \
	  $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN),\
	  $(TILE_DIR)/10_groute.odb,\
	  $(TILE_LATE_ENV) IN_ODB=$(TILE_DIR)/9_repair.odb OUT_DEF=$(TILE_DIR)/10_groute.def \
	  OUT_ODB=$(TILE_DIR)/10_groute.odb OUT_GUIDE=$(TILE_DIR)/10_groute.guide \
	  DIODE_CELL=$(TILE_DIODE_CELL) GR_ADJUST_METAL2=$(TILE_GR_ADJUST_METAL2) \
	  GR_ADJUST_METAL3=$(TILE_GR_ADJUST_METAL3) GR_ADJUST_UPPER=$(TILE_GR_ADJUST_UPPER) \
	  SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) $(PNR_RUN) $(FLOW_DIR)/tile_groute.tcl)
	@cat $(TILE_DIR)/reports/groute.wns.rpt

route-tile: groute-tile
	$(call stage,$(TILE_DIR),route,$(TILE_DIR)/10_groute.odb $(TILE_SETUP) $(FLOW_DIR)/tile_route.tcl,\
	  $(TILE_DIODE_CELL) $(TILE_ANTENNA_MARGIN),\
	  $(TILE_DIR)/11_route.odb,\
	  $(TILE_LATE_ENV) IN_ODB=$(TILE_DIR)/10_groute.odb OUT_DEF=$(TILE_DIR)/11_route.def \
	  OUT_ODB=$(TILE_DIR)/11_route.odb DIODE_CELL=$(TILE_DIODE_CELL) \
	  ANTENNA_MARGIN=$(TILE_ANTENNA_MARGIN) $(PNR_RUN) $(FLOW_DIR)/tile_route.tcl)
	@grep -h "antenna violations" $(TILE_DIR)/logs/route.log

# Extraction rules of each corner, with the kit setting's capacitance scale.
rules-tile:
	$(call stage,$(TILE_DIR),rules,$(TILE_RULES_IN) $(KIT_SETTINGS) $(FLOW_DIR)/tile_rules.py,\
	  $(TILE_RULES_SPREAD),\
	  $(TILE_DIR)/extraction_slow.rules,\
	  KIT_SETTINGS=$(KIT_SETTINGS) RULES_IN=$(TILE_RULES_IN) RULES_SPREAD="$(TILE_RULES_SPREAD)" \
	  RULES_DIR=$(TILE_DIR) python3 $(FLOW_DIR)/tile_rules.py)

final-tile: route-tile rules-tile
	$(call stage,$(TILE_DIR),final,$(TILE_DIR)/11_route.odb $(TILE_DIR)/extraction_slow.rules \
	  $(TILE_DIR)/extraction_fast.rules $(TILE_SETUP) $(FLOW_DIR)/tile_final.tcl,\
	  $(TILE_FILL_CELLS),\
	  $(TILE_DIR)/final.def,\
	  $(TILE_LATE_ENV) IN_ODB=$(TILE_DIR)/11_route.odb OUT_DEF=$(TILE_DIR)/final.def \
	  OUT_ODB=$(TILE_DIR)/final.odb OUT_NETLIST=$(TILE_DIR)/final.v OUT_SPEF_DIR=$(TILE_DIR) \
	  RULES_DIR=$(TILE_DIR) FILL_CELLS="$(TILE_FILL_CELLS)" $(PNR_RUN) $(FLOW_DIR)/tile_final.tcl)
	@cat $(TILE_DIR)/reports/final.wns.rpt

gds-tile: final-tile
	$(call stage,$(TILE_DIR),gds,$(TILE_DIR)/final.def $(TILE_GDS_FILES) $(FLOW_DIR)/tile_gds.py,,\
	  $(TILE_DIR)/final.gds,\
	  GDS_CELL_FILES="$(TILE_GDS_FILES)" GDS_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(foreach m,$(TILE_BANKS),$(SRAM_DIR)/lef/$(m).lef)" \
	  GDS_DEF=$(TILE_DIR)/final.def GDS_OUT=$(TILE_DIR)/final.gds $(GDS_RUN) $(FLOW_DIR)/tile_gds.py)

image-route-tile: final-tile
	$(call stage,$(TILE_DIR),image_route,$(TILE_DIR)/final.def $(FLOW_DIR)/tile_image.tcl,,\
	  $(TILE_DIR)/final.png,\
	  $(TILE_ENV) IN_DEF=$(TILE_DIR)/final.def OUT_PNG=$(TILE_DIR)/final.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) $(FLOW_DIR)/tile_image.tcl)

# The views are timed on the routed tile's extracted wires, one corner a
# session, from the functional constraints without their driving cells,
# which name the slow library.
abstract-tile: final-tile
	$(call stage,$(TILE_DIR),abstract,$(TILE_DIR)/final.def $(TILE_DIR)/final_slow.spef \
	  $(TILE_DIR)/final_fast.spef $(TILE_DIR)/final_typ.spef $(TILE_SETUP) $(FLOW_DIR)/tile_abstract.tcl,,\
	  $(TILE_DIR)/$(TILE)_typ.lib,\
	  grep -v '^set_driving_cell' $(TILE_SDC) > $(TILE_DIR)/$(TILE).views.sdc && \
	  export $(TILE_ENV) SDC_FILE=$(TILE_DIR)/$(TILE).views.sdc IN_ODB=$(TILE_DIR)/final.odb && \
	  VIEW_LIBRARY=$(TILE)_slow OUT_LIB=$(TILE_DIR)/$(TILE)_slow.lib SPEF=$(TILE_DIR)/final_slow.spef \
	    OUT_LEF=$(TILE_DIR)/$(TILE).lef $(PNR_RUN) $(FLOW_DIR)/tile_abstract.tcl && \
	  VIEW_LIBRARY=$(TILE)_fast OUT_LIB=$(TILE_DIR)/$(TILE)_fast.lib SPEF=$(TILE_DIR)/final_fast.spef \
	    CORNER_LIBS="$(TILE_FAST_LIBS)" $(PNR_RUN) $(FLOW_DIR)/tile_abstract.tcl && \
	  VIEW_LIBRARY=$(TILE)_typ OUT_LIB=$(TILE_DIR)/$(TILE)_typ.lib SPEF=$(TILE_DIR)/final_typ.spef \
	    CORNER_LIBS="$(TILE_TYP_LIBS)" $(PNR_RUN) $(FLOW_DIR)/tile_abstract.tcl)

layout-tile: gds-tile abstract-tile image-route-tile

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
.PHONY: early-tile early-top early-tile-125 early-tile-lp gated-share-lp-placed

early-tile: place-tile
	signoff run signoff/$(TILE).toml --early $(TILE_DIR)/7_place.def

early-top: synth-top
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/synth.v

early-tile-125: grade-early-tile
	signoff run signoff/$(TILE)_125.toml --early $(BUILD)/g125/$(TILE)/7_place.def --out $(BUILD)/signoff/early_$(TILE)_125

early-tile-lp: lp-early-tile
	signoff run signoff/$(TILE)_lp.toml --early $(BUILD)/lp/$(TILE)/7_spare.def --out $(BUILD)/signoff/early_$(TILE)_lp

# The derivative's placed tile holds its clock gates and their registers
gated-share-lp-placed: lp-place-tile
	python3 scripts/gated_share.py $(BUILD)/lp/$(TILE)/7_place.v --module $(TILE) --clock clk --min-share 0.60

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci ci-layout

# The fault check copies the project and its build folder, so it runs alone
# first, while no other job writes into build/. The layout and function sides
# then run beside each other.
ci:
	$(MAKE) ci-faults
	$(MAKE) ci-layout ci-function

ci-layout: check-floorplan-tile equiv-tile early-tile early-top early-tile-125 early-tile-lp gated-share-lp-placed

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
include scripts/trace.mk
include scripts/lphold.mk

# ----------------------------------------------------------------------------
# Kit-update ECO
# ----------------------------------------------------------------------------
include eco/eco.mk

# ----------------------------------------------------------------------------
# Functional ECO of the seed hazard
# ----------------------------------------------------------------------------
include eco/seed.mk

# ----------------------------------------------------------------------------
# Spare cells of both levels
# ----------------------------------------------------------------------------
include eco/spare.mk

# ----------------------------------------------------------------------------
# Metal-only ECO of the frame abort
# ----------------------------------------------------------------------------
include eco/abort.mk

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
include flow/handoff.mk

# ----------------------------------------------------------------------------
# 125 MHz grade
# ----------------------------------------------------------------------------
include flow/grade.mk

# ----------------------------------------------------------------------------
# Low-power derivative
# ----------------------------------------------------------------------------
include flow/lp.mk
