# Tool commands of the flow

THREADS ?= 4

# Synthesis: the script takes its settings from SYNTH_* variables in the environment
SYNTH_TOOL := gatesyn
RUN_SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Floorplan, placement and views: each runs one OpenROAD Tcl script and exits
LAYOUT_TOOL := laypnr
RUN_LAYOUT = $(LAYOUT_TOOL) -exit

# Simulation of a file list and equivalence of a job file
SIM_TOOL := poppy
RUN_SIM = $(SIM_TOOL) sim
EQUIV_TOOL := eqcheck
RUN_EQUIV = $(EQUIV_TOOL) --config

# Print each tool's version into a stage's log
TOOL_VERSIONS = { $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; }
