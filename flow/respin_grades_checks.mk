RESPIN_1GHZ_CHECKS_DIR ?= $(RESPIN_1GHZ_TOP_BUILD)/checks
RESPIN_COMPACT_CHECKS_DIR ?= $(RESPIN_COMPACT_TOP_BUILD)/checks

respin_1ghz_bank_finish := $(RESPIN_1GHZ_BANK_BUILD)/finish
respin_1ghz_top_finish := $(RESPIN_1GHZ_TOP_BUILD)/finish
respin_compact_bank_finish := $(RESPIN_COMPACT_BANK_BUILD)/finish
respin_compact_top_finish := $(RESPIN_COMPACT_TOP_BUILD)/finish
respin_1ghz_netlists := $(respin_1ghz_top_finish)/tce_top.v $(respin_1ghz_bank_finish)/tce_bank.v
respin_compact_netlists := $(respin_compact_top_finish)/tce_top.v $(respin_compact_bank_finish)/tce_bank.v

# The checks of the released grade's and derivative's lanes that judge a
# layout or netlist. The reset run, the window peaks, the window proof and
# its cases judge the RTL alone, and the derivative's savings compare with
# the released builds, so none of them is here.
RESPIN_1GHZ_CHECKS := respin-1ghz-flat-timing respin-1ghz-flat-timing-bad respin-1ghz-scan-shift \
  respin-1ghz-vt-share respin-1ghz-idle-power respin-1ghz-check-floorplan respin-1ghz-check-power-sources
RESPIN_COMPACT_CHECKS := respin-compact-flat-timing respin-compact-flat-timing-bad respin-compact-scan-shift \
  respin-compact-vt-share respin-compact-idle-power respin-compact-check-floorplan \
  respin-compact-check-power-sources respin-compact-window-proof respin-compact-window-proof-bad
.PHONY: $(RESPIN_1GHZ_CHECKS) $(RESPIN_COMPACT_CHECKS) respin-1ghz-checks respin-compact-checks \
  signoff-$(RESPIN)-$(GRADE) signoff-$(RESPIN)-$(COMPACT)

respin-1ghz-checks: $(RESPIN_1GHZ_CHECKS)
respin-compact-checks: $(RESPIN_COMPACT_CHECKS)

# no layout is a prerequisite here, so that no check remakes one; each check
# sees that its inputs are there, and its sub-make takes them as old (-o)

# flat timing
respin_1ghz_flat_inputs = $(respin_1ghz_top_finish)/tce_top.odb $(respin_1ghz_top_finish)/tce_top.spef \
  $(respin_1ghz_netlists) $(respin_1ghz_bank_finish)/tce_bank.spef
respin_1ghz_flat_old = -o $(respin_1ghz_top_finish)/tce_top.odb -o $(respin_1ghz_bank_finish)/tce_bank.v \
  -o $(respin_1ghz_bank_finish)/tce_bank.spef
respin_compact_flat_inputs = $(respin_compact_top_finish)/tce_top.odb $(respin_compact_top_finish)/tce_top.spef \
  $(respin_compact_netlists) $(respin_compact_bank_finish)/tce_bank.spef
respin_compact_flat_old = -o $(respin_compact_top_finish)/tce_top.odb -o $(respin_compact_bank_finish)/tce_bank.v \
  -o $(respin_compact_bank_finish)/tce_bank.spef

respin-1ghz-flat-timing:
	$(call grade_check_inputs,respin 1ghz flat timing,$(respin_1ghz_flat_inputs))
	@$(MAKE) --no-print-directory top-flat-timing $(respin_1ghz_top_vars) $(respin_1ghz_flat_old)

respin-1ghz-flat-timing-bad:
	$(call grade_check_inputs,respin 1ghz flat timing,$(respin_1ghz_flat_inputs))
	@$(MAKE) --no-print-directory top-flat-timing-bad $(respin_1ghz_top_vars) $(respin_1ghz_flat_old) \
	  FLAT_BAD_SDC=tests/cases/tce_top_$(GRADE)_tight.sdc FLAT_BAD_PORT_SDC=tests/cases/tce_top_$(GRADE)_tight_port.sdc

respin-compact-flat-timing:
	$(call grade_check_inputs,respin compact flat timing,$(respin_compact_flat_inputs))
	@$(MAKE) --no-print-directory top-flat-timing $(respin_compact_top_vars) $(respin_compact_flat_old)

respin-compact-flat-timing-bad:
	$(call grade_check_inputs,respin compact flat timing,$(respin_compact_flat_inputs))
	@$(MAKE) --no-print-directory top-flat-timing-bad $(respin_compact_top_vars) $(respin_compact_flat_old)

