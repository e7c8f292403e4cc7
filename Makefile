# Ajuga-TRK

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include tools/equivalence.mk
include model/model.mk
include tb/bench.mk
include tools/checks.mk
include tools/scan.mk

.PHONY: help
help:
	@echo "make bench     run every testbench run on the RTL"
	@echo "make model     run the reference model on tests/cases"
	@echo "make synth     synthesize"
	@echo "make place     floorplan and place"
	@echo "make picture   pictures of the placed layout"
	@echo "make early     early sign-off of constraints on the placed layout"
	@echo "make ci        what CI runs"

# Small pictures of the placed and final layouts for the README and the run records
.PHONY: runs-pictures
runs-pictures: place final
	mkdir -p build/runs-pictures
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED_DEF) PICTURE_DIR=build/runs-pictures PICTURE_PIXELS=420 \
		openroad -no_splash -exit flow/picture.tcl > build/runs-pictures/picture.log 2>&1
	cp build/runs-pictures/density.png runs/placed.png
	cp build/runs-pictures/congestion.png runs/congestion.png
	mkdir -p build/runs-pictures/final
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) PICTURE_DIR=build/runs-pictures/final PICTURE_PIXELS=420 \
		openroad -no_splash -exit flow/picture.tcl > build/runs-pictures/final/picture.log 2>&1
	cp build/runs-pictures/final/routing.png runs/routing.png
	cp build/runs-pictures/final/clock.png runs/clock.png
