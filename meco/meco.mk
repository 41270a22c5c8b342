# METAL-ONLY REVISION: ACK_EXEMPT

# Revision 3 is kept as patches on top of the ECO's, applied to a copy of
# the frozen sources, so that both earlier levels still rebuild from
# rtl/, tb/, model/ and doc/.
MECO_TREE ?= build/meco/tree
MECO_PATCHES := $(ECO_PATCHES) $(wildcard meco/rtl.patch meco/tb.patch meco/model.patch meco/spec.patch meco/plan.patch)
MECO_CONFIG := signoff/ptu_meco.toml
MECO_FLOW ?= build/meco/flow

.PHONY: meco-tree meco-ci meco-synth meco-early meco-keepout-check

meco-tree:
	rm -rf $(MECO_TREE)
	mkdir -p $(MECO_TREE)
	cp -r $(ECO_SOURCES) $(MECO_TREE)/
	for patch in $(MECO_PATCHES); do \
		patch -d $(MECO_TREE) -p1 --forward --reject-file=- --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	cd $(MECO_TREE) && $(PYTHON) model/gen_cases.py
	$(PYTHON) eco/tree_design.py $(MECO_TREE)

# CHECKS OF THE PATCHED SOURCES

meco-ci: meco-tree
	$(SIGNOFF) run $(MECO_CONFIG) --only lock,design,bench,coverage,mutants -D meco_tree=$(MECO_TREE) --out build/signoff-meco-ci

# The revised RTL is synthesized by the frozen flow into a folder of its
# own. Its netlist is the reference of the equivalence check only: the
# layout takes no cell from it.
MECO_RTL = $(addprefix $(abspath $(MECO_TREE))/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

meco-synth: meco-tree
	$(MAKE) synth FLOW_BUILD=$(MECO_FLOW) VERILOG_FILES="$(MECO_RTL)"

meco-early: meco-synth
	$(SIGNOFF) run $(MECO_CONFIG) --early $(MECO_FLOW)/results/asap7/ptu/base/1_synth.v --out build/signoff-meco-early

# KEEP-OUT RULE OF THE ROUTE STAGE

# The keep-out procs of finish.tcl run on constructed markers, and then two
# copies with one line broken must each fail the same test. It takes about
# a second and needs only openroad.
meco-keepout-check:
	OPENROAD="$(OPENROAD)" tests/cases/meco_keepout.sh build/meco-keepout

include $(dir $(lastword $(MAKEFILE_LIST)))meco_flow.mk
