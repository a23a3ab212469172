# ============================================================================
# eco.mk : kit-update ECO of the tile and the top
# ============================================================================
# Included by the Makefile after flow/top.mk. Each stage runs again only when
# the content of its inputs or settings changes. The ECO starts from the
# frozen routed databases, which their own targets build first;
# ECO_TILE_FROZEN and ECO_TOP_FROZEN name those targets.

ECO_SETTINGS    := eco/orc_kit_update.tcl
ECO_BUILD       := $(BUILD)/eco
ECO_TILE_DIR    := $(ECO_BUILD)/$(TILE)
ECO_TOP_DIR     := $(ECO_BUILD)/$(TOP)
ECO_TILE_FROZEN ?= gds-tile abstract-tile
ECO_TOP_FROZEN  ?= gds-top

ECO_TILE_START  := $(TILE_DIR)/final.odb
ECO_TOP_START   := $(TOP_BUILD)/final.odb

.PHONY: eco-tile eco-top eco-check \
        eco-tile-rules eco-tile-replace eco-tile-repair eco-tile-route eco-tile-repair-routed \
        eco-tile-final eco-tile-gds eco-tile-abstract eco-tile-changes \
        eco-top-rules eco-top-replace eco-top-repair eco-top-route eco-top-repair-routed \
        eco-top-final eco-top-gds eco-top-changes

# ----------------------------------------------------------------------------
# Search tile
# ----------------------------------------------------------------------------
ECO_TILE_ENV = $(TILE_LATE_ENV) KIT_SETTINGS=$(ECO_SETTINGS) ECO_LEVEL=tile ECO_DIR=$(ECO_TILE_DIR) \
               REPORT_DIR=$(ECO_TILE_DIR)/reports
ECO_TILE_SETUP := $(TILE_SETUP) $(ECO_SETTINGS) eco/eco_load.tcl

eco-tile: eco-tile-gds eco-tile-abstract eco-tile-changes
	@python3 eco/check_banned.py $(ECO_SETTINGS) $(ECO_TILE_DIR)/final.def $(ECO_TILE_DIR)/final.v \
	  $(ECO_TILE_DIR)/final.gds

eco-tile-rules:
	$(call stage,$(ECO_TILE_DIR),rules,$(TILE_RULES_IN) $(ECO_SETTINGS) $(KIT_SETTINGS) $(FLOW_DIR)/tile_rules.py,\
	  $(TILE_RULES_SPREAD),\
	  $(ECO_TILE_DIR)/extraction_slow.rules,\
	  KIT_SETTINGS=$(ECO_SETTINGS) RULES_IN=$(TILE_RULES_IN) RULES_SPREAD="$(TILE_RULES_SPREAD)" \
	  RULES_DIR=$(ECO_TILE_DIR) python3 $(FLOW_DIR)/tile_rules.py)

eco-tile-replace: $(ECO_TILE_FROZEN)
	$(call stage,$(ECO_TILE_DIR),replace,$(ECO_TILE_START) $(ECO_TILE_SETUP) eco/eco_replace.tcl,\
	  $(TILE_GR_ADJUST_METAL2) $(TILE_GR_ADJUST_METAL3) $(TILE_GR_ADJUST_UPPER),\
	  $(ECO_TILE_DIR)/1_replace.odb,\
	  $(ECO_TILE_ENV) IN_ODB=$(ECO_TILE_START) OUT_ODB=$(ECO_TILE_DIR)/1_replace.odb \
	  OUT_DEF=$(ECO_TILE_DIR)/1_replace.def GR_ADJUST_METAL2=$(TILE_GR_ADJUST_METAL2) \
	  GR_ADJUST_METAL3=$(TILE_GR_ADJUST_METAL3) GR_ADJUST_UPPER=$(TILE_GR_ADJUST_UPPER) \
	  $(PNR_RUN) eco/eco_replace.tcl)
	@cat $(ECO_TILE_DIR)/reports/replace.summary.rpt $(ECO_TILE_DIR)/reports/replace.wns.rpt

