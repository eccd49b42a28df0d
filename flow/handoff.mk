# Hand-off of the finished block to chip integration, the reading check of its SDC and the comparison of its
# Liberty views with the routed block

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_check
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_THREADS ?= 4
HANDOFF_RELEASE ?= 2.0
STA             ?= sta

# Hand-off file and the build file that it is taken from
HANDOFF_FILES := niaouli_dmr.gds:$(FLOW_DIR)/final.gds \
                 niaouli_dmr.lef:$(FLOW_DIR)/final.lef \
                 niaouli_dmr.v:$(FLOW_DIR)/final.v \
                 niaouli_dmr.spef:$(FLOW_DIR)/final.spef \
                 clone_report.txt:$(FLOW_DIR)/reports/clone_report.txt \
                 scan_chains.txt:$(FLOW_DIR)/reports/scan_chains.txt \
                 $(foreach corner,$(HANDOFF_CORNERS),niaouli_dmr_$(corner).lib:$(FLOW_DIR)/niaouli_dmr_$(corner).lib \
                   niaouli_dmr_shift_$(corner).lib:$(FLOW_DIR)/niaouli_dmr_shift_$(corner).lib)

.PHONY: handoff handoff-check handoff-compare handoff-notes

# The views are collected as the finished layout left them and never rebuilt here, so a missing one stops
# the target. The finish stage writes each mode's SDC with the slow library's name on the driving cells;
# the hand-off SDC leaves the name out, so that it reads at either corner.
handoff:
	@missing=""; \
	for pair in $(HANDOFF_FILES) $(foreach mode,$(HANDOFF_MODES),x:$(FLOW_DIR)/final_$(mode).sdc); do \
	  test -s $${pair#*:} || missing="$$missing $${pair#*:}"; \
	done; \
	if [ -n "$$missing" ]; then echo "FAIL handoff: missing$$missing (make finish views)"; exit 1; fi
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@for pair in $(HANDOFF_FILES); do cp $${pair#*:} $(HANDOFF_DIR)/$${pair%%:*}; done
	@for mode in $(HANDOFF_MODES); do \
	  sed -e 's/ -library [^ ]*//' -e '/^# libraries:/d' $(FLOW_DIR)/final_$$mode.sdc > $(HANDOFF_DIR)/niaouli_dmr_$$mode.sdc; \
	done
	@{ echo "niaouli_dmr release $(HANDOFF_RELEASE) hand-off"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  changed=$$(git status --porcelain --untracked-files=no | cut -c4- | tr '\n' ' '); \
	  if [ -z "$$changed" ]; then echo "work tree clean"; else echo "work tree modified: $$changed"; fi; \
	  echo; \
	  cd $(HANDOFF_DIR) && sha256sum $$(ls | grep -v '^MANIFEST'); } > $(HANDOFF_DIR)/MANIFEST.new
	@mv $(HANDOFF_DIR)/MANIFEST.new $(HANDOFF_DIR)/MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST

# Each mode's hand-off SDC read at each corner with the hand-off netlist, its SPEF and the kit's Liberty, and
# nothing else. Any SDC error or warning fails the session. A copy with a line that names a missing port
# must fail too.
HANDOFF_READ = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) HANDOFF_SDC=$(2) HANDOFF_FIGURES=$(3) \
  $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_read.tcl

handoff-check: handoff
	@rm -rf $(HANDOFF_WORK) && mkdir -p $(HANDOFF_WORK)
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(call HANDOFF_READ,$$corner,$(HANDOFF_DIR)/niaouli_dmr_$$mode.sdc,$(HANDOFF_WORK)/block_$${mode}_$$corner.tsv) \
	    > $(HANDOFF_WORK)/read_$${mode}_$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL|Error)' $(HANDOFF_WORK)/read_$${mode}_$$corner.log; \
	  grep -q '^PASS sdc:' $(HANDOFF_WORK)/read_$${mode}_$$corner.log || exit 1; \
	done; done
	@{ cat $(HANDOFF_DIR)/niaouli_dmr_func.sdc; \
	  echo 'set_input_delay 1.0 -clock [get_clocks {pix_clk}] -max [get_ports {pix_in_strobe}]'; } \
	  > $(HANDOFF_WORK)/bad_line.sdc
	@! $(call HANDOFF_READ,slow,$(HANDOFF_WORK)/bad_line.sdc,) > $(HANDOFF_WORK)/read_bad_line.log 2>&1 \
	  && grep -q "^FAIL sdc: bad_line.sdc" $(HANDOFF_WORK)/read_bad_line.log \
	  || { echo "FAIL sdc_bad_line: the copy that names a missing port was not refused"; exit 1; }
	@grep -h "pix_in_strobe" $(HANDOFF_WORK)/read_bad_line.log
	@echo "PASS sdc_bad_line: the copy that names a missing port fails"

