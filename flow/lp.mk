# The low-power build: the 850 MHz block with register clock gates below
# each partition's root gate, laid out from RTL to GDS in the released
# outlines, pin orders and partition places. It is the same flow as the
# released grade's, run with its own build folders and a settings file per
# level (FLOW_GRADE=lp); no stage script is copied. Its sources are a copy of
# rtl/ and tb/ with the slot-allocation patches of release 1.1 and then the
# build's own patches (eco/lp/) applied, since rtl/ and tb/ stay as released.
LP := lp
LP_DIR := build/eco/$(LP)
LP_BANK_BUILD := build/tce_bank_$(LP)
LP_TOP_BUILD := build/tce_top_$(LP)
LP_RTL_PATCHES := eco/slot_allocation/rtl.patch eco/$(LP)/rtl.patch
LP_TB_PATCHES := eco/slot_allocation/tb.patch $(wildcard eco/$(LP)/tb.patch)
LP_RTL_FILES = $(patsubst rtl/%,$(LP_DIR)/rtl/%,$(RTL_FILES))
LP_HANDOFF_BANK := $(HANDOFF)/tce_bank_$(LP)
LP_HANDOFF_TOP := $(HANDOFF)/tce_top_$(LP)
# The constraints are the 850 MHz grade's: the build keeps every clock, mode
# and port budget.
LP_BANK_SDC := flow/constraints/tce_bank.sdc
LP_TOP_SDC := flow/constraints/tce_top.sdc
# Share of the period that synthesis aims at. The top aims 10% below it, as
# the slot-allocation ECO and the other builds do, because the partitions'
# hold enters both allocation rounds and synthesis sees it as a free input.
LP_BANK_SYNTH_AIM ?= 1
LP_TOP_SYNTH_AIM ?= 0.90

