MODEL_BUILD ?= ../build/model
MODELS := parser_state slice_context command_life
THREADS ?= 4

.PHONY: model
.SECONDARY:
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS)))

$(MODEL_BUILD)/%.c: %.m | $(MODEL_BUILD)
	rumur --deadlock-detection off --threads $(THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	/usr/bin/time -f "elapsed %e s" $< > $@.tmp 2>&1 || (tail -n 60 $@.tmp; exit 1)
	mv $@.tmp $@
	grep -E "No error found|states, |elapsed" $@

$(MODEL_BUILD):
	mkdir -p $@
