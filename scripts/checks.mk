# Checks outside the sign-off run

CHECKS := $(BUILD)/checks
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS := rtl/macros/fakeram_256x128.v rtl/macros/fakeregfile_128x64.v
CHECK_TIMEOUT := 1800

.PHONY: checks
.PHONY: check-scan-fec_channel check-scan-fec_channel-fault check-scan-keila_fec check-scan-keila_fec-fault
.PHONY: check-reset-x check-reset-x-fault
.PHONY: check-vt-fec_channel check-vt-fec_channel-fault check-vt-keila_fec
.PHONY: check-clock-fec_channel check-clock-fec_channel-fault check-clock-keila_fec

checks: check-scan-fec_channel check-scan-keila_fec check-reset-x check-vt-fec_channel check-vt-keila_fec \
  check-clock-fec_channel check-clock-keila_fec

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

check-scan-fec_channel: $(SCAN_FEC_NETLIST)
	python3 scripts/scan_shift.py $(SCAN_FEC) --out $(CHECKS)/fec_channel/scan

check-scan-keila_fec: $(SCAN_TOP_NETLIST) $(SCAN_FEC_NETLIST)
	python3 scripts/scan_shift.py $(SCAN_TOP) --out $(CHECKS)/keila_fec/scan

# The same shift with one flop's scan enable tied low, which must fail with exit 1 (a miss, not a run that could not start)
check-scan-fec_channel-fault: $(SCAN_FEC_NETLIST)
	python3 scripts/scan_shift.py $(SCAN_FEC) --fault --out $(CHECKS)/fec_channel/scan_fault; test $$? -eq 1

check-scan-keila_fec-fault: $(SCAN_TOP_NETLIST) $(SCAN_FEC_NETLIST)
	python3 scripts/scan_shift.py $(SCAN_TOP) --fault --out $(CHECKS)/keila_fec/scan_fault; test $$? -eq 1

# Control outputs of the RTL top known from reset on
RESET_X := --design design.json --cells $(CELL_MODELS) $(addprefix --model ,$(SRAM_MODELS)) \
  --sim "$(RUN_SIM)" --timeout $(CHECK_TIMEOUT)

check-reset-x:
	python3 scripts/reset_xcheck.py $(RESET_X) --out $(CHECKS)/reset_x

# The same run without the reset of cfg_ack, which must fail on cfg_ack
check-reset-x-fault:
	python3 scripts/reset_xcheck.py $(RESET_X) --drop-line rtl/top/cfg_regs.sv "cfg_ack +<= 1'b0;" --out $(CHECKS)/reset_x_fault; test $$? -eq 1
	grep -E '^cfg_ack: [1-9]' $(CHECKS)/reset_x_fault/sim.log

# SLVT share of the cells
VT_FEC_DESIGN ?= $(FEC)/final/final.def
VT_TOP_DESIGN ?= $(TOP)/place/place.def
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
CLOCK_TOP_DB ?= $(TOP)/clock/clock.odb
PARTITION_LATENCY ?= $(FEC)/clock/latency.txt
CLOCK_LIMITS := CLOCK_SKEW=80 CLOCK_GROUP_SKEW=100 CLOCK_GROUP="clk_core clk_fec* clk_half scan_clk"
CLOCK_INSERTION_mode_a := clk_core 600 clk_fec* 600
CLOCK_INSERTION_mode_b := clk_core 600 clk_fec* 700 clk_half 700
CLOCK_INSERTION_scan_shift :=

# Report level $(1) from database $(2) into folder $(3) with extra settings $(4), in each mode.
# The status is 0 only when every mode passes; with $(5) set to fault, only when a report holds a miss.
define clock_modes
	@mkdir -p $(3)
	@rm -f $(3)/*.txt
	status=0; for mode in mode_a mode_b scan_shift; do \
	  echo "clock: $(1) in $$mode"; \
	  case $$mode in mode_a) limits="$(CLOCK_INSERTION_mode_a)";; mode_b) limits="$(CLOCK_INSERTION_mode_b)";; *) limits="$(CLOCK_INSERTION_scan_shift)";; esac; \
	  LEVEL=$(1) STAGE_DIR=$(3) CLOCK_DB=$(2) CLOCK_MODE=$$mode CLOCK_SDC=constraints/$(1)/$$mode.sdc \
	  CLOCK_REPORT=$(3)/$$mode.txt CLOCK_INSERTION="$$limits" $(CLOCK_LIMITS) $(4) \
	  timeout 900 $(RUN_LAYOUT) scripts/clock_report.tcl 2>&1 | tee $(3)/$$mode.log | grep '^clock:' || status=1; \
	done; \
	if [ "$(5)" = fault ]; then test $$status -ne 0 && grep -l MISS $(3)/*.txt; else exit $$status; fi
endef

check-clock-fec_channel: $(CLOCK_FEC_DB)
	$(call clock_modes,fec_channel,$<,$(CHECKS)/fec_channel/clock)

check-clock-keila_fec: $(CLOCK_TOP_DB) $(PARTITION_LATENCY)
	$(call clock_modes,keila_fec,$<,$(CHECKS)/keila_fec/clock,PARTITION_DIR=$(FEC)/views PARTITION_LATENCY=$(PARTITION_LATENCY) PARTITION_MODULE=fec_channel PARTITION_CLOCK_PIN=clk_fec SRAM_MASTERS="fakeregfile_128x64 fakeram_256x128")

# The same report with one leaf buffer made a weak delay cell, which must fail
check-clock-fec_channel-fault: $(CLOCK_FEC_DB)
	$(call clock_modes,fec_channel,$<,$(CHECKS)/fec_channel/clock_fault,CLOCK_FAULT=1,fault)
