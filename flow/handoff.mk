# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_MODES := mode_a mode_b scan_shift
CORNER_CODES := slow:ss typical:tt fast:ff
corner_role = $(word 1,$(subst :, ,$(1)))
corner_code = $(word 2,$(subst :, ,$(1)))
HANDOFF_VARS = THREADS=$(HANDOFF_THREADS) STAGE_DIR=$(@D) PARTITION_DIR=$(FEC)/views

# The hand-off takes the layout as it stands, so the route floors are those of the sign-off run
HANDOFF_TARGETS := handoff views-keila_fec check-gds-keila_fec check-gds-keila_fec-fault check-views-keila_fec check-views-keila_fec-fault
.PHONY: $(HANDOFF_TARGETS)
$(HANDOFF_TARGETS): ROUTE_SETUP_FLOOR = -200
$(HANDOFF_TARGETS): ROUTE_HOLD_FLOOR = -60
$(HANDOFF_TARGETS): ROUTE_VIOLATIONS_ALLOWED = 20

# Top views, one mode and corner a session, from each mode's SDC without driving cells and derates
TOP_VIEW_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNER_CODES),$(TOP_FINAL)/views/keila_fec_$(mode)_$(call corner_role,$(corner)).lib))
views-keila_fec: $(TOP_VIEW_LIBS) $(TOP_FINAL)/views/keila_fec.lef

$(TOP_FINAL)/views/views_%.sdc: constraints/keila_fec/%.sdc
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $< > $@

$(TOP_FINAL)/views/inputs.sha: $(TOP_FINAL)/final.odb $(addprefix $(TOP_FINAL)/views/views_,$(addsuffix .sdc,$(HANDOFF_MODES))) FORCE
	$(call stamp,$(TOP_FINAL)/final.def $(TOP_FINAL)/final.spef $(addprefix $(TOP_FINAL)/views/views_,$(addsuffix .sdc,$(HANDOFF_MODES))) \
	  flow/keila_fec/views.tcl flow/lib/masters.tcl flow/keila_fec/setup.tcl $(VIEW_LIB) $(TOP_VIEWS) $(FEC)/views/fec_channel_typical.lib,$(HANDOFF_THREADS))

define top_view
$(TOP_FINAL)/views/keila_fec_$(1)_$(2).lib: $(TOP_FINAL)/views/inputs.sha
	@echo "flow: $(2) view of the routed keila_fec in $(1)"
	$$(HANDOFF_VARS) LEVEL=keila_fec VIEW_DB=$(TOP_FINAL)/final.odb VIEW_SPEF=$(TOP_FINAL)/final.spef \
	VIEW_SDC=$(TOP_FINAL)/views/views_$(1).sdc VIEW_MODE=$(1) VIEW_CORNER=$(3) \
	$$(TIMED) timeout 1800 $$(RUN_LAYOUT) flow/keila_fec/views.tcl 2>&1 | tee $(TOP_FINAL)/views/log_$(1)_$(2).txt
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow:SS typical:TT fast:FF,\
  $(eval $(call top_view,$(mode),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner)))))))

$(TOP_FINAL)/views/keila_fec.lef: $(TOP_FINAL)/views/keila_fec_mode_a_slow.lib

# The top's GDS must hold the routed partition's own layout at each of its four places
check-gds-keila_fec: $(TOP_FINAL)/final.gds $(FEC)/final/final.gds
	python3 scripts/check_gds_merge.py --top $(TOP_FINAL)/final.gds --block $(FEC)/final/final.gds --name fec_channel --count 4

# The same check on a copy whose partition cell was emptied, which must fail
check-gds-keila_fec-fault: $(TOP_FINAL)/final.gds $(FEC)/final/final.gds
	@mkdir -p $(HANDOFF)/fault
	python3 -c "import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
	  cell = layout.cell('fec_channel'); [cell.shapes(index).clear() for index in layout.layer_indexes()]; layout.write(sys.argv[2])" \
	  $(TOP_FINAL)/final.gds $(HANDOFF)/fault/emptied.gds
	python3 scripts/check_gds_merge.py --top $(HANDOFF)/fault/emptied.gds --block $(FEC)/final/final.gds --name fec_channel --count 4; \
	  test $$? -eq 1

