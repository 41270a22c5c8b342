FLOW_HOME ?= /opt/orfs/flow
PTU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD ?= build/flow
FLOW_WORK := $(abspath $(FLOW_BUILD))
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/ptu/base
FLOW_THREADS ?= 8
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

.PHONY: synth floorplan place early check-floorplan flow-content

synth: $(FLOW_WORK)/synth.done
floorplan: $(FLOW_WORK)/floorplan.done
place: $(FLOW_WORK)/place.done

.DELETE_ON_ERROR:

# CONTENT KEYS

# A stage runs again only when the content of its inputs, or of the stage
# before it, has changed. Each key is rewritten only when its hash moves, so
# make sees a new time stamp only then. The checks after each stage have a
# key of their own, so that a change to them does not rebuild the stage.
define content_key
	@mkdir -p $(dir $@)
	@( echo '$(RTL_FILES) $(FLOW_DONT_USE) $(FLOW_THREADS)'; cat $(filter-out flow-content,$^) ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

flow-content:

$(FLOW_WORK)/synth.key: $(RTL_FILES) $(PTU_ROOT)/design.json $(SDC_FILES) $(FLOW_SETTINGS) flow-content
	$(content_key)

$(FLOW_WORK)/floorplan.key: $(FLOW_WORK)/synth.key $(addprefix $(PTU_ROOT)/flow/,pins.tcl scan_swap.tcl macros.tcl pdn.tcl) flow-content
	$(content_key)

$(FLOW_WORK)/place.key: $(FLOW_WORK)/floorplan.key $(addprefix $(PTU_ROOT)/flow/,place_regions.tcl post_global_place.tcl post_detail_place.tcl) flow-content
	$(content_key)

$(FLOW_WORK)/check.key: $(PTU_ROOT)/flow/check_stage.tcl $(SDC_FILES) flow-content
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

# CHECKS ON THE PLACED DESIGN

check-floorplan: $(FLOW_WORK)/place.done
	PTU_ODB=$(FLOW_WORK)/ptu_placed.odb PTU_FLOW_CONFIG=$(PTU_ROOT)/flow/config.mk \
		$(OPENROAD) -no_splash -exit -threads 1 $(PTU_ROOT)/scripts/check_floorplan.tcl

early: $(FLOW_WORK)/place.done
	cd $(PTU_ROOT) && signoff run signoff/ptu.toml --early $(FLOW_WORK)/ptu_placed.odb --out $(dir $(FLOW_WORK))signoff-early
