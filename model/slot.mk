# the cycle model of slot allocation against traced random runs of the
# released RTL (one round) and of the patched RTL (hold in the rounds, ports in order of their last grant)
SLOT_MODEL_DIR ?= build/model
slot_model_bench = tb/cells/*.sv $(CHECK_MEMORY_MODELS) tb/tce_tb_pkg.sv tb/tce_tb.sv model/slot_hold_probe.sv

$(SLOT_MODEL_DIR)/random_%.log: FORCE
	@mkdir -p $(@D)
	@$(SIM_FOUR_STATE) $(call sim_top,tce_tb) $(if $(filter eco,$*),$(ECO_RTL_FILES),$(RTL_FILES)) $(wildcard $(slot_model_bench)) \
	  +test=random +seed=1 +trace > $@ 2>&1 && test "$$(tail -n 1 $@)" = "BENCH PASS" \
	  || { tail -n 5 $@; echo "slot model: the traced random run of $* fails"; exit 1; }

model-slot: $(SLOT_MODEL_DIR)/random_release.log eco-sources
	$(MAKE) --no-print-directory $(SLOT_MODEL_DIR)/random_eco.log
	$(PYTHON) model/slot_model.py $(SLOT_MODEL_DIR)/random_release.log --match-rule single
	$(PYTHON) model/slot_model.py $(SLOT_MODEL_DIR)/random_eco.log --match-rule ordered --rule ordered --seeds 2
.PHONY: model-slot
