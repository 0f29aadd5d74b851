# Power figures of the final layout

# Include this file at the end of the Makefile, because its rules name the build folder and the constraints
ifeq ($(and $(BUILD),$(CONSTRAINTS),$(TOP)),)
$(error power.mk is included before BUILD, CONSTRAINTS and TOP are set)
endif

include tools/sim.mk

POWER_DIR            = $(BUILD)/power
POWER_OUT           ?= $(POWER_DIR)
POWER_NETLIST       ?= $(BUILD)/final/$(TOP).v
POWER_DB            ?= $(BUILD)/eco/eco.odb
POWER_SPEF          ?= $(BUILD)/eco/eco.spef
POWER_LIMITS         = $(SIGNOFF_LIMITS)
POWER_REFERENCE     ?= runs/power_release_1_0.csv
POWER_PERIOD_NS      = 0.833
POWER_WINDOW_FROM_NS = 1000
POWER_WINDOW_CYCLES  = 2000
POWER_WORKLOADS      = photo peak
POWER_STATES         = idle held
POWER_RUNS           = $(POWER_WORKLOADS) $(POWER_STATES)
POWER_FIGURES        = photo peak idle held off=held@VDD_AO
BENCH_DIR           ?= tb
POWER_BENCH          = $(BENCH_DIR)/match_engine_tb.sv $(wildcard $(BENCH_DIR)/match_engine_tb_*.svh) \
                       $(wildcard sim/macros/*.v)
POWER_FAULTS         = $(POWER_DIR)/faults

.PHONY: power-figures power-figures-faults power-release power-release-fault

power-figures: $(POWER_OUT)/figures.csv

# Hold the layout tool to four threads
$(POWER_OUT)/cells/runs.txt power-figures-faults: private PNR_THREADS = 4

# Stamp the netlist and the layout without depending on them, so that no run here rebuilds the layout
$(POWER_OUT)/netlist.sha256: FORCE
	$(call stamp,$(POWER_NETLIST))
$(POWER_OUT)/layout.sha256: FORCE
	$(call stamp,$(POWER_DB) $(POWER_SPEF))

# File lists of the locked bench and of the state bench on the final netlist
$(POWER_OUT)/workload/files.f: $(POWER_OUT)/netlist.sha256 $(POWER_BENCH) scripts/ir_map_bench.py scripts/signoff_netlist.py
	@python3 scripts/ir_map_bench.py --netlist $(POWER_NETLIST) --bench $(BENCH_DIR)/match_engine_tb.sv --out $(@D)

$(POWER_OUT)/state/files.f: $(POWER_OUT)/netlist.sha256 scripts/power_state_tb.sv scripts/power_figures.py \
  scripts/signoff_netlist.py
	@python3 scripts/power_figures.py bench --netlist $(POWER_NETLIST) --out $(@D)

# Run a workload of the locked bench, counting the toggles of the whole run as sign-off does
$(foreach run,$(POWER_WORKLOADS),$(POWER_OUT)/$(run)/run.saif): $(POWER_OUT)/%/run.saif: $(POWER_OUT)/workload/files.f power.mk
	@echo "power-figures: $* workload on $(POWER_NETLIST)"
	@$(if $(value signoff_logged),true,echo "power-figures: signoff.mk defines no signoff_logged"; exit 1)
	@rm -f $@ $@.new
	$(call signoff_logged,$(@D)/sim.log,$(call sim_netlist_saif,$<,match_engine_tb,$@.new,match_engine_tb.dut) +test=$* +seed=1 +period_ns=$(POWER_PERIOD_NS),^(\[|BENCH|ERROR))
	@grep -q '^BENCH PASS$$' $(@D)/sim.log || { echo "power-figures: the $* run did not pass"; exit 1; }
	@mv $@.new $@

# Bring the engine to a state and count the toggles of a window of eng_clk cycles in it
# The simulator takes the window's start in ticks of 1 ps, so POWER_WINDOW_FROM_NS must be a whole number.
$(foreach run,$(POWER_STATES),$(POWER_OUT)/$(run)/run.saif): $(POWER_OUT)/%/run.saif: $(POWER_OUT)/state/files.f
	@echo "power-figures: $* state on $(POWER_NETLIST)"
	@$(if $(value signoff_logged),true,echo "power-figures: signoff.mk defines no signoff_logged"; exit 1)
	@rm -f $@ $@.new
	$(call signoff_logged,$(@D)/sim.log,$(call sim_netlist_saif_from,$<,power_state_tb,$@.new,power_state_tb.dut,$(POWER_WINDOW_FROM_NS)000) +state=$* +window_from_ns=$(POWER_WINDOW_FROM_NS) +window_cycles=$(POWER_WINDOW_CYCLES) +period_ns=$(POWER_PERIOD_NS),^(power_state:|POWER_STATE|ERROR))
	@grep -q '^POWER_STATE PASS$$' $(@D)/sim.log || { echo "power-figures: the $* state was not reached"; exit 1; }
	@mv $@.new $@

# Check each run's length against its clock and list the toggles of every net
$(POWER_OUT)/%/activity.txt: $(POWER_OUT)/%/run.saif scripts/power_figures.py scripts/ir_map.py
	@python3 scripts/power_figures.py activity --saif $< --out $@ --period-ns $(POWER_PERIOD_NS) \
	  $(if $(filter $*,$(POWER_STATES)),--scope power_state_tb/dut --cycles $(POWER_WINDOW_CYCLES),--scope match_engine_tb/dut)

# Power of each cell class and rail for every run, at the typical corner with the extracted wires
$(POWER_OUT)/cells/runs.txt: $(POWER_OUT)/layout.sha256 $(foreach run,$(POWER_RUNS),$(POWER_OUT)/$(run)/activity.txt) \
  scripts/power_figures.tcl flow/load.tcl $(CONSTRAINTS)
	@echo "power-figures: power of $(POWER_RUNS) on $(POWER_DB)"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	$(call signoff_logged,$(@D)/log.txt,THREADS=$(PNR_THREADS) STAGE_IN=$(POWER_DB) SPEF=$(POWER_SPEF) FIGURES_DIR=$(@D) ACTIVITY_FILES="$(foreach run,$(POWER_RUNS),$(run) $(POWER_OUT)/$(run)/activity.txt)" $(PNR_RUN) scripts/power_figures.tcl,^(power_figures:|\[ERROR|Error))
	@for run in $(POWER_RUNS); do \
	  test -s $(@D)/$$run.tsv -a -s $(@D)/$$run.power.txt || { echo "power-figures: no power report of $$run"; exit 1; }; \
	done
	@echo $(POWER_RUNS) > $@

# Add the fixed macro power and set each figure beside that of release 1.0
$(POWER_OUT)/figures.csv: $(POWER_OUT)/cells/runs.txt scripts/power_figures.py $(POWER_LIMITS) $(POWER_REFERENCE)
	@python3 scripts/power_figures.py table --dir $(POWER_OUT)/cells --limits $(POWER_LIMITS) \
	  $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) --layout $(POWER_DB) --window-cycles $(POWER_WINDOW_CYCLES) \
	  --states $(POWER_FIGURES) --out $@ --report $(POWER_OUT)/report.txt

# Three bad inputs, each of which must stop the figures
# In a copy of the netlist the engine's reset synchronizer takes eng_rst_n alone, so that the held state never
# arises. The held run's SAIF and its activity list are then cut in half. The steps run here rather than in a second
# make, which could rebuild the layout.
power-figures-faults: $(POWER_OUT)/held/activity.txt
	@rm -rf $(POWER_FAULTS)
	@mkdir -p $(POWER_FAULTS)/reset $(POWER_FAULTS)/saif $(POWER_FAULTS)/activity
	@echo "power-figures-faults: engine reset from eng_rst_n alone"
	@python3 scripts/power_faults.py bypass_engine_reset $(POWER_NETLIST) $(POWER_FAULTS)/reset/$(TOP).v
	@python3 scripts/power_figures.py bench --netlist $(POWER_FAULTS)/reset/$(TOP).v --out $(POWER_FAULTS)/reset/state \
	  > $(POWER_FAULTS)/reset/bench.log 2>&1 || { tail -5 $(POWER_FAULTS)/reset/bench.log; exit 1; }
	@if $(call sim_netlist_saif_from,$(POWER_FAULTS)/reset/state/files.f,power_state_tb,$(POWER_FAULTS)/reset/run.saif,power_state_tb.dut,$(POWER_WINDOW_FROM_NS)000) \
	  +state=held +window_from_ns=$(POWER_WINDOW_FROM_NS) +window_cycles=$(POWER_WINDOW_CYCLES) +period_ns=$(POWER_PERIOD_NS) \
	  > $(POWER_FAULTS)/reset/sim.log 2>&1 \
	  && grep -q '^POWER_STATE PASS$$' $(POWER_FAULTS)/reset/sim.log; then \
	  echo "power-figures-faults: the held run passed without the engine reset"; exit 1; \
	fi
	@grep -m1 'power_state: FAIL' $(POWER_FAULTS)/reset/sim.log \
	  || { tail -5 $(POWER_FAULTS)/reset/sim.log; echo "power-figures-faults: the held run failed for another reason"; exit 1; }
	@echo "power-figures-faults: SAIF cut in half"
	@python3 scripts/power_faults.py truncate $(POWER_OUT)/held/run.saif $(POWER_FAULTS)/saif/run.saif
	@if python3 scripts/power_figures.py activity --saif $(POWER_FAULTS)/saif/run.saif --out $(POWER_FAULTS)/saif/activity.txt \
	  --period-ns $(POWER_PERIOD_NS) --scope power_state_tb/dut --cycles $(POWER_WINDOW_CYCLES) > $(POWER_FAULTS)/saif/run.log 2>&1; then \
	  echo "power-figures-faults: a cut SAIF was read"; exit 1; \
	fi
	@grep -m1 'power_figures: FAIL' $(POWER_FAULTS)/saif/run.log
	@test ! -e $(POWER_FAULTS)/saif/activity.txt || { echo "power-figures-faults: activity left behind"; exit 1; }
	@echo "power-figures-faults: activity list cut in half"
	@python3 scripts/power_faults.py truncate $(POWER_OUT)/held/activity.txt $(POWER_FAULTS)/activity/held.txt
	@if THREADS=$(PNR_THREADS) STAGE_IN=$(POWER_DB) SPEF=$(POWER_SPEF) FIGURES_DIR=$(POWER_FAULTS)/activity \
	  ACTIVITY_FILES="held $(POWER_FAULTS)/activity/held.txt" $(PNR_RUN) scripts/power_figures.tcl \
	  > $(POWER_FAULTS)/activity/log.txt 2>&1; then \
	  echo "power-figures-faults: the power session passed on a cut activity list"; exit 1; \
	fi
	@grep -m1 -E "power_figures: .*(can't be read|is not in)" $(POWER_FAULTS)/activity/log.txt \
	  || { tail -5 $(POWER_FAULTS)/activity/log.txt; echo "power-figures-faults: the session failed for another reason"; exit 1; }
	@test ! -e $(POWER_FAULTS)/activity/held.tsv || { echo "power-figures-faults: a table was left behind"; exit 1; }
	@echo "power-figures-faults: failed as they must"

# Figures beside those of release 1.2
# Release 2.0's part keeps its label, and the square part is release 2.1's.
POWER_RELEASE              = runs/power_release_1_2.csv
POWER_RELEASE_LABEL_1200   = 2.0
POWER_RELEASE_LABEL_square = 2.1
POWER_RELEASE_LABEL        = $(POWER_RELEASE_LABEL_$(PART))

power-release: $(POWER_OUT)/figures.csv $(POWER_RELEASE) scripts/power_figures.py
	@python3 scripts/power_figures.py releases --before $(POWER_RELEASE) --after $(POWER_OUT)/figures.csv \
	  --before-label 1.2 --after-label $(POWER_RELEASE_LABEL) --out $(POWER_OUT)/releases.csv

# Figures without their off state, which the comparison must refuse
power-release-fault: $(POWER_OUT)/figures.csv
	@mkdir -p $(POWER_FAULTS)/release
	@grep -v '^off,' $(POWER_OUT)/figures.csv > $(POWER_FAULTS)/release/figures.csv
	@! cmp -s $(POWER_OUT)/figures.csv $(POWER_FAULTS)/release/figures.csv \
	  || { echo "power-release-fault: no off state to drop"; exit 1; }
	@if python3 scripts/power_figures.py releases --before $(POWER_RELEASE) --after $(POWER_FAULTS)/release/figures.csv \
	  --before-label 1.2 --after-label $(POWER_RELEASE_LABEL) --out $(POWER_FAULTS)/release/releases.csv > $(POWER_FAULTS)/release/log.txt 2>&1; then \
	  echo "power-release-fault: the comparison passed on a bad input"; exit 1; \
	fi
	@grep -m1 'states differ' $(POWER_FAULTS)/release/log.txt \
	  || { tail -5 $(POWER_FAULTS)/release/log.txt; echo "power-release-fault: failed for another reason"; exit 1; }
	@echo "power-release-fault: failed as it must"