# Hand-off constraints and netlists without physical cells, from the routed databases
$(HANDOFF)/fec_channel/fec_channel_%.sdc: $(FEC)/final/final.odb $(FEC)/views/slow.spef constraints/fec_channel/%.sdc flow/lib/handoff.tcl
	@mkdir -p $(@D) $(HANDOFF)/logs
	$(HANDOFF_VARS) LEVEL=fec_channel HANDOFF_DB=$< HANDOFF_SPEF=$(FEC)/views/slow.spef HANDOFF_SDC=constraints/fec_channel/$*.sdc HANDOFF_SDC_OUT=$@ \
	$(if $(filter mode_a,$*),HANDOFF_LOGIC_NETLIST=$(@D)/fec_channel_logic.v) \
	$(TIMED) timeout 1800 $(RUN_LAYOUT) flow/lib/handoff.tcl 2>&1 | tee $(HANDOFF)/logs/$(basename $(@F)).log

$(HANDOFF)/keila_fec/keila_fec_%.sdc: $(TOP_FINAL)/final.odb $(TOP_FINAL)/final.spef constraints/keila_fec/%.sdc flow/lib/handoff.tcl
	@mkdir -p $(@D) $(HANDOFF)/logs
	$(HANDOFF_VARS) LEVEL=keila_fec HANDOFF_DB=$< HANDOFF_SPEF=$(TOP_FINAL)/final.spef HANDOFF_SDC=constraints/keila_fec/$*.sdc HANDOFF_SDC_OUT=$@ \
	$(if $(filter mode_a,$*),HANDOFF_LOGIC_NETLIST=$(@D)/keila_fec_logic.v) \
	$(TIMED) timeout 1800 $(RUN_LAYOUT) flow/lib/handoff.tcl 2>&1 | tee $(HANDOFF)/logs/$(basename $(@F)).log

$(HANDOFF)/fec_channel/fec_channel_logic.v: $(HANDOFF)/fec_channel/fec_channel_mode_a.sdc
$(HANDOFF)/keila_fec/keila_fec_logic.v: $(HANDOFF)/keila_fec/keila_fec_mode_a.sdc

# Copies of the views and databases, under the names of the hand-off
define copy_rule
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
HANDOFF_COPIES :=
define add_copy
$(eval HANDOFF_COPIES += $(1))
$(eval $(call copy_rule,$(1),$(2)))
endef
$(call add_copy,$(HANDOFF)/fec_channel/fec_channel.gds,$(FEC)/final/final.gds)
$(call add_copy,$(HANDOFF)/fec_channel/fec_channel.v,$(FEC)/final/final.v)
$(call add_copy,$(HANDOFF)/fec_channel/fec_channel.lef,$(FEC)/views/fec_channel.lef)
$(call add_copy,$(HANDOFF)/keila_fec/keila_fec.gds,$(TOP_FINAL)/final.gds | check-gds-keila_fec)
$(call add_copy,$(HANDOFF)/keila_fec/keila_fec.v,$(TOP_FINAL)/final.v)
$(call add_copy,$(HANDOFF)/keila_fec/keila_fec.lef,$(TOP_FINAL)/views/keila_fec.lef)
$(foreach corner,$(CORNER_CODES),\
  $(call add_copy,$(HANDOFF)/fec_channel/fec_channel_$(call corner_code,$(corner)).lib,$(FEC)/views/fec_channel_$(call corner_role,$(corner)).lib)\
  $(call add_copy,$(HANDOFF)/fec_channel/fec_channel_$(call corner_code,$(corner)).spef,$(FEC)/views/$(call corner_role,$(corner)).spef)\
  $(call add_copy,$(HANDOFF)/keila_fec/keila_fec_$(call corner_code,$(corner)).spef,$(TOP_FINAL)/final.spef)\
  $(foreach mode,$(HANDOFF_MODES),\
    $(call add_copy,$(HANDOFF)/keila_fec/keila_fec_$(mode)_$(call corner_code,$(corner)).lib,$(TOP_FINAL)/views/keila_fec_$(mode)_$(call corner_role,$(corner)).lib)))

# Each file with its sha256, the database it came from and the commit
HANDOFF_FILES := $(HANDOFF_COPIES) \
  $(foreach level,fec_channel keila_fec,$(HANDOFF)/$(level)/$(level)_logic.v $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc))

handoff: gds-fec_channel views-fec_channel gds-keila_fec $(HANDOFF_FILES)
	python3 scripts/handoff_manifest.py --out $(HANDOFF)/manifest --root $(HANDOFF) \
	  --database fec_channel=$(FEC)/final/final.odb --database keila_fec=$(TOP_FINAL)/final.odb $(HANDOFF_FILES)

