# the rules here must not take the including makefile's default goal
tools_default_goal := $(.DEFAULT_GOAL)

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
LEC ?= eqcheck

# stops a layout stage on constraints that match nothing
PNR_LOG_CHECK = sh tools/check_log.sh

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# slow corner libraries, memories last because the first library sets the units
ASAP7_LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_libraries = $(foreach vt,$1, \
  $(ASAP7_LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIBRARY_DIR)/fakeram_256x128.lib \
  $(ASAP7_LIBRARY_DIR)/fakeram_256x64.lib
SYNTH_VT ?= RVT LVT
LIBERTY_FILES = $(call asap7_libraries,$(SYNTH_VT))

# A stamp's time moves only when the content of its inputs changes, so that
# a stage is remade on an edit and not on a touch. The new list is written
# under the shell's own number, since checks side by side stamp the same
# sources.
define stamp_inputs
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

FORCE:
.PHONY: FORCE

# synthesis
# The netlist is built for mission mode. The test controls keep their logic
# under case analysis, only their timing is cut.
define synthesize
	@echo "synthesis of $1, log in build/$1/synth/synth.log"
	@rm -rf build/$1/synth/stages build/$1/synth/$1.v
	@SIGNOFF_MODE=func LIBERTY_FILES='$(LIBERTY_FILES)' $(SYNTH) tools/synth.tcl $1 build/$1/synth flow/constraints/$1.sdc $(RTL_FILES) \
	  > build/$1/synth/synth.log 2>&1 || { tail -n 30 build/$1/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" build/$1/synth/synth.log
	@cat build/$1/synth/vt_share.txt
endef

# synthesis of a level from other sources into another folder, for an ECO or
# a speed grade; $4 names other constraints than the level's own
define synthesize_into
	@echo "synthesis of $1 into $2, log in $2/synth.log"
	@rm -rf $2/stages $2/$1.v
	@mkdir -p $2
	@SIGNOFF_MODE=func LIBERTY_FILES='$(LIBERTY_FILES)' $(SYNTH) tools/synth.tcl $1 $2 $(or $4,flow/constraints/$1.sdc) $3 \
	  > $2/synth.log 2>&1 || { tail -n 30 $2/synth.log; exit 1; }
	@grep -h "FLOW-040" $2/synth.log
	@cat $2/vt_share.txt
endef

build/tce_bank/synth/sources.sha256: tools/tools.mk tools/synth.tcl flow/constraints/tce_bank.sdc $(RTL_FILES) FORCE
	$(stamp_inputs)

build/tce_bank/synth/tce_bank.v: build/tce_bank/synth/sources.sha256
	$(call synthesize,tce_bank)

build/tce_top/synth/sources.sha256: tools/tools.mk tools/synth.tcl flow/constraints/tce_top.sdc $(RTL_FILES) FORCE
	$(stamp_inputs)

build/tce_top/synth/tce_top.v: build/tce_top/synth/sources.sha256
	$(call synthesize,tce_top)

synth-bank: build/tce_bank/synth/tce_bank.v
synth-top: build/tce_top/synth/tce_top.v
.PHONY: synth-bank synth-top

# equivalence
# The netlist is proved against the RTL with scan_en held low. scan_out is
# taken off both sides, because the RTL ties it low and the chains drive it,
# and cells without a logic view are left out of the netlist's copy.
# The checker refuses paths through links, and build/ is one, so it runs in
# the real folder.
LEC_NETLIST ?= build/tce_bank/place/tce_bank.v
LEC_SYNTH_DIR ?= build/tce_bank/synth
LEC_DIR ?= $(LEC_SYNTH_DIR)/lec
comma := ,
empty :=
space := $(empty) $(empty)
# layout may take cells of any threshold voltage
LEC_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(call asap7_libraries,RVT LVT SLVT))))

lec-bank: $(LEC_NETLIST) $(LEC_SYNTH_DIR)/tce_bank.v
	@echo "equivalence of $(LEC_NETLIST), log in $(LEC_DIR)/run.log"
	@rm -rf $(LEC_DIR)
	@mkdir -p $(LEC_DIR)/in
	@$(SYNTH) ref --top tce_bank $(addprefix --lib ,$(LIBERTY_FILES)) --remove-port scan_out \
	  --findings $(LEC_DIR)/in/reference.found -o $(LEC_DIR)/in/reference.v $(RTL_FILES) \
	  > $(LEC_DIR)/reference.log 2>&1 || { cat $(LEC_DIR)/reference.log; exit 1; }
	@python3 tools/eqcheck/prepare_netlist.py tce_bank $(LEC_NETLIST) $(LEC_DIR)/in/tce_bank.v \
	  --remove-port scan_out --drop-cell 'TAPCELL_*' --drop-cell 'FILLER*' --drop-cell 'DECAP*'
	@cp -r $(LEC_SYNTH_DIR)/stages $(LEC_DIR)/in/stages
	@sed "s|@LIBERTY_FILES@|$(LEC_LIBERTY)|" tools/eqcheck/tce_bank.yaml.in > $(LEC_DIR)/tce_bank.yaml
	@cd $$(realpath $(LEC_DIR)) && $(LEC) --config tce_bank.yaml > run.log 2>&1 || { tail -n 30 run.log; exit 1; }
	@grep -h "Verdict" $(LEC_DIR)/run.log

.PHONY: lec-bank

.DEFAULT_GOAL := $(tools_default_goal)
