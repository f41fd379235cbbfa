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
# outline, pin places and partition places that the floorplan check holds the top to
TOP_FROZEN ?= flow/frozen/tce_top.toml
TOP_PICTURE_STAGE ?= route
export FLOW_HOME TOP_BUILD TOP_NETLIST TOP_SDC BANK_LEF BANK_LIB_SS BANK_LIB_FF BANK_LIB_TT
export BANK_NETLIST BANK_SPEF TOP_IMAGES TOP_PICTURE_STAGE

FLOW_GRADE ?=
export FLOW_GRADE
top_settings := flow/top/settings.tcl flow/common/platform.tcl \
  $(if $(FLOW_GRADE),flow/top/settings_$(FLOW_GRADE).tcl flow/constraints/tce_top.sdc)
top_inputs_floorplan := flow/top/floorplan.tcl flow/top/pins.tcl flow/common/scan_swap.tcl \
  $(TOP_NETLIST) $(TOP_SDC) $(BANK_LEF) $(BANK_LIB_SS)
top_inputs_pdn := flow/top/pdn.tcl $(TOP_BUILD)/floorplan/tce_top.odb
# Each stage lists the partition views that it reads, so that a new
# partition redoes every stage that times against it.
top_inputs_place := flow/top/place.tcl flow/top/scan.tcl flow/common/spare_cells.tcl $(TOP_SDC) $(BANK_LIB_SS) $(TOP_BUILD)/pdn/tce_top.odb
top_inputs_cts := flow/top/cts.tcl $(TOP_SDC) $(BANK_LIB_SS) $(BANK_LIB_FF) $(TOP_BUILD)/place/tce_top.odb
top_inputs_route := flow/top/route.tcl $(TOP_SDC) $(BANK_LIB_SS) $(BANK_LIB_FF) $(TOP_BUILD)/cts/tce_top.odb
# A grade may put a closure stage between routing and finish.
TOP_FINISH_SOURCE ?= route
export TOP_FINISH_SOURCE
top_inputs_closure := flow/top/closure.tcl $(TOP_SDC) $(BANK_LIB_SS) $(BANK_LIB_FF) $(TOP_BUILD)/route/tce_top.odb
top_inputs_finish := flow/top/finish.tcl $(TOP_SDC) $(BANK_LIB_SS) $(BANK_LIB_FF) $(BANK_LIB_TT) \
  $(TOP_BUILD)/$(TOP_FINISH_SOURCE)/tce_top.odb

.PHONY: top-floorplan top-pdn top-place top-cts top-route top-closure top-finish
.PHONY: top-gds top-check-floorplan top-pictures top-flat-timing top-early top-inputs
top-inputs: ;

top-floorplan: $(TOP_BUILD)/floorplan/tce_top.odb
top-pdn: $(TOP_BUILD)/pdn/tce_top.odb
top-place: $(TOP_BUILD)/place/tce_top.odb
top-cts: $(TOP_BUILD)/cts/tce_top.odb
top-route: $(TOP_BUILD)/route/tce_top.odb
top-closure: $(TOP_BUILD)/closure/tce_top.odb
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
	  --bank-lef $(BANK_LEF) --frozen $(TOP_FROZEN)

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

# the same flat view broken down by partition placement, for the integration notes
top-flat-timing-placements: $(TOP_BUILD)/finish/tce_top.odb $(BANK_NETLIST) $(BANK_SPEF)
	mkdir -p $(TOP_BUILD)/flat_timing
	for run in $(FLAT_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner $(PNR) -exit flow/scripts/flat_timing_placements.tcl \
	    > $(TOP_BUILD)/flat_timing/placements_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/flat_timing/placements_$${mode}_$$corner.log; exit 1; }; \
	  cat $(TOP_BUILD)/flat_timing/placements_$${mode}_$$corner.txt; \
	done
.PHONY: top-flat-timing-placements

top-early: $(TOP_BUILD)/place/tce_top.odb
	signoff run signoff/tce_top.toml --early $(TOP_BUILD)/place/tce_top.def

