RESPIN_CHECKS_DIR ?= $(RESPIN_TOP_BUILD)/checks

respin_bank_finish := $(RESPIN_BANK_BUILD)/finish
respin_top_finish := $(RESPIN_TOP_BUILD)/finish
respin_patched_sources = CHECKS_DIR=$(RESPIN_CHECKS_DIR) RTL_FILES="$(RESPIN_RTL_FILES)" CHECK_BENCH_DIR=$(RESPIN_DIR)/tb

RESPIN_CHECKS := respin-lec respin-flat-timing respin-flat-timing-bad respin-scan-shift respin-vt-share \
  respin-idle-power respin-check-floorplan respin-check-power-sources respin-cell-count respin-cell-count-bad \
  respin-xcheck respin-window-peak respin-random-long respin-random-long-bad respin-bench-before-mend respin-bench-cases-bad
.PHONY: $(RESPIN_CHECKS) respin-checks signoff-$(RESPIN)

respin-checks: $(RESPIN_CHECKS)

# no layout is a prerequisite here, so that no check remakes one; each check
# sees that its inputs are there, and its sub-make takes them as old (-o)

# equivalence
respin-lec: respin-sources
	$(call spare_check_inputs,respin equivalence,$(respin_bank_finish)/tce_bank.v $(RESPIN_BANK_BUILD)/synth/tce_bank.v)
	@$(MAKE) --no-print-directory lec-bank LEC_NETLIST=$(respin_bank_finish)/tce_bank.v \
	  LEC_SYNTH_DIR=$(RESPIN_BANK_BUILD)/synth RTL_FILES="$(RESPIN_RTL_FILES)" LEC_DIR=$(RESPIN_CHECKS_DIR)/lec \
	  -o $(respin_bank_finish)/tce_bank.v -o $(RESPIN_BANK_BUILD)/synth/tce_bank.v

# flat timing
respin_flat_inputs = $(respin_top_finish)/tce_top.odb $(respin_top_finish)/tce_top.v $(respin_top_finish)/tce_top.spef \
  $(respin_bank_finish)/tce_bank.v $(respin_bank_finish)/tce_bank.spef
respin_flat_old = -o $(respin_top_finish)/tce_top.odb -o $(respin_bank_finish)/tce_bank.v \
  -o $(respin_bank_finish)/tce_bank.spef

respin-flat-timing:
	$(call spare_check_inputs,respin flat timing,$(respin_flat_inputs))
	@$(MAKE) --no-print-directory top-flat-timing $(respin_top_vars) $(respin_flat_old)

respin-flat-timing-bad:
	$(call spare_check_inputs,respin flat timing,$(respin_flat_inputs))
	@$(MAKE) --no-print-directory top-flat-timing-bad $(respin_top_vars) $(respin_flat_old)

# scan shift and chain balance
respin-scan-shift: respin-sources
	$(call spare_check_inputs,respin scan shift,$(respin_top_finish)/tce_top.v $(respin_bank_finish)/tce_bank.v)
	@$(MAKE) --no-print-directory scan-shift-tce_top scan-shift-tce_bank CHECKS_DIR=$(RESPIN_CHECKS_DIR) \
	  CHECK_BENCH_DIR=$(RESPIN_DIR)/tb \
	  SCAN_NETLIST_tce_top="$(respin_top_finish)/tce_top.v $(respin_bank_finish)/tce_bank.v" \
	  SCAN_NETLIST_tce_bank=$(respin_bank_finish)/tce_bank.v
	@$(MAKE) --no-print-directory grade-scan-balance \
	  GRADE_SCAN_NETLISTS="$(respin_top_finish)/tce_top.v $(respin_bank_finish)/tce_bank.v" \
	  GRADE_SCAN_BALANCE_DIR=$(RESPIN_CHECKS_DIR)/scan/balance

respin-vt-share:
	$(call spare_check_inputs,respin vt share,$(respin_top_finish)/tce_top.v $(respin_bank_finish)/tce_bank.v)
	@$(MAKE) --no-print-directory vt-share VT_NETLISTS="$(respin_top_finish)/tce_top.v $(respin_bank_finish)/tce_bank.v"

respin-idle-power: respin-sources
	$(call spare_check_inputs,respin idle power,$(respin_top_finish)/tce_top.v $(respin_top_finish)/tce_top.spef \
	  $(respin_bank_finish)/tce_bank.v $(respin_bank_finish)/tce_bank.spef)
	@$(MAKE) --no-print-directory idle-power $(respin_patched_sources) \
	  POWER_NETLISTS="$(respin_top_finish)/tce_top.v $(respin_bank_finish)/tce_bank.v" \
	  POWER_TOP_SPEF=$(respin_top_finish)/tce_top.spef POWER_BANK_SPEF=$(respin_bank_finish)/tce_bank.spef

