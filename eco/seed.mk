# ============================================================================
# seed.mk : functional ECO of the tile's seed hazard
# ============================================================================
# Included by the Makefile after eco/eco.mk. The ECO starts from the routed
# kit-update tile. rtl/ and tb/ stay as frozen, so the patches of eco/seed
# are applied to copies under build/eco_seed/src, which the seed sign-off
# configurations name.

SEED_BUILD    := $(BUILD)/eco_seed
SEED_SRC      := $(SEED_BUILD)/src
SEED_SYNTH    := $(SEED_BUILD)/synth
SEED_TILE_DIR := $(SEED_BUILD)/$(TILE)
SEED_TOP_DIR  := $(SEED_BUILD)/$(TOP)

SEED_PATCHES  := eco/seed/rtl.patch eco/seed/tb.patch
SEED_TILE_RTL := $(patsubst rtl/%,$(SEED_SRC)/rtl/%,$(TILE_RTL))

# Changed instances at most 1% of the tile's cells, and none in the top
SEED_TILE_SHARE := 0.01
SEED_TOP_SHARE  := 0

.PHONY: seed-src seed-synth seed-tile seed-top seed-check \
        seed-tile-rules seed-tile-edit seed-tile-route seed-tile-repair-routed seed-tile-final \
        seed-tile-gds seed-tile-abstract seed-tile-changes seed-tile-equiv \
        seed-top-views seed-top-gds seed-top-changes

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
seed-src:
	$(call stage,$(SEED_BUILD),src,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(SEED_PATCHES),,\
	  $(SEED_SRC)/rtl/orc_tile_scan.sv,\
	  rm -rf $(SEED_SRC) && mkdir -p $(SEED_SRC) && cp -r rtl tb $(SEED_SRC)/ && \
	  patch -p1 -d $(SEED_SRC) --no-backup-if-mismatch < eco/seed/rtl.patch && \
	  patch -p1 -d $(SEED_SRC) --no-backup-if-mismatch < eco/seed/tb.patch)

# Reference synthesis of the patched tile, for the equivalence check of
# sign-off. The layout keeps the kit-update netlist with the edit.
seed-synth: seed-src
	$(call stage,$(SEED_SYNTH),synth,$(SEED_TILE_RTL) $(SYNTH_SCRIPT) $(TILE_SDC) $(KIT_SETTINGS) tools/tools.mk,\
	  $(TILE) $(SYNTH_EFFORT),\
	  $(SEED_SYNTH)/synth.v,\
	  $(TILE_ENV) SYNTH_DIR=$(SEED_SYNTH) RTL_FILES="$(SEED_TILE_RTL)" SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_RUN))
	@cat $(SEED_SYNTH)/synth.results.rpt

# ----------------------------------------------------------------------------
# Search tile
# ----------------------------------------------------------------------------
SEED_TILE_ENV   = $(TILE_LATE_ENV) KIT_SETTINGS=$(ECO_SETTINGS) ECO_LEVEL=tile ECO_DIR=$(SEED_TILE_DIR) \
                  REPORT_DIR=$(SEED_TILE_DIR)/reports
SEED_TILE_START := $(ECO_TILE_DIR)/final.odb

seed-tile: seed-tile-gds seed-tile-abstract seed-tile-changes seed-tile-equiv
	@python3 eco/check_banned.py $(ECO_SETTINGS) $(SEED_TILE_DIR)/final.def $(SEED_TILE_DIR)/final.v \
	  $(SEED_TILE_DIR)/final.gds

seed-tile-rules:
	$(call stage,$(SEED_TILE_DIR),rules,$(TILE_RULES_IN) $(ECO_SETTINGS) $(KIT_SETTINGS) $(FLOW_DIR)/tile_rules.py,\
	  $(TILE_RULES_SPREAD),\
	  $(SEED_TILE_DIR)/extraction_slow.rules,\
	  KIT_SETTINGS=$(ECO_SETTINGS) RULES_IN=$(TILE_RULES_IN) RULES_SPREAD="$(TILE_RULES_SPREAD)" \
	  RULES_DIR=$(SEED_TILE_DIR) python3 $(FLOW_DIR)/tile_rules.py)

