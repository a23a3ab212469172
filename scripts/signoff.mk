# ============================================================================
# signoff.mk : flat timing and the targets sign-off leaves out
# ============================================================================
# Included at the end of scripts/checks.mk, so after tools/tools.mk and
# flow/top.mk, which give the commands (PNR_RUN, OPENROAD_PY) and the SRAM
# names.

SIGNOFF_BUILD    ?= build/checks
SIGNOFF_THREADS  ?= 4
SIGNOFF_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SIGNOFF_SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SIGNOFF_SRAMS    ?= $(TOP_SRAMS) $(TILE_SRAMS)

.PHONY: flat-timing targets

checks: flat-timing targets

# ----------------------------------------------------------------------------
# Flat timing of the top with the tiles' routed netlists
# ----------------------------------------------------------------------------
# Each level's routed netlist and extracted parasitics, the tile's read once
# for every instance. Neither the tile's LEF nor its timing views take part.
FLAT_TOP_NETLIST    ?= build/orc_top/final.v
FLAT_TILE_NETLIST   ?= build/orc_tile/final.v
FLAT_TOP_SPEF_SLOW  ?= build/orc_top/final_slow.spef
FLAT_TOP_SPEF_FAST  ?= build/orc_top/final_fast.spef
FLAT_TILE_SPEF_SLOW ?= build/orc_tile/final_slow.spef
FLAT_TILE_SPEF_FAST ?= build/orc_tile/final_fast.spef
FLAT_MODES          ?= func:constraints/orc_top.func.sdc shift:constraints/orc_top.shift.sdc

FLAT_LEFS      := $(SIGNOFF_PLATFORM)/lef/sg13g2_tech.lef $(SIGNOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(foreach sram,$(SIGNOFF_SRAMS),$(SIGNOFF_SRAM_DIR)/lef/$(sram).lef)
FLAT_SLOW_LIBS := $(SIGNOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach sram,$(SIGNOFF_SRAMS),$(SIGNOFF_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
FLAT_FAST_LIBS := $(SIGNOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach sram,$(SIGNOFF_SRAMS),$(SIGNOFF_SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

flat-timing: THREADS = $(SIGNOFF_THREADS)
flat-timing:
	@PNR_RUN="$(PNR_RUN)" FLAT_TOP=orc_top FLAT_TILE=orc_tile FLAT_LEFS="$(FLAT_LEFS)" \
	  FLAT_SLOW_LIBS="$(FLAT_SLOW_LIBS)" FLAT_FAST_LIBS="$(FLAT_FAST_LIBS)" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  FLAT_TOP_SPEF_SLOW=$(FLAT_TOP_SPEF_SLOW) FLAT_TOP_SPEF_FAST=$(FLAT_TOP_SPEF_FAST) \
	  FLAT_TILE_SPEF_SLOW=$(FLAT_TILE_SPEF_SLOW) FLAT_TILE_SPEF_FAST=$(FLAT_TILE_SPEF_FAST) \
	  FLAT_MODES="$(FLAT_MODES)" scripts/flat_timing.sh $(SIGNOFF_BUILD)/flat

# ----------------------------------------------------------------------------
# Utilization, channels, hold buffers and IR drop of both levels
# ----------------------------------------------------------------------------
TARGETS_TOP_FLOORPLAN  ?= build/orc_top/floorplan.def
TARGETS_TILE_FLOORPLAN ?= build/orc_tile/1_floorplan.def
TARGETS_TOP_DEF        ?= build/orc_top/final.def
TARGETS_TILE_DEF       ?= build/orc_tile/final.def
TARGETS_TOP_REPORT     ?= build/signoff/orc_top/report.json
TARGETS_TILE_REPORT    ?= build/signoff/orc_tile/report.json
TARGETS_TILE_LEF       ?= build/orc_tile/orc_tile.lef
TARGETS_UTILIZATION    ?=

targets: THREADS = $(SIGNOFF_THREADS)
targets:
	@mkdir -p $(SIGNOFF_BUILD)/targets
	@TARGETS_LEFS="$(FLAT_LEFS) $(TARGETS_TILE_LEF)" TARGETS_UTILIZATION="$(TARGETS_UTILIZATION)" \
	  TARGETS_TOP_FLOORPLAN=$(TARGETS_TOP_FLOORPLAN) TARGETS_TILE_FLOORPLAN=$(TARGETS_TILE_FLOORPLAN) \
	  TARGETS_TOP_DEF=$(TARGETS_TOP_DEF) TARGETS_TILE_DEF=$(TARGETS_TILE_DEF) \
	  TARGETS_TOP_REPORT=$(TARGETS_TOP_REPORT) TARGETS_TILE_REPORT=$(TARGETS_TILE_REPORT) \
	  $(OPENROAD_PY) scripts/targets.py 2>&1 | tee $(SIGNOFF_BUILD)/targets/targets.log | \
	  grep -E '^(target|utilization|channel_width|hold_buffers|ir_drop_levels|targets|  )'; \
	  grep -q '^targets: pass' $(SIGNOFF_BUILD)/targets/targets.log
