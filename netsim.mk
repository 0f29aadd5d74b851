# Netlist simulations of the final layout

include tools/sim.mk

# The Makefile sets these after its includes, and the rules below need them at once
BUILD            ?= build
TOP              ?= match_engine

NETSIM_DIR       ?= $(BUILD)/netsim
NETSIM_OUT       ?= $(NETSIM_DIR)
NETSIM_NETLIST   ?= $(BUILD)/final/$(TOP).v
NETSIM_DEF       ?= $(BUILD)/final/$(TOP).def
NETSIM_DB        ?= $(BUILD)/eco/eco.odb
NETSIM_SPEF      ?= $(BUILD)/eco/eco.spef
NETSIM_SDF       ?= $(NETSIM_DIR)/sdf/$(TOP)_slow.sdf
NETSIM_LATENCY    = $(NETSIM_DIR)/sdf/latency.txt
NETSIM_PERIODS    = 909 1250
NETSIM_TOPS       = match_engine_tb netsim_monitor
NETSIM_SCOPE      = match_engine_tb.dut.routed
NETSIM_STUCK      = +stuck_256x128=u_macro +stuck_64x256=u_macro +stuck_128x64=u_macro
NETSIM_BIST_FAIL ?= 3fff
BENCH_DIR        ?= tb
NETSIM_PLUSARGS  ?=
NETSIM_VERDICT   ?=
NETSIM_FAULTS     = $(NETSIM_DIR)/faults
NETSIM_STEPS      = netsim-bist netsim-power
NETSIM_FAULT_STEPS = netsim-fault-bist netsim-fault-power netsim-fault-timing

.PHONY: netsim netsim-faults netsim-sdf netsim-setup $(NETSIM_STEPS) $(NETSIM_FAULT_STEPS)

netsim: $(NETSIM_STEPS)

# Hold the layout tool to four threads
$(NETSIM_SDF) $(NETSIM_STEPS) $(NETSIM_FAULT_STEPS): PNR_THREADS = 4

# Slow corner delays and clock arrivals of the final database
# The stamp reads the database without depending on it, so that no netlist run, nor the sub-make of a fault,
# rebuilds the layout.
netsim-sdf: $(NETSIM_SDF)
$(NETSIM_DIR)/sdf/inputs.sha256: FORCE
	$(call stamp,$(NETSIM_DB) $(NETSIM_SPEF) flow/sdf.tcl flow/load.tcl $(CONSTRAINTS) /opt/signoff/sdc.tcl)
$(NETSIM_SDF): $(NETSIM_DIR)/sdf/inputs.sha256
	@echo "netsim-sdf: writing $@"
	@SDF_FILE=$@ LATENCY_FILE=$(NETSIM_LATENCY) STAGE_IN=$(NETSIM_DB) SPEF=$(NETSIM_SPEF) THREADS=$(PNR_THREADS) \
	  $(PNR_RUN) flow/sdf.tcl > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@grep -E '^(sdf|report):' $(@D)/log.txt

# Wrapper, forces and file list for the netlist
netsim-setup:
	@python3 scripts/netsim_setup.py --netlist $(NETSIM_NETLIST) --def $(NETSIM_DEF) --latency $(NETSIM_LATENCY) \
	  --period-ps $(NETSIM_PERIODS) --bench $(BENCH_DIR)/match_engine_tb.sv --out $(NETSIM_OUT)/setup
	@echo "netsim-setup: netlist sha256 $$(sha256sum $(NETSIM_NETLIST) | cut -d' ' -f1)"

