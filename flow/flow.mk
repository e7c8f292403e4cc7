# Layout flow targets

THREADS ?= 8
CHECK_JOBS ?= $(THREADS)
FLOW_BUILD := build/ajuga_trk
SYNTH_DIR := $(FLOW_BUILD)/synth
RESULTS_DIR_BASE := $(FLOW_BUILD)/results/ihp-sg13g2/ajuga_trk/base
PICTURE_DIR := $(FLOW_BUILD)/pictures
PLACED_DEF := $(FLOW_BUILD)/placed.def
FINAL_DEF := $(FLOW_BUILD)/final.def
HANDOFF_DIR := build/handoff
SIGNOFF_CONFIG := signoff/ajuga_trk.toml

# Sources from the design description
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

# Flow environment
export NUM_CORES = $(THREADS)
export SIGNOFF_SDC_HELPER := $(realpath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)
# The platform sets the fill rules unconditionally, so the run-time copy without TopMetal2 is
# given on the command line.
export ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
	FILL_CONFIG=$(CURDIR)/$(FLOW_BUILD)/views/fill.json

# Step commands for the stage runner
export SYNTH_COMMAND = mkdir -p $(SYNTH_DIR) && $(SYNTHESIZE)
export OUTLINE_COMMAND = NETLIST=$(SYNTH_DIR)/ajuga_trk.v OUTLINE_MK=$(FLOW_BUILD)/outline.mk \
	OUTLINE_REPORT=$(FLOW_BUILD)/outline.rpt $(LAYOUT_TCL) flow/outline.tcl > $(FLOW_BUILD)/outline.log
export WRITE_DEF_COMMAND = LAYOUT_ODB=$(RESULTS_DIR_BASE)/3_place.odb LAYOUT_DEF=$(PLACED_DEF) \
	$(LAYOUT_TCL) flow/write_def.tcl > $(FLOW_BUILD)/placed_def.log

# Run-time SRAM views
# The kit's SRAM views state the read data pins' capacitance limit as "6.4e-14" in a library whose
# unit is 1 pF, which reads as no load at all and makes repair put a buffer on every pin. The copies
# give 0.064 pF, the end of the pins' load tables, and the rest of each view is unchanged.
SRAM_VIEWS := $(FLOW_BUILD)/views
SRAM_VIEW_FILES := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,\
	$(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)

$(SRAM_VIEWS)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib flow/flow.mk
	@mkdir -p $(SRAM_VIEWS)
	grep -q 'max_capacitance  : "6.4e-14"' $<
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	! grep -q '6.4e-14' $@

# Run-time metal fill rules
# TopMetal2 belongs to the chip, which runs its straps over the block, so the copy of the kit's
# fill rules leaves that layer out.
FILL_RULES := $(SRAM_VIEWS)/fill.json
SRAM_VIEW_FILES += $(FILL_RULES)

$(FILL_RULES): $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json flow/flow.mk
	@mkdir -p $(SRAM_VIEWS)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["TopMetal2"]; json.dump(rules, open(sys.argv[2], "w"), indent=1)' $< $@

# Placement report
export PLACE_REPORT = $(CURDIR)/$(FLOW_BUILD)/place.rpt
export PLACE_PATHS = $(CURDIR)/$(FLOW_BUILD)/place_paths.rpt

.PHONY: synth outline floorplan place route final picture early placed-layout check-floorplan area-inventory \
	routed-layout port-clock port-slacks handoff clean-flow ci signoff

synth:
	python3 flow/stages.py synth

outline:
	python3 flow/stages.py outline

floorplan: $(SRAM_VIEW_FILES)
	python3 flow/stages.py 2_4_floorplan_pdn

place: $(SRAM_VIEW_FILES)
	python3 flow/stages.py place_report

route: $(SRAM_VIEW_FILES)
	python3 flow/stages.py 5_3_fillcell

final: $(SRAM_VIEW_FILES)
	python3 flow/stages.py final_def

picture: place
	mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED_DEF) PICTURE_DIR=$(PICTURE_DIR) \
		openroad -no_splash -exit flow/picture.tcl > $(PICTURE_DIR)/picture.log 2>&1
	@echo "picture: $(PICTURE_DIR)/placed.png $(PICTURE_DIR)/density.png $(PICTURE_DIR)/congestion.png"

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/ajuga_trk.early -j $(CHECK_JOBS)

placed-layout: place
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid -D layout=$(PLACED_DEF) \
		--out build/signoff/ajuga_trk.placed -j $(CHECK_JOBS)

check-floorplan: place
	LAYOUT_DEF=$(PLACED_DEF) openroad -no_splash -exit scripts/check_floorplan.tcl

# Routing, slack and limits of the final layout, as CI holds them
ROUTED_CHECKS ?= grid,routing,slack,electrical,clocks
ROUTED_OUT ?= build/signoff/ajuga_trk.routed

routed-layout: final
	signoff run $(SIGNOFF_CONFIG) --only $(ROUTED_CHECKS) -D layout=$(FINAL_DEF) \
		--out $(ROUTED_OUT) -j $(CHECK_JOBS)

# Clock arrival at the port registers and the SRAMs, each corner in a session of its own
port-clock: final
	@for corner in slow fast; do \
	  LAYOUT_DEF=$(FINAL_DEF) SPEF=$(RESULTS_DIR_BASE)/6_final.spef CORNER=$$corner \
	    openroad -no_splash -exit scripts/port_clock.tcl > $(FLOW_BUILD)/port_clock_$$corner.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/port_clock_$$corner.log; exit 1; }; \
	  echo "port clock: $$corner corner"; \
	  grep -v -e '^\[' -e '^port clock: reading' $(FLOW_BUILD)/port_clock_$$corner.log | grep -v WARNING; \
	done

