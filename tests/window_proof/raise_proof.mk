RAISE_PROOF_DIR ?= build/raise_proof_lp
RAISE_PROOF_SBY ?= tests/window_proof/raise_proof.sby
SBY ?= sby

raise_proof_log = $(RAISE_PROOF_DIR)/$(1).log

# $(1) task
define raise_proof_run
	@mkdir -p $(RAISE_PROOF_DIR)
	@start=$$(date +%s); \
	$(SBY) -f --prefix $(RAISE_PROOF_DIR)/run $(RAISE_PROOF_SBY) $(1) > $(call raise_proof_log,$(1)) 2>&1; \
	echo $$? > $(RAISE_PROOF_DIR)/$(1).status; \
	echo "raise proof: $(1) ran $$(( $$(date +%s) - start )) s"
	@grep -h "summary:   \|DONE" $(call raise_proof_log,$(1)) | sed 's/^SBY [0-9:]* \[[^]]*\] //'
endef

# $(1) task, $(2) what the task weakens
define raise_proof_expect_fail
	@if test "$$(cat $(RAISE_PROOF_DIR)/$(1).status)" = 0; then \
	  echo "raise proof: $(2) is proved, so the check is void"; exit 1; \
	fi
	@grep -q "DONE (FAIL, rc=2)" $(call raise_proof_log,$(1)) \
	  && grep -q "failed assertion tce_raise_proof.raise_never" $(call raise_proof_log,$(1)) \
	  && test -s $(RAISE_PROOF_DIR)/run_$(1)/engine_0/trace.vcd \
	  || { echo "raise proof: $(2) ends without a trace that raises the item"; exit 1; }
	@echo "raise proof: $(2) fails as expected"
endef

.PHONY: lp-raise-proof lp-raise-proof-bad

# No port operation of a low-power bank ever raises the fourth list item,
# by k-induction on the patched bank under the bank's port rules. Nothing
# short of a proof passes, and the model must have the list manager's four
# items and the checked raise.
lp-raise-proof: lp-sources
	@$(MAKE) --no-print-directory raise-proof-run

# The raise of the third item, and the fourth item's raise with a spine that
# grants for two more cycles after hold rises, must each end in a trace.
lp-raise-proof-bad: lp-sources
	@$(MAKE) --no-print-directory raise-proof-run-bad

# the proof and its bad cases, on the sources that RAISE_PROOF_SBY names
.PHONY: raise-proof-run raise-proof-run-bad
raise-proof-run:
	$(call raise_proof_run,raise)
	@test "$$(cat $(RAISE_PROOF_DIR)/raise.status)" = 0 && grep -q "DONE (PASS, rc=0)" $(call raise_proof_log,raise) \
	  && grep -q "successful proof by k-induction" $(call raise_proof_log,raise) \
	  || { echo "raise proof: the raise is not proved unreachable, see $(call raise_proof_log,raise)"; exit 1; }
	@grep -q 'wire width 4 .u_bank.u_list_manager.item_valid$$' $(RAISE_PROOF_DIR)/run_raise/model/design.il \
	  || { echo "raise proof: the model's list manager does not have 4 items"; exit 1; }
	@grep -q 'wire .u_bank.u_list_manager.g_item\[3\].raise$$' $(RAISE_PROOF_DIR)/run_raise/model/design.il \
	  && grep -q 'cell $$check .raise_never$$' $(RAISE_PROOF_DIR)/run_raise/model/design.il \
	  || { echo "raise proof: the fourth item's raise or its assertion is missing from the model"; exit 1; }
	@echo "raise proof: no operation raises the fourth list item"

raise-proof-run-bad:
	$(call raise_proof_run,raise_bad)
	$(call raise_proof_expect_fail,raise_bad,the third item's raise)
	$(call raise_proof_run,raise_late)
	$(call raise_proof_expect_fail,raise_late,a hold that stops grants two cycles late)
