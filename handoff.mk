# Hand-off constraints and integration tables

# The Makefile sets BUILD after it includes this file, and the rules below name it when they are read
BUILD ?= build

HANDOFF_DIR    ?= $(BUILD)/handoff
HANDOFF_DB     ?= $(BUILD)/eco/eco.odb
HANDOFF_SPEF   ?= $(BUILD)/eco/eco.spef
HANDOFF_DEF    ?= $(BUILD)/final/$(TOP).def
HANDOFF_BUMPS  ?= $(BUILD)/pdn/bumps.txt
HANDOFF_MODES   = func off shift bist
HANDOFF_SDCS    = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode).sdc)
HANDOFF_CHECK   = $(HANDOFF_DIR)/check
HANDOFF_FAULTS  = $(HANDOFF_DIR)/faults
HANDOFF_FIGURES = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/$(mode)/constraints.txt $(HANDOFF_CHECK)/$(mode)/handoff.txt)
HANDOFF_LAYOUT  = STAGE_IN=$(HANDOFF_DB) SPEF=$(HANDOFF_SPEF)
MODE_SDC        = $(MODE_SDC_DIR)/%.sdc $(if $(filter square,$(PART)),constraints/%.sdc)
MODE_INPUTS     = constraints/clocks.sdc constraints/interfaces.sdc /opt/signoff/sdc.tcl $(HANDOFF_DB) $(HANDOFF_SPEF)
PIN_TABLE_FILES = --def $(HANDOFF_DEF) --upf upf/$(TOP).upf --sdc-dir $(HANDOFF_DIR) --bumps $(HANDOFF_BUMPS)
LAYOUT_RUN     ?=

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-fault pin-table-check pin-table-fault integration-tables

# Hold the layout tool to four threads
$(HANDOFF_SDCS) $(HANDOFF_FIGURES) handoff-sdc-fault: PNR_THREADS = 4

# Stand-alone constraints of each mode, with every budget and exception written out
handoff-sdc: $(HANDOFF_SDCS)
views: $(HANDOFF_SDCS)

$(HANDOFF_SDCS): $(HANDOFF_DIR)/%.sdc: $(MODE_SDC) $(MODE_INPUTS) scripts/write_handoff_sdc.tcl
	@echo "handoff-sdc: writing $@"
	@mkdir -p $(HANDOFF_DIR)/log
	@MODE=$* HANDOFF_SDC=$@ $(HANDOFF_LAYOUT) $(PNR_RUN) scripts/write_handoff_sdc.tcl > $(HANDOFF_DIR)/log/$*.txt 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/log/$*.txt; exit 1; }
	@grep '^write_handoff_sdc: .* written' $(HANDOFF_DIR)/log/$*.txt

# Time a mode under one constraint file: $(1) constraint file, $(2) figures file
define handoff_session
	@mkdir -p $(dir $(2))
	@SDC_FILE=$(1) FIGURES=$(2) $(HANDOFF_LAYOUT) $(PNR_RUN) scripts/check_handoff_sdc.tcl > $(basename $(2)).log 2>&1 \
	  || { tail -20 $(basename $(2)).log; exit 1; }
	@grep '^check_handoff_sdc:' $(basename $(2)).log
endef

$(HANDOFF_CHECK)/%/constraints.txt: $(MODE_SDC) $(MODE_INPUTS) scripts/check_handoff_sdc.tcl
	$(call handoff_session,$(MODE_SDC_DIR)/$*.sdc,$@)

$(HANDOFF_CHECK)/%/handoff.txt: $(HANDOFF_DIR)/%.sdc scripts/check_handoff_sdc.tcl
	$(call handoff_session,$<,$@)

# Each mode under its hand-off file against its own constraints, carrying on after a failure
handoff-sdc-check: $(HANDOFF_FIGURES)
	@failed=""; \
	for mode in $(HANDOFF_MODES); do \
	  python3 scripts/check_handoff_sdc.py --mode $$mode --constraints $(HANDOFF_CHECK)/$$mode/constraints.txt \
	    --handoff $(HANDOFF_CHECK)/$$mode/handoff.txt || failed="$$failed $$mode"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-sdc-check: failed:$$failed"; exit 1; fi; \
	echo "handoff-sdc-check: $(words $(HANDOFF_MODES)) modes agree"

# Require a command to fail with a given message: $(1) fault, $(2) command, $(3) message
define handoff_must_fail
	@mkdir -p $(HANDOFF_FAULTS)
	@if $(2) > $(HANDOFF_FAULTS)/$(1).log 2>&1; then \
	  tail -5 $(HANDOFF_FAULTS)/$(1).log; echo "$(1): the check passed on a bad input"; exit 1; \
	fi
	@grep -E '$(3)' $(HANDOFF_FAULTS)/$(1).log | head -3
	@grep -qE '$(3)' $(HANDOFF_FAULTS)/$(1).log || { tail -5 $(HANDOFF_FAULTS)/$(1).log; echo "$(1): failed for another reason"; exit 1; }
	@echo "$(1): failed as it must"
