# Clock trees, routing, GDS and views of both levels

CLOCK_LIB := $(FLOOR_LIB) flow/lib/corners.tcl
ROUTE_LIB := $(CLOCK_LIB) flow/lib/route.tcl
FINAL_LIB := $(CLOCK_LIB) flow/lib/final.tcl
VIEW_LIB := flow/lib/platform.tcl flow/lib/stage.tcl flow/lib/corners.tcl flow/lib/views.tcl
ASAP7 := $(FLOW_HOME)/platforms/asap7

.PHONY: clock-cts-fec_channel route-fec_channel gds-fec_channel views-fec_channel

clock-cts-fec_channel: $(FEC)/clock/clock.odb
route-fec_channel: $(FEC)/final/final.odb
gds-fec_channel: $(FEC)/final/final.gds $(FEC)/final/layout.png
views-fec_channel: $(FEC)/views/fec_channel.lef $(addprefix $(FEC)/views/fec_channel_,slow.lib typical.lib fast.lib)

# Clock tree, with setup and hold repaired at the slow and fast corners
$(FEC)/clock/inputs.sha: $(FEC)/place/place.odb FORCE
	$(call stamp,$(FEC)/place/place.def flow/fec_channel/setup.tcl flow/fec_channel/clock.tcl constraints/fec_channel/flow.sdc $(CLOCK_LIB),$(FEC_THREADS))

$(FEC)/clock/clock.odb: $(FEC)/clock/inputs.sha
	@echo "flow: clock tree of fec_channel"
	THREADS=$(FEC_THREADS) LEVEL=fec_channel STAGE_DIR=$(@D) PLACE_DB=$(FEC)/place/place.odb \
	$(TIMED) timeout 1800 $(RUN_LAYOUT) flow/fec_channel/clock.tcl 2>&1 | tee $(@D)/log.txt

# Global route with repair, then detailed route
$(FEC)/route/inputs.sha: $(FEC)/clock/clock.odb FORCE
	$(call stamp,$(FEC)/clock/clock.def flow/fec_channel/setup.tcl constraints/fec_channel/flow.sdc $(ROUTE_LIB),$(FEC_THREADS))

$(FEC)/route/route.odb: $(FEC)/route/inputs.sha
	@echo "flow: routing of fec_channel"
	THREADS=$(FEC_THREADS) LEVEL=fec_channel STAGE_DIR=$(@D) CLOCK_DB=$(FEC)/clock/clock.odb \
	$(TIMED) timeout 5400 $(RUN_LAYOUT) flow/lib/route.tcl 2>&1 | tee $(@D)/log.txt

# Fillers, supply connections, final database, DEF and netlist
$(FEC)/final/inputs.sha: $(FEC)/route/route.odb FORCE
	$(call stamp,$(FEC)/route/route.def flow/fec_channel/setup.tcl constraints/fec_channel/flow.sdc $(FINAL_LIB),$(FEC_THREADS))

$(FEC)/final/final.odb: $(FEC)/final/inputs.sha
	@echo "flow: final database of fec_channel"
	THREADS=$(FEC_THREADS) LEVEL=fec_channel STAGE_DIR=$(@D) ROUTE_DB=$(FEC)/route/route.odb \
	$(TIMED) timeout 1800 $(RUN_LAYOUT) flow/lib/final.tcl 2>&1 | tee $(@D)/log.txt

$(FEC)/final/final.def $(FEC)/final/final.v: $(FEC)/final/final.odb

# GDS from the final DEF with the cells' own layouts, and a picture of it
$(FEC)/final/final.gds: $(FEC)/final/final.odb flow/lib/gds.py
	@echo "flow: GDS of fec_channel"
	$(TIMED) timeout 1800 klayout -b -zz -r flow/lib/gds.py \
	  -rd def=$(FEC)/final/final.def -rd out=$@ -rd tech_lef=$(ASAP7)/lef/asap7_tech_1x_201209.lef \
	  -rd cell_lefs="$(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
	  -rd cell_gds="$(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd layer_map=$(ASAP7)/KLayout/asap7.lyt 2>&1 | tee $(@D)/gds_log.txt

