# Ajuga-TRK layout settings

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

export DESIGN_NAME = ajuga_trk
export DESIGN_NICKNAME = ajuga_trk
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/ajuga_trk/synth/ajuga_trk.v
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
# The flow unsets SDC_FILE in later steps, and the scan swap reads the constraints again.
export PROJECT_SDC = $(SDC_FILE)

# Corners
# Repair reads the typical corner too, because its slew limits at the SRAM inputs are the tightest.
export CORNERS = slow fast typ
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
# The SRAM views are run-time copies with the read data pins' capacitance limit in the library's unit.
export ADDITIONAL_SLOW_LIBS = $(PROJECT_DIR)/build/ajuga_trk/views/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PROJECT_DIR)/build/ajuga_trk/views/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PROJECT_DIR)/build/ajuga_trk/views/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

# Outline
# Frozen at the RTL freeze of commit 2d6616f, from that netlist's area by flow/outline.tcl, which
# still reports the derivation for the netlist at hand.
export DIE_AREA = 0 0 3271.20 2044.98
export CORE_AREA = 10.08 11.34 3261.12 2033.64

# Floorplan
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/read_capture.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PLACE_DENSITY = 0.60
# After global placement the SRAM capture cells go back to their pins and the chains are stitched.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_done.tcl
export SCAN_CHAIN_REPORT = $(PROJECT_DIR)/build/ajuga_trk/scan_chains.rpt
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/legalize.tcl

# Clock tree
# A root buffer at the die center, next to the root gates, takes every sink of clk. The Liberty
# fanout limit of 8 binds the tree's leaves too. The tool settings add a skew bound and a sink slew.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_root.tcl
export CTS_CLUSTER_SIZE = 8
# Repair runs in the hook, after the constraints are read again with the tree's arrivals.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl

# Repair
# Hold at the SRAM pins needs 0.85 ns at the slow corner, which a plain margin did not cover.
export HOLD_SLACK_MARGIN = 0.1
# Sign-off's extraction read up to 7 % more load than the flow's on the read data nets, so
# electrical repair keeps a tenth of each capacitance limit in hand. The slew limit of most cells
# is 2.5 ns at the slow corner, and the only setup miss of run 17 passed two long nets at 1.4 and
# 2.2 ns, so repair holds slews to 1.5 ns (102 nets of run 17 were slower).
export CAP_MARGIN = 10
export SLEW_MARGIN = 40

# Routing and fill
# The routed layout's last violations are repaired on extracted wires, in the detailed route step,
# by a hook in the tool settings.
# Decap cells break Metal1 spacing next to some cells, so fill uses plain fillers.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 1

# Reports
export SKIP_REPORT_METRICS = 1
# The final extraction takes the technology LEF's cut resistance, as sign-off does.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/cut_resistance.tcl
