RESPIN_1GHZ := $(RESPIN)_$(GRADE)
RESPIN_COMPACT := $(RESPIN)_$(COMPACT)
RESPIN_1GHZ_DIR := build/eco/$(RESPIN_1GHZ)
RESPIN_COMPACT_DIR := build/eco/$(RESPIN_COMPACT)
RESPIN_1GHZ_BANK_BUILD := build/tce_bank_$(RESPIN_1GHZ)
RESPIN_1GHZ_TOP_BUILD := build/tce_top_$(RESPIN_1GHZ)
RESPIN_COMPACT_BANK_BUILD := build/tce_bank_$(RESPIN_COMPACT)
RESPIN_COMPACT_TOP_BUILD := build/tce_top_$(RESPIN_COMPACT)
RESPIN_1GHZ_HANDOFF_BANK := $(HANDOFF)/tce_bank_$(RESPIN_1GHZ)
RESPIN_1GHZ_HANDOFF_TOP := $(HANDOFF)/tce_top_$(RESPIN_1GHZ)
RESPIN_COMPACT_HANDOFF_BANK := $(HANDOFF)/tce_bank_$(RESPIN_COMPACT)
RESPIN_COMPACT_HANDOFF_TOP := $(HANDOFF)/tce_top_$(RESPIN_COMPACT)

# The mend goes in without eco/metal_eco/, since the clearing writes would be
# a new feature in these releases. The bench patch for builds without them
# is taken once it is there.
RESPIN_1GHZ_RTL_PATCHES := eco/slot_allocation/rtl.patch eco/$(RESPIN)/rtl.patch
RESPIN_1GHZ_TB_PATCHES := eco/slot_allocation/tb.patch $(wildcard eco/$(RESPIN)/tb_plain.patch)
RESPIN_COMPACT_RTL_PATCHES := eco/slot_allocation/rtl.patch eco/$(RESPIN)/rtl.patch eco/$(COMPACT)/rtl.patch
RESPIN_COMPACT_TB_PATCHES := eco/slot_allocation/tb.patch eco/$(COMPACT)/tb.patch \
  $(wildcard eco/$(RESPIN)/tb_plain.patch)
RESPIN_1GHZ_RTL_FILES = $(patsubst rtl/%,$(RESPIN_1GHZ_DIR)/rtl/%,$(RTL_FILES))
RESPIN_COMPACT_RTL_FILES = $(patsubst rtl/%,$(RESPIN_COMPACT_DIR)/rtl/%,$(RTL_FILES))

