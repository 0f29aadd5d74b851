# Own scripts on the release 1.2 layout

# Include this file at the end of the Makefile, because it names the steps and views of the other includes
ifeq ($(and $(SIGNOFF_STEPS),$(VIEW_LIBS),$(TOP)),)
$(error eco1_checks.mk is included before SIGNOFF_STEPS, VIEW_LIBS and TOP are set)
endif

ECO1_DIR       ?= $(BUILD)/eco1
ECO1_NETLIST   ?= $(ECO1_DIR)/final/$(TOP).v
ECO1_DEF       ?= $(ECO1_DIR)/final/$(TOP).def
ECO1_DB        ?= $(ECO1_DIR)/final/eco1.odb
ECO1_SPEF      ?= $(ECO1_DIR)/final/eco1.spef
ECO1_FILELIST  ?= $(ECO1_DIR)/src/rtl/files.f
ECO1_BENCH_DIR ?= $(ECO1_DIR)/src/tb
ECO1_OUT        = $(ECO1_DIR)/own
ECO1_FAULTS     = $(ECO1_OUT)/faults
ECO1_VIEW_DIR   = $(ECO1_DIR)/views
ECO1_HANDOFF    = $(ECO1_DIR)/handoff
ECO1_NETSIM     = $(ECO1_DIR)/netsim
ECO1_POWER      = $(ECO1_DIR)/power
ECO1_RTL_DIR    = $(patsubst %/,%,$(dir $(ECO1_FILELIST)))
ECO1_VIEW_FILES = $(patsubst $(VIEW_DIR)/%,$(ECO1_VIEW_DIR)/%,$(VIEW_DIR)/$(TOP).lef $(VIEW_LIBS))

# Release 1.1, whose die, pins, bumps and abstract the ECO keeps
RELEASE_1_1    ?= $(BUILD)
ECO1_BUMPS     ?= $(RELEASE_1_1)/pdn/bumps.txt

# Pins that the CONFIG register adds arcs to
ECO1_NEW_ARCS   = ahb_hwdata[0] ahb_hrdata[0]

# Every input of the release 1.1 steps pointed at the ECO
# The reset bench also checks the CONFIG register, its start copy and the engine's capture flop, and the netlist
# runs write CONFIG and read it back at their end.
ECO1_VARIABLES = \
  SIGNOFF_NETLIST=$(ECO1_NETLIST) SIGNOFF_DEF=$(ECO1_DEF) SIGNOFF_DB=$(ECO1_DB) SIGNOFF_SPEF=$(ECO1_SPEF) \
  SIGNOFF_FILELIST=$(ECO1_FILELIST) SIGNOFF_RTL=$(ECO1_RTL_DIR) SIGNOFF_BUMPS=$(ECO1_BUMPS) SIGNOFF_OUT=$(ECO1_OUT) FAULTS=$(ECO1_FAULTS) \
  'VIEWS_SDC=$(ECO1_HANDOFF)/{mode}.sdc' 'RESET_DEFINES=$(call sim_define,CONFIG_REGISTER)' \
  VIEW_DIR=$(ECO1_VIEW_DIR) VIEW_DB=$(ECO1_DB) VIEW_SPEF=$(ECO1_SPEF) VIEW_NETLIST=$(ECO1_NETLIST) VIEW_DEF=$(ECO1_DEF) \
  HANDOFF_DIR=$(ECO1_HANDOFF) HANDOFF_DB=$(ECO1_DB) HANDOFF_SPEF=$(ECO1_SPEF) HANDOFF_DEF=$(ECO1_DEF) \
  HANDOFF_BUMPS=$(ECO1_BUMPS) \
  IR_MAP_NETLIST=$(ECO1_NETLIST) IR_MAP_DEF=$(ECO1_DEF) IR_MAP_DB=$(ECO1_DB) IR_MAP_SPEF=$(ECO1_SPEF) \
  IR_MAP_BUMPS=$(ECO1_BUMPS) \
  NETSIM_DIR=$(ECO1_NETSIM) NETSIM_NETLIST=$(ECO1_NETLIST) NETSIM_DEF=$(ECO1_DEF) NETSIM_DB=$(ECO1_DB) \
  NETSIM_SPEF=$(ECO1_SPEF) NETSIM_PLUSARGS=+config_access NETSIM_VERDICT=--config-access \
  POWER_DIR=$(ECO1_POWER) POWER_NETLIST=$(ECO1_NETLIST) POWER_DB=$(ECO1_DB) POWER_SPEF=$(ECO1_SPEF) \
  EXCEPTION_DIR=$(ECO1_DIR)/exceptions EXCEPTIONS_DB=$(ECO1_DB) EXCEPTIONS_SPEF=$(ECO1_SPEF) \
  'EXCEPTIONS_RUN=the release 1.2 layout in $(ECO1_DIR)/final' BENCH_DIR=$(ECO1_BENCH_DIR)

