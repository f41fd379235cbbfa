# Own checks on the spare-cell base and on the metal-only ECO, each the
# 850 MHz grade's check run by a sub-make with the build's files. As for the
# other builds, the layouts are never prerequisites here: each check first
# sees that its inputs are there, and a sub-make that has layout rules takes
# them as old files (-o). The base's RTL is release 1.1's, whose RTL checks
# are those of the slot-allocation ECO (eco-xcheck, eco-window-peak).
SPARE_CHECKS_DIR ?= $(SPARE_TOP_BUILD)/checks
METAL_CHECKS_DIR ?= $(METAL_TOP_BUILD)/checks

spare_bank_finish := $(SPARE_BANK_BUILD)/finish
spare_top_finish := $(SPARE_TOP_BUILD)/finish
metal_bank_finish := $(METAL_BANK_BUILD)/finish
metal_top_finish := $(METAL_TOP_BUILD)/finish

# $(1) check, $(2) files
define spare_check_inputs
	@for file in $(2); do \
	  test -s $$file || { echo "$(1): $$file is missing or empty"; exit 1; }; \
	done
endef

SPARE_CHECKS := spare-lec spare-flat-timing spare-flat-timing-bad spare-scan-shift spare-vt-share \
  spare-idle-power spare-check-floorplan spare-check-power-sources spare-cell-count spare-cell-count-bad
METAL_CHECKS := metal-eco-lec metal-eco-flat-timing metal-eco-flat-timing-bad metal-eco-scan-shift \
  metal-eco-xcheck metal-eco-vt-share metal-eco-idle-power metal-eco-window-peak metal-eco-check-floorplan \
  metal-eco-plan-bad metal-eco-report-bad
.PHONY: $(SPARE_CHECKS) $(METAL_CHECKS) spare-checks metal-eco-checks

spare-checks: $(SPARE_CHECKS)
metal-eco-checks: $(METAL_CHECKS)

# the finished partition netlist proved equal to release 1.1's RTL
spare-lec: eco-sources
	$(call spare_check_inputs,spare equivalence,$(spare_bank_finish)/tce_bank.v $(BANK_BUILD)/synth/tce_bank.v)
	@$(MAKE) --no-print-directory lec-bank LEC_NETLIST=$(spare_bank_finish)/tce_bank.v LEC_SYNTH_DIR=$(BANK_BUILD)/synth \
	  LEC_DIR=$(SPARE_CHECKS_DIR)/lec -o $(spare_bank_finish)/tce_bank.v -o $(BANK_BUILD)/synth/tce_bank.v

# flat timing over both levels and all four placements
spare_flat_inputs = $(spare_top_finish)/tce_top.odb $(spare_top_finish)/tce_top.v $(spare_top_finish)/tce_top.spef \
  $(spare_bank_finish)/tce_bank.v $(spare_bank_finish)/tce_bank.spef
spare_flat_old = -o $(spare_top_finish)/tce_top.odb -o $(spare_bank_finish)/tce_bank.v -o $(spare_bank_finish)/tce_bank.spef

spare-flat-timing:
	$(call spare_check_inputs,spare flat timing,$(spare_flat_inputs))
	@$(MAKE) --no-print-directory top-flat-timing $(spare_top_vars) $(spare_flat_old)

spare-flat-timing-bad:
	$(call spare_check_inputs,spare flat timing,$(spare_flat_inputs))
	@$(MAKE) --no-print-directory top-flat-timing-bad $(spare_top_vars) $(spare_flat_old)

# every chain of both levels shifted through, and the top's chains balanced
spare-scan-shift:
	$(call spare_check_inputs,spare scan shift,$(spare_top_finish)/tce_top.v $(spare_bank_finish)/tce_bank.v)
	@$(MAKE) --no-print-directory scan-shift-tce_top scan-shift-tce_bank CHECKS_DIR=$(SPARE_CHECKS_DIR) \
	  SCAN_NETLIST_tce_top="$(spare_top_finish)/tce_top.v $(spare_bank_finish)/tce_bank.v" \
	  SCAN_NETLIST_tce_bank=$(spare_bank_finish)/tce_bank.v
	@$(MAKE) --no-print-directory grade-scan-balance \
	  GRADE_SCAN_NETLISTS="$(spare_top_finish)/tce_top.v $(spare_bank_finish)/tce_bank.v" \
	  GRADE_SCAN_BALANCE_DIR=$(SPARE_CHECKS_DIR)/scan/balance

