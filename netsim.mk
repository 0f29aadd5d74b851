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
NETSIM_CORNERS   ?= slow fast
NETSIM_SDF_DIR    = $(NETSIM_DIR)/sdf
NETSIM_SDF_slow  ?= $(NETSIM_SDF_DIR)/$(TOP)_slow.sdf
NETSIM_SDF_fast  ?= $(NETSIM_SDF_DIR)/$(TOP)_fast.sdf
NETSIM_PERIODS   ?= 833 1250
NETSIM_RELEASE_TIMING ?= on
NETSIM_ENG_NS     = $(shell awk 'BEGIN { print $(word 1,$(NETSIM_PERIODS)) / 1000 }')
NETSIM_TOPS       = match_engine_tb netsim_monitor
NETSIM_SCOPE      = match_engine_tb.dut.routed
NETSIM_STUCK      = +stuck_256x128=u_macro +stuck_64x256=u_macro +stuck_128x64=u_macro
NETSIM_BIST_FAIL ?= 3fff
BENCH_DIR        ?= tb
NETSIM_PLUSARGS  ?=
NETSIM_VERDICT   ?=
NETSIM_FAULTS     = $(NETSIM_DIR)/faults
NETSIM_FAULT_STEPS = netsim-fault-bist netsim-fault-power netsim-fault-timing netsim-fault-head-order

# The slow corner takes the late delays of its SDF and the fast corner the early ones
NETSIM_DELAYS_slow = max
NETSIM_DELAYS_fast = min

.PHONY: netsim netsim-bist netsim-power netsim-sdf netsim-faults $(NETSIM_FAULT_STEPS)

netsim: netsim-bist netsim-power
netsim-bist: $(addprefix netsim-bist-,$(NETSIM_CORNERS))
netsim-power: $(addprefix netsim-power-,$(NETSIM_CORNERS))
netsim-sdf: $(foreach corner,$(NETSIM_CORNERS),$(NETSIM_SDF_$(corner)))

# Hold the layout tool to four threads
$(foreach corner,$(NETSIM_CORNERS),$(NETSIM_SDF_$(corner))): PNR_THREADS = 4
netsim-bist-% netsim-power-% $(NETSIM_FAULT_STEPS): PNR_THREADS = 4

# Stamp of the layout's inputs to the SDF
# The stamp reads the database without depending on it, so that no netlist run, nor the sub-make of a fault,
# rebuilds the layout.
$(NETSIM_SDF_DIR)/inputs.sha256: FORCE
	$(call stamp,$(NETSIM_DB) $(NETSIM_SPEF) flow/sdf.tcl flow/load.tcl $(PNR_HOOKS) $(CONSTRAINTS) /opt/signoff/sdc.tcl)

# Run the bench on the netlist with one corner's delays, then judge it: $(1) corner, $(2) run, $(3) plusargs,
# $(4) verdict options. The status file stands in for pipefail, which the make shell lacks.
# The corner template below expands this text once more, so its shell dollars are doubled twice.
# The bench compares each image's cycles with release 1.0. Release 1.2's netlist failed that comparison, because a
# head register file returned the word written on the same edge when its write gate's clock came first
# (runs/netsim-3.rst). Both ports now share one gate, and NETSIM_RELEASE_TIMING=off leaves the comparison out.
define netsim_run
	@mkdir -p $(NETSIM_OUT)/$(1)/$(2)
	@echo "netsim: $(1) $(2) running"
	@rm -f $(NETSIM_OUT)/$(1)/$(2)/sim.status; start=$$$$(date +%s); \
	{ $$(call sim_netlist_timed,$(NETSIM_OUT)/$(1)/setup/files.f,$(NETSIM_TOPS),$(NETSIM_SCOPE),$(NETSIM_SDF_$(1)),$(NETSIM_OUT)/$(1)/$(2)/violations.tsv,$(NETSIM_DELAYS_$(1))) \
	  $(3) +period_ns=$(NETSIM_ENG_NS) +release_timing=$(NETSIM_RELEASE_TIMING) $(NETSIM_PLUSARGS) 2>&1; echo $$$$? > $(NETSIM_OUT)/$(1)/$(2)/sim.status; } \
	  | tee $(NETSIM_OUT)/$(1)/$(2)/sim.log | grep --line-buffered -E '^(BENCH |NETSIM |FIGURE |netsim: )' || true; \
	echo "netsim: $(1) $(2) ran in $$$$(( $$$$(date +%s) - start )) s, exit $$$$(cat $(NETSIM_OUT)/$(1)/$(2)/sim.status)"
	@test "$$$$(cat $(NETSIM_OUT)/$(1)/$(2)/sim.status)" = 0 || { tail -5 $(NETSIM_OUT)/$(1)/$(2)/sim.log; exit 1; }
	@$$(call sim_sdf_applied,$(NETSIM_OUT)/$(1)/$(2)/sim.log) || { echo "netsim: $(1) $(2): the delays were not all applied"; exit 1; }
	@$$(call sim_sdf_summary,$(NETSIM_OUT)/$(1)/$(2)/sim.log)
	@$$(call sim_violations,$(NETSIM_OUT)/$(1)/$(2)/violations.tsv,$(NETSIM_OUT)/$(1)/$(2)/violations.txt,$(NETSIM_OUT)/$(1)/$(2)/sim.log) \
	  || { echo "netsim: $(1) $(2): unreadable violation report"; exit 1; }
	@python3 scripts/netsim_check.py --log $(NETSIM_OUT)/$(1)/$(2)/sim.log \
	  --violations $(NETSIM_OUT)/$(1)/$(2)/violations.txt $(4) $(NETSIM_VERDICT)