# scan shift and chain balance
respin-1ghz-scan-shift: $(RESPIN_1GHZ_DIR)/applied
	$(call grade_check_inputs,respin 1ghz scan shift,$(respin_1ghz_netlists))
	@$(MAKE) --no-print-directory scan-shift-tce_top scan-shift-tce_bank CHECKS_DIR=$(RESPIN_1GHZ_CHECKS_DIR) \
	  CHECK_BENCH_DIR=$(RESPIN_1GHZ_DIR)/tb SCAN_NETLIST_tce_top="$(respin_1ghz_netlists)" \
	  SCAN_NETLIST_tce_bank=$(respin_1ghz_bank_finish)/tce_bank.v
	@$(MAKE) --no-print-directory grade-scan-balance GRADE_SCAN_NETLISTS="$(respin_1ghz_netlists)" \
	  GRADE_SCAN_BALANCE_DIR=$(RESPIN_1GHZ_CHECKS_DIR)/scan/balance

respin-compact-scan-shift: $(RESPIN_COMPACT_DIR)/applied
	$(call grade_check_inputs,respin compact scan shift,$(respin_compact_netlists))
	@$(MAKE) --no-print-directory scan-shift-tce_top scan-shift-tce_bank CHECKS_DIR=$(RESPIN_COMPACT_CHECKS_DIR) \
	  CHECK_BENCH_DIR=$(RESPIN_COMPACT_DIR)/tb SCAN_NETLIST_tce_top="$(respin_compact_netlists)" \
	  SCAN_NETLIST_tce_bank=$(respin_compact_bank_finish)/tce_bank.v
	@$(MAKE) --no-print-directory grade-scan-balance GRADE_SCAN_NETLISTS="$(respin_compact_netlists)" \
	  GRADE_SCAN_BALANCE_DIR=$(RESPIN_COMPACT_CHECKS_DIR)/scan/balance

# threshold voltage share
respin-1ghz-vt-share:
	$(call grade_check_inputs,respin 1ghz vt share,$(respin_1ghz_netlists))
	@$(MAKE) --no-print-directory vt-share VT_NETLISTS="$(respin_1ghz_netlists)"

respin-compact-vt-share:
	$(call grade_check_inputs,respin compact vt share,$(respin_compact_netlists))
	@$(MAKE) --no-print-directory vt-share VT_NETLISTS="$(respin_compact_netlists)"

# idle power
# both runs of each window take the grade's period, so that the window of
# the RTL run holds for the netlist run
respin-1ghz-idle-power: $(RESPIN_1GHZ_DIR)/applied
	$(call grade_check_inputs,respin 1ghz idle power,$(respin_1ghz_netlists) \
	  $(respin_1ghz_top_finish)/tce_top.spef $(respin_1ghz_bank_finish)/tce_bank.spef)
	@$(MAKE) --no-print-directory idle-power CHECKS_DIR=$(RESPIN_1GHZ_CHECKS_DIR) RTL_FILES="$(RESPIN_1GHZ_RTL_FILES)" \
	  CHECK_BENCH_DIR=$(RESPIN_1GHZ_DIR)/tb CHECK_PLUSARGS=+period_ns=$(GRADE_PERIOD_NS) \
	  POWER_NETLISTS="$(respin_1ghz_netlists)" POWER_TOP_SPEF=$(respin_1ghz_top_finish)/tce_top.spef \
	  POWER_BANK_SPEF=$(respin_1ghz_bank_finish)/tce_bank.spef POWER_SDC=$(GRADE_TOP_SDC)

respin-compact-idle-power: $(RESPIN_COMPACT_DIR)/applied
	$(call grade_check_inputs,respin compact idle power,$(respin_compact_netlists) \
	  $(respin_compact_top_finish)/tce_top.spef $(respin_compact_bank_finish)/tce_bank.spef)
	@$(MAKE) --no-print-directory idle-power CHECKS_DIR=$(RESPIN_COMPACT_CHECKS_DIR) \
	  RTL_FILES="$(RESPIN_COMPACT_RTL_FILES)" CHECK_BENCH_DIR=$(RESPIN_COMPACT_DIR)/tb \
	  POWER_NETLISTS="$(respin_compact_netlists)" POWER_TOP_SPEF=$(respin_compact_top_finish)/tce_top.spef \
	  POWER_BANK_SPEF=$(respin_compact_bank_finish)/tce_bank.spef POWER_SDC=$(COMPACT_TOP_SDC)

