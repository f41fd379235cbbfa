TOP_ECO_BUILD ?= build/tce_top_eco
ECO_PATCH_TCL ?= $(TOP_ECO_BUILD)/patch/patch.tcl
ECO_PATCH_JSON ?= $(TOP_ECO_BUILD)/patch/patch.json
export TOP_ECO_BUILD ECO_PATCH_TCL ECO_PATCH_JSON

# The released layouts are inputs only. Their absolute paths keep the rules
# of flow/top.mk and flow/bank.mk from remaking them.
eco_start := $(abspath $(TOP_BUILD))/finish
eco_released := $(eco_start)/tce_top.odb $(eco_start)/tce_top.spef \
  $(abspath $(BANK_LEF) $(BANK_LIB_SS) $(BANK_LIB_FF))
eco_inputs := flow/eco/layout.tcl flow/eco/procs.tcl flow/eco/patch_json.py $(top_settings) flow/common/scan_swap.tcl \
  $(TOP_SDC) $(eco_released) $(ECO_PATCH_TCL) $(ECO_PATCH_JSON)

.PHONY: eco-layout eco-gds eco-views eco-inputs
eco-inputs: ;

eco-layout: $(TOP_ECO_BUILD)/finish/tce_top.odb
eco-gds: $(TOP_ECO_BUILD)/finish/tce_top.gds

.PRECIOUS: $(TOP_ECO_BUILD)/finish/inputs.sha256
$(TOP_ECO_BUILD)/finish/inputs.sha256: $(eco_inputs) eco-inputs
	@mkdir -p $(@D)
	@sha256sum $(eco_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# An incremental route takes a minute or two, so a stage that runs for half
# an hour is stopped.
ECO_TIME_LIMIT ?= 30m
$(TOP_ECO_BUILD)/finish/tce_top.odb: $(TOP_ECO_BUILD)/finish/inputs.sha256
	timeout $(ECO_TIME_LIMIT) $(PNR) -exit flow/eco/layout.tcl > $(TOP_ECO_BUILD)/finish/log.txt 2>&1 \
	  || { tail -n 30 $(TOP_ECO_BUILD)/finish/log.txt; exit 1; }
	$(PNR_LOG_CHECK) $(TOP_ECO_BUILD)/finish/log.txt
	@grep -h "^eco step:" $(TOP_ECO_BUILD)/finish/log.txt
	@head -n 12 $(TOP_ECO_BUILD)/finish/eco_report.txt

$(TOP_ECO_BUILD)/finish/tce_top.def $(TOP_ECO_BUILD)/finish/tce_top.v $(TOP_ECO_BUILD)/finish/tce_top.spef \
  $(TOP_ECO_BUILD)/finish/eco_report.txt: $(TOP_ECO_BUILD)/finish/tce_top.odb ;

# the partitions keep their released GDS
$(TOP_ECO_BUILD)/finish/tce_top.gds: $(TOP_ECO_BUILD)/finish/tce_top.odb $(abspath $(BANK_GDS)) flow/scripts/merge_gds.py
	$(KLAYOUT) -zz -rd def_file=$(TOP_ECO_BUILD)/finish/tce_top.def -rd lef_files="$(top_lefs)" \
	  -rd gds_files="$(top_gds)" -rd layer_map_file=$(top_platform)/KLayout/asap7.lyt \
	  -rd out_file=$@ -r flow/scripts/merge_gds.py > $(TOP_ECO_BUILD)/finish/gds_log.txt 2>&1 \
	  || { tail -n 20 $(TOP_ECO_BUILD)/finish/gds_log.txt; exit 1; }

# the written layout checked in a session of its own, and against the release
eco-check: $(TOP_ECO_BUILD)/finish/tce_top.odb flow/eco/check.tcl flow/eco/compare_def.py
	@mkdir -p $(TOP_ECO_BUILD)/check
	$(PNR) -exit flow/eco/check.tcl > $(TOP_ECO_BUILD)/check/log.txt 2>&1 \
	  || { tail -n 20 $(TOP_ECO_BUILD)/check/log.txt; exit 1; }
	$(PYTHON) flow/eco/compare_def.py $(eco_start)/tce_top.def $(TOP_ECO_BUILD)/finish/tce_top.def \
	  --out $(TOP_ECO_BUILD)/check/frozen.txt
.PHONY: eco-check

# timing views and constraints of the ECO layout, by the 1.0 scripts
eco_abstract := $(TOP_ECO_BUILD)/abstract

# The views take the ECO layout by its absolute path, which no rule makes, so
# that a view never starts the ECO layout or the release flow again.
eco_layout := $(abspath $(TOP_ECO_BUILD))/finish
eco_view_inputs := $(eco_layout)/tce_top.odb $(eco_layout)/tce_top.spef $(TOP_SDC) \
  $(abspath $(BANK_LIB_SS) $(BANK_LIB_FF) $(BANK_LIB_TT))

$(eco_abstract)/tce_top_%.lib: $(eco_view_inputs) flow/top/views.tcl
	@mkdir -p $(@D)
	TOP_BUILD=$(TOP_ECO_BUILD) VIEW_CORNER=$* SIGNOFF_MODE=func PORT_DRIVERS=0 $(PNR) -exit flow/top/views.tcl \
	  > $(eco_abstract)/view_$*_log.txt 2>&1 || { tail -n 20 $(eco_abstract)/view_$*_log.txt; exit 1; }

$(eco_abstract)/tce_top.lef: $(eco_abstract)/tce_top_SS.lib ;

$(eco_abstract)/tce_top_%.sdc: $(eco_view_inputs) flow/scripts/mode_sdc.tcl
	@mkdir -p $(@D)
	TOP_BUILD=$(TOP_ECO_BUILD) VIEW_LEVEL=tce_top SIGNOFF_MODE=$* $(PNR) -exit flow/scripts/mode_sdc.tcl \
	  > $(eco_abstract)/sdc_$*_log.txt 2>&1 || { tail -n 20 $(eco_abstract)/sdc_$*_log.txt; exit 1; }
	$(PNR_LOG_CHECK) $(eco_abstract)/sdc_$*_log.txt

# hand-off folder of the ECO layout, beside that of the release
eco_handoff := $(HANDOFF)/tce_top_eco
eco_abstract_views := tce_top.lef $(foreach corner,SS FF TT,tce_top_$(corner).lib) \
  $(foreach mode,func shift,tce_top_$(mode).sdc)
eco_finish_views := tce_top.v tce_top.spef
eco_handoff_files := $(addprefix $(eco_handoff)/,tce_top.gds $(eco_abstract_views) $(eco_finish_views))

$(addprefix $(eco_handoff)/,$(eco_abstract_views)): $(eco_handoff)/%: $(eco_abstract)/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(eco_handoff)/,$(eco_finish_views)): $(eco_handoff)/%: $(eco_layout)/%
	@mkdir -p $(@D)
	cp $< $@