endef

# Delays, set-up and runs of one corner: $(1) corner
define netsim_corner

# Delays and clock arrivals of the final database
$(NETSIM_SDF_$(1)): $(NETSIM_SDF_DIR)/inputs.sha256
	@echo "netsim-sdf: writing $$@"
	@CORNER=$(1) SDF_FILE=$$@ LATENCY_FILE=$(NETSIM_SDF_DIR)/latency_$(1).txt STAGE_IN=$(NETSIM_DB) SPEF=$(NETSIM_SPEF) \
	  THREADS=$$(PNR_THREADS) $$(PNR_RUN) flow/sdf.tcl > $(NETSIM_SDF_DIR)/log_$(1).txt 2>&1 \
	  || { tail -20 $(NETSIM_SDF_DIR)/log_$(1).txt; exit 1; }
	@grep -E '^(sdf|report):' $(NETSIM_SDF_DIR)/log_$(1).txt
	@$$(MAKE) --no-print-directory netsim-head-order HEAD_ORDER_LOG=$(NETSIM_SDF_DIR)/log_$(1).txt

# Wrapper, forces and file list for the netlist
.PHONY: netsim-setup-$(1) netsim-bist-$(1) netsim-power-$(1) netsim-$(1)
netsim-setup-$(1): $(NETSIM_SDF_$(1))
	@python3 scripts/netsim_setup.py --netlist $(NETSIM_NETLIST) --def $(NETSIM_DEF) \
	  --latency $(NETSIM_SDF_DIR)/latency_$(1).txt --period-ps $(NETSIM_PERIODS) --bench $(BENCH_DIR)/match_engine_tb.sv \
	  --out $(NETSIM_OUT)/$(1)/setup
	@echo "netsim-setup: $(1) corner, netlist sha256 $$$$(sha256sum $(NETSIM_NETLIST) | cut -d' ' -f1)"

netsim-$(1): netsim-bist-$(1) netsim-power-$(1)

# BIST of all 14 macros with its cycle count, then BIST with a stuck cell in every macro
netsim-bist-$(1): netsim-setup-$(1)
	$(call netsim_run,$(1),bist,+test=bist,--figure bist_cycles)
	$(call netsim_run,$(1),bist_fault,+test=bist_fault $(NETSIM_STUCK) +bist_fail=$(NETSIM_BIST_FAIL),\
	  --bist-fail $(NETSIM_BIST_FAIL) --stuck 14)

# Power-down in five situations, the switched outputs forced to X while the engine is off
netsim-power-$(1): netsim-setup-$(1)
	$(call netsim_run,$(1),power,+test=power,--periods 5 --ring-words 100)

endef

$(foreach corner,$(NETSIM_CORNERS),$(eval $(call netsim_corner,$(corner))))

