SURVIVORS_DIR ?= build/survivors
SURVIVORS_TIMEOUT ?= 600
CROSSING_RESET_SEEDS ?= 40
YOSYS ?= yosys
VERILATOR ?= verilator
PYTHON ?= python3

survivors_sources := tests/survivors/cell_boxes.v tests/survivors/add_hold_check.py \
  tests/survivors/idle_gate_hold.ys tests/survivors/crossing_reset_diff.sv tests/survivors/bank_port_driver.sv \
  tests/survivors/ring_read_trace.sv tests/survivors/list_access_diff.sv tests/survivors/survivors.mk

# $(1) source, $(2) copy, $(3) sed script, $(4) lines the edit must change
define survivors_edit
	@mkdir -p $(dir $(2))
	@sed $(3) $(1) > $(2)
	@changed=$$(diff $(1) $(2) | grep -c '^>'); test "$$changed" = $(4) \
	  || { echo "survivors: the edit of $(1) changed $$changed lines, not $(4)"; exit 1; }
endef

# idle partition and root clock gate

idle_gate_read_options := --top tce_bank -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing \
  --ignore-assertions --unroll-limit 100000

# $(1) RTL folder, $(2) output folder; the status file holds the exit code
define idle_gate_run
	@rm -rf $(2)
	@mkdir -p $(2)
	@start=$$(date +%s); \
	timeout $(SURVIVORS_TIMEOUT) $(YOSYS) -q -l $(2)/read.log -p "read_verilog -sv -lib tests/survivors/cell_boxes.v; \
	  read_slang $(idle_gate_read_options) -I$(1) $(addprefix $(1)/,$(notdir $(LP_RTL_FILES))); \
	  setattr -unset keep_hierarchy -unset keep; setattr -mod -unset keep_hierarchy -unset keep; \
	  proc; flatten; chformal -remove; delete t:\$$print t:\$$scopeinfo; async2sync; dffunmap; opt_clean; \
	  write_rtlil $(2)/bank.il" > /dev/null \
	&& $(PYTHON) tests/survivors/add_hold_check.py $(2)/bank.il $(2)/bank_hold.il > $(2)/registers.log \
	&& timeout $(SURVIVORS_TIMEOUT) $(YOSYS) -l $(2)/hold.log -p "read_verilog -sv -lib tests/survivors/cell_boxes.v; \
	  read_rtlil $(2)/bank_hold.il; hierarchy -top tce_bank; script tests/survivors/idle_gate_hold.ys" > /dev/null 2>&1; \
	echo $$? > $(2)/status; \
	echo "idle gate proof: $(1) ran $$(( $$(date +%s) - start )) s"
	@cat $(2)/registers.log 2>/dev/null || true
	@grep -h "idle gate step\|SAT .*finished\|ERROR" $(2)/hold.log 2>/dev/null || true
endef

.PHONY: lp-idle-gate-proof lp-idle-gate-proof-bad

# A partition whose own activity terms are low keeps every register behind
# the root gate and behind an open second gate, and enables no macro, so a
# root gate that never closes changes nothing (partition mutant 99, top 97).
lp-idle-gate-proof: lp-sources
	$(call idle_gate_run,$(LP_DIR)/rtl,$(SURVIVORS_DIR)/idle_gate)
	@test "$$(cat $(SURVIVORS_DIR)/idle_gate/status)" = 0 \
	  && test "$$(grep -c 'SAT proof finished - no model found: SUCCESS!' $(SURVIVORS_DIR)/idle_gate/hold.log)" = 3 \
	  && grep -q 'SAT solving finished - model found:' $(SURVIVORS_DIR)/idle_gate/hold.log \
	  && ! grep -q 'FAIL\|ERROR' $(SURVIVORS_DIR)/idle_gate/hold.log \
	  || { echo "idle gate proof: the hold is not proved, see $(SURVIVORS_DIR)/idle_gate"; exit 1; }
	@echo "idle gate proof: a partition without activity keeps its state"

