# power by unit and register group
# The grouping reads the SAIF and RTL log that make idle-power wrote in
# POWER_DIR, so that run must come first.
POWER_RELEASE ?= 1.0
POWER_GROUPS_DIR ?= $(POWER_DIR)/groups
POWER_WINDOW_LOG ?= $(POWER_DIR)/workload.rtl.log
ENABLE_DUTY_DIR ?= $(CHECKS_DIR)/duty
ENABLE_DUTY_TEST ?= workload
ENABLE_DUTY_LIMIT_S ?= 900
POWER_GROUPS_DUTY ?= $(ENABLE_DUTY_DIR)/duty.tsv
POWER_GROUPS_BAD_DIR ?= $(CHECKS_DIR)/power_groups_bad

power_groups_inputs = $(POWER_NETLISTS) $(POWER_TOP_SPEF) $(POWER_BANK_SPEF) $(POWER_SDC) \
  $(POWER_WORKLOAD_SAIF) $(POWER_WINDOW_LOG) $(POWER_GROUPS_DUTY)
enable_duty_bench = $(CHECK_MEMORY_MODELS) $(sort $(wildcard $(CHECK_BENCH_DIR)/cells/*.sv)) \
  $(CHECK_BENCH_DIR)/tce_tb_pkg.sv $(CHECK_BENCH_DIR)/tce_tb.sv

# $(1) log, $(2) figure; the figure's value, or nothing
power_figure = awk '$$1 == "FIGURE" && $$2 == "$(2)" { print $$3 }' $(1)

define power_groups_report
	@$(PYTHON3) tests/power/power_groups.py --dir $(POWER_GROUPS_DIR) --release $(POWER_RELEASE) \
	  --top-netlist $(word 1,$(POWER_NETLISTS)) --bank-netlist $(word 2,$(POWER_NETLISTS)) \
	  --duty $(POWER_GROUPS_DUTY) > $(POWER_GROUPS_DIR)/groups.log 2>&1; \
	status=$$?; cat $(POWER_GROUPS_DIR)/groups.log; exit $$status
endef

.PHONY: power-groups power-groups-report power-groups-eco enable-duty enable-duty-report enable-duty-eco \
  power-groups-bad

power-groups:
	@for file in $(power_groups_inputs); do \
	  test -s $$file || { echo "POWER GROUPS FAIL: $$file is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(POWER_GROUPS_DIR)
	@start=$$($(call power_figure,$(POWER_WINDOW_LOG),workload_start_ns)); \
	end=$$($(call power_figure,$(POWER_WINDOW_LOG),workload_end_ns)); \
	test -n "$$start" -a -n "$$end" || { echo "POWER GROUPS FAIL: $(POWER_WINDOW_LOG) gives no window"; exit 1; }; \
	POWER_LIBERTY='$(POWER_LIBERTY)' POWER_NETLISTS='$(POWER_NETLISTS)' POWER_TOP='$(POWER_TOP)' \
	  POWER_SDC='$(POWER_SDC)' POWER_SPEF='$(POWER_SPEF)' POWER_SCOPE='$(POWER_SCOPE)' \
	  POWER_WORKLOAD_SAIF='$(POWER_WORKLOAD_SAIF)' POWER_GROUPS_DIR='$(POWER_GROUPS_DIR)' \
	  POWER_MIN_ANNOTATED_PERCENT='$(POWER_MIN_ANNOTATED_PERCENT)' \
	  POWER_WINDOW_NS=$$(awk "BEGIN { printf \"%.3f\", $$end - $$start }") \
	  timeout $(POWER_STA_LIMIT_S) $(STA) -no_init -no_splash -exit tests/power/power_groups.tcl \
	  > $(POWER_GROUPS_DIR)/sta.log 2>&1; \
	status=$$?; \
	grep -v "^Warning" $(POWER_GROUPS_DIR)/sta.log | grep -v "^POWER GROUPS STA DONE"; \
	test $$status -eq 0 && test "$$(tail -n 1 $(POWER_GROUPS_DIR)/sta.log)" = "POWER GROUPS STA DONE" \
	  || { grep -q "^POWER GROUPS FAIL" $(POWER_GROUPS_DIR)/sta.log \
	       || echo "POWER GROUPS FAIL: the power run ended with status $$status, see $(POWER_GROUPS_DIR)/sta.log"; \
	       exit 1; }
	$(power_groups_report)

# the grouping alone, on the tables of an earlier power run
power-groups-report:
	$(power_groups_report)

# The ECO's partition is release 1.0's, and its activity comes from the
# patched bench.
power-groups-eco:
	@$(MAKE) --no-print-directory power-groups $(eco_patched_sources) POWER_RELEASE=1.1 \
	  POWER_NETLISTS="$(eco_top_netlist) $(BANK_NETLIST)" POWER_TOP_SPEF=$(eco_top_spef) POWER_BANK_SPEF=$(BANK_SPEF)

# The first run finds the window, and the second counts in it with the probe
# bound into every partition and the spine.
enable-duty:
	@mkdir -p $(ENABLE_DUTY_DIR)
	@timeout $(ENABLE_DUTY_LIMIT_S) $(SIM_FOUR_STATE) $(call sim_top,tce_tb) $(RTL_FILES) $(enable_duty_bench) \
	  +test=$(ENABLE_DUTY_TEST) +seed=$(POWER_SEED) $(CHECK_PLUSARGS) > $(ENABLE_DUTY_DIR)/window.log 2>&1 \
	  && grep -qx "BENCH PASS" $(ENABLE_DUTY_DIR)/window.log \
	  || { tail -n 20 $(ENABLE_DUTY_DIR)/window.log; echo "ENABLE DUTY FAIL: the $(ENABLE_DUTY_TEST) run fails on the RTL"; exit 1; }
	@start=$$($(call power_figure,$(ENABLE_DUTY_DIR)/window.log,$(ENABLE_DUTY_TEST)_start_ns)); \
	end=$$($(call power_figure,$(ENABLE_DUTY_DIR)/window.log,$(ENABLE_DUTY_TEST)_end_ns)); \
	test -n "$$start" -a -n "$$end" || { echo "ENABLE DUTY FAIL: the $(ENABLE_DUTY_TEST) run prints no window"; exit 1; }; \
	timeout $(ENABLE_DUTY_LIMIT_S) $(SIM_FOUR_STATE) $(call sim_top,tce_tb) $(RTL_FILES) $(enable_duty_bench) \
	  tests/power/tce_enable_probe.sv +test=$(ENABLE_DUTY_TEST) +seed=$(POWER_SEED) $(CHECK_PLUSARGS) \
	  +duty_start_ns=$$start +duty_end_ns=$$end > $(ENABLE_DUTY_DIR)/probe.log 2>&1; \
	status=$$?; \
	test $$status -eq 0 || { tail -n 20 $(ENABLE_DUTY_DIR)/probe.log; \
	  echo "ENABLE DUTY FAIL: the run with the probe ended with status $$status"; exit 1; }
	@$(PYTHON3) tests/power/enable_duty.py --log $(ENABLE_DUTY_DIR)/probe.log --window-log $(ENABLE_DUTY_DIR)/window.log \
	  --test $(ENABLE_DUTY_TEST) --out $(ENABLE_DUTY_DIR)/duty.tsv

# the reading alone, on the logs of an earlier run
enable-duty-report:
	@$(PYTHON3) tests/power/enable_duty.py --log $(ENABLE_DUTY_DIR)/probe.log --window-log $(ENABLE_DUTY_DIR)/window.log \
	  --test $(ENABLE_DUTY_TEST) --out $(ENABLE_DUTY_DIR)/duty.tsv

enable-duty-eco: eco-sources
	@$(MAKE) --no-print-directory enable-duty $(eco_patched_sources)

# each check failing on its bad input: a missing netlist, the SAIF of the idle
# run, a scope that annotates too few pins, and an unreadable line in the duty
# table and in the probe's log
# $(1) case, $(2) log, $(3) expected line, $(4) command
define power_expect_failure
	@if $(4) > $(2) 2>&1; then \
	  cat $(2); echo "$(1): passes on its bad input"; exit 1; \
	fi; \
	if ! grep -q "$(3)" $(2); then \
	  tail -n 20 $(2); echo "$(1): fails on its bad input, but not as expected"; exit 1; \
	fi; \
	echo "$(1): fails on its bad input as expected: $$(grep -m 1 "$(3)" $(2))"
endef

power-groups-bad:
	@rm -rf $(POWER_GROUPS_BAD_DIR)
	@mkdir -p $(POWER_GROUPS_BAD_DIR)/duty $(POWER_GROUPS_BAD_DIR)/groups
	@for file in $(POWER_GROUPS_DUTY) $(ENABLE_DUTY_DIR)/probe.log $(ENABLE_DUTY_DIR)/window.log \
	    $(POWER_GROUPS_DIR)/instances.tsv; do \
	  test -s $$file || { echo "power groups bad: $$file is missing, run the good cases first"; exit 1; }; \
	done
	$(call power_expect_failure,power groups missing netlist,$(POWER_GROUPS_BAD_DIR)/netlist.log,is missing or empty,\
	  $(MAKE) --no-print-directory power-groups POWER_NETLISTS="$(word 1,$(POWER_NETLISTS)) $(POWER_GROUPS_BAD_DIR)/tce_bank.v" \
	  POWER_GROUPS_DIR=$(POWER_GROUPS_BAD_DIR)/groups)
	$(call power_expect_failure,power groups idle SAIF,$(POWER_GROUPS_BAD_DIR)/saif.log,^POWER GROUPS FAIL: .* spans,\
	  $(MAKE) --no-print-directory power-groups POWER_WORKLOAD_SAIF=$(POWER_IDLE_SAIF) \
	  POWER_GROUPS_DIR=$(POWER_GROUPS_BAD_DIR)/groups)
	$(call power_expect_failure,power groups scope,$(POWER_GROUPS_BAD_DIR)/scope.log,^POWER GROUPS FAIL: fewer than,\
	  $(MAKE) --no-print-directory power-groups POWER_SCOPE=tce_tb/dut/u_bank0 \
	  POWER_GROUPS_DIR=$(POWER_GROUPS_BAD_DIR)/groups)
	@cp $(POWER_GROUPS_DIR)/*.tsv $(POWER_GROUPS_BAD_DIR)/groups/
	@sed '3s/\t[0-9.]*\t/\tn\/a\t/' $(POWER_GROUPS_DUTY) > $(POWER_GROUPS_BAD_DIR)/duty.tsv
	@! cmp -s $(POWER_GROUPS_DUTY) $(POWER_GROUPS_BAD_DIR)/duty.tsv || { echo "power groups bad: no line to spoil"; exit 1; }
	$(call power_expect_failure,power groups duty line,$(POWER_GROUPS_BAD_DIR)/duty_line.log,^POWER GROUPS FAIL: .*cannot parse,\
	  $(MAKE) --no-print-directory power-groups-report POWER_GROUPS_DIR=$(POWER_GROUPS_BAD_DIR)/groups \
	  POWER_GROUPS_DUTY=$(POWER_GROUPS_BAD_DIR)/duty.tsv)
	@cp $(ENABLE_DUTY_DIR)/window.log $(POWER_GROUPS_BAD_DIR)/duty/window.log
	@sed '0,/^DUTY entry_state /s/^\(DUTY entry_state .* load \)[0-9.]* /\1nan /' $(ENABLE_DUTY_DIR)/probe.log \
	  > $(POWER_GROUPS_BAD_DIR)/duty/probe.log
	@! cmp -s $(ENABLE_DUTY_DIR)/probe.log $(POWER_GROUPS_BAD_DIR)/duty/probe.log \
	  || { echo "power groups bad: no probe line to spoil"; exit 1; }
	$(call power_expect_failure,enable duty probe line,$(POWER_GROUPS_BAD_DIR)/probe_line.log,^ENABLE DUTY FAIL: .*cannot parse,\
	  $(MAKE) --no-print-directory enable-duty-report ENABLE_DUTY_DIR=$(POWER_GROUPS_BAD_DIR)/duty)
