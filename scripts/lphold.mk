# ============================================================================
# lphold.mk : hold-value check of the proposed clock gates
# ============================================================================
# Included by the Makefile. BENCH_BUILD, BENCH_RUN_SEED and FOUR_STATE_SIM
# come from the tool settings.

LP_HOLD_OUT     ?= build/lp/hold
LP_HOLD_JOBS    ?= 4
LP_HOLD_SCRATCH ?= /var/cache/orc/lp/hold_scratch
LP_HOLD_BINDS   ?=

LP_HOLD_ARGS = --out $(LP_HOLD_OUT) --jobs $(LP_HOLD_JOBS) --top-design designs/orc_top_eco_abort.json \
               --tile-design designs/orc_tile_eco_abort.json --tile-config signoff/orc_tile_eco_abort.toml
LP_HOLD_ENV  = BENCH_BUILD='$(BENCH_BUILD)' BENCH_RUN_SEED='$(BENCH_RUN_SEED)' FOUR_STATE_SIM='$(FOUR_STATE_SIM)'

.PHONY: lp-hold lp-hold-fault

# ----------------------------------------------------------------------------
# One enable left incomplete, which the check must catch
# ----------------------------------------------------------------------------
lp-hold-fault: abort-src
	@$(LP_HOLD_ENV) python3 tb_lp/lp_hold.py fault $(LP_HOLD_ARGS) --scratch $(LP_HOLD_SCRATCH)

# ----------------------------------------------------------------------------
# Every bench run of the 1.3 sign-off and the abort bench
# ----------------------------------------------------------------------------
# The fault runs first, and a fault that goes unseen stops the target.
# LP_HOLD_BINDS names another copy of the bind file for a trial.
lp-hold: abort-src
	@$(LP_HOLD_ENV) python3 tb_lp/lp_hold.py fault $(LP_HOLD_ARGS) --scratch $(LP_HOLD_SCRATCH)
	@$(LP_HOLD_ENV) python3 tb_lp/lp_hold.py run $(LP_HOLD_ARGS) $(if $(LP_HOLD_BINDS),--binds $(LP_HOLD_BINDS))
