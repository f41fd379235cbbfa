SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/bank.mk
include flow/top.mk
-include flow/eco.mk
-include tools/sim.mk
-include tests/checks.mk
-include model/murphi/model.mk
include eco/eco.mk
include flow/grade.mk
include flow/compact.mk
include flow/lp.mk
include flow/spare.mk
include flow/metal_eco.mk
-include tests/window/compact.mk
-include tests/gates/gates.mk
-include model/slot.mk
-include flow/eco_checks.mk
include flow/grade_checks.mk
include flow/compact_checks.mk
include flow/lp_checks.mk
include flow/spare_checks.mk
-include tests/slot_proof/proof.mk
-include tests/window_proof/proof.mk
-include tests/power/power.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

help:
	@echo "make ci               the checks of every landing"
	@echo "make signoff          both levels from RTL to GDS, the ECO on the routed top, the 1 GHz grade, the"
	@echo "                      compact derivative, the low-power build, the spare-cell base and its"
	@echo "                      metal-only ECO, then sign-off and the own checks"
	@echo "make signoff-1ghz     the 1 GHz grade alone, from RTL to GDS, sign-off and its own checks"
	@echo "make signoff-compact  the compact derivative alone, from RTL to GDS, sign-off and its own checks"
	@echo "make signoff-lp       the low-power build alone, from RTL to GDS, sign-off and its own checks"
	@echo "make signoff-spare    the spare-cell base and its metal-only ECO alone, sign-off and their own checks"
	@echo "make views            hand-off views of both levels, in both grades, the compact derivative, the"
	@echo "                      low-power build and the metal-only ECO"
	@echo "make model            protocol models"
.PHONY: help

include tests/ci.mk

# every level from RTL to GDS, the sign-off command on each, then the own checks
SIGNOFF_SCRIPTS := top-flat-timing xcheck scan-shift vt-share idle-power window-peak \
  bank-check-floorplan top-check-floorplan top-check-power-sources \
  eco-patch-check eco-check-frozen eco-check slot-wait slot-proof eco-synth-timing
SIGNOFF_SCRIPTS += eco-flat-timing eco-scan-shift eco-xcheck eco-vt-share eco-idle-power eco-window-peak eco-check-floorplan
# the derivative's savings read the released grade's sign-off and idle power,
# so they come once every lane has ended
COMPACT_LANE_CHECKS := $(filter-out compact-savings compact-savings-bad,$(COMPACT_CHECKS))
SIGNOFF_FINAL_CHECKS := compact-savings-bad compact-savings lp-power-table-bad lp-power-table

# Six lanes run side by side, each signing off its configurations in order,
# since a top reads the sign-off report of its partition, and then running its
# own checks. The 850 MHz lane has three configurations and gets more jobs,
# and the jobs of all lanes add up to about the machine's 15 cores. The
# spare-cell base and its metal-only ECO take a lane each, since the ECO's
# layout needs only the base's layout.
# Each configuration's output goes to its log, and its verdict is printed.
SIGNOFF_LANE_JOBS_850 ?= 4
SIGNOFF_LANE_JOBS_GRADE ?= 2
SIGNOFF_LANE_JOBS_COMPACT ?= 2
SIGNOFF_LANE_JOBS_LP ?= 3
SIGNOFF_LANE_JOBS_SPARE ?= 2
SIGNOFF_LANE_JOBS_METAL ?= 3
SIGNOFF_CONFIGURATIONS := tce_bank tce_top tce_top_eco tce_bank_$(GRADE) tce_top_$(GRADE) \
  tce_bank_$(COMPACT) tce_top_$(COMPACT) tce_bank_$(LP) tce_top_$(LP) \
  tce_bank_$(SPARE) tce_top_$(SPARE) tce_bank_$(METAL) tce_top_$(METAL)

# $(1) configurations in order, $(2) jobs of each run
define signoff_levels
for level in $(1); do \
  $(SIGNOFF) run signoff/$$level.toml -j $(2) > build/signoff/$$level.log 2>&1; \
  echo "$$level: $$(tail -n 1 build/signoff/$$level.log)"; \
done
endef

# $(1) configurations, $(2) own checks; each one that fails is added to the shell variable failed
define signoff_verdicts
for level in $(1); do \
  tail -n 1 build/signoff/$$level.log | grep -q "^SIGNOFF PASS" || failed="$$failed $$level"; \