eco_bank_def := $(abspath $(BANK_BUILD))/finish/tce_bank.def
$(eco_handoff)/tce_top.gds: $(eco_layout)/tce_top.gds $(eco_layout)/tce_top.def \
  $(eco_abstract)/tce_top.lef $(eco_bank_def) flow/scripts/handoff_gds.py flow/scripts/check_gds.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -rd in_file=$< -rd out_file=$@ -rd top_cell=tce_top -r flow/scripts/handoff_gds.py
	$(KLAYOUT) -zz -rd gds_file=$@ -rd def_file=$(eco_layout)/tce_top.def \
	  -rd lef_file=$(eco_abstract)/tce_top.lef -rd block=tce_bank \
	  -rd block_def=$(eco_bank_def) -r flow/scripts/check_gds.py || { rm -f $@; exit 1; }

# the folder keeps a checksum list of its own, which make views leaves alone
eco-views: $(eco_handoff_files)
	@missing=0; \
	for file in $(eco_handoff_files); do \
	  test -s $$file || { echo "eco views: $$file is missing or empty"; missing=1; }; \
	done; \
	test $$missing -eq 0
	@cd $(eco_handoff) && sha256sum $(notdir $(eco_handoff_files)) > SHA256SUMS
	@ls -l $(eco_handoff_files)

# where the ECO's cells stand against the release, for the run record
eco-picture: $(TOP_ECO_BUILD)/finish/tce_top.def flow/eco/cell_map.py
	$(PYTHON) flow/eco/cell_map.py --start $(eco_start)/tce_top.def --eco $(TOP_ECO_BUILD)/finish/tce_top.def \
	  -o $(TOP_IMAGES)/tce_top_eco_cells.png
.PHONY: eco-picture

# Before any layout, the patched top's synthesis netlist in the layout's
# timing with ideal wires and clocks and the partitions' slow views: every
# setup path keeps 40 ps, those from the partitions' late hold outputs
# through both allocation rounds among them. A margin of 400 ps must fail.
ECO_SYNTH_MARGIN ?= 40
eco_synth_timing = ECO_SYNTH_NETLIST=$(TOP_ECO_BUILD)/synth/tce_top.v ECO_SYNTH_TIMING_DIR=$(TOP_ECO_BUILD)/synth_timing$(2) \
  ECO_SYNTH_MARGIN=$(1) SIGNOFF_MODE=func $(PNR) -exit flow/eco/synth_timing.tcl > $(TOP_ECO_BUILD)/synth_timing$(2).log 2>&1

.PHONY: eco-synth-timing eco-synth-timing-bad
eco-synth-timing: $(TOP_ECO_BUILD)/synth/tce_top.v $(BANK_LIB_SS) flow/eco/synth_timing.tcl
	@mkdir -p $(TOP_ECO_BUILD)
	@$(call eco_synth_timing,$(ECO_SYNTH_MARGIN)) || { tail -n 20 $(TOP_ECO_BUILD)/synth_timing.log; exit 1; }
	$(PNR_LOG_CHECK) $(TOP_ECO_BUILD)/synth_timing.log
	@grep "^synthesis timing:" $(TOP_ECO_BUILD)/synth_timing.log

eco-synth-timing-bad: $(TOP_ECO_BUILD)/synth/tce_top.v $(BANK_LIB_SS) flow/eco/synth_timing.tcl
	@mkdir -p $(TOP_ECO_BUILD)
	@if $(call eco_synth_timing,400,_bad); then \
	  echo "synthesis timing: a margin of 400 ps passes, so the check is void"; exit 1; \
	fi
	@grep -q "below the margin of 400 ps" $(TOP_ECO_BUILD)/synth_timing_bad.log \
	  || { tail -n 20 $(TOP_ECO_BUILD)/synth_timing_bad.log; echo "synthesis timing: the check fails, but not on its margin"; exit 1; }
	@echo "synthesis timing: a margin of 400 ps fails as expected"