# floorplan against each grade's frozen outlines
respin-1ghz-check-floorplan:
	$(call grade_check_inputs,respin 1ghz floorplan,$(RESPIN_1GHZ_BANK_BUILD)/place/tce_bank.def \
	  $(RESPIN_1GHZ_TOP_BUILD)/place/tce_top.def $(respin_1ghz_bank_abstract)/tce_bank.lef)
	@$(MAKE) --no-print-directory bank-check-floorplan top-check-floorplan $(respin_1ghz_top_vars) \
	  -o $(RESPIN_1GHZ_BANK_BUILD)/place/tce_bank.odb -o $(RESPIN_1GHZ_TOP_BUILD)/place/tce_top.odb

respin-compact-check-floorplan:
	$(call grade_check_inputs,respin compact floorplan,$(RESPIN_COMPACT_BANK_BUILD)/place/tce_bank.def \
	  $(RESPIN_COMPACT_TOP_BUILD)/place/tce_top.def $(respin_compact_bank_abstract)/tce_bank.lef)
	@$(MAKE) --no-print-directory bank-check-floorplan top-check-floorplan $(respin_compact_top_vars) \
	  -o $(RESPIN_COMPACT_BANK_BUILD)/place/tce_bank.odb -o $(RESPIN_COMPACT_TOP_BUILD)/place/tce_top.odb

# feed points against each grade's bump plan
respin-1ghz-check-power-sources:
	$(call grade_check_inputs,respin 1ghz power sources,$(RESPIN_1GHZ_TOP_BUILD)/pdn/tce_top.odb \
	  $(RESPIN_1GHZ_TOP_BUILD)/pdn/power_sources.toml)
	@$(MAKE) --no-print-directory top-check-power-sources $(respin_1ghz_top_vars) -o $(RESPIN_1GHZ_TOP_BUILD)/pdn/tce_top.odb
	@echo "respin 1ghz power sources: the bump plan of $(RESPIN_1GHZ_TOP_BUILD)/pdn is that of signoff/tce_top_power.toml"

respin-compact-check-power-sources:
	$(call grade_check_inputs,respin compact power sources,$(RESPIN_COMPACT_TOP_BUILD)/pdn/tce_top.odb \
	  $(RESPIN_COMPACT_TOP_BUILD)/pdn/power_sources.toml)
	@$(MAKE) --no-print-directory top-check-power-sources $(respin_compact_top_vars) \
	  -o $(RESPIN_COMPACT_TOP_BUILD)/pdn/tce_top.odb
	@echo "respin compact power sources: the bump plan of $(RESPIN_COMPACT_TOP_BUILD)/pdn is that of signoff/tce_top_$(COMPACT)_power.toml"

# sign-off
# the top reads its partition's sign-off report, so the partition goes first,
# and the levels are built one after the other, since two makes that build
# the same folder at once race on its files
signoff-$(RESPIN)-$(GRADE):
	@$(MAKE) --no-print-directory tce_bank_$(RESPIN_1GHZ)-abstract
	@$(MAKE) --no-print-directory tce_top_$(RESPIN_1GHZ)-gds
	@mkdir -p build/signoff
	@$(call signoff_levels,tce_bank_$(RESPIN_1GHZ) tce_top_$(RESPIN_1GHZ),$(SIGNOFF_JOBS)); \
	failed=""; \
	$(call signoff_verdicts,tce_bank_$(RESPIN_1GHZ) tce_top_$(RESPIN_1GHZ),$(RESPIN_1GHZ_CHECKS)); \
	if [ -n "$$failed" ]; then echo "make signoff-$(RESPIN)-$(GRADE): not signed off:$$failed"; exit 1; fi; \
	echo "make signoff-$(RESPIN)-$(GRADE): SIGNOFF PASS at tce_bank_$(RESPIN_1GHZ) and tce_top_$(RESPIN_1GHZ), and every own check passed"

signoff-$(RESPIN)-$(COMPACT):
	@$(MAKE) --no-print-directory tce_bank_$(RESPIN_COMPACT)-abstract
	@$(MAKE) --no-print-directory tce_top_$(RESPIN_COMPACT)-gds
	@mkdir -p build/signoff
	@$(call signoff_levels,tce_bank_$(RESPIN_COMPACT) tce_top_$(RESPIN_COMPACT),$(SIGNOFF_JOBS)); \
	failed=""; \
	$(call signoff_verdicts,tce_bank_$(RESPIN_COMPACT) tce_top_$(RESPIN_COMPACT),$(RESPIN_COMPACT_CHECKS)); \
	if [ -n "$$failed" ]; then echo "make signoff-$(RESPIN)-$(COMPACT): not signed off:$$failed"; exit 1; fi; \
	echo "make signoff-$(RESPIN)-$(COMPACT): SIGNOFF PASS at tce_bank_$(RESPIN_COMPACT) and tce_top_$(RESPIN_COMPACT), and every own check passed"
