# ============================================================================
# spare.mk : spare-cell ECO of the tile and the top
# ============================================================================
# Included by the Makefile after eco/seed.mk. Both levels start from the
# routed seed-ECO layouts and keep their outline, pins, macros, clock tree
# and power grid. The tile's spares change its views in timing only, so the
# top reads the new abstract in place of the seed tile's.

SPARE_BUILD    := $(BUILD)/eco_spare
SPARE_TILE_DIR := $(SPARE_BUILD)/$(TILE)
SPARE_TOP_DIR  := $(SPARE_BUILD)/$(TOP)

# ----------------------------------------------------------------------------
# Spare modules
# ----------------------------------------------------------------------------
# Staggered grid from the core's lower left plus half a pitch, every other
# row shifted by half a column. Each tie cell drives at most the Liberty
# fanout limit, so a module carries as many tielo cells as that needs, and
# one tiehi with its output open.
SPARE_PITCH_X    ?= 150
SPARE_PITCH_Y    ?= 130
SPARE_HALO       ?= 20
SPARE_TIE_FANOUT ?= 8
SPARE_MODULE     ?= sg13g2_inv_2:2 sg13g2_inv_4:1 sg13g2_nand2_2:2 sg13g2_nor2_2:2 sg13g2_and2_2:2 \
                    sg13g2_or2_2:2 sg13g2_a21o_2:2 sg13g2_a21oi_2:1 sg13g2_xor2_1:1 sg13g2_xnor2_1:1 \
                    sg13g2_mux2_2:1 sg13g2_buf_4:2 sg13g2_sdfrbpq_1:1

SPARE_SETTINGS = SPARE_PITCH_X=$(SPARE_PITCH_X) SPARE_PITCH_Y=$(SPARE_PITCH_Y) SPARE_HALO=$(SPARE_HALO) \
                 SPARE_TIE_FANOUT=$(SPARE_TIE_FANOUT) SPARE_MODULE="$(SPARE_MODULE)"
SPARE_KEY      = $(SPARE_PITCH_X) $(SPARE_PITCH_Y) $(SPARE_HALO) $(SPARE_TIE_FANOUT) $(SPARE_MODULE)

# Changed instances: the spares (4.1% of the tile's instances, 3.3% of the
# top's) and most of a point for the routed repair
SPARE_TILE_SHARE := 0.07
SPARE_TOP_SHARE  := 0.06

SPARE_CHECK = python3 eco/spare/spare_check.py --lef $(SC_LEF) --fanout $(SPARE_TIE_FANOUT) \
              --module "$(SPARE_MODULE)"

.PHONY: spare-tile spare-top spare-check \
        spare-tile-rules spare-tile-start spare-tile-place spare-tile-route spare-tile-repair-routed \
        spare-tile-final spare-tile-gds spare-tile-abstract spare-tile-changes spare-tile-list \
        spare-top-rules spare-top-start spare-top-place spare-top-route spare-top-repair-routed \
        spare-top-final spare-top-gds spare-top-changes spare-top-list spare-top-image

# ----------------------------------------------------------------------------
# Search tile
# ----------------------------------------------------------------------------
SPARE_TILE_ENV   = $(TILE_LATE_ENV) KIT_SETTINGS=$(ECO_SETTINGS) ECO_LEVEL=tile ECO_DIR=$(SPARE_TILE_DIR) \
                   REPORT_DIR=$(SPARE_TILE_DIR)/reports
SPARE_TILE_START := $(SEED_TILE_DIR)/final.odb

spare-tile: spare-tile-start spare-tile-gds spare-tile-abstract spare-tile-changes spare-tile-list
	@python3 eco/check_banned.py $(ECO_SETTINGS) $(SPARE_TILE_DIR)/final.def $(SPARE_TILE_DIR)/final.v \
	  $(SPARE_TILE_DIR)/final.gds

spare-tile-rules:
	$(call stage,$(SPARE_TILE_DIR),rules,$(TILE_RULES_IN) $(ECO_SETTINGS) $(KIT_SETTINGS) $(FLOW_DIR)/tile_rules.py,\
	  $(TILE_RULES_SPREAD),\
	  $(SPARE_TILE_DIR)/extraction_slow.rules,\
	  KIT_SETTINGS=$(ECO_SETTINGS) RULES_IN=$(TILE_RULES_IN) RULES_SPREAD="$(TILE_RULES_SPREAD)" \
	  RULES_DIR=$(SPARE_TILE_DIR) python3 $(FLOW_DIR)/tile_rules.py)

