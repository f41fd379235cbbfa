RESPIN_WINDOW_PROOF_DIR ?= build/window_proof_respin
RESPIN_WINDOW_PROOF_SBY ?= tests/window_proof/window_proof_respin.sby
SBY ?= sby

respin_window_proof_log = $(RESPIN_WINDOW_PROOF_DIR)/$(1).log

# $(1) task
define respin_window_proof_run
	@mkdir -p $(RESPIN_WINDOW_PROOF_DIR)
	@start=$$(date +%s); \
	$(SBY) -f --prefix $(RESPIN_WINDOW_PROOF_DIR)/run $(RESPIN_WINDOW_PROOF_SBY) $(1) \
	  > $(call respin_window_proof_log,$(1)) 2>&1; \
	echo $$? > $(RESPIN_WINDOW_PROOF_DIR)/$(1).status; \
	echo "respin window proof: $(1) ran $$(( $$(date +%s) - start )) s"
	@grep -h "summary:   \|DONE" $(call respin_window_proof_log,$(1)) | sed 's/^SBY [0-9:]* \[[^]]*\] //'
endef

.PHONY: respin-compact-window-proof respin-compact-window-proof-bad

# At most 3 valid hazard-window entries in a bank of the respin's compact
# derivative, whose list manager sends its own operations while the bank
# goes on taking the spine's. Nothing short of a proof passes, and the model
# must have the 8 entries and the intake's own assertion.
respin-compact-window-proof: respin-grade-sources
	$(call respin_window_proof_run,bound)
	@test "$$(cat $(RESPIN_WINDOW_PROOF_DIR)/bound.status)" = 0 \
	  && grep -q "DONE (PASS, rc=0)" $(call respin_window_proof_log,bound) \
	  && grep -q "successful proof by k-induction" $(call respin_window_proof_log,bound) \
	  || { echo "respin window proof: the bound is not proved, see $(call respin_window_proof_log,bound)"; exit 1; }
	@grep -q 'wire width 8 .u_bank.u_intake.entry_valid$$' $(RESPIN_WINDOW_PROOF_DIR)/run_bound/model/design.il \
	  || { echo "respin window proof: the model's window does not have 8 entries"; exit 1; }
	@grep -B2 'cell $$check' $(RESPIN_WINDOW_PROOF_DIR)/run_bound/model/design.il | grep -q 'src "tce_bank_intake.sv' \
	  || { echo "respin window proof: the intake's assertion is missing from the model"; exit 1; }
	@echo "respin window proof: at most 3 valid entries, and every lookup finds its entry"

# A limit of 2 must end in a counterexample to the bound itself.
respin-compact-window-proof-bad: respin-grade-sources
	$(call respin_window_proof_run,bound_bad)
	@if test "$$(cat $(RESPIN_WINDOW_PROOF_DIR)/bound_bad.status)" = 0; then \
	  echo "respin window proof: a limit of 2 is proved, so the check is void"; exit 1; \
	fi
	@grep -q "DONE (FAIL, rc=2)" $(call respin_window_proof_log,bound_bad) \
	  && grep -q "failed assertion tce_window_proof_respin.window_bound" $(call respin_window_proof_log,bound_bad) \
	  && test -s $(RESPIN_WINDOW_PROOF_DIR)/run_bound_bad/engine_0/trace.vcd \
	  || { echo "respin window proof: a limit of 2 ends without a counterexample to the bound"; exit 1; }
	@echo "respin window proof: a limit of 2 fails as expected"
