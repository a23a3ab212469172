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

.PHONY: checks contexts xcheck scan-shift scan-shift-tile scan-shift-top scan-sample

checks: contexts xcheck scan-shift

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
xcheck:
	@FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/xcheck.sh $(CHECKS_BUILD)/xcheck rtl \
	  rtl/orc_pkg.sv $(filter-out rtl/orc_pkg.sv,$(wildcard rtl/*.sv))
ifneq ($(strip $(XCHECK_NETLIST)),)
	@FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/xcheck.sh $(CHECKS_BUILD)/xcheck netlist $(XCHECK_NETLIST)
endif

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
# bench on the RTL with the lock, design and coverage checks, the
# unknown-output check, the query-context check and the scan shift of the
# tile placed by ci. The mutants run once the bench passes, on fewer threads
# so that the layout side can run beside them (make -j2 ci).
.PHONY: ci-model ci-bench ci-mutants

ci: ci-model ci-bench ci-mutants xcheck contexts scan-shift-tile

scan-shift-tile: place-tile

ci-model:
	python3 -m pytest -q -p no:cacheprovider model

ci-bench:
	signoff run signoff/orc_top.toml --only lock,design,bench,coverage -j $(CHECKS_THREADS) --out $(CHECKS_BUILD)/signoff-bench
	signoff run signoff/orc_tile.toml --only lock,design -j $(CHECKS_THREADS) --out $(CHECKS_BUILD)/signoff-tile-design

ci-mutants: ci-bench
	signoff run signoff/orc_top.toml --only mutants -j 6 --out $(CHECKS_BUILD)/signoff-mutants

# ----------------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# ----------------------------------------------------------------------------
# Both levels to GDS, the sign-off command on the tile and then the top (each
# in its default folder, where the top's levels check finds the tile's
# report), the own checks on the final netlists, then the kit-update ECO of
# both levels with its banned-cell check and its sign-off. Every step runs,
# and the target fails if any of them failed.
SIGNOFF_JOBS ?= 8

.PHONY: signoff

signoff:
	@status=0; \
	$(MAKE) layout-tile || status=1; \
	$(MAKE) gds-top image-route-top || status=1; \
	signoff run signoff/orc_tile.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/orc_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) checks XCHECK_NETLIST="build/orc_top/final.v build/orc_tile/final.v" \
	  SCAN_TILE_NETLIST=build/orc_tile/final.v SCAN_TOP_NETLIST=build/orc_top/final.v || status=1; \
	$(MAKE) eco-tile eco-top eco-check || status=1; \
	signoff run signoff/orc_tile_eco.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/orc_top_eco.toml -j $(SIGNOFF_JOBS) || status=1; \
	echo "make signoff: $$( [ $$status -eq 0 ] && echo pass || echo FAIL )"; \
	exit $$status

# Flat timing and the targets beside sign-off
include scripts/signoff.mk
