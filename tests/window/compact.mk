# Window peaks of the compact derivative, over the twelve runs of its
# sign-off bench with the derivative's own sources.
COMPACT_DESIGN := designs/tce_top_compact.json
COMPACT_CHECKS_DIR ?= $(COMPACT_TOP_BUILD)/checks
COMPACT_WINDOW_RUN_COUNT := 12
compact_window_sources = RTL_FILES="$(COMPACT_RTL_FILES)" CHECK_BENCH_DIR=$(COMPACT_DIR)/tb \
  CHECKS_DIR=$(COMPACT_CHECKS_DIR)

# The design's plusargs as test:seed words. A plusarg other than a test and
# a seed fails here, because window-peak would not pass it on.
compact_window_runs = $(PYTHON3) -c 'import json, re, sys; \
  runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  odd = [r for r in runs if not re.fullmatch(r"\+test=\w+ \+seed=\d+", r)]; \
  sys.exit("compact window: plusargs other than a test and a seed: %s" % odd) if odd else None; \
  print(" ".join(r.replace("+test=", "").replace(" +seed=", ":") for r in runs))' $(COMPACT_DESIGN)

# a full window is HAZARD_DEPTH valid entries, unless COMPACT_WINDOW_FULL sets another count
compact_hazard_depth = sed -n 's/^ *localparam int HAZARD_DEPTH *= *\([0-9]*\);.*/\1/p' $(COMPACT_DIR)/rtl/tce_bank.sv

.PHONY: compact-window-peak compact-window-case-bad

compact-window-peak: compact-sources
	@mkdir -p $(COMPACT_CHECKS_DIR)/window
	@runs=$$($(compact_window_runs)) || exit 1; \
	count=$$(echo $$runs | wc -w); \
	test $$count -eq $(COMPACT_WINDOW_RUN_COUNT) \
	  || { echo "compact window: $(COMPACT_DESIGN) lists $$count runs, expected $(COMPACT_WINDOW_RUN_COUNT)"; exit 1; }; \
	depth=$(or $(COMPACT_WINDOW_FULL),$$($(compact_hazard_depth))); \
	test -n "$$depth" || { echo "compact window: no HAZARD_DEPTH in $(COMPACT_DIR)/rtl/tce_bank.sv"; exit 1; }; \
	$(MAKE) --no-print-directory window-peak $(compact_window_sources) WINDOW_TESTS="$$runs" \
	  | tee $(COMPACT_CHECKS_DIR)/window/peaks.txt; \
	status=$${PIPESTATUS[0]}; \
	awk -v runs=$$count -v depth=$$depth -v status=$$status ' \
	  /^window: .*FIGURE window_peak_entries [0-9]+$$/ { peaks++; if ($$NF > largest) largest = $$NF; if ($$NF >= depth) full++ } \
	  END { \
	    printf "compact window: largest peak %d of %d entries over %d of %d runs\n", largest, depth, peaks, runs; \
	    if (status != 0 || peaks != runs) { print "COMPACT WINDOW FAIL: a run fails or gives no peak"; exit 1 } \
	    if (full > 0) { printf "COMPACT WINDOW FAIL: %d runs fill the window\n", full; exit 1 } \
	    print "COMPACT WINDOW PASS" }' $(COMPACT_CHECKS_DIR)/window/peaks.txt

