# Top-level testbench

BENCH_BUILD := build/bench
BENCH_TOP := ajuga_trk_tb
BENCH_BINARY := $(BENCH_BUILD)/obj/V$(BENCH_TOP)
BENCH_THREADS := 4
BENCH_PERIOD_NS := 8
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The clock gate model stands in for the kit cell, whose model Verilator cannot run.
BENCH_FILES := \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  tb/sg13g2_slgcp_1.sv \
  rtl/ajuga_pkg.sv \
  $(filter-out rtl/ajuga_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  model/ajuga_model_pkg.sv \
  tb/ajuga_tb_pkg.sv \
  tb/ajuga_trk_tb.sv

# One word a run: its plusargs without the leading +, joined by commas.
BENCH_RUNS := \
  test=workload \
  test=idle \
  test=turns \
  test=single \
  test=staged,seed=1 \
  test=staged,seed=2 \
  test=backpressure \
  test=park \
  test=long \
  test=resets \
  test=resets,seed=3,verilator+rand+reset+2,verilator+seed+7 \
  test=reset_access

# BENCH_SIMULATOR=sim runs the bench in the simulator instead of Verilator. Its command line
# comes from the tool settings as SIMULATE_BENCH, called with the file list, the top and the
# plusargs.
BENCH_SIMULATOR ?= verilator
ifeq ($(BENCH_SIMULATOR),verilator)
bench_command = $(BENCH_BINARY) $(1)
BENCH_READY := $(BENCH_BINARY)
else
bench_command = $(call SIMULATE_BENCH,$(BENCH_BUILD)/files.f,$(BENCH_TOP),$(1))
BENCH_READY := $(BENCH_BUILD)/files.f
endif

# A run passes when its last line, Verilator's closing report aside, is BENCH PASS.
define bench_runs
	@mkdir -p $(BENCH_BUILD); \
	failed=0; \
	for run in $(1); do \
	  log=$(BENCH_BUILD)/$(BENCH_SIMULATOR)_$$(echo $$run | tr ',=' '_-').log; \
	  args="$$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  start=$$(date +%s%N); \
	  $(call bench_command,$$args) > $$log 2>&1; \
	  end=$$(date +%s%N); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
	    result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  awk -v name=$$run -v result=$$result -v ns=$$((end - start)) \
	    'BEGIN { printf "%-58s %s %6.2f s\n", name, result, ns / 1e9 }'; \
	  grep '^FIGURE ' $$log || true; \
	done; \
	echo "bench: $$failed of $(words $(1)) runs failed"; \
	test $$failed -eq 0
endef

.PHONY: bench bench-one bench-build

bench-build: $(BENCH_BINARY)

# The SRAM model needs FUNCTIONAL, or its clock stays undriven without timing checks.
# RTL_PROBES lets the checks of requests that meet count their meetings inside the design, which
# the sign-off's build of the bench leaves out.
$(BENCH_BUILD)/files.f: $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_BUILD)
	@printf '%s\n' -DFUNCTIONAL -DRTL_PROBES '--timescale 1ns/1ps' $(BENCH_FILES) > $@

$(BENCH_BINARY): $(BENCH_BUILD)/files.f
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/obj -f $(BENCH_BUILD)/files.f \
	  > $(BENCH_BUILD)/build.log 2>&1 || { tail -n 30 $(BENCH_BUILD)/build.log; exit 1; }

bench: $(BENCH_READY)
	$(call bench_runs,$(BENCH_RUNS))

# TEST is a run word as listed above, or a test name for its first run.
bench-one: $(BENCH_READY)
	$(call bench_runs,$(or $(filter $(TEST),$(BENCH_RUNS)),$(firstword $(filter test=$(TEST)%,$(BENCH_RUNS))),test=$(TEST)))
