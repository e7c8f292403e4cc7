# Ajuga-TRK

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tb/bench.mk

.PHONY: help
help:
	@echo "make bench     run every testbench run on the RTL"
	@echo "make model     run the reference model on tests/cases"
	@echo "make synth     synthesize"
	@echo "make place     floorplan and place"
	@echo "make picture   pictures of the placed layout"
	@echo "make early     early sign-off of constraints on the placed layout"
	@echo "make ci        what CI runs"
