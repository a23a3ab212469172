# ============================================================================
# handoff.mk : hand-off views of a routed build
# ============================================================================
# Included by the Makefile after eco/seed.mk. Each stage runs again only when
# the content of its inputs or settings changes. The stages that read the
# layouts first build the targets in HANDOFF_ECO.

HANDOFF_DIR      := $(BUILD)/handoff
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_TILE_DIR := $(HANDOFF_DIR)/$(TILE)
HANDOFF_TOP_DIR  := $(HANDOFF_DIR)/$(TOP)
HANDOFF_MODES    := func shift
HANDOFF_CORNERS  := slow typ fast

# ----------------------------------------------------------------------------
# Build handed off
# ----------------------------------------------------------------------------
# Each folder holds a routed level under the file names of the ECO flow
# (final.odb, final.def, final.v, final.gds, extraction rules, changes.tsv),
# and the tile's also the abstract and models that the top was timed with.
HANDOFF_TILE_BUILD ?= $(ABORT_TILE_DIR)
HANDOFF_TOP_BUILD  ?= $(ABORT_TOP_DIR)
HANDOFF_ECO        ?= abort-tile abort-top

# Constraints of each level, as constraints/NAME.MODE.sdc
HANDOFF_TILE_CONSTRAINTS ?= $(TILE)
HANDOFF_TOP_CONSTRAINTS  ?= $(TOP)

# A build laid out from synthesis has no list of changed instances. The tile
# models per mode and corner are written only where asked for.
HANDOFF_WITH_CHANGES     ?= yes
HANDOFF_WITH_TILE_MODELS ?= no
HANDOFF_TILE_CHANGES      = $(if $(filter yes,$(HANDOFF_WITH_CHANGES)),$(HANDOFF_TILE_BUILD)/changes.tsv)
HANDOFF_TOP_CHANGES       = $(if $(filter yes,$(HANDOFF_WITH_CHANGES)),$(HANDOFF_TOP_BUILD)/changes.tsv)

# A build with spare cells hands off their inventory, each spare with its
# place and whether a metal change has used it.
HANDOFF_WITH_SPARES ?= yes
HANDOFF_TILE_SPARES  = $(if $(filter yes,$(HANDOFF_WITH_SPARES)),$(HANDOFF_TILE_BUILD)/spares.tsv)
HANDOFF_TOP_SPARES   = $(if $(filter yes,$(HANDOFF_WITH_SPARES)),$(HANDOFF_TOP_BUILD)/spares.tsv)

# Sign-off's runs of the same two levels, whose slacks the hand-off files
# must give again within the tolerance.
HANDOFF_TILE_REPORT  ?= build/signoff/orc_tile_eco_abort/report.json
HANDOFF_TOP_REPORT   ?= build/signoff/orc_top_eco_abort/report.json
HANDOFF_TOLERANCE_PS ?= 3

.PHONY: handoff handoff-eco handoff-parasitics-tile handoff-parasitics-top handoff-sdc-tile \
        handoff-sdc-top handoff-views-top handoff-models-tile handoff-files-tile handoff-files-top \
        handoff-timing-tile handoff-timing-top handoff-manifest handoff-125 handoff-lp

handoff-eco: $(HANDOFF_ECO)
	@[ -n "$(HANDOFF_TILE_BUILD)" ] && [ -n "$(HANDOFF_TOP_BUILD)" ] || \
	  { echo "handoff: FAIL, no build named in HANDOFF_TILE_BUILD and HANDOFF_TOP_BUILD"; exit 1; }

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
HANDOFF_PVT_slow      := slow_1p08V_125C
HANDOFF_PVT_typ       := typ_1p20V_25C
HANDOFF_PVT_fast      := fast_1p32V_m40C
HANDOFF_SRAM_PVT_slow := slow_1p08V_125C
HANDOFF_SRAM_PVT_typ  := typ_1p20V_25C
HANDOFF_SRAM_PVT_fast := fast_1p32V_m55C

