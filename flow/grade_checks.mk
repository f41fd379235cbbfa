# Own checks on the 1 GHz grade's layouts, each the 850 MHz grade's check run
# by a sub-make with the grade's files. As for the ECO, the grade's layouts
# are never prerequisites here, so that no rule of the flow remakes them: each
# check first sees that its inputs are there, and a sub-make that has layout
# rules takes them as old files (-o).
GRADE_CHECKS_DIR ?= $(GRADE_TOP_BUILD)/checks
GRADE_PERIOD_NS := 1.0
GRADE_SCAN_BALANCE_PERCENT := 10

grade_bank_finish := $(GRADE_BANK_BUILD)/finish
grade_top_finish := $(GRADE_TOP_BUILD)/finish
grade_bank_netlist := $(grade_bank_finish)/tce_bank.v
grade_bank_spef := $(grade_bank_finish)/tce_bank.spef
grade_top_netlist := $(grade_top_finish)/tce_top.v
grade_top_spef := $(grade_top_finish)/tce_top.spef
grade_flat_inputs = $(grade_top_finish)/tce_top.odb $(grade_top_netlist) $(grade_top_spef) \
  $(grade_bank_netlist) $(grade_bank_spef)
grade_flat_old = -o $(grade_top_finish)/tce_top.odb -o $(grade_bank_netlist) -o $(grade_bank_spef)

# $(1) check, $(2) files
define grade_check_inputs
	@for file in $(2); do \
	  test -s $$file || { echo "$(1): $$file is missing or empty"; exit 1; }; \
	done
endef

# the ECO's patched RTL and bench, at the grade's period
grade_patched_sources = CHECKS_DIR=$(GRADE_CHECKS_DIR) RTL_FILES="$(ECO_RTL_FILES)" CHECK_BENCH_DIR=$(ECO_DIR)/tb \
  CHECK_PLUSARGS=+period_ns=$(GRADE_PERIOD_NS)

GRADE_CHECKS := grade-flat-timing grade-flat-timing-bad grade-scan-shift grade-xcheck grade-vt-share \
  grade-idle-power grade-window-peak grade-check-floorplan grade-check-power-sources

.PHONY: $(GRADE_CHECKS) grade-scan-balance grade-scan-balance-bad

# flat timing over both levels and all four placements, reports in
# $(GRADE_TOP_BUILD)/flat_timing
grade-flat-timing:
	$(call grade_check_inputs,grade flat timing,$(grade_flat_inputs))
	@$(MAKE) --no-print-directory top-flat-timing $(grade_top_vars) $(grade_flat_old)

# The 850 MHz grade's request budget of 650 ps still leaves the grade's port
# paths a positive slack at its 1176 ps period, so the grade has cases of its
# own on its own constraints.
grade-flat-timing-bad:
	$(call grade_check_inputs,grade flat timing,$(grade_flat_inputs))
	@$(MAKE) --no-print-directory top-flat-timing-bad $(grade_top_vars) $(grade_flat_old) \
	  FLAT_BAD_SDC=tests/cases/tce_top_$(GRADE)_tight.sdc FLAT_BAD_PORT_SDC=tests/cases/tce_top_$(GRADE)_tight_port.sdc

# every chain of both levels shifted through, and the top's chains balanced
grade-scan-shift:
	$(call grade_check_inputs,grade scan shift,$(grade_top_netlist) $(grade_bank_netlist))
	@$(MAKE) --no-print-directory scan-shift-tce_top scan-shift-tce_bank CHECKS_DIR=$(GRADE_CHECKS_DIR) \
	  SCAN_NETLIST_tce_top="$(grade_top_netlist) $(grade_bank_netlist)" SCAN_NETLIST_tce_bank=$(grade_bank_netlist)
	@$(MAKE) --no-print-directory grade-scan-balance

