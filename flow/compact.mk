# The compact derivative: the 850 MHz block with a hazard window of 8
# entries in each partition, laid out from RTL to GDS on a narrower
# partition outline and die. It is the same flow as the released grade's,
# run with its own build folders and a settings file per level
# (FLOW_GRADE=compact); no stage script is copied. Its sources are a copy of
# rtl/ and tb/ with the slot-allocation patches of release 1.1 and then the
# derivative's own patches (eco/compact/) applied, since rtl/ and tb/ stay as
# released.
COMPACT := compact
COMPACT_DIR := build/eco/$(COMPACT)
COMPACT_BANK_BUILD := build/tce_bank_$(COMPACT)
COMPACT_TOP_BUILD := build/tce_top_$(COMPACT)
COMPACT_RTL_PATCHES := eco/slot_allocation/rtl.patch eco/$(COMPACT)/rtl.patch
COMPACT_TB_PATCHES := eco/slot_allocation/tb.patch $(wildcard eco/$(COMPACT)/tb.patch)
COMPACT_RTL_FILES = $(patsubst rtl/%,$(COMPACT_DIR)/rtl/%,$(RTL_FILES))
COMPACT_HANDOFF_BANK := $(HANDOFF)/tce_bank_$(COMPACT)
COMPACT_HANDOFF_TOP := $(HANDOFF)/tce_top_$(COMPACT)
# The constraints are the 850 MHz grade's: the derivative keeps every clock,
# mode and port budget.
COMPACT_BANK_SDC := flow/constraints/tce_bank.sdc
COMPACT_TOP_SDC := flow/constraints/tce_top.sdc
# Share of the period that synthesis aims at. The top aims 10% below it, as
# the slot-allocation ECO and the 1 GHz grade do, because the partitions'
# hold enters both allocation rounds and synthesis sees it as a free input.
COMPACT_BANK_SYNTH_AIM ?= 1
COMPACT_TOP_SYNTH_AIM ?= 0.90

