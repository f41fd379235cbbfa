include tools/sim.mk

CHECKS_DIR ?= build/checks
PYTHON3 ?= python3
STA ?= sta
FLOW_HOME ?= /opt/orfs/flow
ASAP7 = $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

CHECK_BENCH_DIR ?= tb
# plusargs for every run of the main bench, such as a speed grade's clock period
CHECK_PLUSARGS ?=
CHECK_MEMORY_MODELS = $(addprefix $(CHECK_BENCH_DIR)/,tce_sram_fault_pkg.sv fakeram_256x128.sv fakeram_256x64.sv)

# cell models
# The kit models RVT cells only, so the L and SL cells get renamed copies.
# Their specify blocks and celldefine marks come out, so that the simulator
# records the pins of every cell for power. The delayed inputs that the timing
# checks drove are then tied to the pins.
KIT_CELL_MODELS = $(sort $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
CELL_MODEL_DIR = $(CHECKS_DIR)/cells
CELL_MODELS = $(foreach vt,R L SL,$(patsubst %.v,$(CELL_MODEL_DIR)/%_$(vt).v,$(notdir $(KIT_CELL_MODELS))))
CELL_MODELS_STAMP = $(CELL_MODEL_DIR)/models.stamp

$(CELL_MODELS_STAMP): tests/checks.mk
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models under $(ASAP7)/verilog/stdcell"; exit 1; }
	@rm -rf $(CELL_MODEL_DIR)
	@mkdir -p $(CELL_MODEL_DIR)
	@for model in $(KIT_CELL_MODELS); do \
	  for vt in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^\s*specify\b/,/^\s*endspecify\b/d' \
	      -e '/^\s*wire delayed_[A-Za-z]*[,;]/s/delayed_\([A-Za-z]*\)/delayed_\1 = \1/g' \
	      -e '/^`celldefine/d' -e '/^`endcelldefine/d' $$model \
	      > $(CELL_MODEL_DIR)/$$(basename $$model .v)_$$vt.v || exit 1; \
	  done; \
	done
	@touch $@

include tests/xcheck/xcheck.mk
include tests/scan/scan_shift.mk
include tests/window/window.mk
-include tests/slot/slot.mk

# vt share
VT_NETLISTS ?= build/tce_top/finish/tce_top.v build/tce_bank/finish/tce_bank.v
VT_LIMIT_PERCENT ?= 35

.PHONY: vt-share
vt-share:
	@$(PYTHON3) scripts/vt_share.py --limit $(VT_LIMIT_PERCENT) $(VT_NETLISTS)

# idle power
# Both runs take their window from the FIGURE lines of the same test on the
# RTL, and the netlist run ends at the window's end.
POWER_DIR ?= $(CHECKS_DIR)/power
POWER_TOP ?= tce_top
POWER_NETLISTS ?= build/tce_top/finish/tce_top.v build/tce_bank/finish/tce_bank.v
POWER_TOP_SPEF ?= build/tce_top/finish/tce_top.spef
POWER_BANK_SPEF ?= build/tce_bank/finish/tce_bank.spef
POWER_SPEF ?= $(wildcard $(POWER_TOP_SPEF)) \
  $(if $(wildcard $(POWER_BANK_SPEF)),$(foreach bank,0 1 2 3,u_bank$(bank)=$(POWER_BANK_SPEF)))
POWER_SDC ?= flow/constraints/tce_top.sdc
POWER_SCOPE ?= tce_tb/dut
POWER_SEED ?= 1
POWER_LIMIT_PERCENT ?= 15
POWER_MIN_ANNOTATED_PERCENT ?= 95
POWER_IDLE_SAIF ?= $(POWER_DIR)/idle.saif
POWER_WORKLOAD_SAIF ?= $(POWER_DIR)/workload.saif
POWER_IDLE_RUN ?= test=idle,seed=$(POWER_SEED)
POWER_WORKLOAD_RUN ?= test=workload,seed=$(POWER_SEED)
POWER_SIM_LIMIT_S ?= 1800
POWER_STA_LIMIT_S ?= 1800

# the memories have one view, read at every corner
POWER_CORNER ?= TT
power_nldm = $(ASAP7)/lib/NLDM
POWER_LIBERTY ?= $(foreach vt,RVT LVT SLVT, \
  $(power_nldm)/asap7sc7p5t_AO_$(vt)_$(POWER_CORNER)_nldm_211120.lib.gz \
  $(power_nldm)/asap7sc7p5t_INVBUF_$(vt)_$(POWER_CORNER)_nldm_220122.lib.gz \
  $(power_nldm)/asap7sc7p5t_OA_$(vt)_$(POWER_CORNER)_nldm_211120.lib.gz \
  $(power_nldm)/asap7sc7p5t_SEQ_$(vt)_$(POWER_CORNER)_nldm_220123.lib \
  $(power_nldm)/asap7sc7p5t_SIMPLE_$(vt)_$(POWER_CORNER)_nldm_211120.lib.gz) \
  $(power_nldm)/fakeram_256x128.lib $(power_nldm)/fakeram_256x64.lib

power_runs = $(POWER_DIR)/idle.saif $(POWER_DIR)/workload.saif
power_bench = $(CHECK_MEMORY_MODELS) $(CHECK_BENCH_DIR)/tce_tb_pkg.sv $(CHECK_BENCH_DIR)/tce_tb.sv

.PHONY: idle-power idle-power-report $(power_runs)

idle-power: idle-power-report

$(power_runs): $(POWER_DIR)/%.saif: $(CELL_MODELS_STAMP)
	@mkdir -p $(POWER_DIR)
	@timeout $(POWER_SIM_LIMIT_S) $(SIM_FOUR_STATE) $(call sim_top,tce_tb) $(RTL_FILES) \
	  $(sort $(wildcard $(CHECK_BENCH_DIR)/cells/*.sv)) $(power_bench) +test=$* +seed=$(POWER_SEED) $(CHECK_PLUSARGS) > $(POWER_DIR)/$*.rtl.log 2>&1 \
	  && test "$$(tail -n 1 $(POWER_DIR)/$*.rtl.log)" = "BENCH PASS" \
	  || { tail -n 20 $(POWER_DIR)/$*.rtl.log; echo "idle power: the $* run fails on the RTL"; exit 1; }
	@start=$$(awk '$$1 == "FIGURE" && $$2 == "$*_start_ns" { printf "%.0f", $$3 * $(SIM_TICKS_PER_NS) }' $(POWER_DIR)/$*.rtl.log); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "$*_end_ns" { printf "%.0f", $$3 * $(SIM_TICKS_PER_NS) }' $(POWER_DIR)/$*.rtl.log); \
	test -n "$$start" -a -n "$$end" || { echo "idle power: the $* run prints no window"; exit 1; }; \
	echo "idle power: $* window from $$start to $$end ticks, on $(POWER_NETLISTS)"; \
	rm -f $(POWER_DIR)/$*.status; \
	timeout $(POWER_SIM_LIMIT_S) $(SIM_GATES) $(call sim_top,tce_tb) $(call sim_random_start,$(POWER_SEED),$(POWER_TOP)) \
	  $(call sim_activity,$(POWER_DIR)/$*.raw.saif,$(subst /,.,$(POWER_SCOPE)),$$start,$$end) \
	  $(call sim_status,$(POWER_DIR)/$*.status) $(CELL_MODELS) $(CHECK_MEMORY_MODELS) $(POWER_NETLISTS) \
	  $(CHECK_BENCH_DIR)/tce_tb_pkg.sv $(CHECK_BENCH_DIR)/tce_tb.sv +test=$* +seed=$(POWER_SEED) $(CHECK_PLUSARGS) > $(POWER_DIR)/$*.netlist.log 2>&1; \
	$(call sim_ended_at,$(POWER_DIR)/$*.status,$$end) \
	  || { grep -v "warning:" $(POWER_DIR)/$*.netlist.log | tail -n 20; \
	       echo "idle power: the $* run on the netlist did not reach the end of its window"; exit 1; }
	@$(call sim_saif_names,$(POWER_DIR)/$*.raw.saif,$@)

idle-power-report: $(POWER_IDLE_SAIF) $(POWER_WORKLOAD_SAIF)
	@mkdir -p $(POWER_DIR)
	@POWER_LIBERTY='$(POWER_LIBERTY)' POWER_CORNER='$(POWER_CORNER)' \
	  POWER_NETLISTS='$(POWER_NETLISTS)' POWER_TOP='$(POWER_TOP)' \
	  POWER_IDLE_RUN='$(POWER_IDLE_RUN)' POWER_WORKLOAD_RUN='$(POWER_WORKLOAD_RUN)' \
	  POWER_SDC='$(POWER_SDC)' POWER_SPEF='$(POWER_SPEF)' POWER_SCOPE='$(POWER_SCOPE)' \
	  POWER_IDLE_SAIF='$(POWER_IDLE_SAIF)' POWER_WORKLOAD_SAIF='$(POWER_WORKLOAD_SAIF)' \
	  POWER_LIMIT_PERCENT='$(POWER_LIMIT_PERCENT)' POWER_MIN_ANNOTATED_PERCENT='$(POWER_MIN_ANNOTATED_PERCENT)' \
	  timeout $(POWER_STA_LIMIT_S) $(STA) -no_init -no_splash -exit scripts/idle_power.tcl \
	  > $(POWER_DIR)/report.log 2>&1; \
	status=$$?; \
	grep -v "^Warning" $(POWER_DIR)/report.log; \
	test $$status -eq 0 && grep -q "^IDLE POWER PASS" $(POWER_DIR)/report.log

# all checks, and each seen to fail on its bad input
.PHONY: checks checks-fail-demo

checks: xcheck scan-shift vt-share idle-power

DEMO_DIR = $(CHECKS_DIR)/bad

# $(1) check, $(2) log, $(3) expected line, $(4) command
define expect_failure
	@mkdir -p $(DEMO_DIR)
	@if $(4) > $(2) 2>&1; then \
	  echo "$(1): passes on its bad input"; exit 1; \
	fi; \
	if ! grep -q "$(3)" $(2); then \
	  tail -n 20 $(2); echo "$(1): fails on its bad input, but not as expected"; exit 1; \
	fi; \
	echo "$(1): fails on its bad input as expected: $$(grep -m 1 "$(3)" $(2))"
endef

# bad inputs, made before the demo's recipe is expanded
.PHONY: checks-bad-inputs
checks-bad-inputs:
	@rm -rf $(DEMO_DIR)
	@mkdir -p $(DEMO_DIR)/rtl
	@cp rtl/*.sv $(DEMO_DIR)/rtl/
	@patch -s -p1 -d $(DEMO_DIR) < tests/cases/xcheck_init_done_reset.patch
	@sed -f tests/cases/scan_cut_chain.sed $(SCAN_BANK_NETLIST) > $(DEMO_DIR)/tce_bank.v
	@! cmp -s $(SCAN_BANK_NETLIST) $(DEMO_DIR)/tce_bank.v || { echo "scan shift: no chain to cut"; exit 1; }

checks-fail-demo: checks-bad-inputs $(CELL_MODELS_STAMP)
	$(call expect_failure,xcheck,$(DEMO_DIR)/xcheck.log,^UNKNOWN cycle,$(MAKE) --no-print-directory xcheck \
	  XCHECK_RTL="$(sort $(wildcard $(DEMO_DIR)/rtl/*.sv))" XCHECK_DIR=$(DEMO_DIR)/xcheck)
	$(call expect_failure,scan shift,$(DEMO_DIR)/scan.log,tied to a constant,$(MAKE) --no-print-directory \
	  scan-shift-tce_bank SCAN_NETLIST_tce_bank=$(DEMO_DIR)/tce_bank.v SCAN_DIR=$(DEMO_DIR)/scan)
	@$(MAKE) --no-print-directory scan-shift-sram-bad
	$(call expect_failure,vt share,$(DEMO_DIR)/vt_share.log,^VT SHARE FAIL,$(MAKE) --no-print-directory \
	  vt-share VT_NETLISTS=tests/cases/vt_share_slvt_heavy.v)
	$(call expect_failure,idle power,$(DEMO_DIR)/idle_power.log,^IDLE POWER FAIL: idle is,$(MAKE) \
	  --no-print-directory idle-power-report POWER_NETLISTS=tests/cases/idle_power_ungated.v \
	  POWER_TOP=idle_ungated POWER_SDC=tests/cases/idle_power_ungated.sdc POWER_SPEF= POWER_SCOPE=bench/dut \
	  POWER_IDLE_SAIF=tests/cases/idle_power_ungated_idle.saif \
	  POWER_WORKLOAD_SAIF=tests/cases/idle_power_ungated_workload.saif POWER_DIR=$(DEMO_DIR)/power \
	  POWER_IDLE_RUN=idle_power_ungated_idle POWER_WORKLOAD_RUN=idle_power_ungated_workload)