# $(call handoff_libs,CORNER,SRAMS)
handoff_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(HANDOFF_PVT_$(1)).lib \
               $(foreach sram,$(2),$(SRAM_DIR)/lib/$(sram)_$(HANDOFF_SRAM_PVT_$(1)).lib)

# ----------------------------------------------------------------------------
# Views of each level
# ----------------------------------------------------------------------------
# The top reads the handed-off tile's abstract and timing views, as its
# sign-off does.
HANDOFF_TILE_LEFS := $(TECH_LEF) $(SC_LEF) $(foreach sram,$(TILE_BANKS),$(SRAM_DIR)/lef/$(sram).lef)
HANDOFF_TOP_LEFS  := $(filter-out $(TILE_LEF),$(TOP_LEFS)) $(HANDOFF_TILE_BUILD)/$(TILE).lef

HANDOFF_TILE_LIBS_slow := $(call handoff_libs,slow,$(TILE_BANKS))
HANDOFF_TILE_LIBS_typ  := $(call handoff_libs,typ,$(TILE_BANKS))
HANDOFF_TILE_LIBS_fast := $(call handoff_libs,fast,$(TILE_BANKS))
HANDOFF_TOP_LIBS_slow  := $(call handoff_libs,slow,$(TOP_BANKS)) $(HANDOFF_TILE_BUILD)/$(TILE)_slow.lib
HANDOFF_TOP_LIBS_typ   := $(call handoff_libs,typ,$(TOP_BANKS)) $(HANDOFF_TILE_BUILD)/$(TILE)_typ.lib
HANDOFF_TOP_LIBS_fast  := $(call handoff_libs,fast,$(TOP_BANKS)) $(HANDOFF_TILE_BUILD)/$(TILE)_fast.lib

HANDOFF_TILE_ENV = THREADS=$(THREADS) HANDOFF_LEFS="$(HANDOFF_TILE_LEFS)" HANDOFF_ODB=$(HANDOFF_TILE_BUILD)/final.odb \
                   $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(HANDOFF_TILE_LIBS_$(corner))" \
                     HANDOFF_SPEF_$(corner)=$(HANDOFF_TILE_DIR)/$(TILE)_$(corner).spef)
HANDOFF_TOP_ENV  = THREADS=$(THREADS) HANDOFF_LEFS="$(HANDOFF_TOP_LEFS)" HANDOFF_ODB=$(HANDOFF_TOP_BUILD)/final.odb \
                   $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(HANDOFF_TOP_LIBS_$(corner))" \
                     HANDOFF_SPEF_$(corner)=$(HANDOFF_TOP_DIR)/$(TOP)_$(corner).spef)

HANDOFF_TILE_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_DIR)/$(TILE)_$(corner).spef)
HANDOFF_TOP_SPEFS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_DIR)/$(TOP)_$(corner).spef)
HANDOFF_TILE_SDCS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                        $(HANDOFF_TILE_DIR)/$(TILE).$(mode).$(corner).sdc))
HANDOFF_TOP_SDCS   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                        $(HANDOFF_TOP_DIR)/$(TOP).$(mode).$(corner).sdc))

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each corner is extracted by OpenROAD from the build's DEF with its rules,
# as sign-off extracts it. The router's own extraction reads about 4.5% more
# capacitance per net on the same rules, and left the top's worst setup path
# 0.14 ns short of sign-off's slack. The date line is blanked, so that a run
# on the same layout writes the same files.
handoff-parasitics-tile: handoff-eco
	$(call stage,$(HANDOFF_WORK),parasitics_tile,$(HANDOFF_TILE_BUILD)/final.def $(HANDOFF_TILE_LEFS) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_BUILD)/extraction_$(corner).rules) flow/handoff/extract.tcl,\
	  $(HANDOFF_CORNERS),\
	  $(lastword $(HANDOFF_TILE_SPEFS)),\
	  mkdir -p $(HANDOFF_TILE_DIR) && \
	  HANDOFF_LEFS="$(HANDOFF_TILE_LEFS)" HANDOFF_DEF=$(HANDOFF_TILE_BUILD)/final.def HANDOFF_RULES_DIR=$(HANDOFF_TILE_BUILD) \
	    HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_SPEF_PREFIX=$(HANDOFF_TILE_DIR)/$(TILE) \
	    $(OPENROAD_RUN) flow/handoff/extract.tcl && \
	  sed -i '/^\*DATE /s/.*/*DATE ""/' $(HANDOFF_TILE_SPEFS))

