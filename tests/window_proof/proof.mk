WINDOW_PROOF_DIR ?= build/window_proof
WINDOW_PROOF_SBY ?= tests/window_proof/window_proof.sby
SBY ?= sby

window_proof_log = $(WINDOW_PROOF_DIR)/$(1).log

# $(1) task
define window_proof_run
	@mkdir -p $(WINDOW_PROOF_DIR)
	@start=$$(date +%s); \
	$(SBY) -f --prefix $(WINDOW_PROOF_DIR)/run $(WINDOW_PROOF_SBY) $(1) > $(call window_proof_log,$(1)) 2>&1; \
	echo $$? > $(WINDOW_PROOF_DIR)/$(1).status; \
	echo "window proof: $(1) ran $$(( $$(date +%s) - start )) s"
	@grep -h "summary:   \|DONE" $(call window_proof_log,$(1)) | sed 's/^SBY [0-9:]* \[[^]]*\] //'
endef

.PHONY: window-proof window-proof-bad

# At most 3 valid hazard-window entries in a bank of the compact derivative,
# and a hit or a free entry for every lookup, by k-induction on the patched
# bank. Nothing short of a proof passes, and the model must have the
# derivative's 8 entries and the intake's own assertion.
window-proof: compact-sources
	@$(MAKE) --no-print-directory window-proof-run-bound
	@grep -q 'wire width 8 .u_bank.u_intake.entry_valid$$' $(WINDOW_PROOF_DIR)/run_bound/model/design.il \
	  || { echo "window proof: the model's window does not have 8 entries"; exit 1; }
	@grep -B2 'cell $$check' $(WINDOW_PROOF_DIR)/run_bound/model/design.il | grep -q 'src "tce_bank_intake.sv' \
	  || { echo "window proof: the intake's assertion is missing from the model"; exit 1; }
	@echo "window proof: at most 3 valid entries, and every lookup finds its entry"

# A limit of 2 must end in a counterexample to the bound itself.
window-proof-bad: compact-sources
	@$(MAKE) --no-print-directory window-proof-run-bound-bad

# the proof and its bad case, on the sources that WINDOW_PROOF_SBY names
.PHONY: window-proof-run-bound window-proof-run-bound-bad
window-proof-run-bound:
	$(call window_proof_run,bound)
	@test "$$(cat $(WINDOW_PROOF_DIR)/bound.status)" = 0 && grep -q "DONE (PASS, rc=0)" $(call window_proof_log,bound) \
	  || { echo "window proof: the bound is not proved, see $(call window_proof_log,bound)"; exit 1; }

window-proof-run-bound-bad:
	$(call window_proof_run,bound_bad)
	@if test "$$(cat $(WINDOW_PROOF_DIR)/bound_bad.status)" = 0; then \
	  echo "window proof: a limit of 2 is proved, so the check is void"; exit 1; \
	fi
	@grep -q "DONE (FAIL, rc=2)" $(call window_proof_log,bound_bad) \
	  && grep -q "failed assertion tce_window_proof.window_bound" $(call window_proof_log,bound_bad) \
	  && test -s $(WINDOW_PROOF_DIR)/run_bound_bad/engine_0/trace.vcd \
	  || { echo "window proof: a limit of 2 ends without a counterexample to the bound"; exit 1; }
	@echo "window proof: a limit of 2 fails as expected"

# The bound once more with z3 as the solver, stopped after 10 minutes.
.PHONY: window-proof-z3
window-proof-z3: compact-sources
	$(call window_proof_run,bound_z3)
	@test "$$(cat $(WINDOW_PROOF_DIR)/bound_z3.status)" = 0 && grep -q "DONE (PASS, rc=0)" $(call window_proof_log,bound_z3) \
	  || { echo "window proof: the bound is not proved with z3, see $(call window_proof_log,bound_z3)"; exit 1; }
	@echo "window proof: at most 3 valid entries, proved with z3 too"

# The same bound on a bank of the low-power build, whose window keeps 20
# entries: with at most 3 valid and the lowest free entry taken, entries 3
# to 19 are never allocated. The proof's clock gates pass the clock, and
# every gated register keeps its own load condition, so the gates do not
# change what is proved.
LP_WINDOW_PROOF_DIR ?= build/window_proof_lp
lp_window_proof_sby = $(LP_WINDOW_PROOF_DIR)/window_proof.sby
lp_window_proof = WINDOW_PROOF_DIR=$(LP_WINDOW_PROOF_DIR) WINDOW_PROOF_SBY=$(lp_window_proof_sby)

.PHONY: lp-window-proof lp-window-proof-bad lp-window-proof-sby

lp-window-proof-sby: lp-sources
	@mkdir -p $(LP_WINDOW_PROOF_DIR)
	@sed 's#build/eco/compact/#build/eco/lp/#' $(WINDOW_PROOF_SBY) > $(lp_window_proof_sby)
	@grep -q 'build/eco/lp/rtl/tce_bank_intake.sv' $(lp_window_proof_sby) \
	  || { echo "window proof: the low-power sources are not in $(lp_window_proof_sby)"; exit 1; }

lp-window-proof: lp-window-proof-sby
	@$(MAKE) --no-print-directory window-proof-run-bound $(lp_window_proof)
	@grep -q 'wire width 20 .u_bank.u_intake.entry_valid$$' $(LP_WINDOW_PROOF_DIR)/run_bound/model/design.il \
	  || { echo "window proof: the low-power model's window does not have 20 entries"; exit 1; }
	@grep -B2 'cell $$check' $(LP_WINDOW_PROOF_DIR)/run_bound/model/design.il | grep -q 'src "tce_bank_intake.sv' \
	  || { echo "window proof: the intake's assertion is missing from the low-power model"; exit 1; }
	@echo "window proof: at most 3 valid entries of 20 in the low-power build, and every lookup finds its entry"

lp-window-proof-bad: lp-window-proof-sby
	@$(MAKE) --no-print-directory window-proof-run-bound-bad $(lp_window_proof)
