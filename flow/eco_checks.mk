TOP_ECO_BUILD ?= build/tce_top_eco
ECO_CHECKS_DIR ?= $(TOP_ECO_BUILD)/checks

eco_finish := $(TOP_ECO_BUILD)/finish
eco_top_netlist := $(eco_finish)/tce_top.v
eco_top_spef := $(eco_finish)/tce_top.spef
eco_top_def := $(eco_finish)/tce_top.def
eco_flat_inputs = $(eco_finish)/tce_top.odb $(eco_top_netlist) $(eco_top_spef) $(BANK_NETLIST) $(BANK_SPEF)

# The ECO layout and the released partition are never prerequisites here, so
# that no rule of the flow remakes them. Each check first sees that its inputs
# are there, and the flat timing sub-make takes them as old files (-o).
# $(1) check, $(2) files
define eco_check_inputs
	@for file in $(2); do \
	  test -s $$file || { echo "$(1): $$file is missing or empty"; exit 1; }; \
	done
endef

# the patched RTL and bench in place of the released ones
eco_patched_sources = CHECKS_DIR=$(ECO_CHECKS_DIR) RTL_FILES="$(ECO_RTL_FILES)" CHECK_BENCH_DIR=$(ECO_DIR)/tb

.PHONY: eco-flat-timing eco-scan-shift eco-xcheck eco-vt-share eco-idle-power eco-window-peak eco-check-floorplan

# Flat timing, with reports in $(TOP_ECO_BUILD)/flat_timing. The ECO's own
# layout rules move to the absolute path, where they do not meet those of
# flow/top.mk for the same files.
eco-flat-timing:
	$(call eco_check_inputs,eco flat timing,$(eco_flat_inputs))
	@$(MAKE) --no-print-directory top-flat-timing TOP_BUILD=$(TOP_ECO_BUILD) TOP_ECO_BUILD=$(abspath $(TOP_ECO_BUILD)) \
	  -o $(eco_finish)/tce_top.odb -o $(BANK_NETLIST) -o $(BANK_SPEF)

# the routed ECO top with the released partition's own netlist
eco-scan-shift:
	$(call eco_check_inputs,eco scan shift,$(eco_top_netlist) $(BANK_NETLIST))
	@$(MAKE) --no-print-directory scan-shift-tce_top CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  SCAN_NETLIST_tce_top="$(eco_top_netlist) $(BANK_NETLIST)"

eco-xcheck: eco-sources
	@$(MAKE) --no-print-directory xcheck $(eco_patched_sources)

eco-vt-share:
	$(call eco_check_inputs,eco vt share,$(eco_top_netlist) $(BANK_NETLIST))
	@$(MAKE) --no-print-directory vt-share VT_NETLISTS="$(eco_top_netlist) $(BANK_NETLIST)"

# The windows come from the patched RTL, and the netlist runs take the same
# patched bench.
eco-idle-power: eco-sources
	$(call eco_check_inputs,eco idle power,$(eco_top_netlist) $(eco_top_spef) $(BANK_NETLIST) $(BANK_SPEF))
	@$(MAKE) --no-print-directory idle-power $(eco_patched_sources) \
	  POWER_NETLISTS="$(eco_top_netlist) $(BANK_NETLIST)" POWER_TOP_SPEF=$(eco_top_spef) POWER_BANK_SPEF=$(BANK_SPEF)

eco-window-peak: eco-sources
	@$(MAKE) --no-print-directory window-peak $(eco_patched_sources)

# The ECO has no placed stage of its own, so the routed DEF is checked.
eco-check-floorplan:
	$(call eco_check_inputs,eco floorplan,$(eco_top_def) $(BANK_LEF))
	$(PYTHON) flow/scripts/check_top_floorplan.py --def $(eco_top_def) \
	  --bank-lef $(BANK_LEF) --frozen flow/frozen/tce_top.toml
