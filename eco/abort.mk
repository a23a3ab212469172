# ============================================================================
# abort.mk : metal-only ECO of the tile's frame abort
# ============================================================================
# Included by the Makefile after eco/spare.mk. The ECO starts from the
# routed spare tile and connects its spare gates. No instance is added,
# moved, resized or removed, fill included, so only metal and via shapes
# change. The patches of eco/abort go on top of those of eco/seed, in copies
# under build/eco_abort/src, which the abort sign-off configurations name.

ABORT_BUILD    := $(BUILD)/eco_abort
ABORT_SRC      := $(ABORT_BUILD)/src
ABORT_SYNTH    := $(ABORT_BUILD)/synth
ABORT_TILE_DIR := $(ABORT_BUILD)/$(TILE)
ABORT_TOP_DIR  := $(ABORT_BUILD)/$(TOP)

ABORT_PATCHES  := eco/abort/rtl.patch eco/abort/tb.patch
ABORT_TILE_RTL := $(patsubst rtl/%,$(ABORT_SRC)/rtl/%,$(TILE_RTL))

.PHONY: abort-src abort-synth abort-tile abort-top abort-check \
        abort-tile-edit abort-tile-route abort-tile-final abort-tile-gds abort-tile-abstract \
        abort-tile-changes abort-tile-equiv abort-tile-unequal abort-top-views abort-top-gds \
        abort-top-changes abort-top-image

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
abort-src:
	$(call stage,$(ABORT_BUILD),src,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(SEED_PATCHES) $(ABORT_PATCHES),,\
	  $(ABORT_SRC)/rtl/orc_tile_scan.sv,\
	  rm -rf $(ABORT_SRC) && mkdir -p $(ABORT_SRC) && cp -r rtl tb $(ABORT_SRC)/ && \
	  for patch in $(SEED_PATCHES) $(ABORT_PATCHES); do \
	    patch -p1 -d $(ABORT_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	  done)

# Reference synthesis of the patched tile, for the equivalence check
abort-synth: abort-src
	$(call stage,$(ABORT_SYNTH),synth,$(ABORT_TILE_RTL) $(SYNTH_SCRIPT) $(TILE_SDC) $(KIT_SETTINGS) tools/tools.mk,\
	  $(TILE) $(SYNTH_EFFORT),\
	  $(ABORT_SYNTH)/synth.v,\
	  $(TILE_ENV) SYNTH_DIR=$(ABORT_SYNTH) RTL_FILES="$(ABORT_TILE_RTL)" SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_RUN))
	@cat $(ABORT_SYNTH)/synth.results.rpt

# ----------------------------------------------------------------------------
# Search tile
# ----------------------------------------------------------------------------
ABORT_TILE_ENV   = $(TILE_LATE_ENV) KIT_SETTINGS=$(ECO_SETTINGS) ECO_LEVEL=tile ECO_DIR=$(ABORT_TILE_DIR) \
                   REPORT_DIR=$(ABORT_TILE_DIR)/reports
ABORT_TILE_START := $(SPARE_TILE_DIR)/final.odb

abort-tile: abort-tile-gds abort-tile-abstract abort-tile-changes abort-tile-equiv
	@python3 eco/check_banned.py $(ECO_SETTINGS) $(ABORT_TILE_DIR)/final.def $(ABORT_TILE_DIR)/final.v \
	  $(ABORT_TILE_DIR)/final.gds

