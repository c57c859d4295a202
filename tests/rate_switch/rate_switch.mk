# Rate switch runs and channel clock pulse widths

RATE_OUT := $(BUILD)/rate_switch
RATE_COMMON := --cells $(CELL_MODELS) $(addprefix --model ,$(SRAM_MODELS)) --jobs 4 --timeout 5400
RATE_TOP_NETLIST ?= $(TOP_FINAL)/final.v
RATE_FEC_NETLIST ?= $(FEC)/final/final.v

.PHONY: rate-switch rate-switch-fault rate-switch-netlist rate-switch-sdf rate-switch-sdf-fault rate-switch-sdf-band-fault
.PHONY: clock-stages-keila_fec clock-stages-partition-sdf check-pulse-width check-pulse-width-fault check-pulse-width-band-fault

# Every case on the RTL, then on the routed netlists
rate-switch: $(CELL_MODELS)/models.sha
	python3 tests/rate_switch/run.py $(RATE_COMMON) --sim "$(RUN_SIM_RATE)" --out $(RATE_OUT)/rtl

rate-switch-netlist: $(CELL_MODELS)/models.sha
	python3 tests/rate_switch/run.py $(RATE_COMMON) --netlist $(RATE_TOP_NETLIST) --partition $(RATE_FEC_NETLIST) \
	  --sim "$(RUN_SIM_RATE_NETLIST)" --out $(RATE_OUT)/netlist

# A 100 ps pulse forced on channel 0's clock pin in the last switch back to mode A, which must fail with exit 1
rate-switch-fault: $(CELL_MODELS)/models.sha
	python3 tests/rate_switch/run.py $(RATE_COMMON) --case rate_switch_c0 --fault glitch --sim "$(RUN_SIM_RATE)" \
	  --out $(RATE_OUT)/rtl_fault; test $$? -eq 1

# Pulse width on the routed top: the cells' own limits in each mode at SS and FF, and in mode A the steady
# duty-cycle distortion at the channel clock pins and the clk_core leaves against its budget, and at the
# channel clock pins against the ECO's band of 1% of the period. The specification derives both figures.
PULSE_TOP_DB ?= $(TOP_FINAL)/final.odb
PULSE_TOP_SPEF ?= $(TOP_FINAL)/final.spef
PULSE_PARTITION_DIR ?= $(FEC)/views
PULSE_BUDGET := 120
PULSE_BAND := 9.4
PULSE_OUT := $(CHECKS)/keila_fec/pulse

