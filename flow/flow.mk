# Layout flow through placement: floorplan, spare cells, place and clone, each saved as a database and a DEF

FLOW_DIR     := $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/niaouli_dmr.v
FLOW_SDC     ?= flow/constraints/niaouli_dmr_func.sdc
OPENROAD     ?= openroad

# Outline frozen at RTL freeze, from the synthesized area of that RTL
DIE_SIZE ?= 3167.64 1583.82

FLOW_ENV = FLOW_RESULTS=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) DIE_SIZE="$(DIE_SIZE)"

# Each stage restarts only when its own inputs change
FLOORPLAN_INPUTS := $(FLOW_NETLIST) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/pins.tsv
SPARES_INPUTS    := $(FLOW_DIR)/1_floorplan.odb flow/setup.tcl flow/spares.tcl
PLACE_INPUTS     := $(FLOW_DIR)/1_spares.odb $(FLOW_SDC) flow/constraints/niaouli_dmr_common.sdc flow/setup.tcl \
                    flow/place.tcl flow/scan.tcl
CLONE_INPUTS     := $(FLOW_DIR)/2_place.odb $(FLOW_SDC) flow/constraints/niaouli_dmr_common.sdc flow/setup.tcl \
                    flow/clone.tcl

.PHONY: floorplan spares place clone flow-picture

floorplan: $(FLOW_DIR)/1_floorplan.odb
spares: $(FLOW_DIR)/1_spares.odb
place: $(FLOW_DIR)/2_place.odb
clone: $(FLOW_DIR)/3_clone.odb

# A stage's outputs are removed when it fails, so a broken stage never feeds the next
define flow_stage
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) $(PNR) flow/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1 \
	  || { rm -f $(FLOW_DIR)/$(2).odb $(FLOW_DIR)/$(2).def; tail -20 $(FLOW_DIR)/logs/$(2).log; exit 1; }
endef

# Every stage writes its netlist beside its database
$(addprefix $(FLOW_DIR)/,1_floorplan.v 1_spares.v 2_place.v 3_clone.v): $(FLOW_DIR)/%.v: $(FLOW_DIR)/%.odb
	@test -f $@

floorplan_STAMPED = $(FLOORPLAN_INPUTS)
$(STAMP_DIR)/floorplan.sha: | $(FLOORPLAN_INPUTS)
$(FLOW_DIR)/1_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	$(call flow_stage,floorplan,1_floorplan)

spares_STAMPED = $(SPARES_INPUTS)
$(STAMP_DIR)/spares.sha: | $(SPARES_INPUTS)
$(FLOW_DIR)/1_spares.odb: $(STAMP_DIR)/spares.sha
	$(call flow_stage,spares,1_spares)

place_STAMPED = $(PLACE_INPUTS)
$(STAMP_DIR)/place.sha: | $(PLACE_INPUTS)
$(FLOW_DIR)/2_place.odb: $(STAMP_DIR)/place.sha
	$(call flow_stage,place,2_place)

clone_STAMPED = $(CLONE_INPUTS)
$(STAMP_DIR)/clone.sha: | $(CLONE_INPUTS)
$(FLOW_DIR)/3_clone.odb: $(STAMP_DIR)/clone.sha
	$(call flow_stage,clone,3_clone)

# Picture of the placed layout
flow-picture: $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/3_clone.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/3_clone.def PICTURE_FILE=$@ PICTURE_WIDTH=800 \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# Floorplan, scan and spare cell check of a layout stage, the finished layout unless CHECK_STAGE names another
# (the landing check names the placed one). Three broken copies show that it can fail, and each must fail
# on its own verdict: pix_in_valid moved to the east edge, one spare input taken off its tie net, and the
# spare groups band_0 and channel_0 swapped, which puts both outside their regions. Two groups trade places
# because the 250 um bound has no slack: with any one band group moved away, some flip-flop is over 250 um
# from every group and the bound would fail as well.
CHECK_STAGE ?= final

.PHONY: flow-check
flow-check: $(FLOW_DIR)/$(CHECK_STAGE).odb checks/floorplan_check.tcl
	CHECK_DEF=$(FLOW_DIR)/$(CHECK_STAGE).def $(OPENROAD) -no_init -exit checks/floorplan_check.tcl \
	  > $(FLOW_DIR)/reports/floorplan_check.txt 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(FLOW_DIR)/reports/floorplan_check.txt; exit 1; }
	grep -E '^[0-9]+ passed' $(FLOW_DIR)/reports/floorplan_check.txt
	awk '/^DIEAREA/ { east = $$7 } /^ *- pix_in_valid \+ NET/ { moving = 1 } \
	  moving && /(PLACED|FIXED) \(/ { sub(/(PLACED|FIXED) \( -?[0-9]+ /, "FIXED ( " east - 360 " "); moving = 0 } { print }' \
	  $(FLOW_DIR)/$(CHECK_STAGE).def > $(FLOW_DIR)/wrong_edge.def
	! CHECK_DEF=$(FLOW_DIR)/wrong_edge.def $(OPENROAD) -no_init -exit checks/floorplan_check.tcl \
	  > $(FLOW_DIR)/reports/floorplan_check_wrong_edge.txt 2>&1
	grep -E '^FAIL pin_sides' $(FLOW_DIR)/reports/floorplan_check_wrong_edge.txt
	sed '/^NETS/,/^END NETS/ s/ ( spare_band_0_nand_2 B )//' $(FLOW_DIR)/$(CHECK_STAGE).def \
	  > $(FLOW_DIR)/open_spare_input.def
	! CHECK_DEF=$(FLOW_DIR)/open_spare_input.def $(OPENROAD) -no_init -exit checks/floorplan_check.tcl \
	  > $(FLOW_DIR)/reports/floorplan_check_open_spare_input.txt 2>&1
	grep '^FAIL' $(FLOW_DIR)/reports/floorplan_check_open_spare_input.txt
	test "$$(grep '^FAIL' $(FLOW_DIR)/reports/floorplan_check_open_spare_input.txt | cut -d: -f1)" = 'FAIL spare_ties'
	awk 'match($$0, /(PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)/) { split(substr($$0, RSTART, RLENGTH), place, " ") } \
	  NR == FNR && $$2 == "spare_band_0_tielo_0" { band_x = place[3]; band_y = place[4] } \
	  NR == FNR && $$2 == "spare_channel_0_tielo_0" { channel_x = place[3]; channel_y = place[4] } \
	  NR == FNR { next } \
	  $$2 ~ /^spare_(band|channel)_0_/ && RSTART { sign = $$2 ~ /^spare_band_/ ? 1 : -1; \
	    $$0 = substr($$0, 1, RSTART - 1) place[1] " ( " place[3] + sign * (channel_x - band_x) " " \
	      place[4] + sign * (channel_y - band_y) " )" substr($$0, RSTART + RLENGTH) } \
	  { print }' $(FLOW_DIR)/$(CHECK_STAGE).def $(FLOW_DIR)/$(CHECK_STAGE).def > $(FLOW_DIR)/swapped_groups.def
	! CHECK_DEF=$(FLOW_DIR)/swapped_groups.def $(OPENROAD) -no_init -exit checks/floorplan_check.tcl \
	  > $(FLOW_DIR)/reports/floorplan_check_swapped_groups.txt 2>&1
	grep '^FAIL' $(FLOW_DIR)/reports/floorplan_check_swapped_groups.txt
	test "$$(grep '^FAIL' $(FLOW_DIR)/reports/floorplan_check_swapped_groups.txt | cut -d: -f1)" = 'FAIL spare_regions'
