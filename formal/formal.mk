# PROOFS

FORMAL_BUILD := build/formal
FORMAL_TIMEOUT := 900

.PHONY: formal formal-survivors

# The mutant is made from the current RTL, and the recipe stops when the
# edit no longer finds its line.
$(FORMAL_BUILD)/ptu_regs_mutant.v: rtl/ptu_regs.v
	mkdir -p $(FORMAL_BUILD)
	sed -e 's/^module ptu_regs /module ptu_regs_mutant /' \
	    -e "s/wire waiting_next = table_access | trace_access |/wire waiting_next = 1'b0 | trace_access |/" \
	    $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 2
	mv $@.tmp $@

# Revision bit 4 read as 0, mutant 10 of the --seed 3 draw.
$(FORMAL_BUILD)/ptu_regs_revision_mutant.v: rtl/ptu_regs.v
	mkdir -p $(FORMAL_BUILD)
	sed -e 's/^module ptu_regs /module ptu_regs_revision_mutant /' \
	    -e "s/register_value = {24'h505455, revision};/register_value = {24'h505455, revision[7:5], 1'b0, revision[3:0]};/" \
	    $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 2
	mv $@.tmp $@

# Revision bit 2 read as 1, mutant 14 of the revision 4 draw. The module
# keeps the name of the bit 4 mutant, so that both proofs share one miter.
$(FORMAL_BUILD)/ptu_regs_revision2_mutant.v: rtl/ptu_regs.v
	mkdir -p $(FORMAL_BUILD)
	sed -e 's/^module ptu_regs /module ptu_regs_revision_mutant /' \
	    -e "s/register_value = {24'h505455, revision};/register_value = {24'h505455, revision[7:3], 1'b1, revision[1:0]};/" \
	    $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 2
	mv $@.tmp $@

# Slot 2 of the packer with its clock gate always open, mutant 6 of the
# --seed 3 draw.
$(FORMAL_BUILD)/ptu_packer_slot_mutant.v: rtl/ptu_packer.v
	mkdir -p $(FORMAL_BUILD)
	sed -e 's/^module ptu_packer /module ptu_packer_slot_mutant /' \
	    -e '/\.enable      (written\[slot\]),/{n;s/\.test_enable (scan_en),/.test_enable (scan_en | (slot == 2)),/}' \
	    $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 2
	mv $@.tmp $@

# Each bad copy opens its macro clock gates a cycle late, with the gate enable
# taken through a flop, and the recipe stops when an edit misses its line.
$(FORMAL_BUILD)/ptu_rule_lane_late.v: rtl/ptu_rule_lane.v
	mkdir -p $(FORMAL_BUILD)
	sed -e 's/^    wire table_clk;$$/    wire table_clk;\n    reg  table_enable_late;\n    always @(posedge clk) table_enable_late <= lookup | table_request;/' \
	    -e 's/\.enable      (lookup | table_request),/.enable      (table_enable_late),/' \
	    $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 3
	mv $@.tmp $@

$(FORMAL_BUILD)/ptu_trace_store_late.v: rtl/ptu_trace_store.v
	mkdir -p $(FORMAL_BUILD)
	sed -e 's/^    wire \[3:0\]  bank_clock_enable;$$/    reg  [3:0]  bank_clock_enable;/' \
	    -e 's/assign bank_clock_enable\[bank\] = \(.*\);$$/always @(posedge clk) bank_clock_enable[bank] <= \1;/' \
	    $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 2
	mv $@.tmp $@

# Each clock copy drops one term of a macro gate enable, so that some edge
# with ce_in high finds the gate closed.
$(FORMAL_BUILD)/ptu_rule_lane_no_request_clock.v: rtl/ptu_rule_lane.v
	mkdir -p $(FORMAL_BUILD)
	sed -e 's/\.enable      (lookup | table_request),/.enable      (lookup),/' \
	    $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 1
	mv $@.tmp $@

$(FORMAL_BUILD)/ptu_rule_lane_no_lookup_clock.v: rtl/ptu_rule_lane.v
	mkdir -p $(FORMAL_BUILD)
	sed -e 's/\.enable      (lookup | table_request),/.enable      (table_request),/' \
	    $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 1
	mv $@.tmp $@

$(FORMAL_BUILD)/ptu_trace_store_no_write_clock.v: rtl/ptu_trace_store.v
	mkdir -p $(FORMAL_BUILD)
	sed -e 's/assign bank_clock_enable\[bank\] = (line_valid & (write_bank == bank)) | (read_request & (read_bank == bank));/assign bank_clock_enable[bank] = read_request \& (read_bank == bank);/' \
	    $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 1
	mv $@.tmp $@

$(FORMAL_BUILD)/ptu_trace_store_no_read_clock.v: rtl/ptu_trace_store.v
	mkdir -p $(FORMAL_BUILD)
	sed -e 's/assign bank_clock_enable\[bank\] = (line_valid & (write_bank == bank)) | (read_request & (read_bank == bank));/assign bank_clock_enable[bank] = line_valid \& (write_bank == bank);/' \
	    $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 1
	mv $@.tmp $@

# Consumer copies. The late ones load a cycle after the data cycle, with
# the consumer's gate enable taken through a flop. The other two let a
# register access or a line read meet a write of the same macro, which
# then takes a write edge where the consumer expects a read.
$(FORMAL_BUILD)/ptu_rule_lane_late_check.v: rtl/ptu_rule_lane.v
	mkdir -p $(FORMAL_BUILD)
	sed -e 's/^    reg entry_valid;$$/    reg entry_valid;\n    reg entry_valid_late;\n    always @(posedge clk) entry_valid_late <= entry_valid \& ~reset;/' \
	    -e 's/\.enable      (entry_valid),/.enable      (entry_valid_late),/' \
	    $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 3
	mv $@.tmp $@

