BANK_BUILD ?= build/tce_bank
BANK_STAGES := floorplan pdn place cts route finish
PYTHON ?= python3
OPENROAD ?= openroad
# A speed grade builds in a folder of its own, from its own constraints and
# settings file (flow/grade.mk).
BANK_SDC ?= flow/constraints/tce_bank.sdc
FLOW_GRADE ?=
export BANK_BUILD BANK_SDC FLOW_GRADE
# outline and pin places that the floorplan check holds the partition to, and
# the folder of its pictures
BANK_FROZEN ?= flow/frozen/tce_bank.toml
BANK_IMAGES ?= doc/images

bank_settings := flow/bank/settings.tcl flow/bank/pins.tcl flow/common/platform.tcl \
  $(if $(FLOW_GRADE),flow/bank/settings_$(FLOW_GRADE).tcl)
bank_sdc := $(sort $(BANK_SDC) flow/constraints/tce_bank.sdc)
bank_inputs_floorplan := flow/bank/floorplan.tcl flow/common/scan_swap.tcl $(bank_sdc) \
  $(BANK_BUILD)/synth/tce_bank.v
bank_inputs_pdn := flow/bank/pdn.tcl $(BANK_BUILD)/floorplan/tce_bank.odb
bank_inputs_place := flow/bank/place.tcl flow/common/scan_stitch.tcl flow/common/spare_cells.tcl $(bank_sdc) \
  $(BANK_BUILD)/pdn/tce_bank.odb
bank_inputs_cts := flow/bank/cts.tcl $(bank_sdc) $(BANK_BUILD)/place/tce_bank.odb
bank_inputs_route := flow/bank/route.tcl $(bank_sdc) $(BANK_BUILD)/cts/tce_bank.odb
bank_inputs_finish := flow/bank/finish.tcl $(bank_sdc) $(BANK_BUILD)/route/tce_bank.odb

FORCE:
.PHONY: FORCE

# A stage is remade when the checksums of its inputs change, not their times.
define bank_stage
$(BANK_BUILD)/$1/inputs.sha256: $(bank_settings) $(bank_inputs_$1) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(bank_settings) $(bank_inputs_$1) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BANK_BUILD)/$1/tce_bank.odb: $(BANK_BUILD)/$1/inputs.sha256
	$(PNR) -exit flow/bank/$1.tcl > $(BANK_BUILD)/$1/log.txt 2>&1 || { tail -n 30 $(BANK_BUILD)/$1/log.txt; exit 1; }
	$(PNR_LOG_CHECK) $(BANK_BUILD)/$1/log.txt

bank-$1: $(BANK_BUILD)/$1/tce_bank.odb
.PHONY: bank-$1
endef
$(foreach stage,$(BANK_STAGES),$(eval $(call bank_stage,$(stage))))

.PRECIOUS: $(BANK_BUILD)/%/inputs.sha256