endef

# Compare a planted copy of the functional file with the functional constraints: $(1) fault
handoff_compare = python3 scripts/check_handoff_sdc.py --mode func --constraints $(HANDOFF_CHECK)/func/constraints.txt \
  --handoff $(HANDOFF_FAULTS)/$(1)/handoff.txt

# pix_tvalid budget cut by 10 ps, and the hold exception of pm_power_ack left out
handoff-sdc-fault: $(HANDOFF_CHECK)/func/constraints.txt $(HANDOFF_DIR)/func.sdc
	@mkdir -p $(HANDOFF_FAULTS)
	@sed -E 's/^(set_input_delay )335\.000( .* -max .*\[get_ports \{pix_tvalid\}\])$$/\1325.000\2/' \
	  $(HANDOFF_DIR)/func.sdc > $(HANDOFF_FAULTS)/budget.sdc
	@! cmp -s $(HANDOFF_DIR)/func.sdc $(HANDOFF_FAULTS)/budget.sdc || { echo "handoff-sdc-fault: no pix_tvalid budget to change"; exit 1; }
	$(call handoff_session,$(HANDOFF_FAULTS)/budget.sdc,$(HANDOFF_FAULTS)/budget/handoff.txt)
	$(call handoff_must_fail,budget,$(call handoff_compare,budget),port pix_tvalid: setup slack)
	@sed '/^set_false_path -hold\\$$/{N;/pm_power_ack/d;}' $(HANDOFF_DIR)/func.sdc > $(HANDOFF_FAULTS)/exception.sdc
	@! cmp -s $(HANDOFF_DIR)/func.sdc $(HANDOFF_FAULTS)/exception.sdc || { echo "handoff-sdc-fault: no pm_power_ack exception to drop"; exit 1; }
	$(call handoff_session,$(HANDOFF_FAULTS)/exception.sdc,$(HANDOFF_FAULTS)/exception/handoff.txt)
	$(call handoff_must_fail,exception,$(call handoff_compare,exception),only under the constraints .*pm_power_ack)

# Pin and bump tables checked against the layout, without touching the notes
pin-table-check: $(HANDOFF_SDCS)
	@python3 scripts/pin_table.py $(PIN_TABLE_FILES) --run $(or $(LAYOUT_RUN),unnamed) --out $(HANDOFF_DIR)/tables.rst

# Read the pin and bump tables with a planted copy of the UPF: $(1) fault
pin_table_fault = python3 scripts/pin_table.py $(PIN_TABLE_FILES:upf/$(TOP).upf=$(HANDOFF_FAULTS)/$(1).upf) --run fault \
  --out $(HANDOFF_FAULTS)/$(1).rst

# pix_tdata moved to the always-on supply, and a clamp module named wrongly, each in a copy of the UPF
pin-table-fault: $(HANDOFF_SDCS)
	@mkdir -p $(HANDOFF_FAULTS)
	@sed -e 's/-ports {eng_clk pix_tdata /-ports {eng_clk /' -e 's/-ports {ahb_hsel /-ports {pix_tdata ahb_hsel /' \
	  upf/$(TOP).upf > $(HANDOFF_FAULTS)/supply.upf
	@! cmp -s upf/$(TOP).upf $(HANDOFF_FAULTS)/supply.upf || { echo "pin-table-fault: no pix_tdata supply to move"; exit 1; }
	$(call handoff_must_fail,supply,$(call pin_table_fault,supply),pin pix_tdata\[[0-9]+\]: the UPF gives VDD_AO)
	@sed 's/u_tok_tvalid_clamp /u_tok_valid_clamp /' upf/$(TOP).upf > $(HANDOFF_FAULTS)/clamp.upf
	@! cmp -s upf/$(TOP).upf $(HANDOFF_FAULTS)/clamp.upf || { echo "pin-table-fault: no tok_tvalid clamp to rename"; exit 1; }
	$(call handoff_must_fail,clamp,$(call pin_table_fault,clamp),clamp u_aon/u_tok_valid_clamp/g_bit\[0\]/u_and .* is not in the layout)

# Pin and bump tables of the part's integration notes, for the layout of a named run
INTEGRATION_DOC = doc/integration$(DOC_SUFFIX).rst
integration-tables: $(HANDOFF_SDCS)
	@test -n "$(LAYOUT_RUN)" || { echo "integration-tables: name the run that made the layout, as LAYOUT_RUN=NAME"; exit 1; }
	@python3 scripts/pin_table.py $(PIN_TABLE_FILES) --run $(LAYOUT_RUN) --doc $(INTEGRATION_DOC)
