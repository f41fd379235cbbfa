MODEL_SOURCE ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_CFLAGS ?= -O2 -mcx16
RUMUR ?= rumur

MODEL_NAMES := tce_pipeline tce_messages

.PHONY: model model-deep model-planned
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier $(MODEL_BUILD)/planned_%.m $(MODEL_BUILD)/planned_%.c

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# one verifier at a time, each on MODEL_THREADS threads
$(MODEL_BUILD)/tce_messages.log: | $(MODEL_BUILD)/tce_pipeline.log

# the log is only kept when the verifier exits cleanly
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	$< > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@
	grep -A 2 "State Space Explored" $@ | tail -n 1

# longer runs with more entries and a smaller count range
MODEL_DEEP_SIZES := -e 's/^  ENTRIES : 3;/  ENTRIES : 4;/' \
	-e 's/^  OPERATIONS : 5;/  OPERATIONS : 6;/' \
	-e 's/^  COUNT_MAX : 3;/  COUNT_MAX : 2;/' \
	-e 's/^  THRESHOLD_MAX : 3;/  THRESHOLD_MAX : 2;/'

model-deep: $(MODEL_BUILD)/tce_pipeline_deep.log

$(MODEL_BUILD)/tce_pipeline_deep.m: $(MODEL_SOURCE)/tce_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed $(MODEL_DEEP_SIZES) $< > $@
	grep -q "^  OPERATIONS : 6;" $@

$(MODEL_BUILD)/tce_pipeline_deep.c: $(MODEL_BUILD)/tce_pipeline_deep.m
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

# each switch back to the planned list manager must give its counterexample
MODEL_PLANNED := MERGED_PASS NEWEST_ITEM_ONLY

model-planned: $(MODEL_PLANNED:%=$(MODEL_BUILD)/planned_%.log)

$(MODEL_BUILD)/planned_%.m: $(MODEL_SOURCE)/tce_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  $* : true;/  $* : false;/' $< > $@
	grep -q "^  $* : false;" $@

$(MODEL_BUILD)/planned_%.c: $(MODEL_BUILD)/planned_%.m
	$(RUMUR) --threads 1 --colour off --output $@ $<

$(MODEL_BUILD)/planned_%.log: $(MODEL_BUILD)/planned_%.verifier
	! $< > $@.run 2>&1
	grep -q "fires of one operation out of threshold order" $@.run
	mv $@.run $@