# floorplan and feed points
respin-check-floorplan:
	$(call spare_check_inputs,respin floorplan,$(RESPIN_BANK_BUILD)/place/tce_bank.def \
	  $(RESPIN_TOP_BUILD)/place/tce_top.def $(respin_bank_abstract)/tce_bank.lef)
	@$(MAKE) --no-print-directory bank-check-floorplan top-check-floorplan $(respin_top_vars) \
	  -o $(RESPIN_BANK_BUILD)/place/tce_bank.odb -o $(RESPIN_TOP_BUILD)/place/tce_top.odb

respin-check-power-sources:
	$(call spare_check_inputs,respin power sources,$(RESPIN_TOP_BUILD)/pdn/tce_top.odb \
	  $(RESPIN_TOP_BUILD)/pdn/power_sources.toml)
	@$(MAKE) --no-print-directory top-check-power-sources $(respin_top_vars) -o $(RESPIN_TOP_BUILD)/pdn/tce_top.odb

# spare cells
respin-cell-count:
	$(call spare_check_inputs,respin spare cells,$(respin_bank_finish)/tce_bank.v $(respin_top_finish)/tce_top.v)
	@mkdir -p $(RESPIN_CHECKS_DIR)
	@set -o pipefail; $(PYTHON) flow/metal_eco/spares.py --bank $(respin_bank_finish)/tce_bank.v --top $(respin_top_finish)/tce_top.v \
	  --prefix spare_ --min-percent 1 --max-percent 2 | tee $(RESPIN_CHECKS_DIR)/spare_cells.txt

respin-cell-count-bad:
	$(call spare_check_inputs,respin spare cells,$(respin_bank_finish)/tce_bank.v $(respin_top_finish)/tce_top.v)
	@mkdir -p $(RESPIN_CHECKS_DIR)
	@if $(PYTHON) flow/metal_eco/spares.py --bank $(respin_bank_finish)/tce_bank.v --top $(respin_top_finish)/tce_top.v \
	  --prefix spare_ --min-percent 0 --max-percent 0.5 > $(RESPIN_CHECKS_DIR)/spare_cells_bad.txt 2>&1; then \
	  echo "respin spare cells: a bound of 0.5% passed"; exit 1; fi
	@grep -h "share outside" $(RESPIN_CHECKS_DIR)/spare_cells_bad.txt
	@echo "respin spare cells: a bound of 0.5% fails, as it must"

# the four-state reset run and the window peak on the patched RTL and bench
respin-xcheck: respin-sources
	@$(MAKE) --no-print-directory xcheck $(respin_patched_sources)

respin-window-peak: respin-sources
	@$(MAKE) --no-print-directory window-peak $(respin_patched_sources)