ECO1_REUSED     = signoff-scan signoff-layout signoff-power signoff-ir signoff-views handoff-sdc-check \
                  pin-table-check exceptions netsim-bist netsim-power signoff-ports netsim-ports signoff-codes \
                  footprint-check irmap power-figures
ECO1_STEPS      = eco1-signoff-scan eco1-signoff-reset eco1-signoff-layout eco1-signoff-power eco1-signoff-ir \
                  eco1-views eco1-abstract eco1-models eco1-signoff-views eco1-handoff-sdc-check \
                  eco1-pin-table-check eco1-exceptions eco1-netsim-bist eco1-netsim-power eco1-signoff-ports \
                  eco1-netsim-ports eco1-signoff-codes eco1-footprint-check eco1-footprint-release eco1-scan-release \
                  eco1-irmap eco1-power-figures eco1-power-release
ECO1_FAULT_STEPS = $(addprefix eco1-,$(FAULT_STEPS)) eco1-fault-config-reset eco1-fault-abstract \
                   eco1-fault-models eco1-fault-config eco1-fault-footprint-release eco1-fault-scan-release \
                   eco1-fault-power-release

.PHONY: signoff-scripts-eco1 signoff-scripts-faults-eco1 $(ECO1_STEPS) $(ECO1_FAULT_STEPS) eco1-fault-config-run \
        eco1-scan-compare

# Keep the bad inputs and their logs with the ECO's outputs
$(filter-out $(addprefix eco1-,$(FAULT_STEPS)),$(ECO1_FAULT_STEPS)): FAULTS = $(ECO1_FAULTS)

# Bring the patched sources up to date first, because the steps read the bench and RTL from them
signoff-scripts-eco1:
	@$(MAKE) --no-print-directory eco1-sources
	$(call signoff_steps,signoff-scripts-eco1,$(ECO1_STEPS))

signoff-scripts-faults-eco1:
	@$(MAKE) --no-print-directory eco1-sources
	$(call signoff_steps,signoff-scripts-faults-eco1,$(ECO1_FAULT_STEPS))

# Run a release 1.1 step or fault on the ECO
$(addprefix eco1-,$(ECO1_REUSED) $(FAULT_STEPS)): eco1-%:
	@$(MAKE) --no-print-directory $* $(ECO1_VARIABLES)

# Known controls after reset on the patched RTL, the new registers included
eco1-signoff-reset:
	@$(MAKE) --no-print-directory signoff-reset $(ECO1_VARIABLES)
	@grep -q '^reset: CONFIG, its start copy and the engine.s capture flop checked' $(ECO1_OUT)/reset/sim.log \
	  || { echo "eco1-signoff-reset: the bench did not check the CONFIG registers"; exit 1; }

# Abstract, timing models and hand-off constraints of the ECO
eco1-views:
	@$(MAKE) --no-print-directory $(ECO1_VIEW_FILES) handoff-sdc $(ECO1_VARIABLES)

# Abstract byte for byte that of release 1.1
eco1-abstract:
	@python3 scripts/compare_views.py abstract --lef $(ECO1_VIEW_DIR)/$(TOP).lef --reference $(RELEASE_1_1)/views/$(TOP).lef

# Timing models written again, with the new arcs
eco1-models:
	@python3 scripts/compare_views.py models --dir $(ECO1_VIEW_DIR) --reference-dir $(RELEASE_1_1)/views \
	  --models $(notdir $(VIEW_LIBS)) --changed $(ECO1_NEW_ARCS)

