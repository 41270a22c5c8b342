# LAYOUT OF THE FUNCTIONAL ECO

ECO_WORK = $(abspath $(ECO_FLOW))
ECO_RESULTS = $(ECO_WORK)/results/asap7/ptu/base
ECO_STAGES = $(ECO_WORK)/eco
ECO_FROZEN_SYNTH ?= $(dir $(ECO_START))1_synth.v
ECO_START_SDC ?= $(basename $(ECO_START)).sdc
ECO_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)
ECO_REROUTE_NEIGHBOURS ?= 1
ECO_ROUTE_ALL ?= 1
ECO_BUFFER ?= BUFx4_ASAP7_75t_R

# Spare gates are not taken by default. On close-4 the cones took 64 spares
# in the rule-lane region, and routing their freed tie nets and the new nets
# there left 215 violations that the router did not clear. Without spares
# the same patch routed clean. ECO_SPARE_RADIUS (um) lets a spare within that
# distance of a new cell's place stand in for it.
ECO_SPARE_RADIUS ?= 0

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PTU_ROOT)/flow/config.mk \
	PTU_ROOT=$(PTU_ROOT) \
	WORK_HOME=$(ECO_WORK) \
	SDC_FILE=$(ECO_WORK)/ptu_flow.sdc \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: eco eco-cones eco-route eco-final

eco: eco-synth
	$(MAKE) --no-print-directory eco-final

eco-cones: $(ECO_RESULTS)/5_eco_cones.odb
eco-route: $(ECO_RESULTS)/5_route.odb
eco-final: $(ECO_RESULTS)/6_final.gds

# CONES

# The start database's netlist and places are written out, and cones.py
# compares the two syntheses and plans the patch, which cones_apply.tcl
# makes, legalizes and sizes.
$(ECO_STAGES)/layout.v: $(ECO_START) $(PTU_ROOT)/eco/cones_dump.tcl
	mkdir -p $(ECO_STAGES)
	ECO_START_ODB=$(abspath $(ECO_START)) ECO_LAYOUT_NETLIST=$@ ECO_LAYOUT_PLACES=$(ECO_STAGES)/layout.txt \
		$(OPENROAD) -no_splash -exit -threads 1 $(PTU_ROOT)/eco/cones_dump.tcl

# The revision field changes as the RTL patch asks (REVISION of ptu_regs.v,
# old and new), and the rewire of its D nets is proved against the patched
# synthesis.
revision_change = $(shell sed -n "s/^[-+] *\.REVISION *(8'h\([0-9a-fA-F]*\)).*/\1/p" $(1) | paste -sd: -)
ECO_REVISION ?= $(call revision_change,$(PTU_ROOT)/eco/rtl.patch)

$(ECO_STAGES)/plan.txt: $(ECO_STAGES)/layout.v $(ECO_RESULTS)/1_synth.v $(ECO_FROZEN_SYNTH) $(addprefix $(PTU_ROOT)/eco/,cones.py rtl.patch)
	$(PYTHON_EXE) $(PTU_ROOT)/eco/cones.py --frozen $(ECO_FROZEN_SYNTH) --patched $(ECO_RESULTS)/1_synth.v \
		--layout $(ECO_STAGES)/layout.v --places $(ECO_STAGES)/layout.txt --liberty $(ECO_LIBERTY) \
		--repeater $(ECO_BUFFER) --spare-radius $(ECO_SPARE_RADIUS) --revision "$(ECO_REVISION)" \
		--plan $@ --report $(ECO_STAGES)/cones.rpt

$(ECO_RESULTS)/5_eco_cones.odb: $(ECO_STAGES)/plan.txt $(addprefix $(PTU_ROOT)/,eco/cones_apply.tcl eco/sizing.tcl eco/revision_field.tcl flow/reroute.tcl flow/layer_rc.tcl)
	$(ECO_ORFS) run RUN_SCRIPT=$(PTU_ROOT)/eco/cones_apply.tcl RUN_LOG_NAME_STEM=5_eco_cones \
		ECO_START_ODB=$(abspath $(ECO_START)) ECO_PLAN=$< ECO_NETS=$(ECO_STAGES)/nets.txt ECO_CONES_ODB=$@ \
		ECO_ISOLATION_BUFFER=$(ECO_BUFFER)

# ROUTE