# The rules are those of the spare tile, which the kit-update stage wrote.
abort-tile-edit: spare-tile
	$(call stage,$(ABORT_TILE_DIR),edit,$(ABORT_TILE_START) $(SPARE_TILE_DIR)/final_slow.spef \
	  $(SPARE_TILE_DIR)/final_fast.spef $(ECO_TILE_SETUP) eco/abort/abort_edit.tcl,\
	  $(TILE_GR_ADJUST_METAL2) $(TILE_GR_ADJUST_METAL3) $(TILE_GR_ADJUST_UPPER),\
	  $(ABORT_TILE_DIR)/1_edit.odb,\
	  cp $(SPARE_TILE_DIR)/extraction_*.rules $(ABORT_TILE_DIR)/ && \
	  $(ABORT_TILE_ENV) IN_ODB=$(ABORT_TILE_START) OUT_ODB=$(ABORT_TILE_DIR)/1_edit.odb \
	  OUT_DEF=$(ABORT_TILE_DIR)/1_edit.def SPEF_DIR=$(SPARE_TILE_DIR) \
	  GR_ADJUST_METAL2=$(TILE_GR_ADJUST_METAL2) GR_ADJUST_METAL3=$(TILE_GR_ADJUST_METAL3) \
	  GR_ADJUST_UPPER=$(TILE_GR_ADJUST_UPPER) $(PNR_RUN) eco/abort/abort_edit.tcl)
	@grep -h "abort edit:" $(ABORT_TILE_DIR)/logs/edit.log
	@cat $(ABORT_TILE_DIR)/reports/edit.wns.rpt

abort-tile-route: abort-tile-edit
	$(call stage,$(ABORT_TILE_DIR),route,$(ABORT_TILE_DIR)/1_edit.odb $(ECO_TILE_SETUP) eco/abort/abort_route.tcl,\
	  Metal1,\
	  $(ABORT_TILE_DIR)/2_route.odb,\
	  $(ABORT_TILE_ENV) IN_ODB=$(ABORT_TILE_DIR)/1_edit.odb OUT_ODB=$(ABORT_TILE_DIR)/2_route.odb \
	  OUT_DEF=$(ABORT_TILE_DIR)/2_route.def ROUTE_BOTTOM_LAYER=Metal1 $(PNR_RUN) eco/abort/abort_route.tcl)
	@grep -h "abort route:" $(ABORT_TILE_DIR)/logs/route.log

abort-tile-final: abort-tile-route
	$(call stage,$(ABORT_TILE_DIR),final,$(ABORT_TILE_DIR)/2_route.odb $(ABORT_TILE_DIR)/extraction_slow.rules \
	  $(ABORT_TILE_DIR)/extraction_fast.rules $(ABORT_TILE_DIR)/extraction_typ.rules $(ECO_TILE_SETUP) \
	  eco/abort/abort_final.tcl,,\
	  $(ABORT_TILE_DIR)/final.def,\
	  $(ABORT_TILE_ENV) IN_ODB=$(ABORT_TILE_DIR)/2_route.odb OUT_ODB=$(ABORT_TILE_DIR)/final.odb \
	  OUT_DEF=$(ABORT_TILE_DIR)/final.def OUT_NETLIST=$(ABORT_TILE_DIR)/final.v OUT_SPEF_DIR=$(ABORT_TILE_DIR) \
	  RULES_DIR=$(ABORT_TILE_DIR) $(PNR_RUN) eco/abort/abort_final.tcl)
	@cat $(ABORT_TILE_DIR)/reports/final.wns.rpt

