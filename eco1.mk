# Release 1.2, ECO eco1

ECO1_DIR       = $(BUILD)/eco1
ECO1_SRC       = $(ECO1_DIR)/src
ECO1_PATCHES   = $(sort $(wildcard eco/eco1/*.patch))
ECO1_FILELIST  = $(ECO1_SRC)/rtl/files.f
ECO1_ORIGINALS = $(shell find rtl tb -type f -not -path '*/obj_dir/*' -not -path '*/__pycache__/*' | LC_ALL=C sort)
ECO1_RTL       = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' -e '/^+/d' $(ECO1_FILELIST) 2>/dev/null)
ECO1_SYNTH     = $(ECO1_DIR)/synth
ECO1_FINAL     = $(ECO1_DIR)/final
ECO1_CONFIG    = signoff/match_engine_eco1.toml

.PHONY: eco1-sources eco1-synth eco1-equiv

# Patched copy of rtl/ and tb/
# The copy is made beside the old one and moved into place only once every patch has applied, so that a failed
# patch never leaves a half-patched tree newer than its stamp.
eco1-sources: $(ECO1_FILELIST)
$(ECO1_DIR)/sources.sha256: FORCE
	$(call stamp,$(ECO1_ORIGINALS) $(ECO1_PATCHES))
$(ECO1_FILELIST): $(ECO1_DIR)/sources.sha256
	@echo "eco1-sources: copying rtl/ and tb/ into $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC).new
	@mkdir -p $(ECO1_SRC).new
	@cp -r rtl tb $(ECO1_SRC).new/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1-sources: applying $$patch"; \
	  patch -p1 -s -N --no-backup-if-mismatch -d $(ECO1_SRC).new < $$patch \
	    || { echo "eco1-sources: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO1_SRC).new && for source in $$(find rtl -name '*.sv' | LC_ALL=C sort); do \
	  grep -qx "$$source" rtl/files.f || { echo "eco1-sources: $$source is not listed in rtl/files.f"; exit 1; }; \
	done
	@sed -i -E 's@^(\+incdir\+)?(rtl|tb)/@\1$(ECO1_SRC)/\2/@' $(ECO1_SRC).new/rtl/files.f
	@rm -rf $(ECO1_SRC)
	@mv $(ECO1_SRC).new $(ECO1_SRC)
	@echo "eco1-sources: $(words $(ECO1_PATCHES)) patches applied, $$(grep -c . $@) files in $@"

# Synthesis of the patched RTL, with the script and settings of release 1.1
eco1-synth: $(ECO1_SYNTH)/$(TOP).v
$(ECO1_SYNTH)/inputs.sha256: $(ECO1_FILELIST) FORCE
	$(call stamp,$(ECO1_FILELIST) $(ECO1_RTL) $(SYNTH_SCRIPT) $(CONSTRAINTS) /opt/signoff/sdc.tcl)
$(ECO1_SYNTH)/$(TOP).v: $(ECO1_SYNTH)/inputs.sha256
	@echo "eco1-synth: running on $(ECO1_FILELIST)"
	@$(SYNTH_RUN) $(TOP) $(ECO1_FILELIST) $(SDC) $(@D) > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/log.txt

# Final netlist of the ECO against the patched RTL, guided by its synthesis
# The new registers are spare flops with their own names, so a copy of the netlist names them as the registers
# that they hold. Without it the search found no relation between the registers within its budget.
eco1-equiv: $(ECO1_FINAL)/$(TOP).v $(ECO1_SYNTH)/$(TOP).v flow/eco1/registers.txt flow/eco1/rename_registers.py
	@mkdir -p $(ECO1_DIR)/equiv_input
	@python3 flow/eco1/rename_registers.py --map flow/eco1/registers.txt $(ECO1_FINAL)/$(TOP).v $(ECO1_DIR)/equiv_input/$(TOP).v
	@$(EQUIV_CHECK) $(TOP) $(ECO1_FILELIST) $(ECO1_DIR)/equiv_input/$(TOP).v $(ECO1_SYNTH)/stages $(ECO1_DIR)/equiv

# Layout of the ECO and its views, made by eco1_layout.mk from the final layout of release 1.1
ECO1_LAYOUT_GOALS ?= eco1-layout eco1-equiv eco1-views

# Sign-off run of the ECO
.PHONY: signoff-match-engine-eco1
signoff-match-engine-eco1:
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

-include eco1_layout.mk
-include eco1_checks.mk