eco-tile-repair: eco-tile-replace
	$(call stage,$(ECO_TILE_DIR),repair,$(ECO_TILE_DIR)/1_replace.odb $(ECO_TILE_SETUP) eco/eco_repair.tcl,\
	  $(TILE_GR_ADJUST_METAL2) $(TILE_GR_ADJUST_METAL3) $(TILE_GR_ADJUST_UPPER) \
	  $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN),\
	  $(ECO_TILE_DIR)/2_repair.odb,\
	  $(ECO_TILE_ENV) IN_ODB=$(ECO_TILE_DIR)/1_replace.odb OUT_ODB=$(ECO_TILE_DIR)/2_repair.odb \
	  OUT_DEF=$(ECO_TILE_DIR)/2_repair.def GR_ADJUST_METAL2=$(TILE_GR_ADJUST_METAL2) \
	  GR_ADJUST_METAL3=$(TILE_GR_ADJUST_METAL3) GR_ADJUST_UPPER=$(TILE_GR_ADJUST_UPPER) \
	  SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) $(PNR_RUN) eco/eco_repair.tcl)
	@cat $(ECO_TILE_DIR)/reports/repair.wns.rpt $(ECO_TILE_DIR)/reports/repair.hold_cells.rpt

eco-tile-route: eco-tile-repair
	$(call stage,$(ECO_TILE_DIR),route,$(ECO_TILE_DIR)/2_repair.odb $(ECO_TILE_SETUP) eco/eco_route.tcl,\
	  Metal1 $(TILE_DIODE_CELL) $(TILE_ANTENNA_MARGIN),\
	  $(ECO_TILE_DIR)/3_route.odb,\
	  $(ECO_TILE_ENV) IN_ODB=$(ECO_TILE_DIR)/2_repair.odb OUT_ODB=$(ECO_TILE_DIR)/3_route.odb \
	  OUT_DEF=$(ECO_TILE_DIR)/3_route.def ROUTE_BOTTOM_LAYER=Metal1 DIODE_CELL=$(TILE_DIODE_CELL) \
	  ANTENNA_MARGIN=$(TILE_ANTENNA_MARGIN) $(PNR_RUN) eco/eco_route.tcl)
	@grep -h "antenna violations" $(ECO_TILE_DIR)/logs/route.log

eco-tile-repair-routed: eco-tile-route eco-tile-rules
	$(call stage,$(ECO_TILE_DIR),repair_routed,$(ECO_TILE_DIR)/3_route.odb $(ECO_TILE_DIR)/extraction_slow.rules \
	  $(ECO_TILE_DIR)/extraction_fast.rules $(ECO_TILE_SETUP) eco/eco_repair_routed.tcl,\
	  $(TILE_GR_ADJUST_METAL2) $(TILE_GR_ADJUST_METAL3) $(TILE_GR_ADJUST_UPPER) \
	  $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN) Metal1 $(TILE_DIODE_CELL) $(TILE_ANTENNA_MARGIN),\
	  $(ECO_TILE_DIR)/4_repair_routed.odb,\
	  $(ECO_TILE_ENV) IN_ODB=$(ECO_TILE_DIR)/3_route.odb OUT_ODB=$(ECO_TILE_DIR)/4_repair_routed.odb \
	  OUT_DEF=$(ECO_TILE_DIR)/4_repair_routed.def RULES_DIR=$(ECO_TILE_DIR) \
	  GR_ADJUST_METAL2=$(TILE_GR_ADJUST_METAL2) GR_ADJUST_METAL3=$(TILE_GR_ADJUST_METAL3) \
	  GR_ADJUST_UPPER=$(TILE_GR_ADJUST_UPPER) SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
	  ROUTE_BOTTOM_LAYER=Metal1 DIODE_CELL=$(TILE_DIODE_CELL) ANTENNA_MARGIN=$(TILE_ANTENNA_MARGIN) \
	  $(PNR_RUN) eco/eco_repair_routed.tcl)
	@cat $(ECO_TILE_DIR)/reports/routed.before.wns.rpt
	@grep -h "routed repair:" $(ECO_TILE_DIR)/logs/repair_routed.log

eco-tile-final: eco-tile-repair-routed
	$(call stage,$(ECO_TILE_DIR),final,$(ECO_TILE_DIR)/4_repair_routed.odb $(ECO_TILE_DIR)/extraction_slow.rules \
	  $(ECO_TILE_DIR)/extraction_fast.rules $(ECO_TILE_DIR)/extraction_typ.rules $(ECO_TILE_SETUP) \
	  eco/eco_final.tcl,\
	  $(TILE_FILL_CELLS),\
	  $(ECO_TILE_DIR)/final.def,\
	  $(ECO_TILE_ENV) IN_ODB=$(ECO_TILE_DIR)/4_repair_routed.odb OUT_ODB=$(ECO_TILE_DIR)/final.odb \
	  OUT_DEF=$(ECO_TILE_DIR)/final.def OUT_NETLIST=$(ECO_TILE_DIR)/final.v OUT_SPEF_DIR=$(ECO_TILE_DIR) \
	  RULES_DIR=$(ECO_TILE_DIR) FILL_CELLS="$(TILE_FILL_CELLS)" $(PNR_RUN) eco/eco_final.tcl)
	@cat $(ECO_TILE_DIR)/reports/final.wns.rpt

