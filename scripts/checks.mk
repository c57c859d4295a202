# Checks outside the sign-off run

CHECKS := $(BUILD)/checks
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
# Run-time cell models: the kit's RVT models, and LVT and SLVT twins made from them by name, since the platform ships RVT models only.
# Both flavours have the same function, and the simulations here take no delays from the models.
CELL_MODELS := $(BUILD)/models/stdcell
$(CELL_MODELS)/models.sha: FORCE
	@mkdir -p $(@D)
	@{ echo flavours R L SL; ls $(KIT_CELL_MODELS)/*.v; cat $(KIT_CELL_MODELS)/*.v | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -f $(@D)/*.v; cp $(KIT_CELL_MODELS)/*.v $(@D)/; \
	  for file in $(KIT_CELL_MODELS)/*.v; do \
	    name=$$(basename $$file); \
	    if [ $$name != dff.v ]; then \
	      sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file > $(@D)/lvt_$$name; \
	      sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$file > $(@D)/slvt_$$name; \
	    fi; \
	  done; \
	  mv $@.new $@; echo "models: RVT, LVT and SLVT cell models in $(@D)"; fi
SRAM_MODELS := rtl/macros/fakeram_256x128.v rtl/macros/fakeregfile_128x64.v
CHECK_TIMEOUT := 1800

.PHONY: checks
.PHONY: check-scan-fec_channel check-scan-fec_channel-fault check-scan-keila_fec check-scan-keila_fec-fault
.PHONY: check-reset-x check-reset-x-fault
.PHONY: check-vt-fec_channel check-vt-fec_channel-fault check-vt-keila_fec
.PHONY: check-clock-fec_channel check-clock-fec_channel-fault check-clock-keila_fec
.PHONY: check-standby-power check-standby-power-fec_channel check-standby-power-keila_fec check-standby-power-fault
.PHONY: check-ir-share check-ir-share-fault
.PHONY: check-flat-timing check-flat-timing-trial check-flat-timing-fec_channel check-flat-timing-fault
.PHONY: check-flat-timing-bound-fault check-flat-timing-input-fault

checks: check-scan-fec_channel check-scan-keila_fec check-reset-x check-vt-fec_channel check-vt-keila_fec \
  check-clock-fec_channel check-clock-keila_fec check-standby-power check-ir-share check-flat-timing

# Top netlist as placed, with the partitions and SRAMs as instances
$(TOP)/place/place.v: $(TOP)/place/place.odb flow/lib/netlist.tcl
	@echo "flow: netlist of the placed keila_fec"
	LEVEL=keila_fec STAGE_DIR=$(@D) NETLIST_DB=$< NETLIST_OUT=$@ PARTITION_DIR=$(FEC)/views \
	$(TIMED) timeout 600 $(RUN_LAYOUT) flow/lib/netlist.tcl 2>&1 | tee $(@D)/netlist.log

# Scan shift through every chain of the placed netlists
SCAN_FEC_NETLIST ?= $(FEC)/place/place.v
SCAN_TOP_NETLIST ?= $(TOP)/place/place.v
SCAN_FEC := --netlist $(SCAN_FEC_NETLIST) --top fec_channel --chains 0-3 --clock clk_fec \
  --set test_mode=1 --set scan_en=1 --set rst_n=1 \
  --cells $(CELL_MODELS) --sim "$(RUN_SIM)" --timeout $(CHECK_TIMEOUT)
# The top's test mux passes scan_clk to every root. The first pass of the pattern is left unchecked,
# because the clock divider is a scan flop and the half-rate gates stay unknown until it holds a value.
SCAN_TOP := --netlist $(SCAN_TOP_NETLIST) --top keila_fec --chains 0-19 --clock scan_clk \
  --set test_mode=1 --set scan_en=1 --set rst_core_n=1 --set rst_pcs_n=1 --set rst_cfg_n=1 \
  --partition $(SCAN_FEC_NETLIST) $(addprefix --model ,$(SRAM_MODELS)) --warmup longest \
  --cells $(CELL_MODELS) --sim "$(RUN_SIM)" --timeout $(CHECK_TIMEOUT)

check-scan-fec_channel: $(SCAN_FEC_NETLIST) $(CELL_MODELS)/models.sha
	python3 scripts/scan_shift.py $(SCAN_FEC) --out $(CHECKS)/fec_channel/scan

check-scan-keila_fec: $(SCAN_TOP_NETLIST) $(SCAN_FEC_NETLIST) $(CELL_MODELS)/models.sha
	python3 scripts/scan_shift.py $(SCAN_TOP) --out $(CHECKS)/keila_fec/scan

# The same shift with one flop's scan enable tied low, which must fail with exit 1 (a miss, not a run that could not start)
check-scan-fec_channel-fault: $(SCAN_FEC_NETLIST) $(CELL_MODELS)/models.sha
	python3 scripts/scan_shift.py $(SCAN_FEC) --fault --out $(CHECKS)/fec_channel/scan_fault; test $$? -eq 1

check-scan-keila_fec-fault: $(SCAN_TOP_NETLIST) $(SCAN_FEC_NETLIST) $(CELL_MODELS)/models.sha
	python3 scripts/scan_shift.py $(SCAN_TOP) --fault --out $(CHECKS)/keila_fec/scan_fault; test $$? -eq 1

# Control outputs of the RTL top known from reset on
RESET_X := --design design.json --cells $(CELL_MODELS) $(addprefix --model ,$(SRAM_MODELS)) \
  --sim "$(RUN_SIM)" --timeout $(CHECK_TIMEOUT)

check-reset-x: $(CELL_MODELS)/models.sha
	python3 scripts/reset_xcheck.py $(RESET_X) --out $(CHECKS)/reset_x

# The same run without the reset of cfg_ack, which must fail on cfg_ack
check-reset-x-fault: $(CELL_MODELS)/models.sha
	python3 scripts/reset_xcheck.py $(RESET_X) --drop-line rtl/top/cfg_regs.sv "cfg_ack +<= 1'b0;" --out $(CHECKS)/reset_x_fault; test $$? -eq 1
	grep -E '^cfg_ack: [1-9]' $(CHECKS)/reset_x_fault/sim.log

# SLVT share of the cells
VT_FEC_DESIGN ?= $(FEC)/final/final.def
VT_TOP_DESIGN ?= $(TOP_FINAL)/final.def
SLVT_LIMIT := 28

check-vt-fec_channel: $(VT_FEC_DESIGN)
	python3 scripts/vt_share.py $< --limit $(SLVT_LIMIT)

check-vt-keila_fec: $(VT_TOP_DESIGN) $(VT_FEC_DESIGN)
	python3 scripts/vt_share.py $< --limit $(SLVT_LIMIT) --partition fec_channel=$(VT_FEC_DESIGN) \
	  --macro fakeregfile_128x64 --macro fakeram_256x128

# A copy with every second cell made SLVT, which must fail
check-vt-fec_channel-fault: $(VT_FEC_DESIGN)
	@mkdir -p $(CHECKS)/fec_channel
	python3 scripts/vt_share.py $< --limit $(SLVT_LIMIT) --fault $(CHECKS)/fec_channel/vt_fault$(suffix $<); test $$? -eq 1

# Clock insertion and skew after the clock tree, one session a mode
CLOCK_FEC_DB ?= $(FEC)/clock/clock.odb
CLOCK_TOP_DB ?= $(TOP_FINAL)/final.odb
PARTITION_LATENCY ?= $(FEC)/clock/latency.txt
# The hierarchy's group holds clk_half, because its twelve registers in the channel switches launch the half leg's
# enable into each switch's phase register and each receive lane's lane_phase, which clk_core clocks.
CLOCK_LIMITS := CLOCK_SKEW=80 CLOCK_GROUP_SKEW=100 CLOCK_GROUP="clk_core clk_half clk_fec* scan_clk" CLOCK_PREFERENCE="clk_fec* clk_half"
CLOCK_INSERTION_mode_a := clk_core 600 clk_fec* 600
CLOCK_INSERTION_mode_b := clk_core 600 clk_fec* 700 clk_half 700
CLOCK_INSERTION_scan_shift :=

# The divider's clock pin is the source of clk_half, clocked ahead of the tree on purpose, so it is no clk_core leaf
CLOCK_SOURCE_PINS_keila_fec := u_clock_gen.divider$$_DFF_P_/CLK

# Report level $(1) from database $(2) into folder $(3) with extra settings $(4), in each mode at SS and FF.
# The status is 0 only when every mode passes; with $(5) set to fault, only when a report holds a miss.
define clock_modes
	@mkdir -p $(3)
	@rm -f $(3)/*.txt
	status=0; for mode in mode_a mode_b scan_shift; do for corner in SS FF; do \
	  echo "clock: $(1) in $$mode at $$corner"; \
	  case $$mode in mode_a) limits="$(CLOCK_INSERTION_mode_a)";; mode_b) limits="$(CLOCK_INSERTION_mode_b)";; *) limits="$(CLOCK_INSERTION_scan_shift)";; esac; \
	  LEVEL=$(1) STAGE_DIR=$(3) CLOCK_DB=$(2) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SDC=constraints/$(1)/$$mode.sdc \
	  CLOCK_REPORT=$(3)/$${mode}_$$corner.txt CLOCK_INSERTION="$$limits" CLOCK_SOURCE_PINS='$(CLOCK_SOURCE_PINS_$(1))' $(CLOCK_LIMITS) $(4) \
	  timeout 900 $(RUN_LAYOUT) scripts/clock_report.tcl 2>&1 | tee $(3)/$${mode}_$$corner.log | grep '^clock:' || status=1; \
	done; done; \
	if [ "$(5)" = fault ]; then test $$status -ne 0 && grep -l MISS $(3)/*.txt; else exit $$status; fi
endef

check-clock-fec_channel: $(CLOCK_FEC_DB)
	$(call clock_modes,fec_channel,$<,$(CHECKS)/fec_channel/clock)

check-clock-keila_fec: $(CLOCK_TOP_DB) $(PARTITION_LATENCY)
	$(call clock_modes,keila_fec,$<,$(CHECKS)/keila_fec/clock,PARTITION_DIR=$(FEC)/views PARTITION_LATENCY=$(PARTITION_LATENCY) PARTITION_MODULE=fec_channel PARTITION_CLOCK_PIN=clk_fec SRAM_MASTERS="fakeregfile_128x64 fakeram_256x128")

# The same report with one leaf buffer made a weak delay cell, which must fail
check-clock-fec_channel-fault: $(CLOCK_FEC_DB)
	$(call clock_modes,fec_channel,$<,$(CHECKS)/fec_channel/clock_fault,CLOCK_FAULT=1,fault)

# Standby against mode A full-load power, from gate-level activity at the typical corner
POWER_FEC_NETLIST ?= $(FEC)/final/final.v
POWER_FEC_SPEF ?= $(FEC)/final/final.spef
POWER_TOP_NETLIST ?= $(TOP_FINAL)/final.v
POWER_TOP_SPEF ?= $(TOP_FINAL)/final.spef
STANDBY_LIMIT := 15
STANDBY_FEC := --level fec_channel --netlist $(POWER_FEC_NETLIST) --spef $(POWER_FEC_SPEF) --instance u_chan0 \
  --rtl $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
STANDBY_TOP := --level keila_fec --netlist $(POWER_TOP_NETLIST) --spef $(POWER_TOP_SPEF) \
  --partition $(POWER_FEC_NETLIST) --partition-spef $(POWER_FEC_SPEF) \
  $(addprefix --macro-lib ,$(TOP_MACRO_LIBS))
STANDBY_COMMON := --bench tb/keila_fec_tb.sv --standby-bench tests/power/standby_tb.sv --limit $(STANDBY_LIMIT) \
  --cells $(CELL_MODELS) $(addprefix --model ,$(SRAM_MODELS)) \
  --sim "$(RUN_SIM_ACTIVITY)" --layout "$(RUN_LAYOUT)" --timeout 5400

check-standby-power: check-standby-power-fec_channel check-standby-power-keila_fec

check-standby-power-fec_channel: $(CELL_MODELS)/models.sha
	python3 scripts/standby_power.py $(STANDBY_FEC) $(STANDBY_COMMON) --out $(CHECKS)/fec_channel/power

check-standby-power-keila_fec: $(CELL_MODELS)/models.sha
	python3 scripts/standby_power.py $(STANDBY_TOP) $(STANDBY_COMMON) --out $(CHECKS)/keila_fec/power

# The workload's activity in place of the standby one, which must fail with exit 1.
# It reuses the activity of check-standby-power-fec_channel when that is newer than the netlist and benches.
check-standby-power-fault: $(CELL_MODELS)/models.sha
	@mkdir -p $(CHECKS)/fec_channel/power_fault
	cp -p $(wildcard $(CHECKS)/fec_channel/power/*.saif) $(CHECKS)/fec_channel/power_fault/ 2>/dev/null || true
	python3 scripts/standby_power.py $(STANDBY_FEC) $(STANDBY_COMMON) --fault --out $(CHECKS)/fec_channel/power_fault; test $$? -eq 1

# Static IR drop of each level against its share of the 3% rail budget
IR_SHARE = --level keila_fec=$(SIGNOFF_OUT)/$(TOP_SIGNOFF):2.0 --level fec_channel=$(SIGNOFF_OUT)/fec_channel:1.0 --total 3.0 \
  --macro fakeregfile_128x64=3.0*16 --macro fakeram_256x128=7.0*4

check-ir-share:
	python3 scripts/ir_share.py $(IR_SHARE)

# A copy of the partition's run with one pin 2% below the supply, which must fail with exit 1
check-ir-share-fault:
	python3 scripts/ir_share.py $(IR_SHARE) --fault $(CHECKS)/fec_channel/ir_fault; test $$? -eq 1

# Flat timing of the top with the partition's netlist and parasitics in each instance, every mode at SS and FF
FLAT_TOP_NETLIST ?= $(TOP_FINAL)/final.v
FLAT_TOP_SPEF ?= $(TOP_FINAL)/final.spef
FLAT_FEC_NETLIST ?= $(FEC)/final/final.v
FLAT_FEC_SPEF ?= $(FEC)/final/final.spef
FLAT_PARTITIONS := --partition $(FLAT_FEC_NETLIST) --partition-spef $(FLAT_FEC_SPEF) \
  $(addprefix --instance u_chan,0 1 2 3) $(addprefix --macro-lib ,$(TOP_MACRO_LIBS))
FLAT_COMMON := --layout "$(RUN_LAYOUT)" --timeout 1800

# Every synchronizer's first stage is bounded at one core period, so that the bits of a Gray count and the flag
# that masks them arrive within one cycle of each other. STATUS bit 9 alone has three, since it has no neighbour.
FLAT_FIRST_STAGES := --first-stage-bound 941 --first-stage-exempt 'u_cfg_regs.u_pcs_ready.first*'
check-flat-timing:
	python3 scripts/flat_timing.py --top keila_fec --netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) $(FLAT_PARTITIONS) \
	  --sdc-dir constraints/keila_fec --listed constraints/keila_fec/unconstrained_endpoints.txt $(FLAT_FIRST_STAGES) $(FLAT_COMMON) --out $(CHECKS)/keila_fec/flat

# Two copies of the check that must fail with exit 1: one with release 1.2's constraints, which bound the writer-ready
# flags' first stages at 2823 ps, and one with the input delay taken off a decoded address bit
check-flat-timing-bound-fault:
	python3 scripts/flat_timing.py --top keila_fec --netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) $(FLAT_PARTITIONS) \
	  --sdc-dir eco/base --mode mode_a --mode mode_b --corner SS --listed constraints/keila_fec/unconstrained_endpoints.txt \
	  $(FLAT_FIRST_STAGES) $(FLAT_COMMON) --out $(CHECKS)/keila_fec/flat_bound_fault; test $$? -eq 1

check-flat-timing-input-fault:
	python3 scripts/flat_timing.py --top keila_fec --netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) $(FLAT_PARTITIONS) \
	  --sdc-dir constraints/keila_fec --mode mode_a --mode mode_b --corner SS --drop-input-delay 'cfg_addr[2]' \
	  --listed constraints/keila_fec/unconstrained_endpoints.txt $(FLAT_FIRST_STAGES) $(FLAT_COMMON) --out $(CHECKS)/keila_fec/flat_input_fault; test $$? -eq 1

# The placed top with ideal clocks and no top parasitics, to try the script before the top is routed; never a verdict
check-flat-timing-trial: $(TOP)/place/place.v
	python3 scripts/flat_timing.py --trial --top keila_fec --netlist $< $(FLAT_PARTITIONS) \
	  --sdc-dir constraints/keila_fec $(FLAT_COMMON) --out $(CHECKS)/keila_fec/flat_trial

# The routed partition on its own, which passes, and the same with a constraint on a missing pin, which must fail with exit 1
check-flat-timing-fec_channel:
	python3 scripts/flat_timing.py --top fec_channel --netlist $(FLAT_FEC_NETLIST) --top-spef $(FLAT_FEC_SPEF) \
	  --sdc-dir constraints/fec_channel $(FLAT_COMMON) --out $(CHECKS)/fec_channel/flat

check-flat-timing-fault:
	python3 scripts/flat_timing.py --fault --top fec_channel --netlist $(FLAT_FEC_NETLIST) --top-spef $(FLAT_FEC_SPEF) \
	  --sdc-dir constraints/fec_channel --mode mode_a --corner SS $(FLAT_COMMON) --out $(CHECKS)/fec_channel/flat_fault; test $$? -eq 1
