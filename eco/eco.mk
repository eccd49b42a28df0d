# Release 1.1: the per-color bypass as a functional ECO on the routed database of release 1.0
# The patch applies to a copy of the release sources in build/eco1/src. The ECO steps start from the release's
# finished database in build/flow and write their own in build/eco1/flow, under the release's stage names from
# the routed database on, so that the release's finish, view, check and hand-off rules serve both.

# The release's rules serve the ECO's finish through a second make on build/eco1/flow, which must not see these
ifeq ($(FLOW_DIR),$(BUILD)/flow)

ECO_DIR    := $(BUILD)/eco1
ECO_SRC    := $(ECO_DIR)/src
ECO_FLOW   := $(ECO_DIR)/flow
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCH  := eco/eco1.patch

ECO_RELEASE_SOURCES := $(sort $(wildcard rtl/*.sv tb/* model/*.py model/*.mk tests/cases/*)) design.json
ECO_LIBERTY := $(CELL_LIB) $(SRAM_LIBS)

.PHONY: eco-sources eco-netlist eco-route eco-repair eco-layout eco-signoff eco-checks eco-handoff

# Patched sources, and the design description that names them
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_RELEASE_SOURCES) eco/design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	$(PYTHON) eco/design.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_DIR)/design.json
	touch $@

# The changed registers' cones as database edits
ECO_EDITS := $(ECO_DIR)/cones/edits.tcl

$(ECO_EDITS): $(ECO_SYNTH_DIR)/niaouli_dmr.v $(FLOW_DIR)/final.odb eco/cones.py
	@mkdir -p $(dir $@)
	$(PYTHON) eco/cones.py --new $(ECO_SYNTH_DIR)/niaouli_dmr.v --layout $(FLOW_DIR)/final.v \
	  --liberty $(ECO_LIBERTY) --tcl $@ --report $(ECO_DIR)/cones/report.txt \
	  || { rm -f $@; exit 1; }

# Steps on the database, each saved as a database and a DEF
ECO_ENV = FLOW_RESULTS=$(ECO_FLOW) FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) \
  ECO_START=$(FLOW_DIR)/final.odb ECO_EDITS=$(ECO_EDITS) ECO_SCAN_REPORT=$(FLOW_DIR)/reports/scan_chains.txt

define eco_step
	@mkdir -p $(ECO_FLOW)/logs
	$(ECO_ENV) $(PNR) eco/$(1).tcl > $(ECO_FLOW)/logs/$(2).log 2>&1 \
	  || { rm -f $(ECO_FLOW)/$(2).odb $(ECO_FLOW)/$(2).def; tail -20 $(ECO_FLOW)/logs/$(2).log; exit 1; }
endef

eco-netlist: $(ECO_FLOW)/1_netlist.odb
eco-route: $(ECO_FLOW)/2_route.odb
eco-repair: $(ECO_FLOW)/5_route.odb

eco_netlist_STAMPED = $(FLOW_DIR)/final.odb $(ECO_EDITS) eco/netlist.tcl flow/setup.tcl flow/scan.tcl
$(ECO_STAMPS)/eco_netlist.sha: | $(FLOW_DIR)/final.odb $(ECO_EDITS)
$(ECO_FLOW)/1_netlist.odb: $(ECO_STAMPS)/eco_netlist.sha
	@mkdir -p $(ECO_FLOW)/reports
	cp $(FLOW_DIR)/reports/clone_report.txt $(ECO_FLOW)/reports/clone_report.txt
	$(call eco_step,netlist,1_netlist)

eco_route_STAMPED = $(ECO_FLOW)/1_netlist.odb eco/route.tcl $(ROUTE_SETTINGS)
$(ECO_STAMPS)/eco_route.sha: | $(ECO_FLOW)/1_netlist.odb
$(ECO_FLOW)/2_route.odb: $(ECO_STAMPS)/eco_route.sha
	$(call eco_step,route,2_route)

eco_repair_STAMPED = $(ECO_FLOW)/2_route.odb eco/repair.tcl $(ECO_EDITS) $(ROUTE_SETTINGS)
$(ECO_STAMPS)/eco_repair.sha: | $(ECO_FLOW)/2_route.odb
$(ECO_FLOW)/5_route.odb: $(ECO_STAMPS)/eco_repair.sha
	$(call eco_step,repair,5_route)

$(ECO_STAMPS)/%.sha: FORCE
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $($*_STAMPED) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Finish, views, GDS and picture by the release's own rules, on the ECO's routed database
# Make passes no -o to a make below it, so each check is called from here.
ECO_RELEASE_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) STAMP_DIR=$(ECO_STAMPS) \
  $(foreach stage,1_floorplan 2_place 3_clone 4_cts 5_route,-o $(ECO_FLOW)/$(stage).odb)

eco-layout: $(ECO_FLOW)/5_route.odb
	$(ECO_RELEASE_MAKE) finish views gds layout-picture

# The project's checks on the ECO's layout. The reset X check reads the patched copy of each file that the patch
# changes and the release file of the others, so that its copy of the AHB slave without a reset is made as for
# release 1.0. The floorplan check judges a placed layout before routing, which the ECO never has; its frozen
# table holds the release's pins, outline and placement instead.
eco-checks: eco-layout
	@failed=""; \
	for check in $(CHECKS); do \
	  start=$$(date +%s); \
	  $(ECO_RELEASE_MAKE) CHECKS_DIR=$(ECO_DIR)/checks \
	    RESET_X_RTL="$$(for file in rtl/*.sv; do cmp -s $$file $(ECO_SRC)/$$file && printf '%s ' $$file || printf '%s ' $(ECO_SRC)/$$file; done)" \
	    $$check || failed="$$failed $$check"; \
	  echo "$$check: $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL eco checks:$$failed"; exit 1; fi; \
	echo "PASS eco checks: $(CHECKS)"

# Hand-off of release 1.1: the ECO layout's views, their reading check and their comparison with the routed block
eco-handoff: eco-layout
	$(ECO_RELEASE_MAKE) HANDOFF_RELEASE=1.1 HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_WORK=$(ECO_DIR)/handoff_check \
	  SIGNOFF_REPORT=$(BUILD)/signoff/niaouli_dmr_eco1/report.json handoff-compare

endif
