# FUNCTIONAL ECO: ACK COUNT CHECK

# The change is kept as patches and applied to a copy of the frozen sources,
# so that rtl/, tb/, model/ and doc/ stay as frozen and the frozen database
# still rebuilds from them. The copy's bench cases are generated again by
# its own patched model.
ECO_TREE := build/eco/tree
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch eco/spec.patch eco/plan.patch
ECO_SOURCES := rtl tb model tests doc design.json
ECO_CONFIG := signoff/ptu_eco.toml
ECO_FLOW ?= build/eco/flow

.PHONY: eco-tree eco-ci eco-synth eco-early eco-check-macros

eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r $(ECO_SOURCES) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_TREE) -p1 --forward --reject-file=- --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	cd $(ECO_TREE) && $(PYTHON) model/gen_cases.py
	$(PYTHON) eco/tree_design.py $(ECO_TREE)

# CHECKS OF THE PATCHED SOURCES

eco-ci: eco-tree
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-eco-ci

# The patched RTL is synthesized by the frozen flow into a folder of its
# own. VERILOG_FILES on the command line replaces the list in design.json.
ECO_RTL = $(addprefix $(abspath $(ECO_TREE))/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

eco-synth: eco-tree
	$(MAKE) synth FLOW_BUILD=$(ECO_FLOW) VERILOG_FILES="$(ECO_RTL)"

eco-early: eco-synth
	$(SIGNOFF) run $(ECO_CONFIG) --early $(ECO_FLOW)/results/asap7/ptu/base/1_synth.v --out build/signoff-eco-early

# MACROS OF THE ECO LAYOUT

# [frozen] holds no macro apart from the other cells, so the place,
# orientation and status of every macro are compared with the start here.
OPENROAD ?= openroad
ECO_START ?= build/flow/results/asap7/ptu/base/6_final.odb
ECO_ODB ?= $(ECO_FLOW)/results/asap7/ptu/base/6_final.odb
ECO_MACROS := build/eco/macros

eco-check-macros:
	mkdir -p $(ECO_MACROS)
	PTU_ODB=$(ECO_START) PTU_MACRO_LIST=$(ECO_MACROS)/start.txt $(OPENROAD) -no_splash -exit -threads 1 eco/macro_places.tcl
	PTU_ODB=$(ECO_ODB) PTU_MACRO_LIST=$(ECO_MACROS)/eco.txt $(OPENROAD) -no_splash -exit -threads 1 eco/macro_places.tcl
	diff $(ECO_MACROS)/start.txt $(ECO_MACROS)/eco.txt

include $(dir $(lastword $(MAKEFILE_LIST)))eco_flow.mk
