# Own checks on the low-power build's layouts, each the 850 MHz grade's
# check run by a sub-make with the build's files. As for the 1 GHz grade,
# the layouts are never prerequisites here, so that no rule of the
# flow remakes them: each check first sees that its inputs are there, and a
# sub-make that has layout rules takes them as old files (-o).
LP_CHECKS_DIR ?= $(LP_TOP_BUILD)/checks

lp_bank_finish := $(LP_BANK_BUILD)/finish
lp_top_finish := $(LP_TOP_BUILD)/finish
lp_bank_netlist := $(lp_bank_finish)/tce_bank.v
lp_bank_spef := $(lp_bank_finish)/tce_bank.spef
lp_top_netlist := $(lp_top_finish)/tce_top.v
lp_top_spef := $(lp_top_finish)/tce_top.spef
lp_flat_inputs = $(lp_top_finish)/tce_top.odb $(lp_top_netlist) $(lp_top_spef) \
  $(lp_bank_netlist) $(lp_bank_spef)
lp_flat_old = -o $(lp_top_finish)/tce_top.odb -o $(lp_bank_netlist) -o $(lp_bank_spef)

# $(1) check, $(2) files
define lp_check_inputs
	@for file in $(2); do \
	  test -s $$file || { echo "$(1): $$file is missing or empty"; exit 1; }; \
	done
endef

# the build's RTL and bench, at the default period
lp_patched_sources = CHECKS_DIR=$(LP_CHECKS_DIR) RTL_FILES="$(LP_RTL_FILES)" \
  CHECK_BENCH_DIR=$(LP_DIR)/tb

LP_CHECKS := lp-lec lp-flat-timing lp-flat-timing-bad lp-scan-shift lp-xcheck lp-vt-share lp-idle-power \
  lp-window-peak lp-window-proof lp-window-proof-bad lp-raise-proof lp-raise-proof-bad lp-check-floorplan \
  lp-check-power-sources lp-gate-checks lp-gate-checks-bad lp-idle-gate-proof lp-idle-gate-proof-bad \
  lp-crossing-reset-sim lp-crossing-reset-sim-bad lp-crossing-reset-proof lp-crossing-reset-proof-bad \
  lp-survivor93-trace lp-survivor93-trace-bad lp-survivor95-sim lp-survivor95-sim-bad

include tests/window_proof/raise_proof.mk
include tests/survivors/survivors.mk

.PHONY: $(filter-out lp-gate-checks lp-gate-checks-bad,$(LP_CHECKS)) lp-checks

lp-checks: $(LP_CHECKS)

# flat timing over both levels and all four placements, reports in
# $(LP_TOP_BUILD)/flat_timing
lp-flat-timing:
	$(call lp_check_inputs,low-power flat timing,$(lp_flat_inputs))
	@$(MAKE) --no-print-directory top-flat-timing $(lp_top_vars) $(lp_flat_old)

# the 850 MHz grade's cases: a period of 700 ps, and a request budget of 650 ps
lp-flat-timing-bad:
	$(call lp_check_inputs,low-power flat timing,$(lp_flat_inputs))
	@$(MAKE) --no-print-directory top-flat-timing-bad $(lp_top_vars) $(lp_flat_old)

# every chain of both levels shifted through, and the top's chains balanced
lp-scan-shift:
	$(call lp_check_inputs,low-power scan shift,$(lp_top_netlist) $(lp_bank_netlist))
	@$(MAKE) --no-print-directory scan-shift-tce_top scan-shift-tce_bank CHECKS_DIR=$(LP_CHECKS_DIR) \
	  SCAN_NETLIST_tce_top="$(lp_top_netlist) $(lp_bank_netlist)" SCAN_NETLIST_tce_bank=$(lp_bank_netlist)
	@$(MAKE) --no-print-directory grade-scan-balance GRADE_SCAN_NETLISTS="$(lp_top_netlist) $(lp_bank_netlist)" \
	  GRADE_SCAN_BALANCE_DIR=$(LP_CHECKS_DIR)/scan/balance

lp-xcheck: lp-sources
	@$(MAKE) --no-print-directory xcheck $(lp_patched_sources)

