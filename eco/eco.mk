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

# functional patch of the routed release netlist, from the patched RTL's
# netlist: every changed register input gets its whole cone from the new
# netlist, and only registers, ports and partition pins are shared by name
ECO_LIBERTY = $(call asap7_libraries,RVT LVT SLVT) $(BANK_LIB_SS)
ECO_FORCED_POINTS = 'u_spine\.u_arbiter\.' 'u_spine\.g_port\[[0-3]\]\.u_ingress\.'

$(ECO_TOP_BUILD)/patch/patch.tcl: $(ECO_TOP_BUILD)/synth/tce_top.v $(TOP_BUILD)/finish/tce_top.v flow/eco/netlist_patch.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco/netlist_patch.py --old $(TOP_BUILD)/finish/tce_top.v --new $(ECO_TOP_BUILD)/synth/tce_top.v \
	  --liberty $(ECO_LIBERTY) --top tce_top --hold scan_en=0 --hold test_mode=0 \
	  --strategy points --reuse registers $(addprefix --force-points ,$(ECO_FORCED_POINTS)) --refine 0 \
	  --out-tcl $@ --out-json $(@D)/patch.json --out-verilog $(@D)/patched.v > $(@D)/log.txt 2>&1 \
	  || { tail -n 20 $(@D)/log.txt; rm -f $@; exit 1; }
	@grep -h -e "^patch:" -e "self-check" $(@D)/log.txt

$(ECO_TOP_BUILD)/patch/patch.json $(ECO_TOP_BUILD)/patch/patched.v: $(ECO_TOP_BUILD)/patch/patch.tcl ;

# the patched netlist against the new one on seeds that built nothing
ECO_CHECK_SEEDS ?= 12 13 21
eco-patch-check: $(ECO_TOP_BUILD)/patch/patch.tcl
	@for seed in $(ECO_CHECK_SEEDS); do \
	  $(PYTHON) flow/eco/netlist_patch.py --old $(ECO_TOP_BUILD)/patch/patched.v --new $(ECO_TOP_BUILD)/synth/tce_top.v \
	    --liberty $(ECO_LIBERTY) --top tce_top --hold scan_en=0 --hold test_mode=0 --compare-only --check-seed $$seed \
	    2>&1 | tail -n 1 | tee $(ECO_TOP_BUILD)/patch/check_$$seed.txt; \
	  grep -q "^compare: pass" $(ECO_TOP_BUILD)/patch/check_$$seed.txt || exit 1; \
	done

eco-patch: $(ECO_TOP_BUILD)/patch/patch.tcl
.PHONY: eco-patch eco-patch-check

# the [frozen] exceptions of the ECO's sign-off, from its layout's report
ECO_FROZEN = signoff/tce_top_eco_frozen.toml
eco-frozen: $(ECO_TOP_BUILD)/finish/eco_report.txt
	$(PYTHON) flow/eco/frozen_except.py $< --start $(TOP_BUILD)/finish/tce_top.def -o $(ECO_FROZEN)

eco-check-frozen: $(ECO_TOP_BUILD)/finish/eco_report.txt
	@$(PYTHON) flow/eco/frozen_except.py $< --start $(TOP_BUILD)/finish/tce_top.def -o $(ECO_TOP_BUILD)/frozen.toml
	@cmp -s $(ECO_TOP_BUILD)/frozen.toml $(ECO_FROZEN) \
	  || { echo "$(ECO_FROZEN) is not that of the current ECO layout: run make eco-frozen"; exit 1; }
.PHONY: eco-frozen eco-check-frozen
