# PROOFS

FORMAL_BUILD := build/formal
FORMAL_TIMEOUT := 900

.PHONY: formal

# The mutant is made from the current RTL, and the recipe stops when the
# edit no longer finds its line.
$(FORMAL_BUILD)/ptu_regs_mutant.v: rtl/ptu_regs.v
	mkdir -p $(FORMAL_BUILD)
	sed -e 's/^module ptu_regs /module ptu_regs_mutant /' \
	    -e "s/wire waiting_next = table_access | trace_access |/wire waiting_next = 1'b0 | trace_access |/" \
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

# Every proof must pass and its covers must be reached. The short AXI reset
# in test mode must give a counterexample, which shows that the comparison
# can see the mutant at all, and so must every late gate copy against the
# one assertion that it is run with. A timeout or an undecided proof fails
# the target.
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
	ptu_macro_reads:answer_late_gate:FAIL

formal: $(FORMAL_BUILD)/ptu_regs_mutant.v $(FORMAL_BUILD)/ptu_rule_lane_late.v $(FORMAL_BUILD)/ptu_trace_store_late.v
	@status=0; \
	for run in $(FORMAL_RUNS); do \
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
