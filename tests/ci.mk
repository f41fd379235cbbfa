# checks of every landing
CI_STEPS := ci-bench-top ci-bench-bank ci-bench-1ghz ci-bench-compact ci-bench-cases ci-model-test \
  ci-flow ci-lec ci-early-bank ci-early-top ci-early-bank-1ghz ci-early-bank-compact ci-floorplan ci-floorplan-bad \
  ci-stage-bad ci-scan ci-scan-1ghz ci-scan-compact ci-slot-proof ci-window-proof

# Three lanes run side by side, each its steps in order. Every layout and
# every step that reads one stay in the layout lane, because two makes that
# build the same folder at once race on its files. The sources and cell
# models that several lanes read are made before any lane starts.
CI_LANES := top bank layout
CI_LANE_top := ci-bench-top ci-bench-1ghz ci-bench-compact
CI_LANE_bank := ci-model-test ci-slot-proof ci-window-proof ci-bench-cases ci-bench-bank
CI_LANE_layout := ci-flow ci-lec ci-early-bank ci-early-top ci-floorplan ci-floorplan-bad ci-stage-bad ci-scan \
  ci-early-bank-1ghz ci-scan-1ghz ci-early-bank-compact ci-scan-compact

# Cores of each lane, 15 in all. A lane's sign-off runs take its count as
# -j, and the layout stages and the simulator run 4 threads.
CI_CORES_top ?= 6
CI_CORES_bank ?= 5
CI_CORES_layout ?= 4
CI_JOBS ?= $(SIGNOFF_JOBS)

# A failure here is not counted, because every step that needs one of these
# makes it again and fails itself.
CI_SOURCES := respin-sources respin-grade-sources metal-eco-sources eco-sources $(CELL_MODELS_STAMP)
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
	$(SIGNOFF) run signoff/tce_top_$(RESPIN).toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/ci/top_bench

ci-bench-bank:
	$(SIGNOFF) run signoff/tce_bank_$(RESPIN).toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/ci/bank_bench

ci-bench-1ghz: respin-grade-sources
	$(SIGNOFF) run signoff/tce_top_$(RESPIN_1GHZ).toml -j $(CI_JOBS) --only lock,design,bench --out build/ci/top_1ghz_bench

ci-bench-compact: respin-grade-sources
	$(SIGNOFF) run signoff/tce_top_$(RESPIN_COMPACT).toml -j $(CI_JOBS) --only lock,design,bench \
	  --out build/ci/top_compact_bench

# the new bench cases failing on the design before the mend and on bad list
# managers, and the random run's rate over its long window
ci-bench-cases: respin-bench-before-mend respin-bench-cases-bad respin-random-long respin-random-long-bad

# the wait bound of the patched slot arbiter, and the same check failing on a
# limit below the age, and the directed allocation cases failing on changed arbiters
ci-slot-proof: slot-proof slot-proof-bad slot-cases-bad

# the compact derivative's window bound and its bad case
ci-window-proof: respin-compact-window-proof respin-compact-window-proof-bad

ci-model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

ci-flow: respin-sources
	$(MAKE) --no-print-directory tce_bank_$(RESPIN)-place
	$(MAKE) --no-print-directory tce_bank_$(RESPIN)-abstract
	$(MAKE) --no-print-directory tce_top_$(RESPIN)-place

ci-lec: respin-sources
	$(MAKE) --no-print-directory tce_bank_$(RESPIN)-place
	$(MAKE) --no-print-directory lec-bank LEC_NETLIST=$(RESPIN_BANK_BUILD)/place/tce_bank.v \
	  LEC_SYNTH_DIR=$(RESPIN_BANK_BUILD)/synth RTL_FILES="$(RESPIN_RTL_FILES)" LEC_DIR=build/ci/lec

ci-early-bank: respin-sources
	$(MAKE) --no-print-directory tce_bank_$(RESPIN)-place
	$(SIGNOFF) run signoff/tce_bank_$(RESPIN).toml --early $(RESPIN_BANK_BUILD)/place/tce_bank.def -j $(CI_JOBS) \
	  --out build/ci/bank_early