handoff-parasitics-top: handoff-eco
	$(call stage,$(HANDOFF_WORK),parasitics_top,$(HANDOFF_TOP_BUILD)/final.def $(HANDOFF_TOP_LEFS) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_BUILD)/extraction_$(corner).rules) flow/handoff/extract.tcl,\
	  $(HANDOFF_CORNERS),\
	  $(lastword $(HANDOFF_TOP_SPEFS)),\
	  mkdir -p $(HANDOFF_TOP_DIR) && \
	  HANDOFF_LEFS="$(HANDOFF_TOP_LEFS)" HANDOFF_DEF=$(HANDOFF_TOP_BUILD)/final.def HANDOFF_RULES_DIR=$(HANDOFF_TOP_BUILD) \
	    HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_SPEF_PREFIX=$(HANDOFF_TOP_DIR)/$(TOP) \
	    $(OPENROAD_RUN) flow/handoff/extract.tcl && \
	  sed -i '/^\*DATE /s/.*/*DATE ""/' $(HANDOFF_TOP_SPEFS))

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The project's constraints are read on the routed layout, one corner a
# session as sign-off reads them, and written out with each mean clock
# arrival resolved to that corner's numbers, so every mode has one file per
# corner. Numbers stand in place of the reference pin because timers differ
# on which edge of its arrival an output delay takes: the router's and
# sign-off's were 90 ps apart on the tile's outputs.
handoff-sdc-tile: handoff-parasitics-tile
	$(call stage,$(HANDOFF_WORK),sdc_tile,$(HANDOFF_TILE_BUILD)/final.odb $(HANDOFF_TILE_SPEFS) $(HANDOFF_TILE_LEFS) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_LIBS_$(corner))) \
	  $(foreach mode,$(HANDOFF_MODES),constraints/$(HANDOFF_TILE_CONSTRAINTS).$(mode).sdc) \
	  flow/handoff/load.tcl flow/handoff/sdc.tcl flow/handoff/sdc.py,\
	  $(HANDOFF_MODES) $(HANDOFF_CORNERS),\
	  $(lastword $(HANDOFF_TILE_SDCS)),\
	  mkdir -p $(HANDOFF_WORK)/sdc && \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	      raw=$(HANDOFF_WORK)/sdc/$(TILE).$$mode.$$corner && \
	      project=constraints/$(HANDOFF_TILE_CONSTRAINTS).$$mode.sdc && \
	      $(HANDOFF_TILE_ENV) HANDOFF_CORNERS=$$corner HANDOFF_PROJECT_SDC=$$project \
	        HANDOFF_RAW_SDC=$$raw.raw.sdc HANDOFF_ARRIVALS=$$raw.arrivals.tsv \
	        $(PNR_RUN) flow/handoff/sdc.tcl && \
	      python3 flow/handoff/sdc.py $$raw.raw.sdc $$raw.arrivals.tsv $$project \
	        $(HANDOFF_TILE_DIR)/$(TILE).$$mode.$$corner.sdc || exit 1; \
	    done; \
	  done)