# Require each head's read clock to come first by the timer
# A head is read and written at one address on one edge, and the RTL takes the old word. No timing check covers the
# order of the two clock pins, whose edges the tree puts a fraction of a picosecond apart (runs/netsim-4.rst).
.PHONY: netsim-head-order netsim-fault-head-order
netsim-head-order:
	@test -n "$(HEAD_ORDER_LOG)" || { echo "netsim-head-order: name the SDF stage's log in HEAD_ORDER_LOG"; exit 1; }
	@heads=$$(grep -cE '^sdf: u_core/u_head[01]\.u_macro read clock .* clock first by' $(HEAD_ORDER_LOG)); \
	test "$$heads" = 2 || { echo "netsim-head-order: $(HEAD_ORDER_LOG) gives the clock order of $$heads heads, not 2"; exit 1; }
	@if grep -E '^sdf: u_core/u_head[01]\.u_macro .* write clock first' $(HEAD_ORDER_LOG); then \
	  echo "netsim-head-order: a head's write clock comes first"; exit 1; fi
	@echo "netsim-head-order: both heads' read clocks come first in $(HEAD_ORDER_LOG)"

# u_head0's read and write clock arrivals swapped in a copy of the slow corner's log
netsim-fault-head-order: $(NETSIM_SDF_slow)
	@mkdir -p $(NETSIM_FAULTS)/head-order
	@sed -E '/^sdf: u_core\/u_head0\.u_macro /s/read clock first/write clock first/' $(NETSIM_SDF_DIR)/log_slow.txt \
	  > $(NETSIM_FAULTS)/head-order/log_slow.txt
	@if $(MAKE) --no-print-directory netsim-head-order HEAD_ORDER_LOG=$(NETSIM_FAULTS)/head-order/log_slow.txt \
	  > $(NETSIM_FAULTS)/head-order/run.log 2>&1; then \
	  cat $(NETSIM_FAULTS)/head-order/run.log; echo "head-order: the step passed on a bad input"; exit 1; fi
	@grep -q "a head's write clock comes first" $(NETSIM_FAULTS)/head-order/run.log \
	  || { cat $(NETSIM_FAULTS)/head-order/run.log; echo "head-order: failed for another reason"; exit 1; }
	@echo "head-order: failed as it must"

# The faults check the verdicts, which are the same at both corners, so they run at the slow corner alone
netsim-faults: $(NETSIM_FAULT_STEPS)

# Require a step to fail on a bad input with a given message: $(1) fault, $(2) step and its variables, $(3) message
define netsim_must_fail
	@mkdir -p $(NETSIM_FAULTS)/$(1)
	@echo "netsim-faults: $(1)"
	@if $(MAKE) --no-print-directory $(2) NETSIM_CORNERS=slow NETSIM_OUT=$(NETSIM_FAULTS)/$(1) \
	  > $(NETSIM_FAULTS)/$(1)/run.log 2>&1; then \
	  tail -5 $(NETSIM_FAULTS)/$(1)/run.log; echo "$(1): the step passed on a bad input"; exit 1; \
	fi
	@grep -E '$(3)' $(NETSIM_FAULTS)/$(1)/run.log | uniq | head -3
	@grep -qE '$(3)' $(NETSIM_FAULTS)/$(1)/run.log \
	  || { tail -5 $(NETSIM_FAULTS)/$(1)/run.log; echo "$(1): failed for another reason"; exit 1; }
	@echo "$(1): failed as it must"
endef

# Stuck-cell run expecting one macro fewer than fails
netsim-fault-bist: $(NETSIM_SDF_slow)
	$(call netsim_must_fail,bist,netsim-bist NETSIM_BIST_FAIL=3ffe,BIST_FAIL with stuck cells: register 014 reads 00003fff)

# tok_tvalid clamp joined to the switched rail
netsim-fault-power: $(NETSIM_SDF_slow)
	@python3 scripts/netsim_faults.py clamp_on_switched $(NETSIM_DEF) $(NETSIM_FAULTS)/power/$(TOP).def
	$(call netsim_must_fail,power,netsim-power NETSIM_DEF=$(NETSIM_FAULTS)/power/$(TOP).def,tok_tvalid is unknown)

# Setup and hold limits of one ring register widened to most of a fab_clk period
netsim-fault-timing: $(NETSIM_SDF_slow)
	@python3 scripts/netsim_faults.py tight_checks $(NETSIM_SDF_slow) $(NETSIM_FAULTS)/timing/$(TOP)_slow.sdf
	$(call netsim_must_fail,timing,netsim-power NETSIM_SDF_slow=$(NETSIM_FAULTS)/timing/$(TOP)_slow.sdf,\
	  timing check violations away from any asynchronous event)