# A bank whose hold_seen loads the inverse of hold changes state behind a
# closed root gate, and the hold step must find it.
idle_gate_bad := $(SURVIVORS_DIR)/idle_gate_bad
lp-idle-gate-proof-bad: lp-sources
	@rm -rf $(idle_gate_bad)/rtl
	@mkdir -p $(idle_gate_bad)/rtl
	@cp $(LP_RTL_FILES) $(idle_gate_bad)/rtl/
	$(call survivors_edit,$(LP_DIR)/rtl/tce_bank.sv,$(idle_gate_bad)/rtl/tce_bank.sv,-e 's/hold_seen <= hold;/hold_seen <= !hold;/',1)
	$(call idle_gate_run,$(idle_gate_bad)/rtl,$(idle_gate_bad)/run)
	@if test "$$(cat $(idle_gate_bad)/run/status)" = 0; then \
	  echo "idle gate proof: the bad bank is proved, so the check is void"; exit 1; fi
	@sed -n '/idle gate step: hold/,$$p' $(idle_gate_bad)/run/hold.log | grep -q 'SAT proof finished - model found: FAIL!' \
	  || { echo "idle gate proof: the bad bank does not fail the hold step"; exit 1; }
	@echo "idle gate proof: the bad bank fails the hold step, as it must"

# core reset of the ring half of the register crossing

crossing_reset_dir := $(SURVIVORS_DIR)/crossing_reset
crossing_reset_sync := $(crossing_reset_dir)/tce_sync_core_reset_dropped.sv

# the core reset term of u_core_rst_sync's first stage stuck at 0
$(crossing_reset_sync): $(LP_DIR)/applied $(survivors_sources)
	$(call survivors_edit,$(LP_DIR)/rtl/tce_sync.sv,$@,\
	  -e 's/^module tce_sync /module tce_sync_core_reset_dropped /' -e "s/first_stage <= async_in;/first_stage <= 1'b0;/",2)

$(crossing_reset_dir)/mutant/tce_ring_node_mutant.sv: $(LP_DIR)/applied $(survivors_sources)
	$(call survivors_edit,$(LP_DIR)/rtl/tce_ring_node.sv,$@,\
	  -e 's/^module tce_ring_node /module tce_ring_node_mutant /' -e 's/tce_sync \(.*\) u_core_rst_sync/tce_sync_core_reset_dropped \1 u_core_rst_sync/',2)

# partition mutant 93, which samples the core register while acknowledge is high
$(crossing_reset_dir)/bad/tce_ring_node_mutant.sv: $(LP_DIR)/applied $(survivors_sources)
	$(call survivors_edit,$(LP_DIR)/rtl/tce_ring_node.sv,$@,\
	  -e 's/^module tce_ring_node /module tce_ring_node_mutant /' -e 's/request_seen && !acknowledge/request_seen \&\& acknowledge/',2)

