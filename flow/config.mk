# DESIGN

PTU_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PTU_FLOW_DIR = $(PTU_ROOT)/flow
export PTU_ROOT PTU_FLOW_DIR

export PLATFORM = asap7
export DESIGN_NAME = ptu
export DESIGN_NICKNAME = ptu

export VERILOG_FILES ?= $(addprefix $(PTU_ROOT)/,$(shell $(or $(PYTHON_EXE),python3) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PTU_ROOT)/design.json))

# The flow reads one SDC. flow.mk writes a small file that sources the two
# committed ones, so that the flow and sign-off read the same constraints.
export PTU_SDC_FILES = $(PTU_ROOT)/constraints/ptu.sdc $(PTU_ROOT)/constraints/ptu_scan.sdc
export SDC_FILE ?= $(PTU_ROOT)/build/flow/ptu_flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LIBRARIES AND CORNERS

# LVT comes first, so flops, clock gates and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS

export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 833

# The full-adder map is left empty and synth skips its own ABC pass, so that
# adders and comparators are mapped once, by ABC's speed script against the
# 833 ps period, rather than to chains of FAx1 and HAxp5.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# FLOORPLAN

export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 2

export FOOTPRINT_TCL = $(PTU_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PTU_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PTU_FLOW_DIR)/macros.tcl

export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

export PDN_TCL = $(PTU_FLOW_DIR)/pdn.tcl

# PLACEMENT

export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PTU_FLOW_DIR)/place_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(PTU_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PTU_FLOW_DIR)/post_detail_place.tcl

# The routability passes added a minute and a half to the placer's four and
# ended short of their target (GPL-0089), so they are left off to keep the
# flow through placement within the time that CI allows. Congestion is
# judged at global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0

# Eight scan chains are stitched by location, and the spare-gate bank is
# placed in the rule-lane region, from these two scripts once they exist.
export SCAN_STITCH_TCL ?=
export SPARE_GATES_TCL ?=

export SKIP_REPORT_METRICS = 1

# CLOCK TREE

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PTU_FLOW_DIR)/post_cts.tcl

# ROUTING

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
