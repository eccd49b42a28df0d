# Top-level testbench: `make bench` builds it and runs every run in Verilator,
# `make bench-four-state` runs them in the four-state simulator of tools/tools.mk

BENCH_DIR   := $(BUILD)/bench
BENCH_TOP   := niaouli_dmr_tb
BENCH_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
BENCH_SOURCES := $(sort $(wildcard rtl/*.sv)) tb/niaouli_dmr_tb.sv
BENCH_HEADERS := $(wildcard tb/*.svh)

# Runs as TEST or TEST/SEED, where TEST may join several tests with + for one
# simulation (+test=A,B); each gets +period_ns=$(PERIOD_NS) last, as sign-off
# appends the period of design.json's first clock
BENCH_RUNS := workload deadline update levels records traffic sync reset_sweep reset_traffic/1 reset_traffic/2 late_record late_sync+color_bypass

BENCH_THREADS ?= 4
PERIOD_NS     ?= 10

# -O2 on the evaluation code runs the bench about a fifth faster than
# Verilator's default of -Os, for a build that takes about twice as long
BENCH_OPTIMIZE ?= -O2
BENCH_BINARY  := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-build bench-four-state

$(BENCH_DIR)/files.f: $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@{ echo "+define+FUNCTIONAL"; echo "+incdir+tb"; \
	   for f in $(BENCH_MODELS) $(BENCH_SOURCES); do echo $$f; done; } > $@

$(BENCH_BINARY): $(BENCH_DIR)/files.f $(BENCH_SOURCES) $(BENCH_HEADERS)
	rm -rf $(dir $@)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -f $(BENCH_DIR)/files.f -j $(BENCH_THREADS) \
	  --Mdir $(dir $@) -o $(notdir $@) -MAKEFLAGS "OPT_FAST=$(BENCH_OPTIMIZE)" > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BINARY)

# A run passes when it exits with 0 and its last verdict line is BENCH PASS
BENCH_VERDICT = [ $$rc -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log

bench: $(BENCH_BINARY)
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%/*}; seed=$${run#*/}; [ "$$seed" = "$$run" ] && seed=1; \
	  name=$$test-$$seed; log=$(BENCH_DIR)/$$name.p$(PERIOD_NS).log; tests=$$(echo $$test | tr + ,); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$tests +seed=$$seed +period_ns=$(PERIOD_NS) > $$log 2>&1; rc=$$?; \
	  end=$$(date +%s.%N); \
	  seconds=$$(awk "BEGIN { print $$end - $$start }"); total=$$(awk "BEGIN { print $$total + $$seconds }"); \
	  if $(BENCH_VERDICT); then \
	    printf '%-26s PASS %6.2f s  %s\n' $$name $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf '%-26s FAIL %6.2f s  see %s\n' $$name $$seconds $$log; failed=1; \
	  fi; \
	done; \
	printf 'all runs at %s ns: %.2f s\n' $(PERIOD_NS) $$total; \
	exit $$failed

bench-four-state: $(BENCH_DIR)/files.f
	@test -n '$(call SIM_RUN,x,y,1)' || { echo "SIM_RUN is not defined; tools/tools.mk names the simulator"; exit 1; }
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%/*}; seed=$${run#*/}; [ "$$seed" = "$$run" ] && seed=1; \
	  name=$$test-$$seed; log=$(BENCH_DIR)/$$name.p$(PERIOD_NS).four_state.log; tests=$$(echo $$test | tr + ,); \
	  $(call SIM_RUN,$(BENCH_DIR)/files.f,$(BENCH_TOP),$$seed) +test=$$tests +seed=$$seed +period_ns=$(PERIOD_NS) > $$log 2>&1; rc=$$?; \
	  if $(BENCH_VERDICT); then echo "$$name PASS"; else echo "$$name FAIL, see $$log"; failed=1; fi; \
	done; \
	exit $$failed
