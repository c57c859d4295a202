# Clock tree, routing, GDS and views of the channel partition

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
	  -rd cell_lefs=$(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef -rd cell_gds=$(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds \
	  -rd layer_map=$(ASAP7)/KLayout/asap7.lyt 2>&1 | tee $(@D)/gds_log.txt

$(FEC)/final/layout.png: $(FEC)/final/final.odb flow/lib/image.tcl
	@echo "flow: picture of fec_channel"
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FEC)/final/final.def IMAGE_PNG=$@ IMAGE_WIDTH=400 \
	IMAGE_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
	$(TIMED) timeout 900 openroad -no_init -exit flow/lib/image.tcl 2>&1 | tee $(@D)/picture_log.txt

# Views for the top from the final database, from an SDC without driving cells and derates, one corner a session
$(FEC)/views/views.sdc: constraints/fec_channel/mode_a.sdc
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $< > $@

$(FEC)/views/inputs.sha: $(FEC)/final/final.odb $(FEC)/views/views.sdc FORCE
	$(call stamp,$(FEC)/final/final.def $(FEC)/views/views.sdc flow/fec_channel/setup.tcl $(VIEW_LIB),$(FEC_THREADS))

$(FEC)/views/fec_channel_slow.lib $(FEC)/views/fec_channel_typical.lib $(FEC)/views/fec_channel_fast.lib: $(FEC)/views/fec_channel_%.lib: $(FEC)/views/inputs.sha $(FEC)/views/views.sdc
	@echo "flow: $* view of the routed fec_channel"
	THREADS=$(FEC_THREADS) LEVEL=fec_channel STAGE_DIR=$(@D) VIEW_DB=$(FEC)/final/final.odb VIEW_SDC=$(FEC)/views/views.sdc \
	VIEW_CORNER=$(if $(filter slow,$*),SS,$(if $(filter fast,$*),FF,TT)) \
	$(TIMED) timeout 1800 $(RUN_LAYOUT) flow/lib/views.tcl 2>&1 | tee $(@D)/log_$*.txt

$(FEC)/views/fec_channel.lef: $(FEC)/views/fec_channel_slow.lib
