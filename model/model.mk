# Reference model cases

MODEL_BUILD := build/model
MODEL_BIN := $(MODEL_BUILD)/obj/ajuga_model_cases
MODEL_SOURCES := model/ajuga_model_pkg.sv model/ajuga_model_cases.sv
MODEL_CASES := $(sort $(wildcard tests/cases/*.case))

.PHONY: model model-cases

$(MODEL_BIN): $(MODEL_SOURCES)
	@mkdir -p $(MODEL_BUILD)
	@echo "model: building the case runner"
	verilator --binary -j 2 --top-module ajuga_model_cases -Mdir $(MODEL_BUILD)/obj \
		-o ajuga_model_cases $(MODEL_SOURCES) > $(MODEL_BUILD)/build.log 2>&1 \
		|| (tail -30 $(MODEL_BUILD)/build.log; exit 1)

# Run every case and count the results
model: $(MODEL_BIN)
	@passed=0; failed=0; \
	for file in $(MODEL_CASES); do \
		echo "model: $$file"; \
		if $(MODEL_BIN) +case=$$file +verilator+quiet > $(MODEL_BUILD)/case.log 2>&1; then \
			grep -v 'Verilog \$$finish' $(MODEL_BUILD)/case.log; \
			passed=$$((passed + 1)); \
		else \
			cat $(MODEL_BUILD)/case.log; \
			failed=$$((failed + 1)); echo "model: FAIL $$file"; \
		fi; \
	done; \
	echo "model: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# Rewrite the cases from the specification
model-cases:
	python3 tests/cases/make_cases.py
