XCHECK_DIR ?= $(CHECKS_DIR)/xcheck
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_TESTS ?= resets latency
XCHECK_SEEDS ?= 1 2 3
XCHECK_LIMIT_S ?= 600

xcheck_rtl_models = $(CHECK_MEMORY_MODELS) $(sort $(wildcard $(CHECK_BENCH_DIR)/cells/*.sv))

.PHONY: xcheck xcheck-unknown xcheck-random-start

xcheck: xcheck-unknown xcheck-random-start

# control outputs after reset, from an unknown start
xcheck-unknown:
	@mkdir -p $(XCHECK_DIR)
	@timeout $(XCHECK_LIMIT_S) $(SIM_FOUR_STATE) $(call sim_top,tce_xcheck_tb) $(XCHECK_RTL) \
	  $(xcheck_rtl_models) tests/xcheck/tce_xcheck_tb.sv $(CHECK_PLUSARGS) > $(XCHECK_DIR)/unknown.log 2>&1 \
	  && grep -qx "XCHECK PASS" $(XCHECK_DIR)/unknown.log \
	  || { grep -v "warning:" $(XCHECK_DIR)/unknown.log | tail -n 30; \
	       echo "xcheck: unknown control outputs, see $(XCHECK_DIR)/unknown.log"; exit 1; }
	@grep -h "core clock period" $(XCHECK_DIR)/unknown.log
	@grep -h "cycles, responses" $(XCHECK_DIR)/unknown.log
	@echo "xcheck: no control output unknown after reset"

# the main bench from random start states
xcheck-random-start:
	@mkdir -p $(XCHECK_DIR)
	@failed=0; \
	for test in $(XCHECK_TESTS); do \
	  for seed in $(XCHECK_SEEDS); do \
	    log=$(XCHECK_DIR)/$$test.random$$seed.log; \
	    if timeout $(XCHECK_LIMIT_S) $(SIM_FOUR_STATE) $(call sim_top,tce_tb) \
	         $(call sim_random_start,$$seed,tce_top) $(XCHECK_RTL) $(xcheck_rtl_models) \
	         $(CHECK_BENCH_DIR)/tce_tb_pkg.sv $(CHECK_BENCH_DIR)/tce_tb.sv +test=$$test +seed=$$seed $(CHECK_PLUSARGS) > $$log 2>&1 \
	       && test "$$(tail -n 1 $$log)" = "BENCH PASS"; then \
	      echo "xcheck: $$test from random start $$seed passes"; \
	    else \
	      echo "xcheck: $$test from random start $$seed FAILS, see $$log"; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
