# Layout flow targets

THREADS ?= 8
FLOW_BUILD := build/ajuga_trk
SYNTH_DIR := $(FLOW_BUILD)/synth
RESULTS_DIR_BASE := $(FLOW_BUILD)/results/ihp-sg13g2/ajuga_trk/base
PICTURE_DIR := $(FLOW_BUILD)/pictures
PLACED_DEF := $(FLOW_BUILD)/placed.def
SIGNOFF_CONFIG := signoff/ajuga_trk.toml

# Sources from the design description
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

# Flow environment
export NUM_CORES = $(THREADS)
export SIGNOFF_SDC_HELPER := $(realpath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)
export ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD)

# Step commands for the stage runner
export SYNTH_COMMAND = mkdir -p $(SYNTH_DIR) && $(SYNTHESIZE)
export OUTLINE_COMMAND = NETLIST=$(SYNTH_DIR)/ajuga_trk.v OUTLINE_MK=$(FLOW_BUILD)/outline.mk \
	OUTLINE_REPORT=$(FLOW_BUILD)/outline.rpt $(LAYOUT_TCL) flow/outline.tcl > $(FLOW_BUILD)/outline.log
export WRITE_DEF_COMMAND = LAYOUT_ODB=$(RESULTS_DIR_BASE)/3_place.odb LAYOUT_DEF=$(PLACED_DEF) \
	$(LAYOUT_TCL) flow/write_def.tcl > $(FLOW_BUILD)/placed_def.log

# Placement report
export PLACE_REPORT = $(CURDIR)/$(FLOW_BUILD)/place.rpt
export PLACE_PATHS = $(CURDIR)/$(FLOW_BUILD)/place_paths.rpt

.PHONY: synth outline floorplan place picture early placed-layout check-floorplan clean-flow ci

synth:
	python3 flow/stages.py synth

outline:
	python3 flow/stages.py outline

floorplan:
	python3 flow/stages.py 2_4_floorplan_pdn

place:
	python3 flow/stages.py place_report

picture: place
	mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED_DEF) PICTURE_DIR=$(PICTURE_DIR) \
		openroad -no_splash -exit flow/picture.tcl > $(PICTURE_DIR)/picture.log 2>&1
	@echo "picture: $(PICTURE_DIR)/placed.png $(PICTURE_DIR)/density.png $(PICTURE_DIR)/congestion.png"

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/ajuga_trk.early -j $(THREADS)

placed-layout: place
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid -D layout=$(PLACED_DEF) \
		--out build/signoff/ajuga_trk.placed -j $(THREADS)

check-floorplan: place
	LAYOUT_DEF=$(PLACED_DEF) openroad -no_splash -exit scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_BUILD) build/signoff/ajuga_trk.early build/signoff/ajuga_trk.placed

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff-ci -j $(THREADS)
	$(MAKE) place
	$(MAKE) early
	$(MAKE) placed-layout
	$(MAKE) check-floorplan
