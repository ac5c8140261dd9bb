# model checking of the bank's ordering and replay rules, outside CI

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_RUMUR := rumur
MODEL_THREADS := 4
MODEL_CC := cc -O2 -mcx16

# pipeline.m runs in several sizes; each line is a name and the constants it changes
MODEL_PIPELINE_faults := -e 's/^  REQS: 3;/  REQS: 2;/' \
	-e 's/^  FAULT_LOW: 0;/  FAULT_LOW: 1;/' -e 's/^  FAULT_HIGH: 0;/  FAULT_HIGH: 2;/'
MODEL_PIPELINE_written := -e 's/^  HELD_ROW_FOLLOWS_INSTALL: 1;/  HELD_ROW_FOLLOWS_INSTALL: 0;/' \
	-e 's/^  WOKEN_BEFORE_INSTALL: 1;/  WOKEN_BEFORE_INSTALL: 0;/'
MODEL_PIPELINE_written_faults := $(MODEL_PIPELINE_faults) \
	-e 's/^  HELD_ROW_FOLLOWS_INSTALL: 1;/  HELD_ROW_FOLLOWS_INSTALL: 0;/'

MODEL_CHECKS := messages pipeline pipeline_faults
MODEL_WRITTEN := pipeline_written pipeline_written_faults
MODEL_RUNS := $(MODEL_CHECKS) $(MODEL_WRITTEN)

.PHONY: model model-written
.SECONDARY: $(foreach suffix,m c bin,$(MODEL_RUNS:%=$(MODEL_OUT)/%.$(suffix)))

model: $(MODEL_CHECKS:%=$(MODEL_OUT)/%.log)

# the rules exactly as decided, without the proposed changes; these runs
# stop at the counterexamples of README.rst, so run them with make -k
model-written: $(MODEL_WRITTEN:%=$(MODEL_OUT)/%.log)

$(MODEL_OUT)/messages.m: $(MODEL_SRC)/messages.m
	mkdir -p $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/pipeline.m: $(MODEL_SRC)/pipeline.m
	mkdir -p $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/pipeline_%.m: $(MODEL_SRC)/pipeline.m
	mkdir -p $(MODEL_OUT)
	sed $(MODEL_PIPELINE_$*) $< > $@

# messages.m checks liveness, so its only self-loop is the idle rule at the
# end; pipeline.m has a clock that may change nothing, so a state from
# which the clock alone leads back to itself is a deadlock
MODEL_DEADLOCK := stuttering
$(MODEL_OUT)/messages.c: MODEL_DEADLOCK := stuck

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(MODEL_RUMUR) --quiet --threads $(MODEL_THREADS) \
		--deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.bin
	@echo "model check $*"
	@if $< > $@.run 2>&1; then \
		mv $@.run $@; grep -h 'states, ' $@; \
	else \
		python3 $(MODEL_SRC)/trace.py $@.run; grep -h 'states, ' $@.run; exit 1; \
	fi
