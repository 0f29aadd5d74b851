# Lockstep check of the RTL against release 1.2

include tools/sim.mk

SHARED_BUILD ?= build/shared

LOCKSTEP_OUT       ?= $(SHARED_BUILD)/lockstep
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

.PHONY: lockstep ci-lockstep fault-lockstep fault-lockstep-reference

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

# Ready taken as if a beat came on every ready cycle, so that it drops for a cycle after each gap in the source
# The bench alone runs the stalls test on the same copy first, to show what the lockstep check adds.
LOCKSTEP_FAULT = $(LOCKSTEP_OUT)/fault

fault-lockstep:
	@rm -rf $(LOCKSTEP_FAULT)
	@mkdir -p $(LOCKSTEP_FAULT)
	@cp -r $(LOCKSTEP_RTL) $(LOCKSTEP_FAULT)/rtl
	@sed "/pix_tready <= accept_active/,/;/ { s/beat_in && beat_image_last/pix_tready \&\& beat_image_last/; \
	  s/slot_count_next != 2'd2/slot_count + {1'b0, pix_tready} - {1'b0, slot_pop} != 2'd2/; }" \
	  $(LOCKSTEP_RTL)/front/pixel_input.sv > $(LOCKSTEP_FAULT)/rtl/front/pixel_input.sv
	@test $$(diff $(LOCKSTEP_RTL)/front/pixel_input.sv $(LOCKSTEP_FAULT)/rtl/front/pixel_input.sv | grep -c '^>') = 2 \
	  || { echo "fault-lockstep: no ready term to change"; exit 1; }
	@sed 's#^rtl/#$(LOCKSTEP_FAULT)/rtl/#' $(LOCKSTEP_FAULT)/rtl/files.f > $(LOCKSTEP_FAULT)/bench_files.f
	@if python3 scripts/lockstep_runs.py --design design.json --seeds 1 --tests stalls --bench-only \
	  --label fault-lockstep --timeout $(LOCKSTEP_TIMEOUT) --out $(LOCKSTEP_FAULT)/bench \
	  --simulator '$(call sim_rtl,$(LOCKSTEP_FAULT)/bench_files.f,$(LOCKSTEP_MODELS) $(LOCKSTEP_BENCH),match_engine_tb)'; \
	then echo "fault-lockstep: the bench alone passes on the fault"; \
	else echo "fault-lockstep: the bench alone fails on the fault too"; fi
	@if $(MAKE) --no-print-directory lockstep LOCKSTEP_RTL=$(LOCKSTEP_FAULT)/rtl LOCKSTEP_OUT=$(LOCKSTEP_FAULT) \
	  LOCKSTEP_SEEDS=1 LOCKSTEP_TESTS=stalls > $(LOCKSTEP_FAULT)/run.log 2>&1; then \
	  tail -5 $(LOCKSTEP_FAULT)/run.log; echo "fault-lockstep: the check passed on a bad input"; exit 1; \
	fi
	@grep -E '^lockstep: stalls seed 1 FAILED' $(LOCKSTEP_FAULT)/run.log || true
	@grep -qE '^lockstep: stalls seed 1 FAILED in [0-9.]+ s: LOCKSTEP FAIL .*; pix_tready new [01] ref [01]' $(LOCKSTEP_FAULT)/run.log \
	  || { tail -5 $(LOCKSTEP_FAULT)/run.log; echo "fault-lockstep: failed for another reason"; exit 1; }
	@echo "fault-lockstep: failed as it must"

# Reference copy without one of its files
LOCKSTEP_REFERENCE_FAULT = $(LOCKSTEP_OUT)/fault-reference

fault-lockstep-reference:
	@rm -rf $(LOCKSTEP_REFERENCE_FAULT)
	@mkdir -p $(LOCKSTEP_REFERENCE_FAULT)
	@cp -r $(LOCKSTEP_REFERENCE) $(LOCKSTEP_REFERENCE_FAULT)/rtl
	@rm $(LOCKSTEP_REFERENCE_FAULT)/rtl/back/histogram.sv
	@if $(MAKE) --no-print-directory lockstep LOCKSTEP_REFERENCE=$(LOCKSTEP_REFERENCE_FAULT)/rtl \
	  LOCKSTEP_OUT=$(LOCKSTEP_REFERENCE_FAULT) LOCKSTEP_SEEDS=1 LOCKSTEP_TESTS=photo > $(LOCKSTEP_REFERENCE_FAULT)/run.log 2>&1; then \
	  tail -5 $(LOCKSTEP_REFERENCE_FAULT)/run.log; echo "fault-lockstep-reference: the check passed on a bad input"; exit 1; \
	fi
	@grep -E 'FAIL: .*histogram.sv is missing' $(LOCKSTEP_REFERENCE_FAULT)/run.log \
	  || { tail -5 $(LOCKSTEP_REFERENCE_FAULT)/run.log; echo "fault-lockstep-reference: failed for another reason"; exit 1; }
	@echo "fault-lockstep-reference: failed as it must"
