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

# The SDC's flow mode: func, with scan_en left free so that hold repair
# sees the shift paths too. Sign-off times func and shift apart.
export SIGNOFF_MODE = flow

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LIBRARIES AND CORNERS

# LVT comes first, so flops, clock gates and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Every stage estimates wires with the values fitted to sign-off's
# extraction of pass-2 instead of the platform's.
export LAYER_PARASITICS_FILE = $(PTU_FLOW_DIR)/layer_rc.tcl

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

# The outline is fixed at RTL freeze. scripts/outline.tcl computed these two
# lines from the frozen netlist's synthesized database: 6,880.5 um2 of
# standard cells and 14,044.8 um2 of macros at 54% of the core, a die 1.6
# times as tall as it is wide, and a 2 um margin, on the site and row grid
# (make outline prints them again).
export DIE_AREA = 0 0 158.976 254.340
export CORE_AREA = 2.052 2.160 156.924 252.180

export FOOTPRINT_TCL = $(PTU_FLOW_DIR)/pins.tcl
# The revision ties are made dont_touch before dead-logic removal.
export PRE_FLOORPLAN_TCL = $(PTU_FLOW_DIR)/revision_ties.tcl
export POST_FLOORPLAN_TCL = $(PTU_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PTU_FLOW_DIR)/macros.tcl

export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

export PDN_TCL = $(PTU_FLOW_DIR)/pdn.tcl

# PLACEMENT

# Slew and capacitance are repaired with a margin against the placement
# estimate. Without it, 130 pins of long high-fanout nets were up to 17%
# over the 320 ps slew limit once the layout was extracted (run pass-1).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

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

# Eight scan chains are stitched by location, with a lockup latch where a
# chain passes from axi_clk to clk. The ECO's spare gates are placed in the
# four port bands of the rule-lane region.
export SCAN_STITCH_TCL ?= $(PTU_FLOW_DIR)/scan_stitch.tcl
export SPARE_GATES_TCL ?= $(PTU_FLOW_DIR)/spare_gates.tcl

export SKIP_REPORT_METRICS = 1

# CLOCK TREE

# The tree is the project's own (clock_tree.tcl): a trunk from the clock pin
# to the centre, a buffer a quadrant, region buffers and taps, and leaves of
# at most 24 flops, each gated cluster on its own copy of its clock gate.
# The hook leaves the tree builder no clock net to buffer, so CTS_ARGS only
# replaces the stock flags.
export CTS_ARGS = -buf_list BUFx16f_ASAP7_75t_L
export PRE_CTS_TCL = $(PTU_FLOW_DIR)/clock_tree.tcl

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PTU_FLOW_DIR)/post_cts.tcl

# Hold is repaired to 10 ps, to cover the step from estimated to extracted
# parasitics (7 to 13 ps optimistic before routing) and the few
# picoseconds that a block loses when timed flat.
export HOLD_SLACK_MARGIN = 10

# ROUTING

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Design and setup are repaired again after global routing, against its
# parasitics, to recover what the routes add to the placement estimate.
# Hold is left to sessions with the fast corner alone (flow.mk).
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(PTU_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PTU_FLOW_DIR)/post_global_route.tcl

export POST_FILLCELL_TCL = $(PTU_FLOW_DIR)/post_fillcell.tcl

# FINAL REPORT

export PRE_FINAL_REPORT_TCL = $(PTU_FLOW_DIR)/final_report.tcl
