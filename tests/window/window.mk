WINDOW_DIR ?= $(CHECKS_DIR)/window
# a run is a test name, or test:seed for a seed of its own
WINDOW_TESTS ?= workload random
WINDOW_SEED ?= 1
WINDOW_LIMIT_S ?= 600

window_bench = $(CHECK_MEMORY_MODELS) $(sort $(wildcard $(CHECK_BENCH_DIR)/cells/*.sv)) \
  $(CHECK_BENCH_DIR)/tce_tb_pkg.sv $(CHECK_BENCH_DIR)/tce_tb.sv

.PHONY: window-peak

# Peak number of valid hazard-window entries in any partition over each run.
# The sign-off bench must not reach inside the design, so the probe is bound
# into the intake for these runs alone and prints its figure after the bench.
window-peak:
	@mkdir -p $(WINDOW_DIR)
	@failed=0; \
	for run in $(WINDOW_TESTS); do \
	  test=$${run%%:*}; \
	  seed=$(WINDOW_SEED); \
	  case $$run in *:*) seed=$${run#*:};; esac; \
	  log=$(WINDOW_DIR)/$${run/:/_seed}.log; \
	  if timeout $(WINDOW_LIMIT_S) $(SIM_FOUR_STATE) $(call sim_top,tce_tb) $(RTL_FILES) $(window_bench) \
	       tests/window/tce_window_probe.sv +test=$$test +seed=$$seed $(CHECK_PLUSARGS) > $$log 2>&1 \
	     && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log \
	     && grep -q "^FIGURE window_peak_entries [0-9]" $$log; then \
	    echo "window: $$run, $$(grep -m 1 '^FIGURE window_peak_entries' $$log)"; \
	  else \
	    echo "window: the $$run run fails or gives no peak, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
