SLOT_DIR ?= $(CHECKS_DIR)/slot
SLOT_ECO ?= build/eco/slot_allocation
SLOT_DESIGN ?= eco/slot_allocation/design.json
SLOT_PROBE ?= tests/slot/wait_probe.sv
SLOT_LIMIT_S ?= 600

slot_bench = $(SLOT_ECO)/tb/tce_sram_fault_pkg.sv $(SLOT_ECO)/tb/fakeram_256x128.sv \
  $(SLOT_ECO)/tb/fakeram_256x64.sv $(SLOT_ECO)/tb/cells/*.sv $(SLOT_ECO)/tb/tce_tb_pkg.sv $(SLOT_ECO)/tb/tce_tb.sv

slot_design_runs = $(PYTHON3) -c \
  'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SLOT_DESIGN)

# $(1) log folder, $(2) command that lists the runs, $(3) probe files
define slot_wait_runs
	@mkdir -p $(1)
	@runs=$$($(2)); \
	test -n "$$runs" || { echo "slot wait: no bench runs"; exit 1; }; \
	failed=0; \
	while IFS= read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  log=$(1)/$$name.log; \
	  if timeout $(SLOT_LIMIT_S) $(SIM_FOUR_STATE) $(call sim_top,tce_tb) $(SLOT_ECO)/rtl/*.sv $(slot_bench) $(3) \
	       $$run > $$log 2>&1 \
	     && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL\|SLOT WAIT" $$log \
	     && grep -q "^FIGURE slot_wait_peak_cycles [0-9]" $$log; then \
	    echo "slot wait: $$name, largest wait $$(awk '$$2 == "slot_wait_peak_cycles" { print $$3 }' $$log)," \
	      "$$(awk '$$2 == "slot_held_cycles_with_heads" { print $$3 }' $$log) held cycles with queued heads"; \
	  else \
	    echo "slot wait: the $$name run fails, see $$log"; \
	    grep -h -m 3 "SLOT WAIT\|^ERROR" $$log; \
	    failed=1; \
	  fi; \
	done <<< "$$runs"; \
	exit $$failed
endef

.PHONY: slot-wait slot-wait-bad

# Largest number of cycles in which a queue head was eligible and not granted,
# from a probe bound into the slot arbiter of the patched RTL, in every run of
# the patched bench. The probe raises an error above its limit of 22, the
# bound that make slot-proof proves.
slot-wait: eco-sources
	$(call slot_wait_runs,$(SLOT_DIR),$(slot_design_runs),$(SLOT_PROBE))

# a second probe with a limit of 2, which the allocation run must break
slot-wait-bad: eco-sources
	@rm -rf $(SLOT_DIR)/bad
	@mkdir -p $(SLOT_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slot-wait-tight > $(SLOT_DIR)/bad.log 2>&1; then \
	  cat $(SLOT_DIR)/bad.log; echo "slot wait: passes with a limit of 2"; exit 1; \
	fi; \
	if ! grep -q "limit 2" $(SLOT_DIR)/bad/*.log; then \
	  cat $(SLOT_DIR)/bad.log; echo "slot wait: fails with a limit of 2, but not on the limit"; exit 1; \
	fi; \
	echo "slot wait: fails with a limit of 2 as expected: $$(grep -h -m 1 'limit 2' $(SLOT_DIR)/bad/*.log)"

.PHONY: slot-wait-tight
slot-wait-tight:
	$(call slot_wait_runs,$(SLOT_DIR)/bad,echo "+test=allocation +seed=9",$(SLOT_PROBE) tests/slot/wait_probe_tight.sv)

# $(1) name, $(2) bench test, $(3) sed script for the patched arbiter, $(4) line that the run must print
define slot_case_bad
	@rm -rf $(SLOT_DIR)/cases_bad/$(1)
	@mkdir -p $(SLOT_DIR)/cases_bad/$(1)
	@cp -r $(SLOT_ECO)/rtl $(SLOT_DIR)/cases_bad/$(1)/
	@sed -i -e "$(3)" $(SLOT_DIR)/cases_bad/$(1)/rtl/tce_slot_arbiter.sv
	@! cmp -s $(SLOT_ECO)/rtl/tce_slot_arbiter.sv $(SLOT_DIR)/cases_bad/$(1)/rtl/tce_slot_arbiter.sv \
	  || { echo "slot cases: the $(1) change finds nothing to change"; exit 1; }
	@log=$(SLOT_DIR)/cases_bad/$(1)/run.log; \
	if timeout $(SLOT_LIMIT_S) $(SIM_FOUR_STATE) $(call sim_top,tce_tb) $(SLOT_DIR)/cases_bad/$(1)/rtl/*.sv \
	     $(slot_bench) +test=$(2) > $$log 2>&1 && grep -qx "BENCH PASS" $$log; then \
	  echo "slot cases: $(2) passes with $(1)"; exit 1; \
	fi; \
	grep -qx "$(4)" $$log || { tail -n 5 $$log; echo "slot cases: $(2) fails with $(1), but not on its case"; exit 1; }; \
	echo "slot cases: $(2) fails with $(1) as expected: $$(grep -m 1 '^ERROR cycle' $$log)"
endef

# The directed cases of the patched bench fail on scratch copies of the
# patched arbiter: rounds that also see the hold of the cycle before, as the
# second form did, and each pointer or port order reset to another value.
.PHONY: slot-cases-bad
slot-cases-bad: eco-sources
	$(call slot_case_bad,hold_late,hold_fall,s/!bank_hold\[b\]/!(bank_hold[b] || hold_before[b])/g; \
	  s/^  localparam logic \[2:0\] AGE_LIMIT = 3'd7;/&\n  logic [3:0] hold_before;\n  always_ff @(posedge clk) hold_before <= bank_hold;/,hold_fall bank 0 port 1: FAIL)
	$(call slot_case_bad,bank_pointer,reset_grants,s/bank_pointer <= '0;/bank_pointer <= {4{2'd1}};/,reset_grants bank 0: FAIL)
	$(call slot_case_bad,port_pointer,reset_grants,s/port_pointer <= '0;/port_pointer <= {4{2'd2}};/,reset_grants port pointer: FAIL)
	$(call slot_case_bad,port_order,reset_grants,s/port_order   <= {4{6'b111111}};/port_order   <= '0;/,reset_grants aged order: FAIL)
