SLOT_PROOF_DIR ?= build/slot_proof
SLOT_PROOF_SBY ?= tests/slot_proof/slot_proof.sby
SBY ?= sby
PYTHON ?= python3

slot_proof_log = $(SLOT_PROOF_DIR)/$(1).log

# $(1) task
define slot_proof_run
	@mkdir -p $(SLOT_PROOF_DIR)
	@start=$$(date +%s); \
	$(SBY) -f --prefix $(SLOT_PROOF_DIR)/run $(SLOT_PROOF_SBY) $(1) > $(call slot_proof_log,$(1)) 2>&1; \
	echo $$? > $(SLOT_PROOF_DIR)/$(1).status; \
	echo "slot proof: $(1) ran $$(( $$(date +%s) - start )) s"
	@grep -h "summary:   \|DONE" $(call slot_proof_log,$(1)) | sed 's/^SBY [0-9:]* \[[^]]*\] //'
endef

.PHONY: slot-proof slot-proof-bad

# The invariants alone, then the wait bound of 22 eligible cycles of the
# patched slot arbiter for every queue head under the ingress behaviour, both
# by k-induction, and the behaviour that the bound assumes as assertions on
# the four patched port ingresses with the arbiter. Nothing short of a proof
# of all three passes.
slot-proof: eco-sources
	$(call slot_proof_run,ingress)
	@test "$$(cat $(SLOT_PROOF_DIR)/ingress.status)" = 0 && grep -q "DONE (PASS, rc=0)" $(call slot_proof_log,ingress) \
	  || { echo "slot proof: the ingress does not keep the assumed behaviour, see $(call slot_proof_log,ingress)"; exit 1; }
	$(call slot_proof_run,invariants)
	@test "$$(cat $(SLOT_PROOF_DIR)/invariants.status)" = 0 && grep -q "DONE (PASS, rc=0)" $(call slot_proof_log,invariants) \
	  || { echo "slot proof: the invariants are not proved, see $(call slot_proof_log,invariants)"; exit 1; }
	$(call slot_proof_run,wait)
	@test "$$(cat $(SLOT_PROOF_DIR)/wait.status)" = 0 && grep -q "DONE (PASS, rc=0)" $(call slot_proof_log,wait) \
	  || { echo "slot proof: the wait bound is not proved, see $(call slot_proof_log,wait)"; exit 1; }
	@echo "slot proof: every queue head is granted within 22 eligible cycles"

# A limit of 6, under the age of 7 losses, must end in a counterexample, and
# so must a claim that the ingress breaks.
slot-proof-bad: eco-sources
	$(call slot_proof_run,ingress_bad)
	@grep -q "DONE (FAIL, rc=2)" $(call slot_proof_log,ingress_bad) \
	  && grep -q "failed assertion tce_slot_ingress_proof.*never_two" $(call slot_proof_log,ingress_bad) \
	  || { echo "slot proof: the false claim on the ingress is not refuted"; exit 1; }
	@echo "slot proof: a false claim on the ingress fails as expected"
	$(call slot_proof_run,wait_bad)
	@if test "$$(cat $(SLOT_PROOF_DIR)/wait_bad.status)" = 0; then \
	  echo "slot proof: a limit of 6 is proved, so the wait check is void"; exit 1; \
	fi
	@grep -q "DONE (FAIL, rc=2)" $(call slot_proof_log,wait_bad) \
	  && grep -q "failed assertion tce_slot_proof.*wait_bound" $(call slot_proof_log,wait_bad) \
	  && test -s $(SLOT_PROOF_DIR)/run_wait_bad/engine_0/trace.vcd \
	  || { echo "slot proof: a limit of 6 ends without a counterexample to the bound"; exit 1; }
	@echo "slot proof: a limit of 6 fails as expected"

# The ingress behaviour and the wait bound once more with z3 as the solver,
# each stopped after an hour. Only a proof of both passes.
.PHONY: slot-proof-z3
slot-proof-z3: eco-sources
	$(call slot_proof_run,ingress_z3)
	$(call slot_proof_run,wait_z3)
	@failed=0; \
	for task in ingress_z3 wait_z3; do \
	  if ! { test "$$(cat $(SLOT_PROOF_DIR)/$$task.status)" = 0 && grep -q "DONE (PASS, rc=0)" $(call slot_proof_log,$$task); }; then \
	    echo "slot proof: $$task is not proved, see $(call slot_proof_log,$$task)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
	@echo "slot proof: the ingress behaviour and the bound of 22 eligible cycles are proved with z3 too"
