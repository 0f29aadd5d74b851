# Continuous integration

include tools/equiv.mk

CI_DIR              = $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS            ?= 4
CI_SIGNOFF          = signoff run $(SIGNOFF_CONFIG) -j $(CI_JOBS)
CI_OPENROAD         = openroad -no_init -no_splash -threads $(CI_JOBS) -exit
CI_SHARED_STEPS     = ci-model ci-units ci-function ci-lockstep ci-erratum
CI_PLACE_STEPS      = ci-place ci-equiv
CI_EARLY_STEPS      = ci-early
CI_CHECK_STEPS      = ci-floorplan ci-floorplan-faults
CI_STEPS            = $(CI_PLACE_STEPS) $(CI_EARLY_STEPS) $(CI_CHECK_STEPS)
CI_UNIT_BENCHES     = $(sort $(wildcard tb/unit/run_*.sh))
CI_MODE_SDC         = $(foreach mode,func off shift bist,$(MODE_SDC_DIR)/$(mode).sdc)
CI_STAGE_LOGS       = $(foreach stage,floorplan macros pins pdn scan place,$(BUILD)/$(stage)/log.txt)
CI_PLACED_DEF       = $(BUILD)/place/place.def
CI_PLACED_NETLIST   = $(BUILD)/place/place.v

# Declare only the steps of this file, so that a step whose include is missing fails with no rule to make it
.PHONY: ci ci-part ci-part-place ci-part-early ci-part-checks ci-shared ci-model ci-units ci-function ci-erratum ci-place ci-equiv ci-early ci-floorplan \
        ci-floorplan-faults

# Hold the layout tool to the CI thread count
ci-place ci-equiv ci-early ci-floorplan ci-floorplan-faults: PNR_THREADS = $(CI_JOBS)

# Keep the shared steps' results outside the parts' folders
$(CI_SHARED_STEPS): CI_DIR = $(SHARED_BUILD)/ci

# Run each step of a list, carrying on after a failure: $(1) name, $(2) steps
define ci_steps
	@passed=0; failed=0; failures=""; \
	for step in $(2); do \
	  start=$$(date +%s); \
	  echo "$(1): $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; failures="$$failures $$step"; \
	  fi; \
	  echo "$(1): $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ $$failed -gt 0 ]; then echo "$(1): failed:$$failures"; fi; \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# Synthesis once, then each part's flow and checks beside the other while the shared steps run
# The parts' lines are shown with the part's name in front and kept in $(BUILD_ROOT)/PART/ci/part.log. Each part's
# sign-off run takes CI_JOBS threads, as does the shared function run, and the layout stages pin their own count.
CI_LOGS = $(SHARED_BUILD)/ci/synth $(SHARED_BUILD)/ci/shared $(foreach part,$(PARTS),$(BUILD_ROOT)/$(part)/ci/part)