eco-tile-gds: eco-tile-final
	$(call stage,$(ECO_TILE_DIR),gds,$(ECO_TILE_DIR)/final.def $(TILE_GDS_FILES) $(FLOW_DIR)/tile_gds.py,,\
	  $(ECO_TILE_DIR)/final.gds,\
	  GDS_CELL_FILES="$(TILE_GDS_FILES)" GDS_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(foreach m,$(TILE_BANKS),$(SRAM_DIR)/lef/$(m).lef)" \
	  GDS_DEF=$(ECO_TILE_DIR)/final.def GDS_OUT=$(ECO_TILE_DIR)/final.gds $(GDS_RUN) $(FLOW_DIR)/tile_gds.py)

# Views of the ECO tile for the top, one corner a session and without the
# fast corner beside the slow one, as the flow writes them.
eco-tile-abstract: eco-tile-final
	$(call stage,$(ECO_TILE_DIR),abstract,$(ECO_TILE_DIR)/final.def $(ECO_TILE_DIR)/final_slow.spef \
	  $(ECO_TILE_DIR)/final_fast.spef $(ECO_TILE_DIR)/final_typ.spef $(ECO_TILE_SETUP) \
	  $(FLOW_DIR)/tile_abstract.tcl,,\
	  $(ECO_TILE_DIR)/$(TILE)_typ.lib,\
	  grep -v '^set_driving_cell' $(TILE_SDC) > $(ECO_TILE_DIR)/$(TILE).views.sdc && \
	  export $(TILE_ENV) KIT_SETTINGS=$(ECO_SETTINGS) SDC_FILE=$(ECO_TILE_DIR)/$(TILE).views.sdc \
	    IN_ODB=$(ECO_TILE_DIR)/final.odb && \
	  VIEW_LIBRARY=$(TILE)_slow OUT_LIB=$(ECO_TILE_DIR)/$(TILE)_slow.lib SPEF=$(ECO_TILE_DIR)/final_slow.spef \
	    OUT_LEF=$(ECO_TILE_DIR)/$(TILE).lef $(PNR_RUN) $(FLOW_DIR)/tile_abstract.tcl && \
	  VIEW_LIBRARY=$(TILE)_fast OUT_LIB=$(ECO_TILE_DIR)/$(TILE)_fast.lib SPEF=$(ECO_TILE_DIR)/final_fast.spef \
	    CORNER_LIBS="$(TILE_FAST_LIBS)" $(PNR_RUN) $(FLOW_DIR)/tile_abstract.tcl && \
	  VIEW_LIBRARY=$(TILE)_typ OUT_LIB=$(ECO_TILE_DIR)/$(TILE)_typ.lib SPEF=$(ECO_TILE_DIR)/final_typ.spef \
	    CORNER_LIBS="$(TILE_TYP_LIBS)" $(PNR_RUN) $(FLOW_DIR)/tile_abstract.tcl)

eco-tile-changes: eco-tile-final
	@python3 eco/eco_changes.py $(TILE_DIR)/final.def $(ECO_TILE_DIR)/final.def $(ECO_TILE_DIR)/replaced.tsv \
	  $(ECO_TILE_DIR)/changes.tsv

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The top takes the ECO tile's abstract, timing views and GDS.
ECO_TOP_LEFS      := $(filter-out $(TILE_LEF),$(TOP_LEFS)) $(ECO_TILE_DIR)/$(TILE).lef
ECO_TOP_LIBS_SLOW := $(filter-out $(TILE_LIB_SLOW),$(TOP_LIBS_SLOW)) $(ECO_TILE_DIR)/$(TILE)_slow.lib
ECO_TOP_LIBS_FAST := $(filter-out $(TILE_LIB_FAST),$(TOP_LIBS_FAST)) $(ECO_TILE_DIR)/$(TILE)_fast.lib
ECO_TOP_GDS_FILES := $(filter-out $(TILE_GDS),$(TOP_GDS_FILES)) $(ECO_TILE_DIR)/final.gds

ECO_TOP_ENV = $(TOP_ENV) TOP_LEFS="$(ECO_TOP_LEFS)" TOP_LIBS_SLOW="$(ECO_TOP_LIBS_SLOW)" \
              TOP_LIBS_FAST="$(ECO_TOP_LIBS_FAST)" KIT_SETTINGS=$(ECO_SETTINGS) ECO_LEVEL=top \
              ECO_DIR=$(ECO_TOP_DIR) REPORT_DIR=$(ECO_TOP_DIR)/reports
ECO_TOP_SETUP := $(ECO_TOP_LEFS) $(ECO_TOP_LIBS_SLOW) $(ECO_TOP_LIBS_FAST) $(TOP_SDC) $(KIT_SETTINGS) \
                 $(ECO_SETTINGS) flow/top/load.tcl eco/eco_load.tcl

eco-top: eco-top-gds eco-top-changes
	@python3 eco/check_banned.py $(ECO_SETTINGS) $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v \
	  $(ECO_TOP_DIR)/final.gds

eco-top-rules:
	$(call stage,$(ECO_TOP_DIR),rules,$(TILE_RULES_IN) $(ECO_SETTINGS) $(KIT_SETTINGS) $(FLOW_DIR)/tile_rules.py,\
	  $(TILE_RULES_SPREAD),\
	  $(ECO_TOP_DIR)/extraction_slow.rules,\
	  KIT_SETTINGS=$(ECO_SETTINGS) RULES_IN=$(TILE_RULES_IN) RULES_SPREAD="$(TILE_RULES_SPREAD)" \
	  RULES_DIR=$(ECO_TOP_DIR) python3 $(FLOW_DIR)/tile_rules.py)

eco-top-replace: $(ECO_TOP_FROZEN) eco-tile-abstract
	$(call stage,$(ECO_TOP_DIR),replace,$(ECO_TOP_START) $(ECO_TOP_SETUP) eco/eco_replace.tcl,\
	  $(TOP_GR_ADJUST_METAL2) $(TOP_GR_ADJUST_METAL3) $(TOP_GR_ADJUST_UPPER),\
	  $(ECO_TOP_DIR)/1_replace.odb,\
	  $(ECO_TOP_ENV) IN_ODB=$(ECO_TOP_START) OUT_ODB=$(ECO_TOP_DIR)/1_replace.odb \
	  OUT_DEF=$(ECO_TOP_DIR)/1_replace.def $(PNR_RUN) eco/eco_replace.tcl)
	@cat $(ECO_TOP_DIR)/reports/replace.summary.rpt $(ECO_TOP_DIR)/reports/replace.wns.rpt

eco-top-repair: eco-top-replace
	$(call stage,$(ECO_TOP_DIR),repair,$(ECO_TOP_DIR)/1_replace.odb $(ECO_TOP_SETUP) eco/eco_repair.tcl,\
	  $(TOP_GR_ADJUST_METAL2) $(TOP_GR_ADJUST_METAL3) $(TOP_GR_ADJUST_UPPER) \
	  $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN),\
	  $(ECO_TOP_DIR)/2_repair.odb,\
	  $(ECO_TOP_ENV) IN_ODB=$(ECO_TOP_DIR)/1_replace.odb OUT_ODB=$(ECO_TOP_DIR)/2_repair.odb \
	  OUT_DEF=$(ECO_TOP_DIR)/2_repair.def $(PNR_RUN) eco/eco_repair.tcl)
	@cat $(ECO_TOP_DIR)/reports/repair.wns.rpt $(ECO_TOP_DIR)/reports/repair.hold_cells.rpt

