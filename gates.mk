# Clock gate table of the specification

# Include this file at the end of the Makefile, because its rules name the build folder and the file list
ifeq ($(and $(SHARED_BUILD),$(TOP),$(FILELIST)),)
$(error gates.mk is included before SHARED_BUILD, TOP and FILELIST are set)
endif

include tools/sim.mk

GATE_OUT          ?= $(SHARED_BUILD)/gates
GATE_FILELIST     ?= $(FILELIST)
GATE_TABLE        ?= doc/clock_gates.rst
GATE_NETLIST      ?= $(SYNTH_DIR)/$(TOP).v
GATE_CELL          = ICGx4_ASAP7_75t_L
GATE_WORKLOADS     = peak photo
GATE_IDLE_FROM_NS  = 1000
GATE_IDLE_CYCLES   = 2000
GATE_PERIOD_NS     = 0.833
GATE_SOURCES       = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' -e '/^+/d' $(GATE_FILELIST))
GATE_MODELS        = $(wildcard sim/macros/*.v sim/cells/*.v)
GATE_MACROS        = $(basename $(notdir $(wildcard sim/macros/*.v)))
GATE_PROBE         = scripts/clock_gate_probe.sv
GATE_BENCH         = tb/match_engine_tb.sv $(wildcard tb/match_engine_tb_*.svh)
GATE_FAULTS        = $(GATE_OUT)/faults

# Count the sinks in the synthesized netlist where there is one, else in the elaborated RTL
GATE_NETLIST_USED  = $(wildcard $(GATE_NETLIST))

.PHONY: gate-table gate-table-faults

gate-table: $(GATE_TABLE)

# Flatten the RTL with the macros and the kit's clock gate as black boxes
GATE_READ = read_slang --top $(TOP) $(addprefix --blackboxed-module ,$(GATE_MACROS) $(GATE_CELL)) -f $(GATE_FILELIST) \
  $(GATE_MODELS)
$(GATE_OUT)/elaborated.json: $(GATE_FILELIST) $(GATE_SOURCES) $(GATE_MODELS)
	@mkdir -p $(@D)
	@echo "gate-table: elaborating $(GATE_FILELIST)"
	@rm -f $@
	@yosys -q -l $(@D)/elaborate.log -p '$(GATE_READ); proc; flatten; memory -nomap; memory_map; write_json $@.new' \
	  > /dev/null 2>&1 || { tail -20 $(@D)/elaborate.log; echo "gate-table: elaboration failed"; exit 1; }
	@mv $@.new $@

# Run a workload of the locked bench on the RTL with a probe in every clock gate
$(foreach run,$(GATE_WORKLOADS),$(GATE_OUT)/$(run)/sim.log): $(GATE_OUT)/%/sim.log: $(GATE_FILELIST) $(GATE_SOURCES) \
  $(GATE_MODELS) $(GATE_PROBE) $(GATE_BENCH)
	@mkdir -p $(@D)
	@echo "gate-table: $* workload on the RTL"
	@rm -f $@
	@$(call sim_rtl,$(GATE_FILELIST),$(GATE_MODELS) +incdir+tb tb/match_engine_tb.sv $(GATE_PROBE),match_engine_tb) \
	  +test=$* +seed=1 > $@.new 2>&1 || { tail -5 $@.new; echo "gate-table: the $* run failed"; exit 1; }
	@grep -q '^BENCH PASS$$' $@.new || { tail -5 $@.new; echo "gate-table: the $* run did not pass"; exit 1; }
	@mv $@.new $@

# Hold the engine idle in the power state bench and count a window of eng_clk cycles in it
$(GATE_OUT)/idle/sim.log: $(GATE_FILELIST) $(GATE_SOURCES) $(GATE_MODELS) $(GATE_PROBE) scripts/power_state_tb.sv \
  scripts/power_state_probes_rtl.sv
	@mkdir -p $(@D)
	@echo "gate-table: idle engine on the RTL"
	@rm -f $@
	@$(call sim_rtl,$(GATE_FILELIST),$(GATE_MODELS) +define+GATE_PROBE_DUT=power_state_tb.dut $(GATE_PROBE) \
	  scripts/power_state_probes_rtl.sv scripts/power_state_tb.sv,power_state_tb) +state=idle \
	  +window_from_ns=$(GATE_IDLE_FROM_NS) +window_cycles=$(GATE_IDLE_CYCLES) +period_ns=$(GATE_PERIOD_NS) \
	  +gate_from_ns=$(GATE_IDLE_FROM_NS) > $@.new 2>&1 \
	  || { tail -5 $@.new; echo "gate-table: the idle run failed"; exit 1; }
	@grep -q '^POWER_STATE PASS$$' $@.new || { tail -5 $@.new; echo "gate-table: the idle run did not pass"; exit 1; }
	@mv $@.new $@

# Write the table and the raw counts
$(GATE_TABLE): $(GATE_OUT)/elaborated.json $(foreach run,$(GATE_WORKLOADS) idle,$(GATE_OUT)/$(run)/sim.log) \
  scripts/gate_table.py $(if $(GATE_NETLIST_USED),$(GATE_NETLIST_USED) scripts/signoff_netlist.py)
	@python3 scripts/gate_table.py --elaborated $(GATE_OUT)/elaborated.json --filelist $(GATE_FILELIST) --top $(TOP) \
	  --cell $(GATE_CELL) $(if $(GATE_NETLIST_USED),--netlist $(GATE_NETLIST_USED)) \
	  $(foreach run,$(GATE_WORKLOADS),--run $(run)=$(GATE_OUT)/$(run)/sim.log) \
	  --idle $(GATE_OUT)/idle/sim.log --idle-cycles $(GATE_IDLE_CYCLES) --counts $(GATE_OUT)/counts.csv --out $@

# Two bad inputs, each of which must stop the table
# One gate goes behind a renamed copy of the wrapper, which the probe does not reach, and the peak run's log is
# cut inside its count lines.
gate-table-faults: $(GATE_OUT)/elaborated.json $(foreach run,$(GATE_WORKLOADS) idle,$(GATE_OUT)/$(run)/sim.log)
	@rm -rf $(GATE_FAULTS)
	@mkdir -p $(GATE_FAULTS)/wrapper $(GATE_FAULTS)/cut
	@echo "gate-table-faults: u_first_gate of row_buffer behind a renamed wrapper"
	@sed 's/^module clock_gate (/module clock_gate_copy (/' rtl/lib/clock_gate.sv \
	  > $(GATE_FAULTS)/wrapper/clock_gate_copy.sv
	@sed 's/clock_gate u_first_gate/clock_gate_copy u_first_gate/' rtl/front/row_buffer.sv \
	  > $(GATE_FAULTS)/wrapper/row_buffer.sv
	@! cmp -s rtl/front/row_buffer.sv $(GATE_FAULTS)/wrapper/row_buffer.sv \
	  || { echo "gate-table-faults: no u_first_gate to rename"; exit 1; }
	@{ echo $(GATE_FAULTS)/wrapper/clock_gate_copy.sv; \
	  sed 's#^rtl/front/row_buffer.sv$$#$(GATE_FAULTS)/wrapper/row_buffer.sv#' $(GATE_FILELIST); } \
	  > $(GATE_FAULTS)/wrapper/files.f
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gate-table GATE_NETLIST= \
	  GATE_FILELIST=$(GATE_FAULTS)/wrapper/files.f GATE_OUT=$(GATE_FAULTS)/wrapper/out \
	  GATE_TABLE=$(GATE_FAULTS)/wrapper/clock_gates.rst > $(GATE_FAULTS)/wrapper/log.txt 2>&1; then \
	  echo "gate-table-faults: the table was written without a count of u_first_gate"; exit 1; \
	fi
	@grep -m1 'gate_table: FAIL: .*u_first_gate' $(GATE_FAULTS)/wrapper/log.txt \
	  || { tail -5 $(GATE_FAULTS)/wrapper/log.txt; echo "gate-table-faults: the table failed for another reason"; exit 1; }
	@test ! -e $(GATE_FAULTS)/wrapper/clock_gates.rst || { echo "gate-table-faults: a table was left behind"; exit 1; }
	@echo "gate-table-faults: peak log cut inside its count lines"
	@awk '/^clock_gate_probe:/ { count++ } count == 81 { print substr($$0, 1, int(length($$0) / 2)); exit } { print }' \
	  $(GATE_OUT)/peak/sim.log > $(GATE_FAULTS)/cut/sim.log
	@if python3 scripts/gate_table.py --elaborated $(GATE_OUT)/elaborated.json --filelist $(GATE_FILELIST) --top $(TOP) \
	  --cell $(GATE_CELL) --run peak=$(GATE_FAULTS)/cut/sim.log --run photo=$(GATE_OUT)/photo/sim.log \
	  --idle $(GATE_OUT)/idle/sim.log --idle-cycles $(GATE_IDLE_CYCLES) --counts $(GATE_FAULTS)/cut/counts.csv \
	  --out $(GATE_FAULTS)/cut/clock_gates.rst > $(GATE_FAULTS)/cut/log.txt 2>&1; then \
	  echo "gate-table-faults: a cut log was read"; exit 1; \
	fi
	@grep -m1 "gate_table: FAIL: .*can't be parsed" $(GATE_FAULTS)/cut/log.txt \
	  || { tail -5 $(GATE_FAULTS)/cut/log.txt; echo "gate-table-faults: the table failed for another reason"; exit 1; }
	@test ! -e $(GATE_FAULTS)/cut/clock_gates.rst || { echo "gate-table-faults: a table was left behind"; exit 1; }
	@echo "gate-table-faults: failed as they must"
