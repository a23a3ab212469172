# ============================================================================
# tools.mk : tools of the flow and their options
# ============================================================================

THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
PNR     := laypnr
PNR_RUN  = $(PNR) -exit -no_splash -threads $(THREADS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# Called with WORK TOP NETLIST STAGES "LIBS" -- RTL_FILES.
EQUIV_RUN := python3 tools/equiv.py

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Four-state simulator, called with -f FILES --top TOP.
FOUR_STATE_SIM := poppy sim

# ----------------------------------------------------------------------------
# Bench runs as sign-off makes them
# ----------------------------------------------------------------------------
# The port traces of the low-power derivative repeat sign-off's bench runs
# edge for edge, so they are built in sign-off's simulator, Verilator, with
# its options. poppy verilate takes the same options, but its runs of the
# random-start test and of the tile bench drive other inputs than
# sign-off's, from the same plusargs. Called with --top-module TOP --Mdir DIR
# -o NAME -f FILES; the binary takes sign-off's run plusargs after
# BENCH_RUN_SEED.
BENCH_BUILD    := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
                  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
                  -j 1 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
BENCH_RUN_SEED := +verilator+seed+1

# ----------------------------------------------------------------------------
# Open tools
# ----------------------------------------------------------------------------
# Floorplan, macro and pin scripts run in OpenROAD's Python, and pictures in
# OpenROAD's viewer, since the router draws none.
OPENROAD_PY  = openroad -python -exit -no_splash -threads $(THREADS)
OPENROAD_RUN = openroad -exit -no_splash -threads $(THREADS)

# The routed layout is merged with the cell and SRAM layouts in KLayout.
GDS_RUN ?= klayout -zz -r

# Outputs carry no version stamp, so that a stage run again on the same
# inputs writes the same files.
export EDA_NO_STAMP := 1
