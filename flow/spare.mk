# The spare-cell base: the release 1.1 design laid out anew at both levels in
# the released outlines, pin orders, partition places and feed points, with
# spare cells for metal-only changes. It is the same flow as the released
# grade's, run with its own build folders and a settings file per level
# (FLOW_GRADE=spare); no stage script is copied. The netlists are release
# 1.1's own synthesis: the released partition's and the slot-allocation
# top's.
SPARE := spare
SPARE_BANK_BUILD := build/tce_bank_$(SPARE)
SPARE_TOP_BUILD := build/tce_top_$(SPARE)
SPARE_HANDOFF_BANK := $(HANDOFF)/tce_bank_$(SPARE)
SPARE_HANDOFF_TOP := $(HANDOFF)/tce_top_$(SPARE)

$(SPARE_BANK_BUILD)/synth/tce_bank.v: $(BANK_BUILD)/synth/tce_bank.v
	@mkdir -p $(@D)
	cp $< $@

$(SPARE_TOP_BUILD)/synth/tce_top.v: $(ECO_TOP_BUILD)/synth/tce_top.v
	@mkdir -p $(@D)
	cp $< $@

# the layout stages and views of each level, through the released grade's
# rules with the base's folders and files
spare_bank_vars = BANK_BUILD=$(SPARE_BANK_BUILD) FLOW_GRADE=$(SPARE) \
  bank_handoff=$(SPARE_HANDOFF_BANK) BANK_IMAGES=doc/images/$(SPARE)
# Every variable that flow/top.mk exports is named here, because the
# sub-make would otherwise take the released grade's value from the
# environment rather than derive its own.
spare_bank_abstract = $(SPARE_BANK_BUILD)/abstract
spare_top_vars = $(spare_bank_vars) TOP_BUILD=$(SPARE_TOP_BUILD) \
  TOP_NETLIST=$(SPARE_TOP_BUILD)/synth/tce_top.v BANK_ABSTRACT=$(spare_bank_abstract) \
  BANK_LEF=$(spare_bank_abstract)/tce_bank.lef BANK_LIB_SS=$(spare_bank_abstract)/tce_bank_SS.lib \
  BANK_LIB_FF=$(spare_bank_abstract)/tce_bank_FF.lib BANK_LIB_TT=$(spare_bank_abstract)/tce_bank_TT.lib \
  BANK_NETLIST=$(SPARE_BANK_BUILD)/finish/tce_bank.v \
  BANK_SPEF=$(SPARE_BANK_BUILD)/finish/tce_bank.spef BANK_GDS=$(SPARE_BANK_BUILD)/finish/tce_bank.gds \
  top_handoff=$(SPARE_HANDOFF_TOP) TOP_IMAGES=doc/images/$(SPARE)

tce_bank_$(SPARE)-synth: $(SPARE_BANK_BUILD)/synth/tce_bank.v
tce_top_$(SPARE)-synth: eco-sources
	@$(MAKE) --no-print-directory $(SPARE_TOP_BUILD)/synth/tce_top.v

tce_bank_$(SPARE)-%: FORCE
	@$(MAKE) --no-print-directory $(SPARE_BANK_BUILD)/synth/tce_bank.v
	@$(MAKE) --no-print-directory bank-$* $(spare_bank_vars)

tce_top_$(SPARE)-%: eco-sources FORCE
	@$(MAKE) --no-print-directory $(SPARE_TOP_BUILD)/synth/tce_top.v
	@$(MAKE) --no-print-directory top-$* $(spare_top_vars)

.PHONY: tce_bank_$(SPARE)-synth tce_top_$(SPARE)-synth