handoff-sdc-top: handoff-parasitics-top
	$(call stage,$(HANDOFF_WORK),sdc_top,$(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP_SPEFS) $(HANDOFF_TOP_LEFS) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_LIBS_$(corner))) \
	  $(foreach mode,$(HANDOFF_MODES),constraints/$(HANDOFF_TOP_CONSTRAINTS).$(mode).sdc) \
	  flow/handoff/load.tcl flow/handoff/sdc.tcl flow/handoff/sdc.py,\
	  $(HANDOFF_MODES) $(HANDOFF_CORNERS),\
	  $(lastword $(HANDOFF_TOP_SDCS)),\
	  mkdir -p $(HANDOFF_WORK)/sdc && \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	      raw=$(HANDOFF_WORK)/sdc/$(TOP).$$mode.$$corner && \
	      project=constraints/$(HANDOFF_TOP_CONSTRAINTS).$$mode.sdc && \
	      $(HANDOFF_TOP_ENV) HANDOFF_CORNERS=$$corner HANDOFF_PROJECT_SDC=$$project \
	        HANDOFF_RAW_SDC=$$raw.raw.sdc HANDOFF_ARRIVALS=$$raw.arrivals.tsv \
	        $(PNR_RUN) flow/handoff/sdc.tcl && \
	      python3 flow/handoff/sdc.py $$raw.raw.sdc $$raw.arrivals.tsv $$project \
	        $(HANDOFF_TOP_DIR)/$(TOP).$$mode.$$corner.sdc || exit 1; \
	    done; \
	  done)

# ----------------------------------------------------------------------------
# Abstract and timing models of the top
# ----------------------------------------------------------------------------
# One model a mode and corner, each in a session of its own: with several
# corners loaded, the fast model takes the slow clock-to-output. Each mode's
# constraints are read without their driving cells, which would count into
# every arc. The abstract is written once, in the functional slow session.
HANDOFF_TOP_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                        $(HANDOFF_TOP_DIR)/$(TOP).$(mode).$(corner).lib))

handoff-views-top: handoff-parasitics-top
	$(call stage,$(HANDOFF_WORK),views_top,$(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP_BUILD)/final.v \
	  $(HANDOFF_TOP_SPEFS) $(HANDOFF_TOP_LEFS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_LIBS_$(corner))) \
	  $(foreach mode,$(HANDOFF_MODES),constraints/$(HANDOFF_TOP_CONSTRAINTS).$(mode).sdc) \
	  flow/handoff/load.tcl flow/handoff/views.tcl flow/handoff/views.py,\
	  $(HANDOFF_MODES) $(HANDOFF_CORNERS),\
	  $(HANDOFF_WORK)/reports/views_top.rpt,\
	  mkdir -p $(HANDOFF_WORK)/views && \
	  for mode in $(HANDOFF_MODES); do \
	    sdc=$(HANDOFF_WORK)/views/$(TOP).$$mode.sdc && \
	    grep -v '^set_driving_cell' constraints/$(HANDOFF_TOP_CONSTRAINTS).$$mode.sdc > $$sdc || exit 1; \
	    for corner in $(HANDOFF_CORNERS); do \
	      lef=$$( [ $$mode.$$corner != func.slow ] || echo $(HANDOFF_TOP_DIR)/$(TOP).lef ); \
	      $(HANDOFF_TOP_ENV) HANDOFF_CORNERS=$$corner HANDOFF_VIEWS_SDC=$$sdc \
	        HANDOFF_LIBRARY=$(TOP)_$${mode}_$$corner HANDOFF_LIB=$(HANDOFF_TOP_DIR)/$(TOP).$$mode.$$corner.lib \
	        HANDOFF_LEF=$$lef $(PNR_RUN) flow/handoff/views.tcl || exit 1; \
	    done; \
	  done && \
	  python3 flow/handoff/views.py $(TOP) $(HANDOFF_TOP_BUILD)/final.v $(HANDOFF_TOP_DIR)/$(TOP).lef \
	    $(HANDOFF_WORK)/reports/views_top.rpt $(HANDOFF_TOP_MODELS))
	@tail -1 $(HANDOFF_WORK)/reports/views_top.rpt

# ----------------------------------------------------------------------------
# Timing models of the tile
# ----------------------------------------------------------------------------
# Written as the top's are, one mode and corner a session, where
# HANDOFF_WITH_TILE_MODELS asks for them. The abstract stays the build's own.
HANDOFF_TILE_MODELS := $(if $(filter yes,$(HANDOFF_WITH_TILE_MODELS)),\
                         $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                           $(HANDOFF_TILE_DIR)/$(TILE).$(mode).$(corner).lib)))