# Timing of the seed tile on its own extracted wires
spare-tile-start: seed-tile-final
	$(call stage,$(SPARE_TILE_DIR),start,$(SPARE_TILE_START) $(SEED_TILE_DIR)/final_slow.spef \
	  $(SEED_TILE_DIR)/final_fast.spef $(ECO_TILE_SETUP) eco/spare/spare_start.tcl,,\
	  $(SPARE_TILE_DIR)/reports/start.wns.rpt,\
	  $(SPARE_TILE_ENV) IN_ODB=$(SPARE_TILE_START) START_SPEF_DIR=$(SEED_TILE_DIR) \
	  $(PNR_RUN) eco/spare/spare_start.tcl)
	@cat $(SPARE_TILE_DIR)/reports/start.wns.rpt

spare-tile-place: seed-tile-final
	$(call stage,$(SPARE_TILE_DIR),place,$(SPARE_TILE_START) $(ECO_TILE_SETUP) eco/spare/spare_place.tcl,\
	  $(SPARE_KEY) $(TILE_GR_ADJUST_METAL2) $(TILE_GR_ADJUST_METAL3) $(TILE_GR_ADJUST_UPPER),\
	  $(SPARE_TILE_DIR)/1_place.odb,\
	  $(SPARE_TILE_ENV) $(SPARE_SETTINGS) IN_ODB=$(SPARE_TILE_START) OUT_ODB=$(SPARE_TILE_DIR)/1_place.odb \
	  OUT_DEF=$(SPARE_TILE_DIR)/1_place.def GR_ADJUST_METAL2=$(TILE_GR_ADJUST_METAL2) \
	  GR_ADJUST_METAL3=$(TILE_GR_ADJUST_METAL3) GR_ADJUST_UPPER=$(TILE_GR_ADJUST_UPPER) \
	  $(PNR_RUN) eco/spare/spare_place.tcl)
	@cat $(SPARE_TILE_DIR)/reports/place.summary.rpt

spare-tile-route: spare-tile-place
	$(call stage,$(SPARE_TILE_DIR),route,$(SPARE_TILE_DIR)/1_place.odb $(ECO_TILE_SETUP) eco/eco_route.tcl,\
	  Metal1 $(TILE_DIODE_CELL) $(TILE_ANTENNA_MARGIN),\
	  $(SPARE_TILE_DIR)/2_route.odb,\
	  $(SPARE_TILE_ENV) IN_ODB=$(SPARE_TILE_DIR)/1_place.odb OUT_ODB=$(SPARE_TILE_DIR)/2_route.odb \
	  OUT_DEF=$(SPARE_TILE_DIR)/2_route.def ROUTE_BOTTOM_LAYER=Metal1 DIODE_CELL=$(TILE_DIODE_CELL) \
	  ANTENNA_MARGIN=$(TILE_ANTENNA_MARGIN) $(PNR_RUN) eco/eco_route.tcl)
	@grep -h "antenna violations" $(SPARE_TILE_DIR)/logs/route.log

spare-tile-repair-routed: spare-tile-route spare-tile-rules
	$(call stage,$(SPARE_TILE_DIR),repair_routed,$(SPARE_TILE_DIR)/2_route.odb $(SPARE_TILE_DIR)/extraction_slow.rules \
	  $(SPARE_TILE_DIR)/extraction_fast.rules $(ECO_TILE_SETUP) eco/eco_repair_routed.tcl,\
	  $(TILE_GR_ADJUST_METAL2) $(TILE_GR_ADJUST_METAL3) $(TILE_GR_ADJUST_UPPER) \
	  $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN) Metal1 $(TILE_DIODE_CELL) $(TILE_ANTENNA_MARGIN),\
	  $(SPARE_TILE_DIR)/3_repair_routed.odb,\
	  $(SPARE_TILE_ENV) IN_ODB=$(SPARE_TILE_DIR)/2_route.odb OUT_ODB=$(SPARE_TILE_DIR)/3_repair_routed.odb \
	  OUT_DEF=$(SPARE_TILE_DIR)/3_repair_routed.def RULES_DIR=$(SPARE_TILE_DIR) \
	  GR_ADJUST_METAL2=$(TILE_GR_ADJUST_METAL2) GR_ADJUST_METAL3=$(TILE_GR_ADJUST_METAL3) \
	  GR_ADJUST_UPPER=$(TILE_GR_ADJUST_UPPER) SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
	  ROUTE_BOTTOM_LAYER=Metal1 DIODE_CELL=$(TILE_DIODE_CELL) ANTENNA_MARGIN=$(TILE_ANTENNA_MARGIN) \
	  $(PNR_RUN) eco/eco_repair_routed.tcl)
	@cat $(SPARE_TILE_DIR)/reports/routed.before.wns.rpt
	@grep -h "routed repair:" $(SPARE_TILE_DIR)/logs/repair_routed.log

