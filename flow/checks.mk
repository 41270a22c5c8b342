# LAYOUT CHECKS THAT DO NOT STOP THE FLOW

# Kept apart from flow.mk, whose content keys the stages, so that a change
# here does not rebuild the layout. With FLOW_CHECK_STOP=0 (make signoff) a
# failed layout check after a stage is written to layout_failures.txt and
# the flow goes on to GDS, so that sign-off judges the whole layout. The
# project's own checks then fail while the file lists a stage.
FLOW_CHECK_STOP ?= 1
LAYOUT_FAILURES = $(FLOW_WORK)/layout_failures.txt

# $(1) is the check's script; the rest of the recipe line follows as its
# arguments. A failure is listed under the check's log name, so that the
# call at one corner does not clear the failure of the call before it.
ifeq ($(FLOW_CHECK_STOP),1)
check_call = $(ORFS) run RUN_SCRIPT=$(1) FLOW_WORK_DIR=$(FLOW_WORK)
else
check_call = check_call() { \
	stem=$$(echo "$$*" | sed -n 's/.*RUN_LOG_NAME_STEM=\([a-z_]*\).*/\1/p'); \
	if [ -f $(LAYOUT_FAILURES) ]; then sed -i "/^$$stem /d" $(LAYOUT_FAILURES); fi; \
	$(ORFS) run RUN_SCRIPT=$(1) FLOW_WORK_DIR=$(FLOW_WORK) "$$@" \
		|| echo "$$stem layout check failed" >> $(LAYOUT_FAILURES); \
	}; check_call
endif

LAYOUT_CHECK = $(call check_call,$(PTU_ROOT)/flow/check_layout.tcl)

# CLOCK PIN SLEW AT THE TYPICAL CORNER

# Sign-off holds the slew at the clock pins of registers and macros to
# 60 ps at the typical corner, and the stage checks time the slow and fast
# corners only. So after the fast corner's check of each stage from global
# routing on, the clock tree check (scripts/check_clock_tree.tcl) reads the
# stage's database at the typical corner, on the stage's own parasitics
# (the global routes' estimate, then the extraction), and fails any such
# pin over that limit; the inputs of the tree's buffers and gates are
# reported without a limit. On the global routes of run rev4-4's tree
# (rebuilt from the same commit), it read 69.8 ps at u_encoder0.time_delta[0]
# and failed 8 register pins, where sign-off read 69.56 ps on 9 after
# routing. After the tree it does not run: the placement estimate prices
# every clock wire at one resistance and read 46.6 ps at that pin. The tree
# stage holds its leaves to the limit by itself (flow/post_cts.tcl, LEAF
# SLEW).
CLOCK_STAGE_SLEW_LIMIT ?= 60
CLOCK_STAGE_CHECK = $(call check_call,$(PTU_ROOT)/scripts/check_clock_tree.tcl) \
	CLOCK_CORNER=typ CLOCK_SLEW_LIMIT=$(CLOCK_STAGE_SLEW_LIMIT) CLOCK_SLEW_KINDS="sink macro_pin"

LAYOUT_CHECK_FAST = stage_checks_fast() { \
	stage=$$(echo "$$*" | sed -n 's/.*FLOW_STAGE=\([a-z]*\).*/\1/p'); \
	$(LAYOUT_CHECK) CORNERS=fast "$$@" || return 1; \
	if [ "$$stage" != cts ]; then \
		$(CLOCK_STAGE_CHECK) "$$@" RUN_LOG_NAME_STEM=check_clock_typ_$$stage; \
	fi; \
	}; stage_checks_fast

# CHECKS ON A GIVEN DATABASE

# Without prerequisites, so that they never rebuild a stage. make signoff
# runs them on the final database after the flow has finished.
CHECK_ODB ?= $(FLOW_WORK)/ptu_final.odb

clock-tree-report:
	$(ORFS) run RUN_SCRIPT=$(PTU_ROOT)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree_report \
		FLOW_ODB=$(CHECK_ODB) $(CLOCK_CHECK_ARGS)

# Setup and hold of the register 0 read of PTU_ID bits 7:0 at one corner,
# on the given parasitics (sign-off's, in the own checks).
REVISION_CORNER ?= slow
REVISION_SPEF ?=

