# ============================================================================
# top.mk : layout of orc_top from floorplan to GDS
# ============================================================================
# Included by the Makefile after tools/tools.mk, which gives the commands
# (PNR_RUN, OPENROAD_PY, OPENROAD_RUN). A stage runs again only when the
# content of its inputs or settings changes.

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
TOP_DESIGN        ?= orc_top
TILE_DESIGN       ?= orc_tile
TOP_BUILD         ?= build/orc_top
TILE_BUILD        ?= build/orc_tile
TOP_NETLIST       ?= $(TOP_BUILD)/synth.v
TOP_SDC           ?= constraints/orc_top.func.sdc
KIT_SETTINGS      ?= constraints/orc_kit.tcl
TILE_LEF          ?= $(TILE_BUILD)/orc_tile.lef
TILE_LIB_SLOW     ?= $(TILE_BUILD)/orc_tile_slow.lib
TILE_LIB_FAST     ?= $(TILE_BUILD)/orc_tile_fast.lib

PLATFORM_DIR      ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR          ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
THREADS           ?= 4

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
TOP_PLACE_DENSITY ?= 0.6
TOP_INTAKE_WIDTH  ?= 250
TOP_IMAGE_WIDTH   ?= 1400

# Clock tree: the kit's fanout limit of 8 binds leaf clusters
TOP_CTS_CLUSTER_SIZE  ?= 8
TOP_CTS_BUF_DISTANCE  ?= 160
TOP_CTS_ROOT_BUFFER   ?= sg13g2_buf_16
TOP_CTS_TCL           ?= flow/top/cts.tcl
TOP_CTS_EXTRA         ?=
TOP_CTS_ENV           ?=

# Repair after the tree; hold keeps a margin for the SRAM inputs
TOP_SETUP_MARGIN      ?= 0.05
TOP_HOLD_MARGIN       ?= 0.1
TOP_LIMITS_LAST       ?=
TOP_TIE_SEPARATION    ?= 2

# Routing: capacity kept back on each layer at global route
TOP_GR_ADJUST_METAL2  ?= 0.65
TOP_GR_ADJUST_METAL3  ?= 0.5
TOP_GR_ADJUST_UPPER   ?= 0.15
TOP_DIODE_CELL        ?= sg13g2_antennanp
TOP_ANTENNA_MARGIN    ?= 10
TOP_FILL_CELLS        ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Extraction: the kit's nominal rules with the tile's spread at each corner
TOP_RULES_IN          ?= $(TILE_RULES_IN)
TOP_RULES_SPREAD      ?= $(TILE_RULES_SPREAD)

# Standard-cell area of one tile with its scan flops, from the tile's
# floorplan report once it exists, else the estimate of the plan
TILE_SIZE_REPORT  ?= $(TILE_BUILD)/reports/floorplan_size.rpt
TILE_CELL_AREA    ?= $(or $(shell awk '$$1 == "cell_area_scan_um2" {print $$2}' \
                       $(TILE_SIZE_REPORT) 2>/dev/null),384000)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# SRAM views come from the kit's own folder. The platform's copy of the
# 256x64 Liberty gives the output load limit in farads, which reads as zero.
TOP_SRAMS  := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TILE_SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

TOP_LEFS      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(foreach sram,$(TOP_SRAMS) $(TILE_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
                 $(TILE_LEF)
TOP_LIBS_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                 $(TILE_LIB_SLOW)
TOP_LIBS_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                 $(TILE_LIB_FAST)

TOP_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
          TOP_DESIGN=$(TOP_DESIGN) TILE_DESIGN=$(TILE_DESIGN) TOP_BUILD=$(TOP_BUILD) \
          TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
          TOP_LEFS="$(TOP_LEFS)" TOP_LIBS_SLOW="$(TOP_LIBS_SLOW)" TOP_LIBS_FAST="$(TOP_LIBS_FAST)" \
          KIT_SETTINGS=$(KIT_SETTINGS) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
          INTAKE_WIDTH=$(TOP_INTAKE_WIDTH) TILE_CELL_AREA=$(TILE_CELL_AREA) \
          CTS_CLUSTER_SIZE=$(TOP_CTS_CLUSTER_SIZE) CTS_BUF_DISTANCE=$(TOP_CTS_BUF_DISTANCE) \
          CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
          HOLD_MARGIN=$(TOP_HOLD_MARGIN) TIE_SEPARATION=$(TOP_TIE_SEPARATION) GR_ADJUST_METAL2=$(TOP_GR_ADJUST_METAL2) \
          GR_ADJUST_METAL3=$(TOP_GR_ADJUST_METAL3) GR_ADJUST_UPPER=$(TOP_GR_ADJUST_UPPER) \
          DIODE_CELL=$(TOP_DIODE_CELL) ANTENNA_MARGIN=$(TOP_ANTENNA_MARGIN) \
          FILL_CELLS="$(TOP_FILL_CELLS)" FLOW_DIR=flow LIMITS_LAST=$(TOP_LIMITS_LAST) FINAL_FROM=$(TOP_FINAL_FROM) $(TOP_CTS_ENV)

# ----------------------------------------------------------------------------
# Layouts of the cells
# ----------------------------------------------------------------------------
# The tile's own GDS joins once the tile flow has routed it; until then the
# tile stays an empty cell of its outline.
TILE_GDS        ?= $(TILE_BUILD)/final.gds
TOP_GDS_FILES   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                   $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(sram).gds) \
                   $(wildcard $(TILE_GDS))
TOP_GDS_ABSTRACT := $(if $(wildcard $(TILE_GDS)),,$(TILE_DESIGN))
GDS_RUN         ?= klayout -zz -r

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------
# A key file changes, and so dates its stage, only when the hash of the
# stage's files and settings changes.
define top_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -c1-64; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define top_run
	@test -n "$(PNR_RUN)" || { echo "top.mk: PNR_RUN is not set"; exit 1; }
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top: $(2)"
	@$(TOP_ENV) $(PNR_RUN) $(1) > $(TOP_BUILD)/logs/$(2).log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/logs/$(2).log; exit 1; }
