# MURPHI MODELS

MODEL_BUILD := build/model
MODEL_NAMES := protocol pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%_model.m $(MODEL_BUILD)/%_model.c

# The committed table image must match its generator, and the models read the
# same table as Murphi functions.
$(MODEL_BUILD)/rules.m: model/default_rules.py tests/cases/default_rules.hex
	mkdir -p $(MODEL_BUILD)
	python3 model/default_rules.py --check --murphi $@

$(MODEL_BUILD)/%_model.m: $(MODEL_BUILD)/rules.m model/murphi/%.m
	cat $^ > $@

$(MODEL_BUILD)/%_model.c: $(MODEL_BUILD)/%_model.m
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%_check: $(MODEL_BUILD)/%_model.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Both models run one after the other, so that no more than MODEL_THREADS
# threads are busy, and each is reported even when the other fails.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%_check)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$${name}_check > $$log 2>&1; \
	  result=$$?; \
	  states=$$(grep -A2 'State Space Explored' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$result -eq 124 ]; then \
	    echo "model $$name: FAIL, over the $(MODEL_TIMEOUT) s bound ($$log)"; status=1; \
	  elif [ $$result -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAIL, exit $$result ($$log)"; \
	    grep -A2 'error trace for' $$log | tail -n 1; status=1; \
	  else \
	    echo "model $$name: PASS, $$states"; \
	  fi; \
	done; \
	exit $$status