# The window_fill case must fail on a window whose lookup misses entries 2
# and up, with a response count that differs from the model's and no error
# before the case starts. It runs alone and inside the lists run. The
# released runs are then run on the same design for the record, to show
# which of them catch it without the case.
COMPACT_WINDOW_BAD_DIR := $(COMPACT_CHECKS_DIR)/bad/window
COMPACT_WINDOW_BAD_HOST := lists
compact_window_bad_message := ^ERROR cycle [0-9]*: rsp[0-3] opcode [0-9] counter [0-9]* count [0-9]*, expected [0-9]*$$
compact_window_bad_bench = $(CHECK_MEMORY_MODELS) $(sort $(wildcard $(CHECK_BENCH_DIR)/cells/*.sv)) \
  $(CHECK_BENCH_DIR)/tce_tb_pkg.sv $(CHECK_BENCH_DIR)/tce_tb.sv

compact-window-case-bad: compact-sources
	@rm -rf $(COMPACT_WINDOW_BAD_DIR)
	@mkdir -p $(COMPACT_WINDOW_BAD_DIR)
	@cp -r $(COMPACT_DIR)/rtl $(COMPACT_DIR)/tb $(COMPACT_WINDOW_BAD_DIR)/
	@patch -s -p1 --no-backup-if-mismatch -d $(COMPACT_WINDOW_BAD_DIR) < tests/cases/compact_window_bad.patch
	@mkdir -p $(COMPACT_WINDOW_BAD_DIR)/released
	@cp -r tb $(COMPACT_WINDOW_BAD_DIR)/released/
	@patch -s -p1 --no-backup-if-mismatch -d $(COMPACT_WINDOW_BAD_DIR)/released < eco/slot_allocation/tb.patch
	@$(MAKE) --no-print-directory compact-window-bad-runs $(compact_window_sources) \
	  RTL_FILES="$(patsubst rtl/%,$(COMPACT_WINDOW_BAD_DIR)/rtl/%,$(RTL_FILES))" CHECK_BENCH_DIR=$(COMPACT_WINDOW_BAD_DIR)/tb

# the released runs' bench is tb/ with the slot-allocation patch alone
compact-window-bad-runs:
	@runs=$$($(compact_window_runs)) || exit 1; \
	host=$$(for run in $$runs; do case $$run in $(COMPACT_WINDOW_BAD_HOST):*) echo $$run;; esac; done); \
	test -n "$$host" || { echo "compact window bad: no $(COMPACT_WINDOW_BAD_HOST) run in $(COMPACT_DESIGN)"; exit 1; }; \
	seed=$${host#*:}; \
	failed=0; \
	for test in window_fill $(COMPACT_WINDOW_BAD_HOST); do \
	  log=$(COMPACT_WINDOW_BAD_DIR)/$$test.log; \
	  timeout $(WINDOW_LIMIT_S) $(SIM_FOUR_STATE) $(call sim_top,tce_tb) $(RTL_FILES) $(compact_window_bad_bench) \
	    +test=$$test +seed=$$seed > $$log 2>&1; \
	  if grep -qx "BENCH FAIL" $$log && ! grep -qx "BENCH PASS" $$log \
	     && grep -m 1 "^window_fill bank [0-9]: starts\|^ERROR cycle" $$log | grep -q "^window_fill" \
	     && grep -q "$(compact_window_bad_message)" $$log; then \
	    echo "compact window bad: the $$test run fails as expected: $$(grep -m 1 '$(compact_window_bad_message)' $$log)"; \
	  else \
	    tail -n 20 $$log; \
	    echo "compact window bad: the $$test run does not fail on a mismatch of the window case, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	caught=; \
	for run in $$runs; do \
	  log=$(COMPACT_WINDOW_BAD_DIR)/released/$${run/:/_seed}.log; \
	  timeout $(WINDOW_LIMIT_S) $(SIM_FOUR_STATE) $(call sim_top,tce_tb) $(RTL_FILES) $(CHECK_MEMORY_MODELS) \
	    $(sort $(wildcard $(COMPACT_WINDOW_BAD_DIR)/released/tb/cells/*.sv)) \
	    $(COMPACT_WINDOW_BAD_DIR)/released/tb/tce_tb_pkg.sv $(COMPACT_WINDOW_BAD_DIR)/released/tb/tce_tb.sv \
	    +test=$${run%%:*} +seed=$${run#*:} > $$log 2>&1; \
	  if grep -qx "BENCH FAIL" $$log; then \
	    caught="$$caught $$run"; \
	  elif ! grep -qx "BENCH PASS" $$log; then \
	    echo "compact window bad: the released $$run run ends neither in a pass nor in a fail, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	echo "compact window bad: released runs that catch the design without the case:$${caught:- none}"; \
	exit $$failed
.PHONY: compact-window-bad-runs
