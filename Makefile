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
-include model/slot.mk
-include flow/eco_checks.mk
-include tests/slot_proof/proof.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

help:
	@echo "make ci          the checks of every landing"
	@echo "make signoff     both levels from RTL to GDS and the ECO on the routed top, then sign-off and the own checks"
	@echo "make views       hand-off views of both levels"
	@echo "make model       protocol models"
.PHONY: help

# checks of every landing
CI_STEPS := ci-bench-top ci-bench-bank ci-bench-eco ci-model-test \
  ci-flow ci-lec ci-early-bank ci-early-top ci-floorplan ci-floorplan-bad ci-stage-bad ci-scan ci-slot-proof ci-eco-synth-timing

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
.PHONY: ci

ci-bench-top:
	$(SIGNOFF) run signoff/tce_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/ci/top_bench

ci-bench-bank:
	$(SIGNOFF) run signoff/tce_bank.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/ci/bank_bench

ci-bench-eco: eco-sources
	$(SIGNOFF) run signoff/tce_top_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/ci/eco_bench

# the wait bound of the patched slot arbiter, and the same check failing on a
# limit below the age
ci-slot-proof: slot-proof slot-proof-bad

# the patched top's synthesis netlist in the layout's timing before any
# layout, and the same check failing on a margin that no path keeps
ci-eco-synth-timing: eco-synth-timing eco-synth-timing-bad

ci-model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

ci-flow: bank-place bank-abstract top-place

ci-lec: bank-place
	$(MAKE) --no-print-directory lec-bank LEC_NETLIST=$(BANK_BUILD)/place/tce_bank.v

ci-early-bank: bank-place
	$(SIGNOFF) run signoff/tce_bank.toml --early $(BANK_BUILD)/place/tce_bank.def --out build/ci/bank_early

ci-early-top: top-place
	$(SIGNOFF) run signoff/tce_top.toml --early $(TOP_BUILD)/place/tce_top.def --out build/ci/top_early

ci-floorplan: bank-check-floorplan top-check-floorplan

ci-floorplan-bad: bank-check-floorplan-bad bank-check-floorplan-frozen-bad top-check-floorplan-bad

ci-stage-bad: bank-check-stage-bad

ci-scan: bank-place
	$(MAKE) --no-print-directory scan-shift-tce_bank
	$(MAKE) --no-print-directory scan-shift-sram-bad

# every level from RTL to GDS, the sign-off command on each, then the own checks
SIGNOFF_SCRIPTS := top-flat-timing xcheck scan-shift vt-share idle-power window-peak \
  bank-check-floorplan top-check-floorplan top-check-power-sources \
  eco-patch-check eco-check-frozen eco-check slot-wait slot-proof eco-synth-timing
SIGNOFF_SCRIPTS += eco-flat-timing eco-scan-shift eco-xcheck eco-vt-share eco-idle-power eco-window-peak eco-check-floorplan

signoff: bank-abstract top-gds eco-synth eco-gds
	@mkdir -p build/signoff
	@failed=""; \
	for level in tce_bank tce_top tce_top_eco; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) | tee build/signoff/$$level.log; \
	  tail -n 1 build/signoff/$$level.log | grep -q "^SIGNOFF PASS" || failed="$$failed $$level"; \
	done; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  set -o pipefail; \
	  $(MAKE) --no-print-directory $$step 2>&1 | tee build/signoff/$$step.log || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: not signed off:$$failed"; exit 1; fi; \
	echo "make signoff: SIGNOFF PASS at both levels and the ECO, and every own check passed"
.PHONY: signoff

# hand-off views of both levels, each of them present and not empty, and
# the integration notes' tables those of the same layout. The ECO's views
# are kept, and make eco-views writes their own checksum list.
views: bank-views top-views doc-tables-check
	@missing=0; \
	for file in $(bank_handoff_files) $(top_handoff_files); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; missing=1; }; \
	done; \
	test $$missing -eq 0
	@for file in $$(find $(HANDOFF) -type f ! -name SHA256SUMS); do \
	  case " $(bank_handoff_files) $(top_handoff_files) $(eco_handoff_files) " in \
	    *" $$file "*) ;; \
	    *) echo "views: $$file is no view, removed"; rm -f $$file ;; \
	  esac; \
	done
	@cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(bank_handoff_files) $(top_handoff_files)) > SHA256SUMS
	@ls -l $(bank_handoff_files) $(top_handoff_files)
.PHONY: views

.PHONY: ci-bench-top ci-bench-bank ci-bench-eco ci-model-test ci-flow ci-lec
.PHONY: ci-early-bank ci-early-top ci-floorplan ci-floorplan-bad ci-stage-bad ci-scan ci-slot-proof ci-eco-synth-timing
