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

# The proof must pass and its covers must be reached. The short AXI reset in
# test mode must give a counterexample, which shows that the comparison can
# see the mutant at all. A timeout or an undecided proof fails the target.
formal: $(FORMAL_BUILD)/ptu_regs_mutant.v
	@status=0; \
	for run in specification:PASS reach:PASS short_reset_test_mode:FAIL; do \
	  task=$${run%%:*}; expected=$${run##*:}; \
	  folder=$(FORMAL_BUILD)/ptu_regs_mutant_$$task; \
	  ( cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d ../$$folder ptu_regs_mutant.sby $$task ) \
	    > $(FORMAL_BUILD)/ptu_regs_mutant_$$task.log 2>&1; \
	  result=$$(head -n 1 $$folder/status 2>/dev/null | cut -d ' ' -f 1); \
	  if [ "$$result" = "$$expected" ]; then \
	    echo "formal ptu_regs_mutant $$task: $$result as expected"; \
	  else \
	    echo "formal ptu_regs_mutant $$task: FAIL, got '$$result', expected $$expected ($(FORMAL_BUILD)/ptu_regs_mutant_$$task.log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
