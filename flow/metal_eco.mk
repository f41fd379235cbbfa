# The metal-only ECO on the spare-cell base: the clearing writes of the
# event counters and the credit overflow flags, made on each level's routed
# base with spare cells and wires alone. Its sources are a copy of rtl/ and
# tb/ with the slot-allocation patches of release 1.1 and then the change's
# own patches (eco/metal_eco/), since rtl/ and tb/ stay as released. The
# patched design is synthesized only as the reference of the equivalence
# checks; the layout comes from the base.
METAL := metal_eco
METAL_DIR := build/eco/$(METAL)
METAL_BANK_BUILD := build/tce_bank_$(METAL)
METAL_TOP_BUILD := build/tce_top_$(METAL)
METAL_RTL_PATCHES := eco/slot_allocation/rtl.patch eco/$(METAL)/rtl.patch
METAL_TB_PATCHES := eco/slot_allocation/tb.patch $(wildcard eco/$(METAL)/tb.patch)
METAL_RTL_FILES = $(patsubst rtl/%,$(METAL_DIR)/rtl/%,$(RTL_FILES))
METAL_HANDOFF_BANK := $(HANDOFF)/tce_bank_$(METAL)
METAL_HANDOFF_TOP := $(HANDOFF)/tce_top_$(METAL)
METAL_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(METAL_DIR)/sources.sha256: $(RTL_FILES) $(wildcard tb/*.sv tb/cells/*.sv) $(METAL_RTL_PATCHES) \
  $(METAL_TB_PATCHES) flow/metal_eco.mk FORCE
	$(stamp_inputs)

$(METAL_DIR)/applied: $(METAL_DIR)/sources.sha256
	@rm -rf $(METAL_DIR)/rtl $(METAL_DIR)/tb
	@mkdir -p $(METAL_DIR)
	@cp -r rtl tb $(METAL_DIR)/
	@for patch in $(METAL_RTL_PATCHES) $(METAL_TB_PATCHES); do \
	  echo "metal eco sources: $$patch"; \
	  patch -s -p1 --no-backup-if-mismatch -d $(METAL_DIR) < $$patch || exit 1; \
	done
	@if find $(METAL_DIR) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "metal eco sources: a patch left rejects"; exit 1; fi
	@touch $@

metal-eco-sources: $(METAL_DIR)/applied
.PHONY: metal-eco-sources

# reference synthesis of each level from the patched copy, as the release
# synthesized it: the partition at the period, the top 10% below it
METAL_BANK_SYNTH_AIM ?= 1
METAL_TOP_SYNTH_AIM ?= 0.90

$(METAL_BANK_BUILD)/synth/sources.sha256: tools/tools.mk tools/synth.tcl flow/constraints/tce_bank.sdc \
  flow/metal_eco.mk $(METAL_DIR)/applied FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE $(METAL_DIR)/applied,$^) $(METAL_RTL_FILES) > $@.new
	@echo "aim $(METAL_BANK_SYNTH_AIM)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_BANK_BUILD)/synth/tce_bank.v: export SYNTH_AIM = $(METAL_BANK_SYNTH_AIM)
$(METAL_BANK_BUILD)/synth/tce_bank.v: $(METAL_BANK_BUILD)/synth/sources.sha256
	$(call synthesize_into,tce_bank,$(METAL_BANK_BUILD)/synth,$(METAL_RTL_FILES))

$(METAL_TOP_BUILD)/synth/sources.sha256: tools/tools.mk tools/synth.tcl flow/constraints/tce_top.sdc \
  flow/metal_eco.mk $(METAL_DIR)/applied FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE $(METAL_DIR)/applied,$^) $(METAL_RTL_FILES) > $@.new
	@echo "aim $(METAL_TOP_SYNTH_AIM)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_TOP_BUILD)/synth/tce_top.v: export SYNTH_AIM = $(METAL_TOP_SYNTH_AIM)
$(METAL_TOP_BUILD)/synth/tce_top.v: $(METAL_TOP_BUILD)/synth/sources.sha256
	$(call synthesize_into,tce_top,$(METAL_TOP_BUILD)/synth,$(METAL_RTL_FILES))

.PRECIOUS: $(METAL_BANK_BUILD)/synth/sources.sha256 $(METAL_TOP_BUILD)/synth/sources.sha256

tce_bank_$(METAL)-synth: metal-eco-sources
	@$(MAKE) --no-print-directory $(METAL_BANK_BUILD)/synth/tce_bank.v
tce_top_$(METAL)-synth: metal-eco-sources
	@$(MAKE) --no-print-directory $(METAL_TOP_BUILD)/synth/tce_top.v
.PHONY: tce_bank_$(METAL)-synth tce_top_$(METAL)-synth

# The base layouts are inputs only. Their absolute paths keep the base's
# stage rules from remaking them here.
metal_bank_start := $(abspath $(SPARE_BANK_BUILD))/finish
metal_top_start := $(abspath $(SPARE_TOP_BUILD))/finish
metal_bank_abstract := $(METAL_BANK_BUILD)/abstract
# the change resolved against each base netlist
$(METAL_BANK_BUILD)/patch/patch.tcl: $(metal_bank_start)/tce_bank.v $(metal_bank_start)/tce_bank.def flow/metal_eco/tce_bank.toml \
  flow/metal_eco/plan.py flow/metal_eco/netlist.py flow/metal_eco/liberty.py
	@mkdir -p $(@D)
	$(PYTHON) flow/metal_eco/plan.py --netlist $< --def $(metal_bank_start)/tce_bank.def --change flow/metal_eco/tce_bank.toml \
	  --liberty $(METAL_LIBERTY) --out $@ | tee $(@D)/plan.txt

$(METAL_TOP_BUILD)/patch/patch.tcl: $(metal_top_start)/tce_top.v $(metal_top_start)/tce_top.def flow/metal_eco/tce_top.toml \
  flow/metal_eco/plan.py flow/metal_eco/netlist.py flow/metal_eco/liberty.py
	@mkdir -p $(@D)
	$(PYTHON) flow/metal_eco/plan.py --netlist $< --def $(metal_top_start)/tce_top.def --change flow/metal_eco/tce_top.toml \
	  --liberty $(METAL_LIBERTY) --out $@ | tee $(@D)/plan.txt

# The ECO stage on each routed base: spares wired in, the touched nets
# routed with the rest held, their wires spliced into the layout, which is
# then checked, extracted and timed. Layers that the change must leave as
# they are, and the report checks, are given for each level.
metal_scripts := flow/metal_eco/connect.tcl flow/metal_eco/route.tcl flow/metal_eco/splice.py \
  flow/metal_eco/finish.tcl flow/metal_eco/report.py flow/metal_eco/layers.py flow/eco/procs.tcl \
  flow/common/platform.tcl
# The change routes on M2 to M4 (metal_eco_top_layer). The layers above
# keep every shape where no net that loses a pin had wire on them.
METAL_BANK_HELD ?= M6 V5
METAL_TOP_HELD ?=
METAL_TIME_LIMIT ?= 30m

# $(1) level, $(2) build folder, $(3) base folder, $(4) design, $(5) held layers
define metal_eco_stage
	@mkdir -p $(2)/finish
	METAL_ECO_LEVEL=$(1) METAL_ECO_START=$(3) METAL_ECO_BUILD=$(2) METAL_ECO_PATCH=$(2)/patch/patch.tcl \
	  timeout $(METAL_TIME_LIMIT) $(PNR) -exit flow/metal_eco/connect.tcl > $(2)/finish/connect_log.txt 2>&1 \
	  || { tail -n 30 $(2)/finish/connect_log.txt; exit 1; }
	$(PNR_LOG_CHECK) $(2)/finish/connect_log.txt
	METAL_ECO_LEVEL=$(1) METAL_ECO_BUILD=$(2) \
	  timeout $(METAL_TIME_LIMIT) $(PNR) -exit flow/metal_eco/route.tcl > $(2)/finish/route_log.txt 2>&1 \
	  || { tail -n 30 $(2)/finish/route_log.txt; exit 1; }
	$(PNR_LOG_CHECK) $(2)/finish/route_log.txt
	$(PYTHON) flow/metal_eco/splice.py --connected $(2)/finish/connected.def --routed $(2)/finish/routed_nets.def \
	  --touched $(2)/finish/touched.txt --out $(2)/finish/spliced.def
	METAL_ECO_LEVEL=$(1) METAL_ECO_BUILD=$(2) \
	  timeout $(METAL_TIME_LIMIT) $(PNR) -exit flow/metal_eco/finish.tcl > $(2)/finish/log.txt 2>&1 \
	  || { tail -n 30 $(2)/finish/log.txt; exit 1; }
	$(PNR_LOG_CHECK) $(2)/finish/log.txt
	cd flow/metal_eco && $(PYTHON) report.py --start $(3)/$(4).def --eco $(abspath $(2))/finish/$(4).def \
	  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --held $(5) --extra $(abspath $(2))/finish/assignment.txt $(abspath $(2))/finish/timing.txt \
	  --out $(abspath $(2))/finish/eco_report.txt
endef

$(METAL_BANK_BUILD)/finish/tce_bank.odb: export BANK_BUILD = $(METAL_BANK_BUILD)
$(METAL_BANK_BUILD)/finish/tce_bank.odb: export FLOW_GRADE = $(SPARE)
$(METAL_BANK_BUILD)/finish/tce_bank.odb: $(METAL_BANK_BUILD)/patch/patch.tcl $(metal_scripts) \
  flow/bank/settings.tcl flow/bank/settings_spare.tcl flow/constraints/tce_bank.sdc \
  $(metal_bank_start)/tce_bank.odb $(metal_bank_start)/tce_bank.spef
	$(call metal_eco_stage,bank,$(METAL_BANK_BUILD),$(metal_bank_start),tce_bank,$(METAL_BANK_HELD))

$(METAL_TOP_BUILD)/finish/tce_top.odb: export TOP_BUILD = $(METAL_TOP_BUILD)
$(METAL_TOP_BUILD)/finish/tce_top.odb: export TOP_SDC = flow/constraints/tce_top.sdc
$(METAL_TOP_BUILD)/finish/tce_top.odb: export BANK_LEF = $(metal_bank_abstract)/tce_bank.lef
$(METAL_TOP_BUILD)/finish/tce_top.odb: export BANK_LIB_SS = $(metal_bank_abstract)/tce_bank_SS.lib
$(METAL_TOP_BUILD)/finish/tce_top.odb: export BANK_LIB_FF = $(metal_bank_abstract)/tce_bank_FF.lib
$(METAL_TOP_BUILD)/finish/tce_top.odb: export BANK_LIB_TT = $(metal_bank_abstract)/tce_bank_TT.lib
$(METAL_TOP_BUILD)/finish/tce_top.odb: export FLOW_GRADE = $(SPARE)
$(METAL_TOP_BUILD)/finish/tce_top.odb: $(METAL_TOP_BUILD)/patch/patch.tcl $(metal_scripts) \
  flow/top/settings.tcl flow/top/settings_spare.tcl flow/constraints/tce_top.sdc \
  $(metal_top_start)/tce_top.odb $(metal_top_start)/tce_top.spef \
  $(metal_bank_abstract)/tce_bank.lef $(metal_bank_abstract)/tce_bank_SS.lib $(metal_bank_abstract)/tce_bank_FF.lib \
  $(metal_bank_abstract)/tce_bank_TT.lib
	$(call metal_eco_stage,top,$(METAL_TOP_BUILD),$(metal_top_start),tce_top,$(METAL_TOP_HELD))

$(METAL_BANK_BUILD)/finish/tce_bank.def $(METAL_BANK_BUILD)/finish/tce_bank.v $(METAL_BANK_BUILD)/finish/tce_bank.spef \
  $(metal_bank_abstract)/tce_bank.lef: $(METAL_BANK_BUILD)/finish/tce_bank.odb ;
$(METAL_TOP_BUILD)/finish/tce_top.def $(METAL_TOP_BUILD)/finish/tce_top.v \
  $(METAL_TOP_BUILD)/finish/tce_top.spef: $(METAL_TOP_BUILD)/finish/tce_top.odb ;

# partition GDS and timing views, each corner in a session of its own
$(METAL_BANK_BUILD)/finish/tce_bank.gds: $(METAL_BANK_BUILD)/finish/tce_bank.odb flow/scripts/merge_gds.py
	$(KLAYOUT) -zz -rd def_file=$(METAL_BANK_BUILD)/finish/tce_bank.def -rd lef_files="$(bank_lefs)" \
	  -rd gds_files="$(bank_gds)" -rd layer_map_file=$(bank_platform)/KLayout/asap7.lyt \
	  -rd out_file=$@ -r flow/scripts/merge_gds.py > $(METAL_BANK_BUILD)/finish/gds_log.txt 2>&1 \
	  || { tail -n 20 $(METAL_BANK_BUILD)/finish/gds_log.txt; exit 1; }

$(metal_bank_abstract)/tce_bank_%.lib: $(METAL_BANK_BUILD)/finish/tce_bank.odb flow/bank/timing_view.tcl $(bank_sdc)
	@mkdir -p $(@D)
	VIEW_CORNER=$* SIGNOFF_MODE=func PORT_DRIVERS=0 BANK_BUILD=$(METAL_BANK_BUILD) FLOW_GRADE=$(SPARE) \
	  $(PNR) -exit flow/bank/timing_view.tcl > $(@D)/view_$*_log.txt 2>&1 \
	  || { tail -n 20 $(@D)/view_$*_log.txt; exit 1; }

# top GDS with the ECO partition's
metal_top_lefs := $(filter-out $(abspath $(BANK_LEF)),$(top_lefs)) $(abspath $(metal_bank_abstract)/tce_bank.lef)
metal_top_gds := $(filter-out $(BANK_GDS),$(top_gds)) $(METAL_BANK_BUILD)/finish/tce_bank.gds
$(METAL_TOP_BUILD)/finish/tce_top.gds: $(METAL_TOP_BUILD)/finish/tce_top.odb $(METAL_BANK_BUILD)/finish/tce_bank.gds \
  flow/scripts/merge_gds.py
	$(KLAYOUT) -zz -rd def_file=$(METAL_TOP_BUILD)/finish/tce_top.def -rd lef_files="$(metal_top_lefs)" \
	  -rd gds_files="$(metal_top_gds)" -rd layer_map_file=$(top_platform)/KLayout/asap7.lyt \
	  -rd out_file=$@ -r flow/scripts/merge_gds.py > $(METAL_TOP_BUILD)/finish/gds_log.txt 2>&1 \
	  || { tail -n 20 $(METAL_TOP_BUILD)/finish/gds_log.txt; exit 1; }

tce_bank_$(METAL)-layout: metal-eco-sources
	@$(MAKE) --no-print-directory $(METAL_BANK_BUILD)/finish/tce_bank.gds \
	  $(foreach corner,SS FF TT,$(metal_bank_abstract)/tce_bank_$(corner).lib)
tce_top_$(METAL)-layout: metal-eco-sources
	@$(MAKE) --no-print-directory $(METAL_TOP_BUILD)/finish/tce_top.gds
.PHONY: tce_bank_$(METAL)-layout tce_top_$(METAL)-layout

# hand-off views of the ECO build, as the release's, each folder with a
# checksum list of its own
metal_abstract_bank_views := tce_bank.lef $(foreach corner,SS FF TT,tce_bank_$(corner).lib) \
  $(foreach mode,func shift,tce_bank_$(mode).sdc)
metal_abstract_top_views := tce_top.lef $(foreach corner,SS FF TT,tce_top_$(corner).lib) \
  $(foreach mode,func shift,tce_top_$(mode).sdc)
metal_handoff_files := $(addprefix $(METAL_HANDOFF_BANK)/,tce_bank.gds $(metal_abstract_bank_views) tce_bank.v tce_bank.spef) \
  $(addprefix $(METAL_HANDOFF_TOP)/,tce_top.gds $(metal_abstract_top_views) tce_top.v tce_top.spef)
metal_top_abstract := $(METAL_TOP_BUILD)/abstract
metal_view_env = TOP_BUILD=$(METAL_TOP_BUILD) TOP_SDC=flow/constraints/tce_top.sdc FLOW_GRADE=$(SPARE) \
  BANK_LEF=$(metal_bank_abstract)/tce_bank.lef BANK_LIB_SS=$(metal_bank_abstract)/tce_bank_SS.lib \
  BANK_LIB_FF=$(metal_bank_abstract)/tce_bank_FF.lib BANK_LIB_TT=$(metal_bank_abstract)/tce_bank_TT.lib

$(metal_bank_abstract)/tce_bank_%.sdc: $(METAL_BANK_BUILD)/finish/tce_bank.odb flow/scripts/mode_sdc.tcl $(bank_sdc)
	VIEW_LEVEL=tce_bank SIGNOFF_MODE=$* BANK_BUILD=$(METAL_BANK_BUILD) FLOW_GRADE=$(SPARE) \
	  $(PNR) -exit flow/scripts/mode_sdc.tcl > $(@D)/sdc_$*_log.txt 2>&1 || { tail -n 20 $(@D)/sdc_$*_log.txt; exit 1; }
	$(PNR_LOG_CHECK) $(@D)/sdc_$*_log.txt

$(metal_top_abstract)/tce_top_%.lib: $(METAL_TOP_BUILD)/finish/tce_top.odb flow/top/views.tcl flow/constraints/tce_top.sdc
	@mkdir -p $(@D)
	$(metal_view_env) VIEW_CORNER=$* SIGNOFF_MODE=func PORT_DRIVERS=0 $(PNR) -exit flow/top/views.tcl \
	  > $(@D)/view_$*_log.txt 2>&1 || { tail -n 20 $(@D)/view_$*_log.txt; exit 1; }

$(metal_top_abstract)/tce_top.lef: $(metal_top_abstract)/tce_top_SS.lib ;

$(metal_top_abstract)/tce_top_%.sdc: $(METAL_TOP_BUILD)/finish/tce_top.odb flow/scripts/mode_sdc.tcl flow/constraints/tce_top.sdc
	@mkdir -p $(@D)
	$(metal_view_env) VIEW_LEVEL=tce_top SIGNOFF_MODE=$* $(PNR) -exit flow/scripts/mode_sdc.tcl \
	  > $(@D)/sdc_$*_log.txt 2>&1 || { tail -n 20 $(@D)/sdc_$*_log.txt; exit 1; }
	$(PNR_LOG_CHECK) $(@D)/sdc_$*_log.txt

$(addprefix $(METAL_HANDOFF_BANK)/,$(metal_abstract_bank_views)): $(METAL_HANDOFF_BANK)/%: $(metal_bank_abstract)/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(METAL_HANDOFF_BANK)/,tce_bank.v tce_bank.spef): $(METAL_HANDOFF_BANK)/%: $(METAL_BANK_BUILD)/finish/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(METAL_HANDOFF_TOP)/,$(metal_abstract_top_views)): $(METAL_HANDOFF_TOP)/%: $(metal_top_abstract)/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(METAL_HANDOFF_TOP)/,tce_top.v tce_top.spef): $(METAL_HANDOFF_TOP)/%: $(METAL_TOP_BUILD)/finish/%
	@mkdir -p $(@D)
	cp $< $@

$(METAL_HANDOFF_BANK)/tce_bank.gds: $(METAL_BANK_BUILD)/finish/tce_bank.gds $(METAL_BANK_BUILD)/finish/tce_bank.def \
  $(metal_bank_abstract)/tce_bank.lef flow/scripts/handoff_gds.py flow/scripts/check_gds.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -rd in_file=$< -rd out_file=$@ -rd top_cell=tce_bank -r flow/scripts/handoff_gds.py
	$(KLAYOUT) -zz -rd gds_file=$@ -rd def_file=$(METAL_BANK_BUILD)/finish/tce_bank.def \
	  -rd lef_file=$(metal_bank_abstract)/tce_bank.lef -r flow/scripts/check_gds.py || { rm -f $@; exit 1; }

$(METAL_HANDOFF_TOP)/tce_top.gds: $(METAL_TOP_BUILD)/finish/tce_top.gds $(METAL_TOP_BUILD)/finish/tce_top.def \
  $(metal_top_abstract)/tce_top.lef $(METAL_BANK_BUILD)/finish/tce_bank.def flow/scripts/handoff_gds.py flow/scripts/check_gds.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -rd in_file=$< -rd out_file=$@ -rd top_cell=tce_top -r flow/scripts/handoff_gds.py
	$(KLAYOUT) -zz -rd gds_file=$@ -rd def_file=$(METAL_TOP_BUILD)/finish/tce_top.def \
	  -rd lef_file=$(metal_top_abstract)/tce_top.lef -rd block=tce_bank \
	  -rd block_def=$(METAL_BANK_BUILD)/finish/tce_bank.def -r flow/scripts/check_gds.py || { rm -f $@; exit 1; }

metal-eco-views: metal-eco-sources
	@$(MAKE) --no-print-directory $(metal_handoff_files)
	@missing=0; \
	for file in $(metal_handoff_files); do \
	  test -s $$file || { echo "metal eco views: $$file is missing or empty"; missing=1; }; \
	done; \
	test $$missing -eq 0
	@cd $(METAL_HANDOFF_BANK) && sha256sum tce_bank.gds $(metal_abstract_bank_views) tce_bank.v tce_bank.spef > SHA256SUMS
	@cd $(METAL_HANDOFF_TOP) && sha256sum tce_top.gds $(metal_abstract_top_views) tce_top.v tce_top.spef > SHA256SUMS
	@ls -l $(metal_handoff_files)
.PHONY: metal-eco-views
