# Hand-off of the finished block to chip integration, the reading check of its SDC and the comparison of its
# Liberty views with the routed block

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_check
HANDOFF_MODES   := func shift
# Constraint sets: each mode at 125 MHz, and each mode at 100 MHz with the same views
HANDOFF_SDCS    := func shift func_100mhz shift_100mhz
HANDOFF_CORNERS := slow fast
HANDOFF_THREADS ?= 4
HANDOFF_RELEASE ?= 2.4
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

.PHONY: handoff handoff-check handoff-compare handoff-notes mask-changes spare-report-check

# Spare cell report of the final DEF, with the spare map of an ECO that brought spares into use
SPARE_REPORT = $(PYTHON) flow/spare_report.py --lef $(ROUTE_LEF_DIR)/sg13g2_stdcell.lef \
  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_SPARE_MAP ?= $(wildcard $(FLOW_DIR)/reports/eco_spares.tsv)

# Mask change list against the GDS of an earlier release, in MASK_REFERENCE_GDS. An ECO with spare cells may
# change the drawn shapes (datatype 0) of Metal2 to Metal5 and Via1 to Via4. The pin shapes (2) and labels
# (25) of these layers are the block's ports and stay as they are, like every other layer and datatype.
MASK_REFERENCE_GDS ?=
MASK_LAYERS        := 10/0 30/0 50/0 67/0 19/0 29/0 49/0 66/0
MASK_CHANGES        = $(GDS_PYTHON) flow/mask_changes.py --allowed $(MASK_LAYERS) \
  --names $(ROUTE_KIT)/libs.tech/klayout/tech/sg13g2.lyp

