# Lockstep check of the RTL against release 1.2

include tools/sim.mk

BUILD ?= build

LOCKSTEP_OUT       ?= $(BUILD)/lockstep
LOCKSTEP_RTL       ?= rtl
LOCKSTEP_REFERENCE ?= reference/release-1.2/rtl
LOCKSTEP_MANIFEST   = reference/release-1.2/README.rst
LOCKSTEP_COMMITTED  = $(LOCKSTEP_REFERENCE) sim/macros sim/cells
LOCKSTEP_SEEDS     ?= $(shell seq 1 10)
LOCKSTEP_CI_SEEDS  ?= 1
LOCKSTEP_TESTS     ?=
LOCKSTEP_TIMEOUT   ?= 120
LOCKSTEP_MODELS     = $(wildcard sim/macros/*.v sim/cells/*.v)
LOCKSTEP_BENCH      = +incdir+tb tb/match_engine_tb.sv

.PHONY: lockstep ci-lockstep

# Rename both copies into the lockstep top, then run the bench with each seed: $(1) output folder, $(2) seeds
define lockstep_run
	@python3 scripts/lockstep_sources.py --new $(LOCKSTEP_RTL) --reference $(LOCKSTEP_REFERENCE) \
	  --manifest $(LOCKSTEP_MANIFEST) --committed $(LOCKSTEP_COMMITTED) --compare scripts/lockstep_compare.svh \
	  --out $(1)/src
	@python3 scripts/lockstep_runs.py --design design.json --seeds $(2) $(if $(LOCKSTEP_TESTS),--tests $(LOCKSTEP_TESTS)) \
	  --timeout $(LOCKSTEP_TIMEOUT) --out $(1)/runs \
	  --simulator '$(call sim_rtl,$(1)/src/files.f,$(LOCKSTEP_MODELS) $(LOCKSTEP_BENCH),match_engine_tb)'
endef

lockstep:
	$(call lockstep_run,$(LOCKSTEP_OUT),$(LOCKSTEP_SEEDS))

ci-lockstep:
	$(call lockstep_run,$(LOCKSTEP_OUT)/ci,$(LOCKSTEP_CI_SEEDS))
