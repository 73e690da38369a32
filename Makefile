# Cornflower-FTRK build

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ftrk.toml
export TMPDIR := /tmp

.PHONY: all pairs cases model-test bench ci-function early check-floorplan signoff clean

all: bench

# Generated sources
pairs:
	$(PYTHON) scripts/gen_pairs.py

cases:
	$(PYTHON) tests/gen_cases.py

# Reference model
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Testbench, mutants and coverage through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

include flow/flow.mk

clean:
	rm -rf build/flow build/signoff
