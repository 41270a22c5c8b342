FLOW_HOME ?= /opt/orfs/flow
PTU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD ?= build/flow
FLOW_WORK := $(abspath $(FLOW_BUILD))
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/ptu/base
# The release's thread count. Routing and repair results depend on it, so
# it is part of every stage's content key, and a build folder keeps the
# count that it was made with (see flow-content).
FLOW_THREADS ?= 12
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# DFFHQx4 has no scan twin, and the platform's own list is replaced by one
# given on make's command line only.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PTU_ROOT)/flow/config.mk \
	PTU_ROOT=$(PTU_ROOT) \
	WORK_HOME=$(FLOW_WORK) \
	SDC_FILE=$(FLOW_WORK)/ptu_flow.sdc \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_CHECK = $(ORFS) run RUN_SCRIPT=$(PTU_ROOT)/flow/check_stage.tcl FLOW_WORK_DIR=$(FLOW_WORK)

# VERILOG_FILES on the command line replaces the list in design.json.
RTL_FILES := $(or $(VERILOG_FILES),$(addprefix $(PTU_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PTU_ROOT)/design.json"))["files"]))')))
SDC_FILES := $(PTU_ROOT)/constraints/ptu.sdc $(PTU_ROOT)/constraints/ptu_scan.sdc
FLOW_SETTINGS := $(PTU_ROOT)/flow/config.mk $(PTU_ROOT)/flow/flow.mk

.PHONY: synth floorplan place cts grt route repair final early check-floorplan check-clock-tree flow-content outline

synth: $(FLOW_WORK)/synth.done
floorplan: $(FLOW_WORK)/floorplan.done
place: $(FLOW_WORK)/place.done
cts: $(FLOW_WORK)/cts.done
grt: $(FLOW_WORK)/grt.done
route: $(FLOW_WORK)/route.done
repair: $(FLOW_WORK)/repair.done
final: $(FLOW_WORK)/final.done

.DELETE_ON_ERROR:

# CONTENT KEYS

# A stage runs again only when the content of its inputs, or of the stage
# before it, has changed. Each key is rewritten only when its hash moves, so
# make sees a new time stamp only then. The checks after each stage have a
# key of their own, so that a change to them does not rebuild the stage.
# File names in a key are relative to the checkout, so that a build folder
# serves a checkout laid at another path.
define content_key
	@mkdir -p $(dir $@)
	@( echo '$(patsubst $(PTU_ROOT)/%,%,$(RTL_FILES)) $(FLOW_DONT_USE) $(FLOW_THREADS)'; cat $(filter-out flow-content,$^) ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# Every stage's key depends on this target. A build folder records the
# thread count of its first stage; a call with another count stops here,
# before any key is rewritten, instead of building again from synthesis.
FLOW_THREADS_FILE = $(FLOW_WORK)/flow_threads

flow-content:
	@mkdir -p $(FLOW_WORK)
	@if [ -f $(FLOW_THREADS_FILE) ] && [ "$$(cat $(FLOW_THREADS_FILE))" != "$(FLOW_THREADS)" ]; then \
		echo "FAIL: $(FLOW_BUILD) was built with FLOW_THREADS=$$(cat $(FLOW_THREADS_FILE)), and this call gives FLOW_THREADS=$(FLOW_THREADS)."; \
		echo "      The count is part of every stage's key, so this call would build again from synthesis."; \
		echo "      Give FLOW_THREADS=$$(cat $(FLOW_THREADS_FILE)), or remove $(FLOW_BUILD) to build at $(FLOW_THREADS)."; \
		exit 1; \
	fi
	@[ -f $(FLOW_THREADS_FILE) ] || echo $(FLOW_THREADS) > $(FLOW_THREADS_FILE)

$(FLOW_WORK)/synth.key: $(RTL_FILES) $(PTU_ROOT)/design.json $(SDC_FILES) $(FLOW_SETTINGS) flow-content
	$(content_key)

$(FLOW_WORK)/floorplan.key: $(FLOW_WORK)/synth.key $(addprefix $(PTU_ROOT)/flow/,revision_ties.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl) flow-content
	$(content_key)

$(FLOW_WORK)/place.key: $(FLOW_WORK)/floorplan.key $(addprefix $(PTU_ROOT)/flow/,layer_rc.tcl place_regions.tcl post_global_place.tcl scan_stitch.tcl spare_gates.tcl post_detail_place.tcl revision_place.tcl) flow-content
	$(content_key)

$(FLOW_WORK)/cts.key: $(FLOW_WORK)/place.key $(addprefix $(PTU_ROOT)/flow/,clock_tree.tcl post_cts.tcl hold_repair.tcl scan_reorder.tcl) flow-content
	$(content_key)

$(FLOW_WORK)/grt.key: $(FLOW_WORK)/cts.key $(addprefix $(PTU_ROOT)/flow/,pre_global_route.tcl post_global_route.tcl) flow-content
	$(content_key)

$(FLOW_WORK)/route.key: $(FLOW_WORK)/grt.key $(PTU_ROOT)/flow/post_fillcell.tcl flow-content
	$(content_key)

# Defined ahead of its rule, since make expands a rule's prerequisites as it
# reads them.
REPAIR_SCRIPTS = $(addprefix $(PTU_ROOT)/flow/,repair.tcl extraction.tcl hold_eco.tcl reroute.tcl)
$(FLOW_WORK)/repair.key: $(FLOW_WORK)/route.key $(REPAIR_SCRIPTS) flow-content
	$(content_key)

$(FLOW_WORK)/final.key: $(FLOW_WORK)/repair.key $(PTU_ROOT)/flow/final_report.tcl flow-content
	$(content_key)

$(FLOW_WORK)/check.key: $(PTU_ROOT)/flow/check_stage.tcl $(SDC_FILES) flow-content
	$(content_key)

$(FLOW_WORK)/layout_check.key: $(addprefix $(PTU_ROOT)/flow/,check_layout.tcl extraction.tcl layer_rc.tcl) $(SDC_FILES) flow-content
	$(content_key)

# SYNTHESIS

$(FLOW_WORK)/synth.run: $(FLOW_WORK)/synth.key
	rm -f $@ $(FLOW_RESULTS)/1_*
	printf 'source %s\n' $(SDC_FILES) > $(FLOW_WORK)/ptu_flow.sdc
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v
	touch $@

$(FLOW_WORK)/synth.done: $(FLOW_WORK)/synth.run $(FLOW_WORK)/check.key
	rm -f $@
	$(FLOW_CHECK) RUN_LOG_NAME_STEM=check_synth FLOW_STAGE=synth FLOW_ODB=$(FLOW_RESULTS)/1_synth.odb
	ln -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_WORK)/ptu_synth.odb
	touch $@

# FLOORPLAN, MACROS, TAPS AND POWER GRID

$(FLOW_WORK)/floorplan.run: $(FLOW_WORK)/floorplan.key | $(FLOW_WORK)/synth.done
	rm -f $@ $(FLOW_RESULTS)/2_*
	$(ORFS) do-floorplan
	touch $@

$(FLOW_WORK)/floorplan.done: $(FLOW_WORK)/floorplan.run $(FLOW_WORK)/check.key
	rm -f $@
	$(FLOW_CHECK) RUN_LOG_NAME_STEM=check_floorplan FLOW_STAGE=floorplan FLOW_ODB=$(FLOW_RESULTS)/2_floorplan.odb
	ln -f $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_WORK)/ptu_floorplan.odb
	touch $@

# PLACEMENT

# Every pin is fixed in the floorplan, so the stock steps that place cells
# without pins and then the pins have nothing to do. Their databases are
# copies, which saves two sessions of library loading.
$(FLOW_WORK)/place.run: $(FLOW_WORK)/place.key | $(FLOW_WORK)/floorplan.done
	rm -f $@ $(FLOW_RESULTS)/3_*
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(FLOW_WORK)/place.done: $(FLOW_WORK)/place.run $(FLOW_WORK)/check.key
	rm -f $@
	$(FLOW_CHECK) RUN_LOG_NAME_STEM=check_place FLOW_STAGE=place FLOW_ODB=$(FLOW_RESULTS)/3_place.odb
	ln -f $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/ptu_placed.odb
	touch $@

# CLOCK TREE

# The tree and its timing repair at both corners run in the stage's hooks.
# After every stage from here on, the constraints are checked as before and
# check_layout.tcl checks the layout of that stage.
LAYOUT_CHECK = $(ORFS) run RUN_SCRIPT=$(PTU_ROOT)/flow/check_layout.tcl FLOW_WORK_DIR=$(FLOW_WORK)

# The layout is timed one corner a session, as sign-off times it. With both
# corners loaded, axi_clk takes the slow corner's latency up to its divider
# at the fast corner, and its hold paths read up to 80 ps worse.
LAYOUT_CHECK_FAST = $(LAYOUT_CHECK) CORNERS=fast

$(FLOW_WORK)/cts.run: $(FLOW_WORK)/cts.key | $(FLOW_WORK)/place.done
	rm -f $@ $(FLOW_RESULTS)/4_*
	$(ORFS) do-4_1_cts
	$(ORFS) run RUN_SCRIPT=$(PTU_ROOT)/flow/hold_repair.tcl RUN_LOG_NAME_STEM=4_2_hold_repair \
		CORNERS=fast HOLD_ODB=$(FLOW_RESULTS)/4_1_cts.odb
	$(ORFS) do-4_cts
	touch $@

$(FLOW_WORK)/cts.done: $(FLOW_WORK)/cts.run $(FLOW_WORK)/check.key $(FLOW_WORK)/layout_check.key
	rm -f $@
	$(FLOW_CHECK) RUN_LOG_NAME_STEM=check_cts FLOW_STAGE=cts FLOW_ODB=$(FLOW_RESULTS)/4_cts.odb
	$(LAYOUT_CHECK) CORNERS=slow RUN_LOG_NAME_STEM=check_layout_cts FLOW_STAGE=cts FLOW_ODB=$(FLOW_RESULTS)/4_cts.odb
	$(LAYOUT_CHECK_FAST) RUN_LOG_NAME_STEM=check_layout_cts_fast FLOW_STAGE=cts FLOW_ODB=$(FLOW_RESULTS)/4_cts.odb
	ln -f $(FLOW_RESULTS)/4_cts.odb $(FLOW_WORK)/ptu_cts.odb
	touch $@

# GLOBAL ROUTE

# Global routing stops on overflow by itself, then repairs design and
# timing against its own parasitics.
$(FLOW_WORK)/grt.run: $(FLOW_WORK)/grt.key | $(FLOW_WORK)/cts.done
	rm -f $@ $(FLOW_RESULTS)/5_1_* $(FLOW_RESULTS)/route.guide
	$(ORFS) do-5_1_grt
	touch $@

$(FLOW_WORK)/grt.done: $(FLOW_WORK)/grt.run $(FLOW_WORK)/check.key $(FLOW_WORK)/layout_check.key
	rm -f $@
	$(FLOW_CHECK) RUN_LOG_NAME_STEM=check_grt FLOW_STAGE=grt FLOW_ODB=$(FLOW_RESULTS)/5_1_grt.odb
	$(LAYOUT_CHECK) CORNERS=slow RUN_LOG_NAME_STEM=check_layout_grt FLOW_STAGE=grt FLOW_ODB=$(FLOW_RESULTS)/5_1_grt.odb
	$(LAYOUT_CHECK_FAST) RUN_LOG_NAME_STEM=check_layout_grt_fast FLOW_STAGE=grt FLOW_ODB=$(FLOW_RESULTS)/5_1_grt.odb
	ln -f $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_WORK)/ptu_grt.odb
	touch $@

