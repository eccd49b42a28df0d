# Layout flow through placement, each stage saved as a database and a DEF

FLOW_DIR     := $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/niaouli_dmr.v
FLOW_SDC     ?= flow/constraints/niaouli_dmr_func.sdc
OPENROAD     ?= openroad

FLOW_ENV = FLOW_RESULTS=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) DIE_SIZE="$(DIE_SIZE)"

# Each stage restarts only when its own inputs change
FLOORPLAN_INPUTS := $(FLOW_NETLIST) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl

.PHONY: floorplan

floorplan: $(FLOW_DIR)/1_floorplan.odb

# A stage's outputs are removed when it fails, so a broken stage never feeds the next
define flow_stage
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) $(PNR) flow/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1 \
	  || { rm -f $(FLOW_DIR)/$(2).odb $(FLOW_DIR)/$(2).def; tail -20 $(FLOW_DIR)/logs/$(2).log; exit 1; }
endef

$(FLOW_DIR)/1_floorplan.odb: $(FLOORPLAN_INPUTS)
	$(call flow_stage,floorplan,1_floorplan)