# The views are collected as the finished layout left them and never rebuilt here, so a missing one stops
# the target. The spare cell report and the mask change list are written here, and an unused spare input
# that is not on a tie cell or a change on a layer that may not change stops the target too. The finish
# stage writes each mode's SDC with the slow library's name on the driving cells; the hand-off SDC leaves
# the name out, so that it reads at either corner.
handoff:
	@missing=""; \
	for pair in $(HANDOFF_FILES) x:$(FLOW_DIR)/final.def $(foreach set,$(HANDOFF_SDCS),x:$(FLOW_DIR)/final_$(set).sdc); do \
	  test -s $${pair#*:} || missing="$$missing $${pair#*:}"; \
	done; \
	if [ -n "$$missing" ]; then echo "FAIL handoff: missing$$missing (make finish views)"; exit 1; fi
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@for pair in $(HANDOFF_FILES); do cp $${pair#*:} $(HANDOFF_DIR)/$${pair%%:*}; done
	$(SPARE_REPORT) --def $(FLOW_DIR)/final.def $(if $(HANDOFF_SPARE_MAP),--map $(HANDOFF_SPARE_MAP)) \
	  --output $(HANDOFF_DIR)/spare_cells.txt
	$(if $(MASK_REFERENCE_GDS),$(MASK_CHANGES) $(MASK_REFERENCE_GDS) $(HANDOFF_DIR)/niaouli_dmr.gds \
	  --output $(HANDOFF_DIR)/mask_changes.txt,@echo "no mask change list: MASK_REFERENCE_GDS names no earlier GDS")
	@for set in $(HANDOFF_SDCS); do \
	  sed -e 's/ -library [^ ]*//' -e '/^# libraries:/d' $(FLOW_DIR)/final_$$set.sdc > $(HANDOFF_DIR)/niaouli_dmr_$$set.sdc; \
	done
	@{ echo "niaouli_dmr release $(HANDOFF_RELEASE) hand-off"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  changed=$$(git status --porcelain --untracked-files=no | cut -c4- | tr '\n' ' '); \
	  if [ -z "$$changed" ]; then echo "work tree clean"; else echo "work tree modified: $$changed"; fi; \
	  echo; \
	  cd $(HANDOFF_DIR) && sha256sum $$(ls | grep -v '^MANIFEST'); } > $(HANDOFF_DIR)/MANIFEST.new
	@mv $(HANDOFF_DIR)/MANIFEST.new $(HANDOFF_DIR)/MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST

# Each hand-off SDC read at each corner with the hand-off netlist, its SPEF and the kit's Liberty, and
# nothing else. Any SDC error or warning fails the session. A copy with a line that names a missing port
# must fail too. The 100 MHz SDC of a mode may differ from the 125 MHz one only in the pixel clock's period,
# and a copy with another change must be refused.
HANDOFF_READ = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) HANDOFF_SDC=$(2) HANDOFF_FIGURES=$(3) \
  $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_read.tcl

# $(1) and $(2) must differ only in the create_clock line of pix_clk, and there only in its period
HANDOFF_GRADE_DIFF = diff $(1) $(2) | grep '^[<>]' | sed -E 's/-period [0-9.]+ //' \
  | awk '/^[<>] create_clock -name pix_clk \[get_ports \{pix_clk\}\]$$/ { clock[substr($$0, 1, 1)]++; next } \
         { other++; print "differs: " $$0 } \
         END { verdict = (other == 0 && clock["<"] <= 1 && clock[">"] == clock["<"]) ? "PASS" : "FAIL"; \
               print verdict " sdc_grade: " second " against " first ", " (clock["<"] + 0) " period line(s), " \
                 (other + 0) " other line(s)"; exit verdict != "PASS" }' first=$$(basename $(1)) second=$$(basename $(2))

handoff-check: handoff
	@rm -rf $(HANDOFF_WORK) && mkdir -p $(HANDOFF_WORK)
	@for set in $(HANDOFF_SDCS); do for corner in $(HANDOFF_CORNERS); do \
	  $(call HANDOFF_READ,$$corner,$(HANDOFF_DIR)/niaouli_dmr_$$set.sdc,$(HANDOFF_WORK)/block_$${set}_$$corner.tsv) \
	    > $(HANDOFF_WORK)/read_$${set}_$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL|Error)' $(HANDOFF_WORK)/read_$${set}_$$corner.log; \
	  grep -q '^PASS sdc:' $(HANDOFF_WORK)/read_$${set}_$$corner.log || exit 1; \
	done; done
	@for mode in $(HANDOFF_MODES); do \
	  $(call HANDOFF_GRADE_DIFF,$(HANDOFF_DIR)/niaouli_dmr_$$mode.sdc,$(HANDOFF_DIR)/niaouli_dmr_$${mode}_100mhz.sdc) || exit 1; \
	done
	@sed 's/^set_input_delay 4.0000 /set_input_delay 3.5000 /' $(HANDOFF_DIR)/niaouli_dmr_func_100mhz.sdc \
	  > $(HANDOFF_WORK)/grade_changed.sdc
	@! cmp -s $(HANDOFF_DIR)/niaouli_dmr_func_100mhz.sdc $(HANDOFF_WORK)/grade_changed.sdc \
	  || { echo "FAIL sdc_grade_changed: no input budget of 4.0 ns found to change"; exit 1; }
	@! $(call HANDOFF_GRADE_DIFF,$(HANDOFF_DIR)/niaouli_dmr_func.sdc,$(HANDOFF_WORK)/grade_changed.sdc) \
	  > $(HANDOFF_WORK)/grade_changed.log 2>&1 \
	  || { echo "FAIL sdc_grade_changed: the 100 MHz copy with a changed input budget was not refused"; exit 1; }
	@echo "PASS sdc_grade_changed: the 100 MHz copy with a changed input budget fails"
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
	@for set in $(HANDOFF_SDCS); do for corner in $(HANDOFF_CORNERS); do \
	  mode=$${set%%_*}; view=$(HANDOFF_DIR)/niaouli_dmr_$$corner.lib; \
	  [ $$mode = func ] || view=$(HANDOFF_DIR)/niaouli_dmr_$${mode}_$$corner.lib; \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner HANDOFF_VIEW=$$view \
	    HANDOFF_SDC=$(HANDOFF_DIR)/niaouli_dmr_$$set.sdc HANDOFF_WRAPPER=$(HANDOFF_WORK)/view_$${set}_$$corner.v \
	    HANDOFF_FIGURES=$(HANDOFF_WORK)/view_$${set}_$$corner.tsv \
	    $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_view.tcl \
	    > $(HANDOFF_WORK)/view_$${set}_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/view_$${set}_$$corner.log; exit 1; }; \
	done; done
	$(HANDOFF_COMPARE) --work $(HANDOFF_WORK) --modes $(HANDOFF_SDCS) --corners $(HANDOFF_CORNERS) \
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

# Mask change list of MASK_GDS against MASK_REFERENCE_GDS, beside MASK_GDS. The reference against itself must
# show no change, and a copy of it with one Activ shape moved by 0.1 um must fail on 1/0 alone.
MASK_GDS  ?= $(FLOW_DIR)/final.gds
MASK_WORK ?= $(dir $(MASK_GDS))mask_changes