$(FEC)/final/layout.png: $(FEC)/final/final.odb flow/lib/image.tcl
	@echo "flow: picture of fec_channel"
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FEC)/final/final.def IMAGE_PNG=$@ IMAGE_WIDTH=400 \
	IMAGE_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
	$(TIMED) timeout 900 openroad -no_init -exit flow/lib/image.tcl 2>&1 | tee $(@D)/picture_log.txt

# Views for the top from the final database, from an SDC without driving cells and derates, one corner a session
$(FEC)/views/views.sdc: constraints/fec_channel/mode_a.sdc
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $< > $@

$(FEC)/views/inputs.sha: $(FEC)/final/final.odb $(FEC)/views/views.sdc FORCE
	$(call stamp,$(FEC)/final/final.def $(FEC)/views/views.sdc flow/fec_channel/setup.tcl $(VIEW_LIB),$(FEC_THREADS))

# The stamp holds the SDC's content, so a newer date of the SDC alone redoes nothing
$(FEC)/views/fec_channel_slow.lib $(FEC)/views/fec_channel_typical.lib $(FEC)/views/fec_channel_fast.lib: $(FEC)/views/fec_channel_%.lib: $(FEC)/views/inputs.sha
	@echo "flow: $* view of the routed fec_channel"
	THREADS=$(FEC_THREADS) LEVEL=fec_channel STAGE_DIR=$(@D) VIEW_DB=$(FEC)/final/final.odb VIEW_SDC=$(FEC)/views/views.sdc \
	VIEW_CORNER=$(if $(filter slow,$*),SS,$(if $(filter fast,$*),FF,TT)) \
	$(TIMED) timeout 1800 $(RUN_LAYOUT) flow/lib/views.tcl 2>&1 | tee $(@D)/log_$*.txt

$(FEC)/views/fec_channel.lef: $(FEC)/views/fec_channel_slow.lib

# Top: clock trees, global route with its timing in each mode, detailed route, final database, GDS and picture
TOP_VIEWS := $(addprefix $(FEC)/views/fec_channel_,slow.lib fast.lib)
TOP_CLOCK_LIB := $(CLOCK_LIB) flow/keila_fec/setup.tcl flow/keila_fec/clocks.tcl $(TOP_VIEWS) \
  eco/base/flow.sdc eco/base/mode_b.sdc constraints/keila_fec/scan_shift.sdc
TOP_MACRO_LEFS := $(ASAP7)/lef/fakeregfile_128x64.lef $(ASAP7)/lef/fakeram_256x128.lef $(FEC)/views/fec_channel.lef

.PHONY: clock-cts-keila_fec global-route-keila_fec route-keila_fec gds-keila_fec

clock-cts-keila_fec: $(TOP)/clock/clock.odb
global-route-keila_fec: $(TOP)/global_route/congestion.png $(addprefix $(TOP)/global_route/global_route_,mode_a.timing.rpt mode_b.timing.rpt scan_shift.timing.rpt)
route-keila_fec: $(TOP)/final/final.odb
gds-keila_fec: $(TOP)/final/final.gds $(TOP)/final/layout.png

# Clock trees, with setup and hold repaired at the slow and fast corners
$(TOP)/clock/inputs.sha: $(TOP)/place/place.odb FORCE
	$(call stamp,$(TOP)/place/place.def flow/keila_fec/clock.tcl $(TOP_CLOCK_LIB),$(THREADS))

$(TOP)/clock/clock.odb: $(TOP)/clock/inputs.sha
	@echo "flow: clock trees of keila_fec"
	LEVEL=keila_fec STAGE_DIR=$(@D) PLACE_DB=$(TOP)/place/place.odb PARTITION_DIR=$(FEC)/views \
	$(TIMED) timeout 3600 $(RUN_LAYOUT) flow/keila_fec/clock.tcl 2>&1 | tee $(@D)/log.txt

# Global route with repair, and its guides for the later stages
$(TOP)/global_route/inputs.sha: $(TOP)/clock/clock.odb FORCE
	$(call stamp,$(TOP)/clock/clock.def flow/keila_fec/global_route.tcl $(TOP_CLOCK_LIB),$(THREADS))

