# Layout flow from the clock tree on: cts, route and finish, each saved as a database and a DEF, and the
# hand-off views of the finished block

FLOW_SHIFT_SDC  ?= flow/constraints/niaouli_dmr_shift.sdc
FLOW_COMMON_SDC := flow/constraints/niaouli_dmr_common.sdc
FLOW_ENV        += FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC)

ROUTE_CONSTRAINTS := $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(FLOW_COMMON_SDC)
ROUTE_SETTINGS    := flow/setup.tcl flow/corners.tcl $(ROUTE_CONSTRAINTS)

# Each stage restarts only when its own inputs change
CTS_INPUTS    := $(FLOW_DIR)/3_clone.odb $(ROUTE_SETTINGS) flow/cts.tcl
ROUTE_INPUTS  := $(FLOW_DIR)/4_cts.odb $(ROUTE_SETTINGS) flow/route.tcl
FINISH_INPUTS := $(FLOW_DIR)/5_route.odb $(ROUTE_SETTINGS) flow/finish.tcl

.PHONY: cts route finish views gds lef liberty netlist spef sdc layout-picture

cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
finish: $(FLOW_DIR)/final.odb

cts_STAMPED = $(CTS_INPUTS)
$(STAMP_DIR)/cts.sha: | $(CTS_INPUTS)
$(FLOW_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sha
	$(call flow_stage,cts,4_cts)

route_STAMPED = $(ROUTE_INPUTS)
$(STAMP_DIR)/route.sha: | $(ROUTE_INPUTS)
$(FLOW_DIR)/5_route.odb: $(STAMP_DIR)/route.sha
	$(call flow_stage,route,5_route)

# The finish stage also writes the netlist, the SPEF, each mode's SDC and the abstract
finish_STAMPED = $(FINISH_INPUTS)
$(STAMP_DIR)/finish.sha: | $(FINISH_INPUTS)
$(FLOW_DIR)/final.odb: $(STAMP_DIR)/finish.sha
	$(call flow_stage,finish,final)

# Hand-off views
views: gds lef liberty netlist spef sdc

lef netlist spef sdc: $(FLOW_DIR)/final.odb

# Functional views, niaouli_dmr_CORNER.lib, and scan shift views, niaouli_dmr_shift_CORNER.lib
VIEW_CORNERS := slow fast
LIBERTY_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/niaouli_dmr_$(corner).lib $(FLOW_DIR)/niaouli_dmr_shift_$(corner).lib)

liberty: $(LIBERTY_VIEWS)

# One session for each corner and mode, so that no view takes another's delays or constants
$(LIBERTY_VIEWS): $(FLOW_DIR)/%.lib: $(FLOW_DIR)/final.odb flow/timing_view.tcl $(ROUTE_CONSTRAINTS)
	$(FLOW_ENV) VIEW_CORNER=$(lastword $(subst _, ,$*)) VIEW_FILE=$@ \
	  VIEW_SDC=$(if $(findstring _shift_,$*),$(FLOW_SHIFT_SDC),$(FLOW_SDC)) \
	  $(PNR) flow/timing_view.tcl > $(FLOW_DIR)/logs/timing_view_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(FLOW_DIR)/logs/timing_view_$*.log; exit 1; }

# Each mode's SDC of the 100 MHz grade, read from the same constraints with the pixel clock at 10 ns
GRADE_SDCS := $(FLOW_DIR)/final_func_100mhz.sdc $(FLOW_DIR)/final_shift_100mhz.sdc

sdc: $(GRADE_SDCS)

$(GRADE_SDCS) &: $(FLOW_DIR)/final.odb flow/grade_sdc.tcl $(ROUTE_SETTINGS)
	$(FLOW_ENV) GRADE=100mhz GRADE_PERIOD=10.0 $(PNR) flow/grade_sdc.tcl > $(FLOW_DIR)/logs/grade_sdc_100mhz.log 2>&1 \
	  || { rm -f $(GRADE_SDCS); tail -20 $(FLOW_DIR)/logs/grade_sdc_100mhz.log; exit 1; }

# GDS from the DEF with the kit's layer map and the cells' layouts from the kit
GDS_PYTHON    ?= $(PYTHON_EXE)
ROUTE_KIT     := $(PDK_ROOT)/ihp-sg13g2
ROUTE_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
ROUTE_SRAMS   := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
ROUTE_LEFS    := $(ROUTE_LEF_DIR)/sg13g2_tech.lef $(ROUTE_LEF_DIR)/sg13g2_stdcell.lef \
                 $(foreach sram,$(ROUTE_SRAMS),$(ROUTE_LEF_DIR)/$(sram).lef)
ROUTE_GDS     := $(ROUTE_KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                 $(foreach sram,$(ROUTE_SRAMS),$(ROUTE_KIT)/libs.ref/sg13g2_sram/gds/$(sram).gds)

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/gds.py
	$(GDS_PYTHON) flow/gds.py --def $(FLOW_DIR)/final.def --top niaouli_dmr \
	  --map $(ROUTE_KIT)/libs.tech/klayout/tech/sg13g2.map --lef $(ROUTE_LEFS) --gds $(ROUTE_GDS) --output $@ \
	  > $(FLOW_DIR)/logs/gds.log 2>&1 || { rm -f $@; tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }

# Picture of the routed layout
layout-picture: $(FLOW_DIR)/layout.png

$(FLOW_DIR)/layout.png: $(FLOW_DIR)/final.odb flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_FILE=$@ PICTURE_WIDTH=1200 \
	  $(OPENROAD) -no_init -exit flow/layout_picture.tcl > $(FLOW_DIR)/logs/layout_picture.log 2>&1 \
	  || { rm -f $@; tail -20 $(FLOW_DIR)/logs/layout_picture.log; exit 1; }

# Picture of the routed layout with the spare cell groups highlighted and named. Highlights and labels need
# the GUI, which runs offscreen here and ends with the script, on an error too.
.PHONY: spare-picture
spare-picture: $(FLOW_DIR)/spares.png

$(FLOW_DIR)/spares.png: $(FLOW_DIR)/final.odb flow/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_FILE=$@ PICTURE_WIDTH=1200 \
	  $(OPENROAD) -no_init -gui -exit flow/spare_picture.tcl > $(FLOW_DIR)/logs/spare_picture.log 2>&1 \
	  || { rm -f $@; tail -20 $(FLOW_DIR)/logs/spare_picture.log; exit 1; }

# Outline, pins, macros and power grid against an earlier release's finished layout, in LAYOUT_REFERENCE
LAYOUT_REFERENCE ?=

.PHONY: layout-compare
layout-compare: $(FLOW_DIR)/final.odb flow/layout_compare.py
	@test -n "$(LAYOUT_REFERENCE)" || { echo "FAIL layout-compare: LAYOUT_REFERENCE names no finished layout"; exit 1; }
	$(PYTHON) flow/layout_compare.py --def $(FLOW_DIR)/final.def $(LAYOUT_REFERENCE)/final.def \
	  --lef $(FLOW_DIR)/final.lef $(LAYOUT_REFERENCE)/final.lef > $(FLOW_DIR)/reports/layout_compare.txt; \
	  status=$$?; cat $(FLOW_DIR)/reports/layout_compare.txt; exit $$status