# $(1) case (mutant or bad)
define crossing_reset_build
$(crossing_reset_dir)/$(1)/obj/Vcrossing_reset_diff: $(crossing_reset_dir)/$(1)/tce_ring_node_mutant.sv $(crossing_reset_sync)
	@rm -rf $$(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir $$(@D) \
	  --top-module crossing_reset_diff $(LP_DIR)/tb/cells/AO22x1_ASAP7_75t_R.sv $(LP_DIR)/rtl/tce_reset_sync.sv \
	  $(LP_DIR)/rtl/tce_sync.sv $(LP_DIR)/rtl/tce_ring_node.sv $(crossing_reset_sync) $$< \
	  tests/survivors/crossing_reset_diff.sv > $(crossing_reset_dir)/$(1)/build.log 2>&1 \
	  || { tail -n 20 $(crossing_reset_dir)/$(1)/build.log; exit 1; }
endef
$(eval $(call crossing_reset_build,mutant))
$(eval $(call crossing_reset_build,bad))

# $(1) case, $(2) seeds; one summary line a seed in $(crossing_reset_dir)/$(1)/runs.log
define crossing_reset_run
	@rm -f $(crossing_reset_dir)/$(1)/runs.log
	@start=$$(date +%s); \
	for seed in $$(seq 1 $(2)); do \
	  timeout 60 $(crossing_reset_dir)/$(1)/obj/Vcrossing_reset_diff +seed=$$seed > $(crossing_reset_dir)/$(1)/seed_$$seed.log 2>&1; \
	  echo "exit $$?" >> $(crossing_reset_dir)/$(1)/seed_$$seed.log; \
	  grep -h '^DIFF seed ' $(crossing_reset_dir)/$(1)/seed_$$seed.log >> $(crossing_reset_dir)/$(1)/runs.log \
	    || echo "seed $$seed: no summary" >> $(crossing_reset_dir)/$(1)/runs.log; \
	done; \
	echo "crossing reset simulation: $(1), $(2) seeds ran $$(( $$(date +%s) - start )) s"
endef

.PHONY: lp-crossing-reset-sim lp-crossing-reset-sim-bad

# The released ring node and partition mutant 0 side by side under random
# frames and resets, with no difference at any output. Every seed must end
# with its summary line, its 4,000 frames and an exit code of 0.
lp-crossing-reset-sim: lp-sources $(crossing_reset_dir)/mutant/obj/Vcrossing_reset_diff
	$(call crossing_reset_run,mutant,$(CROSSING_RESET_SEEDS))
	@awk -v seeds=$(CROSSING_RESET_SEEDS) ' \
	  /^DIFF seed / { runs++; frames += $$5; resets += $$7; ring += $$9; if ($$5 != 4000 || $$11 != 0) bad++ } \
	  /no summary/ { bad++ } \
	  END { printf "crossing reset simulation: %d seeds, %d frames, %d core resets, %d ring resets, %d seeds with differences\n", \
	    runs, frames, resets, ring, bad; exit !(runs == seeds && bad == 0) }' $(crossing_reset_dir)/mutant/runs.log \
	  || { echo "crossing reset simulation: see $(crossing_reset_dir)/mutant"; exit 1; }
	@test "$$(grep -h '^exit' $(crossing_reset_dir)/mutant/seed_*.log | sort -u)" = "exit 0" \
	  || { echo "crossing reset simulation: a seed did not end cleanly"; exit 1; }
	@echo "crossing reset simulation: the mutant's outputs equal the released node's"

# A node that samples the core register while acknowledge is high must show
# differences with the first seed.
lp-crossing-reset-sim-bad: lp-sources $(crossing_reset_dir)/bad/obj/Vcrossing_reset_diff
	$(call crossing_reset_run,bad,1)
	@awk '/^DIFF seed 1 / && $$11 > 0 { found = 1; print "crossing reset simulation: bad node, " $$11 " differences" } \
	  END { exit !found }' $(crossing_reset_dir)/bad/runs.log \
	  || { echo "crossing reset simulation: the bad node shows no difference, so the check is void"; exit 1; }

# the same two nodes by proof

CROSSING_RESET_SBY ?= tests/survivors/crossing_reset_proof.sby
CROSSING_RESET_PROOF_TIMEOUT ?= 1800
SBY ?= sby
crossing_proof_dir := $(SURVIVORS_DIR)/crossing_reset_proof

# $(1) task
define crossing_proof_run
	@mkdir -p $(crossing_proof_dir)
	@start=$$(date +%s); \
	timeout $(CROSSING_RESET_PROOF_TIMEOUT) $(SBY) -f --prefix $(crossing_proof_dir)/run $(CROSSING_RESET_SBY) $(1) \
	  > $(crossing_proof_dir)/$(1).log 2>&1; \
	echo $$? > $(crossing_proof_dir)/$(1).status; \
	echo "crossing reset proof: $(1) ran $$(( $$(date +%s) - start )) s"
	@grep -h "summary:   \|DONE" $(crossing_proof_dir)/$(1).log | sed 's/^SBY [0-9:]* \[[^]]*\] //' || true
endef

.PHONY: lp-crossing-reset-proof lp-crossing-reset-proof-bad

# Every output of the released node equals partition mutant 0's under the
# reset rules, by PDR on a miter of both nodes with both clocks free. Nothing
# short of a proof passes, and the model must hold the mutated synchronizer
# and all seven output comparisons.
lp-crossing-reset-proof: lp-sources $(crossing_reset_sync) $(crossing_reset_dir)/mutant/tce_ring_node_mutant.sv
	$(call crossing_proof_run,proof)
	@test "$$(cat $(crossing_proof_dir)/proof.status)" = 0 \
	  && grep -q "DONE (PASS, rc=0)" $(crossing_proof_dir)/proof.log \
	  && grep -q "engine_0 (abc pdr) returned PASS" $(crossing_proof_dir)/proof.log \
	  || { echo "crossing reset proof: the nodes are not proved equal, see $(crossing_proof_dir)/proof.log"; exit 1; }
	@grep -q '^module .*tce_sync_core_reset_dropped' $(crossing_proof_dir)/run_proof/model/design.il \
	  || { echo "crossing reset proof: the mutated synchronizer is missing from the model"; exit 1; }
	@test "$$(grep -c 'FLAVOR "assert"' $(crossing_proof_dir)/run_proof/model/design.il)" = 7 \
	  || { echo "crossing reset proof: the model lacks the output comparisons"; exit 1; }
	@echo "crossing reset proof: partition mutant 0 has the released node's outputs"

# Partition mutant 93's node against the released one must end in a trace.
lp-crossing-reset-proof-bad: lp-sources $(crossing_reset_sync) $(crossing_reset_dir)/bad/tce_ring_node_mutant.sv
	$(call crossing_proof_run,bad)
	@if test "$$(cat $(crossing_proof_dir)/bad.status)" = 0; then \
	  echo "crossing reset proof: the bad node is proved equal, so the check is void"; exit 1; fi
	@grep -q "DONE (FAIL, rc=2)" $(crossing_proof_dir)/bad.log \
	  && grep -q "failed assertion crossing_reset_miter\." $(crossing_proof_dir)/bad.log \
	  && test -s $(crossing_proof_dir)/run_bad/engine_0/trace.vcd \
	  || { echo "crossing reset proof: the bad node ends without a trace"; exit 1; }
	@echo "crossing reset proof: the bad node fails with a trace, as it must"

# $(1) bench binary, $(2) folder, $(3) seeds, $(4) plusargs, $(5) tag of the summary line;
# one summary line a seed in $(2)/runs.log
define survivors_seeds
	@rm -f $(2)/runs.log $(2)/seed_*.log
	@start=$$(date +%s); \
	for seed in $$(seq 1 $(3)); do \
	  timeout 60 $(1) +seed=$$seed $(4) > $(2)/seed_$$seed.log 2>&1; \
	  echo "exit $$?" >> $(2)/seed_$$seed.log; \
	  grep -h '^$(5) seed ' $(2)/seed_$$seed.log >> $(2)/runs.log || echo "seed $$seed: no summary" >> $(2)/runs.log; \
	done; \
	echo "$(notdir $(1)): $(3) seeds ran $$(( $$(date +%s) - start )) s"
endef

# response reloads of the ring node

RING_READ_SEEDS ?= 20
RING_READ_FRAMES ?= 400
ring_read_dir := $(SURVIVORS_DIR)/ring_read

# partition mutant 93: the response loads while acknowledge is high
$(ring_read_dir)/mutant/tce_ring_node_mutant.sv: $(LP_DIR)/applied $(survivors_sources)
	$(call survivors_edit,$(LP_DIR)/rtl/tce_ring_node.sv,$@,-e 's/^module tce_ring_node /module tce_ring_node_mutant /' \
	  -e 's/request_seen && !acknowledge/request_seen \&\& acknowledge/',2)

# a node that never loads the response once the core is ready, so a read
# returns the previous access's answer
$(ring_read_dir)/bad/tce_ring_node_mutant.sv: $(LP_DIR)/applied $(survivors_sources)
	$(call survivors_edit,$(LP_DIR)/rtl/tce_ring_node.sv,$@,-e 's/^module tce_ring_node /module tce_ring_node_mutant /' \
	  -e 's/!acknowledge && core_ready;/!acknowledge \&\& !core_ready;/',2)

$(ring_read_dir)/%/tce_bank_mutant.sv: $(LP_DIR)/applied $(survivors_sources)
	$(call survivors_edit,$(LP_DIR)/rtl/tce_bank.sv,$@,-e 's/^module tce_bank$$/module tce_bank_mutant/' \
	  -e 's/tce_ring_node #/tce_ring_node_mutant #/',2)

# $(1) bench, $(2) folder, $(3) mutated module; the bank copy places it
define survivors_bank_build
$(2)/obj/V$(1): $(2)/$(3).sv $(2)/tce_bank_mutant.sv tests/survivors/bank_port_driver.sv tests/survivors/$(1).sv
	@rm -rf $$(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir $$(@D) \
	  --top-module $(1) $(LP_DIR)/tb/cells/AO22x1_ASAP7_75t_R.sv $(LP_DIR)/tb/cells/ICGx1_ASAP7_75t_R.sv \
	  $(LP_DIR)/tb/tce_sram_fault_pkg.sv $(LP_DIR)/tb/fakeram_256x128.sv $(LP_DIR)/tb/fakeram_256x64.sv \
	  $(filter %_pkg.sv,$(LP_RTL_FILES)) $(filter-out %_pkg.sv,$(LP_RTL_FILES)) $$^ \
	  > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
endef
$(eval $(call survivors_bank_build,ring_read_trace,$(ring_read_dir)/mutant,tce_ring_node_mutant))
$(eval $(call survivors_bank_build,ring_read_trace,$(ring_read_dir)/bad,tce_ring_node_mutant))

.PHONY: lp-survivor93-trace lp-survivor93-trace-bad

# Partition mutant 93 against the build's bank under ring reads of steady
# core registers. Every output must be equal over every seed, and the mutant
# must reload the response while acknowledge is high, which the released
# node never does. Seed 1 prints the trace of its first two reads of
# fire_count or free_count.
lp-survivor93-trace: lp-sources $(ring_read_dir)/mutant/obj/Vring_read_trace
	$(call survivors_seeds,$(ring_read_dir)/mutant/obj/Vring_read_trace,$(ring_read_dir)/mutant,$(RING_READ_SEEDS),+frames=$(RING_READ_FRAMES) +trace=2,RING)
	@grep -h '^TRACE' $(ring_read_dir)/mutant/seed_1.log || true
	@awk -v seeds=$(RING_READ_SEEDS) -v frames=$(RING_READ_FRAMES) ' \
	  /^RING seed / { runs++; total += $$5; reads += $$7; samples += $$9; reloaded += $$11; hazard += $$13; \
	    released += $$15; mutant += $$17; if ($$5 < frames || $$19 != 0) bad++ } \
	  /no summary/ { bad++ } \
	  END { printf "survivor 93: %d seeds, %d frames, %d core reads, %d responses taken, %d after a reload, %d reloaded within one clk period\n", \
	      runs, total, reads, samples, reloaded, hazard; \
	    printf "survivor 93: loads with acknowledge high, released %d, mutant %d, %d seeds with differences\n", released, mutant, bad; \
	    exit !(runs == seeds && bad == 0 && released == 0 && mutant > 0 && reloaded > 0) }' $(ring_read_dir)/mutant/runs.log \
	  || { echo "survivor 93: the outputs differ or no reload was seen, see $(ring_read_dir)/mutant"; exit 1; }
	@test "$$(grep -h '^exit' $(ring_read_dir)/mutant/seed_*.log | sort -u)" = "exit 0" \
	  || { echo "survivor 93: a seed did not end cleanly"; exit 1; }
	@echo "survivor 93: the mutant reloads the response while acknowledge is high, with the released bank's outputs"

# A node that keeps its old response must show differences with seed 1 and
# no reload, so both halves of the check can fail.
lp-survivor93-trace-bad: lp-sources $(ring_read_dir)/bad/obj/Vring_read_trace
	$(call survivors_seeds,$(ring_read_dir)/bad/obj/Vring_read_trace,$(ring_read_dir)/bad,1,+frames=$(RING_READ_FRAMES),RING)
	@awk '/^RING seed 1 / { print "survivor 93: bad node, " $$21 " frames with other data, " $$19 " differences, " $$17 " reloads"; \
	    if ($$19 > 0 && $$17 == 0) found = 1 } \
	  END { exit !found }' $(ring_read_dir)/bad/runs.log \
	  || { echo "survivor 93: the bad node passes, so the check is void"; exit 1; }

# extra trigger reads of the list manager

LIST_ACCESS_SEEDS ?= 20
LIST_ACCESS_CYCLES ?= 200000
list_access_dir := $(SURVIVORS_DIR)/list_access

# top mutant 95: access_valid high in every state that does not drive it
$(list_access_dir)/mutant/tce_list_manager_mutant.sv: $(LP_DIR)/applied $(survivors_sources)
	$(call survivors_edit,$(LP_DIR)/rtl/tce_list_manager.sv,$@,-e 's/^module tce_list_manager$$/module tce_list_manager_mutant/' \
	  -e "s/^    access_valid       = 1'b0;/    access_valid       = 1'b1;/",2)

# the predecessor write made a read, so an entry appended behind the head is lost
$(list_access_dir)/bad/tce_list_manager_mutant.sv: $(LP_DIR)/applied $(survivors_sources)
	$(call survivors_edit,$(LP_DIR)/rtl/tce_list_manager.sv,$@,-e 's/^module tce_list_manager$$/module tce_list_manager_mutant/' \
	  -e "/STATE_WRITE_PREDECESSOR: begin/{n;n;s/access_write = 1'b1;/access_write = 1'b0;/}",2)

$(list_access_dir)/%/tce_bank_mutant.sv: $(LP_DIR)/applied $(survivors_sources)
	$(call survivors_edit,$(LP_DIR)/rtl/tce_bank.sv,$@,-e 's/^module tce_bank$$/module tce_bank_mutant/' \
	  -e 's/tce_list_manager u_list_manager/tce_list_manager_mutant u_list_manager/',2)

$(eval $(call survivors_bank_build,list_access_diff,$(list_access_dir)/mutant,tce_list_manager_mutant))
$(eval $(call survivors_bank_build,list_access_diff,$(list_access_dir)/bad,tce_list_manager_mutant))

.PHONY: lp-survivor95-sim lp-survivor95-sim-bad

# Top mutant 95's list manager in a bank against the build's bank under
# random appends, list walks and fires, with every output compared at every
# edge. The mutant's extra trigger reads must be seen in every seed.
lp-survivor95-sim: lp-sources $(list_access_dir)/mutant/obj/Vlist_access_diff
	$(call survivors_seeds,$(list_access_dir)/mutant/obj/Vlist_access_diff,$(list_access_dir)/mutant,$(LIST_ACCESS_SEEDS),+cycles=$(LIST_ACCESS_CYCLES),LIST)
	@grep -h '^seed 1: ' $(list_access_dir)/mutant/seed_1.log || true
	@awk -v seeds=$(LIST_ACCESS_SEEDS) -v cycles=$(LIST_ACCESS_CYCLES) ' \
	  /^LIST seed / { runs++; total += $$5; operations += $$7; appends += $$9; walks += $$11; fires += $$13; \
	    extra += $$15; episode += $$17; if ($$5 < cycles || $$15 == 0 || $$19 != 0) bad++ } \
	  /no summary/ { bad++ } \
	  END { printf "survivor 95: %d seeds, %d cycles, %d operations, %d appends, %d walk reads, %d fires\n", \
	      runs, total, operations, appends, walks, fires; \
	    printf "survivor 95: %d extra reads, %d inside an episode, %d seeds with differences or no extra read\n", extra, episode, bad; \
	    exit !(runs == seeds && bad == 0) }' $(list_access_dir)/mutant/runs.log \
	  || { echo "survivor 95: the outputs differ or the extra read was not seen, see $(list_access_dir)/mutant"; exit 1; }
	@test "$$(grep -h '^exit' $(list_access_dir)/mutant/seed_*.log | sort -u)" = "exit 0" \
	  || { echo "survivor 95: a seed did not end cleanly"; exit 1; }
	@echo "survivor 95: the extra trigger reads leave every output of the bank as it is"

# A list manager that reads instead of writing the predecessor entry must
# show differences with seed 1.
lp-survivor95-sim-bad: lp-sources $(list_access_dir)/bad/obj/Vlist_access_diff
	$(call survivors_seeds,$(list_access_dir)/bad/obj/Vlist_access_diff,$(list_access_dir)/bad,1,+cycles=$(LIST_ACCESS_CYCLES),LIST)
	@grep -h '^MISMATCH' $(list_access_dir)/bad/seed_1.log | head -n 3 || true
	@awk '/^LIST seed 1 / && $$19 > 0 { found = 1; print "survivor 95: bad list manager, first difference in cycle " $$21 } \
	  END { exit !found }' $(list_access_dir)/bad/runs.log \
	  || { echo "survivor 95: the bad list manager shows no difference, so the check is void"; exit 1; }