handoff-models-tile: handoff-parasitics-tile
	$(call stage,$(HANDOFF_WORK),models_tile,$(HANDOFF_TILE_BUILD)/final.odb $(HANDOFF_TILE_BUILD)/final.v \
	  $(HANDOFF_TILE_BUILD)/$(TILE).lef $(HANDOFF_TILE_SPEFS) $(HANDOFF_TILE_LEFS) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_LIBS_$(corner))) \
	  $(foreach mode,$(HANDOFF_MODES),constraints/$(HANDOFF_TILE_CONSTRAINTS).$(mode).sdc) \
	  flow/handoff/load.tcl flow/handoff/views.tcl flow/handoff/views.py,\
	  $(HANDOFF_MODES) $(HANDOFF_CORNERS),\
	  $(HANDOFF_WORK)/reports/models_tile.rpt,\
	  mkdir -p $(HANDOFF_WORK)/views $(HANDOFF_TILE_DIR) && \
	  for mode in $(HANDOFF_MODES); do \
	    sdc=$(HANDOFF_WORK)/views/$(TILE).$$mode.sdc && \
	    grep -v '^set_driving_cell' constraints/$(HANDOFF_TILE_CONSTRAINTS).$$mode.sdc > $$sdc || exit 1; \
	    for corner in $(HANDOFF_CORNERS); do \
	      $(HANDOFF_TILE_ENV) HANDOFF_CORNERS=$$corner HANDOFF_VIEWS_SDC=$$sdc \
	        HANDOFF_LIBRARY=$(TILE)_$${mode}_$$corner HANDOFF_LIB=$(HANDOFF_TILE_DIR)/$(TILE).$$mode.$$corner.lib \
	        HANDOFF_LEF= $(PNR_RUN) flow/handoff/views.tcl || exit 1; \
	    done; \
	  done && \
	  python3 flow/handoff/views.py $(TILE) $(HANDOFF_TILE_BUILD)/final.v $(HANDOFF_TILE_BUILD)/$(TILE).lef \
	    $(HANDOFF_WORK)/reports/models_tile.rpt $(HANDOFF_TILE_MODELS))
	@tail -1 $(HANDOFF_WORK)/reports/models_tile.rpt

# ----------------------------------------------------------------------------
# Layouts, netlists and lists of changed instances
# ----------------------------------------------------------------------------
# The GDS of each level is handed over as it is once it is seen to hold
# every macro's own layout: the SRAMs in the tile, the handed-off tile and
# the top's SRAMs in the top. Each level's list of changed instances, where
# the build has one, is the build's own, against the build of the earlier
# hand-off.
HANDOFF_TILE_SOURCES := $(foreach sram,$(TILE_BANKS),$(SRAM_DIR)/gds/$(sram).gds)
HANDOFF_TOP_SOURCES  := $(HANDOFF_TILE_BUILD)/final.gds $(foreach sram,$(TOP_BANKS),$(SRAM_DIR)/gds/$(sram).gds)
HANDOFF_TILE_VIEWS   := $(HANDOFF_TILE_BUILD)/$(TILE).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_BUILD)/$(TILE)_$(corner).lib)