# Model port slacks against the last sign-off run
# The integration notes ask for 40 ps of hold margin at the block's inputs, which bounds how much
# more slack a model may read than sign-off.
port-slacks:
	python3 scripts/port_slacks.py --signoff build/signoff/ajuga_trk --handoff $(HANDOFF_DIR) --margin 0.040

# Views for chip integration
# The sessions write each mode's constraints, resolve the functional ones at the other corners,
# write each corner's model, and then time each model against the block. Every view is written
# before the target fails on a check.
HANDOFF_SESSIONS := constraints:func constraints:shift resolve:fast resolve:typ \
	model:slow model:fast model:typ check:slow check:fast check:typ

handoff: final $(SRAM_VIEW_FILES)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/work $(HANDOFF_DIR)/constraints
	@for session in $(HANDOFF_SESSIONS); do \
	  step=$${session%:*}; case=$${session#*:}; log=$(HANDOFF_DIR)/work/$${step}_$$case.log; \
	  HANDOFF_STEP=$$step HANDOFF_MODE=$$case HANDOFF_CORNER=$$case HANDOFF_DIR=$(HANDOFF_DIR) \
	  SRAM_VIEWS=$(SRAM_VIEWS) FINAL_ODB=$(RESULTS_DIR_BASE)/6_final.odb \
	  FINAL_SPEF=$(RESULTS_DIR_BASE)/6_final.spef SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.rpt \
	    $(LAYOUT_TCL) flow/handoff.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  grep '^handoff:' $$log; \
	done
	cp $(RESULTS_DIR_BASE)/6_final.gds $(HANDOFF_DIR)/ajuga_trk.gds
	cp $(RESULTS_DIR_BASE)/6_final.v $(HANDOFF_DIR)/ajuga_trk.v
	cp constraints/ajuga_trk.sdc constraints/func.sdc constraints/shift.sdc $(HANDOFF_DIR)/constraints/
	cp doc/specification.rst doc/interface.rst doc/integration.rst model/ajuga_model_pkg.sv $(HANDOFF_DIR)/
	@ls -l $(HANDOFF_DIR) | awk 'NR > 1 && $$1 !~ /^d/ {printf "handoff: %-34s %12d bytes\n", $$9, $$5}'
	@failed=$$(cat $(HANDOFF_DIR)/work/*.log | grep -c '^handoff: FAIL'); \
	if [ $$failed -ne 0 ]; then echo "handoff: views in $(HANDOFF_DIR), failed checks: $$failed"; exit 1; fi; \
	echo "handoff: views in $(HANDOFF_DIR), every check passed"

# Area of the synthesized netlist by unit and by class
area-inventory: synth
	python3 scripts/area_inventory.py $(SYNTH_DIR)/ajuga_trk.v --depth 4 | tee $(SYNTH_DIR)/inventory.rpt

clean-flow:
	rm -rf $(FLOW_BUILD) build/signoff/ajuga_trk.early build/signoff/ajuga_trk.placed

# Continuous integration
# The layout stages run in line, and each check starts beside them as soon as its input is built.
# The routed layout is checked in two runs, so that the routing check, whose tiles run one at a
# time, starts at once. The -o flags keep a check from starting the layout stages itself, and each
# target's output is shown when it ends.
CI_MAKE = $(MAKE) --no-print-directory
CI_TARGETS := ci-rtl ci-early ci-placed ci-floorplan ci-routing ci-routed ci-equivalence ci-scan ci-resets

.PHONY: ci-place ci-final $(CI_TARGETS)

ci:
	$(MAKE) -j 8 --output-sync=target $(CI_TARGETS)

ci-rtl:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-ci -j 6

ci-place:
	$(CI_MAKE) place

ci-early: ci-place
	$(CI_MAKE) -o place CHECK_JOBS=2 early

ci-placed: ci-place
	$(CI_MAKE) -o place CHECK_JOBS=2 placed-layout

ci-floorplan: ci-place
	$(CI_MAKE) -o place check-floorplan

ci-final: ci-place
	$(CI_MAKE) final

ci-routing: ci-final
	$(CI_MAKE) -o final CHECK_JOBS=2 ROUTED_CHECKS=routing ROUTED_OUT=build/signoff/ajuga_trk.routing \
		routed-layout

ci-routed: ci-final
	$(CI_MAKE) -o final CHECK_JOBS=6 ROUTED_CHECKS=grid,slack,electrical,clocks routed-layout

ci-equivalence: ci-final
	$(CI_MAKE) equivalence

ci-scan: ci-final
	$(CI_MAKE) scan-shift

ci-resets: ci-final
	$(CI_MAKE) -o final check-resets

# Whole sign-off of the final layout, then the project's own checks
# Every check runs, and the target fails at the end if any of them failed.
OWN_CHECKS := scan-shift check-xprop check-gating check-utilization check-power check-resets \
	port-clock port-slacks

# The whole run holds about 20 GB in its own process, and with eight tools beside it a run on a
# 48 GB machine ran out of memory, so it runs four at a time.
SIGNOFF_JOBS ?= 4

signoff: final handoff
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -D layout=$(FINAL_DEF) --record --out build/signoff/ajuga_trk -j $(SIGNOFF_JOBS) \
	  || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory check-xprop NETLIST=$(RESULTS_DIR_BASE)/6_final.v \
	  || failed="$$failed check-xprop-netlist"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: sign-off command and own checks passed"