lp-vt-share:
	$(call lp_check_inputs,low-power vt share,$(lp_top_netlist) $(lp_bank_netlist))
	@$(MAKE) --no-print-directory vt-share VT_NETLISTS="$(lp_top_netlist) $(lp_bank_netlist)"

lp-idle-power: lp-sources
	$(call lp_check_inputs,low-power idle power,$(lp_top_netlist) $(lp_top_spef) \
	  $(lp_bank_netlist) $(lp_bank_spef))
	@$(MAKE) --no-print-directory idle-power $(lp_patched_sources) \
	  POWER_NETLISTS="$(lp_top_netlist) $(lp_bank_netlist)" POWER_TOP_SPEF=$(lp_top_spef) \
	  POWER_BANK_SPEF=$(lp_bank_spef) POWER_SDC=$(LP_TOP_SDC)

# the finished partition netlist proved equal to the patched RTL
lp-lec: lp-sources
	$(call lp_check_inputs,low-power equivalence,$(lp_bank_netlist) $(LP_BANK_BUILD)/synth/tce_bank.v)
	@$(MAKE) --no-print-directory lec-bank LEC_NETLIST=$(lp_bank_netlist) LEC_SYNTH_DIR=$(LP_BANK_BUILD)/synth \
	  RTL_FILES="$(LP_RTL_FILES)" -o $(lp_bank_netlist) -o $(LP_BANK_BUILD)/synth/tce_bank.v

lp-window-peak: lp-sources
	@$(MAKE) --no-print-directory window-peak $(lp_patched_sources)

# both placed levels against the released frozen outlines and pin orders
lp-check-floorplan:
	$(call lp_check_inputs,low-power floorplan,$(LP_BANK_BUILD)/place/tce_bank.def \
	  $(LP_TOP_BUILD)/place/tce_top.def $(lp_bank_abstract)/tce_bank.lef)
	@$(MAKE) --no-print-directory bank-check-floorplan top-check-floorplan $(lp_top_vars) \
	  -o $(LP_BANK_BUILD)/place/tce_bank.odb -o $(LP_TOP_BUILD)/place/tce_top.odb

# the build's configuration includes the feed points of the 850 MHz grade
lp-check-power-sources:
	$(call lp_check_inputs,low-power power sources,$(LP_TOP_BUILD)/pdn/tce_top.odb \
	  $(LP_TOP_BUILD)/pdn/power_sources.toml)
	@$(MAKE) --no-print-directory top-check-power-sources $(lp_top_vars) -o $(LP_TOP_BUILD)/pdn/tce_top.odb
	@echo "low-power power sources: the bump plan of $(LP_TOP_BUILD)/pdn is that of signoff/tce_top_power.toml"

# sign-off power, workload and idle standard-cell power, gating and timing
# against releases 1.0 and 1.1, from the same scripts and activity, and the
# workload saving held to 25% below release 1.1
LP_POWER_TABLE ?= $(LP_CHECKS_DIR)/power_table.rst
lp_power_table_inputs = \
  --bank-report-1_0 build/signoff/tce_bank/report.json --top-report-1_0 build/signoff/tce_top/report.json \
  --power-1_0 $(CHECKS_DIR)/power/report.log --bank-def-1_0 $(BANK_BUILD)/finish/tce_bank.def \
  --top-def-1_0 $(TOP_BUILD)/finish/tce_top.def --flat-setup-1_0 $(TOP_BUILD)/flat_timing/func_SS_summary.txt \
  --flat-hold-1_0 $(TOP_BUILD)/flat_timing/func_FF_summary.txt \
  --bank-report-1_1 build/signoff/tce_bank/report.json --top-report-1_1 build/signoff/tce_top_eco/report.json \
  --power-1_1 $(ECO_CHECKS_DIR)/power/report.log --bank-def-1_1 $(BANK_BUILD)/finish/tce_bank.def \
  --top-def-1_1 $(TOP_ECO_BUILD)/finish/tce_top.def --flat-setup-1_1 $(TOP_ECO_BUILD)/flat_timing/func_SS_summary.txt \
  --flat-hold-1_1 $(TOP_ECO_BUILD)/flat_timing/func_FF_summary.txt \
  --bank-report-lp build/signoff/tce_bank_$(LP)/report.json --top-report-lp build/signoff/tce_top_$(LP)/report.json \
  --power-lp $(LP_CHECKS_DIR)/power/report.log --bank-def-lp $(lp_bank_finish)/tce_bank.def \
  --top-def-lp $(lp_top_finish)/tce_top.def --flat-setup-lp $(LP_TOP_BUILD)/flat_timing/func_SS_summary.txt \
  --flat-hold-lp $(LP_TOP_BUILD)/flat_timing/func_FF_summary.txt

