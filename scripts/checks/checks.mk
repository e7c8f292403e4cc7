# Project checks

CHECKS_BUILD := build/checks
CHECKS_SYNTH_NETLIST := build/ajuga_trk/synth/ajuga_trk.v
CHECKS_LAYOUT_DEF := $(or $(LAYOUT_DEF),build/ajuga_trk/final.def)
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RUN_CHECK := python3 scripts/checks/run_check.py

.PHONY: checks check-xprop check-gating check-power check-utilization check-resets

checks: check-xprop check-gating check-power check-utilization check-resets

# Unknowns after reset, on the RTL or, with NETLIST=path, on a gate netlist
# The RTL takes the bench's own files, less the bench and its model.
XPROP_RTL_FILES := $(filter-out model/% tb/ajuga_tb_pkg.sv tb/ajuga_trk_tb.sv,$(BENCH_FILES))
XPROP_GATE_FILES := $(SIMULATE_GATES_OPTIONS) $(filter $(SRAM_MODELS)/%,$(BENCH_FILES)) \
	$(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(NETLIST)
XPROP_NAME := $(if $(NETLIST),$(basename $(notdir $(NETLIST))),rtl)

check-xprop:
	@mkdir -p $(CHECKS_BUILD)/xprop
	@test -z "$(NETLIST)" || test -f "$(NETLIST)" || { echo "CHECK XPROP FAIL: no netlist $(NETLIST)"; exit 1; }
	@printf '%s\n' -DFUNCTIONAL '--timescale 1ns/1ps' \
	  $(if $(NETLIST),$(XPROP_GATE_FILES),$(XPROP_RTL_FILES)) tb/xprop/ajuga_xprop_tb.sv \
	  > $(CHECKS_BUILD)/xprop/$(XPROP_NAME).f
	@echo "xprop: simulating $(if $(NETLIST),$(NETLIST),the RTL) from X"
	@$(RUN_CHECK) --name XPROP --pass-line "XPROP PASS" --log $(CHECKS_BUILD)/xprop/$(XPROP_NAME).log -- \
	  $(call SIMULATE_CHECK,$(CHECKS_BUILD)/xprop/$(XPROP_NAME).f,ajuga_xprop_tb)

# Share of flops behind a clock gate
check-gating:
	@$(RUN_CHECK) --name GATING --quiet "[INFO" --log $(CHECKS_BUILD)/gating.log -- \
	  env LAYOUT_DEF=$(CHECKS_LAYOUT_DEF) openroad -no_splash -exit scripts/checks/check_gating.tcl

# Idle power against the workload's, on the final netlist with its parasitics
# An empty SPEF on the command line estimates the parasitics from the placement instead.
POWER_RESULTS := build/ajuga_trk/results/ihp-sg13g2/ajuga_trk/base
POWER_NETLIST := $(or $(NETLIST),$(POWER_RESULTS)/6_final.v)
POWER_SPEF := $(if $(filter undefined,$(origin SPEF)),$(POWER_RESULTS)/6_final.spef,$(SPEF))
POWER_CYCLES ?= 5000

check-power: $(BENCH_READY)
	@$(RUN_CHECK) --name POWER --log $(CHECKS_BUILD)/power.log -- \
	  env LAYOUT_DEF=$(CHECKS_LAYOUT_DEF) NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) \
	  CHECKS_BUILD=$(CHECKS_BUILD) BENCH_PERIOD_NS=$(BENCH_PERIOD_NS) POWER_CYCLES=$(POWER_CYCLES) \
	  BENCH_COMMAND="$(call bench_command,)" SIMULATE_GATES_OPTIONS="$(SIMULATE_GATES_OPTIONS)" \
	  SIMULATE_POWER="$(call SIMULATE_POWER,$(CHECKS_BUILD)/power/cache)" \
	  python3 scripts/checks/check_power.py

# Starting and layout utilization
check-utilization:
	@$(RUN_CHECK) --name UTILIZATION --quiet "[INFO" --log $(CHECKS_BUILD)/utilization.log -- \
	  env LAYOUT_DEF=$(CHECKS_LAYOUT_DEF) SYNTH_NETLIST=$(CHECKS_SYNTH_NETLIST) \
	  openroad -no_splash -exit scripts/checks/check_utilization.tcl

# Reach of each reset's assertion into the other clock and the SRAM pins
check-resets: $(SRAM_VIEW_FILES)
	@$(RUN_CHECK) --name RESETS --quiet "[" --log $(CHECKS_BUILD)/resets.log -- \
	  env LAYOUT_DEF=$(CHECKS_LAYOUT_DEF) SRAM_VIEWS=$(SRAM_VIEWS) \
	  openroad -no_splash -exit scripts/checks/check_resets.tcl
