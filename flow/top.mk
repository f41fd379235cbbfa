PYTHON ?= python3
OPENROAD ?= openroad

TOP_BUILD ?= build/tce_top
TOP_NETLIST ?= $(TOP_BUILD)/synth/tce_top.v
TOP_SDC ?= flow/constraints/tce_top.sdc
BANK_ABSTRACT ?= build/tce_bank/abstract
BANK_LEF ?= $(BANK_ABSTRACT)/tce_bank.lef
BANK_LIB_SS ?= $(BANK_ABSTRACT)/tce_bank_SS.lib
BANK_LIB_FF ?= $(BANK_ABSTRACT)/tce_bank_FF.lib
BANK_LIB_TT ?= $(BANK_ABSTRACT)/tce_bank_TT.lib
BANK_NETLIST ?= build/tce_bank/finish/tce_bank.v
BANK_SPEF ?= build/tce_bank/finish/tce_bank.spef
BANK_GDS ?= build/tce_bank/finish/tce_bank.gds
TOP_IMAGES ?= doc/images
TOP_PICTURE_STAGE ?= route
export FLOW_HOME TOP_BUILD TOP_NETLIST TOP_SDC BANK_LEF BANK_LIB_SS BANK_LIB_FF BANK_LIB_TT
export BANK_NETLIST BANK_SPEF TOP_IMAGES TOP_PICTURE_STAGE

top_settings := flow/top/settings.tcl flow/common/platform.tcl
top_inputs_floorplan := flow/top/floorplan.tcl flow/top/pins.tcl flow/common/scan_swap.tcl \
  $(TOP_NETLIST) $(TOP_SDC) $(BANK_LEF) $(BANK_LIB_SS)
top_inputs_pdn := flow/top/pdn.tcl $(TOP_BUILD)/floorplan/tce_top.odb
top_inputs_place := flow/top/place.tcl flow/top/scan.tcl $(TOP_SDC) $(TOP_BUILD)/pdn/tce_top.odb
top_inputs_cts := flow/top/cts.tcl $(TOP_SDC) $(BANK_LIB_FF) $(TOP_BUILD)/place/tce_top.odb
top_inputs_route := flow/top/route.tcl $(TOP_SDC) $(TOP_BUILD)/cts/tce_top.odb
top_inputs_finish := flow/top/finish.tcl $(TOP_SDC) $(TOP_BUILD)/route/tce_top.odb

.PHONY: top-floorplan top-pdn top-place top-cts top-route top-finish
.PHONY: top-gds top-check-floorplan top-pictures top-flat-timing top-early top-inputs
top-inputs: ;

top-floorplan: $(TOP_BUILD)/floorplan/tce_top.odb
top-pdn: $(TOP_BUILD)/pdn/tce_top.odb
top-place: $(TOP_BUILD)/place/tce_top.odb
top-cts: $(TOP_BUILD)/cts/tce_top.odb
top-route: $(TOP_BUILD)/route/tce_top.odb
top-finish: $(TOP_BUILD)/finish/tce_top.odb

