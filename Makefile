# Niaouli-DMR build
# Tool commands come from tools/tools.mk; the rest names only steps.

PYTHON ?= python3
BUILD  := build

.PHONY: all model bench clean ci-flow designs early signoff

all: bench

# Landing check of the layout: the flow through placement, the floorplan and scan check, equivalence of the
# placed netlist with the RTL, and the early sign-off of the placed DEF
EARLY_DIR := $(BUILD)/signoff/niaouli_dmr.early

ci-flow: early
	$(MAKE) flow-check CHECK_STAGE=2_place
	$(MAKE) equivalence-layout EQUIVALENCE_NETLIST=$(BUILD)/flow/2_place.v

early: $(BUILD)/flow/2_place.odb
	signoff run signoff/niaouli_dmr.toml --early $(BUILD)/flow/2_place.def --out $(EARLY_DIR) \
	  | tee $(BUILD)/flow/reports/early_signoff.txt
	grep -q '^SIGNOFF PARTIAL' $(BUILD)/flow/reports/early_signoff.txt


# Content stamps: a stage depends on build/stamps/STAGE.sha, which is rewritten only when the content of
# STAGE_STAMPED changes, so a fresh checkout over a kept build folder redoes nothing that has not changed
STAMP_DIR := $(BUILD)/stamps

.PHONY: FORCE
FORCE:

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $($*_STAMPED) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include flow/route.mk
-include flow/handoff.mk
-include checks/checks.mk

# Whole sign-off: every view from the sources, the sign-off run of each speed grade on the one layout, then the
# own checks. Every part runs before the verdicts are read.
SIGNOFF_GRADES := niaouli_dmr niaouli_dmr_100mhz

signoff: views gds layout-picture spare-picture flow-check
	for grade in $(SIGNOFF_GRADES); do \
	  signoff run signoff/$$grade.toml | tee $(BUILD)/signoff_$$grade.log; \
	done
	$(MAKE) checks
	for grade in $(SIGNOFF_GRADES); do \
	  grep -q '^SIGNOFF PASS' $(BUILD)/signoff_$$grade.log || { echo "FAIL signoff: $$grade"; exit 1; }; \
	done

# Design file of the 100 MHz grade, from design.json
designs:
	$(PYTHON) designs/grade.py --period-ns 10 --out designs/niaouli_dmr_100mhz.json

clean:
	rm -rf $(BUILD)/*
