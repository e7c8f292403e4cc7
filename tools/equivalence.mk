# Equivalence check of the layout's netlist

EQ_NETLIST ?= $(RESULTS_DIR_BASE)/6_final.v
EQ_THREADS ?= $(THREADS)
EQ_BUDGET_S ?= 840
EQ_DIR := build/eqcheck
EQ_RUN ?= $(EQ_DIR)/run

# Placed netlist, for runs before routing
EQ_PLACED_NETLIST := $(EQ_DIR)/place/ajuga_trk.v

# Mutant of the netlist, which the proof must reject
EQ_MUTANT := $(EQ_DIR)/mutant/ajuga_trk.v
EQ_MUTANT_INSTANCE ?=

.PHONY: equivalence eqcheck eqcheck-placed-netlist eqcheck-mutant

# The project's name for the proof
equivalence: eqcheck


eqcheck:
	EQ_NETLIST=$(EQ_NETLIST) EQ_DIR=$(EQ_DIR) EQ_RUN=$(EQ_RUN) EQ_THREADS=$(EQ_THREADS) \
		EQ_BUDGET_S=$(EQ_BUDGET_S) bash tools/eqcheck/run.sh

eqcheck-placed-netlist:
	mkdir -p $(EQ_DIR)/place
	cp $(RESULTS_DIR_BASE)/3_place.odb $(EQ_DIR)/place/3_place.odb
	LAYOUT_ODB=$(EQ_DIR)/place/3_place.odb LAYOUT_NETLIST=$(EQ_PLACED_NETLIST) \
		$(LAYOUT_TCL) tools/eqcheck/write_netlist.tcl > $(EQ_DIR)/place/write_netlist.log
	@echo "eqcheck-placed-netlist: $(EQ_PLACED_NETLIST)"

# The mutant passes only where eqcheck finds the difference (exit 1), not where it gives no answer.
eqcheck-mutant:
	rm -rf $(EQ_DIR)/mutant
	mkdir -p $(dir $(EQ_MUTANT))
	python3 tools/eqcheck/mutate.py $(if $(EQ_MUTANT_INSTANCE),--instance '$(EQ_MUTANT_INSTANCE)') \
		$(EQ_NETLIST) $(EQ_MUTANT)
	-EQ_NETLIST=$(EQ_MUTANT) EQ_DIR=$(EQ_DIR) EQ_RUN=$(EQ_DIR)/mutant/run EQ_THREADS=$(EQ_THREADS) \
		EQ_BUDGET_S=$(EQ_BUDGET_S) bash tools/eqcheck/run.sh
	@test "$$(cat $(EQ_DIR)/mutant/run/exit_code 2>/dev/null)" = 1 \
		&& echo "eqcheck-mutant: the proof found the changed gate" \
		|| { echo "eqcheck-mutant: the proof did not find the changed gate"; exit 1; }
