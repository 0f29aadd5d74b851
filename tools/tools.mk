# Team tools

# Synthesis
SYNTH_TOOL    = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_RUN     = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Place and route
PNR_TOOL      = laypnr
PNR_THREADS   = 8
PNR_RUN       = $(PNR_TOOL) -no_init -no_splash -exit -threads $(PNR_THREADS)
PNR_HOOKS     = tools/layout.tcl
export PNR_HOOKS

# Simulation
SIM_TOOL      = poppy
SIM_RUN       = $(SIM_TOOL) sim

# Equivalence
EQUIV_TOOL    = eqcheck
EQUIV_RUN     = $(EQUIV_TOOL) --config

# Versions, for the build stamps
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version; $(PNR_TOOL) -version)

# Synthesis log line that gives the cell count and slack
SYNTH_SUMMARY = grep -h 'FLOW-040'
