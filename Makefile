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
-include eco/eco.mk
-include meco/meco.mk

# CONTINUOUS INTEGRATION

# The two revisions are synthesized and checked early beside the rest,
# each with its own log, which is printed at the end.
ci:
	mkdir -p build
	rm -f build/ci-eco.status build/ci-meco.status
	( $(MAKE) eco-early > build/ci-eco.log 2>&1; echo $$? > build/ci-eco.status ) & \
	( $(MAKE) meco-early > build/ci-meco.log 2>&1; echo $$? > build/ci-meco.status ) & \
	status=0; \
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci || status=1; \
	{ $(MAKE) place && $(MAKE) early && $(MAKE) check-floorplan && $(MAKE) check-chains; } || status=1; \
	$(MAKE) meco-keepout-check || status=1; \
	$(MAKE) formal || status=1; \
	wait; \
	for level in eco meco; do \
	  echo "== make $$level-early"; cat build/ci-$$level.log; \
	  grep -qx 0 build/ci-$$level.status || { echo "FAIL: make $$level-early"; status=1; }; \
	done; \
	exit $$status

# SIGN-OFF

# All three levels: the whole flow to GDS and every check of the sign-off
# command in both modes at every corner, then the ECO on that database,
# then the metal-only revision on the ECO's, and the project's own checks
# on each. A level's sign-off and own checks run beside the next level's
# build, and their output is printed once all have ended. Layout checks of
# the flow stages do not stop the flow here: they are listed and fail the
# target at its end. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

define signoff_level
	( status=0; \
	  $(SIGNOFF) run $(2) $(SIGNOFF_ARGS) --out build/signoff/$(1) || status=1; \
	  scripts/own_checks.sh build/signoff-own-$(1) $(1) || status=1; \
	  echo $$status > build/signoff/$(1).status ) > build/signoff/$(1).log 2>&1
endef

signoff:
	$(MAKE) final FLOW_CHECK_STOP=0
	mkdir -p build/signoff
	rm -f build/signoff/ptu.status build/signoff/ptu_eco.status build/signoff/ptu_meco.status
	$(call signoff_level,ptu,$(CONFIG)) & \
	status=0; eco=0; meco=0; \
	if $(MAKE) eco; then \
	  $(call signoff_level,ptu_eco,$(ECO_CONFIG)) & \
	  $(MAKE) meco || meco=1; \
	else \
	  eco=1; meco=1; \
	fi; \
	wait; \
	for level in ptu ptu_eco; do \
	  if [ -f build/signoff/$$level.log ]; then cat build/signoff/$$level.log; fi; \
	done; \
	grep -qx 0 build/signoff/ptu.status || status=1; \
	if [ $$eco = 0 ]; then grep -qx 0 build/signoff/ptu_eco.status || status=1; else echo "FAIL: make eco"; status=1; fi; \
	if [ $$meco = 0 ]; then \
	  $(call signoff_level,ptu_meco,$(MECO_CONFIG)); \
	  cat build/signoff/ptu_meco.log; \
	  grep -qx 0 build/signoff/ptu_meco.status || status=1; \
	else \
	  echo "FAIL: make meco"; status=1; \
	fi; \
	exit $$status

# RELEASE RUNS

# The release bars on each level, one level at a time. In release 1.3 three
# sign-offs, the own checks and a bench run side by side took more than
# the machine's 47 GB, and the kernel stopped the ECO level's DRC. Each
# level has its own output folder, and the target fails if any level fails.
release:
	mkdir -p build/release
	status=0; \
	for level in ptu ptu_eco ptu_meco; do \
	  $(SIGNOFF) run signoff/$$level.toml --release --out build/release/$$level > build/release/$$level.log 2>&1 || status=1; \
	  tail -1 build/release/$$level.log; \
	done; \
	exit $$status

clean:
	rm -rf build/flow build/eco build/meco build/signoff build/signoff-* build/gatesim