# The random run's rate over its window of 400,000 cycles (the bench's
# random_rate_window), on the respin and on the metal ECO design that it
# replaces, both with the respin bench: the spine and what holds it are the
# same in both when only increments run, so the figures must be equal. The
# bad case runs the same bench on the respin with release 1.0's one-round
# slot allocation (the respin's patches without eco/slot_allocation/rtl.patch):
# its rate must differ from the respin's and lie below the goal of 1.68.
RANDOM_DIR = $(RESPIN_CHECKS_DIR)/random
RANDOM_GOAL = 1.68
RESPIN_ONE_ROUND_DIR = $(RESPIN_CHECKS_DIR)/one_round
respin_one_round_files = $(patsubst rtl/%,$(RESPIN_ONE_ROUND_DIR)/rtl/%,$(RTL_FILES))
respin_random_bench = $(addprefix $(RESPIN_DIR)/tb/,tce_sram_fault_pkg.sv fakeram_256x128.sv fakeram_256x64.sv) \
  $(sort $(wildcard $(RESPIN_DIR)/tb/cells/*.sv)) $(RESPIN_DIR)/tb/tce_tb_pkg.sv $(RESPIN_DIR)/tb/tce_tb.sv

# $(1) name, $(2) RTL files, $(3) seed (1 if empty)
define respin_random_run
	@$(SIM_FOUR_STATE) $(call sim_top,tce_tb) $(2) $(respin_random_bench) +test=random +seed=$(or $(3),1) \
	  > $(RANDOM_DIR)/$(1).log 2>&1 && grep -qx "BENCH PASS" $(RANDOM_DIR)/$(1).log \
	  || { tail -n 5 $(RANDOM_DIR)/$(1).log; echo "random rate: the $(1) run fails"; exit 1; }
	@grep -m 1 "^FIGURE random_updates_per_cycle" $(RANDOM_DIR)/$(1).log | awk '{print $$3}' > $(RANDOM_DIR)/$(1).rate
	@grep -qE '^[0-9]+\.[0-9]+$$' $(RANDOM_DIR)/$(1).rate \
	  || { echo "random rate: the $(1) run prints no random_updates_per_cycle"; exit 1; }
	@echo "random rate: $(1) $$(cat $(RANDOM_DIR)/$(1).rate)"
endef

# the respin's RTL with release 1.0's one-round slot allocation
$(RESPIN_ONE_ROUND_DIR)/applied: $(RESPIN_DIR)/applied
	@rm -rf $(RESPIN_ONE_ROUND_DIR)
	@mkdir -p $(RESPIN_ONE_ROUND_DIR)
	@cp -r rtl $(RESPIN_ONE_ROUND_DIR)/
	@for patch in eco/$(METAL)/rtl.patch eco/$(RESPIN)/rtl.patch; do \
	  patch -s -p1 --no-backup-if-mismatch -d $(RESPIN_ONE_ROUND_DIR) < $$patch || exit 1; \
	done
	@if find $(RESPIN_ONE_ROUND_DIR) -name '*.rej' | grep -q .; then echo "random rate: a patch left rejects"; exit 1; fi
	@touch $@

respin-random-long: respin-sources metal-eco-sources
	@rm -rf $(RANDOM_DIR)
	@mkdir -p $(RANDOM_DIR)
	$(call respin_random_run,respin,$(RESPIN_RTL_FILES))
	$(call respin_random_run,metal_eco,$(METAL_RTL_FILES))
	@cmp -s $(RANDOM_DIR)/respin.rate $(RANDOM_DIR)/metal_eco.rate \
	  || { echo "random rate: the respin and the metal ECO differ"; exit 1; }
	@echo "random rate: the respin and the metal ECO are equal"

respin-random-long-bad: respin-sources $(RESPIN_ONE_ROUND_DIR)/applied
	@mkdir -p $(RANDOM_DIR)
	$(call respin_random_run,respin,$(RESPIN_RTL_FILES))
	$(call respin_random_run,one_round,$(respin_one_round_files))
	@if cmp -s $(RANDOM_DIR)/respin.rate $(RANDOM_DIR)/one_round.rate; then \
	  echo "random rate: the comparison passed the one-round slot allocation"; exit 1; fi
	@awk -v rate=$$(cat $(RANDOM_DIR)/one_round.rate) -v goal=$(RANDOM_GOAL) 'BEGIN { exit !(rate < goal) }' \
	  || { echo "random rate: the one-round slot allocation gives $$(cat $(RANDOM_DIR)/one_round.rate), not below $(RANDOM_GOAL)"; exit 1; }
	@echo "random rate: the one-round slot allocation differs and lies below $(RANDOM_GOAL), as it must"

# The random run on seeds 1 to 10, on the respin and with the one-round slot
# allocation: each figure, and their mean, standard deviation (n - 1),
# lowest and highest, in $(RANDOM_DIR)/seeds.txt. Outside CI.
RANDOM_SEEDS = 1 2 3 4 5 6 7 8 9 10
respin-random-seeds: respin-sources $(RESPIN_ONE_ROUND_DIR)/applied
	@mkdir -p $(RANDOM_DIR)
	@for seed in $(RANDOM_SEEDS); do \
	  for kind in respin one_round; do \
	    if [ $$kind = respin ]; then files="$(RESPIN_RTL_FILES)"; else files="$(respin_one_round_files)"; fi; \
	    log=$(RANDOM_DIR)/$${kind}_seed$$seed; \
	    $(SIM_FOUR_STATE) $(call sim_top,tce_tb) $$files $(respin_random_bench) +test=random +seed=$$seed \
	      > $$log.log 2>&1 && grep -qx "BENCH PASS" $$log.log \
	      || { tail -n 5 $$log.log; echo "random rate: the $$kind run of seed $$seed fails"; exit 1; }; \
	    grep -m 1 "^FIGURE random_updates_per_cycle" $$log.log | awk '{print $$3}' > $$log.rate; \
	    grep -qE '^[0-9]+\.[0-9]+$$' $$log.rate \
	      || { echo "random rate: the $$kind run of seed $$seed prints no random_updates_per_cycle"; exit 1; }; \
	    echo "random rate: $$kind seed $$seed $$(cat $$log.rate)"; \
	  done; \
	done
	@for kind in respin one_round; do \
	  cat $(foreach seed,$(RANDOM_SEEDS),$(RANDOM_DIR)/$${kind}_seed$(seed).rate) | awk -v kind=$$kind \
	    '{ v[NR] = $$1; s += $$1; if (NR == 1 || $$1 < lo) lo = $$1; if (NR == 1 || $$1 > hi) hi = $$1 } \
	     END { m = s / NR; for (i = 1; i <= NR; i++) q += (v[i] - m) ^ 2; \
	           printf "%s: %d seeds, mean %.4f, standard deviation %.4f, lowest %.4f, highest %.4f\n", \
	                  kind, NR, m, sqrt(q / (NR - 1)), lo, hi }'; \
	done | tee $(RANDOM_DIR)/seeds.txt
.PHONY: respin-random-seeds

# The new bench cases on the metal ECO design that the respin replaces: the
# ninth credit one cycle before a word and the steady-state rates must fail
# there for the fault each one targets. The stream and queued cases fail on
# the respin with the list manager's macro wait taken out and with the head
# that a retiring item passes on never poisoned.
BEFORE_DIR = $(RESPIN_CHECKS_DIR)/before
# $(1) run, $(2) plusargs, $(3) the failure line the run must print, $(4) RTL
# files in place of the metal ECO's
define respin_before_run
	@$(SIM_FOUR_STATE) $(call sim_top,tce_tb) $(or $(4),$(METAL_RTL_FILES)) $(respin_random_bench) $(2) \
	  > $(BEFORE_DIR)/$(1).log 2>&1; \
	grep -qx "BENCH FAIL" $(BEFORE_DIR)/$(1).log && grep -q "$(3)" $(BEFORE_DIR)/$(1).log \
	  || { tail -n 5 $(BEFORE_DIR)/$(1).log; echo "bench case: the $(1) run does not fail on its fault"; exit 1; }
	@echo "bench case: $(1) fails where it must, $$(grep -m 1 "$(3)" $(BEFORE_DIR)/$(1).log | sed 's/^ERROR cycle [0-9]*: //')"
endef

respin-bench-before-mend: respin-sources metal-eco-sources
	@rm -rf $(BEFORE_DIR)
	@mkdir -p $(BEFORE_DIR)
	$(call respin_before_run,credits,+test=credits +seed=7,credit -1 cycles from its word: count 8 flag 0)
	$(call respin_before_run,steady,+test=steady +seed=3,steady behind_head: 4 banks below)

respin-bench-cases-bad: respin-sources
	@rm -rf $(BEFORE_DIR)/bad
	@mkdir -p $(BEFORE_DIR)/bad/waits $(BEFORE_DIR)/bad/poison
	@cp $(RESPIN_RTL_FILES) $(BEFORE_DIR)/bad/waits/
	@cp $(RESPIN_RTL_FILES) $(BEFORE_DIR)/bad/poison/
	@sed -i 's/^ *|| access_waits == 2.d2$$//' $(BEFORE_DIR)/bad/waits/tce_list_manager.sv
	@sed -i 's/moved.head_poisoned  = final_poisoned;/moved.head_poisoned  = 1'"'"'b0;/' $(BEFORE_DIR)/bad/poison/tce_list_manager.sv
	@! cmp -s $(RESPIN_DIR)/rtl/tce_list_manager.sv $(BEFORE_DIR)/bad/waits/tce_list_manager.sv \
	  && ! cmp -s $(RESPIN_DIR)/rtl/tce_list_manager.sv $(BEFORE_DIR)/bad/poison/tce_list_manager.sv \
	  || { echo "bench cases: a bad case leaves the list manager unchanged"; exit 1; }
	$(call respin_before_run,stream,+test=stream +seed=3,later fires,$(addprefix $(BEFORE_DIR)/bad/waits/,$(notdir $(RESPIN_RTL_FILES))))
	$(call respin_before_run,queued,+test=queued +seed=4,the pop of E2 found the fault,$(addprefix $(BEFORE_DIR)/bad/poison/,$(notdir $(RESPIN_RTL_FILES))))

# sign-off
# the top reads its partition's sign-off report, so the partition goes first,
# and the levels are built one after the other, since two makes that build
# the same folder at once race on its files
signoff-$(RESPIN):
	@$(MAKE) --no-print-directory tce_bank_$(RESPIN)-abstract
	@$(MAKE) --no-print-directory tce_top_$(RESPIN)-gds
	@mkdir -p build/signoff
	@$(call signoff_levels,tce_bank_$(RESPIN) tce_top_$(RESPIN),$(SIGNOFF_JOBS)); \
	failed=""; \
	$(call signoff_verdicts,tce_bank_$(RESPIN) tce_top_$(RESPIN),$(RESPIN_CHECKS)); \
	if [ -n "$$failed" ]; then echo "make signoff-$(RESPIN): not signed off:$$failed"; exit 1; fi; \
	echo "make signoff-$(RESPIN): SIGNOFF PASS at tce_bank_$(RESPIN) and tce_top_$(RESPIN), and every own check of the respin passed"

# the integration notes' port tables and ring map, from the respin's placed layouts
respin-doc-tables: respin-sources
	@$(MAKE) --no-print-directory doc-tables $(respin_top_vars)

respin-doc-tables-check: respin-sources
	@$(MAKE) --no-print-directory doc-tables-check $(respin_top_vars)
.PHONY: respin-doc-tables respin-doc-tables-check