revision-read-report:
	$(ORFS) run RUN_SCRIPT=$(PTU_ROOT)/scripts/revision_read.tcl RUN_LOG_NAME_STEM=revision_read_$(REVISION_CORNER) \
		FLOW_ODB=$(CHECK_ODB) REVISION_CORNER=$(REVISION_CORNER) REVISION_SPEF=$(REVISION_SPEF)

# SCAN CHAINS OF THE PLACED DESIGN

# The chains are traced in a netlist written from the placed database: eight
# chains from scan_in to scan_out, every scan flop on one. CI runs this; the
# shift simulation itself runs in make signoff on the final netlist.
check-chains: $(FLOW_WORK)/place.done
	mkdir -p $(FLOW_WORK)/chains
	echo 'read_db $(FLOW_WORK)/ptu_placed.odb; write_verilog $(FLOW_WORK)/chains/placed.v' > $(FLOW_WORK)/chains/write.tcl
	$(OPENROAD) -no_splash -exit -threads 1 $(FLOW_WORK)/chains/write.tcl
	$(PYTHON_EXE) $(PTU_ROOT)/scripts/gate_models.py $(FLOW_WORK)/chains/models
	$(PYTHON_EXE) $(PTU_ROOT)/scripts/scan_shift.py $(FLOW_WORK)/chains/placed.v --trace-only \
		--models $(FLOW_WORK)/chains/models --work $(FLOW_WORK)/chains

# MACRO CLOCK PINS AND GATE ENABLES

# Arrival at each macro clock pin beside the reference layout's, and setup
# and hold of each macro gate's enable, at one corner a session.
MACRO_CORNER ?= slow
MACRO_SPEF ?=
MACRO_REFERENCE ?= $(PTU_ROOT)/runs/macro_clocks_release20.txt
MACRO_GATED ?= 1

macro-clock-report:
	$(ORFS) run RUN_SCRIPT=$(PTU_ROOT)/scripts/macro_clocks.tcl RUN_LOG_NAME_STEM=macro_clocks_$(MACRO_CORNER) \
		FLOW_ODB=$(CHECK_ODB) MACRO_CORNER=$(MACRO_CORNER) MACRO_SPEF=$(MACRO_SPEF) \
		MACRO_REFERENCE=$(MACRO_REFERENCE) MACRO_GATED=$(MACRO_GATED) MACRO_WRITE=$(MACRO_WRITE)

# OWN CHECKS ON BAD INPUTS

# Outside CI. A copy of the placed database with every logic cell that has
# an SLVT twin swapped to it must fail the SLVT share check, and a copy
# with a signal net routed up to M8 must fail the floorplan check's layer
# test. Each check must fail with its own message.
OWN_BAD = $(dir $(FLOW_WORK))own-checks-bad-input

own-checks-bad-input: $(FLOW_WORK)/place.done
	mkdir -p $(OWN_BAD)
	PTU_ODB=$(FLOW_WORK)/ptu_placed.odb PTU_BAD_ODB=$(OWN_BAD)/slvt.odb PTU_BAD_CASE=slvt \
		$(OPENROAD) -no_splash -exit -threads 1 $(PTU_ROOT)/tests/cases/own_checks_bad_input.tcl
	! PTU_ODB=$(OWN_BAD)/slvt.odb $(OPENROAD) -no_splash -exit -threads 1 $(PTU_ROOT)/scripts/slvt_share.tcl \
		> $(OWN_BAD)/slvt.log 2>&1
	grep 'FAIL: SLVT is' $(OWN_BAD)/slvt.log
	PTU_ODB=$(FLOW_WORK)/ptu_placed.odb PTU_BAD_ODB=$(OWN_BAD)/high_wire.odb PTU_BAD_CASE=high_wire \
		$(OPENROAD) -no_splash -exit -threads 1 $(PTU_ROOT)/tests/cases/own_checks_bad_input.tcl
	! PTU_ODB=$(OWN_BAD)/high_wire.odb PTU_FLOW_CONFIG=$(PTU_ROOT)/flow/config.mk \
		$(OPENROAD) -no_splash -exit -threads 1 $(PTU_ROOT)/scripts/check_floorplan.tcl > $(OWN_BAD)/high_wire.log 2>&1
	grep 'FAIL: signal net freeze has a routed wire on M8' $(OWN_BAD)/high_wire.log
	grep 'with a wire above M7: 1$$' $(OWN_BAD)/high_wire.log
