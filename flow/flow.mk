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
# (the landing check names the placed one). An ECO's layout is checked in its own folder, CHECK_DIR, with the
# spare map that its script wrote there, and the spares in the map are held to the map instead of their ties.
# Four broken copies show that it can fail, and each must fail on its own verdict: pix_in_valid moved to the
# east edge, one input of an unused spare taken off its tie net, the spare groups band_0 and channel_0
# swapped, which puts both outside their regions, and a spare map with one more row, an unused spare still
# on its ties. Two groups trade places because the 250 um bound has no slack: with any one band group moved
# away, some flip-flop is over 250 um from every group and the bound would fail as well.
CHECK_STAGE     ?= final
CHECK_DIR       ?= $(FLOW_DIR)
CHECK_SPARE_MAP ?= $(wildcard $(CHECK_DIR)/reports/eco_spares.tsv)
CHECK_RUN        = CHECK_DEF=$(1) CHECK_SPARE_MAP=$(2) $(OPENROAD) -no_init -exit checks/floorplan_check.tcl

# First spare NAND of band_0 and band_1 that the spare map $(1) leaves unused
UNUSED_SPARE = $$(for spare in $(foreach group,band_0 band_1,spare_$(group)_nand_2 spare_$(group)_nand_3); do \
  cut -f1 $(or $(1),/dev/null) | grep -qx "$$spare" || { echo $$spare; break; }; done)

# The spare map $(1) with a row for the unused spare NAND $(2), both inputs still on their tie net
TIED_SPARE_MAP = { if [ -n "$(1)" ]; then cat $(1); else printf 'spare\tcell\trole\tpins\n'; fi; \
  group=$${$(2)\#spare_}; group=$${group%_nand_*}; \
  printf '%s\tsg13g2_nand2_1\tstill tied\tA=spare_%s_high_0 B=spare_%s_high_0\n' $$$(2) $$group $$group; }

.PHONY: flow-check
flow-check: $(CHECK_DIR)/$(CHECK_STAGE).odb $(CHECK_SPARE_MAP) checks/floorplan_check.tcl
	mkdir -p $(CHECK_DIR)/reports
	$(call CHECK_RUN,$(CHECK_DIR)/$(CHECK_STAGE).def,$(CHECK_SPARE_MAP)) > $(CHECK_DIR)/reports/floorplan_check.txt 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(CHECK_DIR)/reports/floorplan_check.txt; exit 1; }
	grep -E '^[0-9]+ passed' $(CHECK_DIR)/reports/floorplan_check.txt
	awk '/^DIEAREA/ { east = $$7 } /^ *- pix_in_valid \+ NET/ { moving = 1 } \
	  moving && /(PLACED|FIXED) \(/ { sub(/(PLACED|FIXED) \( -?[0-9]+ /, "FIXED ( " east - 360 " "); moving = 0 } { print }' \
	  $(CHECK_DIR)/$(CHECK_STAGE).def > $(CHECK_DIR)/wrong_edge.def
	! $(call CHECK_RUN,$(CHECK_DIR)/wrong_edge.def,$(CHECK_SPARE_MAP)) \
	  > $(CHECK_DIR)/reports/floorplan_check_wrong_edge.txt 2>&1
	grep -E '^FAIL pin_sides' $(CHECK_DIR)/reports/floorplan_check_wrong_edge.txt
	spare=$(call UNUSED_SPARE,$(CHECK_SPARE_MAP)); \
	sed '/^NETS/,/^END NETS/ s/ ( '"$$spare"' B )//' $(CHECK_DIR)/$(CHECK_STAGE).def > $(CHECK_DIR)/open_spare_input.def
	! $(call CHECK_RUN,$(CHECK_DIR)/open_spare_input.def,$(CHECK_SPARE_MAP)) \
	  > $(CHECK_DIR)/reports/floorplan_check_open_spare_input.txt 2>&1
	grep '^FAIL' $(CHECK_DIR)/reports/floorplan_check_open_spare_input.txt
	test "$$(grep '^FAIL' $(CHECK_DIR)/reports/floorplan_check_open_spare_input.txt | cut -d: -f1)" = 'FAIL spare_ties'
	awk 'match($$0, /(PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)/) { split(substr($$0, RSTART, RLENGTH), place, " ") } \
	  NR == FNR && $$2 == "spare_band_0_tielo_0" { band_x = place[3]; band_y = place[4] } \
	  NR == FNR && $$2 == "spare_channel_0_tielo_0" { channel_x = place[3]; channel_y = place[4] } \
	  NR == FNR { next } \
	  $$2 ~ /^spare_(band|channel)_0_/ && RSTART { sign = $$2 ~ /^spare_band_/ ? 1 : -1; \
	    $$0 = substr($$0, 1, RSTART - 1) place[1] " ( " place[3] + sign * (channel_x - band_x) " " \
	      place[4] + sign * (channel_y - band_y) " )" substr($$0, RSTART + RLENGTH) } \
	  { print }' $(CHECK_DIR)/$(CHECK_STAGE).def $(CHECK_DIR)/$(CHECK_STAGE).def > $(CHECK_DIR)/swapped_groups.def
	! $(call CHECK_RUN,$(CHECK_DIR)/swapped_groups.def,$(CHECK_SPARE_MAP)) \
	  > $(CHECK_DIR)/reports/floorplan_check_swapped_groups.txt 2>&1
	grep '^FAIL' $(CHECK_DIR)/reports/floorplan_check_swapped_groups.txt
	test "$$(grep '^FAIL' $(CHECK_DIR)/reports/floorplan_check_swapped_groups.txt | cut -d: -f1)" = 'FAIL spare_regions'
	spare=$(call UNUSED_SPARE,$(CHECK_SPARE_MAP)); \
	$(call TIED_SPARE_MAP,$(CHECK_SPARE_MAP),spare) > $(CHECK_DIR)/tied_spare_map.tsv
	! $(call CHECK_RUN,$(CHECK_DIR)/$(CHECK_STAGE).def,$(CHECK_DIR)/tied_spare_map.tsv) \
	  > $(CHECK_DIR)/reports/floorplan_check_tied_spare_map.txt 2>&1
	grep '^FAIL' $(CHECK_DIR)/reports/floorplan_check_tied_spare_map.txt
	test "$$(grep '^FAIL' $(CHECK_DIR)/reports/floorplan_check_tied_spare_map.txt | cut -d: -f1)" = 'FAIL spare_used'
