SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ptu.toml

.PHONY: all ci cases bench mutants early check-floorplan check-chains clock-tree-report signoff clean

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
-include flow/checks.mk
-include flow/views.mk
-include eco/eco.mk

# CONTINUOUS INTEGRATION

ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-chains
	$(MAKE) eco-early

# SIGN-OFF

# Both levels: the whole flow to GDS and every check of the sign-off
# command in both modes at every corner, then the ECO on that database and
# its sign-off, then the project's own checks on each. The frozen level's
# sign-off and own checks run beside the ECO's build, and their output is
# printed once both have ended. Layout checks of the flow stages do not stop
# the flow here: they are listed and fail the target at its end.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) final FLOW_CHECK_STOP=0
	mkdir -p build/signoff
	rm -f build/signoff/ptu.status
	( status=0; \
	  $(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff/ptu || status=1; \
	  scripts/own_checks.sh build/signoff-own ptu || status=1; \
	  echo $$status > build/signoff/ptu.status ) > build/signoff/ptu.log 2>&1 & \
	status=0; eco=0; \
	$(MAKE) eco || eco=1; \
	wait; \
	cat build/signoff/ptu.log; \
	grep -qx 0 build/signoff/ptu.status || status=1; \
	if [ $$eco = 0 ]; then \
	  $(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/ptu_eco || status=1; \
	  scripts/own_checks.sh build/signoff-own-eco ptu_eco || status=1; \
	else \
	  echo "FAIL: make eco"; status=1; \
	fi; \
	exit $$status

clean:
	rm -rf build/flow build/eco build/signoff build/signoff-* build/gatesim