# DETAILED ROUTE AND FILLER CELLS

$(FLOW_WORK)/route.run: $(FLOW_WORK)/route.key | $(FLOW_WORK)/grt.done
	rm -f $@ $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_4_* $(FLOW_RESULTS)/5_route.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_3_route_unrepaired.odb
	touch $@

$(FLOW_WORK)/route.done: $(FLOW_WORK)/route.run $(FLOW_WORK)/check.key $(FLOW_WORK)/layout_check.key
	rm -f $@
	$(FLOW_CHECK) RUN_LOG_NAME_STEM=check_route FLOW_STAGE=route FLOW_ODB=$(FLOW_RESULTS)/5_3_route_unrepaired.odb
	$(LAYOUT_CHECK) CORNERS=slow RUN_LOG_NAME_STEM=check_layout_route FLOW_STAGE=route FLOW_ODB=$(FLOW_RESULTS)/5_3_route_unrepaired.odb
	$(LAYOUT_CHECK_FAST) RUN_LOG_NAME_STEM=check_layout_route_fast FLOW_STAGE=route FLOW_ODB=$(FLOW_RESULTS)/5_3_route_unrepaired.odb
	touch $@

# REPAIR ON THE ROUTED LAYOUT

# Setup at the slow corner against the routed layout's own extraction, by
# SLVT swaps that keep the routing (repair.tcl). Hold endpoints below
# REPAIR_HOLD_TARGET and pins above REPAIR_SLEW_TARGET are then listed at
# each corner in a session of its own, and hold_eco.tcl buffers them and
# routes the block again (every net with REPAIR_ROUTE_ALL=1). A last setup
# session swaps once more on the new route. The whole route moves hold at
# the SRAM inputs by more than the target (close-5 ECO level: a write-data
# pin at 10 ps or more before it read -0.4 ps after it), so a last pass
# lists each corner again and swaps the cells on the paths to pins below
# REPAIR_HOLD_TARGET_AFTER to RVT. The result replaces 5_route.odb, which
# the fill stage reads.
REPAIR_SETUP_MARGIN ?= 5
REPAIR_HOLD_TARGET ?= 10
REPAIR_HOLD_TARGET_AFTER ?= 5
REPAIR_SLEW_TARGET ?= 290
REPAIR_ROUTE_ALL ?= 1
REPAIR_SIZE ?= 0

