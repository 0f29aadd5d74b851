# Scripts behind the run records

include tools/sim.mk

BUILD        ?= build
SHARED_BUILD ?= build/shared
TOP          ?= match_engine

.PHONY: correlation-tables survivor-pins survivor-pins-fault survivor-tests timing-classes timing-classes-release-1.2

# Layout tool sessions against sign-off's timer on the same layout (runs/correlation-1.rst)
# Sign-off's own figures come from its slack run, whose layout export, Liberty copies and extraction the open timer
# reads again to give the slack at endpoints beyond sign-off's report.
CORRELATION_DB      ?= $(BUILD)/eco/eco.odb
CORRELATION_SPEF    ?= $(BUILD)/eco/eco.spef
CORRELATION_SIGNOFF ?= $(BUILD)/signoff-slack
CORRELATION_OUT     ?= $(BUILD)/correlation
CORRELATION_MODES   ?= func off shift bist
OPEN_TIMER           = openroad -no_init -no_splash -exit -threads 4

correlation-tables: PNR_THREADS = 4
correlation-tables:
	@python3 scripts/timer_correlation.py --timer '$(PNR_RUN)' --open-timer '$(OPEN_TIMER)' --db $(CORRELATION_DB) \
	  --spef $(CORRELATION_SPEF) --signoff-dir $(CORRELATION_SIGNOFF) --modes $(CORRELATION_MODES) --out $(CORRELATION_OUT)

# Mutant survivors and release 1.0 beside the release under the locked bench, every output pin compared
# (runs/gating-1.rst, runs/mutants-4.rst)
SURVIVOR_OUT    ?= $(SHARED_BUILD)/survivors
SURVIVOR_COMMIT ?= f37f3c2
SURVIVOR_SEED   ?= 1
SURVIVOR_SIM  = $(call sim_rtl,{files},$(wildcard sim/macros/*.v sim/cells/*.v) +incdir+tb tb/match_engine_tb.sv,match_engine_tb)
SURVIVOR_RANDOM_SIM = $(call sim_rtl_random,{files},$(wildcard sim/macros/*.v sim/cells/*.v) +incdir+tb \
  tb/match_engine_tb.sv,match_engine_tb,{module},{seed})

survivor-pins:
	@python3 scripts/survivor_pins.py --filelist $(FILELIST) --design design.json --simulator '$(SURVIVOR_SIM)' \
	  --random-simulator '$(SURVIVOR_RANDOM_SIM)' \
	  --commit $(SURVIVOR_COMMIT) --seed $(SURVIVOR_SEED) --out $(SURVIVOR_OUT)

# The release copy given the changed ID register, so that it differs from itself
survivor-pins-fault:
	@mkdir -p $(SURVIVOR_OUT)/fault
	@if python3 scripts/survivor_pins.py --filelist $(FILELIST) --design design.json --simulator '$(SURVIVOR_SIM)' \
	  --only release --plant id --out $(SURVIVOR_OUT)/fault > $(SURVIVOR_OUT)/fault/run.log 2>&1; then \
	  tail -5 $(SURVIVOR_OUT)/fault/run.log; echo "survivor-pins-fault: the comparison passed on a bad input"; exit 1; \
	fi
	@grep -E 'differing pins: [^n]|FAIL' $(SURVIVOR_OUT)/fault/run.log | head -3
	@grep -q 'FAIL: the release differs from its own copy' $(SURVIVOR_OUT)/fault/run.log \
	  || { tail -5 $(SURVIVOR_OUT)/fault/run.log; echo "survivor-pins-fault: failed for another reason"; exit 1; }
	@echo "survivor-pins-fault: failed as it must"

# Survivors that a test catches, and faults for the unit benches' port request checks, each planted in a copy of
# the RTL. Every copy must fail its test with that test's own line (runs/mutants-4.rst).
SURVIVOR_TESTS_OUT ?= $(SHARED_BUILD)/survivor-tests

survivor-tests:
	@python3 scripts/survivor_tests.py --filelist $(FILELIST) --out $(SURVIVOR_TESTS_OUT)

# Timing by class at the slow corner in every mode: macro clock-gate enables, the engine root gate, the stream ports
# and the 20 worst endpoints (runs/timing-2.rst)
CLASSES_DB     ?= $(BUILD)/eco/eco.odb
CLASSES_SPEF   ?= $(BUILD)/eco/eco.spef
CLASSES_CLOCKS ?= propagated
CLASSES_OUT    ?= $(BUILD)/classes/release
CLASSES_MODES  ?= func off shift bist
CLASSES_ROOT   ?= .

timing-classes: PNR_THREADS = 4
timing-classes:
	@mkdir -p $(CLASSES_OUT)
	@for mode in $(CLASSES_MODES); do \
	  ( cd $(CLASSES_ROOT) && MODE=$$mode OUT=$(abspath $(CLASSES_OUT)) DB=$(abspath $(CLASSES_DB)) \
	    SPEF=$(if $(CLASSES_SPEF),$(abspath $(CLASSES_SPEF))) CLOCKS=$(CLASSES_CLOCKS) THREADS=4 \
	    PNR_HOOKS=$(abspath $(PNR_HOOKS)) $(PNR_RUN) $(abspath scripts/timing_classes.tcl) ) \
	    > $(CLASSES_OUT)/$$mode.log 2>&1 || { tail -5 $(CLASSES_OUT)/$$mode.log; exit 1; }; \
	  grep -h '^timing_classes:' $(CLASSES_OUT)/$$mode.log; \
	done

# The same on release 1.2's ECO database, with release 1.2's constraints at 909 ps taken from its commit
RELEASE_1_2_COMMIT ?= d13eb5a
RELEASE_1_2_BUILD  ?= $(BUILD)/release-1.2

timing-classes-release-1.2:
	@rm -rf $(BUILD)/classes/release-1.2-root
	@mkdir -p $(BUILD)/classes/release-1.2-root
	@git archive $(RELEASE_1_2_COMMIT) constraints | tar -x -C $(BUILD)/classes/release-1.2-root
	@$(MAKE) --no-print-directory timing-classes CLASSES_ROOT=$(BUILD)/classes/release-1.2-root \
	  CLASSES_DB=$(RELEASE_1_2_BUILD)/eco1/final/eco1.odb CLASSES_SPEF=$(RELEASE_1_2_BUILD)/eco1/final/eco1.spef \
	  CLASSES_OUT=$(BUILD)/classes/release-1.2
