# IR maps of the hand-off

# Include this file at the end of the Makefile, because its rules name the views folder and the constraints
ifeq ($(and $(VIEW_DIR),$(CONSTRAINTS),$(TOP)),)
$(error irmap.mk is included before VIEW_DIR, CONSTRAINTS and TOP are set)
endif

IR_MAP_DIR     = $(VIEW_DIR)/ir
IR_MAP_SAIF    = $(IR_MAP_DIR)/peak.saif
IR_MAP_BUMPS  ?= $(BUILD)/pdn/bumps.txt
IR_MAP_NETLIST ?= $(BUILD)/final/$(TOP).v
IR_MAP_DEF    ?= $(BUILD)/final/$(TOP).def
IR_MAP_DB     ?= $(BUILD)/eco/eco.odb
IR_MAP_SPEF   ?= $(BUILD)/eco/eco.spef
IR_MAP_RAILS   = VDD_SW VDD_AO VSS
IR_MAP_RUN    ?=
IR_MAP_PERIOD_NS = 0.833
BENCH_DIR     ?= tb
IR_MAP_BENCH   = $(BENCH_DIR)/match_engine_tb.sv $(wildcard $(BENCH_DIR)/match_engine_tb_*.svh) $(wildcard sim/macros/*.v)
IR_MAP_OUTPUTS = $(IR_MAP_DIR)/drops.txt $(IR_MAP_DIR)/drops.csv $(foreach rail,$(IR_MAP_RAILS),$(IR_MAP_DIR)/$(rail).png)
IR_DOC_MAPS    = $(foreach rail,$(IR_MAP_RAILS),doc/ir_$(rail)$(DOC_SUFFIX).png)

.PHONY: irmap doc-ir fault-irmap

views: $(IR_MAP_OUTPUTS)
irmap: $(IR_MAP_OUTPUTS)

# Hold the layout tool to four threads
$(IR_MAP_DIR)/report.txt fault-irmap: private PNR_THREADS = 4

# Run the peak workload on the final netlist, counting the toggles of every net
$(IR_MAP_SAIF): $(IR_MAP_NETLIST) $(IR_MAP_BENCH) scripts/ir_map_bench.py scripts/signoff_netlist.py irmap.mk
	@echo "irmap: peak workload on $<"
	@$(if $(value sim_netlist_saif),true,echo "irmap: tools/sim.mk defines no sim_netlist_saif"; exit 1)
	@rm -f $@ $@.new
	@python3 scripts/ir_map_bench.py --netlist $< --bench $(BENCH_DIR)/match_engine_tb.sv --out $(IR_MAP_DIR)/sim
	$(call signoff_logged,$(IR_MAP_DIR)/sim/sim.log,$(call sim_netlist_saif,$(IR_MAP_DIR)/sim/files.f,match_engine_tb,$@.new,match_engine_tb.dut) +test=peak +seed=1 +period_ns=$(IR_MAP_PERIOD_NS),^(\[|BENCH|ERROR))
	@grep -q '^BENCH PASS$$' $(IR_MAP_DIR)/sim/sim.log || { echo "irmap: the peak run did not pass"; exit 1; }
	@mv $@.new $@

# List the toggles and duty of each net of the block
$(IR_MAP_DIR)/activity.txt: $(IR_MAP_SAIF) scripts/ir_map.py
	@python3 scripts/ir_map.py activity --saif $< --scope match_engine_tb/dut --out $@

# Solve each rail of the final database at the peak run's activity, fed at its bumps
$(IR_MAP_DIR)/report.txt: $(IR_MAP_DB) $(IR_MAP_SPEF) $(IR_MAP_DIR)/activity.txt $(IR_MAP_BUMPS) \
  scripts/ir_map.tcl scripts/macro_power.tcl $(SIGNOFF_LIMITS) flow/load.tcl $(CONSTRAINTS)
	@echo "irmap: solving each rail"
	$(call signoff_logged,$(IR_MAP_DIR)/log.txt,THREADS=$(PNR_THREADS) STAGE_DIR=$(IR_MAP_DIR) STAGE_IN=$(IR_MAP_DB) SPEF=$(IR_MAP_SPEF) ACTIVITY=$(IR_MAP_DIR)/activity.txt BUMPS=$(IR_MAP_BUMPS) $(PNR_RUN) scripts/ir_map.tcl,^(ir_map:|\[ERROR|Error))
	@test -s $@

# Scale the solution, and write the table of drops per bump and a map of each rail
$(IR_MAP_OUTPUTS) &: $(IR_MAP_DIR)/report.txt $(IR_MAP_DEF) $(IR_MAP_BUMPS) scripts/ir_map.py scripts/signoff_netlist.py
	@rm -f $(IR_MAP_DIR)/drops.txt
	@python3 scripts/ir_map.py tables --dir $(IR_MAP_DIR) --def $(IR_MAP_DEF) --bumps $(IR_MAP_BUMPS) \
	  --scale $(IR_SCALE) --limit-pct $(IR_LIMIT_PCT) --run "$(IR_MAP_RUN)"

# Small maps for the documents
# The pictures carry the run's name, so it must be given, as in make doc-ir IR_MAP_RUN=signoff-9.
doc-ir: $(IR_DOC_MAPS)
doc/ir_%$(DOC_SUFFIX).png: $(IR_MAP_DIR)/drops.txt scripts/ir_map.py
	@test -n "$(IR_MAP_RUN)" || { echo "doc-ir: name the run of the layout, as IR_MAP_RUN=<run>"; exit 1; }
	@python3 scripts/ir_map.py picture --dir $(IR_MAP_DIR) --rail $* --def $(IR_MAP_DEF) \
	  --bumps $(IR_MAP_BUMPS) --scale $(IR_SCALE) --limit-pct $(IR_LIMIT_PCT) --run "$(IR_MAP_RUN)" --width 720 --out $@

# Bumps without VDD_AO, which the solver and the table must each refuse
# The steps run here rather than in a second make, which would not keep the caller's -o and could rebuild the layout.
fault-irmap: $(IR_MAP_DIR)/activity.txt
	@rm -rf $(FAULTS)/irmap
	@mkdir -p $(FAULTS)/irmap
	@sed '/^VDD_AO /d' $(IR_MAP_BUMPS) > $(FAULTS)/irmap/bumps.txt
	@! cmp -s $(IR_MAP_BUMPS) $(FAULTS)/irmap/bumps.txt || { echo "fault-irmap: no VDD_AO bump to take out"; exit 1; }
	@if THREADS=$(PNR_THREADS) STAGE_DIR=$(FAULTS)/irmap STAGE_IN=$(IR_MAP_DB) SPEF=$(IR_MAP_SPEF) \
	  ACTIVITY=$(IR_MAP_DIR)/activity.txt BUMPS=$(FAULTS)/irmap/bumps.txt $(PNR_RUN) scripts/ir_map.tcl \
	  > $(FAULTS)/irmap/solve.log 2>&1; then \
	  tail -5 $(FAULTS)/irmap/solve.log; echo "fault-irmap: the solver passed on a bad input"; exit 1; \
	fi
	@if python3 scripts/ir_map.py tables --dir $(FAULTS)/irmap --def $(IR_MAP_DEF) \
	  --bumps $(FAULTS)/irmap/bumps.txt --scale $(IR_SCALE) --limit-pct $(IR_LIMIT_PCT) > $(FAULTS)/irmap/tables.log 2>&1; then \
	  tail -5 $(FAULTS)/irmap/tables.log; echo "fault-irmap: the table passed on a bad input"; exit 1; \
	fi
	@for log in solve tables; do \
	  grep -m1 'VDD_AO.* no bumps' $(FAULTS)/irmap/$$log.log \
	    || { tail -5 $(FAULTS)/irmap/$$log.log; echo "fault-irmap: $$log failed for another reason"; exit 1; }; \
	done
	@test ! -e $(FAULTS)/irmap/report.txt -a ! -e $(FAULTS)/irmap/drops.txt || { echo "fault-irmap: outputs left behind"; exit 1; }
	@echo "fault-irmap: failed as it must"
