# Scan shift simulation

SCAN_NETLIST ?= $(RESULTS_DIR_BASE)/6_final.v
SCAN_REPORT ?= $(FLOW_BUILD)/scan_chains.rpt
SCAN_BUILD ?= build/scan/shift
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
# SCAN_CUT=cut (or 1), invert or cross damages chain 5 in a copy of the netlist, and the run must fail.
SCAN_CUT ?=
SCAN_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

SCAN_FILES := \
  $(SCAN_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SCAN_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  tb/scan/ajuga_scan_tb.sv

# Simulator command line
# With -nospecify the simulator drives the kit cells' delayed inputs from their pins, so the kit's
# own clock gate model runs here, unlike in Verilator.
SIMULATE_SCAN = poppy sim -f $(SCAN_BUILD)/files.f -f $(SCAN_BUILD)/netlist.f -f $(SCAN_BUILD)/lengths.f \
  --top ajuga_scan_tb -nospecify --threads $(SCAN_THREADS) +seed=$(SCAN_SEED)

.PHONY: scan-shift
scan-shift:
	@mkdir -p $(SCAN_BUILD)
	@printf '%s\n' -DFUNCTIONAL '--timescale 1ns/1ps' $(SCAN_FILES) \
	  -v $(SCAN_CELLS)/sg13g2_udp.v -v $(SCAN_CELLS)/sg13g2_stdcell.v > $(SCAN_BUILD)/files.f
	@python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --out $(SCAN_BUILD) \
	  $(if $(SCAN_CUT),--damage $(if $(filter 1,$(SCAN_CUT)),cut,$(SCAN_CUT)))
	@echo "scan-shift: simulating $$(cat $(SCAN_BUILD)/netlist.f), log $(SCAN_BUILD)/sim.log"
	@start=$$(date +%s); \
	$(SIMULATE_SCAN) > $(SCAN_BUILD)/sim.log 2>&1; status=$$?; \
	grep -e '^scan:' -e '^SCAN FAIL' $(SCAN_BUILD)/sim.log; \
	echo "scan-shift: simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
	last=$$(grep -e '^SCAN ' $(SCAN_BUILD)/sim.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "SCAN PASS" ]; then echo "SCAN PASS"; \
	else grep -q '^scan:' $(SCAN_BUILD)/sim.log || tail -n 20 $(SCAN_BUILD)/sim.log; echo "SCAN FAIL"; exit 1; fi