endef

.PHONY: floorplan-top scan-top grid-top place-top image-top check-top top-key-force \
        cts-top repair-top groute-top route-top rules-top repair-routed-top final-top gds-top \
        image-route-top
top-key-force:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
floorplan-top: $(TOP_BUILD)/floorplan.def
scan-top: $(TOP_BUILD)/scan.odb
grid-top: $(TOP_BUILD)/grid.odb
place-top: $(TOP_BUILD)/place.odb
image-top: $(TOP_BUILD)/place.png
cts-top: $(TOP_BUILD)/cts.odb
repair-top: $(TOP_BUILD)/repair.odb
groute-top: $(TOP_BUILD)/groute.odb
route-top: $(TOP_BUILD)/route.odb
rules-top: $(TOP_BUILD)/extraction_slow.rules
repair-routed-top: $(TOP_BUILD)/repair_routed.odb
final-top: $(TOP_BUILD)/final.def
gds-top: $(TOP_BUILD)/final.gds
image-route-top: $(TOP_BUILD)/final.png

$(TOP_BUILD)/floorplan.key: top-key-force $(TOP_NETLIST) $(TOP_LEFS)
	$(call top_key,$(TOP_NETLIST) $(TOP_LEFS) flow/top/floorplan.py,$(TILE_CELL_AREA))

$(TOP_BUILD)/floorplan.def: $(TOP_BUILD)/floorplan.key
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top: floorplan"
	@test -n "$(OPENROAD_PY)" || { echo "top.mk: OPENROAD_PY is not set"; exit 1; }
	@$(TOP_ENV) TOP_FLOORPLAN_DEF=$@ TOP_FLOORPLAN_REPORT=$(TOP_BUILD)/floorplan.rpt \
	  $(OPENROAD_PY) flow/top/floorplan.py > $(TOP_BUILD)/logs/floorplan.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/logs/floorplan.log; exit 1; }

$(TOP_BUILD)/scan.key: top-key-force $(TOP_BUILD)/floorplan.def
	$(call top_key,$(TOP_BUILD)/floorplan.def $(TOP_NETLIST) $(TOP_LEFS) $(TOP_LIBS_SLOW) \
	  $(TOP_LIBS_FAST) $(KIT_SETTINGS) flow/top/load.tcl flow/top/scan.tcl,$(THREADS))

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.key
	$(call top_run,flow/top/scan.tcl,scan)

$(TOP_BUILD)/grid.key: top-key-force $(TOP_BUILD)/scan.odb
	$(call top_key,$(TOP_BUILD)/scan.odb $(TOP_LIBS_SLOW) $(TOP_LIBS_FAST) $(KIT_SETTINGS) \
	  flow/top/load.tcl flow/top/grid.tcl,$(THREADS))

$(TOP_BUILD)/grid.odb: $(TOP_BUILD)/grid.key
	$(call top_run,flow/top/grid.tcl,grid)

$(TOP_BUILD)/place.key: top-key-force $(TOP_BUILD)/grid.odb $(TOP_SDC)
	$(call top_key,$(TOP_BUILD)/grid.odb $(TOP_SDC) $(TOP_LIBS_SLOW) $(TOP_LIBS_FAST) \
	  $(KIT_SETTINGS) flow/top/load.tcl flow/top/place.tcl flow/top/chains.tcl,$(TOP_PLACE_DENSITY) \
	  $(TOP_INTAKE_WIDTH))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.key
	$(call top_run,flow/top/place.tcl,place)

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb flow/top/image.tcl
	@echo "top: image"
	@test -n "$(OPENROAD_RUN)" || { echo "top.mk: OPENROAD_RUN is not set"; exit 1; }
	@TOP_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(TOP_BUILD)/place.def IMAGE_PNG=$@ \
	  IMAGE_WIDTH=$(TOP_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) flow/top/image.tcl > $(TOP_BUILD)/logs/image.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/logs/image.log; exit 1; }