eco-top-route: eco-top-repair
	$(call stage,$(ECO_TOP_DIR),route,$(ECO_TOP_DIR)/2_repair.odb $(ECO_TOP_SETUP) eco/eco_route.tcl,\
	  Metal2 $(TOP_DIODE_CELL) $(TOP_ANTENNA_MARGIN),\
	  $(ECO_TOP_DIR)/3_route.odb,\
	  $(ECO_TOP_ENV) IN_ODB=$(ECO_TOP_DIR)/2_repair.odb OUT_ODB=$(ECO_TOP_DIR)/3_route.odb \
	  OUT_DEF=$(ECO_TOP_DIR)/3_route.def ROUTE_BOTTOM_LAYER=Metal2 $(PNR_RUN) eco/eco_route.tcl)
	@grep -h "antenna violations" $(ECO_TOP_DIR)/logs/route.log

eco-top-repair-routed: eco-top-route eco-top-rules
	$(call stage,$(ECO_TOP_DIR),repair_routed,$(ECO_TOP_DIR)/3_route.odb $(ECO_TOP_DIR)/extraction_slow.rules \
	  $(ECO_TOP_DIR)/extraction_fast.rules $(ECO_TOP_SETUP) eco/eco_repair_routed.tcl,\
	  $(TOP_GR_ADJUST_METAL2) $(TOP_GR_ADJUST_METAL3) $(TOP_GR_ADJUST_UPPER) \
	  $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) Metal2 $(TOP_DIODE_CELL) $(TOP_ANTENNA_MARGIN),\
	  $(ECO_TOP_DIR)/4_repair_routed.odb,\
	  $(ECO_TOP_ENV) IN_ODB=$(ECO_TOP_DIR)/3_route.odb OUT_ODB=$(ECO_TOP_DIR)/4_repair_routed.odb \
	  OUT_DEF=$(ECO_TOP_DIR)/4_repair_routed.def RULES_DIR=$(ECO_TOP_DIR) ROUTE_BOTTOM_LAYER=Metal2 \
	  $(PNR_RUN) eco/eco_repair_routed.tcl)
	@cat $(ECO_TOP_DIR)/reports/routed.before.wns.rpt
	@grep -h "routed repair:" $(ECO_TOP_DIR)/logs/repair_routed.log

