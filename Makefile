# Niaouli-DMR build
# Tool commands come from tools/tools.mk; the rest names only steps.

PYTHON ?= python3
BUILD  := build

.PHONY: all model bench clean

all: bench

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include flow/route.mk
-include checks/checks.mk

clean:
	rm -rf $(BUILD)/*