# floorplan rules on a copy that breaks them: u_bank1 unmirrored, u_bank3
# moved off its channel, a request pin on the east edge
top-check-floorplan-bad: $(TOP_BUILD)/place/tce_top.odb
	sed -f tests/cases/top_bad_floorplan.sed $(TOP_BUILD)/place/tce_top.def > $(TOP_BUILD)/place/bad_floorplan.def
	@if cmp -s $(TOP_BUILD)/place/tce_top.def $(TOP_BUILD)/place/bad_floorplan.def; then \
	  echo "the bad case changed nothing"; exit 1; fi
	@if $(PYTHON) flow/scripts/check_top_floorplan.py --def $(TOP_BUILD)/place/bad_floorplan.def \
	  --bank-lef $(BANK_LEF) --frozen flow/frozen/tce_top.toml; then echo "the floorplan check passed a layout that breaks its rules"; exit 1; fi
	@echo "the floorplan check failed on the bad case, as it must"
	sed -f tests/cases/frozen_outline_moved.sed $(TOP_BUILD)/place/tce_top.def > $(TOP_BUILD)/place/moved.def
	@if $(PYTHON) flow/scripts/check_top_floorplan.py --def $(TOP_BUILD)/place/moved.def \
	  --bank-lef $(BANK_LEF) --frozen flow/frozen/tce_top.toml > $(TOP_BUILD)/place/moved.txt; then \
	  echo "the floorplan check passed a moved pin and outline"; exit 1; fi
	@grep "FAIL  outline" $(TOP_BUILD)/place/moved.txt
	@grep "FAIL  pin req0_valid at" $(TOP_BUILD)/place/moved.txt
	@echo "the floorplan check failed on the moved pin and outline, as it must"
.PHONY: top-check-floorplan-bad

# feed points for the drop analysis, from the bump plan of the pdn stage
# the sign-off feed points of the die, from the bump plan
TOP_POWER_SOURCES ?= signoff/tce_top_power.toml
top-power-sources: $(TOP_BUILD)/pdn/tce_top.odb
	(echo "# written by 'make top-power-sources' from the bump plan of flow/top/pdn.tcl"; \
	  cat $(TOP_BUILD)/pdn/power_sources.toml) > $(TOP_POWER_SOURCES)

# the committed feed points must be those of the current bump plan
top-check-power-sources: $(TOP_BUILD)/pdn/tce_top.odb
	@(echo "# written by 'make top-power-sources' from the bump plan of flow/top/pdn.tcl"; \
	  cat $(TOP_BUILD)/pdn/power_sources.toml) | cmp -s - $(TOP_POWER_SOURCES) \
	  || { echo "$(TOP_POWER_SOURCES) is not the bump plan of the pdn stage: run make top-power-sources"; exit 1; }
.PHONY: top-power-sources top-check-power-sources

# flat timing on constraints that the layout cannot meet: a period of 700 ps,
# and a request input budget of 650 ps (550 ps at the 1 GHz grade), which
# must fail on a port path
FLAT_BAD_SDC ?= tests/cases/tce_top_tight.sdc
FLAT_BAD_PORT_SDC ?= tests/cases/tce_top_tight_port.sdc
top-flat-timing-bad: $(TOP_BUILD)/finish/tce_top.odb $(BANK_NETLIST) $(BANK_SPEF)
	mkdir -p $(TOP_BUILD)/flat_timing_bad $(TOP_BUILD)/flat_timing_bad_port
	@if SIGNOFF_MODE=func FLAT_CORNER=SS TOP_SDC=$(FLAT_BAD_SDC) FLAT_TIMING_DIR=$(TOP_BUILD)/flat_timing_bad \
	  $(PNR) -exit flow/scripts/flat_timing.tcl > $(TOP_BUILD)/flat_timing_bad/log.txt 2>&1; then \
	  echo "flat timing passed the period of $(FLAT_BAD_SDC)"; exit 1; fi
	@grep -h "flat timing fails" $(TOP_BUILD)/flat_timing_bad/log.txt
	@if SIGNOFF_MODE=func FLAT_CORNER=SS TOP_SDC=$(FLAT_BAD_PORT_SDC) FLAT_TIMING_DIR=$(TOP_BUILD)/flat_timing_bad_port \
	  $(PNR) -exit flow/scripts/flat_timing.tcl > $(TOP_BUILD)/flat_timing_bad_port/log.txt 2>&1; then \
	  echo "flat timing passed the request input budget of $(FLAT_BAD_PORT_SDC)"; exit 1; fi
	@grep -h "flat timing fails.*port inputs setup" $(TOP_BUILD)/flat_timing_bad_port/log.txt \
	  || { echo "flat timing failed the tight request budget, but not on a port path"; exit 1; }