$(TOP)/global_route/global_route.odb: $(TOP)/global_route/inputs.sha
	@echo "flow: global route of keila_fec"
	LEVEL=keila_fec STAGE_DIR=$(@D) CLOCK_DB=$(TOP)/clock/clock.odb PARTITION_DIR=$(FEC)/views \
	$(TIMED) timeout 3600 $(RUN_LAYOUT) flow/keila_fec/global_route.tcl 2>&1 | tee $(@D)/log.txt

$(TOP)/global_route/global_route.def $(TOP)/global_route/global_route.guide $(TOP)/global_route/slack.txt: $(TOP)/global_route/global_route.odb

# Congestion map, with the gcell edges over the adjusted capacity in red and the macros in grey
$(TOP)/global_route/congestion.png: $(TOP)/global_route/global_route.odb flow/keila_fec/congestion_map.py
	python3 flow/keila_fec/congestion_map.py --def $(TOP)/global_route/global_route.def \
	  --report $(TOP)/global_route/congestion_incremental.rpt $(addprefix --lef ,$(TOP_MACRO_LEFS)) --out $@

$(TOP)/global_route/global_route_%.timing.rpt: $(TOP)/global_route/global_route.odb constraints/keila_fec/%.sdc flow/keila_fec/report.tcl
	@echo "flow: timing of the globally routed keila_fec in $*"
	LEVEL=keila_fec STAGE_DIR=$(@D) REPORT_DB=$< REPORT_GUIDES=$(@D)/global_route.guide REPORT_SDC=constraints/keila_fec/$*.sdc \
	REPORT_NAME=global_route_$* PARTITION_DIR=$(FEC)/views \
	$(TIMED) timeout 1800 $(RUN_LAYOUT) flow/keila_fec/report.tcl 2>&1 | tee $(@D)/report_$*.log

# Detailed route, once the global route is near its timing.
# ROUTE_SETUP_FLOOR and ROUTE_HOLD_FLOOR lower the floors for a trial of the later stages, and are part of the stamp.
ROUTE_SETUP_FLOOR ?= -10
export ROUTE_SETUP_FLOOR
ROUTE_HOLD_FLOOR ?= 0
export ROUTE_HOLD_FLOOR
ROUTE_VIOLATIONS_ALLOWED ?= 0
export ROUTE_VIOLATIONS_ALLOWED
$(TOP)/route/inputs.sha: $(TOP)/global_route/global_route.odb FORCE
	$(call stamp,$(TOP)/global_route/global_route.def $(TOP)/global_route/global_route.guide $(TOP)/global_route/slack.txt flow/keila_fec/route.tcl $(TOP_CLOCK_LIB),$(THREADS) $(ROUTE_SETUP_FLOOR) $(ROUTE_HOLD_FLOOR) $(ROUTE_VIOLATIONS_ALLOWED))

$(TOP)/route/route.odb: $(TOP)/route/inputs.sha
	@echo "flow: detailed route of keila_fec"
	LEVEL=keila_fec STAGE_DIR=$(@D) GLOBAL_ROUTE_DB=$(TOP)/global_route/global_route.odb \
	GLOBAL_ROUTE_GUIDES=$(TOP)/global_route/global_route.guide GLOBAL_ROUTE_SLACK=$(TOP)/global_route/slack.txt PARTITION_DIR=$(FEC)/views \
	$(TIMED) timeout 3600 $(RUN_LAYOUT) flow/keila_fec/route.tcl 2>&1 | tee $(@D)/log.txt

# Fillers, supply connections, final database, DEF, netlist and SPEF
$(TOP)/final/inputs.sha: $(TOP)/route/route.odb FORCE
	$(call stamp,$(TOP)/route/route.def flow/keila_fec/final.tcl $(TOP_CLOCK_LIB),$(THREADS))

$(TOP)/final/final.odb: $(TOP)/final/inputs.sha
	@echo "flow: final database of keila_fec"
	LEVEL=keila_fec STAGE_DIR=$(@D) ROUTE_DB=$(TOP)/route/route.odb PARTITION_DIR=$(FEC)/views \
	$(TIMED) timeout 1800 $(RUN_LAYOUT) flow/keila_fec/final.tcl 2>&1 | tee $(@D)/log.txt

