# ============================================================================
# checks.mk : the project's own checks beyond sign-off
# ============================================================================
# Included by the Makefile. FOUR_STATE_SIM comes from the tool settings.

CHECKS_BUILD      ?= build/checks
CHECKS_THREADS    ?= 4
CONTEXTS_LIMIT    ?= 500000
XCHECK_NETLIST    ?=
SCAN_TILE_NETLIST ?= build/orc_tile/7_place.v
SCAN_TOP_NETLIST  ?= build/orc_top/place.v

.PHONY: checks contexts xcheck xcheck-rtl xcheck-netlist scan-shift scan-shift-tile scan-shift-top \
        scan-sample tile-ports tile-ports-rtl tile-ports-netlist

checks: contexts xcheck scan-shift tile-ports

# ----------------------------------------------------------------------------
# Reference frame at 2, 4 and 6 query contexts, assertions on
# ----------------------------------------------------------------------------
contexts:
	@status=0; \
	THREADS=$(CHECKS_THREADS) scripts/contexts.sh $(CHECKS_BUILD)/contexts 2 $(CONTEXTS_LIMIT) || status=1; \
	THREADS=$(CHECKS_THREADS) scripts/contexts.sh $(CHECKS_BUILD)/contexts 4 300000 || status=1; \
	THREADS=$(CHECKS_THREADS) scripts/contexts.sh $(CHECKS_BUILD)/contexts 6 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Unknown control outputs, on the RTL and on a netlist when one is given
# ----------------------------------------------------------------------------
xcheck: xcheck-rtl $(if $(strip $(XCHECK_NETLIST)),xcheck-netlist)

