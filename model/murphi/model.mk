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

# list manager of the respin layout
RESPIN_NAMES := tce_pipeline_respin tce_messages_respin

.PHONY: model-respin model-respin-faults model-respin-relaxed
.PRECIOUS: $(MODEL_BUILD)/respin_%.m $(MODEL_BUILD)/respin_%.c $(MODEL_BUILD)/respin_messages_%.m \
	$(MODEL_BUILD)/relaxed_%.m $(MODEL_BUILD)/relaxed_%.c

model-respin: $(RESPIN_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/tce_messages_respin.log: | $(MODEL_BUILD)/tce_pipeline_respin.log

# each planted fault must give its error at four operations, on one thread so
# that the trace is a shortest one; make -j4 runs four at a time
RESPIN_FAULTS := SKIP_NEVER SKIP_MISSES_FIRES LEAVE_IN_FLIGHT NO_HEAD_HANDOVER \
	NO_RAISE_SHIFT SHORT_HEAD_WAIT SLOT_ONE_CYCLE FIRE_BESIDE_LOOP \
	WINDOW_EARLY_CLOSE READ_BEFORE_RESULT REFUSE_ON_EMPTY WALK_PAST_EQUAL \
	BEHIND_NO_POP RAISE_EVERY_ITEM HEAD_FROM_ITEM NO_HEAD_HOLD NO_FIRE_MARGIN \
	WRITE_BEHIND_READS QUEUE_MARGIN_ONE

RESPIN_ERROR_SKIP_NEVER := stale head forwarded
RESPIN_ERROR_SKIP_MISSES_FIRES := equal thresholds fired out of append order
RESPIN_ERROR_LEAVE_IN_FLIGHT := stale head forwarded
RESPIN_ERROR_NO_HEAD_HANDOVER := invariant "entry owners" failed
RESPIN_ERROR_NO_RAISE_SHIFT := stale head forwarded
RESPIN_ERROR_SHORT_HEAD_WAIT := stale head forwarded
RESPIN_ERROR_SLOT_ONE_CYCLE := internal operation beside a port operation
RESPIN_ERROR_FIRE_BESIDE_LOOP := two fire words in one cycle
RESPIN_ERROR_WINDOW_EARLY_CLOSE := stale count forwarded
RESPIN_ERROR_READ_BEFORE_RESULT := window hit before its word is known
RESPIN_ERROR_REFUSE_ON_EMPTY := serial list overflow
RESPIN_ERROR_WALK_PAST_EQUAL := lists or counts differ from the serial order
RESPIN_ERROR_BEHIND_NO_POP := stale head forwarded
RESPIN_ERROR_RAISE_EVERY_ITEM := fires of one operation out of threshold order
RESPIN_ERROR_HEAD_FROM_ITEM := invariant "entry owners" failed
RESPIN_ERROR_NO_HEAD_HOLD := deadlock
RESPIN_ERROR_NO_FIRE_MARGIN := fire queue overflow
RESPIN_ERROR_WRITE_BEHIND_READS := write-back queue overflow
RESPIN_ERROR_QUEUE_MARGIN_ONE := list manager queue overflow

RESPIN_FAULT_SIZES := -e 's/^  OPERATIONS : 5;/  OPERATIONS : 4;/'
RESPIN_SIZES_QUEUE_MARGIN_ONE := -e 's/^  ITEM_DEPTH : 6;/  ITEM_DEPTH : 2;/'

model-respin-faults: $(RESPIN_FAULTS:%=$(MODEL_BUILD)/respin_%.log) $(MODEL_BUILD)/respin_messages_SLOT_ONE_CYCLE.log

$(MODEL_BUILD)/respin_messages_%.m: $(MODEL_SOURCE)/tce_messages_respin.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@
	grep -q "^  FAULT : $*;" $@

$(MODEL_BUILD)/respin_messages_%.log: $(MODEL_BUILD)/respin_messages_%.verifier
	! $< > $@.run 2>&1
	grep -q "internal operation beside a port operation" $@.run
	mv $@.run $@

$(MODEL_BUILD)/respin_%.m: $(MODEL_SOURCE)/tce_pipeline_respin.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  FAULT : 0;/  FAULT : $*;/' $(RESPIN_FAULT_SIZES) $(RESPIN_SIZES_$*) $< > $@
	grep -q "^  FAULT : $*;" $@
	grep -q "^  OPERATIONS : 4;" $@

$(MODEL_BUILD)/respin_%.c: $(MODEL_BUILD)/respin_%.m
	$(RUMUR) --threads 1 --colour off --output $@ $<

$(MODEL_BUILD)/respin_%.log: $(MODEL_BUILD)/respin_%.verifier
	test -n '$(RESPIN_ERROR_$*)'
	! $< > $@.run 2>&1
	grep -q -F '$(RESPIN_ERROR_$*)' $@.run
	mv $@.run $@

# rules that the design could relax with no error in the model, run at the
# model's sizes one after the other
RESPIN_RELAXED := SKIP_ANY_ITEM NO_FLIGHT_WAIT

model-respin-relaxed: $(RESPIN_RELAXED:%=$(MODEL_BUILD)/relaxed_%.log)

$(MODEL_BUILD)/relaxed_NO_FLIGHT_WAIT.log: | $(MODEL_BUILD)/relaxed_SKIP_ANY_ITEM.log

$(MODEL_BUILD)/relaxed_%.m: $(MODEL_SOURCE)/tce_pipeline_respin.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@
	grep -q "^  FAULT : $*;" $@

$(MODEL_BUILD)/relaxed_%.c: $(MODEL_BUILD)/relaxed_%.m
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<
