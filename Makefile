# Niaouli-DMR build
# Tool commands come from tools/tools.mk; the rest names only steps.

PYTHON ?= python3
BUILD  := build

.PHONY: all model bench clean ci-flow early signoff

all: bench

# Landing check of the layout: the flow through placement and cloning, the floorplan check, equivalence of
# the cloned netlist with the RTL, and the early sign-off of the cloned DEF
EARLY_DIR := $(BUILD)/signoff/niaouli_dmr.early

ci-flow: flow-check early
	$(MAKE) eqcheck-layout EQCHECK_LAYOUT_NETLIST=$(BUILD)/flow/3_clone.v

early: $(BUILD)/flow/3_clone.odb
	signoff run signoff/niaouli_dmr.toml --early $(BUILD)/flow/3_clone.def --out $(EARLY_DIR) \
	  | tee $(BUILD)/flow/reports/early_signoff.txt
	grep -q '^SIGNOFF PARTIAL' $(BUILD)/flow/reports/early_signoff.txt


include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include flow/route.mk
-include checks/checks.mk

# Whole sign-off: every view from the sources, the sign-off run, then the own checks
signoff: views gds layout-picture flow-check
	signoff run signoff/niaouli_dmr.toml | tee $(BUILD)/signoff.log
	$(MAKE) checks
	grep -q '^SIGNOFF \(PASS\|OPEN\)' $(BUILD)/signoff.log

clean:
	rm -rf $(BUILD)/*