handoff-files-tile: handoff-eco
	$(call stage,$(HANDOFF_WORK),files_tile,$(HANDOFF_TILE_BUILD)/final.gds $(HANDOFF_TILE_BUILD)/final.def \
	  $(HANDOFF_TILE_BUILD)/final.v $(HANDOFF_TILE_CHANGES) $(HANDOFF_TILE_SPARES) $(HANDOFF_TILE_VIEWS) \
	  $(HANDOFF_TILE_SOURCES) \
	  flow/handoff/gds_check.py flow/handoff/views.py,,\
	  $(HANDOFF_TILE_DIR)/$(if $(HANDOFF_TILE_CHANGES),$(TILE).changes.tsv,$(TILE).v),\
	  mkdir -p $(HANDOFF_TILE_DIR) && \
	  HANDOFF_GDS=$(HANDOFF_TILE_BUILD)/final.gds HANDOFF_GDS_DEF=$(HANDOFF_TILE_BUILD)/final.def \
	    HANDOFF_GDS_SOURCES="$(HANDOFF_TILE_SOURCES)" $(GDS_RUN) flow/handoff/gds_check.py && \
	  python3 flow/handoff/views.py $(TILE) $(HANDOFF_TILE_BUILD)/final.v $(HANDOFF_TILE_BUILD)/$(TILE).lef \
	    $(HANDOFF_WORK)/reports/views_tile.rpt $(filter %.lib,$(HANDOFF_TILE_VIEWS)) && \
	  cp $(HANDOFF_TILE_BUILD)/final.gds $(HANDOFF_TILE_DIR)/$(TILE).gds && \
	  cp $(HANDOFF_TILE_BUILD)/final.v $(HANDOFF_TILE_DIR)/$(TILE).v && \
	  cp $(HANDOFF_TILE_VIEWS) $(HANDOFF_TILE_DIR)/ \
	  $(if $(HANDOFF_TILE_CHANGES),&& cp $(HANDOFF_TILE_CHANGES) $(HANDOFF_TILE_DIR)/$(TILE).changes.tsv) \
	  $(if $(HANDOFF_TILE_SPARES),&& cp $(HANDOFF_TILE_SPARES) $(HANDOFF_TILE_DIR)/$(TILE).spares.tsv))

handoff-files-top: handoff-eco
	$(call stage,$(HANDOFF_WORK),files_top,$(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_TOP_BUILD)/final.def \
	  $(HANDOFF_TOP_BUILD)/final.v $(HANDOFF_TOP_CHANGES) $(HANDOFF_TOP_SPARES) $(HANDOFF_TOP_SOURCES) \
	  flow/handoff/gds_check.py,,\
	  $(HANDOFF_TOP_DIR)/$(if $(HANDOFF_TOP_CHANGES),$(TOP).changes.tsv,$(TOP).v),\
	  mkdir -p $(HANDOFF_TOP_DIR) && \
	  HANDOFF_GDS=$(HANDOFF_TOP_BUILD)/final.gds HANDOFF_GDS_DEF=$(HANDOFF_TOP_BUILD)/final.def \
	    HANDOFF_GDS_SOURCES="$(HANDOFF_TOP_SOURCES)" $(GDS_RUN) flow/handoff/gds_check.py && \
	  cp $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_TOP_DIR)/$(TOP).gds && \
	  cp $(HANDOFF_TOP_BUILD)/final.v $(HANDOFF_TOP_DIR)/$(TOP).v \
	  $(if $(HANDOFF_TOP_CHANGES),&& cp $(HANDOFF_TOP_CHANGES) $(HANDOFF_TOP_DIR)/$(TOP).changes.tsv) \
	  $(if $(HANDOFF_TOP_SPARES),&& cp $(HANDOFF_TOP_SPARES) $(HANDOFF_TOP_DIR)/$(TOP).spares.tsv))

# ----------------------------------------------------------------------------
# Timing with the hand-off files against sign-off
# ----------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one, each mode and corner in
# a session of its own that reads only the hand-off SPEF and SDC. The stage
# fails if a slack differs from sign-off's by more than HANDOFF_TOLERANCE_PS.
HANDOFF_SIGNOFF_CORNERS := slow=$(HANDOFF_PVT_slow) fast=$(HANDOFF_PVT_fast)