xcheck-rtl:
	@FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/xcheck.sh $(CHECKS_BUILD)/xcheck rtl \
	  rtl/orc_pkg.sv $(filter-out rtl/orc_pkg.sv,$(wildcard rtl/*.sv))

xcheck-netlist:
	@test -n "$(strip $(XCHECK_NETLIST))" || { echo "xcheck netlist: FAIL, XCHECK_NETLIST is not set"; exit 1; }
	@FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/xcheck.sh $(CHECKS_BUILD)/xcheck netlist $(XCHECK_NETLIST)

# ----------------------------------------------------------------------------
# Tile port checks beside the top-level testbench
# ----------------------------------------------------------------------------
# The monitor is bound into every orc_tile, which sign-off's bench may not
# do, so the top's RTL and netlists run it here with the twelve bench runs.
TILE_PORTS_NETLISTS ?= build/orc_top/synth.v build/orc_top/final.v

tile-ports: tile-ports-rtl tile-ports-netlist

tile-ports-rtl:
	@THREADS=$(CHECKS_THREADS) scripts/tile_ports.sh $(CHECKS_BUILD)/tile_ports/rtl rtl

tile-ports-netlist:
	@status=0; \
	for netlist in $(TILE_PORTS_NETLISTS); do \
	  name=$$(echo $$netlist | tr '/' '_' | sed 's/\.v$$//'); \
	  THREADS=$(CHECKS_THREADS) scripts/tile_ports.sh $(CHECKS_BUILD)/tile_ports/$$name top $$netlist || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift through every chain of the stitched netlists
# ----------------------------------------------------------------------------
scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	@THREADS=$(CHECKS_THREADS) scripts/scan_shift.sh $(CHECKS_BUILD)/scan/tile orc_tile 4 $(SCAN_TILE_NETLIST)

scan-shift-top:
	@THREADS=$(CHECKS_THREADS) scripts/scan_shift.sh $(CHECKS_BUILD)/scan/top orc_top 20 \
	  $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)

# The bench itself, on a two-chain netlist written here
scan-sample:
	@mkdir -p $(CHECKS_BUILD)/scan/sample
	@python3 scripts/scan_sample.py $(CHECKS_BUILD)/scan/sample/sample.v
	@THREADS=$(CHECKS_THREADS) scripts/scan_shift.sh $(CHECKS_BUILD)/scan/sample orc_scan_sample 2 \
	  $(CHECKS_BUILD)/scan/sample/sample.v

# ----------------------------------------------------------------------------
# Continuous integration, function side
# ----------------------------------------------------------------------------
# The layout side of ci is in the Makefile. These add the model's tests, the
# bench on the RTL with the lock, design and coverage checks, the top's
# second bench, the unknown-output check, the query-context check and the scan shift of the
# tile placed by ci. The mutants run once the bench passes, on fewer threads
# so that the layout side can run beside them (make -j2 ci). The faults of
# the top's configuration, each of which a bench must catch, run before both
# sides.
.PHONY: ci-model ci-bench ci-mutants ci-faults ci-function

ci-function: ci-model ci-bench ci-mutants stall-bench xcheck contexts scan-shift-tile macros-cases spares-cases top-ports-current gate-reset-cases

# The placed tile is built first when it is the netlist to shift.
ifeq ($(SCAN_TILE_NETLIST),$(TILE_DIR)/7_place.v)
scan-shift-tile: place-tile
endif

# The tile's bench reads a generated copy of the top, which must follow the RTL
.PHONY: top-ports-current
top-ports-current:
	python3 tb/orc_top_ports.py rtl/orc_top.sv tb/orc_top_ports.sv --check

ci-model:
	python3 -m pytest -q -p no:cacheprovider model

ci-bench:
	signoff run signoff/orc_top.toml --only lock,design,bench,coverage -j $(CHECKS_THREADS) --out $(CHECKS_BUILD)/signoff-bench
	signoff run signoff/orc_tile.toml --only lock,design -j $(CHECKS_THREADS) --out $(CHECKS_BUILD)/signoff-tile-design

ci-mutants: ci-bench
	signoff run signoff/orc_top.toml --only mutants -j 6 --out $(CHECKS_BUILD)/signoff-mutants

ci-faults:
	signoff run signoff/orc_top.toml --only faults -j $(CHECKS_THREADS) --out $(CHECKS_BUILD)/signoff-faults

# The top's second bench on the RTL (tests/orc_output_stall_tb.sv), which
# sign-off runs only inside its coverage and mutant checks
.PHONY: stall-bench
stall-bench:
	BENCH_BUILD='$(BENCH_BUILD)' BENCH_RUN_SEED='$(BENCH_RUN_SEED)' python3 scripts/extra_bench.py \
	  --config signoff/orc_top.toml --top orc_output_stall_tb --out $(CHECKS_BUILD)/stall_bench \
	  --jobs $(CHECKS_THREADS)

# ----------------------------------------------------------------------------
# Own checks on the kit-update build
# ----------------------------------------------------------------------------
# The checks of the frozen build run again on the ECO netlists, parasitics,
# layouts and sign-off reports, each into its own folder under
# build/checks/eco. Utilization still counts from the frozen floorplans,
# which the ECO keeps.
ECO_CHECKS_BUILD       ?= build/checks/eco
ECO_CHECKS_TILE        ?= build/eco/orc_tile
ECO_CHECKS_TOP         ?= build/eco/orc_top
ECO_CHECKS_TILE_REPORT ?= build/signoff/orc_tile_eco/report.json
ECO_CHECKS_TOP_REPORT  ?= build/signoff/orc_top_eco/report.json
ECO_CHECKS_TILE_START  ?= build/orc_tile/final.def
ECO_CHECKS_TOP_START   ?= build/orc_top/final.def
ECO_CHECKS_SRC         ?= .

.PHONY: checks-eco flat-timing-eco targets-eco scan-shift-eco xcheck-eco macros-eco macros-cases tile-ports-eco

checks-eco: flat-timing-eco targets-eco scan-shift-eco xcheck-eco macros-eco tile-ports-eco

flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing SIGNOFF_BUILD=$(ECO_CHECKS_BUILD) \
	  FLAT_TOP_NETLIST=$(ECO_CHECKS_TOP)/final.v FLAT_TILE_NETLIST=$(ECO_CHECKS_TILE)/final.v \
	  FLAT_TOP_SPEF_SLOW=$(ECO_CHECKS_TOP)/final_slow.spef FLAT_TOP_SPEF_FAST=$(ECO_CHECKS_TOP)/final_fast.spef \
	  FLAT_TILE_SPEF_SLOW=$(ECO_CHECKS_TILE)/final_slow.spef FLAT_TILE_SPEF_FAST=$(ECO_CHECKS_TILE)/final_fast.spef

targets-eco:
	@$(MAKE) --no-print-directory targets SIGNOFF_BUILD=$(ECO_CHECKS_BUILD) \
	  TARGETS_TOP_DEF=$(ECO_CHECKS_TOP)/final.def TARGETS_TILE_DEF=$(ECO_CHECKS_TILE)/final.def \
	  TARGETS_TILE_LEF=$(ECO_CHECKS_TILE)/orc_tile.lef \
	  TARGETS_TOP_REPORT=$(ECO_CHECKS_TOP_REPORT) \
	  TARGETS_TILE_REPORT=$(ECO_CHECKS_TILE_REPORT)

scan-shift-eco:
	@$(MAKE) --no-print-directory -k scan-shift CHECKS_BUILD=$(ECO_CHECKS_BUILD) \
	  SCAN_TILE_NETLIST=$(ECO_CHECKS_TILE)/final.v SCAN_TOP_NETLIST=$(ECO_CHECKS_TOP)/final.v

tile-ports-eco:
	@TILE_PORTS_SRC=$(ECO_CHECKS_SRC) $(MAKE) --no-print-directory tile-ports-netlist \
	  CHECKS_BUILD=$(ECO_CHECKS_BUILD) TILE_PORTS_NETLISTS=$(ECO_CHECKS_TOP)/final.v

xcheck-eco:
	@$(MAKE) --no-print-directory xcheck-netlist CHECKS_BUILD=$(ECO_CHECKS_BUILD) \
	  XCHECK_NETLIST="$(ECO_CHECKS_TOP)/final.v $(ECO_CHECKS_TILE)/final.v"

# ----------------------------------------------------------------------------
# Own checks on the seed-ECO build
# ----------------------------------------------------------------------------
# The same checks on the seed build, against the kit-update build that it
# starts from, with the patched copies of the RTL and bench. The patched
# tile bench also runs its seed test on the routed tile netlists: the
# earlier release's must fail it and the new one pass.
SEED_CHECKS_BUILD ?= build/checks/eco_seed

.PHONY: checks-seed seed-bench

checks-seed: seed-bench
	@$(MAKE) --no-print-directory -k checks-eco ECO_CHECKS_BUILD=$(SEED_CHECKS_BUILD) \
	  ECO_CHECKS_TILE=build/eco_seed/orc_tile ECO_CHECKS_TOP=build/eco_seed/orc_top \
	  ECO_CHECKS_TILE_REPORT=build/signoff/orc_tile_eco_seed/report.json \
	  ECO_CHECKS_TOP_REPORT=build/signoff/orc_top_eco_seed/report.json \
	  ECO_CHECKS_TILE_START=build/eco/orc_tile/final.def ECO_CHECKS_TOP_START=build/eco/orc_top/final.def \
	  ECO_CHECKS_SRC=build/eco_seed/src

SEED_BENCH_TB      := build/eco_seed/src/tb
SEED_BENCH_RTL      = $(filter-out %/orc_pkg.sv,$(SEED_TILE_RTL))
SEED_BENCH_BEFORE  ?= build/eco/orc_tile/final.v
SEED_BENCH_AFTER   ?= build/eco_seed/orc_tile/final.v

seed-bench: seed-src
	@status=0; \
	for run in "rtl pass $(SEED_BENCH_RTL)" "release_1_0 fail $(SEED_BENCH_BEFORE)" \
	           "release_1_1 pass $(SEED_BENCH_AFTER)"; do \
	  set -- $$run; name=$$1; expect=$$2; shift 2; \
	  FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/seed_bench.sh $(SEED_CHECKS_BUILD)/seed_bench $$name $$expect \
	    $(SEED_BENCH_TB) $(SEED_SRC)/rtl/orc_pkg.sv "$$@" || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Frame abort bench
# ----------------------------------------------------------------------------
# The tile bench of release 1.3 runs its abort test on the patched RTL and on
# the routed tile netlists: the seed build's, whose aborted operations run on
# into the next frame, must fail it and the abort build's pass. On the RTL a
# point sent with bld_start into an open build must fail, by the store's
# assertion alone. Another copy of the patched sources can be named in
# ABORT_BENCH_SRC, and is then not made first.
ABORT_BENCH_SRC       ?= build/eco_abort/src
ABORT_BENCH_RTL        = $(patsubst rtl/%,$(ABORT_BENCH_SRC)/rtl/%,$(filter-out rtl/orc_pkg.sv,$(TILE_RTL)))
ABORT_BENCH_BEFORE    ?= build/eco_seed/orc_tile/final.v
ABORT_BENCH_AFTER     ?= build/eco_abort/orc_tile/final.v
ABORT_BENCH_ASSERTION := u_store.a_start_store

.PHONY: abort-bench

abort-bench: $(if $(filter build/eco_abort/src,$(ABORT_BENCH_SRC)),abort-src)
	@status=0; \
	for run in "rtl pass $(ABORT_BENCH_RTL)" "release_1_1 fail $(ABORT_BENCH_BEFORE)" \
	           "release_1_3 pass $(ABORT_BENCH_AFTER)"; do \
	  set -- $$run; name=$$1; expect=$$2; shift 2; \
	  FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/abort_bench.sh $(ABORT_CHECKS_BUILD)/abort_bench $$name $$expect \
	    $(ABORT_BENCH_SRC)/tb $(ABORT_BENCH_SRC)/rtl/orc_pkg.sv "$$@" || status=1; \
	done; \
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/abort_bench.sh -c bld_valid_in_build -a $(ABORT_BENCH_ASSERTION) \
	  $(ABORT_CHECKS_BUILD)/abort_bench rtl_bld_valid_in_build fail $(ABORT_BENCH_SRC)/tb \
	  $(ABORT_BENCH_SRC)/rtl/orc_pkg.sv $(ABORT_BENCH_RTL) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks on the 125 MHz grade
# ----------------------------------------------------------------------------
# The same checks on the grade's layouts and sign-off reports, with its own
# constraints and floorplans, its SRAMs and tiles against the release 1.1
# layouts, and the patched sources of release 1.1. The grade starts at the
# density of the kit-update build or below.
GRADE_CHECKS_BUILD ?= build/checks/g125

.PHONY: checks-grade

checks-grade: gate-reset-125
	@$(MAKE) --no-print-directory -k checks-eco ECO_CHECKS_BUILD=$(GRADE_CHECKS_BUILD) \
	  ECO_CHECKS_TILE=build/g125/orc_tile ECO_CHECKS_TOP=build/g125/orc_top \
	  ECO_CHECKS_TILE_REPORT=build/signoff/orc_tile_125/report.json \
	  ECO_CHECKS_TOP_REPORT=build/signoff/orc_top_125/report.json \
	  ECO_CHECKS_TILE_START=build/eco_seed/orc_tile/final.def \
	  ECO_CHECKS_TOP_START=build/eco_seed/orc_top/final.def \
	  ECO_CHECKS_SRC=build/eco_seed/src \
	  FLAT_MODES="func:constraints/orc_top_125.func.sdc shift:constraints/orc_top_125.shift.sdc" \
	  TARGETS_TOP_FLOORPLAN=build/g125/orc_top/floorplan.def \
	  TARGETS_TILE_FLOORPLAN=build/g125/orc_tile/1_floorplan.def \
	  TARGETS_UTILIZATION="55.5 50 56"

# Reset run of the grade's netlists in the four-state simulator, with the
# kit's cell models, which stands in for sign-off's netlist runs of
# +test=reset_transfer (signoff/pending). The case ties the test-mode input
# of the tile's reset mux high in a copy of its netlist, and must fail.
GATE_RESET_CHECKS := tile_synth:designs/orc_tile_125.json:build/eco_seed/src/rtl/orc_tile.sv:build/g125/orc_tile/synth.v \
                     tile_final:designs/orc_tile_125.json:build/eco_seed/src/rtl/orc_tile.sv:build/g125/orc_tile/final.v \
                     top_synth:designs/orc_top_125.json:build/eco_seed/src/rtl/orc_top.sv:build/g125/orc_top/synth.v \
                     top_final:designs/orc_top_125.json:build/eco_seed/src/rtl/orc_top.sv:build/g125/orc_top/final.v

.PHONY: gate-reset-125 gate-reset-cases

gate-reset-125: seed-src
	@status=0; \
	for check in $(GATE_RESET_CHECKS); do \
	  IFS=: read -r name design replaced netlist <<< "$$check"; \
	  FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/gate_reset.sh $(GRADE_CHECKS_BUILD)/gate_reset $$name pass \
	    $$design $$replaced $$netlist || status=1; \
	done; \
	exit $$status

gate-reset-cases: seed-src grade-early-tile
	@mkdir -p $(CHECKS_BUILD)/gate_reset
	@python3 -c "import sys; text = open(sys.argv[1]).read(); assert text.count('.A1(rst_n)') == 1, 'no single test-mode reset input'; open(sys.argv[2], 'w').write(text.replace('.A1(rst_n)', \".A1(1'b1)\"))" \
	  build/g125/orc_tile/synth.v $(CHECKS_BUILD)/gate_reset/tile_no_test_reset.v
	@FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/gate_reset.sh $(CHECKS_BUILD)/gate_reset tile_no_test_reset fail \
	  designs/orc_tile_125.json build/eco_seed/src/rtl/orc_tile.sv $(CHECKS_BUILD)/gate_reset/tile_no_test_reset.v

# ----------------------------------------------------------------------------
# Macros of the ECO layouts against the frozen ones
# ----------------------------------------------------------------------------
# A tile holds four SRAMs, the top four SRAMs and the four tiles.
MACROS_TILE_COUNT := 4
MACROS_TOP_COUNT  := 8
MACRO_CASES       := tests/cases/macros

macros-eco:
	@mkdir -p $(ECO_CHECKS_BUILD)/macros
	@set -o pipefail; status=0; \
	echo "macros of orc_tile"; \
	python3 scripts/check_macros.py --count $(MACROS_TILE_COUNT) $(ECO_CHECKS_TILE_START) \
	  $(ECO_CHECKS_TILE)/final.def | tee $(ECO_CHECKS_BUILD)/macros/orc_tile.log || status=1; \
	echo "macros of orc_top"; \
	python3 scripts/check_macros.py --count $(MACROS_TOP_COUNT) $(ECO_CHECKS_TOP_START) \
	  $(ECO_CHECKS_TOP)/final.def | tee $(ECO_CHECKS_BUILD)/macros/orc_top.log || status=1; \
	exit $$status

# The check itself, on the short DEF files of scripts/macro_cases.py: the
# identical pair passes, and a moved or turned macro, a section that does
# not read and a missing file fail.
macros-cases:
	@mkdir -p $(CHECKS_BUILD)/macros
	@python3 scripts/macro_cases.py $(CHECKS_BUILD)/macros/cases && \
	  diff -r $(CHECKS_BUILD)/macros/cases $(MACRO_CASES) > /dev/null || \
	  { echo "macros cases: FAIL, $(MACRO_CASES) is not what scripts/macro_cases.py writes"; exit 1; }
	@status=0; \
	for entry in same:pass:0 moved:FAIL:1 turned:FAIL:1 broken:FAIL:1 absent:FAIL:1; do \
	  IFS=: read -r name verdict code <<< "$$entry"; \
	  log=$(CHECKS_BUILD)/macros/$$name.log; \
	  python3 scripts/check_macros.py $(MACRO_CASES)/frozen.def $(MACRO_CASES)/$$name.def > $$log 2>&1; \
	  exit_code=$$?; \
	  sed "s/^/  /" $$log; \
	  if [ $$exit_code -eq $$code ] && [ "$$(tail -n 1 $$log)" = "macros: $$verdict" ]; then \
	    echo "macros case $$name: $$verdict as expected"; \
	  else \
	    echo "macros case $$name: FAIL, exit $$exit_code and '$$(tail -n 1 $$log)' where $$verdict was expected"; \
	    status=1; \
	  fi; \
	done; \
	echo "macros cases: $$( [ $$status -eq 0 ] && echo pass || echo FAIL )"; \
	exit $$status

# ----------------------------------------------------------------------------
# Spare modules
# ----------------------------------------------------------------------------
# The tight registers come from the routed seed build at the slow corner,
# each level in its own session with the tile's view at the top. The spare
# check reads them against the DEF of the build in SPARES_CHECKS_TILE and
# SPARES_CHECKS_TOP, whose top reads that build's tile abstract. In the used
# mode it counts the spares an ECO took and leaves the module contents out.
SPARES_TIGHT_DIR    ?= build/eco_seed
SPARES_TIGHT_OUT    ?= build/checks/$(notdir $(SPARES_TIGHT_DIR))/spares
SPARES_THRESHOLD    ?= 1.0
SPARES_BOUND        ?= 100
SPARES_HALO         ?= 20
SPARES_MODE         ?= base
# The 1.3 lattice was drawn for reach alone, so its builds list the groups
# short of capacity; the low-power build, whose flow fills them, fails on one.
SPARES_CAPACITY     ?= report
SPARES_CHECKS_BUILD ?= build/checks/eco_spare
SPARES_CHECKS_TILE  ?= build/eco_spare/orc_tile
SPARES_CHECKS_TOP   ?= build/eco_spare/orc_top
SPARES_BEFORE       ?= build/eco_spare
SPARES_AFTER        ?= build/eco_abort
SPARE_CASES         := tests/cases/spares

SPARES_CELL_LEFS = $(SIGNOFF_PLATFORM)/lef/sg13g2_tech.lef $(SIGNOFF_PLATFORM)/lef/sg13g2_stdcell.lef
SPARES_TILE_LEFS = $(SPARES_CELL_LEFS) $(foreach sram,$(TILE_SRAMS),$(SIGNOFF_SRAM_DIR)/lef/$(sram).lef)
SPARES_TOP_LEFS  = $(SPARES_CELL_LEFS) $(foreach sram,$(TOP_SRAMS),$(SIGNOFF_SRAM_DIR)/lef/$(sram).lef)
SPARES_STA       = sta -threads $(CHECKS_THREADS) -no_splash -exit

.PHONY: spares-tight spares-tile-tight spares-top-tight spares-check spares-changed spares-cases \
        checks-spare checks-abort

spares-tight: spares-tile-tight spares-top-tight

spares-tile-tight:
	@TIGHT_THRESHOLD=$(SPARES_THRESHOLD) STA_RUN="$(SPARES_STA)" \
	  scripts/tight_registers.sh $(SPARES_TIGHT_OUT) tile $(SPARES_TIGHT_DIR)/orc_tile

spares-top-tight:
	@TIGHT_THRESHOLD=$(SPARES_THRESHOLD) STA_RUN="$(SPARES_STA)" \
	  scripts/tight_registers.sh $(SPARES_TIGHT_OUT) top $(SPARES_TIGHT_DIR)/orc_top $(SPARES_TIGHT_DIR)/orc_tile

spares-check: spares-tight
	@mkdir -p $(SPARES_CHECKS_BUILD)/spares
	@set -o pipefail; status=0; \
	for entry in "tile $(SPARES_CHECKS_TILE) $(SPARES_TILE_LEFS)" \
	             "top $(SPARES_CHECKS_TOP) $(SPARES_TOP_LEFS) $(SPARES_CHECKS_TILE)/orc_tile.lef"; do \
	  set -- $$entry; level=$$1; dir=$$2; shift 2; \
	  echo "spares of $$level, $$dir"; \
	  python3 scripts/check_spares.py $$dir/final.def --level $$level --mode $(SPARES_MODE) --lef "$$@" \
	    --tight $(SPARES_TIGHT_OUT)/$$level.tight.tsv --banned $(ECO_SETTINGS) --bound $(SPARES_BOUND) \
	    --halo $(SPARES_HALO) --capacity $(SPARES_CAPACITY) --out $(SPARES_CHECKS_BUILD)/spares/$$level \
	    | tee $(SPARES_CHECKS_BUILD)/spares/$$level.log || status=1; \
	done; \
	exit $$status

# Every instance whose connections the ECO changed must be a spare or a
# pin that a spare now drives. The tile must change, the top may not.
spares-changed:
	@mkdir -p $(SPARES_CHECKS_BUILD)/spares
	@set -o pipefail; status=0; \
	echo "changed instances of the tile"; \
	python3 scripts/check_changed_spares.py --require-change $(SPARES_BEFORE)/orc_tile/final.def \
	  $(SPARES_AFTER)/orc_tile/final.def --lef $(SPARES_TILE_LEFS) --out $(SPARES_CHECKS_BUILD)/spares/tile.changed.tsv \
	  | tee $(SPARES_CHECKS_BUILD)/spares/tile.changed.log || status=1; \
	echo "changed instances of the top"; \
	python3 scripts/check_changed_spares.py $(SPARES_BEFORE)/orc_top/final.def $(SPARES_AFTER)/orc_top/final.def \
	  --lef $(SPARES_TOP_LEFS) $(SPARES_AFTER)/orc_tile/orc_tile.lef --out $(SPARES_CHECKS_BUILD)/spares/top.changed.tsv \
	  | tee $(SPARES_CHECKS_BUILD)/spares/top.changed.log || status=1; \
	exit $$status

# The checks themselves, on the short DEF files of scripts/spare_cases.py.
# Each run gives its verdict, and a failing one must name its cause on a
# FAIL line (a + stands for a space).
SPARE_CASE_RUNS := good:spares:good:good:tile:base:pass:- \
                   missing_cell:spares:missing_cell:good:tile:base:FAIL:xor2_1 \
                   far:spares:good:far:tile:base:FAIL:far_q \
                   halo:spares:halo:good:tile:base:FAIL:within \
                   untied:spares:untied:good:tile:base:FAIL:nand2_2_0/B \
                   broken:spares:broken:good:tile:base:FAIL:nets+read \
                   absent:spares:absent:good:tile:base:FAIL:absent.def \
                   top_good:spares:top_good:top:top:base:pass:- \
                   top_channel:spares:top_channel:top:top:base:FAIL:channel \
                   used:spares:used:good:tile:used:pass:- \
                   used_as_base:spares:used:good:tile:base:FAIL:and2_2_0/A \
                   changed_used:changed:good:used:tile:require:pass:- \
                   changed_rewired:changed:good:rewired:tile:require:FAIL:added \
                   changed_none:changed:good:good:tile:require:FAIL:no+instance \
                   short:spares:good:short:tile:base:FAIL:capacity+of+state_q \
                   shared:spares:shared:shared:tile:base:FAIL:without+a+free+logic+gate

spares-cases:
	@mkdir -p $(CHECKS_BUILD)/spares
	@python3 scripts/spare_cases.py $(CHECKS_BUILD)/spares/cases && \
	  diff -r $(CHECKS_BUILD)/spares/cases $(SPARE_CASES) > /dev/null || \
	  { echo "spares cases: FAIL, $(SPARE_CASES) is not what scripts/spare_cases.py writes"; exit 1; }
	@status=0; \
	lefs="$(SPARES_CELL_LEFS) $(SIGNOFF_SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(SPARE_CASES)/tile.lef"; \
	for entry in $(SPARE_CASE_RUNS); do \
	  IFS=: read -r name check first second level mode verdict cause <<< "$$entry"; \
	  log=$(CHECKS_BUILD)/spares/$$name.log; \
	  if [ $$check = spares ]; then \
	    python3 scripts/check_spares.py $(SPARE_CASES)/$$first.def --tight $(SPARE_CASES)/$$second.tight.tsv \
	      --level $$level --mode $$mode --lef $$lefs --banned $(ECO_SETTINGS) > $$log 2>&1; \
	  else \
	    python3 scripts/check_changed_spares.py $$( [ $$mode = require ] && echo --require-change ) \
	      $(SPARE_CASES)/$$first.def $(SPARE_CASES)/$$second.def --lef $$lefs > $$log 2>&1; \
	  fi; \
	  exit_code=$$?; \
	  last=$$(tail -n 1 $$log); \
	  grep FAIL $$log | sed "s/^/  /"; \
	  if [ $$verdict = pass ] && [ $$exit_code -eq 0 ] && [ "$$last" = "$$check: pass" ]; then \
	    echo "spares case $$name: pass as expected"; \
	  elif [ $$verdict = FAIL ] && [ $$exit_code -eq 1 ] && [ "$$last" = "$$check: FAIL" ] && \
	       grep FAIL $$log | grep -qF -- "$${cause//+/ }"; then \
	    echo "spares case $$name: FAIL as expected"; \
	  else \
	    expected=$$( [ $$verdict = pass ] && echo pass || echo "a FAIL naming '$${cause//+/ }'" ); \
	    echo "spares case $$name: FAIL, exit $$exit_code and '$$last' where $$expected was expected"; \
	    status=1; \
	  fi; \
	done; \
	echo "spares cases: $$( [ $$status -eq 0 ] && echo pass || echo FAIL )"; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks on the spare and abort builds
# ----------------------------------------------------------------------------
# The ECO checks on the spare build against the seed build, the spare check
# of both levels and the banned cells; then the same on the metal-only abort
# build against the spare build, with the spares counted as used and left
# and every changed instance a spare.
SPARE_CHECKS_BUILD ?= build/checks/eco_spare
ABORT_CHECKS_BUILD ?= build/checks/eco_abort

checks-spare: seed-src
	@status=0; \
	$(MAKE) --no-print-directory -k checks-eco ECO_CHECKS_BUILD=$(SPARE_CHECKS_BUILD) \
	  ECO_CHECKS_TILE=build/eco_spare/orc_tile ECO_CHECKS_TOP=build/eco_spare/orc_top \
	  ECO_CHECKS_TILE_REPORT=build/signoff/orc_tile_spare/report.json \
	  ECO_CHECKS_TOP_REPORT=build/signoff/orc_top_spare/report.json \
	  ECO_CHECKS_TILE_START=build/eco_seed/orc_tile/final.def ECO_CHECKS_TOP_START=build/eco_seed/orc_top/final.def \
	  ECO_CHECKS_SRC=build/eco_seed/src || status=1; \
	$(MAKE) --no-print-directory spares-check SPARES_CHECKS_BUILD=$(SPARE_CHECKS_BUILD) SPARES_MODE=base \
	  SPARES_CHECKS_TILE=build/eco_spare/orc_tile SPARES_CHECKS_TOP=build/eco_spare/orc_top || status=1; \
	python3 eco/check_banned.py $(ECO_SETTINGS) build/eco_spare/orc_tile/final.def build/eco_spare/orc_tile/final.v \
	  build/eco_spare/orc_top/final.def build/eco_spare/orc_top/final.v || status=1; \
	echo "checks-spare: $$( [ $$status -eq 0 ] && echo pass || echo FAIL )"; \
	exit $$status

checks-abort: abort-bench
	@status=0; \
	$(MAKE) --no-print-directory -k checks-eco ECO_CHECKS_BUILD=$(ABORT_CHECKS_BUILD) \
	  ECO_CHECKS_TILE=build/eco_abort/orc_tile ECO_CHECKS_TOP=build/eco_abort/orc_top \
	  ECO_CHECKS_TILE_REPORT=build/signoff/orc_tile_eco_abort/report.json \
	  ECO_CHECKS_TOP_REPORT=build/signoff/orc_top_eco_abort/report.json \
	  ECO_CHECKS_TILE_START=build/eco_spare/orc_tile/final.def ECO_CHECKS_TOP_START=build/eco_spare/orc_top/final.def \
	  ECO_CHECKS_SRC=build/eco_abort/src || status=1; \
	$(MAKE) --no-print-directory spares-check SPARES_CHECKS_BUILD=$(ABORT_CHECKS_BUILD) SPARES_MODE=used \
	  SPARES_CHECKS_TILE=build/eco_abort/orc_tile SPARES_CHECKS_TOP=build/eco_abort/orc_top || status=1; \
	$(MAKE) --no-print-directory spares-changed SPARES_CHECKS_BUILD=$(ABORT_CHECKS_BUILD) \
	  SPARES_BEFORE=build/eco_spare SPARES_AFTER=build/eco_abort || status=1; \
	python3 eco/check_banned.py $(ECO_SETTINGS) build/eco_abort/orc_tile/final.def build/eco_abort/orc_tile/final.v \
	  build/eco_abort/orc_top/final.def build/eco_abort/orc_top/final.v || status=1; \
	echo "checks-abort: $$( [ $$status -eq 0 ] && echo pass || echo FAIL )"; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks on the low-power derivative
# ----------------------------------------------------------------------------
# The ECO checks on the derivative's layouts and sign-off reports, with its
# own constraints and floorplans, its macros against the 1.3 abort build and
# its patched sources; the spare check with the capacity rule on its own
# tight registers; the banned cells; the share of flops behind clock gates
# at each level (bounds a little below the 63.7% and 60.4% of synthesis);
# the abort bench on its RTL and tile netlist; the hold-value check of its
# enables on the 1.3 RTL; and its port traces against the 1.3 RTL.
LP_CHECKS_BUILD    ?= build/checks/lp
LP_TILE_SHARE_MIN  := 0.60
LP_TOP_SHARE_MIN   := 0.55

.PHONY: checks-lp gated-share-lp

checks-lp: lp-src
	@status=0; \
	$(MAKE) --no-print-directory -k checks-eco ECO_CHECKS_BUILD=$(LP_CHECKS_BUILD) \
	  ECO_CHECKS_TILE=build/lp/orc_tile ECO_CHECKS_TOP=build/lp/orc_top \
	  ECO_CHECKS_TILE_REPORT=build/signoff/orc_tile_lp/report.json \
	  ECO_CHECKS_TOP_REPORT=build/signoff/orc_top_lp/report.json \
	  ECO_CHECKS_TILE_START=build/eco_abort/orc_tile/final.def \
	  ECO_CHECKS_TOP_START=build/eco_abort/orc_top/final.def \
	  ECO_CHECKS_SRC=build/lp/src \
	  FLAT_MODES="func:constraints/orc_top_lp.func.sdc shift:constraints/orc_top_lp.shift.sdc" \
	  TARGETS_TOP_FLOORPLAN=build/lp/orc_top/floorplan.def \
	  TARGETS_TILE_FLOORPLAN=build/lp/orc_tile/1_floorplan.def || status=1; \
	$(MAKE) --no-print-directory spares-check SPARES_CHECKS_BUILD=$(LP_CHECKS_BUILD) SPARES_MODE=base \
	  SPARES_CAPACITY=check SPARES_TIGHT_DIR=build/lp SPARES_TIGHT_OUT=$(LP_CHECKS_BUILD)/spares/tight \
	  SPARES_CHECKS_TILE=build/lp/orc_tile SPARES_CHECKS_TOP=build/lp/orc_top || status=1; \
	python3 eco/check_banned.py $(ECO_SETTINGS) build/lp/orc_tile/final.def build/lp/orc_tile/final.v \
	  build/lp/orc_top/final.def build/lp/orc_top/final.v || status=1; \
	$(MAKE) --no-print-directory gated-share-lp || status=1; \
	$(MAKE) --no-print-directory abort-bench ABORT_CHECKS_BUILD=$(LP_CHECKS_BUILD) ABORT_BENCH_SRC=build/lp/src \
	  ABORT_BENCH_AFTER=build/lp/orc_tile/final.v || status=1; \
	$(MAKE) --no-print-directory lp-hold || status=1; \
	$(MAKE) --no-print-directory lp-trace || status=1; \
	echo "checks-lp: $$( [ $$status -eq 0 ] && echo pass || echo FAIL )"; \
	exit $$status

gated-share-lp:
	@mkdir -p $(LP_CHECKS_BUILD)/gated
	@status=0; \
	python3 scripts/gated_share.py build/lp/orc_tile/final.v --module orc_tile --clock clk \
	  --min-share $(LP_TILE_SHARE_MIN) --table $(LP_CHECKS_BUILD)/gated/orc_tile.tsv || status=1; \
	python3 scripts/gated_share.py build/lp/orc_top/final.v --module orc_top --clock clk --clock rp_clk \
	  --min-share $(LP_TOP_SHARE_MIN) --table $(LP_CHECKS_BUILD)/gated/orc_top.tsv || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Power breakdown of a sign-off run
# ----------------------------------------------------------------------------
# POWER_RUN names the run folder (build/signoff/orc_tile_eco_abort, say). The
# breakdown fails when its rows miss the run's power figure by more than 0.5%.
POWER_RUN ?=
POWER_OUT ?= $(CHECKS_BUILD)/power/$(notdir $(patsubst %/,%,$(POWER_RUN))).rst

.PHONY: power-breakdown

power-breakdown:
	@test -n "$(strip $(POWER_RUN))" || { echo "power breakdown: FAIL, POWER_RUN is not set"; exit 1; }
	@python3 scripts/power_breakdown.py $(POWER_RUN) --out $(POWER_OUT)

# ----------------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# ----------------------------------------------------------------------------
# Both levels to GDS, the sign-off command on the tile and then the top (each
# in its default folder, where the top's levels check finds the tile's
# report), the own checks on the final netlists, the kit-update ECO of the
# tile and then of the top with its banned-cell check, the ECO's sign-off,
# the own checks on the ECO build, then the same for the seed ECO on the
# kit-update build, for the 125 MHz grade, for the spare cells on the seed
# build, for the metal-only abort ECO on the spares and for the low-power
# derivative, and last the hand-off sets of the abort build, the grade and
# the derivative. Every step runs, and
# the target fails if any of them failed. SIGNOFF_FLAGS goes to every
# sign-off run, with the release bars by default, which compare the figures
# with runs/signoff.csv, so that file is written by runs of their own.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?= --release

# Make runs a line that names $(MAKE) even under -n, and this one also starts
# the sign-off runs, which empty their report folders. A dry run therefore
# stops before any step.
SIGNOFF_DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

.PHONY: signoff

signoff:
	@if [ -n "$(SIGNOFF_DRY_RUN)" ]; then echo "make signoff: dry run, no step started"; exit 0; fi; \
	status=0; \
	$(MAKE) layout-tile || status=1; \
	$(MAKE) gds-top image-route-top || status=1; \
	signoff run signoff/orc_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/orc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks XCHECK_NETLIST="build/orc_top/final.v build/orc_tile/final.v" \
	  SCAN_TILE_NETLIST=build/orc_tile/final.v SCAN_TOP_NETLIST=build/orc_top/final.v || status=1; \
	$(MAKE) eco-tile || status=1; \
	$(MAKE) eco-top eco-check || status=1; \
	signoff run signoff/orc_tile_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/orc_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks-eco || status=1; \
	$(MAKE) seed-tile || status=1; \
	$(MAKE) seed-top seed-check seed-top-image || status=1; \
	signoff run signoff/orc_tile_eco_seed.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/orc_top_eco_seed.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks-seed || status=1; \
	$(MAKE) grade-tile || status=1; \
	$(MAKE) grade-top || status=1; \
	signoff run signoff/orc_tile_125.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/orc_top_125.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks-grade gate-reset-cases || status=1; \
	$(MAKE) spare-tile || status=1; \
	$(MAKE) spare-top || status=1; \
	signoff run signoff/orc_tile_spare.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/orc_top_spare.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks-spare || status=1; \
	$(MAKE) abort-tile abort-tile-unequal || status=1; \
	$(MAKE) abort-top abort-check abort-top-image || status=1; \
	signoff run signoff/orc_tile_eco_abort.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/orc_top_eco_abort.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks-abort || status=1; \
	$(MAKE) lp-tile || status=1; \
	$(MAKE) lp-top || status=1; \
	signoff run signoff/orc_tile_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/orc_top_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks-lp || status=1; \
	$(MAKE) handoff || status=1; \
	echo "make signoff: $$( [ $$status -eq 0 ] && echo pass || echo FAIL )"; \
	exit $$status

# Flat timing and the targets beside sign-off
include scripts/signoff.mk