ci:
	@rm -f $(addsuffix .log,$(CI_LOGS)) $(addsuffix .status,$(CI_LOGS))
	+@mkdir -p $(sort $(dir $(CI_LOGS))); \
	start=$$(date +%s); \
	{ $(MAKE) --no-print-directory synth 2>&1; echo $$? > $(SHARED_BUILD)/ci/synth.status; } \
	  | tee $(SHARED_BUILD)/ci/synth.log; \
	if [ "$$(cat $(SHARED_BUILD)/ci/synth.status)" = 0 ]; then verdict=passed; else verdict=FAILED; fi; \
	echo "ci: synth $$verdict in $$(( $$(date +%s) - start )) s"; \
	if [ $$verdict = passed ]; then \
	  for part in $(PARTS); do \
	    { $(MAKE) --no-print-directory PART=$$part SYNTH_HELD=1 ci-part 2>&1; \
	      echo $$? > $(BUILD_ROOT)/$$part/ci/part.status; } \
	      | tee $(BUILD_ROOT)/$$part/ci/part.log | sed -u "s/^/$$part: /" & \
	  done; \
	fi; \
	{ $(MAKE) --no-print-directory ci-shared 2>&1; echo $$? > $(SHARED_BUILD)/ci/shared.status; } \
	  | tee $(SHARED_BUILD)/ci/shared.log; \
	wait
	@passed=0; failed=0; \
	if [ "$$(cat $(SHARED_BUILD)/ci/synth.status)" = 0 ]; then passed=1; else failed=1; echo "ci: synth FAILED"; fi; \
	for log in $(SHARED_BUILD)/ci/shared $(foreach part,$(PARTS),$(BUILD_ROOT)/$(part)/ci/part); do \
	  counts=$$(sed -n 's/^ci-[a-z-]*: \([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' $$log.log 2>/dev/null \
	    | awk '{ passed += $$1; failed += $$2 } END { if (NR) print passed, failed }'); \
	  status=$$(cat $$log.status 2>/dev/null || echo none); \
	  if [ -z "$$counts" ]; then echo "ci: $$log.log has no count of its steps (exit $$status)"; counts="0 1"; fi; \
	  passed=$$((passed + $${counts% *})); failed=$$((failed + $${counts#* })); \
	  sed -n "s/^ci-[a-z-]*: failed:/ci: $$(basename $$(dirname $$(dirname $$log))) failed:/p" $$log.log; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Steps of the RTL, once
ci-shared:
	+$(call ci_steps,ci-shared,$(CI_SHARED_STEPS))

# Steps of one part's layout
# The early sign-off run is the longest step, so it runs beside the floorplan checks once the part is placed.
ci-part:
	+@$(MAKE) --no-print-directory ci-part-place || exit 1; \
	$(MAKE) --no-print-directory ci-part-early & early=$$!; \
	$(MAKE) --no-print-directory ci-part-checks; checks=$$?; \
	wait $$early && test $$checks = 0

ci-part-place:
	+$(call ci_steps,ci-part-place,$(CI_PLACE_STEPS))

ci-part-early:
	+$(call ci_steps,ci-part-early,$(CI_EARLY_STEPS))

ci-part-checks:
	+$(call ci_steps,ci-part-checks,$(CI_CHECK_STEPS))

# Reference model
ci-model:
	python3 -m pytest -q model/test_model.py

# Unit testbenches
# A bench with a row 'unit-bench:NAME' in signoff/pending is a listed miss: it still runs, and it must fail. Any other
# bench must pass, and a listed bench that passes fails the step until its row is removed.
CI_UNIT_MISSES = $(shell sed -n 's/^unit-bench:\([a-z_]*\).*/\1/p' signoff/pending)

ci-units:
	@failed=""; missed=""; \
	for bench in $(CI_UNIT_BENCHES); do \
	  name=$${bench#tb/unit/run_}; name=$${name%.sh}; \
	  echo "ci-units: $$bench"; \
	  if bash $$bench; then verdict=passed; else verdict=failed; fi; \
	  case " $(CI_UNIT_MISSES) " in \
	    *" $$name "*) \
	      if [ $$verdict = failed ]; then \
	        echo "ci-units: $$name failed, a listed miss: $$(sed -n "s/^unit-bench:$$name *//p" signoff/pending)"; \
	        missed="$$missed $$name"; \
	      else \
	        echo "ci-units: $$name passed but is listed in signoff/pending: remove its row"; failed="$$failed $$bench"; \
	      fi ;; \
	    *) [ $$verdict = passed ] || failed="$$failed $$bench" ;; \
	  esac; \
	done; \
	if [ -n "$$missed" ]; then echo "ci-units: listed misses:$$missed"; fi; \
	if [ -n "$$failed" ]; then echo "ci-units: failed:$$failed"; exit 1; fi; \
	echo "ci-units: $(words $(CI_UNIT_BENCHES)) benches run, every unlisted one passed"

# Run a command with its output shown and kept, and its exit status in a file beside the log
# The status file stands in for pipefail, which the make shell lacks.
define ci_logged
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/$(1).status
	@{ $(2) 2>&1; echo $$? > $(CI_DIR)/$(1).status; } | tee $(CI_DIR)/$(1).log
endef

# Pass a sign-off run only on exit 0 with a verdict line, so that a run which printed no verdict fails
define ci_verdict
	@test "$$(cat $(CI_DIR)/$(1).status)" = 0 && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' $(CI_DIR)/$(1).log
endef

# Sign-off function checks
ci-function:
	$(call ci_logged,function,$(CI_SIGNOFF) --only $(CI_FUNCTION_CHECKS) --out $(SHARED_BUILD)/signoff/ci-function)
	$(call ci_verdict,function)

# Stream-error test of the project's own, on the RTL
ci-erratum:
	@$(MAKE) --no-print-directory signoff-erratum

# Flow through placement, and the placed design's constraints, macros and supplies
ci-place: place
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/check_placed.status
	@echo "ci-place: checking $(CI_PLACED_DEF)"
	@{ DEF=$(CI_PLACED_DEF) MODE_SDC="$(CI_MODE_SDC)" STAGE_LOGS="$(CI_STAGE_LOGS)" \
	  $(CI_OPENROAD) scripts/check_placed.tcl 2>&1; echo $$? > $(CI_DIR)/check_placed.status; } \
	  | tee $(CI_DIR)/check_placed.log | grep --line-buffered -E '^(check_placed:|PASS|FAIL|        |\[ERROR|Error)'
	@test "$$(cat $(CI_DIR)/check_placed.status)" = 0

# Placed netlist against the RTL
ci-equiv: place
	@$(EQUIV_CHECK) $(TOP) $(FILELIST) $(CI_PLACED_NETLIST) $(SYNTH_DIR)/stages $(CI_DIR)/equiv

# Early sign-off on the placed DEF
ci-early: place
	$(call ci_logged,early,$(CI_SIGNOFF) --early $(CI_PLACED_DEF) --out $(BUILD)/signoff/ci-early)
	$(call ci_verdict,early)

# Floorplan and scan targets
ci-floorplan: place
	@mkdir -p $(CI_DIR)
	python3 scripts/check_floorplan.py --def $(CI_PLACED_DEF) --platform $(PLATFORM_DIR) --limits $(SIGNOFF_LIMITS) \
	  $(FLOORPLAN_OPTIONS) --json $(CI_DIR)/floorplan.json

# Floorplan check on planted faults
ci-floorplan-faults: place
	python3 scripts/floorplan_faults.py --def $(CI_PLACED_DEF) --platform $(PLATFORM_DIR) --limits $(SIGNOFF_LIMITS) \
	  $(FLOORPLAN_OPTIONS) --out $(CI_DIR)/faults
