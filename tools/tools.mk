# Tool command lines

# Synthesis
SYNTHESIZE = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) \
	> $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)

# Place and route
export OPENROAD_EXE := $(shell command -v laypnr)
LAYOUT_TCL = laypnr -threads $(THREADS) -no_splash -exit

# Clock tree options of the layout tool
# The skew bound keeps the tree builder from spending skew on data paths, and the sink slew aim
# keeps clock pins near 150 ps at the typical corner. These options replace CTS_CLUSTER_SIZE, so
# the cluster size of 8, the Liberty fanout limit, is repeated.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25 -max_sink_slew 0.3

# Repair on the routed layout, run by the detailed route step
export POST_DETAIL_ROUTE_TCL = $(CURDIR)/tools/route_repair.tcl

# Installed tools that the build needs
REQUIRED_TOOLS = gatesyn laypnr poppy eqcheck openroad klayout signoff verilator python3

.PHONY: check-tools
check-tools:
	@for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "check-tools: all present"

# Simulation in the four-state simulator: file list, top, plusargs
SIMULATE_BENCH = poppy sim -f $(1) --top $(2) $(3)
