# The 1 GHz grade: both levels built anew from RTL at a core period of
# 1.000 ns, in the released outlines, pin orders and partition places. The
# grade is the same flow as the 850 MHz grade's, run with its own build
# folders, constraints and a settings file per level (FLOW_GRADE); no stage
# script is copied. The partition is built from rtl/ as released, the top
# from the copy of rtl/ with the slot-allocation patch of release 1.1.
GRADE := 1ghz
GRADE_BANK_BUILD := build/tce_bank_$(GRADE)
GRADE_TOP_BUILD := build/tce_top_$(GRADE)
GRADE_BANK_SDC := flow/constraints/tce_bank_$(GRADE).sdc
GRADE_TOP_SDC := flow/constraints/tce_top_$(GRADE).sdc
GRADE_HANDOFF_BANK := $(HANDOFF)/tce_bank_$(GRADE)
GRADE_HANDOFF_TOP := $(HANDOFF)/tce_top_$(GRADE)
# Share of the period that synthesis aims at, for each level. The top aims
# 10% below the period, as the slot-allocation ECO does, because the
# partitions' hold enters both allocation rounds and synthesis sees it as a
# free input (trial record, runs G3 and G4).
GRADE_BANK_SYNTH_AIM ?= 1
GRADE_TOP_SYNTH_AIM ?= 0.90

# synthesis of each level with the grade's constraints
$(GRADE_BANK_BUILD)/synth/sources.sha256: tools/tools.mk tools/synth.tcl flow/constraints/tce_bank.sdc \
  $(GRADE_BANK_SDC) flow/grade.mk $(RTL_FILES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "aim $(GRADE_BANK_SYNTH_AIM)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_BANK_BUILD)/synth/tce_bank.v: export SYNTH_AIM = $(GRADE_BANK_SYNTH_AIM)
$(GRADE_BANK_BUILD)/synth/tce_bank.v: $(GRADE_BANK_BUILD)/synth/sources.sha256
	$(call synthesize_into,tce_bank,$(GRADE_BANK_BUILD)/synth,$(RTL_FILES),$(GRADE_BANK_SDC))

$(GRADE_TOP_BUILD)/synth/sources.sha256: tools/tools.mk tools/synth.tcl flow/constraints/tce_top.sdc \
  $(GRADE_TOP_SDC) flow/grade.mk $(ECO_DIR)/applied FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE $(ECO_DIR)/applied,$^) $(ECO_RTL_FILES) > $@.new
	@echo "aim $(GRADE_TOP_SYNTH_AIM)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_TOP_BUILD)/synth/tce_top.v: export SYNTH_AIM = $(GRADE_TOP_SYNTH_AIM)
$(GRADE_TOP_BUILD)/synth/tce_top.v: $(GRADE_TOP_BUILD)/synth/sources.sha256
	$(call synthesize_into,tce_top,$(GRADE_TOP_BUILD)/synth,$(ECO_RTL_FILES),$(GRADE_TOP_SDC))

.PRECIOUS: $(GRADE_BANK_BUILD)/synth/sources.sha256 $(GRADE_TOP_BUILD)/synth/sources.sha256

# the layout stages and views of each level, through the 850 MHz grade's
# rules with the grade's folders and files
grade_bank_vars = BANK_BUILD=$(GRADE_BANK_BUILD) BANK_SDC=$(GRADE_BANK_SDC) FLOW_GRADE=$(GRADE) \
  bank_handoff=$(GRADE_HANDOFF_BANK) BANK_IMAGES=doc/images/$(GRADE)
# Every variable that flow/top.mk exports is named here, because the
# sub-make would otherwise take the 850 MHz grade's value from the
# environment rather than derive its own.
grade_bank_abstract = $(GRADE_BANK_BUILD)/abstract
grade_top_vars = $(grade_bank_vars) TOP_BUILD=$(GRADE_TOP_BUILD) TOP_SDC=$(GRADE_TOP_SDC) \
  TOP_NETLIST=$(GRADE_TOP_BUILD)/synth/tce_top.v BANK_ABSTRACT=$(GRADE_BANK_BUILD)/abstract \
  BANK_LEF=$(GRADE_BANK_BUILD)/abstract/tce_bank.lef BANK_LIB_SS=$(GRADE_BANK_BUILD)/abstract/tce_bank_SS.lib \
  BANK_LIB_FF=$(GRADE_BANK_BUILD)/abstract/tce_bank_FF.lib BANK_LIB_TT=$(GRADE_BANK_BUILD)/abstract/tce_bank_TT.lib \
  BANK_NETLIST=$(GRADE_BANK_BUILD)/finish/tce_bank.v \
  BANK_SPEF=$(GRADE_BANK_BUILD)/finish/tce_bank.spef BANK_GDS=$(GRADE_BANK_BUILD)/finish/tce_bank.gds \
  top_handoff=$(GRADE_HANDOFF_TOP) TOP_IMAGES=doc/images/$(GRADE) TOP_FINISH_SOURCE=closure

tce_bank_$(GRADE)-synth: $(GRADE_BANK_BUILD)/synth/tce_bank.v
tce_top_$(GRADE)-synth: eco-sources
	@$(MAKE) --no-print-directory $(GRADE_TOP_BUILD)/synth/tce_top.v

tce_bank_$(GRADE)-%: FORCE
	@$(MAKE) --no-print-directory bank-$* $(grade_bank_vars)

tce_top_$(GRADE)-%: eco-sources FORCE
	@$(MAKE) --no-print-directory top-$* $(grade_top_vars)

.PHONY: tce_bank_$(GRADE)-synth tce_top_$(GRADE)-synth

# hand-off views of the grade, each folder with a checksum list of its own
grade_bank_handoff_views := tce_bank.gds $(bank_abstract_views) $(bank_finish_views)
grade_top_handoff_views := tce_top.gds $(top_abstract_views) $(top_finish_views)
grade_handoff_files := $(addprefix $(GRADE_HANDOFF_BANK)/,$(grade_bank_handoff_views)) \
  $(addprefix $(GRADE_HANDOFF_TOP)/,$(grade_top_handoff_views))

grade-views:
	@$(MAKE) --no-print-directory tce_bank_$(GRADE)-views
	@$(MAKE) --no-print-directory tce_top_$(GRADE)-views
	@missing=0; \
	for file in $(grade_handoff_files); do \
	  test -s $$file || { echo "grade views: $$file is missing or empty"; missing=1; }; \
	done; \
	test $$missing -eq 0
	@cd $(GRADE_HANDOFF_BANK) && sha256sum $(grade_bank_handoff_views) > SHA256SUMS
	@cd $(GRADE_HANDOFF_TOP) && sha256sum $(grade_top_handoff_views) > SHA256SUMS
	@ls -l $(grade_handoff_files)
.PHONY: grade-views