spare-tile-final: spare-tile-repair-routed
	$(call stage,$(SPARE_TILE_DIR),final,$(SPARE_TILE_DIR)/3_repair_routed.odb $(SPARE_TILE_DIR)/extraction_slow.rules \
	  $(SPARE_TILE_DIR)/extraction_fast.rules $(SPARE_TILE_DIR)/extraction_typ.rules $(ECO_TILE_SETUP) \
	  eco/eco_final.tcl,\
	  $(TILE_FILL_CELLS),\
	  $(SPARE_TILE_DIR)/final.def,\
	  $(SPARE_TILE_ENV) IN_ODB=$(SPARE_TILE_DIR)/3_repair_routed.odb OUT_ODB=$(SPARE_TILE_DIR)/final.odb \
	  OUT_DEF=$(SPARE_TILE_DIR)/final.def OUT_NETLIST=$(SPARE_TILE_DIR)/final.v OUT_SPEF_DIR=$(SPARE_TILE_DIR) \
	  RULES_DIR=$(SPARE_TILE_DIR) FILL_CELLS="$(TILE_FILL_CELLS)" $(PNR_RUN) eco/eco_final.tcl)
	@cat $(SPARE_TILE_DIR)/reports/final.wns.rpt

spare-tile-gds: spare-tile-final
	$(call stage,$(SPARE_TILE_DIR),gds,$(SPARE_TILE_DIR)/final.def $(TILE_GDS_FILES) $(FLOW_DIR)/tile_gds.py,,\
	  $(SPARE_TILE_DIR)/final.gds,\
	  GDS_CELL_FILES="$(TILE_GDS_FILES)" GDS_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(foreach m,$(TILE_BANKS),$(SRAM_DIR)/lef/$(m).lef)" \
	  GDS_DEF=$(SPARE_TILE_DIR)/final.def GDS_OUT=$(SPARE_TILE_DIR)/final.gds $(GDS_RUN) $(FLOW_DIR)/tile_gds.py)

# Views for the top, one corner a session, as the seed tile's
spare-tile-abstract: spare-tile-final
	$(call stage,$(SPARE_TILE_DIR),abstract,$(SPARE_TILE_DIR)/final.def $(SPARE_TILE_DIR)/final_slow.spef \
	  $(SPARE_TILE_DIR)/final_fast.spef $(SPARE_TILE_DIR)/final_typ.spef $(ECO_TILE_SETUP) \
	  $(FLOW_DIR)/tile_abstract.tcl,,\
	  $(SPARE_TILE_DIR)/$(TILE)_typ.lib,\
	  grep -v '^set_driving_cell' $(TILE_SDC) > $(SPARE_TILE_DIR)/$(TILE).views.sdc && \
	  export $(TILE_ENV) KIT_SETTINGS=$(ECO_SETTINGS) SDC_FILE=$(SPARE_TILE_DIR)/$(TILE).views.sdc \
	    IN_ODB=$(SPARE_TILE_DIR)/final.odb && \
	  VIEW_LIBRARY=$(TILE)_slow OUT_LIB=$(SPARE_TILE_DIR)/$(TILE)_slow.lib SPEF=$(SPARE_TILE_DIR)/final_slow.spef \
	    OUT_LEF=$(SPARE_TILE_DIR)/$(TILE).lef $(PNR_RUN) $(FLOW_DIR)/tile_abstract.tcl && \
	  VIEW_LIBRARY=$(TILE)_fast OUT_LIB=$(SPARE_TILE_DIR)/$(TILE)_fast.lib SPEF=$(SPARE_TILE_DIR)/final_fast.spef \
	    CORNER_LIBS="$(TILE_FAST_LIBS)" $(PNR_RUN) $(FLOW_DIR)/tile_abstract.tcl && \
	  VIEW_LIBRARY=$(TILE)_typ OUT_LIB=$(SPARE_TILE_DIR)/$(TILE)_typ.lib SPEF=$(SPARE_TILE_DIR)/final_typ.spef \
	    CORNER_LIBS="$(TILE_TYP_LIBS)" $(PNR_RUN) $(FLOW_DIR)/tile_abstract.tcl)

# Changed instances against the seed tile
spare-tile-changes: spare-tile-final
	@python3 eco/eco_changes.py --max-share $(SPARE_TILE_SHARE) $(SEED_TILE_DIR)/final.def \
	  $(SPARE_TILE_DIR)/final.def $(SPARE_TILE_DIR)/replaced.tsv $(SPARE_TILE_DIR)/changes.tsv

spare-tile-list: spare-tile-final
	@$(SPARE_CHECK) $(SEED_TILE_DIR)/final.def $(SPARE_TILE_DIR)/final.def $(SPARE_TILE_DIR)/spares.tsv

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The start is timed with the seed tile's views, and every later stage with
# the spare tile's.
SPARE_TOP_START       := $(SEED_TOP_DIR)/final.odb
SPARE_START_LIBS_SLOW := $(filter-out $(ECO_TILE_DIR)/$(TILE)_slow.lib,$(ECO_TOP_LIBS_SLOW)) \
                         $(SEED_TILE_DIR)/$(TILE)_slow.lib
SPARE_START_LIBS_FAST := $(filter-out $(ECO_TILE_DIR)/$(TILE)_fast.lib,$(ECO_TOP_LIBS_FAST)) \
                         $(SEED_TILE_DIR)/$(TILE)_fast.lib
SPARE_TOP_LEFS        := $(filter-out $(SEED_TILE_DIR)/$(TILE).lef,$(SEED_TOP_LEFS)) $(SPARE_TILE_DIR)/$(TILE).lef
SPARE_TOP_LIBS_SLOW   := $(filter-out $(SEED_TILE_DIR)/$(TILE)_slow.lib,$(SPARE_START_LIBS_SLOW)) \
                         $(SPARE_TILE_DIR)/$(TILE)_slow.lib
SPARE_TOP_LIBS_FAST   := $(filter-out $(SEED_TILE_DIR)/$(TILE)_fast.lib,$(SPARE_START_LIBS_FAST)) \
                         $(SPARE_TILE_DIR)/$(TILE)_fast.lib
SPARE_TOP_GDS_FILES   := $(filter-out $(SEED_TILE_DIR)/final.gds,$(SEED_TOP_GDS_FILES)) $(SPARE_TILE_DIR)/final.gds

SPARE_TOP_ENV = $(TOP_ENV) TOP_LEFS="$(SPARE_TOP_LEFS)" TOP_LIBS_SLOW="$(SPARE_TOP_LIBS_SLOW)" \
                TOP_LIBS_FAST="$(SPARE_TOP_LIBS_FAST)" KIT_SETTINGS=$(ECO_SETTINGS) ECO_LEVEL=top \
                ECO_DIR=$(SPARE_TOP_DIR) REPORT_DIR=$(SPARE_TOP_DIR)/reports
SPARE_TOP_SETUP := $(SPARE_TOP_LEFS) $(SPARE_TOP_LIBS_SLOW) $(SPARE_TOP_LIBS_FAST) $(TOP_SDC) $(KIT_SETTINGS) \
                   $(ECO_SETTINGS) flow/top/load.tcl eco/eco_load.tcl

spare-top: spare-top-start spare-top-gds spare-top-changes spare-top-list spare-top-image
	@python3 eco/check_banned.py $(ECO_SETTINGS) $(SPARE_TOP_DIR)/final.def $(SPARE_TOP_DIR)/final.v \
	  $(SPARE_TOP_DIR)/final.gds

spare-top-rules:
	$(call stage,$(SPARE_TOP_DIR),rules,$(TOP_RULES_IN) $(ECO_SETTINGS) $(KIT_SETTINGS) $(FLOW_DIR)/tile_rules.py,\
	  $(TOP_RULES_SPREAD),\
	  $(SPARE_TOP_DIR)/extraction_slow.rules,\
	  KIT_SETTINGS=$(ECO_SETTINGS) RULES_IN=$(TOP_RULES_IN) RULES_SPREAD="$(TOP_RULES_SPREAD)" \
	  RULES_DIR=$(SPARE_TOP_DIR) python3 $(FLOW_DIR)/tile_rules.py)

spare-top-start: seed-top-views seed-tile-abstract
	$(call stage,$(SPARE_TOP_DIR),start,$(SPARE_TOP_START) $(SEED_TOP_DIR)/final_slow.spef \
	  $(SEED_TOP_DIR)/final_fast.spef $(SEED_TOP_LEFS) $(SPARE_START_LIBS_SLOW) $(SPARE_START_LIBS_FAST) \
	  $(TOP_SDC) $(KIT_SETTINGS) $(ECO_SETTINGS) flow/top/load.tcl eco/eco_load.tcl eco/spare/spare_start.tcl,,\
	  $(SPARE_TOP_DIR)/reports/start.wns.rpt,\
	  $(SPARE_TOP_ENV) TOP_LEFS="$(SEED_TOP_LEFS)" TOP_LIBS_SLOW="$(SPARE_START_LIBS_SLOW)" \
	  TOP_LIBS_FAST="$(SPARE_START_LIBS_FAST)" IN_ODB=$(SPARE_TOP_START) START_SPEF_DIR=$(SEED_TOP_DIR) \
	  $(PNR_RUN) eco/spare/spare_start.tcl)
	@cat $(SPARE_TOP_DIR)/reports/start.wns.rpt

spare-top-place: seed-top-views spare-tile-abstract
	$(call stage,$(SPARE_TOP_DIR),place,$(SPARE_TOP_START) $(SPARE_TOP_SETUP) eco/spare/spare_place.tcl,\
	  $(SPARE_KEY) $(TOP_GR_ADJUST_METAL2) $(TOP_GR_ADJUST_METAL3) $(TOP_GR_ADJUST_UPPER),\
	  $(SPARE_TOP_DIR)/1_place.odb,\
	  $(SPARE_TOP_ENV) $(SPARE_SETTINGS) IN_ODB=$(SPARE_TOP_START) OUT_ODB=$(SPARE_TOP_DIR)/1_place.odb \
	  OUT_DEF=$(SPARE_TOP_DIR)/1_place.def $(PNR_RUN) eco/spare/spare_place.tcl)
	@cat $(SPARE_TOP_DIR)/reports/place.summary.rpt

spare-top-route: spare-top-place
	$(call stage,$(SPARE_TOP_DIR),route,$(SPARE_TOP_DIR)/1_place.odb $(SPARE_TOP_SETUP) eco/eco_route.tcl,\
	  Metal2 $(TOP_DIODE_CELL) $(TOP_ANTENNA_MARGIN),\
	  $(SPARE_TOP_DIR)/2_route.odb,\
	  $(SPARE_TOP_ENV) IN_ODB=$(SPARE_TOP_DIR)/1_place.odb OUT_ODB=$(SPARE_TOP_DIR)/2_route.odb \
	  OUT_DEF=$(SPARE_TOP_DIR)/2_route.def ROUTE_BOTTOM_LAYER=Metal2 $(PNR_RUN) eco/eco_route.tcl)
	@grep -h "antenna violations" $(SPARE_TOP_DIR)/logs/route.log

spare-top-repair-routed: spare-top-route spare-top-rules
	$(call stage,$(SPARE_TOP_DIR),repair_routed,$(SPARE_TOP_DIR)/2_route.odb $(SPARE_TOP_DIR)/extraction_slow.rules \
	  $(SPARE_TOP_DIR)/extraction_fast.rules $(SPARE_TOP_SETUP) eco/eco_repair_routed.tcl,\
	  $(TOP_GR_ADJUST_METAL2) $(TOP_GR_ADJUST_METAL3) $(TOP_GR_ADJUST_UPPER) \
	  $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) Metal2 $(TOP_DIODE_CELL) $(TOP_ANTENNA_MARGIN),\
	  $(SPARE_TOP_DIR)/3_repair_routed.odb,\
	  $(SPARE_TOP_ENV) IN_ODB=$(SPARE_TOP_DIR)/2_route.odb OUT_ODB=$(SPARE_TOP_DIR)/3_repair_routed.odb \
	  OUT_DEF=$(SPARE_TOP_DIR)/3_repair_routed.def RULES_DIR=$(SPARE_TOP_DIR) ROUTE_BOTTOM_LAYER=Metal2 \
	  $(PNR_RUN) eco/eco_repair_routed.tcl)
	@cat $(SPARE_TOP_DIR)/reports/routed.before.wns.rpt
	@grep -h "routed repair:" $(SPARE_TOP_DIR)/logs/repair_routed.log

