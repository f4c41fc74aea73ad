# ============================================================================
# tools.mk : tool names and their common options
# ============================================================================

NUM_CORES     ?= 8

# ---- Synthesis --------------------------------------------------------------
SYNTHESIS     ?= gatesyn
SYNTH_SCRIPT  ?= tools/synth.tcl
SYNTH_RUN      = $(SYNTHESIS) $(SYNTH_SCRIPT)

# ---- Place and route --------------------------------------------------------
PNR           ?= laypnr
PNR_RUN        = $(PNR) -exit -no_splash -threads $(NUM_CORES)
PNR_LOG        = -log
# Options of the tool's own, by step, read by flow/common/options.tcl
PNR_OPTIONS    = $(CURDIR)/tools/pnr_options.tcl
export PNR_OPTIONS

# ---- Pictures ---------------------------------------------------------------
VIEWER        ?= openroad
VIEWER_RUN     = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash

# ---- GDS merge --------------------------------------------------------------
KLAYOUT       ?= klayout
GDS_RUN        = $(KLAYOUT) -zz -r

# ---- Simulation -------------------------------------------------------------
# SIM_RUN compiles and runs in one step; a file list and SIM_TOP with the
# bench's top module follow it. SIM_NETLIST is added for gate netlists.
SIMULATOR     ?= poppy
SIM_RUN        = $(SIMULATOR) sim --seed 1 --threads 4
SIM_TOP        = --top
SIM_NETLIST    = -nospecify

# ---- Equivalence ------------------------------------------------------------
EQUIVALENCE   ?= eqcheck
