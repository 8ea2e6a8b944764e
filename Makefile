PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include flow/top.mk

.PHONY: unit

# unit benches: tests/unit/NAME.f, optional tests/unit/NAME_vectors.py
unit-%:
	@mkdir -p build/unit/$*
	@if [ -f tests/unit/$*_vectors.py ]; then $(PYTHON) tests/unit/$*_vectors.py build/unit/$*; fi
	$(SIM_RUN) -f tests/unit/$*.f --top $*_tb --seed 1

.PHONY: cases model-test

cases:
	$(PYTHON) -m model.make_cases tests/cases

model-test:
	$(PYTHON) -m unittest tests.test_model