$(LP_DIR)/sources.sha256: $(RTL_FILES) $(wildcard tb/*.sv tb/cells/*.sv) $(LP_RTL_PATCHES) \
  $(LP_TB_PATCHES) flow/lp.mk FORCE
	$(stamp_inputs)

$(LP_DIR)/applied: $(LP_DIR)/sources.sha256
	@rm -rf $(LP_DIR)/rtl $(LP_DIR)/tb
	@mkdir -p $(LP_DIR)
	@cp -r rtl tb $(LP_DIR)/
	@for patch in $(LP_RTL_PATCHES) $(LP_TB_PATCHES); do \
	  echo "low-power sources: $$patch"; \
	  patch -s -p1 --no-backup-if-mismatch -d $(LP_DIR) < $$patch || exit 1; \
	done
	@if find $(LP_DIR) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "low-power sources: a patch left rejects"; exit 1; fi
	@touch $@

lp-sources: $(LP_DIR)/applied
.PHONY: lp-sources

# synthesis of each level from the patched copy
$(LP_BANK_BUILD)/synth/sources.sha256: tools/tools.mk tools/synth.tcl $(LP_BANK_SDC) flow/lp.mk \
  $(LP_DIR)/applied FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE $(LP_DIR)/applied,$^) $(LP_RTL_FILES) > $@.new
	@echo "aim $(LP_BANK_SYNTH_AIM)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_BANK_BUILD)/synth/tce_bank.v: export SYNTH_AIM = $(LP_BANK_SYNTH_AIM)
$(LP_BANK_BUILD)/synth/tce_bank.v: $(LP_BANK_BUILD)/synth/sources.sha256
	$(call synthesize_into,tce_bank,$(LP_BANK_BUILD)/synth,$(LP_RTL_FILES),$(LP_BANK_SDC))

$(LP_TOP_BUILD)/synth/sources.sha256: tools/tools.mk tools/synth.tcl $(LP_TOP_SDC) flow/lp.mk \
  $(LP_DIR)/applied FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE $(LP_DIR)/applied,$^) $(LP_RTL_FILES) > $@.new
	@echo "aim $(LP_TOP_SYNTH_AIM)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_TOP_BUILD)/synth/tce_top.v: export SYNTH_AIM = $(LP_TOP_SYNTH_AIM)
$(LP_TOP_BUILD)/synth/tce_top.v: $(LP_TOP_BUILD)/synth/sources.sha256
	$(call synthesize_into,tce_top,$(LP_TOP_BUILD)/synth,$(LP_RTL_FILES),$(LP_TOP_SDC))

.PRECIOUS: $(LP_BANK_BUILD)/synth/sources.sha256 $(LP_TOP_BUILD)/synth/sources.sha256

# the layout stages and views of each level, through the released grade's
# rules with the build's folders and files; the outlines, pin places and
# supply feed points are the released ones
lp_bank_vars = BANK_BUILD=$(LP_BANK_BUILD) BANK_SDC=$(LP_BANK_SDC) FLOW_GRADE=$(LP) \
  bank_handoff=$(LP_HANDOFF_BANK) BANK_IMAGES=doc/images/$(LP)
# Every variable that flow/top.mk exports is named here, because the
# sub-make would otherwise take the released grade's value from the
# environment rather than derive its own.
lp_bank_abstract = $(LP_BANK_BUILD)/abstract
lp_top_vars = $(lp_bank_vars) TOP_BUILD=$(LP_TOP_BUILD) TOP_SDC=$(LP_TOP_SDC) \
  TOP_NETLIST=$(LP_TOP_BUILD)/synth/tce_top.v BANK_ABSTRACT=$(lp_bank_abstract) \
  BANK_LEF=$(lp_bank_abstract)/tce_bank.lef BANK_LIB_SS=$(lp_bank_abstract)/tce_bank_SS.lib \
  BANK_LIB_FF=$(lp_bank_abstract)/tce_bank_FF.lib BANK_LIB_TT=$(lp_bank_abstract)/tce_bank_TT.lib \
  BANK_NETLIST=$(LP_BANK_BUILD)/finish/tce_bank.v \
  BANK_SPEF=$(LP_BANK_BUILD)/finish/tce_bank.spef BANK_GDS=$(LP_BANK_BUILD)/finish/tce_bank.gds \
  top_handoff=$(LP_HANDOFF_TOP) TOP_IMAGES=doc/images/$(LP) TOP_FINISH_SOURCE=route

tce_bank_$(LP)-synth: lp-sources
	@$(MAKE) --no-print-directory $(LP_BANK_BUILD)/synth/tce_bank.v
tce_top_$(LP)-synth: lp-sources
	@$(MAKE) --no-print-directory $(LP_TOP_BUILD)/synth/tce_top.v

tce_bank_$(LP)-%: lp-sources FORCE
	@$(MAKE) --no-print-directory bank-$* $(lp_bank_vars)

tce_top_$(LP)-%: lp-sources FORCE
	@$(MAKE) --no-print-directory top-$* $(lp_top_vars)

.PHONY: tce_bank_$(LP)-synth tce_top_$(LP)-synth

# hand-off views of the build, each folder with a checksum list of its own
lp_bank_handoff_views := tce_bank.gds $(bank_abstract_views) $(bank_finish_views)
lp_top_handoff_views := tce_top.gds $(top_abstract_views) $(top_finish_views)
lp_handoff_files := $(addprefix $(LP_HANDOFF_BANK)/,$(lp_bank_handoff_views)) \
  $(addprefix $(LP_HANDOFF_TOP)/,$(lp_top_handoff_views))

lp-views:
	@$(MAKE) --no-print-directory tce_bank_$(LP)-views
	@$(MAKE) --no-print-directory tce_top_$(LP)-views
	@missing=0; \
	for file in $(lp_handoff_files); do \
	  test -s $$file || { echo "low-power views: $$file is missing or empty"; missing=1; }; \
	done; \
	test $$missing -eq 0
	@cd $(LP_HANDOFF_BANK) && sha256sum $(lp_bank_handoff_views) > SHA256SUMS
	@cd $(LP_HANDOFF_TOP) && sha256sum $(lp_top_handoff_views) > SHA256SUMS
	@ls -l $(lp_handoff_files)
.PHONY: lp-views