# Footprint, bumps and pin table against release 1.1, with no allowance
ECO1_RELEASE_OUT = $(ECO1_OUT)/release_1_1
eco1-footprint-release:
	@mkdir -p $(ECO1_RELEASE_OUT)
	@python3 scripts/check_footprint.py summary --def $(RELEASE_1_1)/final/$(TOP).def --bumps $(RELEASE_1_1)/pdn/bumps.txt \
	  --lef $(RELEASE_1_1)/views/$(TOP).lef --out $(ECO1_RELEASE_OUT)/footprint_1_1.txt
	@python3 scripts/check_footprint.py summary --def $(ECO1_DEF) --bumps $(ECO1_BUMPS) --lef $(ECO1_VIEW_DIR)/$(TOP).lef \
	  --out $(ECO1_RELEASE_OUT)/footprint_1_2.txt
	@python3 scripts/check_footprint.py compare $(ECO1_RELEASE_OUT)/footprint_1_2.txt $(ECO1_RELEASE_OUT)/footprint_1_1.txt \
	  --out $(ECO1_RELEASE_OUT)/differences.txt
	@python3 scripts/pin_table.py --def $(RELEASE_1_1)/final/$(TOP).def --upf upf/$(TOP).upf --sdc-dir $(RELEASE_1_1)/handoff \
	  --bumps $(RELEASE_1_1)/pdn/bumps.txt --run both --out $(ECO1_RELEASE_OUT)/tables_1_1.rst
	@python3 scripts/pin_table.py --def $(ECO1_DEF) --upf upf/$(TOP).upf --sdc-dir $(ECO1_HANDOFF) \
	  --bumps $(ECO1_BUMPS) --run both --out $(ECO1_RELEASE_OUT)/tables_1_2.rst
	@diff $(ECO1_RELEASE_OUT)/tables_1_1.rst $(ECO1_RELEASE_OUT)/tables_1_2.rst \
	  || { echo "eco1-footprint-release: the pin tables of release 1.1 and 1.2 differ"; exit 1; }
	@echo "eco1-footprint-release: footprint, bumps and pin table as in release 1.1"

# Scan chains flop by flop as in release 1.1
ECO1_CHAINS = $(ECO1_RELEASE_OUT)/chains_1_2.txt
eco1-scan-release:
	@mkdir -p $(ECO1_RELEASE_OUT)
	@python3 scripts/signoff_scan.py --netlist $(RELEASE_1_1)/final/$(TOP).v --out $(ECO1_RELEASE_OUT)/scan_1_1 \
	  --chains $(ECO1_RELEASE_OUT)/chains_1_1.txt > $(ECO1_RELEASE_OUT)/scan_1_1.log 2>&1 \
	  || { tail -3 $(ECO1_RELEASE_OUT)/scan_1_1.log; exit 1; }
	@python3 scripts/signoff_scan.py --netlist $(ECO1_NETLIST) --out $(ECO1_RELEASE_OUT)/scan_1_2 \
	  --chains $(ECO1_RELEASE_OUT)/chains_1_2.txt > $(ECO1_RELEASE_OUT)/scan_1_2.log 2>&1 \
	  || { tail -3 $(ECO1_RELEASE_OUT)/scan_1_2.log; exit 1; }
	@$(MAKE) --no-print-directory eco1-scan-compare

eco1-scan-compare:
	@diff -q $(ECO1_RELEASE_OUT)/chains_1_1.txt $(ECO1_CHAINS) > /dev/null \
	  || { diff $(ECO1_RELEASE_OUT)/chains_1_1.txt $(ECO1_CHAINS) | head -5; \
	       echo "eco1-scan-release: the scan chains of release 1.1 and 1.2 differ"; exit 1; }
	@echo "eco1-scan-release: $$(grep -vc '^#' $(ECO1_CHAINS)) chain positions hold the flops of release 1.1 in order"

# Power figures beside those of release 1.1
eco1-power-release:
	@python3 scripts/power_figures.py releases --before $(RELEASE_1_1)/power/figures.csv \
	  --after $(ECO1_POWER)/figures.csv --out $(ECO1_POWER)/releases.csv

# Patched RTL whose capture flop keeps no reset
eco1-fault-config-reset:
	@mkdir -p $(ECO1_FAULTS)/config-reset
	@sed '/^      cfg_cache_off <= 1.b0;$$/d' $(ECO1_RTL_DIR)/control/engine_control.sv \
	  > $(ECO1_FAULTS)/config-reset/engine_control.sv
	@! cmp -s $(ECO1_RTL_DIR)/control/engine_control.sv $(ECO1_FAULTS)/config-reset/engine_control.sv \
	  || { echo "eco1-fault-config-reset: no reset of cfg_cache_off to take out"; exit 1; }
	@sed 's#^$(ECO1_RTL_DIR)/control/engine_control.sv$$#$(ECO1_FAULTS)/config-reset/engine_control.sv#' $(ECO1_FILELIST) \
	  > $(ECO1_FAULTS)/config-reset/files.f
	$(call signoff_must_fail,config-reset,eco1-signoff-reset ECO1_FILELIST=$(ECO1_FAULTS)/config-reset/files.f \
	  ECO1_OUT=$(ECO1_FAULTS)/config-reset,u_core.cfg_cache_off unknown)

