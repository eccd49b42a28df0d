# Release 2.3: LOW_BYPASS as a metal-only ECO on the spare cells of release 2.2's routed database
# The patches apply to a copy of the release sources in build/eco2/src. The ECO steps start from the release's
# finished database in build/flow and write their own in build/eco2/flow, under the release's stage names from
# the routed database on, so that the release's finish, view, check and hand-off rules serve both.

# The release's rules serve the ECO's finish through a second make on build/eco2/flow, which must not see these
ifeq ($(FLOW_DIR),$(BUILD)/flow)

ECO_DIR     := $(BUILD)/eco2
ECO_SRC     := $(ECO_DIR)/src
ECO_FLOW    := $(ECO_DIR)/flow
ECO_STAMPS  := $(ECO_DIR)/stamps
ECO_PATCHES := eco/rtl.patch eco/bench.patch

ECO_RELEASE_SOURCES := $(sort $(wildcard rtl/*.sv tb/* model/*.py model/*.mk tests/cases/*)) design.json
ECO_LIBERTY := $(CELL_LIB) $(SRAM_LIBS)
ECO_SPARE_MAP := $(ECO_FLOW)/reports/eco_spares.tsv

.PHONY: eco-sources eco-locate eco-connect eco-route eco-layout eco-checks eco-handoff eco-picture eco-leaves eco-paths

# Patched sources, their own cases, and the design descriptions of both grades that name them
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_RELEASE_SOURCES) eco/design.py designs/grade.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py tests/cases > $(CURDIR)/$(ECO_DIR)/cases.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(ECO_DIR)/cases.log; exit 1; }
	$(PYTHON) eco/design.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_DIR)/design.json
	$(PYTHON) designs/grade.py --design $(ECO_SRC)/design.json --period-ns 10 --out $(ECO_DIR)/grade_100mhz.json
	$(PYTHON) eco/design.py $(ECO_DIR)/grade_100mhz.json $(ECO_SRC) $(ECO_DIR)/design_100mhz.json
	touch $@

# Join points that the patch finds by function in the release's routed netlist
ECO_LOCATED := $(ECO_DIR)/locate/located.tcl
eco-locate: $(ECO_LOCATED)

$(ECO_LOCATED): $(FLOW_DIR)/final.odb eco/locate.py
	@mkdir -p $(dir $@)
	$(PYTHON) eco/locate.py --layout $(FLOW_DIR)/final.v --liberty $(ECO_LIBERTY) --tcl $@ \
	  --report $(ECO_DIR)/locate/report.txt || { rm -f $@; exit 1; }

# Steps on the database, each saved as a database and a DEF
ECO_ENV = FLOW_RESULTS=$(ECO_FLOW) FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) \
  ECO_START=$(FLOW_DIR)/final.odb ECO_LOCATED=$(ECO_LOCATED)

define eco_step
	@mkdir -p $(ECO_FLOW)/logs
	$(ECO_ENV) $(PNR) eco/$(1).tcl > $(ECO_FLOW)/logs/$(2).log 2>&1 \
	  || { rm -f $(ECO_FLOW)/$(2).odb $(ECO_FLOW)/$(2).def; tail -20 $(ECO_FLOW)/logs/$(2).log; exit 1; }
endef

eco-connect: $(ECO_FLOW)/1_connect.odb
eco-route: $(ECO_FLOW)/5_route.odb

# The scan chains and the clones are the release's, and the project's checks read their reports
eco_connect_STAMPED = $(FLOW_DIR)/final.odb $(ECO_LOCATED) eco/connect.tcl flow/setup.tcl
$(ECO_STAMPS)/eco_connect.sha: | $(FLOW_DIR)/final.odb $(ECO_LOCATED)
$(ECO_FLOW)/1_connect.odb: $(ECO_STAMPS)/eco_connect.sha
	@mkdir -p $(ECO_FLOW)/reports
	cp $(FLOW_DIR)/reports/scan_chains.txt $(FLOW_DIR)/reports/clone_report.txt $(ECO_FLOW)/reports/
	$(call eco_step,connect,1_connect)

eco_route_STAMPED = $(ECO_FLOW)/1_connect.odb eco/route.tcl $(ROUTE_SETTINGS)
$(ECO_STAMPS)/eco_route.sha: | $(ECO_FLOW)/1_connect.odb
$(ECO_FLOW)/5_route.odb: $(ECO_STAMPS)/eco_route.sha
	$(call eco_step,route,5_route)

$(ECO_STAMPS)/%.sha: FORCE
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $($*_STAMPED) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Finish, views, GDS and pictures by the release's own rules, on the ECO's routed database
# Make passes no -o to a make below it, so each check is called from here.
ECO_RELEASE_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) STAMP_DIR=$(ECO_STAMPS) \
  $(foreach stage,1_floorplan 1_spares 2_place 3_clone 4_cts 5_route,-o $(ECO_FLOW)/$(stage).odb)

eco-layout: $(ECO_FLOW)/5_route.odb
	$(ECO_RELEASE_MAKE) finish views gds layout-picture

# Floorplan, scan and spare cell check of the ECO's finished layout, with its spare map
.PHONY: eco-flow-check eco-mask-changes
eco-flow-check: eco-layout
	$(ECO_RELEASE_MAKE) flow-check

# Mask change list of the ECO's GDS against release 2.2's
eco-mask-changes: eco-layout $(FLOW_DIR)/final.gds
	$(ECO_RELEASE_MAKE) mask-changes MASK_REFERENCE_GDS=$(FLOW_DIR)/final.gds

# Hand-off of release 2.3: the ECO layout's views with its spare map and mask change list, their reading check
# and their comparison with the routed block
eco-handoff: eco-layout $(FLOW_DIR)/final.gds
	$(ECO_RELEASE_MAKE) HANDOFF_RELEASE=2.3 HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_WORK=$(ECO_DIR)/handoff_check \
	  SIGNOFF_REPORT=$(BUILD)/signoff/niaouli_dmr_eco2/report.json MASK_REFERENCE_GDS=$(FLOW_DIR)/final.gds \
	  handoff-compare

# The pix_clk leaves that the new flip-flops take, before and after the ECO
ECO_LEAVES := $(ECO_FLOW)/reports/eco_leaves.txt
eco-leaves: $(ECO_LEAVES)

$(ECO_LEAVES): $(ECO_FLOW)/final.odb eco/leaves.tcl $(ROUTE_SETTINGS)
	awk -F '\t' 'NR > 1 && $$2 ~ /dfrbp/ { split($$4, pins, " "); \
	  for (n in pins) if (pins[n] ~ /^CLK=/) print substr(pins[n], 5) }' $(ECO_SPARE_MAP) | sort -u > $(ECO_FLOW)/reports/eco_leaf_nets.txt
	for side in before after; do \
	  if [ $$side = before ]; then layout=$(FLOW_DIR); else layout=$(ECO_FLOW); fi; \
	  FLOW_RESULTS=$(ECO_DIR)/leaves_$$side FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) \
	    LEAVES_DB=$$layout/final.odb LEAVES_SPEF=$$layout/final.spef LEAVES_NETS=$(ECO_FLOW)/reports/eco_leaf_nets.txt \
	    LEAVES_REPORT=$(ECO_FLOW)/reports/eco_leaves_$$side.txt $(PNR) eco/leaves.tcl > $(ECO_DIR)/leaves_$$side.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/leaves_$$side.log; exit 1; }; \
	done
	{ echo "before the ECO (release 2.2)"; cat $(ECO_FLOW)/reports/eco_leaves_before.txt; echo; \
	  echo "after the ECO (release 2.3)"; cat $(ECO_FLOW)/reports/eco_leaves_after.txt; } > $@
	cat $@

# Slack through each used spare on the finished layout, at each grade's pixel period
ECO_PATHS := $(foreach period,8.0 10.0,$(ECO_FLOW)/reports/eco_paths_$(period).txt)
eco-paths: $(ECO_PATHS)

$(ECO_PATHS): $(ECO_FLOW)/reports/eco_paths_%.txt: $(ECO_FLOW)/final.odb eco/paths.tcl $(ROUTE_SETTINGS)
	FLOW_RESULTS=$(ECO_DIR)/paths_$* FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) PIX_PERIOD=$* \
	  PATHS_DB=$(ECO_FLOW)/final.odb PATHS_SPEF=$(ECO_FLOW)/final.spef PATHS_SPARE_MAP=$(ECO_SPARE_MAP) \
	  PATHS_REPORT=$@ $(PNR) eco/paths.tcl > $(ECO_DIR)/paths_$*.log 2>&1 || { rm -f $@; tail -20 $(ECO_DIR)/paths_$*.log; exit 1; }
	cat $@

# Picture of the ECO's changes
eco-picture: $(ECO_FLOW)/eco.png

$(ECO_FLOW)/eco.png: $(ECO_FLOW)/final.odb flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FLOW)/final.def PICTURE_FILE=$@ PICTURE_WIDTH=900 \
	  PICTURE_SPARE_MAP=$(ECO_SPARE_MAP) $(OPENROAD) -no_init -gui -exit flow/eco_picture.tcl \
	  > $(ECO_FLOW)/logs/eco_picture.log 2>&1 || { rm -f $@; tail -20 $(ECO_FLOW)/logs/eco_picture.log; exit 1; }

# The project's checks on the ECO's layout. The reset X check reads the patched copy of each file that the patch
# changes and the release file of the others, so that its copy of the AHB slave without a reset is made as for
# release 2.2. Gate duty stays with release 2.2's RTL in make checks, since the patch adds no clock gate and
# changes none.
ECO_CHECKS := check-scan check-reset-x check-top-metal2 check-fanout

eco-checks: eco-layout
	@failed=""; \
	for check in $(ECO_CHECKS) eco-reset; do \
	  start=$$(date +%s); \
	  if [ $$check = eco-reset ]; then \
	    $(MAKE) --no-print-directory eco-reset || failed="$$failed $$check"; \
	  else \
	    $(ECO_RELEASE_MAKE) CHECKS_DIR=$(ECO_DIR)/checks \
	      RESET_X_RTL="$$(for file in rtl/*.sv; do cmp -s $$file $(ECO_SRC)/$$file && printf '%s ' $$file || printf '%s ' $(ECO_SRC)/$$file; done)" \
	      $$check || failed="$$failed $$check"; \
	  fi; \
	  echo "$$check: $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL eco checks:$$failed"; exit 1; fi; \
	echo "PASS eco checks: $(ECO_CHECKS) eco-reset"

# Reset of the ECO's netlist in four states: no control output unknown, and every spare flip-flop that the ECO
# uses at 0 after reset. The copy with the first of them off the reset net must fail.
ECO_RESET_DIR := $(ECO_DIR)/checks/reset

define eco_reset_run
{ echo "+nospecify"; echo "+define+FUNCTIONAL"; echo "+define+RESET_X_FLOPS"; echo "+incdir+$(ECO_RESET_DIR)"; \
  for file in $(CHECK_MODELS) $(1) checks/reset_x_tb.sv; do echo $$file; done; } > $(ECO_RESET_DIR)/$(2).f; \
$(call CHECK_SIM,$(ECO_RESET_DIR)/$(2).f,reset_x_tb) > $(ECO_RESET_DIR)/$(2).txt 2>&1
endef

.PHONY: eco-reset
eco-reset: $(ECO_FLOW)/final.odb checks/reset_x_tb.sv
	@rm -rf $(ECO_RESET_DIR) && mkdir -p $(ECO_RESET_DIR)
	@awk -F '\t' 'NR > 1 && $$2 ~ /dfrbp/ { flops[++count] = $$1 } \
	  END { print "localparam int FLOP_COUNT = " count ";"; print ""; \
	        print "function automatic int flops_not_zero();"; print "  int count = 0;"; \
	        for (n = 1; n <= count; n++) print "  count += (dut." flops[n] ".Q !== 1'"'"'b0);"; \
	        print "  return count;"; print "endfunction" }' $(ECO_SPARE_MAP) > $(ECO_RESET_DIR)/reset_x_flops.svh
	@[ $$(grep -c 'dut\.spare_' $(ECO_RESET_DIR)/reset_x_flops.svh) -gt 0 ] \
	  || { echo "FAIL eco_reset: the spare map lists no flip-flop"; exit 1; }
	@$(call eco_reset_run,$(ECO_FLOW)/final.v,final); rc=$$?; \
	$(call CHECK_VERDICT,$(ECO_RESET_DIR)/final.txt); [ $$rc -eq 0 ] && grep -q '^PASS reset_x_flops:' $(ECO_RESET_DIR)/final.txt
	@first=$$(awk -F '\t' 'NR > 1 && $$2 ~ /dfrbp/ { print $$1; exit }' $(ECO_SPARE_MAP)); \
	perl -0pe "s/(\b$$first \(.*?\.RESET_B\()[^)]*\)/\$${1}1'b1)/s" $(ECO_FLOW)/final.v > $(ECO_RESET_DIR)/unreset.v; \
	! cmp -s $(ECO_FLOW)/final.v $(ECO_RESET_DIR)/unreset.v || { echo "FAIL eco_reset_copy: $$first has no reset to cut"; exit 1; }; \
	$(call eco_reset_run,$(ECO_RESET_DIR)/unreset.v,unreset); rc=$$?; \
	[ $$rc -ne 0 ] && grep -q '^FAIL reset_x_flops:' $(ECO_RESET_DIR)/unreset.txt \
	  || { echo "FAIL eco_reset_copy: the copy with $$first off the reset net was not refused"; exit 1; }; \
	echo "PASS eco_reset_copy: the copy with $$first off the reset net fails"

endif