lp-power-table:
	@mkdir -p $(dir $(LP_POWER_TABLE))
	$(PYTHON) flow/scripts/lp_power_table.py $(lp_power_table_inputs) -o $(LP_POWER_TABLE)

# the same table from a partition report that is not there must fail, and so
# must a target that the build cannot meet and a partition report whose power
# goal is marked missed
lp-power-table-bad:
	@mkdir -p $(LP_CHECKS_DIR)/bad
	@if $(PYTHON) flow/scripts/lp_power_table.py $(lp_power_table_inputs) \
	  --bank-report-lp $(LP_CHECKS_DIR)/bad/missing.json -o $(LP_CHECKS_DIR)/bad/power_table.rst \
	  > $(LP_CHECKS_DIR)/bad/power_table.log 2>&1; then echo "lp power table: passes without a report"; exit 1; fi
	@grep -h "cannot read" $(LP_CHECKS_DIR)/bad/power_table.log
	@if $(PYTHON) flow/scripts/lp_power_table.py $(lp_power_table_inputs) --target-percent 95 \
	  -o $(LP_CHECKS_DIR)/bad/power_table.rst > $(LP_CHECKS_DIR)/bad/power_target.log 2>&1; then \
	  echo "lp power table: passes a target of 95%"; exit 1; fi
	@grep -h "^LP POWER FAIL" $(LP_CHECKS_DIR)/bad/power_target.log
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  [item.update(status="fail") for item in report["checks"]["goals"]["items"] if item["name"] == "power_mw"]; \
	  json.dump(report, open(sys.argv[2], "w"))' build/signoff/tce_bank_$(LP)/report.json $(LP_CHECKS_DIR)/bad/goal_missed.json
	@if $(PYTHON) flow/scripts/lp_power_table.py $(lp_power_table_inputs) \
	  --bank-report-lp $(LP_CHECKS_DIR)/bad/goal_missed.json -o $(LP_CHECKS_DIR)/bad/power_table.rst \
	  > $(LP_CHECKS_DIR)/bad/power_goal.log 2>&1; then echo "lp power table: passes a missed power goal"; exit 1; fi
	@grep -h "^LP POWER FAIL" $(LP_CHECKS_DIR)/bad/power_goal.log
	@echo "lp power table: fails without a report, on a target of 95% and on a missed power goal, as it must"
.PHONY: lp-power-table lp-power-table-bad

# clock latency of gated and ungated sinks at SS and FF after the tree, and
# the shift hops by clock gate after placement, of the build's partition
lp-clock-report: tce_bank_$(LP)-cts
	@for corner in SS FF; do \
	  BANK_BUILD=$(LP_BANK_BUILD) FLOW_GRADE=$(LP) LATENCY_STAGE=cts LATENCY_CORNER=$$corner \
	    $(PNR) -exit flow/scripts/gate_latency.tcl > $(LP_BANK_BUILD)/cts/gate_latency_$$corner.log 2>&1 \
	    || { tail -n 5 $(LP_BANK_BUILD)/cts/gate_latency_$$corner.log; exit 1; }; \
	  sed -n 2,5p $(LP_BANK_BUILD)/cts/gate_latency_$$corner.txt; \
	done
	@BANK_BUILD=$(LP_BANK_BUILD) FLOW_GRADE=$(LP) HOPS_STAGE=place $(PNR) -exit flow/scripts/scan_hops.tcl \
	  > $(LP_BANK_BUILD)/place/scan_hops.log 2>&1 || { tail -n 5 $(LP_BANK_BUILD)/place/scan_hops.log; exit 1; }
	@cat $(LP_BANK_BUILD)/place/scan_hops.txt
.PHONY: lp-clock-report