seed-tile-edit: eco-tile-final
	$(call stage,$(SEED_TILE_DIR),edit,$(SEED_TILE_START) $(ECO_TILE_SETUP) eco/seed/seed_edit.tcl,\
	  $(TILE_GR_ADJUST_METAL2) $(TILE_GR_ADJUST_METAL3) $(TILE_GR_ADJUST_UPPER),\
	  $(SEED_TILE_DIR)/1_edit.odb,\
	  $(SEED_TILE_ENV) IN_ODB=$(SEED_TILE_START) OUT_ODB=$(SEED_TILE_DIR)/1_edit.odb \
	  OUT_DEF=$(SEED_TILE_DIR)/1_edit.def GR_ADJUST_METAL2=$(TILE_GR_ADJUST_METAL2) \
	  GR_ADJUST_METAL3=$(TILE_GR_ADJUST_METAL3) GR_ADJUST_UPPER=$(TILE_GR_ADJUST_UPPER) \
	  $(PNR_RUN) eco/seed/seed_edit.tcl)
	@grep -h "seed edit:" $(SEED_TILE_DIR)/logs/edit.log
	@cat $(SEED_TILE_DIR)/reports/edit.wns.rpt

seed-tile-route: seed-tile-edit
	$(call stage,$(SEED_TILE_DIR),route,$(SEED_TILE_DIR)/1_edit.odb $(ECO_TILE_SETUP) eco/eco_route.tcl,\
	  Metal1 $(TILE_DIODE_CELL) $(TILE_ANTENNA_MARGIN),\
	  $(SEED_TILE_DIR)/2_route.odb,\
	  $(SEED_TILE_ENV) IN_ODB=$(SEED_TILE_DIR)/1_edit.odb OUT_ODB=$(SEED_TILE_DIR)/2_route.odb \
	  OUT_DEF=$(SEED_TILE_DIR)/2_route.def ROUTE_BOTTOM_LAYER=Metal1 DIODE_CELL=$(TILE_DIODE_CELL) \
	  ANTENNA_MARGIN=$(TILE_ANTENNA_MARGIN) $(PNR_RUN) eco/eco_route.tcl)
	@grep -h "antenna violations" $(SEED_TILE_DIR)/logs/route.log

seed-tile-repair-routed: seed-tile-route seed-tile-rules
	$(call stage,$(SEED_TILE_DIR),repair_routed,$(SEED_TILE_DIR)/2_route.odb $(SEED_TILE_DIR)/extraction_slow.rules \
	  $(SEED_TILE_DIR)/extraction_fast.rules $(ECO_TILE_SETUP) eco/eco_repair_routed.tcl,\
	  $(TILE_GR_ADJUST_METAL2) $(TILE_GR_ADJUST_METAL3) $(TILE_GR_ADJUST_UPPER) \
	  $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN) Metal1 $(TILE_DIODE_CELL) $(TILE_ANTENNA_MARGIN),\
	  $(SEED_TILE_DIR)/3_repair_routed.odb,\
	  $(SEED_TILE_ENV) IN_ODB=$(SEED_TILE_DIR)/2_route.odb OUT_ODB=$(SEED_TILE_DIR)/3_repair_routed.odb \
	  OUT_DEF=$(SEED_TILE_DIR)/3_repair_routed.def RULES_DIR=$(SEED_TILE_DIR) \
	  GR_ADJUST_METAL2=$(TILE_GR_ADJUST_METAL2) GR_ADJUST_METAL3=$(TILE_GR_ADJUST_METAL3) \
	  GR_ADJUST_UPPER=$(TILE_GR_ADJUST_UPPER) SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
	  ROUTE_BOTTOM_LAYER=Metal1 DIODE_CELL=$(TILE_DIODE_CELL) ANTENNA_MARGIN=$(TILE_ANTENNA_MARGIN) \
	  $(PNR_RUN) eco/eco_repair_routed.tcl)
	@cat $(SEED_TILE_DIR)/reports/routed.before.wns.rpt
	@grep -h "routed repair:" $(SEED_TILE_DIR)/logs/repair_routed.log

seed-tile-final: seed-tile-repair-routed
	$(call stage,$(SEED_TILE_DIR),final,$(SEED_TILE_DIR)/3_repair_routed.odb $(SEED_TILE_DIR)/extraction_slow.rules \
	  $(SEED_TILE_DIR)/extraction_fast.rules $(SEED_TILE_DIR)/extraction_typ.rules $(ECO_TILE_SETUP) \
	  eco/eco_final.tcl,\
	  $(TILE_FILL_CELLS),\
	  $(SEED_TILE_DIR)/final.def,\
	  $(SEED_TILE_ENV) IN_ODB=$(SEED_TILE_DIR)/3_repair_routed.odb OUT_ODB=$(SEED_TILE_DIR)/final.odb \
	  OUT_DEF=$(SEED_TILE_DIR)/final.def OUT_NETLIST=$(SEED_TILE_DIR)/final.v OUT_SPEF_DIR=$(SEED_TILE_DIR) \
	  RULES_DIR=$(SEED_TILE_DIR) FILL_CELLS="$(TILE_FILL_CELLS)" $(PNR_RUN) eco/eco_final.tcl)
	@cat $(SEED_TILE_DIR)/reports/final.wns.rpt

