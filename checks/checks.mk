# Project checks beside sign-off: scan shift, reset X, TopMetal2, fanout and clones, clock-gate duty
# Each prints PASS and FAIL lines, keeps its logs in build/checks/NAME/ and fails on any FAIL. Each also runs once on a
# broken input, which it must refuse.

CHECKS_DIR   := $(BUILD)/checks
CHECK_CPUS   ?= 0-3
CHECK_KIT    := $(PDK_ROOT)/ihp-sg13g2
CHECK_MODELS := $(CHECK_KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(CHECK_KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(foreach sram,1024x64_c2_bm_bist 512x64_c2_bm_bist core_behavioral_bm_bist, \
                  $(CHECK_KIT)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(sram).v)
CHECK_SIM     = taskset -c $(CHECK_CPUS) $(call SIM_RUN,$(1),$(2),1)
CHECK_VERDICT = grep -E '^(PASS|FAIL|FATAL)' $(1)

CHECKS := check-scan check-reset-x check-top-metal2 check-fanout check-gate-duty

.PHONY: checks $(CHECKS)

checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	  echo "$$check: $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; \
	echo "PASS checks: $(CHECKS)"

# Scan shift through the chains of the final netlist
# $(1): netlist, $(2): run name, $(3): more options of the trace. Sets trace and shift to the exit codes.
SCAN_DIR := $(CHECKS_DIR)/scan

define scan_run
{ echo "+nospecify"; echo "+define+FUNCTIONAL"; \
  for file in $(CHECK_MODELS) $(1) checks/scan_shift_tb.sv; do echo $$file; done; \
  echo "-f $(SCAN_DIR)/$(2).plusargs"; } > $(SCAN_DIR)/$(2).f; \
$(PYTHON) checks/scan_chains.py $(1) $(FLOW_DIR)/reports/scan_chains.txt $(SCAN_DIR)/$(2).plusargs $(3) \
  > $(SCAN_DIR)/$(2).txt 2>&1; trace=$$?; \
$(call CHECK_SIM,$(SCAN_DIR)/$(2).f,scan_shift_tb) >> $(SCAN_DIR)/$(2).txt 2>&1; shift=$$?
endef

# The broken copy swaps the scan inputs of the middle flip-flops of chains 2 and 5, so both chains must fail
# in the trace and in the shift.
check-scan: $(FLOW_DIR)/final.odb checks/scan_chains.py checks/scan_shift_tb.sv
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@$(call scan_run,$(FLOW_DIR)/final.v,final,--broken $(SCAN_DIR)/broken.v); \
	$(call CHECK_VERDICT,$(SCAN_DIR)/final.txt); \
	[ $$trace -eq 0 ] && [ $$shift -eq 0 ] && grep -q '^PASS scan_shift:' $(SCAN_DIR)/final.txt
	@$(call scan_run,$(SCAN_DIR)/broken.v,broken,); \
	[ $$trace -ne 0 ] && [ $$shift -ne 0 ] \
	  && grep -q '^FAIL scan_trace_2: .*ends on scan_out\[5\]' $(SCAN_DIR)/broken.txt \
	  && grep -q '^FAIL scan_shift_2:' $(SCAN_DIR)/broken.txt && grep -q '^FAIL scan_shift_5:' $(SCAN_DIR)/broken.txt \
	  || { echo "FAIL scan_broken: the copy with swapped scan inputs was not refused"; exit 1; }
	@echo "PASS scan_broken: the copy with swapped scan inputs fails chains 2 and 5"

# Reset X check of the RTL
# The run without reset and the copy of the AHB slave without the reset of HREADYOUT must both fail.
RESET_X_DIR := $(CHECKS_DIR)/reset_x
RESET_X_RTL := $(sort $(wildcard rtl/*.sv))

check-reset-x: $(RESET_X_RTL) checks/reset_x_tb.sv
	@rm -rf $(RESET_X_DIR) && mkdir -p $(RESET_X_DIR)/mutant
	@{ echo "+define+FUNCTIONAL"; for file in $(CHECK_MODELS) $(RESET_X_RTL) checks/reset_x_tb.sv; do echo $$file; done; } \
	  > $(RESET_X_DIR)/rtl.f
	@$(call CHECK_SIM,$(RESET_X_DIR)/rtl.f,reset_x_tb) > $(RESET_X_DIR)/rtl.txt 2>&1; rc=$$?; \
	$(call CHECK_VERDICT,$(RESET_X_DIR)/rtl.txt); grep '^FIGURE' $(RESET_X_DIR)/rtl.txt; \
	[ $$rc -eq 0 ] && grep -q '^PASS reset_x:' $(RESET_X_DIR)/rtl.txt
	@echo "+no_reset" | cat $(RESET_X_DIR)/rtl.f - > $(RESET_X_DIR)/no_reset.f
	@! $(call CHECK_SIM,$(RESET_X_DIR)/no_reset.f,reset_x_tb) > $(RESET_X_DIR)/no_reset.txt 2>&1 \
	  && grep -q '^FAIL reset_x_ahb_hreadyout' $(RESET_X_DIR)/no_reset.txt \
	  || { echo "FAIL reset_x_no_reset: the run without reset was not refused"; exit 1; }
	@echo "PASS reset_x_no_reset: the run without reset fails"
	@sed "0,/hreadyout *<= 1'b1;/{//d}" rtl/dmr_ahb_slave.sv > $(RESET_X_DIR)/mutant/dmr_ahb_slave.sv
	@! cmp -s rtl/dmr_ahb_slave.sv $(RESET_X_DIR)/mutant/dmr_ahb_slave.sv \
	  || { echo "FAIL reset_x_mutant: no reset of HREADYOUT found to remove"; exit 1; }
	@sed "s|^rtl/dmr_ahb_slave.sv$$|$(RESET_X_DIR)/mutant/dmr_ahb_slave.sv|" $(RESET_X_DIR)/rtl.f > $(RESET_X_DIR)/mutant.f
	@! $(call CHECK_SIM,$(RESET_X_DIR)/mutant.f,reset_x_tb) > $(RESET_X_DIR)/mutant.txt 2>&1 \
	  && grep -q '^FAIL reset_x_ahb_hreadyout' $(RESET_X_DIR)/mutant.txt \
	  || { echo "FAIL reset_x_mutant: the slave without the reset of HREADYOUT was not refused"; exit 1; }
	@echo "PASS reset_x_mutant: the slave without the reset of HREADYOUT fails"

# No TopMetal2 in the GDS, SRAMs included; the copy with one box added must fail
TOP_METAL2_DIR := $(CHECKS_DIR)/top_metal2
TOP_METAL2_MAP := $(CHECK_KIT)/libs.tech/klayout/tech/sg13g2.map

check-top-metal2: $(FLOW_DIR)/final.gds checks/top_metal2.py
	@rm -rf $(TOP_METAL2_DIR) && mkdir -p $(TOP_METAL2_DIR)
	@$(PYTHON_EXE) checks/top_metal2.py $(FLOW_DIR)/final.gds $(TOP_METAL2_MAP) --planted $(TOP_METAL2_DIR)/planted.gds \
	  > $(TOP_METAL2_DIR)/final.txt 2>&1; rc=$$?; \
	$(call CHECK_VERDICT,$(TOP_METAL2_DIR)/final.txt); [ $$rc -eq 0 ]
	@! $(PYTHON_EXE) checks/top_metal2.py $(TOP_METAL2_DIR)/planted.gds $(TOP_METAL2_MAP) > $(TOP_METAL2_DIR)/planted.txt 2>&1 \
	  && grep -q '^FAIL top_metal2: 1 shapes' $(TOP_METAL2_DIR)/planted.txt \
	  || { echo "FAIL top_metal2_planted: the copy with a TopMetal2 box was not refused"; exit 1; }
	@echo "PASS top_metal2_planted: the copy with one TopMetal2 box fails"

# Register fanout in the final layout and the clone report. A limit of 2 and a report with one slack
# missing must both fail.
FANOUT_DIR := $(CHECKS_DIR)/fanout
FANOUT_RUN  = CHECK_DEF=$(FLOW_DIR)/final.def FANOUT_LIMIT=$(1) $(OPENROAD) -no_init -exit checks/fanout_check.tcl
CLONE_REPORT := $(FLOW_DIR)/reports/clone_report.txt

check-fanout: $(FLOW_DIR)/final.odb checks/fanout_check.tcl checks/clone_report.py
	@rm -rf $(FANOUT_DIR) && mkdir -p $(FANOUT_DIR)
	@$(call FANOUT_RUN,24) > $(FANOUT_DIR)/final.txt 2>&1; rc=$$?; \
	$(PYTHON) checks/clone_report.py $(CLONE_REPORT) $(FLOW_DIR)/final.v >> $(FANOUT_DIR)/final.txt 2>&1; report=$$?; \
	$(call CHECK_VERDICT,$(FANOUT_DIR)/final.txt); [ $$rc -eq 0 ] && [ $$report -eq 0 ]
	@! $(call FANOUT_RUN,2) > $(FANOUT_DIR)/limit_2.txt 2>&1 && grep -q '^FAIL fanout:' $(FANOUT_DIR)/limit_2.txt \
	  || { echo "FAIL fanout_limit_2: a limit of 2 sinks was not refused"; exit 1; }
	@echo "PASS fanout_limit_2: a limit of 2 sinks fails"
	@awk '!done && $$NF ~ /^-?[0-9.]+$$/ && NF == 6 { $$NF = "none"; done = 1 } { print }' $(CLONE_REPORT) \
	  > $(FANOUT_DIR)/clone_report_gap.txt
	@! $(PYTHON) checks/clone_report.py $(FANOUT_DIR)/clone_report_gap.txt $(FLOW_DIR)/final.v \
	  > $(FANOUT_DIR)/clone_report_gap.log 2>&1 && grep -q 'lacks a slack' $(FANOUT_DIR)/clone_report_gap.log \
	  || { echo "FAIL clone_report_gap: a report with one slack missing was not refused"; exit 1; }
	@echo "PASS clone_report_gap: a report with one slack missing fails"

# Load and clock-gate duty over the workload on the RTL, and each gate's duty against the specification.
# Holding open a tile capture, tile write-data or lane stage gate changes only power, so the copy with one gate
# of each kind held open passes the bench and must fail here on all three.
DUTY_DIR     := $(CHECKS_DIR)/gate_duty
DUTY_THREADS ?= 8

# The workload at the speed grade's pixel clock, as the sign-off command runs it for power
DUTY_PERIOD_NS ?= 8

# $(1): file list, $(2): run name
define duty_run
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module dmr_power_duty \
  -f $(1) checks/power_duty.sv -j $(DUTY_THREADS) --Mdir $(DUTY_DIR)/$(2) -o duty > $(DUTY_DIR)/$(2).build.log 2>&1 \
  || { tail -20 $(DUTY_DIR)/$(2).build.log; exit 1; }; \
$(DUTY_DIR)/$(2)/duty +test=workload +seed=1 +period_ns=$(DUTY_PERIOD_NS) > $(DUTY_DIR)/$(2).log 2>&1
endef

.PHONY: power-duty
power-duty: $(BENCH_DIR)/files.f checks/power_duty.sv checks/power_table.py
	@rm -rf $(DUTY_DIR)/rtl $(DUTY_DIR)/rtl.log && mkdir -p $(DUTY_DIR)
	@$(call duty_run,$(BENCH_DIR)/files.f,rtl)
	@grep -q '^BENCH PASS' $(DUTY_DIR)/rtl.log || { tail -5 $(DUTY_DIR)/rtl.log; exit 1; }
	@$(PYTHON) checks/power_table.py --duty $(DUTY_DIR)/rtl.log > $(DUTY_DIR)/tables.rst
	@echo "duty tables in $(DUTY_DIR)/tables.rst"

HELD_OPEN := $(DUTY_DIR)/held_open_rtl
HELD_OPEN_FAILS := 'u_correction.u_tile_buffer.g_half[0].g_band[0].u_capture_gate' \
  'u_correction.u_tile_buffer.g_band_data[0].u_data_gate' 'u_correction.u_pixel_path.g_lane[0].u_lane.g_stage[2].u_stage_gate'

check-gate-duty: power-duty checks/gate_duty.py doc/specification.rst
	@$(PYTHON) checks/gate_duty.py $(DUTY_DIR)/rtl.log doc/specification.rst
	@rm -rf $(DUTY_DIR)/held_open* && mkdir -p $(HELD_OPEN)
	@sed '/u_\(capture\|data\)_gate (/,/enable/{s/\.enable *(.*),/.enable      (1'"'"'b1),/}' rtl/dmr_tile_buffer.sv \
	  > $(HELD_OPEN)/dmr_tile_buffer.sv
	@sed '/u_stage_gate (/,/enable/{s/\.enable *(.*),/.enable      (1'"'"'b1),/}' rtl/dmr_pixel_lane.sv \
	  > $(HELD_OPEN)/dmr_pixel_lane.sv
	@[ $$(cat $(HELD_OPEN)/*.sv | grep -c "enable      (1'b1)") -eq 3 ] \
	  || { echo "FAIL gate_duty_held_open: the three gates to hold open were not found"; exit 1; }
	@sed -e "s|^rtl/dmr_tile_buffer.sv$$|$(HELD_OPEN)/dmr_tile_buffer.sv|" \
	  -e "s|^rtl/dmr_pixel_lane.sv$$|$(HELD_OPEN)/dmr_pixel_lane.sv|" $(BENCH_DIR)/files.f > $(DUTY_DIR)/held_open.f
	@$(call duty_run,$(DUTY_DIR)/held_open.f,held_open)
	@! $(PYTHON) checks/gate_duty.py $(DUTY_DIR)/held_open.log doc/specification.rst > $(DUTY_DIR)/held_open.txt 2>&1 \
	  && ( for gate in $(HELD_OPEN_FAILS); do \
	         grep -qF "FAIL gate_duty: $$gate is open in 1.000" $(DUTY_DIR)/held_open.txt || exit 1; done ) \
	  || { echo "FAIL gate_duty_held_open: the copy with three gates held open was not refused"; \
	       cat $(DUTY_DIR)/held_open.txt; exit 1; }
	@grep -q '^BENCH PASS' $(DUTY_DIR)/held_open.log \
	  || { echo "FAIL gate_duty_held_open: the copy with gates held open failed the bench"; exit 1; }
	@echo "PASS gate_duty_held_open: capture, write-data and lane stage gates held open pass the bench and fail here"
