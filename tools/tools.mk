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
# Gate-level run that keeps the switching activity of one instance from a start time in ticks.
# Registers and the cells' state tables start at 0, because from unknown values the partition netlist delivers no codeword in the workload run.
RUN_SIM_ACTIVITY = $(SIM_TOOL) sim -nospecify --x-initial 0 -initreg 0 --activity {saif} --activity-scope {scope} --activity-from {start}
# Rate switch runs: one thread a run, so that several share the cores.
# The netlists start with registers and state tables at 0, as in the activity run above.
RUN_SIM_RATE = $(SIM_TOOL) sim --threads 1
RUN_SIM_RATE_NETLIST = $(SIM_TOOL) sim --threads 1 -nospecify --x-initial 0 -initreg 0
# Netlist with the delays of an SDF file on the instance {scope}, and includes from {include}.
# Notifiers rest, because synchronizers see violations by design. Macros are not timed at their pins,
# because the partition's shell put its clk_fec rising edge 128.6 ps behind the net that drives it.
RUN_SIM_SDF = $(SIM_TOOL) sim --threads 1 --x-initial 0 -initreg 0 +no_notifier -sdf_macro none +incdir+{include} -sdf max:{scope}={sdf}
EQUIV_TOOL := eqcheck
RUN_EQUIV = $(EQUIV_TOOL) --config

# Equivalence of a placed level: reference, netlist copy and job, then the check
RUN_EQUIV_LEVEL = bash tools/equiv.sh

# Print each tool's version into a stage's log
TOOL_VERSIONS = { $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; }

# Fail when a tool of the flow is missing
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool not found"; exit 1; }; \
	done