$(COMPACT_DIR)/sources.sha256: $(RTL_FILES) $(wildcard tb/*.sv tb/cells/*.sv) $(COMPACT_RTL_PATCHES) \
  $(COMPACT_TB_PATCHES) flow/compact.mk FORCE
	$(stamp_inputs)

$(COMPACT_DIR)/applied: $(COMPACT_DIR)/sources.sha256
	@rm -rf $(COMPACT_DIR)/rtl $(COMPACT_DIR)/tb
	@mkdir -p $(COMPACT_DIR)
	@cp -r rtl tb $(COMPACT_DIR)/
	@for patch in $(COMPACT_RTL_PATCHES) $(COMPACT_TB_PATCHES); do \
	  echo "compact sources: $$patch"; \
	  patch -s -p1 --no-backup-if-mismatch -d $(COMPACT_DIR) < $$patch || exit 1; \
	done
	@if find $(COMPACT_DIR) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "compact: a patch left rejects"; exit 1; fi
	@touch $@

compact-sources: $(COMPACT_DIR)/applied
.PHONY: compact-sources

# synthesis of each level from the patched copy
$(COMPACT_BANK_BUILD)/synth/sources.sha256: tools/tools.mk tools/synth.tcl $(COMPACT_BANK_SDC) flow/compact.mk \
  $(COMPACT_DIR)/applied FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE $(COMPACT_DIR)/applied,$^) $(COMPACT_RTL_FILES) > $@.new
	@echo "aim $(COMPACT_BANK_SYNTH_AIM)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_BANK_BUILD)/synth/tce_bank.v: export SYNTH_AIM = $(COMPACT_BANK_SYNTH_AIM)
$(COMPACT_BANK_BUILD)/synth/tce_bank.v: $(COMPACT_BANK_BUILD)/synth/sources.sha256
	$(call synthesize_into,tce_bank,$(COMPACT_BANK_BUILD)/synth,$(COMPACT_RTL_FILES),$(COMPACT_BANK_SDC))

$(COMPACT_TOP_BUILD)/synth/sources.sha256: tools/tools.mk tools/synth.tcl $(COMPACT_TOP_SDC) flow/compact.mk \
  $(COMPACT_DIR)/applied FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE $(COMPACT_DIR)/applied,$^) $(COMPACT_RTL_FILES) > $@.new
	@echo "aim $(COMPACT_TOP_SYNTH_AIM)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_TOP_BUILD)/synth/tce_top.v: export SYNTH_AIM = $(COMPACT_TOP_SYNTH_AIM)
$(COMPACT_TOP_BUILD)/synth/tce_top.v: $(COMPACT_TOP_BUILD)/synth/sources.sha256
	$(call synthesize_into,tce_top,$(COMPACT_TOP_BUILD)/synth,$(COMPACT_RTL_FILES),$(COMPACT_TOP_SDC))

.PRECIOUS: $(COMPACT_BANK_BUILD)/synth/sources.sha256 $(COMPACT_TOP_BUILD)/synth/sources.sha256

# the layout stages and views of each level, through the released grade's
# rules with the derivative's folders and files
compact_bank_vars = BANK_BUILD=$(COMPACT_BANK_BUILD) BANK_SDC=$(COMPACT_BANK_SDC) FLOW_GRADE=$(COMPACT) \
  bank_handoff=$(COMPACT_HANDOFF_BANK) BANK_FROZEN=flow/frozen/tce_bank_$(COMPACT).toml \
  BANK_IMAGES=doc/images/$(COMPACT)
# Every variable that flow/top.mk exports is named here, because the
# sub-make would otherwise take the released grade's value from the
# environment rather than derive its own.
compact_bank_abstract = $(COMPACT_BANK_BUILD)/abstract
compact_top_vars = $(compact_bank_vars) TOP_BUILD=$(COMPACT_TOP_BUILD) TOP_SDC=$(COMPACT_TOP_SDC) \
  TOP_NETLIST=$(COMPACT_TOP_BUILD)/synth/tce_top.v BANK_ABSTRACT=$(compact_bank_abstract) \
  BANK_LEF=$(compact_bank_abstract)/tce_bank.lef BANK_LIB_SS=$(compact_bank_abstract)/tce_bank_SS.lib \
  BANK_LIB_FF=$(compact_bank_abstract)/tce_bank_FF.lib BANK_LIB_TT=$(compact_bank_abstract)/tce_bank_TT.lib \
  BANK_NETLIST=$(COMPACT_BANK_BUILD)/finish/tce_bank.v \
  BANK_SPEF=$(COMPACT_BANK_BUILD)/finish/tce_bank.spef BANK_GDS=$(COMPACT_BANK_BUILD)/finish/tce_bank.gds \
  top_handoff=$(COMPACT_HANDOFF_TOP) TOP_IMAGES=doc/images/$(COMPACT) TOP_FINISH_SOURCE=route \
  TOP_FROZEN=flow/frozen/tce_top_$(COMPACT).toml TOP_POWER_SOURCES=signoff/tce_top_$(COMPACT)_power.toml

tce_bank_$(COMPACT)-synth: compact-sources
	@$(MAKE) --no-print-directory $(COMPACT_BANK_BUILD)/synth/tce_bank.v
tce_top_$(COMPACT)-synth: compact-sources
	@$(MAKE) --no-print-directory $(COMPACT_TOP_BUILD)/synth/tce_top.v

tce_bank_$(COMPACT)-%: compact-sources FORCE
	@$(MAKE) --no-print-directory bank-$* $(compact_bank_vars)

tce_top_$(COMPACT)-%: compact-sources FORCE
	@$(MAKE) --no-print-directory top-$* $(compact_top_vars)

# the derivative's outlines and pin places, frozen from its placed layouts
compact-freeze-outline: compact-sources
	@$(MAKE) --no-print-directory freeze-outline $(compact_top_vars)

.PHONY: tce_bank_$(COMPACT)-synth tce_top_$(COMPACT)-synth compact-freeze-outline

# hand-off views of the derivative, each folder with a checksum list of its own
compact_bank_handoff_views := tce_bank.gds $(bank_abstract_views) $(bank_finish_views)
compact_top_handoff_views := tce_top.gds $(top_abstract_views) $(top_finish_views)
compact_handoff_files := $(addprefix $(COMPACT_HANDOFF_BANK)/,$(compact_bank_handoff_views)) \
  $(addprefix $(COMPACT_HANDOFF_TOP)/,$(compact_top_handoff_views))

compact-views:
	@$(MAKE) --no-print-directory tce_bank_$(COMPACT)-views
	@$(MAKE) --no-print-directory tce_top_$(COMPACT)-views
	@missing=0; \
	for file in $(compact_handoff_files); do \
	  test -s $$file || { echo "compact views: $$file is missing or empty"; missing=1; }; \
	done; \
	test $$missing -eq 0
	@cd $(COMPACT_HANDOFF_BANK) && sha256sum $(compact_bank_handoff_views) > SHA256SUMS
	@cd $(COMPACT_HANDOFF_TOP) && sha256sum $(compact_top_handoff_views) > SHA256SUMS
	@ls -l $(compact_handoff_files)
.PHONY: compact-views