# The repair steps, shared with the ECO level: $(1) runs ORFS in the
# level's work folder, $(2) is its results folder, $(3) the routed input
# and $(4) the repaired output.
define repair_steps
	rm -f $(2)/5_4_* $(2)/../../../../reports/asap7/ptu/base/eco_route_hold*
	$(1) run RUN_SCRIPT=$(PTU_ROOT)/flow/repair.tcl RUN_LOG_NAME_STEM=5_4_repair_setup \
		CORNERS=slow REPAIR_KIND=setup REPAIR_SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) REPAIR_SKEW_LIST=$(2)/5_4_skew.txt \
		$(if $(filter 1,$(REPAIR_SIZE)),REPAIR_SIZE_LIST=$(2)/5_4_size.txt) \
		REPAIR_INPUT_ODB=$(3) REPAIR_OUTPUT_ODB=$(2)/5_4_repair_setup.odb
	$(1) run RUN_SCRIPT=$(PTU_ROOT)/flow/repair.tcl RUN_LOG_NAME_STEM=5_4_repair_hold_fast \
		CORNERS=fast REPAIR_KIND=hold_fast $(call repair_lists,$(2)) REPAIR_HOLD_LIST=$(2)/5_4_hold_fast.txt \
		REPAIR_SLEW_LIST=$(2)/5_4_slew_fast.txt REPAIR_INPUT_ODB=$(2)/5_4_repair_setup.odb
	$(1) run RUN_SCRIPT=$(PTU_ROOT)/flow/repair.tcl RUN_LOG_NAME_STEM=5_4_repair_hold_slow \
		CORNERS=slow REPAIR_KIND=hold_slow $(call repair_lists,$(2)) REPAIR_HOLD_LIST=$(2)/5_4_hold_slow.txt \
		REPAIR_SLEW_LIST=$(2)/5_4_slew_slow.txt REPAIR_INPUT_ODB=$(2)/5_4_repair_setup.odb
	$(1) run RUN_SCRIPT=$(PTU_ROOT)/flow/hold_eco.tcl RUN_LOG_NAME_STEM=5_4_repair_hold \
		CORNERS=fast $(call repair_lists,$(2)) REPAIR_ROUTE_ALL=$(REPAIR_ROUTE_ALL) \
		REPAIR_INPUT_ODB=$(2)/5_4_repair_setup.odb REPAIR_OUTPUT_ODB=$(2)/5_4_repair_hold.odb
	$(1) run RUN_SCRIPT=$(PTU_ROOT)/flow/repair.tcl RUN_LOG_NAME_STEM=5_4_repair_setup_after \
		CORNERS=slow REPAIR_KIND=setup REPAIR_SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) \
		REPAIR_INPUT_ODB=$(2)/5_4_repair_hold.odb REPAIR_OUTPUT_ODB=$(2)/5_4_repair_setup_after.odb
	$(1) run RUN_SCRIPT=$(PTU_ROOT)/flow/repair.tcl RUN_LOG_NAME_STEM=5_4_repair_hold_fast_after \
		CORNERS=fast REPAIR_KIND=hold_fast $(call repair_lists_after,$(2)) REPAIR_HOLD_LIST=$(2)/5_4_after_hold_fast.txt \
		REPAIR_SLEW_LIST=$(2)/5_4_after_slew_fast.txt REPAIR_INPUT_ODB=$(2)/5_4_repair_setup_after.odb
	$(1) run RUN_SCRIPT=$(PTU_ROOT)/flow/repair.tcl RUN_LOG_NAME_STEM=5_4_repair_hold_slow_after \
		CORNERS=slow REPAIR_KIND=hold_slow $(call repair_lists_after,$(2)) REPAIR_HOLD_LIST=$(2)/5_4_after_hold_slow.txt \
		REPAIR_SLEW_LIST=$(2)/5_4_after_slew_slow.txt REPAIR_INPUT_ODB=$(2)/5_4_repair_setup_after.odb
	$(1) run RUN_SCRIPT=$(PTU_ROOT)/flow/repair.tcl RUN_LOG_NAME_STEM=5_4_repair_hold_swap \
		CORNERS=slow REPAIR_KIND=hold_swap REPAIR_SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) $(call repair_lists_after,$(2)) \
		REPAIR_INPUT_ODB=$(2)/5_4_repair_setup_after.odb REPAIR_OUTPUT_ODB=$(4)