# The changed nets are routed again, then the new paths are timed on the
# routed layout's extraction and the cells on failing ones swapped to a
# faster threshold voltage.
$(ECO_RESULTS)/5_eco_route.odb: $(ECO_RESULTS)/5_eco_cones.odb $(addprefix $(PTU_ROOT)/,eco/route.tcl flow/reroute.tcl)
	$(ECO_ORFS) run RUN_SCRIPT=$(PTU_ROOT)/eco/route.tcl RUN_LOG_NAME_STEM=5_eco_route \
		ECO_CONES_ODB=$< ECO_PLAN=$(ECO_STAGES)/plan.txt ECO_NETS=$(ECO_STAGES)/nets.txt \
		ECO_ROUTED_ODB=$@ ECO_REROUTE_NEIGHBOURS=$(ECO_REROUTE_NEIGHBOURS) ECO_ROUTE_ALL=$(ECO_ROUTE_ALL)

$(ECO_STAGES)/swaps.txt: $(ECO_RESULTS)/5_eco_route.odb $(addprefix $(PTU_ROOT)/,eco/route_repair.tcl eco/sizing.tcl flow/extraction.tcl)
	$(ECO_ORFS) run RUN_SCRIPT=$(PTU_ROOT)/eco/route_repair.tcl RUN_LOG_NAME_STEM=5_eco_repair \
		ECO_ROUTED_ODB=$< ECO_PLAN=$(ECO_STAGES)/plan.txt ECO_SWAPS=$@

$(ECO_RESULTS)/5_eco_finish.odb: $(ECO_RESULTS)/5_eco_route.odb $(ECO_STAGES)/swaps.txt $(PTU_ROOT)/eco/route_finish.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(PTU_ROOT)/eco/route_finish.tcl RUN_LOG_NAME_STEM=5_eco_finish \
		ECO_ROUTED_ODB=$< ECO_SWAPS=$(ECO_STAGES)/swaps.txt ECO_ROUTE_ODB=$@

# REPAIR

# The frozen design's repair steps (flow.mk) on the ECO's route: setup
# swaps, hold and slew buffers with a new route of the block, and swaps
# once more.
$(ECO_RESULTS)/5_eco_repair.odb: $(ECO_RESULTS)/5_eco_finish.odb $(REPAIR_SCRIPTS)
	$(call repair_steps,$(ECO_ORFS),$(ECO_RESULTS),$<,$@)

# SLEW

# The repair's last route can leave pins over its slew target, and its
# last pass only lists them. Their drivers step to a faster threshold
# voltage, picked at the slow corner, checked for hold at the fast one in
# a session of its own, and swapped on the routed database. In release
# 1.2 one flop output, left at 320.2 ps on a 78 um net, failed sign-off.
ECO_SLEW_TARGET ?= $(REPAIR_SLEW_TARGET)
ECO_SLEW = $(ECO_ORFS) run RUN_SCRIPT=$(PTU_ROOT)/eco/slew.tcl ECO_SLEW_INPUT_ODB=$(ECO_RESULTS)/5_eco_repair.odb \
	ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) REPAIR_SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) \
	REPAIR_HOLD_TARGET_AFTER=$(REPAIR_HOLD_TARGET_AFTER)

$(ECO_STAGES)/slew_picked.txt: $(ECO_RESULTS)/5_eco_repair.odb $(addprefix $(PTU_ROOT)/,eco/slew.tcl flow/extraction.tcl)
	$(ECO_SLEW) RUN_LOG_NAME_STEM=5_eco_slew_pick CORNERS=slow ECO_SLEW_STEP=pick ECO_SLEW_PICKED=$@

$(ECO_STAGES)/slew_swaps.txt: $(ECO_STAGES)/slew_picked.txt $(PTU_ROOT)/eco/slew.tcl
	$(ECO_SLEW) RUN_LOG_NAME_STEM=5_eco_slew_hold CORNERS=fast ECO_SLEW_STEP=hold ECO_SLEW_PICKED=$< ECO_SLEW_SWAPS=$@

$(ECO_RESULTS)/5_route.odb: $(ECO_STAGES)/slew_swaps.txt $(PTU_ROOT)/eco/slew.tcl
	$(ECO_SLEW) RUN_LOG_NAME_STEM=5_eco_slew_apply CORNERS=slow ECO_SLEW_STEP=apply ECO_SLEW_SWAPS=$< ECO_SLEW_OUTPUT_ODB=$@
	cp $(ECO_START_SDC) $(ECO_RESULTS)/5_route.sdc

# FILL, FINAL REPORT AND GDS

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