.PHONY: top-flat-timing-bad

# hand-off views of the top, each timing view from a session of its own
top_views := $(foreach corner,SS FF TT,$(TOP_BUILD)/abstract/tce_top_$(corner).lib)
$(TOP_BUILD)/abstract/tce_top_%.lib: $(TOP_BUILD)/finish/tce_top.odb flow/top/views.tcl $(TOP_SDC) \
  $(BANK_LIB_SS) $(BANK_LIB_FF) $(BANK_LIB_TT)
	@mkdir -p $(@D)
	VIEW_CORNER=$* SIGNOFF_MODE=func PORT_DRIVERS=0 $(PNR) -exit flow/top/views.tcl \
	  > $(TOP_BUILD)/abstract/view_$*_log.txt 2>&1 || { tail -n 20 $(TOP_BUILD)/abstract/view_$*_log.txt; exit 1; }

# the slow corner's session writes the abstract, and the finish stage the rest
$(TOP_BUILD)/abstract/tce_top.lef: $(TOP_BUILD)/abstract/tce_top_SS.lib ;
$(TOP_BUILD)/finish/tce_top.def $(TOP_BUILD)/finish/tce_top.v $(TOP_BUILD)/finish/tce_top.spef: \
  $(TOP_BUILD)/finish/tce_top.odb ;

# each mode's constraints as resolved on the finished layout
$(TOP_BUILD)/abstract/tce_top_%.sdc: $(TOP_BUILD)/finish/tce_top.odb flow/scripts/mode_sdc.tcl $(TOP_SDC) \
  $(BANK_LIB_SS) $(BANK_LIB_FF) $(BANK_LIB_TT)
	@mkdir -p $(@D)
	VIEW_LEVEL=tce_top SIGNOFF_MODE=$* $(PNR) -exit flow/scripts/mode_sdc.tcl \
	  > $(TOP_BUILD)/abstract/sdc_$*_log.txt 2>&1 || { tail -n 20 $(TOP_BUILD)/abstract/sdc_$*_log.txt; exit 1; }
	$(PNR_LOG_CHECK) $(TOP_BUILD)/abstract/sdc_$*_log.txt

# hand-off folder of the top
top_handoff := $(HANDOFF)/tce_top
top_abstract_views := tce_top.lef $(foreach corner,SS FF TT,tce_top_$(corner).lib) \
  $(foreach mode,func shift,tce_top_$(mode).sdc)
top_finish_views := tce_top.v tce_top.spef
top_handoff_files := $(addprefix $(top_handoff)/,tce_top.gds $(top_abstract_views) $(top_finish_views))

$(addprefix $(top_handoff)/,$(top_abstract_views)): $(top_handoff)/%: $(TOP_BUILD)/abstract/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(top_handoff)/,$(top_finish_views)): $(top_handoff)/%: $(TOP_BUILD)/finish/%
	@mkdir -p $(@D)
	cp $< $@

# the whole block in one cell tree, checked against both levels' DEFs
$(top_handoff)/tce_top.gds: $(TOP_BUILD)/finish/tce_top.gds $(TOP_BUILD)/finish/tce_top.def \
  $(TOP_BUILD)/abstract/tce_top.lef $(BANK_BUILD)/finish/tce_bank.def \
  flow/scripts/handoff_gds.py flow/scripts/check_gds.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -rd in_file=$< -rd out_file=$@ -rd top_cell=tce_top -r flow/scripts/handoff_gds.py
	$(KLAYOUT) -zz -rd gds_file=$@ -rd def_file=$(TOP_BUILD)/finish/tce_top.def \
	  -rd lef_file=$(TOP_BUILD)/abstract/tce_top.lef -rd block=tce_bank \
	  -rd block_def=$(BANK_BUILD)/finish/tce_bank.def -r flow/scripts/check_gds.py || { rm -f $@; exit 1; }