eco-top-final: eco-top-repair-routed
	$(call stage,$(ECO_TOP_DIR),final,$(ECO_TOP_DIR)/4_repair_routed.odb $(ECO_TOP_DIR)/extraction_slow.rules \
	  $(ECO_TOP_DIR)/extraction_fast.rules $(ECO_TOP_DIR)/extraction_typ.rules $(ECO_TOP_SETUP) \
	  eco/eco_final.tcl,\
	  $(TOP_FILL_CELLS),\
	  $(ECO_TOP_DIR)/final.def,\
	  $(ECO_TOP_ENV) IN_ODB=$(ECO_TOP_DIR)/4_repair_routed.odb OUT_ODB=$(ECO_TOP_DIR)/final.odb \
	  OUT_DEF=$(ECO_TOP_DIR)/final.def OUT_NETLIST=$(ECO_TOP_DIR)/final.v OUT_SPEF_DIR=$(ECO_TOP_DIR) \
	  RULES_DIR=$(ECO_TOP_DIR) $(PNR_RUN) eco/eco_final.tcl)
	@cat $(ECO_TOP_DIR)/reports/final.wns.rpt

eco-top-gds: eco-top-final eco-tile-gds
	$(call stage,$(ECO_TOP_DIR),gds,$(ECO_TOP_DIR)/final.def $(ECO_TOP_LEFS) $(ECO_TOP_GDS_FILES) flow/top/gds.py,,\
	  $(ECO_TOP_DIR)/final.gds,\
	  TOP_LEFS="$(ECO_TOP_LEFS)" GDS_CELL_FILES="$(ECO_TOP_GDS_FILES)" GDS_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  GDS_DEF=$(ECO_TOP_DIR)/final.def GDS_OUT=$(ECO_TOP_DIR)/final.gds $(GDS_RUN) flow/top/gds.py)

eco-top-changes: eco-top-final
	@python3 eco/eco_changes.py $(TOP_BUILD)/final.def $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/replaced.tsv \
	  $(ECO_TOP_DIR)/changes.tsv

# ----------------------------------------------------------------------------
# Banned cells at both levels
# ----------------------------------------------------------------------------
# The top's GDS holds the tile's own layout, so it shows both levels.
eco-check:
	@python3 eco/check_banned.py $(ECO_SETTINGS) $(ECO_TILE_DIR)/final.def $(ECO_TILE_DIR)/final.v \
	  $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/final.gds

# ----------------------------------------------------------------------------
# Picture of the routed ECO top
# ----------------------------------------------------------------------------
.PHONY: eco-top-image
eco-top-image: $(ECO_TOP_DIR)/final.png

$(ECO_TOP_DIR)/final.png: $(ECO_TOP_DIR)/final.def flow/top/image.tcl
	@echo "eco top: routed image"
	@TOP_LEFS="$(ECO_TOP_LEFS)" IMAGE_DEF=$(ECO_TOP_DIR)/final.def IMAGE_PNG=$@ IMAGE_ROUTING=1 \
	  IMAGE_WIDTH=$(TOP_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) flow/top/image.tcl > $(ECO_TOP_DIR)/logs/image_route.log 2>&1 || \
	  { tail -20 $(ECO_TOP_DIR)/logs/image_route.log; exit 1; }