# A stage is remade when the checksums of its inputs change, not their times.
.PRECIOUS: $(TOP_BUILD)/%/inputs.sha256
.SECONDEXPANSION:
$(TOP_BUILD)/%/inputs.sha256: $$(top_inputs_$$*) $(top_settings) top-inputs
	@mkdir -p $(@D)
	@sha256sum $(top_settings) $(top_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/%/tce_top.odb: $(TOP_BUILD)/%/inputs.sha256
	$(PNR) -exit flow/top/$*.tcl > $(TOP_BUILD)/$*/log.txt 2>&1 || (tail -30 $(TOP_BUILD)/$*/log.txt; exit 1)
	$(PNR_LOG_CHECK) $(TOP_BUILD)/$*/log.txt

# layout for sign-off, the partitions' shapes from their own GDS
KLAYOUT ?= klayout
top_platform := $(FLOW_HOME)/platforms/asap7
top_lefs := $(top_platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(top_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(BANK_LEF))
top_gds := $(foreach vt,R L SL,$(top_platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(BANK_GDS)

$(TOP_BUILD)/finish/tce_top.gds: $(TOP_BUILD)/finish/tce_top.odb $(BANK_GDS) flow/scripts/merge_gds.py
	$(KLAYOUT) -zz -rd def_file=$(TOP_BUILD)/finish/tce_top.def -rd lef_files="$(top_lefs)" \
	  -rd gds_files="$(top_gds)" -rd layer_map_file=$(top_platform)/KLayout/asap7.lyt \
	  -rd out_file=$@ -r flow/scripts/merge_gds.py > $(TOP_BUILD)/finish/gds_log.txt 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/finish/gds_log.txt; exit 1; }

top-gds: $(TOP_BUILD)/finish/tce_top.gds

top-check-floorplan: $(TOP_BUILD)/place/tce_top.odb
	$(PYTHON) flow/scripts/check_top_floorplan.py --def $(TOP_BUILD)/place/tce_top.def \
	  --bank-lef $(BANK_LEF)

top-pictures: $(TOP_BUILD)/$(TOP_PICTURE_STAGE)/tce_top.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/scripts/top_picture.tcl \
	  > $(TOP_BUILD)/$(TOP_PICTURE_STAGE)/picture.log 2>&1

# flat timing, one session for each mode and corner
FLAT_RUNS ?= func:SS func:FF shift:SS shift:FF
top-flat-timing: $(TOP_BUILD)/finish/tce_top.odb $(BANK_NETLIST) $(BANK_SPEF)
	mkdir -p $(TOP_BUILD)/flat_timing
	@failed=""; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  log=$(TOP_BUILD)/flat_timing/$${mode}_$$corner.log; \
	  if SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner $(PNR) -exit flow/scripts/flat_timing.tcl > $$log 2>&1; then \
	    head -n 1 $(TOP_BUILD)/flat_timing/$${mode}_$${corner}_summary.txt; \
	  else \
	    grep -h "flat timing" $$log || tail -n 5 $$log; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing fails in$$failed"; exit 1; fi

# cells that the layout adds to the top, by kind and place, from each stage's database
top-spine-growth: $(TOP_BUILD)/finish/tce_top.odb
	mkdir -p $(TOP_BUILD)/growth
	$(PNR) -exit flow/scripts/spine_growth.tcl > $(TOP_BUILD)/growth/log.txt 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/growth/log.txt; exit 1; }
	@cat $(TOP_BUILD)/growth/spine_growth.txt
.PHONY: top-spine-growth

top-early: $(TOP_BUILD)/place/tce_top.odb
	signoff run signoff/tce_top.toml --early $(TOP_BUILD)/place/tce_top.def

# floorplan rules on a copy that breaks them: u_bank1 unmirrored, u_bank3
# moved off its channel, a request pin on the east edge
top-check-floorplan-bad: $(TOP_BUILD)/place/tce_top.odb
	sed -f tests/cases/top_bad_floorplan.sed $(TOP_BUILD)/place/tce_top.def > $(TOP_BUILD)/place/bad_floorplan.def
	@if cmp -s $(TOP_BUILD)/place/tce_top.def $(TOP_BUILD)/place/bad_floorplan.def; then \
	  echo "the bad case changed nothing"; exit 1; fi
	@if $(PYTHON) flow/scripts/check_top_floorplan.py --def $(TOP_BUILD)/place/bad_floorplan.def \
	  --bank-lef $(BANK_LEF); then echo "the floorplan check passed a layout that breaks its rules"; exit 1; fi
	@echo "the floorplan check failed on the bad case, as it must"
.PHONY: top-check-floorplan-bad

# feed points for the drop analysis, from the bump plan of the pdn stage
top-power-sources: $(TOP_BUILD)/pdn/tce_top.odb
	(echo "# written by 'make top-power-sources' from the bump plan of flow/top/pdn.tcl"; \
	  cat $(TOP_BUILD)/pdn/power_sources.toml) > signoff/tce_top_power.toml

# the committed feed points must be those of the current bump plan
top-check-power-sources: $(TOP_BUILD)/pdn/tce_top.odb
	@(echo "# written by 'make top-power-sources' from the bump plan of flow/top/pdn.tcl"; \
	  cat $(TOP_BUILD)/pdn/power_sources.toml) | cmp -s - signoff/tce_top_power.toml \
	  || { echo "signoff/tce_top_power.toml is not the bump plan of the pdn stage: run make top-power-sources"; exit 1; }
.PHONY: top-power-sources top-check-power-sources

# flat timing on constraints that the layout cannot meet: a period of 700 ps,
# and a request input budget of 650 ps, which must fail on a port path
top-flat-timing-bad: $(TOP_BUILD)/finish/tce_top.odb $(BANK_NETLIST) $(BANK_SPEF)
	mkdir -p $(TOP_BUILD)/flat_timing_bad $(TOP_BUILD)/flat_timing_bad_port
	@if SIGNOFF_MODE=func FLAT_CORNER=SS TOP_SDC=tests/cases/tce_top_tight.sdc FLAT_TIMING_DIR=$(TOP_BUILD)/flat_timing_bad \
	  $(PNR) -exit flow/scripts/flat_timing.tcl > $(TOP_BUILD)/flat_timing_bad/log.txt 2>&1; then \
	  echo "flat timing passed a period of 700 ps"; exit 1; fi
	@grep -h "flat timing fails" $(TOP_BUILD)/flat_timing_bad/log.txt
	@if SIGNOFF_MODE=func FLAT_CORNER=SS TOP_SDC=tests/cases/tce_top_tight_port.sdc FLAT_TIMING_DIR=$(TOP_BUILD)/flat_timing_bad_port \
	  $(PNR) -exit flow/scripts/flat_timing.tcl > $(TOP_BUILD)/flat_timing_bad_port/log.txt 2>&1; then \
	  echo "flat timing passed a request input budget of 650 ps"; exit 1; fi
	@grep -h "flat timing fails.*port inputs setup" $(TOP_BUILD)/flat_timing_bad_port/log.txt \
	  || { echo "flat timing failed the tight request budget, but not on a port path"; exit 1; }
.PHONY: top-flat-timing-bad

# hand-off views of the top, each timing view from a session of its own
top_views := $(foreach corner,SS FF TT,$(TOP_BUILD)/abstract/tce_top_$(corner).lib)
$(TOP_BUILD)/abstract/tce_top_%.lib: $(TOP_BUILD)/finish/tce_top.odb flow/top/views.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	VIEW_CORNER=$* SIGNOFF_MODE=func PORT_DRIVERS=0 $(PNR) -exit flow/top/views.tcl \
	  > $(TOP_BUILD)/abstract/view_$*_log.txt 2>&1 || { tail -n 20 $(TOP_BUILD)/abstract/view_$*_log.txt; exit 1; }

# everything that is handed to chip integration, in one folder
HANDOFF ?= build/handoff
top-views: $(top_views) $(TOP_BUILD)/finish/tce_top.gds bank-abstract
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/tce_top $(HANDOFF)/tce_bank
	cp $(TOP_BUILD)/finish/tce_top.{gds,v,spef,def} $(TOP_BUILD)/abstract/tce_top.lef $(top_views) $(HANDOFF)/tce_top/
	cp $(TOP_SDC) $(HANDOFF)/tce_top/tce_top.sdc
	cp $(BANK_BUILD)/finish/tce_bank.{gds,v,spef,def} $(BANK_BUILD)/abstract/tce_bank.lef \
	  $(BANK_BUILD)/abstract/tce_bank_{SS,FF,TT}.lib $(HANDOFF)/tce_bank/
	cp flow/constraints/tce_bank.sdc $(HANDOFF)/tce_bank/tce_bank.sdc
	ls -l $(HANDOFF)/*
.PHONY: top-views