# Run the bench on the netlist with the slow corner's delays, then judge it: $(1) run, $(2) plusargs, $(3) verdict
# options. The status file stands in for pipefail, which the make shell lacks.
# The bench's comparison of cycles with release 1.0 is left out here, because it holds from the RTL's start
# state: on the routed netlist from X, the image after BIST and a power cycle took 1328 cycles against 1395, with
# the same tokens (runs/netsim-2.rst).
define netsim_run
	@mkdir -p $(NETSIM_OUT)/$(1)
	@echo "netsim: $(1) running"
	@rm -f $(NETSIM_OUT)/$(1)/sim.status; start=$$(date +%s); \
	{ $(call sim_netlist_timed,$(NETSIM_OUT)/setup/files.f,$(NETSIM_TOPS),$(NETSIM_SCOPE),$(NETSIM_SDF),$(NETSIM_OUT)/$(1)/violations.tsv) \
	  $(2) +release_timing=off $(NETSIM_PLUSARGS) 2>&1; echo $$? > $(NETSIM_OUT)/$(1)/sim.status; } | tee $(NETSIM_OUT)/$(1)/sim.log \
	  | grep --line-buffered -E '^(BENCH |NETSIM |FIGURE |netsim: )' || true; \
	echo "netsim: $(1) ran in $$(( $$(date +%s) - start )) s, exit $$(cat $(NETSIM_OUT)/$(1)/sim.status)"
	@test "$$(cat $(NETSIM_OUT)/$(1)/sim.status)" = 0 || { tail -5 $(NETSIM_OUT)/$(1)/sim.log; exit 1; }
	@$(call sim_sdf_applied,$(NETSIM_OUT)/$(1)/sim.log) || { echo "netsim: $(1): the delays were not all applied"; exit 1; }
	@$(call sim_sdf_summary,$(NETSIM_OUT)/$(1)/sim.log)
	@$(call sim_violations,$(NETSIM_OUT)/$(1)/violations.tsv,$(NETSIM_OUT)/$(1)/violations.txt) \
	  || { echo "netsim: $(1): unreadable violation report"; exit 1; }
	@python3 scripts/netsim_check.py --log $(NETSIM_OUT)/$(1)/sim.log \
	  --violations $(NETSIM_OUT)/$(1)/violations.txt $(3) $(NETSIM_VERDICT)
endef

# BIST of all 14 macros with its cycle count, then BIST with a stuck cell in every macro
netsim-bist: $(NETSIM_SDF) netsim-setup
	$(call netsim_run,bist,+test=bist,--figure bist_cycles)
	$(call netsim_run,bist_fault,+test=bist_fault $(NETSIM_STUCK) +bist_fail=$(NETSIM_BIST_FAIL),\
	  --bist-fail $(NETSIM_BIST_FAIL) --stuck 14)

# Power-down in five situations, the switched outputs forced to X while the engine is off
netsim-power: $(NETSIM_SDF) netsim-setup
	$(call netsim_run,power,+test=power,--periods 5 --ring-words 100)

netsim-faults: $(NETSIM_FAULT_STEPS)

# Require a step to fail on a bad input with a given message: $(1) fault, $(2) step and its variables, $(3) message
define netsim_must_fail
	@mkdir -p $(NETSIM_FAULTS)/$(1)
	@echo "netsim-faults: $(1)"
	@if $(MAKE) --no-print-directory $(2) NETSIM_OUT=$(NETSIM_FAULTS)/$(1) > $(NETSIM_FAULTS)/$(1)/run.log 2>&1; then \
	  tail -5 $(NETSIM_FAULTS)/$(1)/run.log; echo "$(1): the step passed on a bad input"; exit 1; \
	fi
	@grep -E '$(3)' $(NETSIM_FAULTS)/$(1)/run.log | uniq | head -3
	@grep -qE '$(3)' $(NETSIM_FAULTS)/$(1)/run.log \
	  || { tail -5 $(NETSIM_FAULTS)/$(1)/run.log; echo "$(1): failed for another reason"; exit 1; }
	@echo "$(1): failed as it must"
endef

# Stuck-cell run expecting one macro fewer than fails
netsim-fault-bist: $(NETSIM_SDF)
	$(call netsim_must_fail,bist,netsim-bist NETSIM_BIST_FAIL=3ffe,BIST_FAIL with stuck cells: register 014 reads 00003fff)

# tok_tvalid clamp joined to the switched rail
netsim-fault-power: $(NETSIM_SDF)
	@python3 scripts/netsim_faults.py clamp_on_switched $(NETSIM_DEF) $(NETSIM_FAULTS)/power/$(TOP).def
	$(call netsim_must_fail,power,netsim-power NETSIM_DEF=$(NETSIM_FAULTS)/power/$(TOP).def,tok_tvalid is unknown)

# Setup and hold limits of one ring register widened to most of a fab_clk period
netsim-fault-timing: $(NETSIM_SDF)
	@python3 scripts/netsim_faults.py tight_checks $(NETSIM_SDF) $(NETSIM_FAULTS)/timing/$(TOP)_slow.sdf
	$(call netsim_must_fail,timing,netsim-power NETSIM_SDF=$(NETSIM_FAULTS)/timing/$(TOP)_slow.sdf,\
	  timing check violations away from any asynchronous event)