spare-top-final: spare-top-repair-routed
	$(call stage,$(SPARE_TOP_DIR),final,$(SPARE_TOP_DIR)/3_repair_routed.odb $(SPARE_TOP_DIR)/extraction_slow.rules \
	  $(SPARE_TOP_DIR)/extraction_fast.rules $(SPARE_TOP_DIR)/extraction_typ.rules $(SPARE_TOP_SETUP) \
	  eco/eco_final.tcl,\
	  $(TOP_FILL_CELLS),\
	  $(SPARE_TOP_DIR)/final.def,\
	  $(SPARE_TOP_ENV) IN_ODB=$(SPARE_TOP_DIR)/3_repair_routed.odb OUT_ODB=$(SPARE_TOP_DIR)/final.odb \
	  OUT_DEF=$(SPARE_TOP_DIR)/final.def OUT_NETLIST=$(SPARE_TOP_DIR)/final.v OUT_SPEF_DIR=$(SPARE_TOP_DIR) \
	  RULES_DIR=$(SPARE_TOP_DIR) $(PNR_RUN) eco/eco_final.tcl)
	@cat $(SPARE_TOP_DIR)/reports/final.wns.rpt

spare-top-gds: spare-top-final spare-tile-gds
	$(call stage,$(SPARE_TOP_DIR),gds,$(SPARE_TOP_DIR)/final.def $(SPARE_TOP_LEFS) $(SPARE_TOP_GDS_FILES) flow/top/gds.py,,\
	  $(SPARE_TOP_DIR)/final.gds,\
	  TOP_LEFS="$(SPARE_TOP_LEFS)" GDS_CELL_FILES="$(SPARE_TOP_GDS_FILES)" GDS_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  GDS_DEF=$(SPARE_TOP_DIR)/final.def GDS_OUT=$(SPARE_TOP_DIR)/final.gds $(GDS_RUN) flow/top/gds.py)

