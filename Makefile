# Keila-FEC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

include flow/flow.mk
include flow/backend.mk
include eco/eco.mk
include scripts/checks.mk
include tests/rate_switch/rate_switch.mk
include model/model.mk
include flow/handoff.mk

SIGNOFF := signoff
SIGNOFF_OUT := build/signoff
# The sign-off command's Yosys read of the RTL crashed in two CI runs, each in the OPT_CLEAN pass with a
# double free (runs ci-6 and ci-9), while Yosys ran on 15 threads; 112 standalone reads did not repeat it.
# Yosys runs on one thread here, which rules out a race between its threads; that the crash came from one
# is not proven.
export YOSYS_MAX_THREADS := 1
# RECORD names the levels whose whole run writes its main figures to runs/signoff.csv in place of
# comparing them, after a change that moves them: make signoff RECORD=keila_fec, then commit the file
RECORD :=
record_flag = $(if $(filter $(1),$(RECORD)),--record)

.PHONY: help ci bench design-fec_channel model-tests unit-tests early-fec_channel early-keila_fec

help:
	@echo "make ci                 the checks that run on every landing"
	@echo "make bench              lock, design description and testbench on the RTL"
	@echo "make unit-tests         the unit benches of the RTL"
	@echo "make place-fec_channel  partition through placement; place-keila_fec for the top"
	@echo "make checks             the project's own checks: scan shift, reset X, threshold share, clock tree"
	@echo "make rate-switch        rate switches under traffic on the RTL; rate-switch-netlist on the routed netlists"
	@echo "make check-pulse-width  channel clock pulse widths of the routed top in every mode at SS and FF"
	@echo "make rate-switch-sdf    channel clock phases through rate switches with routed delays at SS and FF"
	@echo "make clock-stages-partition-sdf  phases along the partition's clock tree with its routed delays"
	@echo "make model              Murphi models and the reference model's tests (outside CI)"
	@echo "make handoff            hand-off views of both levels and their manifest in build/handoff"

# Lock, design description, testbench, coverage and mutants
bench:
	$(SIGNOFF) run signoff/keila_fec.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/bench

design-fec_channel:
	$(SIGNOFF) run signoff/fec_channel.toml --only lock,design --out $(SIGNOFF_OUT)/design_fec_channel

# Reference model tests
model-tests:
	PYTHONPATH=model python3 -m unittest discover -s model/tests -v

# Unit benches
unit-tests:
	bash tests/unit/decoder/run.sh
	bash tests/unit/rx/run.sh
	bash tests/unit/tx/run.sh
	sh tests/unit/top/run.sh

# Constraints and taps before routing
early-fec_channel: $(FEC)/place/place.odb
	$(SIGNOFF) run signoff/fec_channel.toml --early $(FEC)/place/place.def --out $(SIGNOFF_OUT)/early_fec_channel

early-keila_fec: $(TOP)/synth/synth.v views-fec_channel
	$(SIGNOFF) run signoff/keila_fec.toml --early $(TOP)/synth/synth.v --out $(SIGNOFF_OUT)/early_keila_fec

# Checks of every landing
ci: bench design-fec_channel model-tests place-fec_channel check-fec_channel equiv-fec_channel \
    early-fec_channel early-keila_fec check-scan-fec_channel check-vt-fec_channel check-reset-x

# Every level from the checkout to GDS, then the sign-off command and the own checks
.PHONY: signoff signoff-fec_channel signoff-keila_fec signoff-keila_fec_eco
signoff: signoff-fec_channel signoff-keila_fec_eco checks

# The whole run routes the top as it stands, so that sign-off lists every class of violation:
# the floors that keep a plain 'make route-keila_fec' from a detailed route far from timing are lowered here
signoff signoff-keila_fec signoff-keila_fec_eco: ROUTE_SETUP_FLOOR = -200
signoff signoff-keila_fec signoff-keila_fec_eco: ROUTE_HOLD_FLOOR = -60
signoff signoff-keila_fec signoff-keila_fec_eco: ROUTE_VIOLATIONS_ALLOWED = 20

signoff-fec_channel: gds-fec_channel views-fec_channel
	$(SIGNOFF) run signoff/fec_channel.toml -j 8 $(call record_flag,fec_channel) --out $(SIGNOFF_OUT)/fec_channel

signoff-keila_fec: gds-keila_fec route-keila_fec signoff-fec_channel
	$(SIGNOFF) run signoff/keila_fec.toml -j 8 $(call record_flag,keila_fec) --out $(SIGNOFF_OUT)/keila_fec

# The ECO'd top of release 1.2. The whole run of release 1.1's top (signoff-keila_fec) is left out of
# 'make signoff', since this configuration makes the same checks on the ECO'd layout.
signoff-keila_fec_eco: eco-keila_fec signoff-fec_channel
	$(SIGNOFF) run signoff/keila_fec_eco.toml -j 8 $(call record_flag,keila_fec_eco) --out $(SIGNOFF_OUT)/keila_fec_eco
