SCAN_DIR ?= $(CHECKS_DIR)/scan
SCAN_LEVELS ?= tce_bank tce_top
SCAN_LIMIT_S ?= 600
SCAN_BANK_NETLIST ?= build/tce_bank/place/tce_bank.v
SCAN_NETLIST_tce_bank ?= $(SCAN_BANK_NETLIST)
SCAN_NETLIST_tce_top ?= build/tce_top/place/tce_top.v $(SCAN_BANK_NETLIST)

scan_lef = $(addprefix $(ASAP7)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)

.PHONY: scan-shift $(addprefix scan-shift-,tce_bank tce_top) scan-shift-sram-bad

scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

# shift through every chain with scan_en and test_mode high, the resets
# released, and no memory access
$(addprefix scan-shift-,tce_bank tce_top): scan-shift-%: $(CELL_MODELS_STAMP)
	@mkdir -p $(SCAN_DIR)/$*
	@$(PYTHON3) tests/scan/scan_chains.py $(SCAN_NETLIST_$*) --top $* $(addprefix --lef ,$(scan_lef)) \
	  --clock clk --clock ring_clk --high scan_en --high test_mode --high rst_n --high ring_rst_n \
	  --memory-package tce_sram_fault_pkg \
	  --bench $(SCAN_DIR)/$*/scan_shift_tb.sv > $(SCAN_DIR)/$*/chains.txt 2>&1 \
	  || { cat $(SCAN_DIR)/$*/chains.txt; echo "scan shift: cannot trace the chains of $*"; exit 1; }
	@cat $(SCAN_DIR)/$*/chains.txt
	@timeout $(SCAN_LIMIT_S) $(SIM_GATES) $(call sim_top,scan_shift_tb) $(CELL_MODELS) $(CHECK_MEMORY_MODELS) \
	  $(SCAN_NETLIST_$*) $(SCAN_DIR)/$*/scan_shift_tb.sv > $(SCAN_DIR)/$*/shift.log 2>&1 \
	  && grep -qx "SCAN SHIFT PASS" $(SCAN_DIR)/$*/shift.log \
	  || { grep -v "warning:" $(SCAN_DIR)/$*/shift.log | tail -n 30; \
	       echo "scan shift: $* fails, see $(SCAN_DIR)/$*/shift.log"; exit 1; }
	@grep -h -e "^chain" -e "^scan shift:" $(SCAN_DIR)/$*/shift.log

# bad cases: the partition's memories enabled, or never clocked, while shifting
scan-shift-sram-bad: $(CELL_MODELS_STAMP)
	@mkdir -p $(DEMO_DIR)
	@for case in enabled unclocked; do \
	  sed -f tests/cases/scan_sram_$$case.sed $(SCAN_BANK_NETLIST) > $(DEMO_DIR)/tce_bank_sram_$$case.v; \
	  ! cmp -s $(SCAN_BANK_NETLIST) $(DEMO_DIR)/tce_bank_sram_$$case.v \
	    || { echo "scan shift: the $$case case leaves the netlist unchanged"; exit 1; }; \
	done
	$(call expect_failure,scan shift,$(DEMO_DIR)/scan_sram_enabled.log,^scan shift: [1-9][0-9]* SRAM accesses while shifting,$(MAKE) \
	  --no-print-directory scan-shift-tce_bank SCAN_NETLIST_tce_bank=$(DEMO_DIR)/tce_bank_sram_enabled.v \
	  SCAN_DIR=$(DEMO_DIR)/scan_sram_enabled)
	$(call expect_failure,scan shift,$(DEMO_DIR)/scan_sram_unclocked.log,^scan shift: no memory model saw a clock edge,$(MAKE) \
	  --no-print-directory scan-shift-tce_bank SCAN_NETLIST_tce_bank=$(DEMO_DIR)/tce_bank_sram_unclocked.v \
	  SCAN_DIR=$(DEMO_DIR)/scan_sram_unclocked)