# Changed instances against the seed top
spare-top-changes: spare-top-final
	@python3 eco/eco_changes.py --max-share $(SPARE_TOP_SHARE) $(SEED_TOP_DIR)/final.def \
	  $(SPARE_TOP_DIR)/final.def $(SPARE_TOP_DIR)/replaced.tsv $(SPARE_TOP_DIR)/changes.tsv

spare-top-list: spare-top-final
	@$(SPARE_CHECK) $(SEED_TOP_DIR)/final.def $(SPARE_TOP_DIR)/final.def $(SPARE_TOP_DIR)/spares.tsv

spare-top-image: spare-top-final
	$(call stage,$(SPARE_TOP_DIR),image_route,$(SPARE_TOP_DIR)/final.def $(SPARE_TOP_LEFS) flow/top/image.tcl,\
	  $(TOP_IMAGE_WIDTH),\
	  $(SPARE_TOP_DIR)/final.png,\
	  TOP_LEFS="$(SPARE_TOP_LEFS)" IMAGE_DEF=$(SPARE_TOP_DIR)/final.def IMAGE_PNG=$(SPARE_TOP_DIR)/final.png \
	  IMAGE_ROUTING=1 IMAGE_WIDTH=$(TOP_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) flow/top/image.tcl)

# ----------------------------------------------------------------------------
# Banned cells and spare ties at both levels
# ----------------------------------------------------------------------------
spare-check:
	@python3 eco/check_banned.py $(ECO_SETTINGS) $(SPARE_TILE_DIR)/final.def $(SPARE_TILE_DIR)/final.v \
	  $(SPARE_TOP_DIR)/final.def $(SPARE_TOP_DIR)/final.v $(SPARE_TOP_DIR)/final.gds
	@$(SPARE_CHECK) $(SEED_TILE_DIR)/final.def $(SPARE_TILE_DIR)/final.def $(SPARE_TILE_DIR)/spares.tsv
	@$(SPARE_CHECK) $(SEED_TOP_DIR)/final.def $(SPARE_TOP_DIR)/final.def $(SPARE_TOP_DIR)/spares.tsv

# ----------------------------------------------------------------------------
# Pictures of the spare modules
# ----------------------------------------------------------------------------
.PHONY: spare-pictures

spare-pictures: spare-tile-final spare-top-final
	@$(PYTHON_EXE) eco/spare/spare_picture.py $(SPARE_TILE_DIR)/final.def $(SPARE_TILE_DIR)/spares.png \
	  $(TECH_LEF) $(SC_LEF) $(foreach m,$(TILE_BANKS),$(SRAM_DIR)/lef/$(m).lef)
	@$(PYTHON_EXE) eco/spare/spare_picture.py $(SPARE_TOP_DIR)/final.def $(SPARE_TOP_DIR)/spares.png \
	  $(SPARE_TOP_LEFS)