ci-early-top: respin-sources
	$(MAKE) --no-print-directory tce_top_$(RESPIN)-place
	$(SIGNOFF) run signoff/tce_top_$(RESPIN).toml --early $(RESPIN_TOP_BUILD)/place/tce_top.def -j $(CI_JOBS) \
	  --out build/ci/top_early

ci-early-bank-1ghz: respin-grade-sources
	$(MAKE) --no-print-directory tce_bank_$(RESPIN_1GHZ)-place
	$(SIGNOFF) run signoff/tce_bank_$(RESPIN_1GHZ).toml --early $(RESPIN_1GHZ_BANK_BUILD)/place/tce_bank.def \
	  -j $(CI_JOBS) --out build/ci/bank_1ghz_early

ci-early-bank-compact: respin-grade-sources
	$(MAKE) --no-print-directory tce_bank_$(RESPIN_COMPACT)-place
	$(SIGNOFF) run signoff/tce_bank_$(RESPIN_COMPACT).toml --early $(RESPIN_COMPACT_BANK_BUILD)/place/tce_bank.def \
	  -j $(CI_JOBS) --out build/ci/bank_compact_early

ci-floorplan: respin-sources
	$(MAKE) --no-print-directory tce_top_$(RESPIN)-place
	$(MAKE) --no-print-directory respin-check-floorplan

ci-floorplan-bad: respin-sources
	$(MAKE) --no-print-directory bank-check-floorplan-bad
	$(MAKE) --no-print-directory tce_top_$(RESPIN)-place
	$(MAKE) --no-print-directory tce_bank_$(RESPIN)-check-floorplan-frozen-bad
	$(MAKE) --no-print-directory tce_top_$(RESPIN)-check-floorplan-bad

ci-stage-bad: respin-sources
	$(MAKE) --no-print-directory tce_bank_$(RESPIN)-check-stage-bad

ci-scan: respin-sources
	$(MAKE) --no-print-directory tce_bank_$(RESPIN)-place
	$(MAKE) --no-print-directory scan-shift-tce_bank CHECKS_DIR=build/ci/scan CHECK_BENCH_DIR=$(RESPIN_DIR)/tb \
	  SCAN_NETLIST_tce_bank=$(RESPIN_BANK_BUILD)/place/tce_bank.v
	$(MAKE) --no-print-directory scan-shift-sram-bad CHECKS_DIR=build/ci/scan CHECK_BENCH_DIR=$(RESPIN_DIR)/tb \
	  SCAN_BANK_NETLIST=$(RESPIN_BANK_BUILD)/place/tce_bank.v

# each derivative's top chains balanced as placed
ci-scan-1ghz: respin-grade-sources
	$(MAKE) --no-print-directory tce_bank_$(RESPIN_1GHZ)-abstract
	$(MAKE) --no-print-directory tce_top_$(RESPIN_1GHZ)-place
	$(MAKE) --no-print-directory grade-scan-balance \
	  GRADE_SCAN_NETLISTS="$(RESPIN_1GHZ_TOP_BUILD)/place/tce_top.v $(RESPIN_1GHZ_BANK_BUILD)/place/tce_bank.v" \
	  GRADE_SCAN_BALANCE_DIR=build/ci/scan_1ghz

ci-scan-compact: respin-grade-sources
	$(MAKE) --no-print-directory tce_bank_$(RESPIN_COMPACT)-abstract
	$(MAKE) --no-print-directory tce_top_$(RESPIN_COMPACT)-place
	$(MAKE) --no-print-directory grade-scan-balance \
	  GRADE_SCAN_NETLISTS="$(RESPIN_COMPACT_TOP_BUILD)/place/tce_top.v $(RESPIN_COMPACT_BANK_BUILD)/place/tce_bank.v" \
	  GRADE_SCAN_BALANCE_DIR=build/ci/scan_compact

.PHONY: ci $(CI_STEPS)
