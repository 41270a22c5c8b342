FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
VIEWS_BUILD ?= build/views
VIEWS_WORK := $(abspath $(VIEWS_BUILD))
VIEWS_THREADS ?= 2

.DELETE_ON_ERROR:

.PHONY: views $(foreach level,ptu ptu_eco ptu_meco,views-$(level) views-check-$(level) views-database-$(level))

# DATABASES BY LEVEL

# ptu is the frozen design as the flow leaves it, ptu_eco the same block
# after the ECO, and ptu_meco after the metal-only revision.
VIEWS_ODB_ptu ?= $(abspath $(FLOW_BUILD))/results/asap7/ptu/base/6_final.odb
VIEWS_GDS_ptu ?= $(abspath $(FLOW_BUILD))/results/asap7/ptu/base/6_final.gds
VIEWS_ODB_ptu_eco ?= $(abspath build/eco/flow)/results/asap7/ptu/base/6_final.odb
VIEWS_GDS_ptu_eco ?= $(abspath build/eco/flow)/results/asap7/ptu/base/6_final.gds
VIEWS_ODB_ptu_meco ?= $(abspath build/meco/flow)/results/asap7/ptu/base/6_final.odb
VIEWS_GDS_ptu_meco ?= $(abspath build/meco/flow)/results/asap7/ptu/base/6_final.gds

# With its default database, the ptu level first brings the flow up to date.
ifeq ($(origin VIEWS_ODB_ptu),file)
views_flow_ptu := $(abspath $(FLOW_BUILD))/final.done
endif

# make views builds the revisions as well once their databases exist. A
# level that is asked for by name (views-ptu_eco, or VIEWS_LEVELS=ptu_eco)
# and has no database stops make with an error.
VIEWS_LEVELS ?= ptu $(if $(wildcard $(VIEWS_ODB_ptu_eco)),ptu_eco) $(if $(wildcard $(VIEWS_ODB_ptu_meco)),ptu_meco)

views: $(addprefix views-,$(VIEWS_LEVELS))

# SESSIONS

# Each view is written by its own openroad session under the flow's
# settings, which give the platform's Liberty files by corner and the
# extraction rules.
VIEWS_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) run \
	DESIGN_CONFIG=$(VIEWS_ROOT)/flow/config.mk \
	PTU_ROOT=$(VIEWS_ROOT) \
	NUM_CORES=$(VIEWS_THREADS)

VIEWS_SDC = $(VIEWS_ROOT)/constraints/ptu.sdc $(VIEWS_ROOT)/constraints/ptu_scan.sdc
VIEWS_CHECKS = $(VIEWS_ROOT)/flow/views_check_abstract.tcl $(VIEWS_ROOT)/flow/views_check_netlist.tcl

VIEWS_FILES = ptu.gds ptu.lef ptu.v \
	ptu_slow.lib ptu_typical.lib ptu_fast.lib \
	ptu_slow.spef ptu_typical.spef ptu_fast.spef \
	ptu_func.sdc ptu_shift.sdc

# VIEWS OF ONE LEVEL

# $(1) is the level. A view is written again when the database, the
# constraints or its script change. The level is done once the checks have
# read every view back: the GDS against the flow's, the LEF and the three
# Liberty files against the database's ports, and the netlist with its SPEF
# and each mode's SDC.
define views_level
views_run_$(1) = $(VIEWS_RUN) WORK_HOME=$(VIEWS_WORK)/$(1)/work \
	VIEWS_LEVEL=$(1) VIEWS_DIR=$(VIEWS_WORK)/$(1) VIEWS_ODB=$(VIEWS_ODB_$(1))

views_check_$(1) = cmp $(VIEWS_GDS_$(1)) $(VIEWS_WORK)/$(1)/ptu.gds \
	&& $$(views_run_$(1)) RUN_SCRIPT=$(VIEWS_ROOT)/flow/views_check_abstract.tcl RUN_LOG_NAME_STEM=views_check_abstract \
	&& $$(views_run_$(1)) RUN_SCRIPT=$(VIEWS_ROOT)/flow/views_check_netlist.tcl RUN_LOG_NAME_STEM=views_check_func VIEWS_MODE=func \
	&& $$(views_run_$(1)) RUN_SCRIPT=$(VIEWS_ROOT)/flow/views_check_netlist.tcl RUN_LOG_NAME_STEM=views_check_shift VIEWS_MODE=shift

views-$(1): $(VIEWS_WORK)/$(1)/views.done

views-database-$(1):
	@test -f $(VIEWS_ODB_$(1)) || { echo "views: level $(1) has no database $(VIEWS_ODB_$(1))"; exit 1; }
	@test -f $(VIEWS_GDS_$(1)) || { echo "views: level $(1) has no GDS $(VIEWS_GDS_$(1))"; exit 1; }
	@mkdir -p $(VIEWS_WORK)/$(1)/work

$(VIEWS_WORK)/$(1)/ptu.gds: $(wildcard $(VIEWS_GDS_$(1))) $(views_flow_$(1)) | views-database-$(1)
	cp $(VIEWS_GDS_$(1)) $$@

$(VIEWS_WORK)/$(1)/ptu.lef $(VIEWS_WORK)/$(1)/ptu.v &: $(wildcard $(VIEWS_ODB_$(1))) $(views_flow_$(1)) $(VIEWS_ROOT)/flow/views_layout.tcl | views-database-$(1)
	$$(views_run_$(1)) RUN_SCRIPT=$(VIEWS_ROOT)/flow/views_layout.tcl RUN_LOG_NAME_STEM=views_layout

$(addprefix $(VIEWS_WORK)/$(1)/,ptu_slow.spef ptu_typical.spef ptu_fast.spef) &: $(wildcard $(VIEWS_ODB_$(1))) $(views_flow_$(1)) $(VIEWS_ROOT)/flow/views_extract.tcl | views-database-$(1)
	$$(views_run_$(1)) RUN_SCRIPT=$(VIEWS_ROOT)/flow/views_extract.tcl RUN_LOG_NAME_STEM=views_extract

$(VIEWS_WORK)/$(1)/ptu_%.lib: $(VIEWS_WORK)/$(1)/ptu_%.spef $(VIEWS_SDC) $(VIEWS_ROOT)/flow/views_liberty.tcl | views-database-$(1)
	$$(views_run_$(1)) RUN_SCRIPT=$(VIEWS_ROOT)/flow/views_liberty.tcl RUN_LOG_NAME_STEM=views_liberty_$$* VIEWS_CORNER=$$*

$(VIEWS_WORK)/$(1)/ptu_func.sdc $(VIEWS_WORK)/$(1)/ptu_shift.sdc: $(VIEWS_WORK)/$(1)/ptu_%.sdc: $(VIEWS_WORK)/$(1)/ptu_slow.spef $(VIEWS_SDC) $(VIEWS_ROOT)/flow/views_sdc.tcl | views-database-$(1)
	$$(views_run_$(1)) RUN_SCRIPT=$(VIEWS_ROOT)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$* VIEWS_MODE=$$*

$(VIEWS_WORK)/$(1)/views.done: $(addprefix $(VIEWS_WORK)/$(1)/,$(VIEWS_FILES)) $(VIEWS_CHECKS)
	rm -f $$@
	$$(views_check_$(1))
	touch $$@

# The checks alone, on the views as they stand.
views-check-$(1): | views-database-$(1)
	$$(views_check_$(1))
endef

$(foreach level,ptu ptu_eco ptu_meco,$(eval $(call views_level,$(level))))
