# checks of every landing
CI_STEPS := ci-bench-top ci-bench-bank ci-bench-eco ci-bench-1ghz ci-model-test \
  ci-flow ci-lec ci-early-bank ci-early-top ci-early-bank-1ghz ci-floorplan ci-floorplan-bad ci-stage-bad ci-scan \
  ci-scan-1ghz ci-slot-proof ci-eco-synth-timing ci-bench-compact ci-early-bank-compact ci-window-proof ci-scan-compact \
  ci-bench-lp ci-early-bank-lp ci-gates-lp ci-survivors-lp ci-bench-metal-eco ci-metal-eco

# Three lanes run side by side, each its steps in order. Every layout and
# every step that reads one stay in the layout lane, because two makes that
# build the same folder at once race on its files. The sources and cell
# models that several lanes read are made before any lane starts.
CI_LANES := top bank layout
CI_LANE_top := ci-bench-top ci-bench-eco ci-bench-lp ci-bench-metal-eco
CI_LANE_bank := ci-model-test ci-slot-proof ci-window-proof ci-gates-lp ci-survivors-lp ci-bench-bank ci-bench-1ghz \
  ci-bench-compact
CI_LANE_layout := ci-flow ci-lec ci-early-bank ci-early-top ci-floorplan ci-floorplan-bad ci-stage-bad ci-scan \
  ci-eco-synth-timing ci-early-bank-1ghz ci-scan-1ghz ci-early-bank-compact ci-scan-compact ci-early-bank-lp \
  ci-metal-eco

# Cores of each lane, 15 in all. A lane's sign-off runs take its count as
# -j, and the layout stages and the simulator run 4 threads.
CI_CORES_top ?= 6
CI_CORES_bank ?= 5
CI_CORES_layout ?= 4
CI_JOBS ?= $(SIGNOFF_JOBS)

# A failure here is not counted, because every step that needs one of these
# makes it again and fails itself.
CI_SOURCES := eco-sources compact-sources lp-sources metal-eco-sources $(CELL_MODELS_STAMP)
CI_LOGS := build/ci/logs

# A step that is in no lane, or whose lane ended before it, has no result
# and counts as failed.
ci_lane_steps := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
ci_counted := $(CI_STEPS) $(filter-out $(CI_STEPS),$(ci_lane_steps))

# Lanes print under a lock, so that the lines of two steps never mix.
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@report() { \
	  { flock 9; \
	    echo "== $$1"; \
	    if [ $$2 = failed ]; then tail -n 30 $(CI_LOGS)/$$1.log; fi; \
	    echo "ci: $$1 $$2 in $$3 s"; \
	  } 9> $(CI_LOGS)/print.lock; \
	}; \
	run_lane() { \
	  local lane=$$1 cores=$$2 step start result seconds; \
	  shift 2; \
	  for step in "$$@"; do \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step CI_JOBS=$$cores > $(CI_LOGS)/$$step.log 2>&1; then \
	      result=passed; else result=failed; fi; \
	    seconds=$$((SECONDS - start)); \
	    echo "$$result $$seconds" > $(CI_LOGS)/$$step.result; \
	    report $$step $$result $$seconds; \
	  done; \
	  { flock 9; echo "ci: lane $$lane ended after $$SECONDS s"; } 9> $(CI_LOGS)/print.lock; \
	}; \
	SECONDS=0; \
	if $(MAKE) -k --no-print-directory $(CI_SOURCES) > $(CI_LOGS)/sources.log 2>&1; then \
	  report sources passed $$SECONDS; else report sources failed $$SECONDS; fi; \
	lanes=""; \
	$(foreach lane,$(CI_LANES),run_lane $(lane) $(CI_CORES_$(lane)) $(CI_LANE_$(lane)) & lanes="$$lanes $$!";) \
	wait $$lanes; \
	passed=0; failed=0; \
	for step in $(ci_counted); do \
	  if [ "$$(cut -d ' ' -f 1 $(CI_LOGS)/$$step.result 2>/dev/null)" = passed ]; then passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    test -f $(CI_LOGS)/$$step.result || echo "ci: $$step did not run"; \
	  fi; \
	done; \
	echo "ci: $$SECONDS s in all"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench-top:
	$(SIGNOFF) run signoff/tce_top.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out build/ci/top_bench

# the low-power build's gate checks on its twelve bench runs, each seen to
# fail on a changed gate, its window bound and the fourth item's raise
ci-gates-lp: lp-gate-checks lp-gate-checks-bad lp-window-proof lp-window-proof-bad lp-raise-proof lp-raise-proof-bad

# the evidence for the low-power build's surviving mutants, each part seen to
# fail on its bad case; the crossing reset proof itself (4 to 7 minutes) is
# left to the build's own checks
ci-survivors-lp: lp-idle-gate-proof lp-idle-gate-proof-bad lp-crossing-reset-sim lp-crossing-reset-sim-bad \
  lp-crossing-reset-proof-bad lp-survivor93-trace lp-survivor93-trace-bad lp-survivor95-sim lp-survivor95-sim-bad

ci-bench-bank:
	$(SIGNOFF) run signoff/tce_bank.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out build/ci/bank_bench

ci-bench-eco: eco-sources
	$(SIGNOFF) run signoff/tce_top_eco.toml -j $(CI_JOBS) --only lock,design,bench --out build/ci/eco_bench

