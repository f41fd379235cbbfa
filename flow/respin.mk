RESPIN := respin
RESPIN_DIR := build/eco/$(RESPIN)
RESPIN_BANK_BUILD := build/tce_bank_$(RESPIN)
RESPIN_TOP_BUILD := build/tce_top_$(RESPIN)
RESPIN_RTL_PATCHES := eco/slot_allocation/rtl.patch eco/$(METAL)/rtl.patch eco/$(RESPIN)/rtl.patch
RESPIN_TB_PATCHES := eco/slot_allocation/tb.patch eco/$(METAL)/tb.patch $(wildcard eco/$(RESPIN)/tb.patch)
RESPIN_RTL_FILES = $(patsubst rtl/%,$(RESPIN_DIR)/rtl/%,$(RTL_FILES))
RESPIN_HANDOFF_BANK := $(HANDOFF)/tce_bank_$(RESPIN)
RESPIN_HANDOFF_TOP := $(HANDOFF)/tce_top_$(RESPIN)

# sources
$(RESPIN_DIR)/sources.sha256: $(RTL_FILES) $(wildcard tb/*.sv tb/cells/*.sv) $(RESPIN_RTL_PATCHES) \
  $(RESPIN_TB_PATCHES) flow/respin.mk FORCE
	$(stamp_inputs)

$(RESPIN_DIR)/applied: $(RESPIN_DIR)/sources.sha256
	@rm -rf $(RESPIN_DIR)/rtl $(RESPIN_DIR)/tb
	@mkdir -p $(RESPIN_DIR)
	@cp -r rtl tb $(RESPIN_DIR)/
	@for patch in $(RESPIN_RTL_PATCHES) $(RESPIN_TB_PATCHES); do \
	  echo "respin sources: $$patch"; \
	  patch -s -p1 --no-backup-if-mismatch -d $(RESPIN_DIR) < $$patch || exit 1; \
	done
	@if find $(RESPIN_DIR) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "respin sources: a patch left rejects"; exit 1; fi
	@touch $@

respin-sources: $(RESPIN_DIR)/applied
.PHONY: respin-sources

# synthesis
RESPIN_BANK_SYNTH_AIM ?= 1
RESPIN_TOP_SYNTH_AIM ?= 0.90

$(RESPIN_BANK_BUILD)/synth/sources.sha256: tools/tools.mk tools/synth.tcl flow/constraints/tce_bank.sdc \
  $(RESPIN_DIR)/applied FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE $(RESPIN_DIR)/applied,$^) $(RESPIN_RTL_FILES) > $@.new
	@echo "aim $(RESPIN_BANK_SYNTH_AIM)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESPIN_BANK_BUILD)/synth/tce_bank.v: export SYNTH_AIM = $(RESPIN_BANK_SYNTH_AIM)
$(RESPIN_BANK_BUILD)/synth/tce_bank.v: $(RESPIN_BANK_BUILD)/synth/sources.sha256
	$(call synthesize_into,tce_bank,$(RESPIN_BANK_BUILD)/synth,$(RESPIN_RTL_FILES))

$(RESPIN_TOP_BUILD)/synth/sources.sha256: tools/tools.mk tools/synth.tcl flow/constraints/tce_top.sdc \
  $(RESPIN_DIR)/applied FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE $(RESPIN_DIR)/applied,$^) $(RESPIN_RTL_FILES) > $@.new
	@echo "aim $(RESPIN_TOP_SYNTH_AIM)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESPIN_TOP_BUILD)/synth/tce_top.v: export SYNTH_AIM = $(RESPIN_TOP_SYNTH_AIM)
$(RESPIN_TOP_BUILD)/synth/tce_top.v: $(RESPIN_TOP_BUILD)/synth/sources.sha256
	$(call synthesize_into,tce_top,$(RESPIN_TOP_BUILD)/synth,$(RESPIN_RTL_FILES))

.PRECIOUS: $(RESPIN_BANK_BUILD)/synth/sources.sha256 $(RESPIN_TOP_BUILD)/synth/sources.sha256

tce_bank_$(RESPIN)-synth: respin-sources
	@$(MAKE) --no-print-directory $(RESPIN_BANK_BUILD)/synth/tce_bank.v
tce_top_$(RESPIN)-synth: respin-sources
	@$(MAKE) --no-print-directory $(RESPIN_TOP_BUILD)/synth/tce_top.v
.PHONY: tce_bank_$(RESPIN)-synth tce_top_$(RESPIN)-synth

# layout stages and views
# the respin's settings files source the base's, which the stage rules
# would not checksum, so both are listed for them
respin_bank_settings = $(filter-out flow/bank/settings_%.tcl,$(bank_settings)) \
  flow/bank/settings_$(RESPIN).tcl flow/bank/settings_$(SPARE).tcl
respin_top_settings = $(filter-out flow/top/settings_%.tcl flow/constraints/tce_top.sdc,$(top_settings)) \
  flow/top/settings_$(RESPIN).tcl flow/top/settings_$(SPARE).tcl flow/constraints/tce_top.sdc
respin_bank_vars = BANK_BUILD=$(RESPIN_BANK_BUILD) FLOW_GRADE=$(RESPIN) bank_settings="$(respin_bank_settings)" \
  bank_handoff=$(RESPIN_HANDOFF_BANK) BANK_IMAGES=doc/images/$(RESPIN)
# every variable that flow/top.mk exports is named here, or the sub-make
# would take the released grade's value from the environment
respin_bank_abstract = $(RESPIN_BANK_BUILD)/abstract
respin_top_vars = $(respin_bank_vars) TOP_BUILD=$(RESPIN_TOP_BUILD) top_settings="$(respin_top_settings)" \
  TOP_NETLIST=$(RESPIN_TOP_BUILD)/synth/tce_top.v BANK_ABSTRACT=$(respin_bank_abstract) \
  BANK_LEF=$(respin_bank_abstract)/tce_bank.lef BANK_LIB_SS=$(respin_bank_abstract)/tce_bank_SS.lib \
  BANK_LIB_FF=$(respin_bank_abstract)/tce_bank_FF.lib BANK_LIB_TT=$(respin_bank_abstract)/tce_bank_TT.lib \
  BANK_NETLIST=$(RESPIN_BANK_BUILD)/finish/tce_bank.v \
  BANK_SPEF=$(RESPIN_BANK_BUILD)/finish/tce_bank.spef BANK_GDS=$(RESPIN_BANK_BUILD)/finish/tce_bank.gds \
  top_handoff=$(RESPIN_HANDOFF_TOP) TOP_IMAGES=doc/images/$(RESPIN)

tce_bank_$(RESPIN)-%: respin-sources FORCE
	@$(MAKE) --no-print-directory bank-$* $(respin_bank_vars)

tce_top_$(RESPIN)-%: respin-sources FORCE
	@$(MAKE) --no-print-directory top-$* $(respin_top_vars)

# hand-off views
respin_bank_handoff_views := tce_bank.gds $(bank_abstract_views) $(bank_finish_views)
respin_top_handoff_views := tce_top.gds $(top_abstract_views) $(top_finish_views)
respin_handoff_files := $(addprefix $(RESPIN_HANDOFF_BANK)/,$(respin_bank_handoff_views)) \
  $(addprefix $(RESPIN_HANDOFF_TOP)/,$(respin_top_handoff_views))

respin-views:
	@$(MAKE) --no-print-directory tce_bank_$(RESPIN)-views
	@$(MAKE) --no-print-directory tce_top_$(RESPIN)-views
	@missing=0; \
	for file in $(respin_handoff_files); do \
	  test -s $$file || { echo "respin views: $$file is missing or empty"; missing=1; }; \
	done; \
	test $$missing -eq 0
	@cd $(RESPIN_HANDOFF_BANK) && sha256sum $(respin_bank_handoff_views) > SHA256SUMS
	@cd $(RESPIN_HANDOFF_TOP) && sha256sum $(respin_top_handoff_views) > SHA256SUMS
	@ls -l $(respin_handoff_files)
.PHONY: respin-views
