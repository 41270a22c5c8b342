SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ptu.toml

.PHONY: all ci cases bench bench-bad-input mutants early check-floorplan check-chains clock-tree-report signoff release clean

all: place

# MODELS AND TEST CASES

-include model/murphi/model.mk
-include formal/formal.mk

cases:
	$(PYTHON) model/gen_cases.py

# BENCH UNDER THE SIGN-OFF COMMAND

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff-mutants

# Outside CI: each case builds the bench again, about a minute at two cores.
bench-bad-input:
	SIGNOFF="$(SIGNOFF)" PYTHON="$(PYTHON)" tests/cases/bench_bad_input.sh build/bench-bad-input

# PHYSICAL FLOW

-include flow/flow.mk
-include flow/checks.mk
-include flow/views.mk

# CONTINUOUS INTEGRATION

ci:
	mkdir -p build
	status=0; \
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci || status=1; \
	{ $(MAKE) place && $(MAKE) early && $(MAKE) check-floorplan && $(MAKE) check-chains; } || status=1; \
	$(MAKE) formal || status=1; \
	exit $$status

# SIGN-OFF

# The whole flow to GDS, every check of the sign-off command in both modes
# at every corner, and the project's own checks. Layout checks of the flow
# stages do not stop the flow here: they are listed and fail the target at
# its end. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) final FLOW_CHECK_STOP=0
	mkdir -p build/signoff
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff/ptu || status=1; \
	scripts/own_checks.sh build/signoff-own-ptu ptu || status=1; \
	exit $$status

# RELEASE RUN

release:
	mkdir -p build/release
	$(SIGNOFF) run $(CONFIG) --release --out build/release/ptu

clean:
	rm -rf build/flow build/signoff build/signoff-* build/gatesim