# Abstract with one coordinate changed
eco1-fault-abstract:
	@mkdir -p $(ECO1_FAULTS)/abstract
	@sed '0,/^  SIZE /s/^  SIZE \([0-9.]*\)/  SIZE \11/' $(ECO1_VIEW_DIR)/$(TOP).lef > $(ECO1_FAULTS)/abstract/$(TOP).lef
	@! cmp -s $(ECO1_VIEW_DIR)/$(TOP).lef $(ECO1_FAULTS)/abstract/$(TOP).lef \
	  || { echo "eco1-fault-abstract: no SIZE to change"; exit 1; }
	$(call signoff_must_fail,abstract,eco1-abstract ECO1_VIEW_DIR=$(ECO1_FAULTS)/abstract,differs from .* from line)

# Release 1.1 models in place of the ECO's
eco1-fault-models:
	$(call signoff_must_fail,models,eco1-models ECO1_VIEW_DIR=$(RELEASE_1_1)/views,ahb_hwdata\[0\] is the same as in release 1.1)

# Power-down run with CONFIG access on the release 1.1 netlist, which ignores the write
eco1-fault-config:
	@$(MAKE) --no-print-directory netsim-sdf $(ECO1_VARIABLES)
	@$(MAKE) --no-print-directory eco1-fault-config-run $(ECO1_VARIABLES)

eco1-fault-config-run:
	$(call netsim_must_fail,config,netsim-power NETSIM_NETLIST=$(RELEASE_1_1)/final/$(TOP).v \
	  NETSIM_DEF=$(RELEASE_1_1)/final/$(TOP).def,CONFIG read 00000000 and then 00000000)

# ECO DEF with tok_tvalid moved 0.144 um along the south edge
eco1-fault-footprint-release:
	@mkdir -p $(ECO1_FAULTS)/footprint-release
	@awk '/^    - tok_tvalid /{pin=1} pin && /\+ (PLACED|FIXED) \(/{$$4 += 144; pin=0} {print}' $(ECO1_DEF) \
	  > $(ECO1_FAULTS)/footprint-release/$(TOP).def
	@! cmp -s $(ECO1_DEF) $(ECO1_FAULTS)/footprint-release/$(TOP).def \
	  || { echo "eco1-fault-footprint-release: no tok_tvalid pin to move"; exit 1; }
	$(call signoff_must_fail,footprint-release,eco1-footprint-release ECO1_DEF=$(ECO1_FAULTS)/footprint-release/$(TOP).def \
	  ECO1_RELEASE_OUT=$(ECO1_FAULTS)/footprint-release,changed: pin tok_tvalid)

# ECO chain list with the first two flops of chain 0 swapped
eco1-fault-scan-release:
	@mkdir -p $(ECO1_FAULTS)/scan-release
	@awk '$$1 == "0" && $$2 == "0" { first = $$3; next } $$1 == "0" && $$2 == "1" { print "0 0", $$3; print "0 1", first; next } \
	  { print }' $(ECO1_RELEASE_OUT)/chains_1_2.txt > $(ECO1_FAULTS)/scan-release/chains.txt
	@! cmp -s $(ECO1_RELEASE_OUT)/chains_1_2.txt $(ECO1_FAULTS)/scan-release/chains.txt \
	  || { echo "eco1-fault-scan-release: no chain 0 to change"; exit 1; }
	$(call signoff_must_fail,scan-release,eco1-scan-compare ECO1_CHAINS=$(ECO1_FAULTS)/scan-release/chains.txt,\
	  chains of release 1.1 and 1.2 differ)

# Figures of the ECO without its off state
eco1-fault-power-release:
	@mkdir -p $(ECO1_FAULTS)/power-release
	@grep -v '^off,' $(ECO1_POWER)/figures.csv > $(ECO1_FAULTS)/power-release/figures.csv
	@! cmp -s $(ECO1_POWER)/figures.csv $(ECO1_FAULTS)/power-release/figures.csv \
	  || { echo "eco1-fault-power-release: no off state to drop"; exit 1; }
	$(call signoff_must_fail,power-release,eco1-power-release ECO1_POWER=$(ECO1_FAULTS)/power-release,states differ)