top-views: $(top_handoff_files)
.PHONY: top-views

# outline, pin places and partitions as frozen at RTL freeze
FREEZE_COMMIT ?= $(shell git rev-parse --short HEAD)
freeze-outline: $(BANK_BUILD)/place/tce_bank.odb $(TOP_BUILD)/place/tce_top.odb
	$(PYTHON) flow/scripts/freeze_outline.py $(BANK_BUILD)/place/tce_bank.def --level tce_bank \
	  --commit $(FREEZE_COMMIT) -o $(BANK_FROZEN)
	$(PYTHON) flow/scripts/freeze_outline.py $(TOP_BUILD)/place/tce_top.def --level tce_top \
	  --commit $(FREEZE_COMMIT) -o $(TOP_FROZEN)
.PHONY: freeze-outline

# the GDS check on the partition's GDS in the place of the top's
top-check-gds-bad: $(bank_handoff)/tce_bank.gds $(TOP_BUILD)/finish/tce_top.def $(TOP_BUILD)/abstract/tce_top.lef \
  $(BANK_BUILD)/finish/tce_bank.def
	@if $(KLAYOUT) -zz -rd gds_file=$(bank_handoff)/tce_bank.gds -rd def_file=$(TOP_BUILD)/finish/tce_top.def \
	  -rd lef_file=$(TOP_BUILD)/abstract/tce_top.lef -rd block=tce_bank \
	  -rd block_def=$(BANK_BUILD)/finish/tce_bank.def -r flow/scripts/check_gds.py; then \
	  echo "the GDS check passed a GDS without the partition copies"; exit 1; fi
	@echo "the GDS check failed on the bad case, as it must"
.PHONY: top-check-gds-bad

# port tables and ring map of the integration notes, from the placed layouts
doc_tables := top_ports bank_ports ring_nodes ring_path
doc_table_inputs := $(TOP_BUILD)/place/tce_top.odb $(BANK_BUILD)/place/tce_bank.odb $(BANK_LEF) \
  $(foreach level,$(TOP_BUILD)/abstract/tce_top $(BANK_BUILD)/abstract/tce_bank,$(level)_func.sdc $(level)_shift.sdc) \
  flow/scripts/integration_tables.py
define write_doc_tables
	@mkdir -p $1
	$(PYTHON) flow/scripts/integration_tables.py --def $(TOP_BUILD)/place/tce_top.def \
	  --block-def $(BANK_BUILD)/place/tce_bank.def --lef $(top_lefs) \
	  --func-sdc $(TOP_BUILD)/abstract/tce_top_func.sdc --shift-sdc $(TOP_BUILD)/abstract/tce_top_shift.sdc \
	  --block-func-sdc $(BANK_BUILD)/abstract/tce_bank_func.sdc \
	  --block-shift-sdc $(BANK_BUILD)/abstract/tce_bank_shift.sdc \
	  --ports $1/top_ports.rst --block-ports $1/bank_ports.rst --ring $1/ring_nodes.rst --ring-path $1/ring_path.rst
endef

doc-tables: $(doc_table_inputs)
	$(call write_doc_tables,doc/tables)

# the committed tables must be those of the current layout
doc-tables-check: $(doc_table_inputs)
	$(call write_doc_tables,$(TOP_BUILD)/doc_tables)
	@for table in $(doc_tables); do \
	  cmp -s $(TOP_BUILD)/doc_tables/$$table.rst doc/tables/$$table.rst \
	    || { echo "doc/tables/$$table.rst is not that of the current layout: run make doc-tables"; exit 1; }; \
	done
	@echo "the port table and ring map are those of the current layout"
.PHONY: doc-tables doc-tables-check
