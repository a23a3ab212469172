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
