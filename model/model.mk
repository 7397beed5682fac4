MODEL_BUILD := build/model
MODEL_THREADS ?= 8
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16 -pthread

MODEL_RUNS := line_messages_a0 line_messages_b0 \
              line_alloc_a0 line_alloc_b0 line_alloc_four_b0

.PHONY: model model-clean

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)
	@for run in $(MODEL_RUNS); do \
	  printf '%-22s %s\n' $$run "$$(grep -h 'states, .* rules fired' $(MODEL_BUILD)/$$run.log | tr -s ' \t' ' ')"; \
	done

model-clean:
	rm -rf $(MODEL_BUILD)

$(MODEL_BUILD):
	mkdir -p $@

# variants: the allocation rule, and for line_alloc_four_b0 a size at which the B0 threshold can be met
MODEL_B0_ON := -e 's/^  B0_RULE: false;/  B0_RULE: true;/'
MODEL_FOUR_LINES := -e 's/^  LINES: 2;/  LINES: 4;/' -e 's/^  QUERIES: 3;/  QUERIES: 2;/'

$(MODEL_BUILD)/line_messages_a0.m: model/line_messages.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/line_messages_b0.m: model/line_messages.m | $(MODEL_BUILD)
	sed $(MODEL_B0_ON) $< > $@
	grep -q '^  B0_RULE: true;' $@

$(MODEL_BUILD)/line_alloc_a0.m: model/line_alloc.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/line_alloc_b0.m: model/line_alloc.m | $(MODEL_BUILD)
	sed $(MODEL_B0_ON) $< > $@
	grep -q '^  B0_RULE: true;' $@

$(MODEL_BUILD)/line_alloc_four_b0.m: model/line_alloc.m | $(MODEL_BUILD)
	sed $(MODEL_B0_ON) $(MODEL_FOUR_LINES) $< > $@
	grep -q '^  B0_RULE: true;' $@
	grep -q '^  LINES: 4;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# a run that times out or reports an error leaves no .pass file
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || \
	  { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model $* failed, see $(MODEL_BUILD)/$*.log"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	touch $@

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