seed-tile-gds: seed-tile-final
	$(call stage,$(SEED_TILE_DIR),gds,$(SEED_TILE_DIR)/final.def $(TILE_GDS_FILES) $(FLOW_DIR)/tile_gds.py,,\
	  $(SEED_TILE_DIR)/final.gds,\
	  GDS_CELL_FILES="$(TILE_GDS_FILES)" GDS_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(foreach m,$(TILE_BANKS),$(SRAM_DIR)/lef/$(m).lef)" \
	  GDS_DEF=$(SEED_TILE_DIR)/final.def GDS_OUT=$(SEED_TILE_DIR)/final.gds $(GDS_RUN) $(FLOW_DIR)/tile_gds.py)

# Views for the top, one corner a session, as the kit-update tile's
seed-tile-abstract: seed-tile-final
	$(call stage,$(SEED_TILE_DIR),abstract,$(SEED_TILE_DIR)/final.def $(SEED_TILE_DIR)/final_slow.spef \
	  $(SEED_TILE_DIR)/final_fast.spef $(SEED_TILE_DIR)/final_typ.spef $(ECO_TILE_SETUP) \
	  $(FLOW_DIR)/tile_abstract.tcl,,\
	  $(SEED_TILE_DIR)/$(TILE)_typ.lib,\
	  grep -v '^set_driving_cell' $(TILE_SDC) > $(SEED_TILE_DIR)/$(TILE).views.sdc && \
	  export $(TILE_ENV) KIT_SETTINGS=$(ECO_SETTINGS) SDC_FILE=$(SEED_TILE_DIR)/$(TILE).views.sdc \
	    IN_ODB=$(SEED_TILE_DIR)/final.odb && \
	  VIEW_LIBRARY=$(TILE)_slow OUT_LIB=$(SEED_TILE_DIR)/$(TILE)_slow.lib SPEF=$(SEED_TILE_DIR)/final_slow.spef \
	    OUT_LEF=$(SEED_TILE_DIR)/$(TILE).lef $(PNR_RUN) $(FLOW_DIR)/tile_abstract.tcl && \
	  VIEW_LIBRARY=$(TILE)_fast OUT_LIB=$(SEED_TILE_DIR)/$(TILE)_fast.lib SPEF=$(SEED_TILE_DIR)/final_fast.spef \
	    CORNER_LIBS="$(TILE_FAST_LIBS)" $(PNR_RUN) $(FLOW_DIR)/tile_abstract.tcl && \
	  VIEW_LIBRARY=$(TILE)_typ OUT_LIB=$(SEED_TILE_DIR)/$(TILE)_typ.lib SPEF=$(SEED_TILE_DIR)/final_typ.spef \
	    CORNER_LIBS="$(TILE_TYP_LIBS)" $(PNR_RUN) $(FLOW_DIR)/tile_abstract.tcl)

# Changed instances against the kit-update tile, which is the 1.0 hand-off
seed-tile-changes: seed-tile-final
	@python3 eco/eco_changes.py --max-share $(SEED_TILE_SHARE) $(ECO_TILE_DIR)/final.def \
	  $(SEED_TILE_DIR)/final.def $(SEED_TILE_DIR)/replaced.tsv $(SEED_TILE_DIR)/changes.tsv

# The routed netlist against the patched RTL
seed-tile-equiv: seed-tile-final seed-synth
	$(call stage,$(SEED_TILE_DIR),equiv,$(SEED_TILE_DIR)/final.v $(SEED_SYNTH)/synth_stages/ladder.txt \
	  $(SEED_TILE_RTL) tools/equiv.py tools/tools.mk,,\
	  $(SEED_TILE_DIR)/equiv/report.json,\
	  $(EQUIV_RUN) $(SEED_TILE_DIR)/equiv $(TILE) $(SEED_TILE_DIR)/final.v $(SEED_SYNTH)/synth_stages \
	    "$(SLOW_LIB) $(foreach m,$(TILE_BANKS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)" -- $(SEED_TILE_RTL))
	@tail -1 $(SEED_TILE_DIR)/equiv/equiv.log

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The top keeps the kit-update netlist, placement and wires. Its database is
# read again with the new tile's abstract, and its GDS merged again with the
# new tile's layout. Sign-off times it with the new tile's views.
SEED_TOP_LEFS      := $(filter-out $(ECO_TILE_DIR)/$(TILE).lef,$(ECO_TOP_LEFS)) $(SEED_TILE_DIR)/$(TILE).lef
SEED_TOP_GDS_FILES := $(filter-out $(ECO_TILE_DIR)/final.gds,$(ECO_TOP_GDS_FILES)) $(SEED_TILE_DIR)/final.gds
SEED_TOP_KEPT      := final.def final.v final_slow.spef final_typ.spef final_fast.spef \
                      extraction_slow.rules extraction_typ.rules extraction_fast.rules

seed-top: seed-top-gds seed-top-changes
	@python3 eco/check_banned.py $(ECO_SETTINGS) $(SEED_TOP_DIR)/final.def $(SEED_TOP_DIR)/final.v \
	  $(SEED_TOP_DIR)/final.gds

seed-top-views: eco-top-final seed-tile-abstract
	$(call stage,$(SEED_TOP_DIR),views,$(addprefix $(ECO_TOP_DIR)/,$(SEED_TOP_KEPT)) $(SEED_TOP_LEFS) \
	  eco/seed/seed_top.tcl,,\
	  $(SEED_TOP_DIR)/final.odb,\
	  cp $(addprefix $(ECO_TOP_DIR)/,$(SEED_TOP_KEPT)) $(SEED_TOP_DIR)/ && \
	  THREADS=$(THREADS) TOP_LEFS="$(SEED_TOP_LEFS)" IN_DEF=$(SEED_TOP_DIR)/final.def \
	    OUT_ODB=$(SEED_TOP_DIR)/final.odb $(PNR_RUN) eco/seed/seed_top.tcl)

seed-top-gds: seed-top-views seed-tile-gds
	$(call stage,$(SEED_TOP_DIR),gds,$(SEED_TOP_DIR)/final.def $(SEED_TOP_LEFS) $(SEED_TOP_GDS_FILES) flow/top/gds.py,,\
	  $(SEED_TOP_DIR)/final.gds,\
	  TOP_LEFS="$(SEED_TOP_LEFS)" GDS_CELL_FILES="$(SEED_TOP_GDS_FILES)" GDS_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  GDS_DEF=$(SEED_TOP_DIR)/final.def GDS_OUT=$(SEED_TOP_DIR)/final.gds $(GDS_RUN) flow/top/gds.py)

seed-top-changes: seed-top-views
	@printf 'instance\tbanned cell\tdirect inputs\tnew cells\n' > $(SEED_TOP_DIR)/replaced.tsv
	@python3 eco/eco_changes.py --max-share $(SEED_TOP_SHARE) $(ECO_TOP_DIR)/final.def \
	  $(SEED_TOP_DIR)/final.def $(SEED_TOP_DIR)/replaced.tsv $(SEED_TOP_DIR)/changes.tsv

# ----------------------------------------------------------------------------
# Banned cells at both levels
# ----------------------------------------------------------------------------
seed-check:
	@python3 eco/check_banned.py $(ECO_SETTINGS) $(SEED_TILE_DIR)/final.def $(SEED_TILE_DIR)/final.v \
	  $(SEED_TOP_DIR)/final.def $(SEED_TOP_DIR)/final.v $(SEED_TOP_DIR)/final.gds

# ----------------------------------------------------------------------------
# Picture of the routed seed-ECO top
# ----------------------------------------------------------------------------
.PHONY: seed-top-image
seed-top-image: $(SEED_TOP_DIR)/final.png

$(SEED_TOP_DIR)/final.png: $(SEED_TOP_DIR)/final.def flow/top/image.tcl
	@echo "seed top: routed image"
	@TOP_LEFS="$(SEED_TOP_LEFS)" IMAGE_DEF=$(SEED_TOP_DIR)/final.def IMAGE_PNG=$@ IMAGE_ROUTING=1 \
	  IMAGE_WIDTH=$(TOP_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) flow/top/image.tcl > $(SEED_TOP_DIR)/logs/image_route.log 2>&1 || \
	  { tail -20 $(SEED_TOP_DIR)/logs/image_route.log; exit 1; }