# Top views against the routed top, in each mode at the slow and fast corners, with the same port constraints on both sides
CHECK_VIEWS := $(HANDOFF)/check
VIEW_CHECK_PAIRS :=

$(CHECK_VIEWS)/wrapper.v: $(TOP_FINAL)/final.v scripts/view_check.py
	@mkdir -p $(@D)
	python3 scripts/view_check.py wrapper --netlist $< --module keila_fec --out $@

define view_check
$(CHECK_VIEWS)/database_$(1)_$(2).txt: $(TOP_FINAL)/final.odb $(TOP_FINAL)/final.spef $(TOP_FINAL)/views/views_$(1).sdc scripts/view_check.tcl flow/lib/masters.tcl
	@mkdir -p $$(@D)
	$$(HANDOFF_VARS) LEVEL=keila_fec CHECK_SIDE=database CHECK_CORNER=$(3) CHECK_OUT=$$@ CHECK_DB=$(TOP_FINAL)/final.odb \
	CHECK_SPEF=$(TOP_FINAL)/final.spef CHECK_SDC=$(TOP_FINAL)/views/views_$(1).sdc CHECK_PORT_SDC=$(CHECK_VIEWS)/ports_$(1)_$(2).sdc \
	$$(TIMED) timeout 1800 $$(RUN_LAYOUT) scripts/view_check.tcl 2>&1 | tee $(CHECK_VIEWS)/database_$(1)_$(2).log

$(CHECK_VIEWS)/view_$(1)_$(2).txt: $(TOP_FINAL)/views/keila_fec_$(1)_$(2).lib $(CHECK_VIEWS)/database_$(1)_$(2).txt $(CHECK_VIEWS)/wrapper.v
	$$(HANDOFF_VARS) CHECK_SIDE=view CHECK_CORNER=$(3) CHECK_OUT=$$@ CHECK_LIB=$$< CHECK_WRAPPER=$(CHECK_VIEWS)/wrapper.v \
	CHECK_PORT_SDC=$(CHECK_VIEWS)/ports_$(1)_$(2).sdc \
	$$(TIMED) timeout 1800 $$(RUN_LAYOUT) scripts/view_check.tcl 2>&1 | tee $(CHECK_VIEWS)/view_$(1)_$(2).log

VIEW_CHECK_PAIRS += --pair $(1)_$(2)=$(CHECK_VIEWS)/database_$(1)_$(2).txt,$(CHECK_VIEWS)/view_$(1)_$(2).txt
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow:SS fast:FF,\
  $(eval $(call view_check,$(mode),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner)))))))

check-views-keila_fec: $(foreach mode,$(HANDOFF_MODES),$(CHECK_VIEWS)/view_$(mode)_slow.txt $(CHECK_VIEWS)/view_$(mode)_fast.txt)
	python3 scripts/view_check.py compare --tolerance 2.0 --out $(CHECK_VIEWS)/views.txt $(VIEW_CHECK_PAIRS)

# The slow view timed as if it were the fast one, as a session with both corners loaded would write it, must fail
check-views-keila_fec-fault: $(TOP_FINAL)/views/keila_fec_mode_a_slow.lib $(CHECK_VIEWS)/database_mode_a_fast.txt $(CHECK_VIEWS)/wrapper.v
	@mkdir -p $(CHECK_VIEWS)/fault
	$(HANDOFF_VARS) CHECK_SIDE=view CHECK_CORNER=FF CHECK_OUT=$(CHECK_VIEWS)/fault/view_mode_a_fast.txt CHECK_LIB=$< \
	CHECK_WRAPPER=$(CHECK_VIEWS)/wrapper.v CHECK_PORT_SDC=$(CHECK_VIEWS)/ports_mode_a_fast.sdc \
	$(TIMED) timeout 1800 $(RUN_LAYOUT) scripts/view_check.tcl 2>&1 | tee $(CHECK_VIEWS)/fault/view_mode_a_fast.log
	python3 scripts/view_check.py compare --tolerance 2.0 --out $(CHECK_VIEWS)/fault/views.txt \
	  --pair mode_a_fast=$(CHECK_VIEWS)/database_mode_a_fast.txt,$(CHECK_VIEWS)/fault/view_mode_a_fast.txt; \
	  test $$? -eq 1
