# Synthesis, floorplan and placement

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

BUILD := build
THREADS := 8
export THREADS
# Run the partition's stages at a fixed count whatever the top uses, since a stage repeats exactly only at one count
FEC_THREADS := 4
export FLOW_HOME

PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOOR_LIB := flow/lib/platform.tcl flow/lib/stage.tcl flow/lib/pins.tcl flow/lib/scan.tcl
PLACE_LIB := $(FLOOR_LIB) flow/lib/place.tcl flow/lib/report.tcl

# Print the wall time of a tool run into its log
TIMED := /usr/bin/time -f 'flow: %e s wall, %M kB peak'

# Write a stamp whose content is the hash of the inputs' names, contents and settings.
# It is rewritten only when that hash changes, and each stage depends on its stamp alone, so make redoes a stage only then.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; echo '$(sort $(1))'; cat $(sort $(1)) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@D) changed"; fi
endef

# Partition sources
FEC_PACKAGES := $(sort $(wildcard rtl/channel/*_pkg.sv))
FEC_SOURCES := $(FEC_PACKAGES) $(filter-out $(FEC_PACKAGES),$(sort $(wildcard rtl/channel/*.sv)))
FEC := $(BUILD)/fec_channel
FEC_RTL := $(FEC_PACKAGES) $(filter-out $(FEC_PACKAGES),$(sort $(wildcard rtl/channel/*.sv)))

# Top sources, with the partition and the SRAMs taken from their views; the partition's text only declares its parameter
TOP_SOURCES := $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv)) rtl/channel/fec_channel.sv
TOP_MACRO_LIBS := $(PLATFORM_LIBS)/fakeregfile_128x64.lib $(PLATFORM_LIBS)/fakeram_256x128.lib
TOP := $(BUILD)/keila_fec

.PHONY: synth-fec_channel floorplan-fec_channel place-fec_channel abstract-fec_channel
.PHONY: synth-keila_fec floorplan-keila_fec place-keila_fec

synth-fec_channel: $(FEC)/synth/synth.v
floorplan-fec_channel: $(FEC)/floorplan/floorplan.odb
place-fec_channel: $(FEC)/place/place.odb $(FEC)/place/place_mode_a.timing.rpt
abstract-fec_channel: $(FEC)/views/fec_channel.lef $(addprefix $(FEC)/views/fec_channel_,slow.lib typical.lib fast.lib)
synth-keila_fec: $(TOP)/synth/synth.v
floorplan-keila_fec: $(TOP)/floorplan/floorplan.odb
place-keila_fec: $(TOP)/place/place.odb $(TOP)/place/place_mode_a.timing.rpt $(TOP)/place/place_mode_b.timing.rpt

# Partition synthesis
$(FEC)/synth/inputs.sha: FORCE
	$(call stamp,$(FEC_SOURCES) constraints/fec_channel/mode_a.sdc tools/synth.tcl,fec_channel RVT $(FEC_THREADS))

$(FEC)/synth/synth.v: $(FEC)/synth/inputs.sha
	@echo "flow: synthesis of fec_channel"
	$(TOOL_VERSIONS) > $(@D)/versions.txt
	THREADS=$(FEC_THREADS) SYNTH_TOP=fec_channel SYNTH_OUT=$(@D) SYNTH_SDC=constraints/fec_channel/mode_a.sdc \
	SYNTH_SOURCES="$(FEC_SOURCES)" SYNTH_RESETS=rst_n \
	$(TIMED) timeout 3600 $(RUN_SYNTH) 2>&1 | tee $(@D)/log.txt

# Partition floorplan
$(FEC)/floorplan/inputs.sha: $(FEC)/synth/synth.v FORCE
	$(call stamp,$(FEC)/synth/synth.v flow/fec_channel/setup.tcl flow/fec_channel/floorplan.tcl constraints/fec_channel/flow.sdc $(FLOOR_LIB),$(FEC_THREADS))

$(FEC)/floorplan/floorplan.odb: $(FEC)/floorplan/inputs.sha
	@echo "flow: floorplan of fec_channel"
	THREADS=$(FEC_THREADS) LEVEL=fec_channel STAGE_DIR=$(@D) NETLIST=$(FEC)/synth/synth.v \
	$(TIMED) timeout 1800 $(RUN_LAYOUT) flow/fec_channel/floorplan.tcl 2>&1 | tee $(@D)/log.txt

# Partition placement, then its timing in mode A
$(FEC)/place/inputs.sha: $(FEC)/floorplan/floorplan.odb FORCE
	$(call stamp,$(FEC)/floorplan/floorplan.def flow/fec_channel/setup.tcl constraints/fec_channel/flow.sdc $(PLACE_LIB),$(FEC_THREADS))

$(FEC)/place/place.odb: $(FEC)/place/inputs.sha
	@echo "flow: placement of fec_channel"
	THREADS=$(FEC_THREADS) LEVEL=fec_channel STAGE_DIR=$(@D) FLOORPLAN_DB=$(FEC)/floorplan/floorplan.odb \
	$(TIMED) timeout 3600 $(RUN_LAYOUT) flow/lib/place.tcl 2>&1 | tee $(@D)/log.txt

$(FEC)/place/place_mode_a.timing.rpt: $(FEC)/place/place.odb constraints/fec_channel/mode_a.sdc
	@echo "flow: timing of the placed fec_channel in mode A"
	THREADS=$(FEC_THREADS) LEVEL=fec_channel STAGE_DIR=$(@D) REPORT_DB=$< REPORT_SDC=constraints/fec_channel/mode_a.sdc REPORT_NAME=place_mode_a \
	$(TIMED) timeout 1800 $(RUN_LAYOUT) flow/lib/report.tcl 2>&1 | tee $(@D)/report_mode_a.log

# Partition netlist as placed, with scan flops and chains
$(FEC)/place/place.v: $(FEC)/place/place.odb flow/lib/netlist.tcl
	@echo "flow: netlist of the placed fec_channel"
	THREADS=$(FEC_THREADS) LEVEL=fec_channel STAGE_DIR=$(@D) NETLIST_DB=$< NETLIST_OUT=$@ \
	$(TIMED) timeout 600 $(RUN_LAYOUT) flow/lib/netlist.tcl 2>&1 | tee $(@D)/netlist.log

# Placed partition against its RTL, in functional mode with the scan outputs left out
.PHONY: equiv-fec_channel equiv-fec_channel-fault
EQUIV_FEC := --top fec_channel --clock clk_fec --hold scan_en=0 --hold test_mode=0 --remove-port scan_out --wall 600

equiv-fec_channel: $(FEC)/place/place.v
	@echo "flow: equivalence of the placed fec_channel"
	$(TIMED) $(RUN_EQUIV_LEVEL) $(EQUIV_FEC) --netlist $< --out $(FEC)/equiv $(FEC_RTL) 2>&1 | tee $(FEC)/equiv.log

# The same check on a copy with one gate's pins swapped, which must fail
equiv-fec_channel-fault: $(FEC)/place/place.v
	@echo "flow: equivalence of fec_channel with a fault put in"
	$(TIMED) $(RUN_EQUIV_LEVEL) $(EQUIV_FEC) --fault --netlist $< --out $(FEC)/equiv_fault $(FEC_RTL) 2>&1 | tee $(FEC)/equiv_fault.log

# Partition views for the top, from an SDC without driving cells and derates, one corner a session
$(FEC)/views/abstract.sdc: constraints/fec_channel/mode_a.sdc
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $< > $@

$(FEC)/views/fec_channel_%.lib: $(FEC)/place/place.odb $(FEC)/views/abstract.sdc flow/lib/abstract.tcl
	@echo "flow: $* view of the placed fec_channel"
	THREADS=$(FEC_THREADS) LEVEL=fec_channel STAGE_DIR=$(@D) VIEW_DB=$< VIEW_SDC=$(FEC)/views/abstract.sdc \
	VIEW_CORNER=$(if $(filter slow,$*),SS,$(if $(filter fast,$*),FF,TT)) \
	$(TIMED) timeout 1800 $(RUN_LAYOUT) flow/lib/abstract.tcl 2>&1 | tee $(@D)/log_$*.txt

$(FEC)/views/fec_channel.lef: $(FEC)/views/fec_channel_slow.lib

# Top synthesis, with register enables turned into clock gates
TOP_CLOCK_GATE := ICGx1_ASAP7_75t_R
$(TOP)/synth/inputs.sha: $(FEC)/views/fec_channel_slow.lib FORCE
	$(call stamp,$(TOP_SOURCES) $(FEC)/views/fec_channel_slow.lib eco/base/mode_a.sdc tools/synth.tcl,keila_fec RVT $(TOP_CLOCK_GATE) $(THREADS))

$(TOP)/synth/synth.v: $(TOP)/synth/inputs.sha
	@echo "flow: synthesis of keila_fec"
	$(TOOL_VERSIONS) > $(@D)/versions.txt
	SYNTH_TOP=keila_fec SYNTH_OUT=$(@D) SYNTH_SDC=eco/base/mode_a.sdc \
	SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS) $(FEC)/views/fec_channel_slow.lib" \
	SYNTH_RESETS="rst_core_n rst_pcs_n rst_cfg_n" SYNTH_BLACKBOXES=fec_channel SYNTH_CLOCK_GATE=$(TOP_CLOCK_GATE) \
	$(TIMED) timeout 3600 $(RUN_SYNTH) 2>&1 | tee $(@D)/log.txt

# Top floorplan
$(TOP)/floorplan/inputs.sha: $(TOP)/synth/synth.v $(FEC)/views/fec_channel.lef FORCE
	$(call stamp,$(TOP)/synth/synth.v $(FEC)/views/fec_channel.lef flow/keila_fec/setup.tcl flow/keila_fec/floorplan.tcl flow/keila_fec/grid.tcl eco/base/flow.sdc $(FLOOR_LIB),$(THREADS))

$(TOP)/floorplan/floorplan.odb: $(TOP)/floorplan/inputs.sha
	@echo "flow: floorplan of keila_fec"
	LEVEL=keila_fec STAGE_DIR=$(@D) NETLIST=$(TOP)/synth/synth.v PARTITION_DIR=$(FEC)/views \
	$(TIMED) timeout 1800 $(RUN_LAYOUT) flow/keila_fec/floorplan.tcl 2>&1 | tee $(@D)/log.txt

# Top placement, then its timing in modes A and B
$(TOP)/place/inputs.sha: $(TOP)/floorplan/floorplan.odb FORCE
	$(call stamp,$(TOP)/floorplan/floorplan.def flow/keila_fec/setup.tcl eco/base/flow.sdc $(PLACE_LIB),$(THREADS))

$(TOP)/place/place.odb: $(TOP)/place/inputs.sha
	@echo "flow: placement of keila_fec"
	LEVEL=keila_fec STAGE_DIR=$(@D) FLOORPLAN_DB=$(TOP)/floorplan/floorplan.odb PARTITION_DIR=$(FEC)/views \
	$(TIMED) timeout 3600 $(RUN_LAYOUT) flow/lib/place.tcl 2>&1 | tee $(@D)/log.txt

$(TOP)/place/place_mode_%.timing.rpt: $(TOP)/place/place.odb constraints/keila_fec/mode_%.sdc
	@echo "flow: timing of the placed keila_fec in mode $*"
	LEVEL=keila_fec STAGE_DIR=$(@D) REPORT_DB=$< REPORT_SDC=constraints/keila_fec/mode_$*.sdc REPORT_NAME=place_mode_$* PARTITION_DIR=$(FEC)/views \
	$(TIMED) timeout 1800 $(RUN_LAYOUT) flow/lib/report.tcl 2>&1 | tee $(@D)/report_mode_$*.log

# Floorplan and scan checks of the placed levels
.PHONY: check-fec_channel check-keila_fec
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

check-fec_channel: $(FEC)/place/place.odb
	python3 scripts/check_floorplan.py --def $(FEC)/place/place.def --settings flow/fec_channel/setup.tcl \
	  --limits signoff/fec_channel.limits.toml --lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef

check-keila_fec: $(TOP)/place/place.odb
	python3 scripts/check_floorplan.py --def $(TOP)/place/place.def --settings flow/keila_fec/setup.tcl \
	  --limits signoff/keila_fec.limits.toml --lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	  --lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(PLATFORM_LEF)/fakeregfile_128x64.lef --lef $(PLATFORM_LEF)/fakeram_256x128.lef --lef $(FEC)/views/fec_channel.lef
