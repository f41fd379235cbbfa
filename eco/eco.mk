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

# The patched top, synthesized as the released one was but aimed 10% below
# the period, since the patch and the incremental layout take margin: the
# second attempt's layout kept +7.8 ps of the +60.4 ps that synthesis left
# at 7%, and the partitions' hold outputs, which synthesis sees as free
# inputs, now pass both allocation rounds.
ECO_TOP_BUILD ?= build/tce_top_eco
ECO_SYNTH_AIM ?= 0.90

$(ECO_TOP_BUILD)/synth/sources.sha256: tools/tools.mk tools/synth.tcl flow/constraints/tce_top.sdc $(ECO_DIR)/applied FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE $(ECO_DIR)/applied,$^) $(ECO_RTL_FILES) > $@.new
	@echo "aim $(ECO_SYNTH_AIM)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TOP_BUILD)/synth/tce_top.v: export SYNTH_AIM = $(ECO_SYNTH_AIM)
$(ECO_TOP_BUILD)/synth/tce_top.v: $(ECO_TOP_BUILD)/synth/sources.sha256
	$(call synthesize_into,tce_top,$(ECO_TOP_BUILD)/synth,$(ECO_RTL_FILES))

eco-synth: $(ECO_TOP_BUILD)/synth/tce_top.v
.PHONY: eco-synth

# reference netlists that keep by name each port and bank's grant and the
# ingress terms formed from it, the released RTL as the release was
# synthesized and the patched RTL as above
ECO_CUT_NETS = 'u_spine\.grant\[[0-9]+\]' \
  'u_spine\.g_port\[[0-3]\]\.u_ingress\.(next_count|order_slot)\[[0-9]+\]' \
  'u_spine\.g_port\[[0-3]\]\.u_ingress\.order_pop'
eco_reference = $(ECO_TOP_BUILD)/reference

$(eco_reference)/%/sources.sha256: tools/tools.mk tools/synth.tcl flow/constraints/tce_top.sdc eco/eco.mk $(ECO_DIR)/applied FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE $(ECO_DIR)/applied,$^) $(RTL_FILES) $(ECO_RTL_FILES) > $@.new
	@echo "aim $(ECO_SYNTH_AIM)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eco_reference)/old/tce_top.v: export SYNTH_AIM = 1
$(eco_reference)/new/tce_top.v: export SYNTH_AIM = $(ECO_SYNTH_AIM)
$(eco_reference)/%/tce_top.v: $(eco_reference)/%/sources.sha256
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)/rtl
	@cp $(if $(filter old,$*),$(RTL_FILES),$(ECO_RTL_FILES)) $(@D)/rtl/
	@sed -i 's/^  logic \[3:0\]\[3:0\] *grant;$$/  (* keep *) logic [3:0][3:0] grant;/' $(@D)/rtl/tce_spine.sv
	@sed -i -E 's/^  logic (\[3:0\]\[1:0\]   next_count|\[3:0\]        order_slot|             order_pop);$$/  (* keep *) logic \1;/' \
	  $(@D)/rtl/tce_port_ingress.sv
	@grep -q "(\* keep \*) logic \[3:0\]\[3:0\] grant;" $(@D)/rtl/tce_spine.sv \
	  || { echo "eco reference: the grant of tce_spine was not found"; exit 1; }
	@test "$$(grep -c '(\* keep \*)' $(@D)/rtl/tce_port_ingress.sv)" = 3 \
	  || { echo "eco reference: the ingress terms of the grant were not found"; exit 1; }
	$(call synthesize_into,tce_top,$(@D),$(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES))))

.PRECIOUS: $(eco_reference)/%/sources.sha256
eco-reference: $(eco_reference)/old/tce_top.v $(eco_reference)/new/tce_top.v
.PHONY: eco-reference

# functional patch of the routed release netlist: the released nets proved
# equal to each grant of the released reference are driven from the grant
# of the patched reference, every other cone is copied only down to nets
# proved equal by SAT, and every observed point of the patched netlist is
# proved equal to the patched reference, registers matched by name
ECO_LIBERTY = $(call asap7_libraries,RVT LVT SLVT) $(BANK_LIB_SS)

$(ECO_TOP_BUILD)/patch/patch.tcl: $(eco_reference)/old/tce_top.v $(eco_reference)/new/tce_top.v \
  $(TOP_BUILD)/finish/tce_top.v flow/eco/netlist_patch.py eco/eco.mk
	@mkdir -p $(@D)
	$(PYTHON) flow/eco/netlist_patch.py --old $(TOP_BUILD)/finish/tce_top.v --new $(eco_reference)/new/tce_top.v \
	  --old-reference $(eco_reference)/old/tce_top.v $(addprefix --cut-net ,$(ECO_CUT_NETS)) \
	  --liberty $(ECO_LIBERTY) --top tce_top --hold scan_en=0 --hold test_mode=0 \
	  --strategy points --reuse proved --prove-points --refine 0 \
	  --out-tcl $@ --out-json $(@D)/patch.json --out-verilog $(@D)/patched.v > $(@D)/log.txt 2>&1 \
	  || { tail -n 20 $(@D)/log.txt; rm -f $@; exit 1; }
	@grep -h -e "^  cut:" -e "^  points:" -e "^patch:" -e "self-check" $(@D)/log.txt

$(ECO_TOP_BUILD)/patch/patch.json $(ECO_TOP_BUILD)/patch/patched.v: $(ECO_TOP_BUILD)/patch/patch.tcl ;

# the patched netlist against the new one on seeds that built nothing
ECO_CHECK_SEEDS ?= 12 13 21
eco-patch-check: $(ECO_TOP_BUILD)/patch/patch.tcl
	@for seed in $(ECO_CHECK_SEEDS); do \
	  $(PYTHON) flow/eco/netlist_patch.py --old $(ECO_TOP_BUILD)/patch/patched.v --new $(eco_reference)/new/tce_top.v \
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
