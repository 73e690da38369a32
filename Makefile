# Cornflower-FTRK build

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ftrk.toml
export TMPDIR := /tmp

.PHONY: all pairs cases cases-check model-test bench ci-function early ci signoff clean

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Generated cases must match their generator
cases-check: cases
	git diff --exit-code --stat -- tests/cases

# Constraints and taps on the placed database
early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# Test command of the README
ci: model-test cases-check ci-function flow-check early

include flow/flow.mk

clean:
	rm -rf build/flow build/signoff