$(TOP)/final/final.def $(TOP)/final/final.v $(TOP)/final/final.spef: $(TOP)/final/final.odb

# GDS from the final DEF with the layouts of the cells and the routed partition.
# The platform has no SRAM layout, so the SRAMs stay empty cells.
$(TOP)/final/final.gds: $(TOP)/final/final.odb $(FEC)/final/final.gds flow/keila_fec/gds.py
	@echo "flow: GDS of keila_fec"
	$(TIMED) timeout 1800 klayout -b -zz -r flow/keila_fec/gds.py \
	  -rd def=$(TOP)/final/final.def -rd out=$@ -rd tech_lef=$(ASAP7)/lef/asap7_tech_1x_201209.lef \
	  -rd cell_lefs="$(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_MACRO_LEFS)" \
	  -rd cell_gds="$(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds $(FEC)/final/final.gds" \
	  -rd allow_empty="fakeregfile_128x64|fakeram_256x128" \
	  -rd layer_map=$(ASAP7)/KLayout/asap7.lyt 2>&1 | tee $(@D)/gds_log.txt

# Picture of the top from its GDS, with the supply nets faint and the blocks, the clock generator and the pins drawn over it from the DEF.
# The labels need Qt's fonts, which only KLayout's GUI application loads, so it runs with -z on the offscreen platform rather than with -zz.
# The clock generator's sleep handshake registers sit at the channels' south edges, so the box takes only its cells within 50 um of one another.
$(TOP)/final/layout.png: $(TOP)/final/final.gds flow/lib/picture.py
	@echo "flow: picture of keila_fec"
	QT_QPA_PLATFORM=offscreen $(TIMED) timeout 900 klayout -z -nc -rx -r flow/lib/picture.py \
	  -rd gds=$(TOP)/final/final.gds -rd def=$(TOP)/final/final.def -rd out=$@ -rd width=800 \
	  -rd lefs="$(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_MACRO_LEFS)" \
	  -rd roles="fec_channel=partition;fakeregfile_128x64=fragment SRAM;fakeram_256x128=replay SRAM" \
	  -rd marked=u_clock_gen -rd marked_title="clock generator" -rd marked_link=50 2>&1 | tee $(@D)/picture_log.txt

# Static IR drop of the top, by pin, on a sign-off layout and its power report.
# IR_GRID rebuilds the grid from a grid script first, IR_IDEAL gives layers no resistance, so that the drop below them shows alone.
IR_RUN ?= $(SIGNOFF_OUT)/keila_fec
IR_NETS ?= VDD VSS
IR_MAP_OUT ?= $(TOP)/ir_map
IR_MACRO_MW = $(shell python3 -c "import tomllib; power = tomllib.load(open('signoff/keila_fec.limits.toml', 'rb'))['power']; print(*[f'{name} {value}' for name, value in power['macro_mw'].items()])")
IR_PROBES ?= g_channel\[2\].g_fragment\[0\].u_fragment.u_macro g_replay\[0\].u_replay.u_macro u_chan2
.PHONY: ir-map-keila_fec
ir-map-keila_fec:
	@echo "flow: IR drop map of keila_fec from $(IR_RUN)"
	@mkdir -p $(IR_MAP_OUT)
	IR_DB=$(IR_RUN)/layout/final.odb IR_POWER=$(IR_RUN)/power/instances.tsv IR_OUT=$(IR_MAP_OUT) \
	IR_MACRO_MW="$(IR_MACRO_MW) fec_channel $(shell python3 -c "import json; print(json.load(open('$(SIGNOFF_OUT)/fec_channel/report.json'))['figures']['power_mw'])")" \
	IR_NETS="$(IR_NETS)" IR_PROBES='$(IR_PROBES)' IR_IDEAL="$(IR_IDEAL)" $(if $(IR_GRID),IR_GRID=$(IR_GRID) IR_CORE_MARGIN=2.16 IR_MACRO_HALO=2.0) \
	$(TIMED) timeout 3600 openroad -no_splash -no_init -threads 1 -exit flow/lib/ir_map.tcl 2>&1 | tee $(IR_MAP_OUT)/log.txt