mask-changes: $(MASK_REFERENCE_GDS) $(MASK_GDS) flow/mask_changes.py
	@test -n "$(MASK_REFERENCE_GDS)" || { echo "FAIL mask_changes: MASK_REFERENCE_GDS names no GDS"; exit 1; }
	@rm -rf $(MASK_WORK) && mkdir -p $(MASK_WORK)
	@$(MASK_CHANGES) $(MASK_REFERENCE_GDS) $(MASK_GDS) --output $(MASK_WORK)/mask_changes.txt
	@$(MASK_CHANGES) $(MASK_REFERENCE_GDS) $(MASK_REFERENCE_GDS) --output $(MASK_WORK)/same.txt \
	  --moved $(MASK_WORK)/moved_activ.gds --moved-layer 1/0
	@grep -q '^PASS mask_changes: 0 of ' $(MASK_WORK)/same.txt \
	  || { echo "FAIL mask_same: the reference against itself shows changes"; exit 1; }
	@! $(MASK_CHANGES) $(MASK_REFERENCE_GDS) $(MASK_WORK)/moved_activ.gds --output $(MASK_WORK)/moved_activ.txt \
	  > $(MASK_WORK)/moved_activ.log 2>&1 \
	  && test "$$(grep '^FAIL mask_layer:' $(MASK_WORK)/moved_activ.txt | cut -d' ' -f3)" = 1/0 \
	  || { echo "FAIL mask_moved_activ: the copy with one Activ shape moved was not refused on 1/0 alone"; exit 1; }
	@grep '^FAIL' $(MASK_WORK)/moved_activ.txt
	@echo "PASS mask_moved_activ: the copy with one Activ shape moved fails on 1/0 alone"

# The spare report of the finished layout, and two broken inputs that must fail: the spare map with a row for
# an unused spare still on its ties, and the DEF with one input of an unused spare off its tie net
SPARE_CHECK_DIR ?= $(FLOW_DIR)/spare_report_check

spare-report-check: $(FLOW_DIR)/final.odb $(HANDOFF_SPARE_MAP) flow/spare_report.py
	@rm -rf $(SPARE_CHECK_DIR) && mkdir -p $(SPARE_CHECK_DIR)
	@$(SPARE_REPORT) --def $(FLOW_DIR)/final.def $(if $(HANDOFF_SPARE_MAP),--map $(HANDOFF_SPARE_MAP)) \
	  --output $(SPARE_CHECK_DIR)/final.txt
	@spare=$(call UNUSED_SPARE,$(HANDOFF_SPARE_MAP)); \
	$(call TIED_SPARE_MAP,$(HANDOFF_SPARE_MAP),spare) > $(SPARE_CHECK_DIR)/tied_spare_map.tsv; \
	! $(SPARE_REPORT) --def $(FLOW_DIR)/final.def --map $(SPARE_CHECK_DIR)/tied_spare_map.tsv \
	  --output $(SPARE_CHECK_DIR)/tied_spare_map.txt > $(SPARE_CHECK_DIR)/tied_spare_map.log 2>&1 \
	  && test "$$(cat $(SPARE_CHECK_DIR)/tied_spare_map.log)" = \
	    "FAIL spare_report: $$spare is in the spare map, but no input left its tie net" \
	  || { echo "FAIL spare_tied_map: the map that names $$spare on its ties was not refused"; exit 1; }; \
	cat $(SPARE_CHECK_DIR)/tied_spare_map.log; \
	echo "PASS spare_tied_map: the map that names $$spare on its ties fails"
	@spare=$(call UNUSED_SPARE,$(HANDOFF_SPARE_MAP)); \
	sed '/^NETS/,/^END NETS/ s/ ( '"$$spare"' B )//' $(FLOW_DIR)/final.def > $(SPARE_CHECK_DIR)/open_spare_input.def; \
	! $(SPARE_REPORT) --def $(SPARE_CHECK_DIR)/open_spare_input.def $(if $(HANDOFF_SPARE_MAP),--map $(HANDOFF_SPARE_MAP)) \
	  --output $(SPARE_CHECK_DIR)/open_spare_input.txt > $(SPARE_CHECK_DIR)/open_spare_input.log 2>&1 \
	  && test "$$(cat $(SPARE_CHECK_DIR)/open_spare_input.log)" = "FAIL spare_report: $$spare/B is on no net" \
	  || { echo "FAIL spare_open_input: the DEF with $$spare/B off its tie net was not refused"; exit 1; }; \
	cat $(SPARE_CHECK_DIR)/open_spare_input.log; \
	echo "PASS spare_open_input: the DEF with $$spare/B off its tie net fails"
