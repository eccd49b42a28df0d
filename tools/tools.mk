# Tool commands used by the build

# Place and route
PNR_THREADS ?= 8
PNR ?= laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit

# Simulation: SIM_RUN,FILELIST,TOP,SEED compiles and runs in four states
SIM ?= poppy
SIM_RUN = $(SIM) sim -f $(1) --timescale 1ns/1ps --top $(2) --seed $(3)

# Synthesis
SYNTH_THREADS ?= 8
SYNTH         ?= gatesyn
SYNTH_DIR     := $(BUILD)/synth
SYNTH_SOURCES := $(sort $(wildcard rtl/*.sv))
SYNTH_SDC     := $(wildcard flow/constraints/*.sdc)

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS := $(foreach sram,1024x64 512x64,$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_$(sram)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: synth equivalence equivalence-layout tools-present

synth: $(SYNTH_DIR)/niaouli_dmr.v

synth_STAMPED = tools/synth.tcl tools/unit_cells.py $(SYNTH_SOURCES) $(SYNTH_SDC)
$(SYNTH_DIR)/niaouli_dmr.v: $(STAMP_DIR)/synth.sha
	rm -rf $(SYNTH_DIR)/stages $@
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	$(PYTHON) tools/unit_cells.py $@ $(SYNTH_DIR)/units.txt $(CELL_LIB) $(SRAM_LIBS) || { rm -f $@; exit 1; }

# Equivalence against the RTL
# The checker refuses paths through a link and inputs in its working folder, so each job runs in the real
# folder of build/eqcheck/NAME with its inputs in in/. The scan outputs are compared in neither design, since
# the chains are stitched after synthesis, and scan_en is held low.
EQCHECK_THREADS ?= 8
EQCHECK_WALL_S  ?= 3600
EQCHECK         ?= eqcheck
EQCHECK_DIR     := $(BUILD)/eqcheck

equivalence: $(EQCHECK_DIR)/synth/pass

# $(1): job name, $(2): netlist
define eqcheck_job
$(EQCHECK_DIR)/$(1)/pass: $(2) $(SYNTH_DIR)/niaouli_dmr.v $(SYNTH_SOURCES) tools/eqcheck.yaml tools/remove_outputs.py
	rm -rf $(EQCHECK_DIR)/$(1)
	mkdir -p $(EQCHECK_DIR)/$(1)/in
	$(SYNTH) ref --top niaouli_dmr --lib $(CELL_LIB) $(addprefix --lib ,$(SRAM_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/$(1)/in/ref.found -o $(EQCHECK_DIR)/$(1)/in/ref.v $(SYNTH_SOURCES) \
	  > $(EQCHECK_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/$(1)/ref.log; exit 1; }
	$(PYTHON) tools/remove_outputs.py $(2) $(EQCHECK_DIR)/$(1)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/$(1)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(CELL_LIB) $(SRAM_LIBS),'$(lib)',)|; s|,]|]|" -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@WALL_S@|$(EQCHECK_WALL_S)|' \
	  tools/eqcheck.yaml > $(EQCHECK_DIR)/$(1)/job.yaml
	cd $(EQCHECK_DIR)/$(1) && cd "$$$$(pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -5 eqcheck.out; exit 1; }
	grep -h "Verdict" $(EQCHECK_DIR)/$(1)/eqcheck.out
	touch $$@
endef

$(eval $(call eqcheck_job,synth,$(SYNTH_DIR)/niaouli_dmr.v))

# A netlist written by the layout flow, the finished one unless the caller names another
EQUIVALENCE_NETLIST ?= $(BUILD)/flow/final.v

equivalence-layout: $(EQCHECK_DIR)/layout/pass

$(eval $(call eqcheck_job,layout,$(EQUIVALENCE_NETLIST)))

# Every installed tool that the build calls
tools-present:
	@for command in signoff verilator openroad $(SYNTH) $(EQCHECK) $(SIM) laypnr; do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
