# ECO sources: the released rtl/ and tb/ copied under build/ with the ECO's
# patches applied, since the released files stay as they are
ECO_NAME ?= slot_allocation
ECO_DIR = build/eco/$(ECO_NAME)
ECO_RTL_PATCH = eco/$(ECO_NAME)/rtl.patch
ECO_TB_PATCH = $(wildcard eco/$(ECO_NAME)/tb.patch)
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))

$(ECO_DIR)/sources.sha256: $(RTL_FILES) $(wildcard tb/*.sv tb/cells/*.sv) $(ECO_RTL_PATCH) $(ECO_TB_PATCH) FORCE
	$(stamp_inputs)

$(ECO_DIR)/applied: $(ECO_DIR)/sources.sha256
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	@mkdir -p $(ECO_DIR)
	@cp -r rtl tb $(ECO_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) < $(ECO_RTL_PATCH)
	$(if $(ECO_TB_PATCH),patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) < $(ECO_TB_PATCH))
	@if find $(ECO_DIR) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco: a patch left rejects"; exit 1; fi
	@touch $@

eco-sources: $(ECO_DIR)/applied
.PHONY: eco-sources

# the patched top, synthesized as the released one was
ECO_TOP_BUILD ?= build/tce_top_eco

$(ECO_TOP_BUILD)/synth/sources.sha256: tools/tools.mk tools/synth.tcl flow/constraints/tce_top.sdc $(ECO_DIR)/applied FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE $(ECO_DIR)/applied,$^) $(ECO_RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TOP_BUILD)/synth/tce_top.v: $(ECO_TOP_BUILD)/synth/sources.sha256
	$(call synthesize_into,tce_top,$(ECO_TOP_BUILD)/synth,$(ECO_RTL_FILES))

eco-synth: $(ECO_TOP_BUILD)/synth/tce_top.v
.PHONY: eco-synth