done; \
for step in $(2); do \
  set -o pipefail; \
  $(MAKE) --no-print-directory $$step > build/signoff/$$step.log 2>&1 || failed="$$failed $$step"; \
  echo "$$step: $$(tail -n 1 build/signoff/$$step.log)"; \
done
endef

# $(1) lane, $(2) configurations, $(3) jobs, $(4) own checks; the lane's
# failures go to build/signoff/lane_$(1).failed, which it writes last
define signoff_lane
( $(call signoff_levels,$(2),$(3)); \
  failed=""; \
  $(call signoff_verdicts,$(2),$(4)); \
  echo "$$failed" > build/signoff/lane_$(1).failed ) &
endef

signoff_builds := bank-abstract top-gds eco-synth eco-gds tce_bank_$(GRADE)-abstract tce_top_$(GRADE)-gds \
  tce_bank_$(COMPACT)-abstract tce_top_$(COMPACT)-gds tce_bank_$(LP)-abstract tce_top_$(LP)-gds \
  tce_bank_$(SPARE)-abstract tce_top_$(SPARE)-gds tce_bank_$(METAL)-synth tce_top_$(METAL)-synth \
  tce_bank_$(METAL)-layout tce_top_$(METAL)-layout

signoff: $(signoff_builds)
	@mkdir -p build/signoff
	@rm -f $(addprefix build/signoff/,$(addsuffix .log,$(SIGNOFF_CONFIGURATIONS))) build/signoff/lane_*.failed
	@$(MAKE) --no-print-directory eco-sources compact-sources lp-sources metal-eco-sources
	@lanes=""; \
	$(call signoff_lane,850,tce_bank tce_top tce_top_eco,$(SIGNOFF_LANE_JOBS_850),$(SIGNOFF_SCRIPTS)) \
	lanes="$$lanes $$!"; \
	$(call signoff_lane,$(GRADE),tce_bank_$(GRADE) tce_top_$(GRADE),$(SIGNOFF_LANE_JOBS_GRADE),$(GRADE_CHECKS)) \
	lanes="$$lanes $$!"; \
	$(call signoff_lane,$(COMPACT),tce_bank_$(COMPACT) tce_top_$(COMPACT),$(SIGNOFF_LANE_JOBS_COMPACT),$(COMPACT_LANE_CHECKS)) \
	lanes="$$lanes $$!"; \
	$(call signoff_lane,$(LP),tce_bank_$(LP) tce_top_$(LP),$(SIGNOFF_LANE_JOBS_LP),$(LP_CHECKS)) \
	lanes="$$lanes $$!"; \
	$(call signoff_lane,$(SPARE),tce_bank_$(SPARE) tce_top_$(SPARE),$(SIGNOFF_LANE_JOBS_SPARE),$(SPARE_CHECKS)) \
	lanes="$$lanes $$!"; \
	$(call signoff_lane,$(METAL),tce_bank_$(METAL) tce_top_$(METAL),$(SIGNOFF_LANE_JOBS_METAL),$(METAL_CHECKS)) \
	lanes="$$lanes $$!"; \
	wait $$lanes; \
	failed=""; \
	for lane in 850 $(GRADE) $(COMPACT) $(LP) $(SPARE) $(METAL); do \
	  test -f build/signoff/lane_$$lane.failed || { failed="$$failed lane-$$lane"; continue; }; \
	  failed="$$failed $$(cat build/signoff/lane_$$lane.failed)"; \
	done; \
	failed=$$(echo $$failed); \
	$(call signoff_verdicts,,$(SIGNOFF_FINAL_CHECKS)); \
	if [ -n "$$failed" ]; then echo "make signoff: not signed off: $$failed"; exit 1; fi; \
	echo "make signoff: SIGNOFF PASS at both levels, the ECO, the 1 GHz grade, the compact derivative, the low-power build, the spare-cell base and its metal-only ECO, and every own check passed"
.PHONY: signoff

signoff-$(GRADE): tce_bank_$(GRADE)-abstract tce_top_$(GRADE)-gds
	@mkdir -p build/signoff
	@$(call signoff_levels,tce_bank_$(GRADE) tce_top_$(GRADE),$(SIGNOFF_JOBS)); \
	failed=""; \
	$(call signoff_verdicts,tce_bank_$(GRADE) tce_top_$(GRADE),$(GRADE_CHECKS)); \
	if [ -n "$$failed" ]; then echo "make signoff-$(GRADE): not signed off:$$failed"; exit 1; fi; \
	echo "make signoff-$(GRADE): SIGNOFF PASS at tce_bank_$(GRADE) and tce_top_$(GRADE), and every own check of the grade passed"