handoff-timing-tile: handoff-sdc-tile
	$(call stage,$(HANDOFF_WORK),timing_tile,$(HANDOFF_TILE_BUILD)/final.odb $(HANDOFF_TILE_BUILD)/final.def \
	  $(HANDOFF_TILE_SPEFS) $(HANDOFF_TILE_SDCS) $(HANDOFF_TILE_LIBS_slow) $(HANDOFF_TILE_LIBS_fast) \
	  $(HANDOFF_TILE_REPORT) flow/handoff/load.tcl flow/handoff/timing.tcl flow/handoff/compare.py,\
	  $(HANDOFF_TOLERANCE_PS),\
	  $(HANDOFF_WORK)/reports/timing_tile.rpt,\
	  mkdir -p $(HANDOFF_WORK)/timing && \
	  for mode in $(HANDOFF_MODES); do \
	    for check in slow:max fast:min; do \
	      corner=$${check%:*} && out=$(HANDOFF_WORK)/timing/$(TILE).$$mode.$$corner && \
	      $(HANDOFF_TILE_ENV) HANDOFF_CORNERS=$$corner HANDOFF_SIDE=$${check#*:} HANDOFF_MODE=$$mode \
	        HANDOFF_SDC=$(HANDOFF_TILE_DIR)/$(TILE).$$mode.$$corner.sdc HANDOFF_RESULT=$$out.tsv \
	        HANDOFF_REPORT=$$out.rpt $(PNR_RUN) flow/handoff/timing.tcl || exit 1; \
	    done; \
	  done && \
	  python3 flow/handoff/compare.py $(TILE) $(HANDOFF_TILE_REPORT) $(HANDOFF_TILE_BUILD)/final.def \
	    $(HANDOFF_TOLERANCE_PS) $(HANDOFF_WORK)/reports/timing_tile.rpt $(HANDOFF_SIGNOFF_CORNERS) -- \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF_WORK)/timing/$(TILE).$(mode).$(corner).tsv)))
	@tail -1 $(HANDOFF_WORK)/reports/timing_tile.rpt

handoff-timing-top: handoff-sdc-top
	$(call stage,$(HANDOFF_WORK),timing_top,$(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP_BUILD)/final.def \
	  $(HANDOFF_TOP_SPEFS) $(HANDOFF_TOP_SDCS) $(HANDOFF_TOP_LEFS) $(HANDOFF_TOP_LIBS_slow) \
	  $(HANDOFF_TOP_LIBS_fast) $(HANDOFF_TOP_REPORT) flow/handoff/load.tcl flow/handoff/timing.tcl \
	  flow/handoff/compare.py,\
	  $(HANDOFF_TOLERANCE_PS),\
	  $(HANDOFF_WORK)/reports/timing_top.rpt,\
	  mkdir -p $(HANDOFF_WORK)/timing && \
	  for mode in $(HANDOFF_MODES); do \
	    for check in slow:max fast:min; do \
	      corner=$${check%:*} && out=$(HANDOFF_WORK)/timing/$(TOP).$$mode.$$corner && \
	      $(HANDOFF_TOP_ENV) HANDOFF_CORNERS=$$corner HANDOFF_SIDE=$${check#*:} HANDOFF_MODE=$$mode \
	        HANDOFF_SDC=$(HANDOFF_TOP_DIR)/$(TOP).$$mode.$$corner.sdc HANDOFF_RESULT=$$out.tsv \
	        HANDOFF_REPORT=$$out.rpt $(PNR_RUN) flow/handoff/timing.tcl || exit 1; \
	    done; \
	  done && \
	  python3 flow/handoff/compare.py $(TOP) $(HANDOFF_TOP_REPORT) $(HANDOFF_TOP_BUILD)/final.def \
	    $(HANDOFF_TOLERANCE_PS) $(HANDOFF_WORK)/reports/timing_top.rpt $(HANDOFF_SIGNOFF_CORNERS) -- \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF_WORK)/timing/$(TOP).$(mode).$(corner).tsv)))
	@tail -1 $(HANDOFF_WORK)/reports/timing_top.rpt

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
# Size and SHA-256 of every hand-off file, with the commit and the state of
# the tree that built them.
HANDOFF_TILE_FILES := $(TILE).gds $(TILE).v $(TILE).lef $(if $(HANDOFF_TILE_CHANGES),$(TILE).changes.tsv) \
                      $(if $(HANDOFF_TILE_SPARES),$(TILE).spares.tsv) \
                      $(foreach corner,$(HANDOFF_CORNERS),$(TILE)_$(corner).lib $(TILE)_$(corner).spef) \
                      $(notdir $(HANDOFF_TILE_MODELS) $(HANDOFF_TILE_SDCS))
HANDOFF_TOP_FILES  := $(TOP).gds $(TOP).v $(TOP).lef $(if $(HANDOFF_TOP_CHANGES),$(TOP).changes.tsv) \
                      $(if $(HANDOFF_TOP_SPARES),$(TOP).spares.tsv) \
                      $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).spef) \
                      $(notdir $(HANDOFF_TOP_MODELS) $(HANDOFF_TOP_SDCS))