spare-vt-share:
	$(call spare_check_inputs,spare vt share,$(spare_top_finish)/tce_top.v $(spare_bank_finish)/tce_bank.v)
	@$(MAKE) --no-print-directory vt-share VT_NETLISTS="$(spare_top_finish)/tce_top.v $(spare_bank_finish)/tce_bank.v"

spare-idle-power: eco-sources
	$(call spare_check_inputs,spare idle power,$(spare_top_finish)/tce_top.v $(spare_top_finish)/tce_top.spef \
	  $(spare_bank_finish)/tce_bank.v $(spare_bank_finish)/tce_bank.spef)
	@$(MAKE) --no-print-directory idle-power CHECKS_DIR=$(SPARE_CHECKS_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	  CHECK_BENCH_DIR=$(ECO_DIR)/tb POWER_NETLISTS="$(spare_top_finish)/tce_top.v $(spare_bank_finish)/tce_bank.v" \
	  POWER_TOP_SPEF=$(spare_top_finish)/tce_top.spef POWER_BANK_SPEF=$(spare_bank_finish)/tce_bank.spef

# both placed levels against the released frozen outlines and pin orders
spare-check-floorplan:
	$(call spare_check_inputs,spare floorplan,$(SPARE_BANK_BUILD)/place/tce_bank.def \
	  $(SPARE_TOP_BUILD)/place/tce_top.def $(spare_bank_abstract)/tce_bank.lef)
	@$(MAKE) --no-print-directory bank-check-floorplan top-check-floorplan $(spare_top_vars) \
	  -o $(SPARE_BANK_BUILD)/place/tce_bank.odb -o $(SPARE_TOP_BUILD)/place/tce_top.odb

spare-check-power-sources:
	$(call spare_check_inputs,spare power sources,$(SPARE_TOP_BUILD)/pdn/tce_top.odb \
	  $(SPARE_TOP_BUILD)/pdn/power_sources.toml)
	@$(MAKE) --no-print-directory top-check-power-sources $(spare_top_vars) -o $(SPARE_TOP_BUILD)/pdn/tce_top.odb
	@echo "spare power sources: the bump plan of $(SPARE_TOP_BUILD)/pdn is that of signoff/tce_top_power.toml"

# spare and tie cells of each level against its cells, and all levels
# against release 1.1
spare-cell-count:
	$(call spare_check_inputs,spare cells,$(spare_bank_finish)/tce_bank.v $(spare_top_finish)/tce_top.v \
	  $(BANK_BUILD)/finish/tce_bank.v $(TOP_ECO_BUILD)/finish/tce_top.v)
	@$(PYTHON) flow/metal_eco/spares.py --bank $(spare_bank_finish)/tce_bank.v --top $(spare_top_finish)/tce_top.v \
	  --released-bank $(BANK_BUILD)/finish/tce_bank.v --released-top $(TOP_ECO_BUILD)/finish/tce_top.v \
	  --prefix spare_ --min-percent 1 --max-percent 2 | tee $(SPARE_CHECKS_DIR)/spare_cells.txt

# the metal-only ECO: the finished partition netlist proved equal to the
# patched RTL
metal-eco-lec: metal-eco-sources
	$(call spare_check_inputs,metal eco equivalence,$(metal_bank_finish)/tce_bank.v $(METAL_BANK_BUILD)/synth/tce_bank.v)
	@$(MAKE) --no-print-directory lec-bank LEC_NETLIST=$(metal_bank_finish)/tce_bank.v \
	  LEC_SYNTH_DIR=$(METAL_BANK_BUILD)/synth RTL_FILES="$(METAL_RTL_FILES)" LEC_DIR=$(METAL_CHECKS_DIR)/lec \
	  -o $(metal_bank_finish)/tce_bank.v -o $(METAL_BANK_BUILD)/synth/tce_bank.v

metal_top_vars = TOP_BUILD=$(METAL_TOP_BUILD) BANK_BUILD=$(METAL_BANK_BUILD) FLOW_GRADE=$(SPARE) \
  BANK_LEF=$(metal_bank_abstract)/tce_bank.lef BANK_LIB_SS=$(metal_bank_abstract)/tce_bank_SS.lib \
  BANK_LIB_FF=$(metal_bank_abstract)/tce_bank_FF.lib BANK_LIB_TT=$(metal_bank_abstract)/tce_bank_TT.lib \
  BANK_NETLIST=$(metal_bank_finish)/tce_bank.v BANK_SPEF=$(metal_bank_finish)/tce_bank.spef \
  TOP_NETLIST=$(METAL_TOP_BUILD)/synth/tce_top.v
metal_flat_inputs = $(metal_top_finish)/tce_top.odb $(metal_top_finish)/tce_top.v $(metal_top_finish)/tce_top.spef \
  $(metal_bank_finish)/tce_bank.v $(metal_bank_finish)/tce_bank.spef
metal_flat_old = -o $(metal_top_finish)/tce_top.odb -o $(metal_bank_finish)/tce_bank.v -o $(metal_bank_finish)/tce_bank.spef

metal-eco-flat-timing:
	$(call spare_check_inputs,metal eco flat timing,$(metal_flat_inputs))
	@$(MAKE) --no-print-directory top-flat-timing $(metal_top_vars) $(metal_flat_old)

metal-eco-flat-timing-bad:
	$(call spare_check_inputs,metal eco flat timing,$(metal_flat_inputs))
	@$(MAKE) --no-print-directory top-flat-timing-bad $(metal_top_vars) $(metal_flat_old)

metal-eco-scan-shift:
	$(call spare_check_inputs,metal eco scan shift,$(metal_top_finish)/tce_top.v $(metal_bank_finish)/tce_bank.v)
	@$(MAKE) --no-print-directory scan-shift-tce_top scan-shift-tce_bank CHECKS_DIR=$(METAL_CHECKS_DIR) \
	  SCAN_NETLIST_tce_top="$(metal_top_finish)/tce_top.v $(metal_bank_finish)/tce_bank.v" \
	  SCAN_NETLIST_tce_bank=$(metal_bank_finish)/tce_bank.v
	@$(MAKE) --no-print-directory grade-scan-balance \
	  GRADE_SCAN_NETLISTS="$(metal_top_finish)/tce_top.v $(metal_bank_finish)/tce_bank.v" \
	  GRADE_SCAN_BALANCE_DIR=$(METAL_CHECKS_DIR)/scan/balance

metal_patched_sources = CHECKS_DIR=$(METAL_CHECKS_DIR) RTL_FILES="$(METAL_RTL_FILES)" CHECK_BENCH_DIR=$(METAL_DIR)/tb

metal-eco-xcheck: metal-eco-sources
	@$(MAKE) --no-print-directory xcheck $(metal_patched_sources)

metal-eco-vt-share:
	$(call spare_check_inputs,metal eco vt share,$(metal_top_finish)/tce_top.v $(metal_bank_finish)/tce_bank.v)
	@$(MAKE) --no-print-directory vt-share VT_NETLISTS="$(metal_top_finish)/tce_top.v $(metal_bank_finish)/tce_bank.v"

metal-eco-idle-power: metal-eco-sources
	$(call spare_check_inputs,metal eco idle power,$(metal_top_finish)/tce_top.v $(metal_top_finish)/tce_top.spef \
	  $(metal_bank_finish)/tce_bank.v $(metal_bank_finish)/tce_bank.spef)
	@$(MAKE) --no-print-directory idle-power $(metal_patched_sources) \
	  POWER_NETLISTS="$(metal_top_finish)/tce_top.v $(metal_bank_finish)/tce_bank.v" \
	  POWER_TOP_SPEF=$(metal_top_finish)/tce_top.spef POWER_BANK_SPEF=$(metal_bank_finish)/tce_bank.spef

metal-eco-window-peak: metal-eco-sources
	@$(MAKE) --no-print-directory window-peak $(metal_patched_sources)

# The ECO has no placed stage of its own, so the routed DEFs are checked.
metal-eco-check-floorplan:
	$(call spare_check_inputs,metal eco floorplan,$(metal_bank_finish)/tce_bank.def $(metal_top_finish)/tce_top.def \
	  $(metal_bank_abstract)/tce_bank.lef)
	$(PYTHON) flow/scripts/check_floorplan.py --frozen $(BANK_FROZEN) $(metal_bank_finish)/tce_bank.def
	$(PYTHON) flow/scripts/check_top_floorplan.py --def $(metal_top_finish)/tce_top.def \
	  --bank-lef $(metal_bank_abstract)/tce_bank.lef --frozen $(TOP_FROZEN)

# A register group whose reset gates also feed registers outside it must be
# refused: bit 0 of the frame address shares them with the other bits.
metal-eco-plan-bad:
	$(call spare_check_inputs,metal eco plan,$(metal_bank_start)/tce_bank.v $(metal_bank_start)/tce_bank.def)
	@mkdir -p $(METAL_CHECKS_DIR)/bad
	@sed -e 's/^registers = "u_ring_node.frame_address\[\*\]"/registers = "u_ring_node.frame_address[0]"/' \
	  flow/metal_eco/tce_bank.toml > $(METAL_CHECKS_DIR)/bad/shared_reset.toml
	@if cmp -s flow/metal_eco/tce_bank.toml $(METAL_CHECKS_DIR)/bad/shared_reset.toml; then \
	  echo "metal eco plan: the bad case changed nothing"; exit 1; fi
	@if $(PYTHON) flow/metal_eco/plan.py --netlist $(metal_bank_start)/tce_bank.v --def $(metal_bank_start)/tce_bank.def \
	  --change $(METAL_CHECKS_DIR)/bad/shared_reset.toml --liberty $(METAL_LIBERTY) \
	  --out $(METAL_CHECKS_DIR)/bad/patch.tcl > $(METAL_CHECKS_DIR)/bad/plan.log 2>&1; then \
	  echo "metal eco plan: a reset gate shared outside its group passed"; exit 1; fi
	@grep -h "also feeds" $(METAL_CHECKS_DIR)/bad/plan.log
	@echo "metal eco plan: a shared reset gate is refused, as it must be"

# the report must fail when a layer that the change altered is held
metal-eco-report-bad:
	$(call spare_check_inputs,metal eco report,$(metal_bank_start)/tce_bank.def $(metal_bank_finish)/tce_bank.def)
	@mkdir -p $(METAL_CHECKS_DIR)/bad
	@if cd flow/metal_eco && $(PYTHON) report.py --start $(metal_bank_start)/tce_bank.def \
	  --eco $(abspath $(metal_bank_finish))/tce_bank.def --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --held M3 --out $(abspath $(METAL_CHECKS_DIR))/bad/eco_report.txt > $(abspath $(METAL_CHECKS_DIR))/bad/report.log 2>&1; then \
	  echo "metal eco report: a held M3 passed"; exit 1; fi
	@grep -h "held layers changed: M3" $(METAL_CHECKS_DIR)/bad/report.log
	@echo "metal eco report: a change on a held layer fails, as it must"

# a bound of 0.5% must fail at both levels
spare-cell-count-bad:
	$(call spare_check_inputs,spare cells,$(spare_bank_finish)/tce_bank.v $(spare_top_finish)/tce_top.v)
	@mkdir -p $(SPARE_CHECKS_DIR)
	@if $(PYTHON) flow/metal_eco/spares.py --bank $(spare_bank_finish)/tce_bank.v --top $(spare_top_finish)/tce_top.v \
	  --released-bank $(BANK_BUILD)/finish/tce_bank.v --released-top $(TOP_ECO_BUILD)/finish/tce_top.v \
	  --prefix spare_ --min-percent 0 --max-percent 0.5 > $(SPARE_CHECKS_DIR)/spare_cells_bad.txt 2>&1; then \
	  echo "spare cells: a bound of 0.5% passed"; exit 1; fi
	@grep -h "share outside" $(SPARE_CHECKS_DIR)/spare_cells_bad.txt
	@echo "spare cells: a bound of 0.5% fails, as it must"
.PHONY: spare-cell-count-bad