# hand-off views: GDS, abstract, and timing views each from a session of its own
FLOW_HOME ?= /opt/orfs/flow
KLAYOUT ?= klayout
bank_platform := $(FLOW_HOME)/platforms/asap7
bank_lefs := $(bank_platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(bank_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(bank_platform)/lef/fakeram_256x128.lef $(bank_platform)/lef/fakeram_256x64.lef
bank_gds := $(foreach vt,R L SL,$(bank_platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
bank_views := $(foreach corner,SS FF TT,$(BANK_BUILD)/abstract/tce_bank_$(corner).lib)

# the finish stage writes these beside its database
$(BANK_BUILD)/abstract/tce_bank.lef $(BANK_BUILD)/finish/tce_bank.v $(BANK_BUILD)/finish/tce_bank.spef \
  $(BANK_BUILD)/finish/tce_bank.def: $(BANK_BUILD)/finish/tce_bank.odb ;

$(BANK_BUILD)/finish/tce_bank.gds: $(BANK_BUILD)/finish/tce_bank.odb flow/scripts/merge_gds.py
	$(KLAYOUT) -zz -rd def_file=$(BANK_BUILD)/finish/tce_bank.def -rd lef_files="$(bank_lefs)" \
	  -rd gds_files="$(bank_gds)" -rd layer_map_file=$(bank_platform)/KLayout/asap7.lyt \
	  -rd out_file=$@ -r flow/scripts/merge_gds.py > $(BANK_BUILD)/finish/gds_log.txt 2>&1 \
	  || { tail -n 20 $(BANK_BUILD)/finish/gds_log.txt; exit 1; }

# the merge must stop when a cell has no layout: here the libraries of two
# threshold voltages are left out
bank-gds-merge-bad: $(BANK_BUILD)/finish/tce_bank.odb
	@if $(KLAYOUT) -zz -rd def_file=$(BANK_BUILD)/finish/tce_bank.def -rd lef_files="$(bank_lefs)" \
	  -rd gds_files="$(firstword $(bank_gds))" -rd layer_map_file=$(bank_platform)/KLayout/asap7.lyt \
	  -rd out_file=$(BANK_BUILD)/finish/bad_merge/tce_bank.gds -r flow/scripts/merge_gds.py \
	  > $(BANK_BUILD)/finish/bad_merge.txt 2>&1; then echo "the merge passed cells without layout"; exit 1; fi
	@grep "cells without layout" $(BANK_BUILD)/finish/bad_merge.txt | cut -c1-100
	@echo "the merge failed on cells without layout, as it must"
.PHONY: bank-gds-merge-bad

$(BANK_BUILD)/abstract/tce_bank_%.lib: $(BANK_BUILD)/finish/tce_bank.odb flow/bank/timing_view.tcl $(bank_sdc)
	VIEW_CORNER=$* SIGNOFF_MODE=func PORT_DRIVERS=0 $(PNR) -exit flow/bank/timing_view.tcl \
	  > $(BANK_BUILD)/abstract/view_$*_log.txt 2>&1 || { tail -n 20 $(BANK_BUILD)/abstract/view_$*_log.txt; exit 1; }

bank-abstract: $(BANK_BUILD)/finish/tce_bank.gds $(BANK_BUILD)/abstract/tce_bank.lef $(bank_views)
.PHONY: bank-abstract

# each mode's constraints as resolved on the finished layout
$(BANK_BUILD)/abstract/tce_bank_%.sdc: $(BANK_BUILD)/finish/tce_bank.odb flow/scripts/mode_sdc.tcl $(bank_sdc)
	@mkdir -p $(@D)
	VIEW_LEVEL=tce_bank SIGNOFF_MODE=$* $(PNR) -exit flow/scripts/mode_sdc.tcl \
	  > $(BANK_BUILD)/abstract/sdc_$*_log.txt 2>&1 || { tail -n 20 $(BANK_BUILD)/abstract/sdc_$*_log.txt; exit 1; }
	$(PNR_LOG_CHECK) $(BANK_BUILD)/abstract/sdc_$*_log.txt

# hand-off folder of the partition
HANDOFF ?= build/handoff
bank_handoff := $(HANDOFF)/tce_bank
bank_abstract_views := tce_bank.lef $(foreach corner,SS FF TT,tce_bank_$(corner).lib) \
  $(foreach mode,func shift,tce_bank_$(mode).sdc)
bank_finish_views := tce_bank.v tce_bank.spef
bank_handoff_files := $(addprefix $(bank_handoff)/,tce_bank.gds $(bank_abstract_views) $(bank_finish_views))

$(addprefix $(bank_handoff)/,$(bank_abstract_views)): $(bank_handoff)/%: $(BANK_BUILD)/abstract/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(bank_handoff)/,$(bank_finish_views)): $(bank_handoff)/%: $(BANK_BUILD)/finish/%
	@mkdir -p $(@D)
	cp $< $@

# the partition's own cell tree, checked against its DEF and abstract
$(bank_handoff)/tce_bank.gds: $(BANK_BUILD)/finish/tce_bank.gds $(BANK_BUILD)/finish/tce_bank.def \
  $(BANK_BUILD)/abstract/tce_bank.lef flow/scripts/handoff_gds.py flow/scripts/check_gds.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -rd in_file=$< -rd out_file=$@ -rd top_cell=tce_bank -r flow/scripts/handoff_gds.py
	$(KLAYOUT) -zz -rd gds_file=$@ -rd def_file=$(BANK_BUILD)/finish/tce_bank.def \
	  -rd lef_file=$(BANK_BUILD)/abstract/tce_bank.lef -r flow/scripts/check_gds.py || { rm -f $@; exit 1; }

bank-views: $(bank_handoff_files)
.PHONY: bank-views

# floorplan rules on the placed partition, and on a case that must fail
bank-check-floorplan: $(BANK_BUILD)/place/tce_bank.odb
	$(PYTHON) flow/scripts/check_floorplan.py --frozen $(BANK_FROZEN) $(BANK_BUILD)/place/tce_bank.def

# a moved pin and a changed outline must fail against the frozen record
bank-check-floorplan-frozen-bad: $(BANK_BUILD)/place/tce_bank.odb
	sed -f tests/cases/frozen_outline_moved.sed $(BANK_BUILD)/place/tce_bank.def > $(BANK_BUILD)/place/moved.def
	@if $(PYTHON) flow/scripts/check_floorplan.py --frozen $(BANK_FROZEN) $(BANK_BUILD)/place/moved.def \
	  > $(BANK_BUILD)/place/moved.txt; then echo "the floorplan check passed a moved pin and outline"; exit 1; fi
	@grep "frozen outline: outline" $(BANK_BUILD)/place/moved.txt
	@grep "frozen outline: pin op_valid" $(BANK_BUILD)/place/moved.txt
	@echo "the floorplan check failed on the moved pin and outline, as it must"

bank-check-floorplan-bad:
	@if $(PYTHON) flow/scripts/check_floorplan.py --frozen flow/frozen/tce_bank.toml tests/cases/tce_bank_bad_floorplan.def; then \
	  echo "the floorplan check passed a layout that breaks its rules"; exit 1; fi
.PHONY: bank-check-floorplan bank-check-floorplan-bad bank-check-floorplan-frozen-bad

bank-early: $(BANK_BUILD)/place/tce_bank.odb
	signoff run signoff/tce_bank.toml --early $(BANK_BUILD)/place/tce_bank.def
.PHONY: bank-early

# pictures
bank_pictures := floorplan:pdn placed:place congestion:place
bank-pictures: $(BANK_BUILD)/place/tce_bank.odb
	for picture in $(bank_pictures); do \
	  view=$${picture%%:*}; stage=$${picture##*:}; \
	  PICTURE_VIEW=$$view PICTURE_DEF=$(BANK_BUILD)/$$stage/tce_bank.def \
	  PICTURE_PNG=$(BANK_IMAGES)/tce_bank_$$view.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/picture.tcl > $(BANK_BUILD)/$$stage/picture_$$view.log 2>&1 \
	  || { tail -n 20 $(BANK_BUILD)/$$stage/picture_$$view.log; exit 1; }; \
	done

bank-picture-routed: $(BANK_BUILD)/route/tce_bank.odb
	PICTURE_VIEW=routed PICTURE_DEF=$(BANK_BUILD)/route/tce_bank.def \
	  PICTURE_PNG=$(BANK_IMAGES)/tce_bank_routed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/picture.tcl > $(BANK_BUILD)/route/picture_routed.log 2>&1
.PHONY: bank-pictures bank-picture-routed

# the stage checks on cases that must fail
bank-check-stage-bad: $(BANK_BUILD)/place/tce_bank.odb
	@if $(PNR) -exit tests/cases/unconnected_supply.tcl > $(BANK_BUILD)/place/check_stage_bad.txt 2>&1; then \
	  echo "the stage check passed an unconnected supply pin"; exit 1; fi
	@grep -h "supply pins are not on a supply net" $(BANK_BUILD)/place/check_stage_bad.txt
	@if $(PNR) -exit tests/cases/unconstrained_endpoint.tcl > $(BANK_BUILD)/place/check_stage_bad.txt 2>&1; then \
	  echo "the stage check passed an unconstrained endpoint"; exit 1; fi
	@grep -h "unconstrained endpoints" $(BANK_BUILD)/place/check_stage_bad.txt
	@if $(PNR_LOG_CHECK) tools/cases/constraint_matches_nothing.log > /dev/null; then \
	  echo "the log check passed a constraint that matches nothing"; exit 1; fi
	@echo "stage checks failed on every bad case, as they must"
.PHONY: bank-check-stage-bad