# Macro accesses of the BIST run on the RTL and on the netlist at one corner, and where they first differ
# NETSIM_TRACE_RTL names the folder of the RTL's rtl/files.f, to compare a netlist of another release with its own
# RTL. NETSIM_TRACE_MODEL can put scripts/netsim_regfile_trial.v in place of the register file model in both runs.
NETSIM_TRACE_CORNER   ?= slow
NETSIM_TRACE_RTL      ?= .
NETSIM_TRACE_MODEL    ?= sim/macros/fakeregfile_128x64.v
NETSIM_TRACE_PLUSARGS ?=
NETSIM_TRACE           = $(NETSIM_OUT)/$(NETSIM_TRACE_CORNER)/trace
NETSIM_TRACE_SDF       = $(NETSIM_SDF_$(NETSIM_TRACE_CORNER))
NETSIM_TRACE_DELAYS    = $(NETSIM_DELAYS_$(NETSIM_TRACE_CORNER))
NETSIM_TRACE_BENCH     = +test=bist +period_ns=$(NETSIM_ENG_NS) +release_timing=off $(NETSIM_TRACE_PLUSARGS)

.PHONY: netsim-trace
netsim-trace: netsim-setup-$(NETSIM_TRACE_CORNER)
	@mkdir -p $(NETSIM_TRACE)/rtl $(NETSIM_TRACE)/netlist
	@python3 scripts/netsim_trace.py module --scope rtl --out $(NETSIM_TRACE)/rtl/netsim_trace.sv
	@python3 scripts/netsim_trace.py module --scope netlist --out $(NETSIM_TRACE)/netlist/netsim_trace.sv

# List the RTL from the project root, and swap the register file model in the netlist's list
	@sed 's#^#$(NETSIM_TRACE_RTL)/#' $(NETSIM_TRACE_RTL)/rtl/files.f > $(NETSIM_TRACE)/rtl/files.f
	@sed 's#^.*/sim/macros/fakeregfile_128x64\.v$$#$(abspath $(NETSIM_TRACE_MODEL))#' \
	  $(NETSIM_OUT)/$(NETSIM_TRACE_CORNER)/setup/files.f > $(NETSIM_TRACE)/netlist/files.f
	@echo $(abspath $(NETSIM_TRACE)/netlist/netsim_trace.sv) >> $(NETSIM_TRACE)/netlist/files.f

# Run both, keeping runs that end in a bench failure, since the trace up to it still counts
	@echo "netsim-trace: RTL running"
	@$(call sim_rtl,$(NETSIM_TRACE)/rtl/files.f,$(filter-out %/fakeregfile_128x64.v,$(wildcard sim/macros/*.v)) \
	  $(NETSIM_TRACE_MODEL) $(wildcard sim/cells/*.v) +incdir+$(BENCH_DIR) $(BENCH_DIR)/match_engine_tb.sv \
	  $(NETSIM_TRACE)/rtl/netsim_trace.sv,match_engine_tb) --top netsim_trace $(NETSIM_TRACE_BENCH) \
	  +trace_file=$(NETSIM_TRACE)/rtl/trace.txt > $(NETSIM_TRACE)/rtl/sim.log 2>&1 \
	  || { tail -5 $(NETSIM_TRACE)/rtl/sim.log; exit 1; }
	@grep -E '^(BENCH |\[.*\] second timing: [0-9]|.*: reads after)' $(NETSIM_TRACE)/rtl/sim.log
	@echo "netsim-trace: netlist running at the $(NETSIM_TRACE_CORNER) corner"
	@$(call sim_netlist_timed,$(NETSIM_TRACE)/netlist/files.f,$(NETSIM_TOPS) netsim_trace,$(NETSIM_SCOPE),$(NETSIM_TRACE_SDF),$(NETSIM_TRACE)/netlist/violations.tsv,$(NETSIM_TRACE_DELAYS)) \
	  $(NETSIM_TRACE_BENCH) +trace_file=$(NETSIM_TRACE)/netlist/trace.txt > $(NETSIM_TRACE)/netlist/sim.log 2>&1 \
	  || { tail -5 $(NETSIM_TRACE)/netlist/sim.log; exit 1; }
	@grep -E '^(BENCH |\[.*\] second timing: [0-9]|.*: reads after)' $(NETSIM_TRACE)/netlist/sim.log
	@python3 scripts/netsim_trace.py compare --rtl $(NETSIM_TRACE)/rtl/trace.txt --netlist $(NETSIM_TRACE)/netlist/trace.txt
