# Register clock gates of the low-power build, judged over the twelve runs of
# its sign-off bench on the simulator by the checkers that its bench patch
# adds. The sign-off bench must not reach inside the design, so the checkers'
# binds are compiled in for these runs alone.
GATES_DIR := build/gates
GATES_DESIGN := designs/tce_top_lp.json
GATES_RUN_COUNT := 12
GATES_LIMIT_S ?= 600
GATES_KINDS := intake_track intake_state fire_queue list_item
GATES_SOURCES ?= $(LP_DIR)
GATES_LOGS ?= $(GATES_DIR)/runs

gates_rtl = $(patsubst rtl/%,$(GATES_SOURCES)/rtl/%,$(RTL_FILES))
gates_bench = $(addprefix $(GATES_SOURCES)/tb/,tce_sram_fault_pkg.sv fakeram_256x128.sv fakeram_256x64.sv) \
  $(sort $(wildcard $(GATES_SOURCES)/tb/cells/*.sv)) \
  $(addprefix $(GATES_SOURCES)/tb/,tce_tb_pkg.sv tce_gate_checks.sv tce_tb.sv)

# The design's plusargs as test:seed words. The capture run goes in mission
# mode here, since test mode holds every gate open and nothing is judged. Any
# other plusarg than a test and a seed fails, because the runs would not pass
# it on.
gates_runs = $(PYTHON3) -c 'import json, re, sys; \
  runs = [re.sub(r" \+capture$$", "", r) for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]]; \
  odd = [r for r in runs if not re.fullmatch(r"\+test=\w+ \+seed=\d+", r)]; \
  sys.exit("lp gates: plusargs other than a test and a seed: %s" % odd) if odd else None; \
  print(" ".join(r.replace("+test=", "").replace(" +seed=", ":") for r in runs))' $(GATES_DESIGN)

.PHONY: lp-gate-checks lp-gate-runs lp-gate-checks-bad lp-gate-bad-cases

lp-gate-checks: lp-sources
	@runs=$$($(gates_runs)) || exit 1; \
	count=$$(echo $$runs | wc -w); \
	test $$count -eq $(GATES_RUN_COUNT) \
	  || { echo "lp gates: $(GATES_DESIGN) lists $$count runs, expected $(GATES_RUN_COUNT)"; exit 1; }; \
	rm -rf $(GATES_LOGS); \
	$(MAKE) --no-print-directory lp-gate-runs GATES_TESTS="$$runs"

# A run passes when the bench passes, no gate check fails, and every kind of
# gate was judged idle, closed and open. A bench that binds no checker passes
# with no gate figures, so their absence fails here.
lp-gate-runs:
	@mkdir -p $(GATES_LOGS)
	@failed=0; \
	logs=; \
	for run in $(GATES_TESTS); do \
	  log=$(GATES_LOGS)/$${run/:/_seed}.log; \
	  logs="$$logs $$log"; \
	  timeout $(GATES_LIMIT_S) $(SIM_FOUR_STATE) $(call sim_top,tce_tb) $(gates_rtl) $(gates_bench) \
	    +test=$${run%%:*} +seed=$${run#*:} > $$log 2>&1; \
	  awk -v run=$$run -v status=$$? -v kinds="$(GATES_KINDS)" ' \
	    $$1 == "FIGURE" && $$2 ~ /^gate_/ { value[$$2] = $$3 } \
	    /gate check:/ && !first { first = $$0 } \
	    /^ERROR cycle/ && !first { first = $$0 } \
	    /^BENCH FAIL$$/ { failed = 1 } \
	    NF { last = $$0 } \
	    END { \
	      if (status != 0 || failed || first != "" || last != "BENCH PASS") { \
	        printf "lp gates: %s fails: %s\n", run, first != "" ? first : "status " status ", last line " last; exit 1 } \
	      count = split(kinds, kind, " "); \
	      for (k = 1; k <= count; k++) { \
	        if (value["gate_idle_" kind[k]] + 0 == 0 || value["gate_closed_" kind[k]] + 0 == 0 \
	            || value["gate_open_" kind[k]] + 0 == 0) blind = blind " " kind[k]; \
	        checks = checks sprintf(", %s %d", kind[k], value["gate_checks_" kind[k]]) } \
	      if (blind != "") { printf "lp gates: %s judged no gate idle, closed and open of kind%s\n", run, blind; exit 1 } \
	      printf "lp gates: %s passes, checks%s\n", run, substr(checks, 2) }' $$log \
	    || { echo "lp gates: see $$log"; failed=$$((failed + 1)); }; \
	done; \
	awk -v kinds="$(GATES_KINDS)" ' \
	  $$1 == "FIGURE" && $$2 ~ /^gate_(opened|bound)_/ { if ($$3 > total[$$2]) total[$$2] = $$3; next } \
	  $$1 == "FIGURE" && $$2 ~ /^gate_/ { total[$$2] += $$3 } \
	  END { \
	    count = split(kinds, kind, " "); \
	    printf "%-14s %12s %12s %12s %12s %14s\n", "gates", "checks", "idle", "closed", "open", "most opened"; \
	    for (k = 1; k <= count; k++) \
	      printf "%-14s %12d %12d %12d %12d %14s\n", kind[k], total["gate_checks_" kind[k]], \
	        total["gate_idle_" kind[k]], total["gate_closed_" kind[k]], total["gate_open_" kind[k]], \
	        sprintf("%d of %d", total["gate_opened_" kind[k]], total["gate_bound_" kind[k]]) }' $$logs; \
	runs=$$(echo $(GATES_TESTS) | wc -w); \
	if [ $$failed -eq 0 ]; then echo "LP GATE CHECKS PASS: $$runs runs"; \
	else echo "LP GATE CHECKS FAIL: $$failed of $$runs runs"; exit 1; fi

# Bad cases, each on a copy of the build's sources: the fire queue's gates
# tied open, the items' gates missing the raise, the list checker unbound,
# which the bench must fail, and every checker unbound, which only the
# missing figures here can show. The two gating faults are run on the
# released bench too, for the record of which runs catch them without the
# gate checks. Window entry 1 loading its index on any missed lookup while
# its tracking gate is open is a fault that no gate check sees, so the lists
# run, which holds the retire lookup case, must fail it on a response.
GATES_BAD_DIR := $(GATES_DIR)/bad
GATES_BAD_CASES := gate_open_fire_queue gate_missed_raise gate_unbound_list gate_unbound_all window_index_load
gates_bad_open := ^lp gates: [a-z_]*:[0-9]* fails: .*gate check: idle gate closed: fire_queue entry
gates_bad_raise := ^lp gates: [a-z_]*:[0-9]* fails: .*gate check: closed gate holds: list_item entry
gates_bad_unbound_list := ^lp gates: [a-z_]*:[0-9]* fails: .*gate checks: no list_item gate bound
gates_bad_unbound_all := ^lp gates: [a-z_]*:[0-9]* judged no gate idle, closed and open of kind intake_track
gates_bad_index_load := ^lp gates: lists:[0-9]* fails: ERROR cycle [0-9]*: rsp[0-9] opcode

lp-gate-checks-bad: lp-sources
	@$(MAKE) --no-print-directory lp-gate-bad-cases

lp-gate-bad-cases: DEMO_DIR = $(GATES_BAD_DIR)
lp-gate-bad-cases:
	@rm -rf $(GATES_BAD_DIR)
	@for case in $(GATES_BAD_CASES); do \
	  mkdir -p $(GATES_BAD_DIR)/$$case; \
	  cp -r $(GATES_SOURCES)/rtl $(GATES_SOURCES)/tb $(GATES_BAD_DIR)/$$case/ || exit 1; \
	  patch -s -p1 --no-backup-if-mismatch -d $(GATES_BAD_DIR)/$$case < tests/gates/$$case.patch || exit 1; \
	done
	@mkdir -p $(GATES_BAD_DIR)/released
	@cp -r tb $(GATES_BAD_DIR)/released/
	@patch -s -p1 --no-backup-if-mismatch -d $(GATES_BAD_DIR)/released < eco/slot_allocation/tb.patch
	@runs=$$($(gates_runs)) && test -n "$$runs" || exit 1
	$(call expect_failure,lp gates open,$(GATES_BAD_DIR)/gate_open_fire_queue.log,$(gates_bad_open), \
	  $(MAKE) --no-print-directory lp-gate-runs GATES_SOURCES=$(GATES_BAD_DIR)/gate_open_fire_queue \
	  GATES_LOGS=$(GATES_BAD_DIR)/gate_open_fire_queue/runs GATES_TESTS="$$($(gates_runs))")
	$(call expect_failure,lp gates raise,$(GATES_BAD_DIR)/gate_missed_raise.log,$(gates_bad_raise), \
	  $(MAKE) --no-print-directory lp-gate-runs GATES_SOURCES=$(GATES_BAD_DIR)/gate_missed_raise \
	  GATES_LOGS=$(GATES_BAD_DIR)/gate_missed_raise/runs GATES_TESTS="$$($(gates_runs))")
	$(call expect_failure,lp gates unbound list,$(GATES_BAD_DIR)/gate_unbound_list.log,$(gates_bad_unbound_list), \
	  $(MAKE) --no-print-directory lp-gate-runs GATES_SOURCES=$(GATES_BAD_DIR)/gate_unbound_list \
	  GATES_LOGS=$(GATES_BAD_DIR)/gate_unbound_list/runs GATES_TESTS="$$($(gates_runs) | cut -d ' ' -f 1)")
	$(call expect_failure,lp gates none bound,$(GATES_BAD_DIR)/gate_unbound_all.log,$(gates_bad_unbound_all), \
	  $(MAKE) --no-print-directory lp-gate-runs GATES_SOURCES=$(GATES_BAD_DIR)/gate_unbound_all \
	  GATES_LOGS=$(GATES_BAD_DIR)/gate_unbound_all/runs GATES_TESTS="$$($(gates_runs) | cut -d ' ' -f 1)")
	$(call expect_failure,lp window index load,$(GATES_BAD_DIR)/window_index_load.log,$(gates_bad_index_load), \
	  $(MAKE) --no-print-directory lp-gate-runs GATES_SOURCES=$(GATES_BAD_DIR)/window_index_load \
	  GATES_LOGS=$(GATES_BAD_DIR)/window_index_load/runs GATES_TESTS="$$($(gates_runs) | tr ' ' '\n' | grep '^lists:')")
	@runs=$$($(gates_runs) | wc -w); \
	for case in gate_open_fire_queue gate_missed_raise; do \
	  caught=$$(grep -c ' fails: .*gate check:' $(GATES_BAD_DIR)/$$case.log); \
	  echo "lp gates bad: $$caught of $$runs runs fail on a gate check with $$case"; \
	done
	@runs=$$($(gates_runs)) || exit 1; \
	failed=0; \
	for case in gate_open_fire_queue gate_missed_raise; do \
	  caught=; \
	  for run in $$runs; do \
	    log=$(GATES_BAD_DIR)/released/$$case.$${run/:/_seed}.log; \
	    timeout $(GATES_LIMIT_S) $(SIM_FOUR_STATE) $(call sim_top,tce_tb) \
	      $(patsubst rtl/%,$(GATES_BAD_DIR)/$$case/rtl/%,$(RTL_FILES)) \
	      $(addprefix $(GATES_BAD_DIR)/released/tb/,tce_sram_fault_pkg.sv fakeram_256x128.sv fakeram_256x64.sv) \
	      $(sort $(wildcard tb/cells/*.sv)) \
	      $(addprefix $(GATES_BAD_DIR)/released/tb/,tce_tb_pkg.sv tce_tb.sv) \
	      +test=$${run%%:*} +seed=$${run#*:} > $$log 2>&1; \
	    if grep -qx "BENCH FAIL" $$log; then \
	      caught="$$caught $$run"; \
	    elif ! grep -qx "BENCH PASS" $$log; then \
	      echo "lp gates bad: the released $$run run on $$case ends neither in a pass nor in a fail, see $$log"; \
	      failed=1; \
	    fi; \
	  done; \
	  echo "lp gates bad: released runs that catch $$case without the gate checks:$${caught:- none}"; \
	done; \
	exit $$failed