$(TOP_BUILD)/cts.key: top-key-force $(TOP_BUILD)/place.odb $(TOP_SDC)
	$(call top_key,$(TOP_BUILD)/place.odb $(TOP_SDC) $(TOP_LIBS_SLOW) $(TOP_LIBS_FAST) \
	  $(KIT_SETTINGS) flow/top/load.tcl $(TOP_CTS_TCL) $(TOP_CTS_EXTRA),$(TOP_CTS_CLUSTER_SIZE) \
	  $(TOP_CTS_BUF_DISTANCE) $(TOP_CTS_ROOT_BUFFER)$(if $(TOP_CTS_ENV), $(TOP_CTS_ENV)))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.key
	$(call top_run,$(TOP_CTS_TCL),cts)

$(TOP_BUILD)/repair.key: top-key-force $(TOP_BUILD)/cts.odb
	$(call top_key,$(TOP_BUILD)/cts.odb $(TOP_SDC) $(TOP_LIBS_SLOW) $(TOP_LIBS_FAST) \
	  $(KIT_SETTINGS) flow/top/load.tcl flow/top/repair.tcl,$(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) \
	  $(TOP_TIE_SEPARATION))

$(TOP_BUILD)/repair.odb: $(TOP_BUILD)/repair.key
	$(call top_run,flow/top/repair.tcl,repair)

$(TOP_BUILD)/groute.key: top-key-force $(TOP_BUILD)/repair.odb
	$(call top_key,$(TOP_BUILD)/repair.odb $(TOP_SDC) $(TOP_LIBS_SLOW) $(TOP_LIBS_FAST) \
	  $(KIT_SETTINGS) flow/top/load.tcl flow/top/groute.tcl,$(TOP_DIODE_CELL) \
	  $(TOP_GR_ADJUST_METAL2) $(TOP_GR_ADJUST_METAL3) $(TOP_GR_ADJUST_UPPER))

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/groute.key
	$(call top_run,flow/top/groute.tcl,groute)

$(TOP_BUILD)/route.key: top-key-force $(TOP_BUILD)/groute.odb
	$(call top_key,$(TOP_BUILD)/groute.odb $(TOP_SDC) $(TOP_LIBS_SLOW) $(TOP_LIBS_FAST) \
	  $(KIT_SETTINGS) flow/top/load.tcl flow/top/route.tcl,$(TOP_DIODE_CELL) $(TOP_ANTENNA_MARGIN))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.key
	$(call top_run,flow/top/route.tcl,route)

# Rules of each corner, with the kit setting's capacitance scale
$(TOP_BUILD)/rules.key: top-key-force $(TOP_RULES_IN)
	$(call top_key,$(TOP_RULES_IN) $(KIT_SETTINGS) flow/tile_rules.py,$(TOP_RULES_SPREAD))

$(TOP_BUILD)/extraction_slow.rules: $(TOP_BUILD)/rules.key
	@test -n "$(TOP_RULES_SPREAD)" || { echo "top.mk: TOP_RULES_SPREAD is not set"; exit 1; }
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top: rules"
	@KIT_SETTINGS=$(KIT_SETTINGS) RULES_IN=$(TOP_RULES_IN) RULES_SPREAD="$(TOP_RULES_SPREAD)" \
	  RULES_DIR=$(TOP_BUILD) python3 flow/tile_rules.py > $(TOP_BUILD)/logs/rules.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/logs/rules.log; exit 1; }

# Repair on the extracted routed layout. The stage copies route.odb as it
# is when setup, hold and the limits already meet their margins.
$(TOP_BUILD)/repair_routed.key: top-key-force $(TOP_BUILD)/route.odb $(TOP_BUILD)/extraction_slow.rules
	$(call top_key,$(TOP_BUILD)/route.odb $(TOP_BUILD)/extraction_slow.rules \
	  $(TOP_BUILD)/extraction_fast.rules $(TOP_SDC) $(TOP_LIBS_SLOW) $(TOP_LIBS_FAST) \
	  $(KIT_SETTINGS) flow/top/load.tcl flow/top/repair_routed.tcl,$(TOP_SETUP_MARGIN) \
	  $(TOP_HOLD_MARGIN) $(TOP_GR_ADJUST_METAL2) $(TOP_GR_ADJUST_METAL3) $(TOP_GR_ADJUST_UPPER) \
	  $(TOP_DIODE_CELL) $(TOP_ANTENNA_MARGIN)$(if $(TOP_LIMITS_LAST), limits-last))