abort-tile-gds: abort-tile-final
	$(call stage,$(ABORT_TILE_DIR),gds,$(ABORT_TILE_DIR)/final.def $(TILE_GDS_FILES) $(FLOW_DIR)/tile_gds.py,,\
	  $(ABORT_TILE_DIR)/final.gds,\
	  GDS_CELL_FILES="$(TILE_GDS_FILES)" GDS_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(foreach m,$(TILE_BANKS),$(SRAM_DIR)/lef/$(m).lef)" \
	  GDS_DEF=$(ABORT_TILE_DIR)/final.def GDS_OUT=$(ABORT_TILE_DIR)/final.gds $(GDS_RUN) $(FLOW_DIR)/tile_gds.py)

# Views for the top, one corner a session
abort-tile-abstract: abort-tile-final
	$(call stage,$(ABORT_TILE_DIR),abstract,$(ABORT_TILE_DIR)/final.def $(ABORT_TILE_DIR)/final_slow.spef \
	  $(ABORT_TILE_DIR)/final_fast.spef $(ABORT_TILE_DIR)/final_typ.spef $(ECO_TILE_SETUP) \
	  $(FLOW_DIR)/tile_abstract.tcl,,\
	  $(ABORT_TILE_DIR)/$(TILE)_typ.lib,\
	  grep -v '^set_driving_cell' $(TILE_SDC) > $(ABORT_TILE_DIR)/$(TILE).views.sdc && \
	  export $(TILE_ENV) KIT_SETTINGS=$(ECO_SETTINGS) SDC_FILE=$(ABORT_TILE_DIR)/$(TILE).views.sdc \
	    IN_ODB=$(ABORT_TILE_DIR)/final.odb && \
	  VIEW_LIBRARY=$(TILE)_slow OUT_LIB=$(ABORT_TILE_DIR)/$(TILE)_slow.lib SPEF=$(ABORT_TILE_DIR)/final_slow.spef \
	    OUT_LEF=$(ABORT_TILE_DIR)/$(TILE).lef $(PNR_RUN) $(FLOW_DIR)/tile_abstract.tcl && \
	  VIEW_LIBRARY=$(TILE)_fast OUT_LIB=$(ABORT_TILE_DIR)/$(TILE)_fast.lib SPEF=$(ABORT_TILE_DIR)/final_fast.spef \
	    CORNER_LIBS="$(TILE_FAST_LIBS)" $(PNR_RUN) $(FLOW_DIR)/tile_abstract.tcl && \
	  VIEW_LIBRARY=$(TILE)_typ OUT_LIB=$(ABORT_TILE_DIR)/$(TILE)_typ.lib SPEF=$(ABORT_TILE_DIR)/final_typ.spef \
	    CORNER_LIBS="$(TILE_TYP_LIBS)" $(PNR_RUN) $(FLOW_DIR)/tile_abstract.tcl)

# Changes against the spare tile. No instance may be added, moved or
# resized (a share of zero), and every instance whose connections changed
# must be a spare or a pin that a spare now drives; that list is the
# hand-off's list of changed instances.
abort-tile-changes: abort-tile-final
	@python3 eco/eco_changes.py --max-share 0 $(SPARE_TILE_DIR)/final.def \
	  $(ABORT_TILE_DIR)/final.def $(ABORT_TILE_DIR)/replaced.tsv $(ABORT_TILE_DIR)/instances.tsv
	@python3 scripts/check_changed_spares.py --require-change $(SPARE_TILE_DIR)/final.def \
	  $(ABORT_TILE_DIR)/final.def --lef $(SPARES_TILE_LEFS) --out $(ABORT_TILE_DIR)/changes.tsv \
	  > $(ABORT_TILE_DIR)/reports/changes.rpt || { cat $(ABORT_TILE_DIR)/reports/changes.rpt; exit 1; }
	@tail -2 $(ABORT_TILE_DIR)/reports/changes.rpt

# The routed netlist against the patched RTL
abort-tile-equiv: abort-tile-final abort-synth
	$(call stage,$(ABORT_TILE_DIR),equiv,$(ABORT_TILE_DIR)/final.v $(ABORT_SYNTH)/synth_stages/ladder.txt \
	  $(ABORT_TILE_RTL) tools/equiv.py tools/tools.mk,,\
	  $(ABORT_TILE_DIR)/equiv/report.json,\
	  $(EQUIV_RUN) $(ABORT_TILE_DIR)/equiv $(TILE) $(ABORT_TILE_DIR)/final.v $(ABORT_SYNTH)/synth_stages \
	    "$(SLOW_LIB) $(foreach m,$(TILE_BANKS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)" -- $(ABORT_TILE_RTL))
	@tail -1 $(ABORT_TILE_DIR)/equiv/equiv.log

# The spare tile's netlist against the patched RTL, which must be unequal
abort-tile-unequal: abort-synth spare-tile
	@mkdir -p $(ABORT_TILE_DIR)/unequal
	@$(EQUIV_RUN) $(ABORT_TILE_DIR)/unequal/work $(TILE) $(SPARE_TILE_DIR)/final.v $(ABORT_SYNTH)/synth_stages \
	  "$(SLOW_LIB) $(foreach m,$(TILE_BANKS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)" -- $(ABORT_TILE_RTL) \
	  > $(ABORT_TILE_DIR)/unequal/equiv.log 2>&1; \
	status=$$?; \
	python3 tools/equiv_verdict.py --expect unequal $$status $(ABORT_TILE_DIR)/unequal/work

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The top keeps the spare top's netlist, placement and wires, and is read
# again with the new tile's abstract and merged again with its layout.
ABORT_TOP_LEFS      := $(filter-out $(SPARE_TILE_DIR)/$(TILE).lef,$(SPARE_TOP_LEFS)) $(ABORT_TILE_DIR)/$(TILE).lef
ABORT_TOP_GDS_FILES := $(filter-out $(SPARE_TILE_DIR)/final.gds,$(SPARE_TOP_GDS_FILES)) $(ABORT_TILE_DIR)/final.gds
ABORT_TOP_KEPT      := final.def final.v final_slow.spef final_typ.spef final_fast.spef \
                       extraction_slow.rules extraction_typ.rules extraction_fast.rules spares.tsv

abort-top: abort-top-gds abort-top-changes
	@python3 eco/check_banned.py $(ECO_SETTINGS) $(ABORT_TOP_DIR)/final.def $(ABORT_TOP_DIR)/final.v \
	  $(ABORT_TOP_DIR)/final.gds

abort-top-views: spare-top abort-tile-abstract
	$(call stage,$(ABORT_TOP_DIR),views,$(addprefix $(SPARE_TOP_DIR)/,$(ABORT_TOP_KEPT)) $(ABORT_TOP_LEFS) \
	  eco/seed/seed_top.tcl,,\
	  $(ABORT_TOP_DIR)/final.odb,\
	  cp $(addprefix $(SPARE_TOP_DIR)/,$(ABORT_TOP_KEPT)) $(ABORT_TOP_DIR)/ && \
	  THREADS=$(THREADS) TOP_LEFS="$(ABORT_TOP_LEFS)" IN_DEF=$(ABORT_TOP_DIR)/final.def \
	    OUT_ODB=$(ABORT_TOP_DIR)/final.odb $(PNR_RUN) eco/seed/seed_top.tcl)

abort-top-gds: abort-top-views abort-tile-gds
	$(call stage,$(ABORT_TOP_DIR),gds,$(ABORT_TOP_DIR)/final.def $(ABORT_TOP_LEFS) $(ABORT_TOP_GDS_FILES) flow/top/gds.py,,\
	  $(ABORT_TOP_DIR)/final.gds,\
	  TOP_LEFS="$(ABORT_TOP_LEFS)" GDS_CELL_FILES="$(ABORT_TOP_GDS_FILES)" GDS_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  GDS_DEF=$(ABORT_TOP_DIR)/final.def GDS_OUT=$(ABORT_TOP_DIR)/final.gds $(GDS_RUN) flow/top/gds.py)

abort-top-changes: abort-top-views
	@printf 'instance\tbanned cell\tdirect inputs\tnew cells\n' > $(ABORT_TOP_DIR)/replaced.tsv
	@python3 eco/eco_changes.py --max-share 0 $(SPARE_TOP_DIR)/final.def \
	  $(ABORT_TOP_DIR)/final.def $(ABORT_TOP_DIR)/replaced.tsv $(ABORT_TOP_DIR)/changes.tsv

abort-check:
	@python3 eco/check_banned.py $(ECO_SETTINGS) $(ABORT_TILE_DIR)/final.def $(ABORT_TILE_DIR)/final.v \
	  $(ABORT_TOP_DIR)/final.def $(ABORT_TOP_DIR)/final.v $(ABORT_TOP_DIR)/final.gds

# ----------------------------------------------------------------------------
# Picture of the routed abort tile
# ----------------------------------------------------------------------------
abort-top-image: $(ABORT_TOP_DIR)/final.png

$(ABORT_TOP_DIR)/final.png: $(ABORT_TOP_DIR)/final.def flow/top/image.tcl
	@echo "abort top: routed image"
	@TOP_LEFS="$(ABORT_TOP_LEFS)" IMAGE_DEF=$(ABORT_TOP_DIR)/final.def IMAGE_PNG=$@ IMAGE_ROUTING=1 \
	  IMAGE_WIDTH=$(TOP_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) flow/top/image.tcl > $(ABORT_TOP_DIR)/logs/image_route.log 2>&1 || \
	  { tail -20 $(ABORT_TOP_DIR)/logs/image_route.log; exit 1; }
