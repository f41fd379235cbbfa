SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/bank.mk
include flow/top.mk
-include flow/eco.mk
-include tools/sim.mk
-include tests/checks.mk
-include model/murphi/model.mk
include eco/eco.mk
include flow/grade.mk
include flow/compact.mk
include flow/lp.mk
include flow/spare.mk
include flow/metal_eco.mk
include flow/respin.mk
include flow/respin_grades.mk
-include tests/window/compact.mk
-include tests/gates/gates.mk
-include model/slot.mk
-include flow/eco_checks.mk
include flow/grade_checks.mk
include flow/compact_checks.mk
include flow/lp_checks.mk
include flow/spare_checks.mk
include flow/respin_checks.mk
include flow/respin_grades_checks.mk
-include tests/slot_proof/proof.mk
-include tests/window_proof/proof.mk
-include tests/window_proof/proof_respin.mk
-include tests/power/power.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

help:
	@echo "make ci                       the checks of every landing"
	@echo "make signoff                  the 850 MHz design, its 1 GHz grade and its compact derivative from RTL"
	@echo "                              to GDS, the sign-off command on each level, then the own checks"
	@echo "make signoff-respin           the 850 MHz design alone, from RTL to GDS, sign-off and its own checks"
	@echo "make signoff-respin-1ghz      the 1 GHz grade alone, the same way"
	@echo "make signoff-respin-compact   the compact derivative alone, the same way"
	@echo "make views                    hand-off views of the three"
	@echo "make model                    protocol models"
	@echo "Releases 1.0 to 1.5 are built by make signoff at tag v1.5."
.PHONY: help

include tests/ci.mk

# Three lanes run side by side, each signing off its configurations in order,
# since a top reads the sign-off report of its partition, and then running its
# own checks. The jobs of the three add up to about the machine's 15 cores.
# Each configuration's output goes to its log, and its verdict is printed.
SIGNOFF_LANE_JOBS_RESPIN ?= 5
SIGNOFF_LANE_JOBS_RESPIN_1GHZ ?= 5
SIGNOFF_LANE_JOBS_RESPIN_COMPACT ?= 5
SIGNOFF_CONFIGURATIONS := tce_bank_$(RESPIN) tce_top_$(RESPIN) tce_bank_$(RESPIN_1GHZ) tce_top_$(RESPIN_1GHZ) \
  tce_bank_$(RESPIN_COMPACT) tce_top_$(RESPIN_COMPACT)

# $(1) configurations in order, $(2) jobs of each run
define signoff_levels
for level in $(1); do \
  $(SIGNOFF) run signoff/$$level.toml -j $(2) > build/signoff/$$level.log 2>&1; \
  echo "$$level: $$(tail -n 1 build/signoff/$$level.log)"; \
done
endef

# $(1) configurations, $(2) own checks; each one that fails is added to the shell variable failed
define signoff_verdicts
for level in $(1); do \
  tail -n 1 build/signoff/$$level.log | grep -q "^SIGNOFF PASS" || failed="$$failed $$level"; \
done; \
for step in $(2); do \
  set -o pipefail; \
  $(MAKE) --no-print-directory $$step > build/signoff/$$step.log 2>&1 || failed="$$failed $$step"; \
  echo "$$step: $$(tail -n 1 build/signoff/$$step.log)"; \
done
endef

# $(1) lane, $(2) configurations, $(3) jobs, $(4) own checks; the lane's
# failures go to build/signoff/lane_$(1).failed, which it writes last
define signoff_lane
( $(call signoff_levels,$(2),$(3)); \
  failed=""; \
  $(call signoff_verdicts,$(2),$(4)); \
  echo "$$failed" > build/signoff/lane_$(1).failed ) &
endef

signoff_builds := tce_bank_$(RESPIN)-abstract tce_top_$(RESPIN)-gds tce_bank_$(RESPIN_1GHZ)-abstract \
  tce_top_$(RESPIN_1GHZ)-gds tce_bank_$(RESPIN_COMPACT)-abstract tce_top_$(RESPIN_COMPACT)-gds

signoff: $(signoff_builds)
	@mkdir -p build/signoff
	@rm -f $(addprefix build/signoff/,$(addsuffix .log,$(SIGNOFF_CONFIGURATIONS))) build/signoff/lane_*.failed
	@$(MAKE) --no-print-directory respin-sources respin-grade-sources metal-eco-sources
	@lanes=""; \
	$(call signoff_lane,$(RESPIN),tce_bank_$(RESPIN) tce_top_$(RESPIN),$(SIGNOFF_LANE_JOBS_RESPIN),$(RESPIN_CHECKS)) \
	lanes="$$lanes $$!"; \
	$(call signoff_lane,$(RESPIN_1GHZ),tce_bank_$(RESPIN_1GHZ) tce_top_$(RESPIN_1GHZ),$(SIGNOFF_LANE_JOBS_RESPIN_1GHZ),$(RESPIN_1GHZ_CHECKS)) \
	lanes="$$lanes $$!"; \
	$(call signoff_lane,$(RESPIN_COMPACT),tce_bank_$(RESPIN_COMPACT) tce_top_$(RESPIN_COMPACT),$(SIGNOFF_LANE_JOBS_RESPIN_COMPACT),$(RESPIN_COMPACT_CHECKS)) \
	lanes="$$lanes $$!"; \
	wait $$lanes; \
	failed=""; \
	for lane in $(RESPIN) $(RESPIN_1GHZ) $(RESPIN_COMPACT); do \
	  test -f build/signoff/lane_$$lane.failed || { failed="$$failed lane-$$lane"; continue; }; \
	  failed="$$failed $$(cat build/signoff/lane_$$lane.failed)"; \
	done; \
	failed=$$(echo $$failed); \
	if [ -n "$$failed" ]; then echo "make signoff: not signed off: $$failed"; exit 1; fi; \
	echo "make signoff: SIGNOFF PASS at both levels of the 850 MHz design, the 1 GHz grade and the compact derivative, and every own check passed"
.PHONY: signoff

# hand-off views of the three, each folder with a checksum list of its own,
# and the integration notes' tables those of the 850 MHz layout
views: respin-views respin-grade-views respin-doc-tables-check
	@for file in $$(find $(HANDOFF) -type f ! -name SHA256SUMS); do \
	  case " $(respin_handoff_files) $(respin_grades_handoff_files) " in \
	    *" $$file "*) ;; \
	    *) echo "views: $$file is no view, removed"; rm -f $$file ;; \
	  esac; \
	done
.PHONY: views
