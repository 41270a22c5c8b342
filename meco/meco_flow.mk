# LAYOUT OF THE METAL-ONLY REVISION

MECO_WORK = $(abspath $(MECO_FLOW))
MECO_RESULTS = $(MECO_WORK)/results/asap7/ptu/base
MECO_STAGES = $(MECO_WORK)/meco
MECO_START ?= $(ECO_ODB)
MECO_START_SYNTH ?= $(dir $(MECO_START))1_synth.v
MECO_START_SDC ?= $(dir $(MECO_START))5_route.sdc
MECO_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

MECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PTU_ROOT)/flow/config.mk \
	PTU_ROOT=$(PTU_ROOT) \
	WORK_HOME=$(MECO_WORK) \
	SDC_FILE=$(MECO_WORK)/ptu_flow.sdc \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: meco meco-final meco-timing meco-check-macros

meco: meco-synth
	$(MAKE) --no-print-directory meco-final

meco-final: $(MECO_RESULTS)/6_final.gds $(MECO_STAGES)/timing.txt $(MECO_STAGES)/bands.png

# PLAN

# The start database's netlist is compared with the two syntheses, and
# plan.py picks the spare gates that make it compute the revised logic,
# proves the result with ABC and lists the pins to rewire.
$(MECO_STAGES)/layout.v: $(MECO_START) $(PTU_ROOT)/eco/cones_dump.tcl
	mkdir -p $(MECO_STAGES)
	ECO_START_ODB=$(abspath $(MECO_START)) ECO_LAYOUT_NETLIST=$@ ECO_LAYOUT_PLACES=$(MECO_STAGES)/layout.txt \
		$(OPENROAD) -no_splash -exit -threads 1 $(PTU_ROOT)/eco/cones_dump.tcl

# The revision bits that change are those of the REVISION hunk of the
# revision's RTL patch. plan.py moves their flops' D nets to the other tie
# of each pair and proves them with the rest.
MECO_REVISION ?= $(call revision_change,$(PTU_ROOT)/meco/rtl.patch)

$(MECO_STAGES)/plan.txt: $(MECO_STAGES)/layout.v $(MECO_RESULTS)/1_synth.v $(MECO_START_SYNTH) $(addprefix $(PTU_ROOT)/,meco/plan.py meco/rtl.patch eco/cones.py)
	$(PYTHON_EXE) $(PTU_ROOT)/meco/plan.py --frozen $(MECO_START_SYNTH) --patched $(MECO_RESULTS)/1_synth.v \
		--layout $(MECO_STAGES)/layout.v --places $(MECO_STAGES)/layout.txt --liberty $(ECO_LIBERTY) \
		--revision "$(MECO_REVISION)" --plan $@.new --report $(MECO_STAGES)/plan.rpt
	mv $@.new $@

# REWIRING AND ROUTE

# The spares' pins and the moved revision D pins are rewired in the
# database, and the nets that changed lose their wires. The branches of the
# tie nets that led to the taken inputs or to a moved D pin are cut from
# the DEF, every other net is held as it is, and the changed nets alone are
# routed in a scratch session. Their wires are then spliced into the DEF,
# which is read back as the new database.
$(MECO_STAGES)/edit.def: $(MECO_STAGES)/plan.txt $(addprefix $(PTU_ROOT)/,meco/apply.tcl eco/revision_field.tcl)
	PTU_ROOT=$(PTU_ROOT) MECO_START_ODB=$(abspath $(MECO_START)) MECO_PLAN=$< MECO_NETS=$(MECO_STAGES)/nets.txt \
		MECO_EDIT_ODB=$(MECO_STAGES)/edit.odb MECO_EDIT_DEF=$@.new \
		$(OPENROAD) -no_splash -exit -threads 1 $(PTU_ROOT)/meco/apply.tcl
	mv $@.new $@

# A tie net whose wire passes through a taken pin would fall apart once
# that branch is cut. It loses its whole wire instead and joins the nets
# to route (nets_to_route.txt), as the start database of run release-1.3
# required for one tie net.
$(MECO_STAGES)/cut.def $(MECO_STAGES)/nets_to_route.txt &: $(MECO_STAGES)/edit.def $(PTU_ROOT)/meco/wires.py
	$(PYTHON_EXE) $(PTU_ROOT)/meco/wires.py cut --def $< --nets $(MECO_STAGES)/nets.txt --lef $(MECO_TECH_LEF) \
		--out $(MECO_STAGES)/cut.def.new --route-out $(MECO_STAGES)/nets_to_route.txt
	mv $(MECO_STAGES)/cut.def.new $(MECO_STAGES)/cut.def