ci-bench-1ghz: eco-sources
	$(SIGNOFF) run signoff/tce_top_1ghz.toml -j $(CI_JOBS) --only lock,design,bench --out build/ci/top_1ghz_bench

ci-bench-compact: compact-sources
	$(SIGNOFF) run signoff/tce_top_$(COMPACT).toml -j $(CI_JOBS) --only lock,design,bench --out build/ci/top_compact_bench

ci-bench-lp: lp-sources
	$(SIGNOFF) run signoff/tce_top_lp.toml -j $(CI_JOBS) --only lock,design,bench --out build/ci/top_lp_bench

ci-bench-metal-eco: metal-eco-sources
	$(SIGNOFF) run signoff/tce_top_$(METAL).toml -j $(CI_JOBS) --only lock,design,bench --out build/ci/top_metal_eco_bench

# the partition's spare-cell base and the metal-only change on it, judged for
# what it keeps and proved equal to the patched RTL's synthesis, and the ECO
# stage's own checks on their bad cases
ci-metal-eco: bank-abstract metal-eco-sources
	$(MAKE) --no-print-directory tce_bank_$(SPARE)-finish
	$(MAKE) --no-print-directory tce_bank_$(METAL)-synth
	$(MAKE) --no-print-directory $(METAL_BANK_BUILD)/finish/tce_bank.odb
	$(SIGNOFF) run signoff/tce_bank_$(METAL).toml -j $(CI_JOBS) --only frozen,equiv --out build/ci/bank_metal_eco
	$(MAKE) --no-print-directory metal-eco-plan-bad metal-eco-report-bad

# the derivative's top chains balanced as placed
ci-scan-compact:
	$(MAKE) --no-print-directory tce_bank_$(COMPACT)-abstract
	$(MAKE) --no-print-directory tce_top_$(COMPACT)-place
	$(MAKE) --no-print-directory grade-scan-balance \
	  GRADE_SCAN_NETLISTS="$(COMPACT_TOP_BUILD)/place/tce_top.v $(COMPACT_BANK_BUILD)/place/tce_bank.v" \
	  GRADE_SCAN_BALANCE_DIR=$(COMPACT_CHECKS_DIR)/scan/balance_placed

# the derivative's window bound and its bad case, and the window fill case
# failing on a window that misses entries
ci-window-proof: window-proof window-proof-bad compact-window-case-bad

ci-early-bank-compact: tce_bank_$(COMPACT)-place
	$(SIGNOFF) run signoff/tce_bank_$(COMPACT).toml --early $(COMPACT_BANK_BUILD)/place/tce_bank.def -j $(CI_JOBS) \
	  --out build/ci/bank_compact_early

ci-early-bank-lp: tce_bank_lp-place
	$(SIGNOFF) run signoff/tce_bank_lp.toml --early $(LP_BANK_BUILD)/place/tce_bank.def -j $(CI_JOBS) \
	  --out build/ci/bank_lp_early

# the wait bound of the patched slot arbiter, and the same check failing on a
# limit below the age, and the directed allocation cases failing on changed arbiters
ci-slot-proof: slot-proof slot-proof-bad slot-cases-bad

# the patched top's synthesis netlist in the layout's timing before any
# layout, and the same check failing on a margin that no path keeps
ci-eco-synth-timing: eco-synth-timing eco-synth-timing-bad

ci-model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

ci-flow: bank-place bank-abstract top-place

ci-lec: bank-place
	$(MAKE) --no-print-directory lec-bank LEC_NETLIST=$(BANK_BUILD)/place/tce_bank.v

ci-early-bank: bank-place
	$(SIGNOFF) run signoff/tce_bank.toml --early $(BANK_BUILD)/place/tce_bank.def -j $(CI_JOBS) --out build/ci/bank_early

ci-early-top: top-place
	$(SIGNOFF) run signoff/tce_top.toml --early $(TOP_BUILD)/place/tce_top.def -j $(CI_JOBS) --out build/ci/top_early

ci-early-bank-1ghz: tce_bank_1ghz-place
	$(SIGNOFF) run signoff/tce_bank_1ghz.toml --early $(GRADE_BANK_BUILD)/place/tce_bank.def -j $(CI_JOBS) \
	  --out build/ci/bank_1ghz_early

ci-floorplan: bank-check-floorplan top-check-floorplan

ci-floorplan-bad: bank-check-floorplan-bad bank-check-floorplan-frozen-bad top-check-floorplan-bad

ci-stage-bad: bank-check-stage-bad

ci-scan: bank-place
	$(MAKE) --no-print-directory scan-shift-tce_bank
	$(MAKE) --no-print-directory scan-shift-sram-bad

# the grade's top chains balanced as placed, and the released top's failing
ci-scan-1ghz: top-place
	$(MAKE) --no-print-directory tce_bank_1ghz-abstract
	$(MAKE) --no-print-directory tce_top_1ghz-place
	$(MAKE) --no-print-directory grade-scan-balance \
	  GRADE_SCAN_NETLISTS="$(GRADE_TOP_BUILD)/place/tce_top.v $(GRADE_BANK_BUILD)/place/tce_bank.v"
	$(MAKE) --no-print-directory grade-scan-balance-bad

.PHONY: ci $(CI_STEPS)
