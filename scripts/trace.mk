# ============================================================================
# trace.mk : port traces of the low-power derivative against release 1.3
# ============================================================================
# Included by the Makefile. BENCH_BUILD and BENCH_RUN_SEED come from the
# tool settings.

LP_TRACE_OUT     ?= build/lp/trace
LP_TRACE_REF     := build/eco_abort/src
LP_TRACE_THREADS ?= 4
LP_TRACE_RUNS    ?=

# The derivative is build/lp/src once its patches and make lp-src exist, and
# the 1.3 copy stands in until then. LP_TRACE_SRC names any other copy.
LP_TRACE_PATCHES := $(wildcard lp/*.patch)
ifneq ($(and $(LP_TRACE_PATCHES),$(wildcard flow/lp.mk)),)
LP_TRACE_SRC     ?= build/lp/src
else
LP_TRACE_SRC     ?= $(LP_TRACE_REF)
endif
LP_TRACE_MAKE    := $(if $(filter build/lp/src,$(LP_TRACE_SRC)),lp-src)

# The runs are those of the 1.3 sign-off configurations, and any further
# run that the derivative's own configurations list.
LP_TRACE_CONFIGS    := designs/orc_top_eco_abort.json designs/orc_tile_eco_abort.json \
                       signoff/orc_tile_eco_abort.toml
LP_TRACE_LP_CONFIGS := designs/orc_top_lp.json designs/orc_tile_lp.json signoff/orc_tile_lp.toml

# The 1.3 builds stay in build/lp/trace whatever LP_TRACE_OUT names, so that
# a run on another copy builds only the derivative.
LP_TRACE_ARGS = --reference-src $(LP_TRACE_REF) --reference-builds build/lp/trace/bench/ref \
                --top-design $(word 1,$(LP_TRACE_CONFIGS)) --tile-design $(word 2,$(LP_TRACE_CONFIGS)) \
                --tile-config $(word 3,$(LP_TRACE_CONFIGS)) --threads $(LP_TRACE_THREADS) \
                $(if $(filter 3,$(words $(wildcard $(LP_TRACE_LP_CONFIGS)))),--derivative-configs $(LP_TRACE_LP_CONFIGS))
LP_TRACE_ENV  = BENCH_BUILD='$(BENCH_BUILD)' BENCH_RUN_SEED='$(BENCH_RUN_SEED)'

.PHONY: lp-trace lp-trace-selftest

# ----------------------------------------------------------------------------
# Self-tests of the comparison on edited 1.3 traces
# ----------------------------------------------------------------------------
lp-trace-selftest: abort-src
	@$(LP_TRACE_ENV) python3 scripts/trace_compare.py selftest --out $(LP_TRACE_OUT)/selftest $(LP_TRACE_ARGS)

# ----------------------------------------------------------------------------
# Every bench run of sign-off on both RTL copies
# ----------------------------------------------------------------------------
# The self-tests run first, and a wrong verdict there stops the target.
lp-trace: abort-src $(LP_TRACE_MAKE)
	@$(LP_TRACE_ENV) python3 scripts/trace_compare.py selftest --out $(LP_TRACE_OUT)/selftest $(LP_TRACE_ARGS)
	@$(LP_TRACE_ENV) python3 scripts/trace_compare.py run --out $(LP_TRACE_OUT) $(LP_TRACE_ARGS) \
	  --derivative-src $(LP_TRACE_SRC) $(if $(strip $(LP_TRACE_RUNS)),--runs "$(LP_TRACE_RUNS)")
