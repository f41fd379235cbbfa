# Own checks on the compact derivative's layouts, each the 850 MHz grade's
# check run by a sub-make with the derivative's files. As for the 1 GHz
# grade, the layouts are never prerequisites here, so that no rule of the
# flow remakes them: each check first sees that its inputs are there, and a
# sub-make that has layout rules takes them as old files (-o).
COMPACT_CHECKS_DIR ?= $(COMPACT_TOP_BUILD)/checks

compact_bank_finish := $(COMPACT_BANK_BUILD)/finish
compact_top_finish := $(COMPACT_TOP_BUILD)/finish
compact_bank_netlist := $(compact_bank_finish)/tce_bank.v
compact_bank_spef := $(compact_bank_finish)/tce_bank.spef
compact_top_netlist := $(compact_top_finish)/tce_top.v
compact_top_spef := $(compact_top_finish)/tce_top.spef
compact_flat_inputs = $(compact_top_finish)/tce_top.odb $(compact_top_netlist) $(compact_top_spef) \
  $(compact_bank_netlist) $(compact_bank_spef)
compact_flat_old = -o $(compact_top_finish)/tce_top.odb -o $(compact_bank_netlist) -o $(compact_bank_spef)

# $(1) check, $(2) files
define compact_check_inputs
	@for file in $(2); do \
	  test -s $$file || { echo "$(1): $$file is missing or empty"; exit 1; }; \
	done
endef

# the derivative's RTL and bench, at the default period
compact_patched_sources = CHECKS_DIR=$(COMPACT_CHECKS_DIR) RTL_FILES="$(COMPACT_RTL_FILES)" \
  CHECK_BENCH_DIR=$(COMPACT_DIR)/tb

COMPACT_CHECKS := compact-flat-timing compact-flat-timing-bad compact-scan-shift compact-xcheck \
  compact-vt-share compact-idle-power compact-window-peak compact-check-floorplan compact-check-power-sources \
  compact-window-case-bad window-proof window-proof-bad compact-savings-bad compact-savings

.PHONY: $(COMPACT_CHECKS) compact-checks

compact-checks: $(COMPACT_CHECKS)

# flat timing over both levels and all four placements, reports in
# $(COMPACT_TOP_BUILD)/flat_timing
compact-flat-timing:
	$(call compact_check_inputs,compact flat timing,$(compact_flat_inputs))
	@$(MAKE) --no-print-directory top-flat-timing $(compact_top_vars) $(compact_flat_old)

# the 850 MHz grade's cases: a period of 700 ps, and a request budget of 650 ps
compact-flat-timing-bad:
	$(call compact_check_inputs,compact flat timing,$(compact_flat_inputs))
	@$(MAKE) --no-print-directory top-flat-timing-bad $(compact_top_vars) $(compact_flat_old)

# every chain of both levels shifted through, and the top's chains balanced
compact-scan-shift:
	$(call compact_check_inputs,compact scan shift,$(compact_top_netlist) $(compact_bank_netlist))
	@$(MAKE) --no-print-directory scan-shift-tce_top scan-shift-tce_bank CHECKS_DIR=$(COMPACT_CHECKS_DIR) \
	  SCAN_NETLIST_tce_top="$(compact_top_netlist) $(compact_bank_netlist)" SCAN_NETLIST_tce_bank=$(compact_bank_netlist)
	@$(MAKE) --no-print-directory grade-scan-balance GRADE_SCAN_NETLISTS="$(compact_top_netlist) $(compact_bank_netlist)" \
	  GRADE_SCAN_BALANCE_DIR=$(COMPACT_CHECKS_DIR)/scan/balance

compact-xcheck: compact-sources
	@$(MAKE) --no-print-directory xcheck $(compact_patched_sources)

compact-vt-share:
	$(call compact_check_inputs,compact vt share,$(compact_top_netlist) $(compact_bank_netlist))
	@$(MAKE) --no-print-directory vt-share VT_NETLISTS="$(compact_top_netlist) $(compact_bank_netlist)"

compact-idle-power: compact-sources
	$(call compact_check_inputs,compact idle power,$(compact_top_netlist) $(compact_top_spef) \
	  $(compact_bank_netlist) $(compact_bank_spef))
	@$(MAKE) --no-print-directory idle-power $(compact_patched_sources) \
	  POWER_NETLISTS="$(compact_top_netlist) $(compact_bank_netlist)" POWER_TOP_SPEF=$(compact_top_spef) \
	  POWER_BANK_SPEF=$(compact_bank_spef) POWER_SDC=$(COMPACT_TOP_SDC)

# both placed levels against the derivative's frozen outlines
compact-check-floorplan:
	$(call compact_check_inputs,compact floorplan,$(COMPACT_BANK_BUILD)/place/tce_bank.def \
	  $(COMPACT_TOP_BUILD)/place/tce_top.def $(compact_bank_abstract)/tce_bank.lef)
	@$(MAKE) --no-print-directory bank-check-floorplan top-check-floorplan $(compact_top_vars) \
	  -o $(COMPACT_BANK_BUILD)/place/tce_bank.odb -o $(COMPACT_TOP_BUILD)/place/tce_top.odb

# the derivative's feed points are those of its own bump plan
compact-check-power-sources:
	$(call compact_check_inputs,compact power sources,$(COMPACT_TOP_BUILD)/pdn/tce_top.odb \
	  $(COMPACT_TOP_BUILD)/pdn/power_sources.toml)
	@$(MAKE) --no-print-directory top-check-power-sources $(compact_top_vars) -o $(COMPACT_TOP_BUILD)/pdn/tce_top.odb
	@echo "compact power sources: signoff/tce_top_$(COMPACT)_power.toml is the bump plan of $(COMPACT_TOP_BUILD)/pdn"

# what the derivative saves against the released full-size grade, from both
# designs' sign-off reports, idle power reports and finished layouts
COMPACT_SAVINGS ?= $(COMPACT_CHECKS_DIR)/savings.rst
compact_savings_inputs = --released-bank-report build/signoff/tce_bank/report.json \
  --released-top-report build/signoff/tce_top/report.json --released-power $(CHECKS_DIR)/power/report.log \
  --released-bank-def $(BANK_BUILD)/finish/tce_bank.def --released-top-def $(TOP_BUILD)/finish/tce_top.def \
  --compact-bank-report build/signoff/tce_bank_$(COMPACT)/report.json \
  --compact-top-report build/signoff/tce_top_$(COMPACT)/report.json \
  --compact-power $(COMPACT_CHECKS_DIR)/power/report.log \
  --compact-bank-def $(compact_bank_finish)/tce_bank.def --compact-top-def $(compact_top_finish)/tce_top.def

compact-savings:
	@mkdir -p $(dir $(COMPACT_SAVINGS))
	$(PYTHON) flow/scripts/compact_savings.py $(compact_savings_inputs) -o $(COMPACT_SAVINGS)

# the same table from a partition report that is not there must fail
compact-savings-bad:
	@mkdir -p $(COMPACT_CHECKS_DIR)/bad
	@if $(PYTHON) flow/scripts/compact_savings.py $(compact_savings_inputs) \
	  --compact-bank-report $(COMPACT_CHECKS_DIR)/bad/missing.json -o $(COMPACT_CHECKS_DIR)/bad/savings.rst \
	  > $(COMPACT_CHECKS_DIR)/bad/savings.log 2>&1; then echo "compact savings: passes without a report"; exit 1; fi
	@grep -h "cannot read" $(COMPACT_CHECKS_DIR)/bad/savings.log
	@echo "compact savings: fails without a report, as it must"
.PHONY: compact-savings-bad