$(TOP_BUILD)/repair_routed.odb: $(TOP_BUILD)/repair_routed.key
	$(call top_run,flow/top/repair_routed.tcl,repair_routed)
	@grep -h "^routed repair:" $(TOP_BUILD)/logs/repair_routed.log

# A second routed repair, where the limits are repaired last, mends what the
# first one's rerouting leaves.
$(TOP_BUILD)/repair_routed_2.key: top-key-force $(TOP_BUILD)/repair_routed.odb
	$(call top_key,$(TOP_BUILD)/repair_routed.odb $(TOP_BUILD)/extraction_slow.rules \
	  $(TOP_BUILD)/extraction_fast.rules $(TOP_SDC) $(TOP_LIBS_SLOW) $(TOP_LIBS_FAST) \
	  $(KIT_SETTINGS) flow/top/load.tcl flow/top/repair_routed.tcl,$(TOP_SETUP_MARGIN) \
	  $(TOP_HOLD_MARGIN) $(TOP_GR_ADJUST_METAL2) $(TOP_GR_ADJUST_METAL3) $(TOP_GR_ADJUST_UPPER) \
	  $(TOP_DIODE_CELL) $(TOP_ANTENNA_MARGIN) limits-last)

$(TOP_BUILD)/repair_routed_2.odb: private TOP_ENV += ROUTED_FROM=repair_routed ROUTED_TO=repair_routed_2 ROUTED_TAG=routed_2
$(TOP_BUILD)/repair_routed_2.odb: $(TOP_BUILD)/repair_routed_2.key
	$(call top_run,flow/top/repair_routed.tcl,repair_routed_2)
	@grep -h "^routed repair:" $(TOP_BUILD)/logs/repair_routed_2.log

TOP_FINAL_FROM := $(if $(TOP_LIMITS_LAST),repair_routed_2,repair_routed)

$(TOP_BUILD)/final.key: top-key-force $(TOP_BUILD)/$(TOP_FINAL_FROM).odb
	$(call top_key,$(TOP_BUILD)/$(TOP_FINAL_FROM).odb $(TOP_BUILD)/extraction_slow.rules \
	  $(TOP_BUILD)/extraction_fast.rules $(TOP_BUILD)/extraction_typ.rules $(TOP_SDC) \
	  $(TOP_LIBS_SLOW) $(TOP_LIBS_FAST) $(KIT_SETTINGS) flow/top/load.tcl flow/top/final.tcl,$(TOP_FILL_CELLS))

$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.key
	$(call top_run,flow/top/final.tcl,final)

$(TOP_BUILD)/gds.key: top-key-force $(TOP_BUILD)/final.def
	$(call top_key,$(TOP_BUILD)/final.def $(TOP_LEFS) $(TOP_GDS_FILES) flow/top/gds.py,$(TOP_GDS_ABSTRACT))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.key
	@echo "top: gds"
	@TOP_LEFS="$(TOP_LEFS)" GDS_CELL_FILES="$(TOP_GDS_FILES)" GDS_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  GDS_DEF=$(TOP_BUILD)/final.def GDS_ABSTRACT_CELLS="$(TOP_GDS_ABSTRACT)" GDS_OUT=$@ \
	  $(GDS_RUN) flow/top/gds.py > $(TOP_BUILD)/logs/gds.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def flow/top/image.tcl
	@echo "top: routed image"
	@test -n "$(OPENROAD_RUN)" || { echo "top.mk: OPENROAD_RUN is not set"; exit 1; }
	@TOP_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(TOP_BUILD)/final.def IMAGE_PNG=$@ IMAGE_ROUTING=1 \
	  IMAGE_WIDTH=$(TOP_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_RUN) flow/top/image.tcl > $(TOP_BUILD)/logs/image_route.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/logs/image_route.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
check-top: $(TOP_BUILD)/place.odb
	@test -n "$(OPENROAD_PY)" || { echo "top.mk: OPENROAD_PY is not set"; exit 1; }
	@TOP_LEFS="$(TOP_LEFS)" TILE_DESIGN=$(TILE_DESIGN) TILE_SRAMS="$(TILE_SRAMS)" \
	  TILE_CELL_AREA=$(TILE_CELL_AREA) START_DEF=$(TOP_BUILD)/grid.def \
	  PLACED_DEF=$(TOP_BUILD)/place.def $(OPENROAD_PY) flow/top/check.py 2>&1 | \
	  grep -E '^(ok|FAIL|check)' | tee $(TOP_BUILD)/reports/check.rpt; \
	  grep -q '^check: pass' $(TOP_BUILD)/reports/check.rpt