endef
repair_lists = REPAIR_HOLD_TARGET=$(REPAIR_HOLD_TARGET) REPAIR_SLEW_TARGET=$(REPAIR_SLEW_TARGET) \
	REPAIR_HOLD_FAST=$(1)/5_4_hold_fast.txt REPAIR_HOLD_SLOW=$(1)/5_4_hold_slow.txt \
	REPAIR_SLEW_FAST=$(1)/5_4_slew_fast.txt REPAIR_SLEW_SLOW=$(1)/5_4_slew_slow.txt \
	REPAIR_HOLD_PLAN=$(1)/5_4_hold_plan.txt REPAIR_SIZE_LIST=$(1)/5_4_size.txt REPAIR_SKEW_LIST=$(1)/5_4_skew.txt
# The pass after the whole route lists the hold endpoints that it left
# below REPAIR_HOLD_TARGET_AFTER at either corner, and slows the cells on
# their paths to RVT where setup has room (repair.tcl, hold_swap). It moves
# no wire, so the route stands; a layout that needs nothing is passed on
# unchanged. Its slew lists are written but not used: a slew buffer would
# need a route (a partial route of 17 nets for 2 hold buffers and 1 slew
# buffer on the close-5 ECO layout left 18 violations after 28 minutes).
repair_lists_after = REPAIR_HOLD_TARGET=$(REPAIR_HOLD_TARGET_AFTER) REPAIR_SLEW_TARGET=$(REPAIR_SLEW_TARGET) \
	REPAIR_HOLD_FAST=$(1)/5_4_after_hold_fast.txt REPAIR_HOLD_SLOW=$(1)/5_4_after_hold_slow.txt \
	REPAIR_SLEW_FAST=$(1)/5_4_after_slew_fast.txt REPAIR_SLEW_SLOW=$(1)/5_4_after_slew_slow.txt \
	REPAIR_HOLD_PLAN=$(1)/5_4_after_hold_plan.txt REPAIR_SIZE_LIST=$(1)/5_4_after_size.txt \
	REPAIR_SKEW_LIST=$(1)/5_4_after_skew.txt