.PHONY: signoff-$(GRADE)

# The derivative alone, from RTL to GDS, sign-off and its own checks. Its
# savings need the released grade's sign-off as well (make compact-savings).
signoff-$(COMPACT): tce_bank_$(COMPACT)-abstract tce_top_$(COMPACT)-gds
	@mkdir -p build/signoff
	@$(call signoff_levels,tce_bank_$(COMPACT) tce_top_$(COMPACT),$(SIGNOFF_JOBS)); \
	failed=""; \
	$(call signoff_verdicts,tce_bank_$(COMPACT) tce_top_$(COMPACT),$(COMPACT_LANE_CHECKS)); \
	if [ -n "$$failed" ]; then echo "make signoff-$(COMPACT): not signed off:$$failed"; exit 1; fi; \
	echo "make signoff-$(COMPACT): SIGNOFF PASS at tce_bank_$(COMPACT) and tce_top_$(COMPACT), and every own check of the derivative passed"
.PHONY: signoff-$(COMPACT)

# The low-power build alone, from RTL to GDS, sign-off and its own checks.
# Its power table needs the sign-off of releases 1.0 and 1.1 as well (make
# lp-power-table).
signoff-$(LP): tce_bank_$(LP)-abstract tce_top_$(LP)-gds
	@mkdir -p build/signoff
	@$(call signoff_levels,tce_bank_$(LP) tce_top_$(LP),$(SIGNOFF_JOBS)); \
	failed=""; \
	$(call signoff_verdicts,tce_bank_$(LP) tce_top_$(LP),$(LP_CHECKS)); \
	if [ -n "$$failed" ]; then echo "make signoff-$(LP): not signed off:$$failed"; exit 1; fi; \
	echo "make signoff-$(LP): SIGNOFF PASS at tce_bank_$(LP) and tce_top_$(LP), and every own check of the build passed"
.PHONY: signoff-$(LP)

# The spare-cell base and its metal-only ECO alone, from RTL to GDS, sign-off
# and their own checks. The base's chains and counts are judged against
# release 1.1's layouts, which make signoff builds.
signoff-$(SPARE): tce_bank_$(SPARE)-abstract tce_top_$(SPARE)-gds tce_bank_$(METAL)-synth tce_top_$(METAL)-synth \
  tce_bank_$(METAL)-layout tce_top_$(METAL)-layout
	@mkdir -p build/signoff
	@$(call signoff_levels,tce_bank_$(SPARE) tce_top_$(SPARE) tce_bank_$(METAL) tce_top_$(METAL),$(SIGNOFF_JOBS)); \
	failed=""; \
	$(call signoff_verdicts,tce_bank_$(SPARE) tce_top_$(SPARE) tce_bank_$(METAL) tce_top_$(METAL),$(SPARE_CHECKS) $(METAL_CHECKS)); \
	if [ -n "$$failed" ]; then echo "make signoff-$(SPARE): not signed off:$$failed"; exit 1; fi; \
	echo "make signoff-$(SPARE): SIGNOFF PASS at the base and the metal-only ECO, and every own check passed"
.PHONY: signoff-$(SPARE)

# hand-off views of both levels, each of them present and not empty, and
# the integration notes' tables those of the same layout. The ECO's views
# are kept, and make eco-views writes their own checksum list. The 1 GHz
# grade's views have a checksum list in each of their two folders.
views: bank-views top-views doc-tables-check grade-views compact-views lp-views metal-eco-views
	@missing=0; \
	for file in $(bank_handoff_files) $(top_handoff_files); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; missing=1; }; \
	done; \
	test $$missing -eq 0
	@for file in $$(find $(HANDOFF) -type f ! -name SHA256SUMS); do \
	  case " $(bank_handoff_files) $(top_handoff_files) $(eco_handoff_files) $(grade_handoff_files) $(compact_handoff_files) $(lp_handoff_files) $(metal_handoff_files) " in \
	    *" $$file "*) ;; \
	    *) echo "views: $$file is no view, removed"; rm -f $$file ;; \
	  esac; \
	done
	@cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(bank_handoff_files) $(top_handoff_files)) > SHA256SUMS
	@ls -l $(bank_handoff_files) $(top_handoff_files)
.PHONY: views