# Run modes $(1) at SS and FF into folder $(2) with extra settings $(3); 0 only when every run meets,
# and with $(4) set, 0 only when a run misses and its log holds a line that matches $(4)
define pulse_runs
	@mkdir -p $(2)
	status=0; for mode in $(1); do for corner in SS FF; do \
	  LEVEL=keila_fec STAGE_DIR=$(2) PARTITION_DIR=$(PULSE_PARTITION_DIR) PULSE_DB=$(PULSE_TOP_DB) PULSE_SPEF=$(PULSE_TOP_SPEF) \
	  PULSE_MODE=$$mode PULSE_CORNER=$$corner PULSE_SDC=constraints/keila_fec/$$mode.sdc PULSE_BUDGET=$(PULSE_BUDGET) \
	  PULSE_BAND=$(PULSE_BAND) PULSE_REPORT=$(2)/$${mode}_$$corner.txt THREADS=4 $(3) \
	  timeout 900 $(RUN_LAYOUT) scripts/pulse_width.tcl > $(2)/$${mode}_$$corner.log 2>&1; code=$$?; \
	  grep '^pulse:' $(2)/$${mode}_$$corner.log; \
	  if [ $$code -gt $$status ]; then status=$$code; fi; \
	done; done; \
	if [ -n "$(4)" ]; then test $$status -eq 1 && grep -q -E '$(4)' $(2)/*.txt; else exit $$status; fi
endef

checks: check-pulse-width clock-stages-partition-sdf rate-switch-sdf

check-pulse-width:
	$(call pulse_runs,mode_a mode_b scan_shift,$(PULSE_OUT))

# clk_core's falling edge 300 ps late at its port, which must fail on the distortion budget
check-pulse-width-fault:
	$(call pulse_runs,mode_a,$(PULSE_OUT)_fault,PULSE_FAULT_SDC=scripts/pulse_width_fault.sdc,OVER_BUDGET)

# Release 1.1's routed top, whose channel clocks miss the band, which must fail on the band
check-pulse-width-band-fault:
	$(call pulse_runs,mode_a,$(PULSE_OUT)_band_fault,PULSE_DB=$(TOP)/final/final.odb PULSE_SPEF=$(TOP)/final/final.spef,OUT_OF_BAND)

# Rise and fall arrivals and phases at every stage of each channel clock path, mode A at SS and FF without derates
STAGES_OUT := $(CHECKS)/keila_fec/stages
clock-stages-keila_fec:
	@mkdir -p $(STAGES_OUT)
	for corner in SS FF; do \
	  LEVEL=keila_fec STAGE_DIR=$(STAGES_OUT) PARTITION_DIR=$(PULSE_PARTITION_DIR) STAGES_DB=$(PULSE_TOP_DB) STAGES_SPEF=$(PULSE_TOP_SPEF) \
	  STAGES_SDC=constraints/keila_fec/mode_a.sdc STAGES_MODE=mode_a STAGES_CORNER=$$corner STAGES_OUT=$(STAGES_OUT)/mode_a_$$corner.txt \
	  THREADS=2 timeout 900 $(RUN_LAYOUT) scripts/clock_stages.tcl > $(STAGES_OUT)/mode_a_$$corner.log 2>&1 & \
	done; wait; grep -h '^stages:' $(STAGES_OUT)/mode_a_SS.log $(STAGES_OUT)/mode_a_FF.log; \
	test -s $(STAGES_OUT)/mode_a_SS.txt -a -s $(STAGES_OUT)/mode_a_FF.txt && ! grep -q FAIL $(STAGES_OUT)/*.log

# Channel clock switch of the routed top with its SDF at SS and FF, the partitions as port shells.
# SDF_OUT takes the whole run elsewhere, so that runs on other layouts keep their own results.
SDF_OUT := $(RATE_OUT)/sdf
SDF_SIM = $(subst {include},$$(realpath $(SDF_OUT)),$(subst {scope},clock_switch_sdf_tb.dut,$(subst {sdf},$$(realpath $(SDF_OUT))/keila_fec_$$corner.sdf,$(RUN_SIM_SDF))))
PARTITION_SDF_DB ?= $(FEC)/final/final.odb
PARTITION_SDF_SPEF ?= $(FEC)/final/final.spef
PARTITION_SDF_OUT = $(SDF_OUT)/partition
PARTITION_SIM = $(subst {include},$$(realpath $(PARTITION_SDF_OUT)),$(subst {scope},partition_clock_tb.dut,$(subst {sdf},$$(realpath $(PARTITION_SDF_OUT))/fec_channel_$$corner.sdf,$(RUN_SIM_SDF))))

$(SDF_OUT)/keila_fec_%.sdf: $(PULSE_TOP_DB) $(PULSE_TOP_SPEF) scripts/write_sdf.tcl
	@mkdir -p $(@D)
	LEVEL=keila_fec STAGE_DIR=$(@D) PARTITION_DIR=$(PULSE_PARTITION_DIR) SDF_DB=$(PULSE_TOP_DB) SDF_SPEF=$(PULSE_TOP_SPEF) \
	  SDF_CORNER=$* SDF_OUT=$@ THREADS=4 timeout 900 $(RUN_LAYOUT) scripts/write_sdf.tcl > $(@D)/sdf_$*.log 2>&1 \
	  || { echo "sdf: FAIL, no SDF at $*, see $(@D)/sdf_$*.log"; exit 2; }
	grep '^sdf:' $(@D)/sdf_$*.log

# Shells, start state and probe points from the routed netlists
$(SDF_OUT)/files.f: $(RATE_TOP_NETLIST) $(RATE_FEC_NETLIST) $(CELL_MODELS)/models.sha tests/rate_switch/clock_probes.py
	@mkdir -p $(@D)
	python3 tests/rate_switch/partition_stub.py $(RATE_FEC_NETLIST) fec_channel $(@D)/fec_channel_stub.v
	python3 tests/rate_switch/start_state.py $(RATE_TOP_NETLIST) dut 'u_clock_gen\.divider' $(@D)/start_state.svh
	python3 tests/rate_switch/clock_probes.py top --netlist $(RATE_TOP_NETLIST) --module keila_fec --models $(KIT_CELL_MODELS) \
	  --clock clk_core --out $(@D)/probes.txt --include $(@D)/probes.svh
	{ echo "+incdir+$$(realpath tests/rate_switch)"; realpath $(CELL_MODELS)/*.v | grep -v '/dff.v$$'; \
	  realpath $(SRAM_MODELS) $(@D)/fec_channel_stub.v $(RATE_TOP_NETLIST) tests/rate_switch/clock_switch_sdf_tb.sv; } > $@

# Simulate corners $(1) side by side with plusargs $(2) into a log, a phase table and a stage table named $(3)_CORNER.
# The status is the worst exit, and 2 where a run ends without SDF DONE. With $(4) set, the status is 0 only when
# every run ends with 1 and its log holds a line that matches $(4).
define sdf_runs
	@for corner in $(1); do \
	  echo "sdf: simulating the switch at $$corner into $(SDF_OUT)/$(3)_$$corner.log"; \
	  { timeout 3600 $(SDF_SIM) -f $(SDF_OUT)/files.f --top clock_switch_sdf_tb --seed 1 $(2) \
	      +probes=$(SDF_OUT)/probes.txt +table=$(SDF_OUT)/$(3)_$$corner.csv 2>&1; echo "sdf: simulator exit $$?"; } \
	    | tee $(SDF_OUT)/$(3)_$$corner.log | grep --line-buffered '^sdf: ' | sed -u "s/^sdf: /sdf: $$corner /" & \
	done; wait
	@status=0; for corner in $(1); do \
	  log=$(SDF_OUT)/$(3)_$$corner.log; \
	  grep -E '^(SDF|MISS|FAIL)|^\[sdf\]|fault' $$log | cut -c1-300; \
	  code=$$(sed -n 's/^sdf: simulator exit //p' $$log); \
	  grep -q '^SDF DONE' $$log || code=2; \
	  if [ -f $(SDF_OUT)/$(3)_$$corner.csv ]; then \
	    python3 tests/rate_switch/clock_stages.py --table $(SDF_OUT)/$(3)_$$corner.csv --probes $(SDF_OUT)/probes.txt \
	      $$(test -f $(PARTITION_SDF_OUT)/clock_$$corner.csv && echo --partition-table $(PARTITION_SDF_OUT)/clock_$$corner.csv) \
	      --out $(SDF_OUT)/$(3)_$${corner}_stages.txt; \
	  fi; \
	  echo "sdf: $$corner exit $$code"; if [ $$code -gt $$status ]; then status=$$code; fi; \
	done; \
	if [ -n "$(4)" ]; then test $$status -eq 1 && for corner in $(1); do grep -q -E '$(4)' $(SDF_OUT)/$(3)_$$corner.log || exit 1; done; \
	else exit $$status; fi
endef

rate-switch-sdf: $(SDF_OUT)/keila_fec_SS.sdf $(SDF_OUT)/keila_fec_FF.sdf $(SDF_OUT)/files.f
	$(call sdf_runs,SS FF,,switch,)

# A 100 ps pulse forced on channel 0's pin in each switch back to mode A, which must fail on the glitch check
rate-switch-sdf-fault: $(SDF_OUT)/keila_fec_SS.sdf $(SDF_OUT)/files.f
	$(call sdf_runs,SS,+fault=glitch,glitch_fault,^FAIL: GLITCH u_chan0/clk_fec)

# One high phase at channel 0's pin held 20 ps longer in steady mode A, which must fail on the band.
# It runs at FF, where that pin keeps to the band without the fault in release 1.1.
rate-switch-sdf-band-fault: $(SDF_OUT)/keila_fec_FF.sdf $(SDF_OUT)/files.f
	$(call sdf_runs,FF,+fault=stretch,band_fault,^MISS: BAND u_chan0/clk_fec)

# Partition clock tree with its own SDF at SS and FF, clk_fec alone toggling at 470.5 / 470.5 ps
$(PARTITION_SDF_OUT)/fec_channel_%.sdf: $(PARTITION_SDF_DB) $(PARTITION_SDF_SPEF) scripts/write_sdf.tcl
	@mkdir -p $(@D)
	LEVEL=fec_channel STAGE_DIR=$(@D) SDF_DB=$(PARTITION_SDF_DB) SDF_SPEF=$(PARTITION_SDF_SPEF) \
	  SDF_CORNER=$* SDF_OUT=$@ THREADS=4 timeout 900 $(RUN_LAYOUT) scripts/write_sdf.tcl > $(@D)/sdf_$*.log 2>&1 \
	  || { echo "sdf: FAIL, no SDF at $*, see $(@D)/sdf_$*.log"; exit 2; }
	grep '^sdf:' $(@D)/sdf_$*.log

$(PARTITION_SDF_OUT)/files.f: $(RATE_FEC_NETLIST) $(CELL_MODELS)/models.sha tests/rate_switch/clock_probes.py
	@mkdir -p $(@D)
	python3 tests/rate_switch/clock_probes.py partition --netlist $(RATE_FEC_NETLIST) --module fec_channel \
	  --models $(KIT_CELL_MODELS) --clock clk_fec --out $(@D)/probes.txt --include $(@D)/partition_probes.svh
	{ echo "+incdir+$$(realpath tests/rate_switch)"; realpath $(CELL_MODELS)/*.v | grep -v '/dff.v$$'; \
	  realpath $(RATE_FEC_NETLIST) tests/rate_switch/partition_clock_tb.sv; } > $@

clock-stages-partition-sdf: $(PARTITION_SDF_OUT)/fec_channel_SS.sdf $(PARTITION_SDF_OUT)/fec_channel_FF.sdf $(PARTITION_SDF_OUT)/files.f
	@for corner in SS FF; do \
	  echo "sdf: simulating the partition's clock tree at $$corner into $(PARTITION_SDF_OUT)/clock_$$corner.log"; \
	  { timeout 1800 $(PARTITION_SIM) -f $(PARTITION_SDF_OUT)/files.f --top partition_clock_tb --seed 1 \
	      +probes=$(PARTITION_SDF_OUT)/probes.txt +table=$(PARTITION_SDF_OUT)/clock_$$corner.csv 2>&1; \
	    echo "sdf: simulator exit $$?"; } \
	    | tee $(PARTITION_SDF_OUT)/clock_$$corner.log | grep --line-buffered '^sdf: ' | sed -u "s/^sdf: /sdf: $$corner /" & \
	done; wait
	@status=0; for corner in SS FF; do \
	  log=$(PARTITION_SDF_OUT)/clock_$$corner.log; \
	  grep -E '^(SDF|FAIL)|^\[sdf\]' $$log | cut -c1-300; \
	  code=$$(sed -n 's/^sdf: simulator exit //p' $$log); \
	  grep -q '^SDF DONE' $$log || code=2; \
	  if [ $$code -eq 0 ]; then \
	    python3 tests/rate_switch/clock_stages.py --table $(PARTITION_SDF_OUT)/clock_$$corner.csv \
	      --probes $(PARTITION_SDF_OUT)/probes.txt --partition-table $(PARTITION_SDF_OUT)/clock_$$corner.csv \
	      --out $(PARTITION_SDF_OUT)/clock_$${corner}_stages.txt || code=2; \
	  fi; \
	  echo "sdf: partition $$corner exit $$code"; if [ $$code -gt $$status ]; then status=$$code; fi; \
	done; exit $$status