$(FLOW_WORK)/repair.run: $(FLOW_WORK)/repair.key | $(FLOW_WORK)/route.done
	rm -f $@
	$(call repair_steps,$(ORFS),$(FLOW_RESULTS),$(FLOW_RESULTS)/5_3_route_unrepaired.odb,$(FLOW_RESULTS)/5_4_repair.odb)
	cp $(FLOW_RESULTS)/5_4_repair.odb $(FLOW_RESULTS)/5_route.odb
	touch $@

$(FLOW_WORK)/repair.done: $(FLOW_WORK)/repair.run $(FLOW_WORK)/check.key $(FLOW_WORK)/layout_check.key
	rm -f $@
	$(FLOW_CHECK) RUN_LOG_NAME_STEM=check_repair FLOW_STAGE=repair FLOW_ODB=$(FLOW_RESULTS)/5_route.odb
	$(LAYOUT_CHECK) CORNERS=slow RUN_LOG_NAME_STEM=check_layout_repair FLOW_STAGE=repair FLOW_ODB=$(FLOW_RESULTS)/5_route.odb
	$(LAYOUT_CHECK_FAST) RUN_LOG_NAME_STEM=check_layout_repair_fast FLOW_STAGE=repair FLOW_ODB=$(FLOW_RESULTS)/5_route.odb
	ln -f $(FLOW_RESULTS)/5_route.odb $(FLOW_WORK)/ptu_routed.odb
	touch $@