$(FORMAL_BUILD)/ptu_rule_lane_lookup_write.v: rtl/ptu_rule_lane.v
	mkdir -p $(FORMAL_BUILD)
	sed -e 's/wire table_access = table_request & ~lookup & ~table_done;/wire table_access = table_request \& ~table_done;/' \
	    $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 1
	mv $@.tmp $@

$(FORMAL_BUILD)/ptu_trace_store_late_held.v: rtl/ptu_trace_store.v
	mkdir -p $(FORMAL_BUILD)
	sed -e 's/^\(    reg         read_busy; .*\)$$/\1\n    reg         read_busy_late;\n    always @(posedge clk) read_busy_late <= read_busy \& ~reset;/' \
	    -e 's/\.enable      (read_busy),/.enable      (read_busy_late),/' \
	    $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 3
	mv $@.tmp $@

$(FORMAL_BUILD)/ptu_trace_store_busy_bank.v: rtl/ptu_trace_store.v
	mkdir -p $(FORMAL_BUILD)
	sed -e 's/wire        read_issue = read_idle & read_request & ~read_hit & ~bank_busy;/wire        read_issue = read_idle \& read_request \& ~read_hit;/' \
	    $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 1
	mv $@.tmp $@

# Every proof must pass and its covers must be reached. The short AXI reset
# in test mode must give a counterexample, which shows that the comparison
# can see the mutant at all, and so must every bad copy of a lane or of the
# trace store against the one assertion that it is run with. A timeout or an
# undecided proof fails the target.
FORMAL_RUNS := \
	ptu_regs_mutant:specification:PASS \
	ptu_regs_mutant:reach:PASS \
	ptu_regs_mutant:short_reset_test_mode:FAIL \
	ptu_macro_reads:rules:PASS \
	ptu_macro_reads:rules_reach:PASS \
	ptu_macro_reads:check_late_gate:FAIL \
	ptu_macro_reads:table_late_gate:FAIL \
	ptu_macro_reads:trace:PASS \
	ptu_macro_reads:trace_reach:PASS \
	ptu_macro_reads:held_late_gate:FAIL \
	ptu_macro_reads:answer_late_gate:FAIL \
	ptu_macro_reads:request_clock_dropped:FAIL \
	ptu_macro_reads:lookup_clock_dropped:FAIL \
	ptu_macro_reads:write_clock_dropped:FAIL \
	ptu_macro_reads:read_clock_dropped:FAIL \
	ptu_macro_reads:check_late_load:FAIL \
	ptu_macro_reads:check_after_table_write:FAIL \
	ptu_macro_reads:held_late_load:FAIL \
	ptu_macro_reads:answer_after_line_write:FAIL

# The survivors of the mutant draws of revision C (runs/mutants_revc.rst).
# They take about nine minutes, so they run in make formal-survivors and
# not in CI. The PTU_ID read at power-up and the packer's first offset
# compared in every cycle must each give a counterexample, which shows that
# the comparison can see its mutant at all.
FORMAL_SURVIVOR_RUNS := \
	ptu_revision_mutant:reset_state:PASS \
	ptu_revision_mutant:reach:PASS \
	ptu_revision_mutant:read_at_power_up:FAIL \
	ptu_revision2_mutant:reset_state:PASS \
	ptu_revision2_mutant:reach:PASS \
	ptu_revision2_mutant:read_at_power_up:FAIL \
	ptu_packer_mutant:sent_slots:PASS \
	ptu_packer_mutant:slot_holds:PASS \
	ptu_packer_mutant:reach:PASS \
	ptu_packer_mutant:every_cycle:FAIL

define formal_loop
	@status=0; \
	for run in $(1); do \
	  proof=$${run%%:*}; task=$${run#*:}; task=$${task%%:*}; expected=$${run##*:}; \
	  folder=$(FORMAL_BUILD)/$${proof}_$$task; \
	  start=$$(date +%s); \
	  ( cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d ../$$folder $$proof.sby $$task ) \
	    > $$folder.log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  result=$$(head -n 1 $$folder/status 2>/dev/null | cut -d ' ' -f 1); \
	  if [ "$$result" = "$$expected" ]; then \
	    echo "formal $$proof $$task: $$result as expected ($$seconds s)"; \
	  else \
	    echo "formal $$proof $$task: FAIL, got '$$result', expected $$expected ($$folder.log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
endef

formal-survivors: $(FORMAL_BUILD)/ptu_regs_revision_mutant.v $(FORMAL_BUILD)/ptu_regs_revision2_mutant.v $(FORMAL_BUILD)/ptu_packer_slot_mutant.v
	$(call formal_loop,$(FORMAL_SURVIVOR_RUNS))

formal: $(FORMAL_BUILD)/ptu_regs_mutant.v \
	$(FORMAL_BUILD)/ptu_rule_lane_late.v $(FORMAL_BUILD)/ptu_trace_store_late.v \
	$(FORMAL_BUILD)/ptu_rule_lane_no_request_clock.v $(FORMAL_BUILD)/ptu_rule_lane_no_lookup_clock.v \
	$(FORMAL_BUILD)/ptu_trace_store_no_write_clock.v $(FORMAL_BUILD)/ptu_trace_store_no_read_clock.v \
	$(FORMAL_BUILD)/ptu_rule_lane_late_check.v $(FORMAL_BUILD)/ptu_rule_lane_lookup_write.v \
	$(FORMAL_BUILD)/ptu_trace_store_late_held.v $(FORMAL_BUILD)/ptu_trace_store_busy_bank.v
	$(call formal_loop,$(FORMAL_RUNS))