# The route session holds every other net as special wiring, and the
# detailed router does not hold its new wires to every rule against those
# (corner spacing on M3 in trial meco-1). finish.tcl checks the rules
# around the new wires on the layout read back. A violation there becomes a
# keep-out, or, where a keep-out would cover a rerouted net's pin, its held
# signal net joins the route (added_nets.txt). The nets that broke a rule
# are routed again while the others keep their wires, four routes at most. The start database already
# holds its fill, so the stock fill step is left out and the database read
# back is the fill stage's result.
$(MECO_RESULTS)/6_1_fill.odb: $(MECO_STAGES)/cut.def $(MECO_STAGES)/nets_to_route.txt $(addprefix $(PTU_ROOT)/meco/,route.tcl wires.py finish.tcl keep_outs.tcl)
	rm -f $@ $@.new $(MECO_STAGES)/keep_outs.txt $(MECO_STAGES)/added_nets.txt $(MECO_STAGES)/route_*.txt
	touch $(MECO_STAGES)/keep_outs.txt
	cp $< $(MECO_STAGES)/current.def
	grep '^route ' $(MECO_STAGES)/nets_to_route.txt > $(MECO_STAGES)/route_1.txt
	for attempt in 1 2 3 4; do \
	  $(PYTHON_EXE) $(PTU_ROOT)/meco/wires.py patches --def $(MECO_STAGES)/current.def --nets $(MECO_STAGES)/route_$$attempt.txt \
	    --lef $(MECO_TECH_LEF) --out $(MECO_STAGES)/patches.txt || exit 1; \
	  $(MECO_ORFS) run RUN_SCRIPT=$(PTU_ROOT)/meco/route.tcl RUN_LOG_NAME_STEM=5_meco_route_$$attempt \
	    MECO_CUT_DEF=$(MECO_STAGES)/current.def MECO_NETS=$(MECO_STAGES)/route_$$attempt.txt \
	    MECO_PATCHES=$(MECO_STAGES)/patches.txt MECO_KEEP_OUTS=$(MECO_STAGES)/keep_outs.txt \
	    MECO_ROUTED_DEF=$(MECO_STAGES)/routed.def || exit 1; \
	  $(PYTHON_EXE) $(PTU_ROOT)/meco/wires.py splice --def $(MECO_STAGES)/current.def --nets $(MECO_STAGES)/route_$$attempt.txt \
	    --lef $(MECO_TECH_LEF) --routed $(MECO_STAGES)/routed.def --out $(MECO_STAGES)/final.def || exit 1; \
	  $(MECO_ORFS) run RUN_SCRIPT=$(PTU_ROOT)/meco/finish.tcl RUN_LOG_NAME_STEM=5_meco_finish_$$attempt \
	    MECO_FINAL_DEF=$(MECO_STAGES)/final.def MECO_NETS=$(MECO_STAGES)/nets_to_route.txt \
	    MECO_KEEP_OUTS=$(MECO_STAGES)/keep_outs.txt MECO_ADDED_NETS=$(MECO_STAGES)/added_nets.txt MECO_FAILED_NETS=$(MECO_STAGES)/route_$$((attempt + 1)).txt \
	    MECO_FILL_ODB=$@.new; \
	  if [ -f $@.new ]; then mv $@.new $@; echo "meco: route clean in attempt $$attempt"; exit 0; fi; \
	  if [ ! -s $(MECO_STAGES)/route_$$((attempt + 1)).txt ]; then echo "FAIL: meco finish stopped without a violation list"; exit 1; fi; \
	  cp $(MECO_STAGES)/final.def $(MECO_STAGES)/current.def; \
	done; \
	echo "FAIL: the changed nets still break a rule after four routes (see $(MECO_STAGES)/keep_outs.txt)"; exit 1

# FINAL REPORT AND GDS

$(MECO_RESULTS)/6_final.gds: $(MECO_RESULTS)/6_1_fill.odb
	rm -f $(MECO_RESULTS)/6_final.* $(MECO_RESULTS)/6_1_fill.sdc
	cp $(MECO_START_SDC) $(MECO_RESULTS)/5_route.sdc
	$(MECO_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# TIMING OF THE CHANGED PATHS

# Worst setup and hold slack of the endpoints behind each taken spare, one
# corner a session: on the start database (the old logic), on the edited
# one before its route (placement estimate) and on the final layout.
meco_timing = $(MECO_ORFS) run RUN_SCRIPT=$(PTU_ROOT)/meco/timing.tcl RUN_LOG_NAME_STEM=meco_timing_$(1)_$(2) \
	CORNERS=$(2) MECO_TIMING_ODB=$(3) MECO_TIMING_LABEL=$(1) MECO_PARASITICS=$(4) \
	MECO_PLAN=$(MECO_STAGES)/plan.txt MECO_TIMING_REPORT=$(MECO_STAGES)/timing_$(1)_$(2).txt

$(MECO_STAGES)/timing.txt: $(MECO_RESULTS)/6_final.gds $(MECO_STAGES)/plan.txt $(PTU_ROOT)/meco/timing.tcl
	$(call meco_timing,start,slow,$(abspath $(MECO_START)),extracted)
	$(call meco_timing,start,fast,$(abspath $(MECO_START)),extracted)
	$(call meco_timing,estimate,slow,$(MECO_STAGES)/edit.odb,placement)
	$(call meco_timing,final,slow,$(MECO_RESULTS)/6_final.odb,extracted)
	$(call meco_timing,final,fast,$(MECO_RESULTS)/6_final.odb,extracted)
	cat $(addprefix $(MECO_STAGES)/timing_,start_slow.txt start_fast.txt estimate_slow.txt final_slow.txt final_fast.txt) > $@

# PICTURE OF THE PORT BANDS

$(MECO_STAGES)/bands.png: $(MECO_RESULTS)/6_final.gds $(PTU_ROOT)/meco/bands.py
	$(OPENROAD) -python -exit $(PTU_ROOT)/meco/bands.py $(MECO_RESULTS)/6_final.odb $(MECO_STAGES)/plan.txt $@

# MACROS OF THE REVISION

meco-check-macros:
	$(MAKE) --no-print-directory eco-check-macros ECO_START=$(MECO_START) ECO_ODB=$(MECO_RESULTS)/6_final.odb ECO_MACROS=build/meco/macros