HANDOFF_FILES      := $(addprefix $(TILE)/,$(HANDOFF_TILE_FILES)) $(addprefix $(TOP)/,$(HANDOFF_TOP_FILES))
HANDOFF_TREE        = $(shell git rev-parse HEAD) $(shell git status --porcelain | sha256sum | cut -c1-16)

handoff-manifest: handoff-files-tile handoff-files-top handoff-sdc-tile handoff-sdc-top handoff-views-top \
                  handoff-timing-tile handoff-timing-top $(if $(HANDOFF_TILE_MODELS),handoff-models-tile)
	$(call stage,$(HANDOFF_WORK),manifest,$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) flow/handoff/manifest.py,\
	  $(HANDOFF_TREE) $(HANDOFF_TILE_BUILD) $(HANDOFF_TOP_BUILD),\
	  $(HANDOFF_DIR)/MANIFEST,\
	  python3 flow/handoff/manifest.py $(HANDOFF_DIR) $(HANDOFF_DIR)/MANIFEST \
	    $(TILE)=$(HANDOFF_TILE_BUILD) $(TOP)=$(HANDOFF_TOP_BUILD) -- $(HANDOFF_FILES))
	@head -6 $(HANDOFF_DIR)/MANIFEST

# ----------------------------------------------------------------------------
# 125 MHz grade
# ----------------------------------------------------------------------------
# The grade's set is written by the same stages into a folder of its own,
# after the release set. Its layouts come from synthesis, so the set holds
# no list of changed instances, and its tile also has a model per mode and
# corner, as the top has.
HANDOFF_125_SETTINGS = HANDOFF_DIR=$(BUILD)/handoff_125 HANDOFF_ECO="grade-tile grade-top" \
                       HANDOFF_TILE_BUILD=$(GRADE_TILE_DIR) HANDOFF_TOP_BUILD=$(GRADE_TOP_DIR) \
                       HANDOFF_TILE_REPORT=build/signoff/orc_tile_125/report.json \
                       HANDOFF_TOP_REPORT=build/signoff/orc_top_125/report.json \
                       HANDOFF_TILE_CONSTRAINTS=orc_tile_125 HANDOFF_TOP_CONSTRAINTS=orc_top_125 \
                       HANDOFF_WITH_CHANGES=no HANDOFF_WITH_SPARES=no HANDOFF_WITH_TILE_MODELS=yes

handoff-125:
	@$(MAKE) --no-print-directory handoff-manifest $(HANDOFF_125_SETTINGS)

# ----------------------------------------------------------------------------
# Low-power derivative
# ----------------------------------------------------------------------------
# The derivative's set, beside the release set, is written as the grade's
# from layouts made from synthesis. Its spares were placed by the flow, and
# their inventory is the spare check's module table of each level
# (build/checks/lp/spares/LEVEL.modules.tsv, from make checks-lp).
HANDOFF_LP_SETTINGS = HANDOFF_DIR=$(BUILD)/handoff_lp HANDOFF_ECO="lp-tile lp-top" \
                      HANDOFF_TILE_BUILD=$(LP_TILE_DIR) HANDOFF_TOP_BUILD=$(LP_TOP_DIR) \
                      HANDOFF_TILE_REPORT=build/signoff/orc_tile_lp/report.json \
                      HANDOFF_TOP_REPORT=build/signoff/orc_top_lp/report.json \
                      HANDOFF_TILE_CONSTRAINTS=orc_tile_lp HANDOFF_TOP_CONSTRAINTS=orc_top_lp \
                      HANDOFF_WITH_CHANGES=no HANDOFF_WITH_SPARES=no HANDOFF_WITH_TILE_MODELS=yes

handoff-lp:
	@$(MAKE) --no-print-directory handoff-manifest $(HANDOFF_LP_SETTINGS)

handoff: handoff-manifest
	@$(MAKE) --no-print-directory handoff-125
	@$(MAKE) --no-print-directory handoff-lp
