SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ptu.toml

.PHONY: all ci cases bench mutants early check-floorplan signoff clean

all: place

# MODELS AND TEST CASES

-include model/murphi/model.mk

cases:
	$(PYTHON) model/gen_cases.py

# BENCH UNDER THE SIGN-OFF COMMAND

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff-mutants

# PHYSICAL FLOW

-include flow/flow.mk

# CONTINUOUS INTEGRATION

ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf build/flow build/signoff-*