# The LEF and each Liberty view of the block on its own, with each mode's port budgets around it, against
# the routed block's own timing at the same corner. A view may be optimistic by HANDOFF_OPTIMISTIC_PS and
# pessimistic by HANDOFF_PESSIMISTIC_PS. A port whose net in the view is over HANDOFF_LONG_NET_PF is held to
# HANDOFF_LONG_NET_PS either way, because Liberty gives its wire only as a pin capacitance.
HANDOFF_OPTIMISTIC_PS  ?= 5
HANDOFF_PESSIMISTIC_PS ?= 40
HANDOFF_LONG_NET_PF    ?= 0.1
HANDOFF_LONG_NET_PS    ?= 70

HANDOFF_COMPARE = $(PYTHON) flow/handoff_compare.py --handoff $(HANDOFF_DIR) --optimistic-ps $(HANDOFF_OPTIMISTIC_PS) \
  --pessimistic-ps $(HANDOFF_PESSIMISTIC_PS) --long-net-pf $(HANDOFF_LONG_NET_PF) --long-net-ps $(HANDOFF_LONG_NET_PS)

# The fast view against the slow block must fail.
handoff-compare: handoff-check
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  view=$(HANDOFF_DIR)/niaouli_dmr_$$corner.lib; \
	  [ $$mode = func ] || view=$(HANDOFF_DIR)/niaouli_dmr_$${mode}_$$corner.lib; \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner HANDOFF_VIEW=$$view \
	    HANDOFF_SDC=$(HANDOFF_DIR)/niaouli_dmr_$$mode.sdc HANDOFF_WRAPPER=$(HANDOFF_WORK)/view_$${mode}_$$corner.v \
	    HANDOFF_FIGURES=$(HANDOFF_WORK)/view_$${mode}_$$corner.tsv \
	    $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_view.tcl \
	    > $(HANDOFF_WORK)/view_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/view_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(HANDOFF_COMPARE) --work $(HANDOFF_WORK) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  | tee $(HANDOFF_WORK)/compare.txt
	@mkdir -p $(HANDOFF_WORK)/swapped
	@cp $(HANDOFF_WORK)/block_func_slow.tsv $(HANDOFF_WORK)/swapped/
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=fast HANDOFF_VIEW=$(HANDOFF_DIR)/niaouli_dmr_fast.lib \
	  HANDOFF_SDC=$(HANDOFF_DIR)/niaouli_dmr_func.sdc HANDOFF_WRAPPER=$(HANDOFF_WORK)/swapped/view.v \
	  HANDOFF_FIGURES=$(HANDOFF_WORK)/swapped/view_func_slow.tsv \
	  $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_view.tcl \
	  > $(HANDOFF_WORK)/swapped/view.log 2>&1
	@! $(HANDOFF_COMPARE) --work $(HANDOFF_WORK)/swapped --modes func --corners slow > $(HANDOFF_WORK)/swapped/compare.txt \
	  && grep -q '^FAIL compare: func slow' $(HANDOFF_WORK)/swapped/compare.txt \
	  || { echo "FAIL compare_swapped: the fast view against the slow block was not refused"; exit 1; }
	@echo "PASS compare_swapped: the fast view against the slow block fails on" \
	  "$$(grep -c '^FAIL compare' $(HANDOFF_WORK)/swapped/compare.txt) figures"

# Figures of doc/integration.rst from the hand-off LEF, the scan report and a sign-off run's report
SIGNOFF_REPORT ?= $(BUILD)/signoff/niaouli_dmr/report.json

handoff-notes: handoff
	$(PYTHON) flow/handoff_notes.py --lef $(HANDOFF_DIR)/niaouli_dmr.lef --scan $(HANDOFF_DIR)/scan_chains.txt \
	  --report $(SIGNOFF_REPORT)