# longest chain of the top against the mean of all ten
GRADE_SCAN_NETLISTS ?= $(grade_top_netlist) $(grade_bank_netlist)
GRADE_SCAN_BALANCE_DIR ?= $(GRADE_CHECKS_DIR)/scan/balance
grade-scan-balance:
	$(call grade_check_inputs,grade scan balance,$(GRADE_SCAN_NETLISTS))
	@mkdir -p $(GRADE_SCAN_BALANCE_DIR)
	@$(PYTHON3) tests/scan/scan_chains.py $(GRADE_SCAN_NETLISTS) --top tce_top $(addprefix --lef ,$(scan_lef)) \
	  --max-over-mean-percent $(GRADE_SCAN_BALANCE_PERCENT) > $(GRADE_SCAN_BALANCE_DIR)/chains.txt 2>&1; \
	status=$$?; \
	cat $(GRADE_SCAN_BALANCE_DIR)/chains.txt; \
	test $$status -eq 0 && grep -qx "SCAN BALANCE PASS" $(GRADE_SCAN_BALANCE_DIR)/chains.txt

# The released top keeps the spine's 3,842 core flops on chain 8, against
# 2,087 on each partition chain, so it must fail.
grade-scan-balance-bad:
	@mkdir -p $(GRADE_CHECKS_DIR)/bad
	$(call expect_failure,scan balance,$(GRADE_CHECKS_DIR)/bad/scan_balance.log,^SCAN BALANCE FAIL,$(MAKE) \
	  --no-print-directory grade-scan-balance GRADE_SCAN_NETLISTS="$(SCAN_NETLIST_tce_top)" \
	  GRADE_SCAN_BALANCE_DIR=$(GRADE_CHECKS_DIR)/bad/scan_balance)
	@grep -h "^scan balance:" $(GRADE_CHECKS_DIR)/bad/scan_balance.log

# the reset run's own bench and the random starts through the main bench,
# both at the grade's period
grade-xcheck: eco-sources
	@$(MAKE) --no-print-directory xcheck $(grade_patched_sources)

grade-vt-share:
	$(call grade_check_inputs,grade vt share,$(grade_top_netlist) $(grade_bank_netlist))
	@$(MAKE) --no-print-directory vt-share VT_NETLISTS="$(grade_top_netlist) $(grade_bank_netlist)"

# Both runs of each window take the grade's period, so that the window that
# the RTL run prints holds for the netlist run.
grade-idle-power: eco-sources
	$(call grade_check_inputs,grade idle power,$(grade_top_netlist) $(grade_top_spef) $(grade_bank_netlist) $(grade_bank_spef))
	@$(MAKE) --no-print-directory idle-power $(grade_patched_sources) \
	  POWER_NETLISTS="$(grade_top_netlist) $(grade_bank_netlist)" POWER_TOP_SPEF=$(grade_top_spef) \
	  POWER_BANK_SPEF=$(grade_bank_spef) POWER_SDC=$(GRADE_TOP_SDC)

grade-window-peak: eco-sources
	@$(MAKE) --no-print-directory window-peak $(grade_patched_sources)

# both placed levels against the frozen outlines of the 850 MHz grade
grade-check-floorplan:
	$(call grade_check_inputs,grade floorplan,$(GRADE_BANK_BUILD)/place/tce_bank.def \
	  $(GRADE_TOP_BUILD)/place/tce_top.def $(grade_bank_abstract)/tce_bank.lef)
	@$(MAKE) --no-print-directory bank-check-floorplan top-check-floorplan $(grade_top_vars) \
	  -o $(GRADE_BANK_BUILD)/place/tce_bank.odb -o $(GRADE_TOP_BUILD)/place/tce_top.odb

# the grade's configuration includes the feed points of the 850 MHz grade
grade-check-power-sources:
	$(call grade_check_inputs,grade power sources,$(GRADE_TOP_BUILD)/pdn/tce_top.odb $(GRADE_TOP_BUILD)/pdn/power_sources.toml)
	@$(MAKE) --no-print-directory top-check-power-sources $(grade_top_vars) -o $(GRADE_TOP_BUILD)/pdn/tce_top.odb
	@echo "grade power sources: the bump plan of $(GRADE_TOP_BUILD)/pdn is that of signoff/tce_top_power.toml"