# sources
# $(1) folder, $(2) patches in order
define respin_grade_sources
$(1)/sources.sha256: $$(RTL_FILES) $$(wildcard tb/*.sv tb/cells/*.sv) $(2) flow/respin_grades.mk FORCE
	$$(stamp_inputs)

$(1)/applied: $(1)/sources.sha256
	@rm -rf $(1)/rtl $(1)/tb
	@mkdir -p $(1)
	@cp -r rtl tb $(1)/
	@for patch in $(2); do \
	  echo "$(notdir $(1)) sources: $$$$patch"; \
	  patch -s -p1 --no-backup-if-mismatch -d $(1) < $$$$patch || exit 1; \
	done
	@if find $(1) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "$(notdir $(1)) sources: a patch left rejects"; exit 1; fi
	@touch $$@
endef
$(eval $(call respin_grade_sources,$(RESPIN_1GHZ_DIR),$(RESPIN_1GHZ_RTL_PATCHES) $(RESPIN_1GHZ_TB_PATCHES)))
$(eval $(call respin_grade_sources,$(RESPIN_COMPACT_DIR),$(RESPIN_COMPACT_RTL_PATCHES) $(RESPIN_COMPACT_TB_PATCHES)))

respin-grade-sources: $(RESPIN_1GHZ_DIR)/applied $(RESPIN_COMPACT_DIR)/applied
.PHONY: respin-grade-sources

# synthesis
# $(1) level, $(2) build folder, $(3) sources folder, $(4) constraints, $(5) aim
define respin_grade_synthesis
$(2)/synth/sources.sha256: tools/tools.mk tools/synth.tcl $(sort flow/constraints/$(1).sdc $(4)) flow/respin_grades.mk \
  $(3)/applied FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE $(3)/applied,$$^) $$(patsubst rtl/%,$(3)/rtl/%,$$(RTL_FILES)) > $$@.new
	@echo "aim $(5)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/synth/$(1).v: export SYNTH_AIM = $(5)
$(2)/synth/$(1).v: $(2)/synth/sources.sha256
	$$(call synthesize_into,$(1),$(2)/synth,$$(patsubst rtl/%,$(3)/rtl/%,$$(RTL_FILES)),$(4))

.PRECIOUS: $(2)/synth/sources.sha256
endef
$(eval $(call respin_grade_synthesis,tce_bank,$(RESPIN_1GHZ_BANK_BUILD),$(RESPIN_1GHZ_DIR),$(GRADE_BANK_SDC),$(GRADE_BANK_SYNTH_AIM)))
$(eval $(call respin_grade_synthesis,tce_top,$(RESPIN_1GHZ_TOP_BUILD),$(RESPIN_1GHZ_DIR),$(GRADE_TOP_SDC),$(GRADE_TOP_SYNTH_AIM)))
$(eval $(call respin_grade_synthesis,tce_bank,$(RESPIN_COMPACT_BANK_BUILD),$(RESPIN_COMPACT_DIR),$(COMPACT_BANK_SDC),$(COMPACT_BANK_SYNTH_AIM)))
$(eval $(call respin_grade_synthesis,tce_top,$(RESPIN_COMPACT_TOP_BUILD),$(RESPIN_COMPACT_DIR),$(COMPACT_TOP_SDC),$(COMPACT_TOP_SYNTH_AIM)))

tce_bank_$(RESPIN_1GHZ)-synth: $(RESPIN_1GHZ_DIR)/applied
	@$(MAKE) --no-print-directory $(RESPIN_1GHZ_BANK_BUILD)/synth/tce_bank.v
tce_top_$(RESPIN_1GHZ)-synth: $(RESPIN_1GHZ_DIR)/applied
	@$(MAKE) --no-print-directory $(RESPIN_1GHZ_TOP_BUILD)/synth/tce_top.v
tce_bank_$(RESPIN_COMPACT)-synth: $(RESPIN_COMPACT_DIR)/applied
	@$(MAKE) --no-print-directory $(RESPIN_COMPACT_BANK_BUILD)/synth/tce_bank.v
tce_top_$(RESPIN_COMPACT)-synth: $(RESPIN_COMPACT_DIR)/applied
	@$(MAKE) --no-print-directory $(RESPIN_COMPACT_TOP_BUILD)/synth/tce_top.v
.PHONY: tce_bank_$(RESPIN_1GHZ)-synth tce_top_$(RESPIN_1GHZ)-synth tce_bank_$(RESPIN_COMPACT)-synth \
  tce_top_$(RESPIN_COMPACT)-synth

# layout stages
# The stage rules pick the settings file by FLOW_GRADE, so the grade's name
# stays and the folders, views and pictures are named here. Every variable
# that flow/top.mk exports is named, or the sub-make would take the released
# grade's value from the environment.
respin_1ghz_bank_vars = BANK_BUILD=$(RESPIN_1GHZ_BANK_BUILD) BANK_SDC=$(GRADE_BANK_SDC) FLOW_GRADE=$(GRADE) \
  bank_handoff=$(RESPIN_1GHZ_HANDOFF_BANK) BANK_IMAGES=doc/images/$(RESPIN_1GHZ)
respin_1ghz_bank_abstract = $(RESPIN_1GHZ_BANK_BUILD)/abstract
respin_1ghz_top_vars = $(respin_1ghz_bank_vars) TOP_BUILD=$(RESPIN_1GHZ_TOP_BUILD) TOP_SDC=$(GRADE_TOP_SDC) \
  TOP_NETLIST=$(RESPIN_1GHZ_TOP_BUILD)/synth/tce_top.v BANK_ABSTRACT=$(respin_1ghz_bank_abstract) \
  BANK_LEF=$(respin_1ghz_bank_abstract)/tce_bank.lef BANK_LIB_SS=$(respin_1ghz_bank_abstract)/tce_bank_SS.lib \
  BANK_LIB_FF=$(respin_1ghz_bank_abstract)/tce_bank_FF.lib BANK_LIB_TT=$(respin_1ghz_bank_abstract)/tce_bank_TT.lib \
  BANK_NETLIST=$(RESPIN_1GHZ_BANK_BUILD)/finish/tce_bank.v \
  BANK_SPEF=$(RESPIN_1GHZ_BANK_BUILD)/finish/tce_bank.spef BANK_GDS=$(RESPIN_1GHZ_BANK_BUILD)/finish/tce_bank.gds \
  top_handoff=$(RESPIN_1GHZ_HANDOFF_TOP) TOP_IMAGES=doc/images/$(RESPIN_1GHZ) TOP_FINISH_SOURCE=closure

respin_compact_bank_vars = BANK_BUILD=$(RESPIN_COMPACT_BANK_BUILD) BANK_SDC=$(COMPACT_BANK_SDC) \
  FLOW_GRADE=$(COMPACT) bank_handoff=$(RESPIN_COMPACT_HANDOFF_BANK) \
  BANK_FROZEN=flow/frozen/tce_bank_$(COMPACT).toml BANK_IMAGES=doc/images/$(RESPIN_COMPACT)
respin_compact_bank_abstract = $(RESPIN_COMPACT_BANK_BUILD)/abstract
respin_compact_top_vars = $(respin_compact_bank_vars) TOP_BUILD=$(RESPIN_COMPACT_TOP_BUILD) TOP_SDC=$(COMPACT_TOP_SDC) \
  TOP_NETLIST=$(RESPIN_COMPACT_TOP_BUILD)/synth/tce_top.v BANK_ABSTRACT=$(respin_compact_bank_abstract) \
  BANK_LEF=$(respin_compact_bank_abstract)/tce_bank.lef BANK_LIB_SS=$(respin_compact_bank_abstract)/tce_bank_SS.lib \
  BANK_LIB_FF=$(respin_compact_bank_abstract)/tce_bank_FF.lib BANK_LIB_TT=$(respin_compact_bank_abstract)/tce_bank_TT.lib \
  BANK_NETLIST=$(RESPIN_COMPACT_BANK_BUILD)/finish/tce_bank.v \
  BANK_SPEF=$(RESPIN_COMPACT_BANK_BUILD)/finish/tce_bank.spef BANK_GDS=$(RESPIN_COMPACT_BANK_BUILD)/finish/tce_bank.gds \
  top_handoff=$(RESPIN_COMPACT_HANDOFF_TOP) TOP_IMAGES=doc/images/$(RESPIN_COMPACT) TOP_FINISH_SOURCE=route \
  TOP_FROZEN=flow/frozen/tce_top_$(COMPACT).toml TOP_POWER_SOURCES=signoff/tce_top_$(COMPACT)_power.toml

tce_bank_$(RESPIN_1GHZ)-%: $(RESPIN_1GHZ_DIR)/applied FORCE
	@$(MAKE) --no-print-directory bank-$* $(respin_1ghz_bank_vars)

tce_top_$(RESPIN_1GHZ)-%: $(RESPIN_1GHZ_DIR)/applied FORCE
	@$(MAKE) --no-print-directory top-$* $(respin_1ghz_top_vars)

tce_bank_$(RESPIN_COMPACT)-%: $(RESPIN_COMPACT_DIR)/applied FORCE
	@$(MAKE) --no-print-directory bank-$* $(respin_compact_bank_vars)

tce_top_$(RESPIN_COMPACT)-%: $(RESPIN_COMPACT_DIR)/applied FORCE
	@$(MAKE) --no-print-directory top-$* $(respin_compact_top_vars)

# hand-off views, each folder with a checksum list of its own
respin_grades_bank_views := tce_bank.gds $(bank_abstract_views) $(bank_finish_views)
respin_grades_top_views := tce_top.gds $(top_abstract_views) $(top_finish_views)
respin_grades_handoff_files := \
  $(foreach folder,$(RESPIN_1GHZ_HANDOFF_BANK) $(RESPIN_COMPACT_HANDOFF_BANK),$(addprefix $(folder)/,$(respin_grades_bank_views))) \
  $(foreach folder,$(RESPIN_1GHZ_HANDOFF_TOP) $(RESPIN_COMPACT_HANDOFF_TOP),$(addprefix $(folder)/,$(respin_grades_top_views)))

respin-grade-views:
	@$(MAKE) --no-print-directory tce_bank_$(RESPIN_1GHZ)-views
	@$(MAKE) --no-print-directory tce_top_$(RESPIN_1GHZ)-views
	@$(MAKE) --no-print-directory tce_bank_$(RESPIN_COMPACT)-views
	@$(MAKE) --no-print-directory tce_top_$(RESPIN_COMPACT)-views
	@missing=0; \
	for file in $(respin_grades_handoff_files); do \
	  test -s $$file || { echo "respin grade views: $$file is missing or empty"; missing=1; }; \
	done; \
	test $$missing -eq 0
	@for folder in $(RESPIN_1GHZ_HANDOFF_BANK) $(RESPIN_COMPACT_HANDOFF_BANK); do \
	  (cd $$folder && sha256sum $(respin_grades_bank_views) > SHA256SUMS) || exit 1; \
	done
	@for folder in $(RESPIN_1GHZ_HANDOFF_TOP) $(RESPIN_COMPACT_HANDOFF_TOP); do \
	  (cd $$folder && sha256sum $(respin_grades_top_views) > SHA256SUMS) || exit 1; \
	done
	@ls -l $(respin_grades_handoff_files)
.PHONY: respin-grade-views