# METAL FILL, FINAL REPORT AND GDS

$(FLOW_WORK)/final.run: $(FLOW_WORK)/final.key | $(FLOW_WORK)/repair.done
	rm -f $@ $(FLOW_RESULTS)/6_*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

$(FLOW_WORK)/final.done: $(FLOW_WORK)/final.run $(FLOW_WORK)/check.key $(FLOW_WORK)/layout_check.key
	rm -f $@
	$(FLOW_CHECK) RUN_LOG_NAME_STEM=check_final FLOW_STAGE=final FLOW_ODB=$(FLOW_RESULTS)/6_final.odb
	$(LAYOUT_CHECK) CORNERS=slow RUN_LOG_NAME_STEM=check_layout_final FLOW_STAGE=final FLOW_ODB=$(FLOW_RESULTS)/6_final.odb
	$(LAYOUT_CHECK_FAST) RUN_LOG_NAME_STEM=check_layout_final_fast FLOW_STAGE=final FLOW_ODB=$(FLOW_RESULTS)/6_final.odb
	ln -f $(FLOW_RESULTS)/6_final.odb $(FLOW_WORK)/ptu_final.odb
	touch $@

# CHECKS ON THE PLACED DESIGN

check-floorplan: $(FLOW_WORK)/place.done
	PTU_ODB=$(FLOW_WORK)/ptu_placed.odb PTU_FLOW_CONFIG=$(PTU_ROOT)/flow/config.mk \
		$(OPENROAD) -no_splash -exit -threads 1 $(PTU_ROOT)/scripts/check_floorplan.tcl

early: $(FLOW_WORK)/place.done
	cd $(PTU_ROOT) && signoff run signoff/ptu.toml --early $(FLOW_WORK)/ptu_placed.odb --out $(dir $(FLOW_WORK))signoff-early

# CLOCK TREE CHECK

# Insertion and skew per domain at the slow corner, on the latest database
# that has a tree. CLOCK_CHECK_ARGS can tighten the limits, for example
# CLOCK_CHECK_ARGS=CLOCK_SKEW_LIMIT=20.
CLOCK_CHECK_ODB ?= $(lastword $(wildcard $(addprefix $(FLOW_WORK)/,ptu_cts.odb ptu_grt.odb ptu_routed.odb ptu_final.odb)))
CLOCK_CHECK_ARGS ?=

check-clock-tree: $(FLOW_WORK)/cts.done
	$(ORFS) run RUN_SCRIPT=$(PTU_ROOT)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree \
		FLOW_ODB=$(CLOCK_CHECK_ODB) $(CLOCK_CHECK_ARGS)

# OUTLINE

# The die and core areas that 54% utilization gives for the synthesized
# netlist, as fixed in config.mk at RTL freeze.
outline: $(FLOW_WORK)/synth.done
	PTU_ODB=$(FLOW_WORK)/ptu_synth.odb UTILIZATION=54 ASPECT=1.6 MARGIN=2 PLACE_SITE=asap7sc7p5t \
		$(OPENROAD) -no_splash -exit -threads 1 $(PTU_ROOT)/scripts/outline.tcl
