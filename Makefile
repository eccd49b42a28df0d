# Niaouli-DMR build
# Tool commands come from tools/tools.mk; the rest names only steps.

PYTHON ?= python3
BUILD  := build

.PHONY: all model bench clean ci-flow early signoff

all: bench

# Landing check of the layout: the flow through placement, the floorplan and scan check, equivalence of the
# placed netlist with the RTL, and the early sign-off of the placed DEF
EARLY_DIR := $(BUILD)/signoff/niaouli_dmr.early

ci-flow: early
	$(MAKE) flow-check CHECK_STAGE=2_place
	$(MAKE) eqcheck-layout EQCHECK_LAYOUT_NETLIST=$(BUILD)/flow/2_place.v

early: $(BUILD)/flow/2_place.odb
	signoff run signoff/niaouli_dmr.toml --early $(BUILD)/flow/2_place.def --out $(EARLY_DIR) \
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
