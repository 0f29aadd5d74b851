# Timing exceptions

EXCEPTION_DIR   ?= $(BUILD)/exceptions
EXCEPTIONS_DB   ?= $(BUILD)/eco/eco.odb
EXCEPTIONS_SPEF ?= $(BUILD)/eco/eco.spef
EXCEPTION_MODES  = func off shift bist
EXCEPTION_CENSUS = $(foreach mode,$(EXCEPTION_MODES),$(EXCEPTION_DIR)/$(mode).tsv)
EXCEPTION_FAULTS = $(EXCEPTION_DIR)/faults
EXCEPTIONS_RUN  ?= the layout in $(BUILD)/eco

.PHONY: exceptions exceptions-doc exceptions-fault

# Hold the layout tool to four threads
exceptions exceptions-fault: private PNR_THREADS = 4

# Count one mode's exceptions on the routed block: $(1) mode, $(2) census file, $(3) further variables
exceptions_session = MODE=$(1) DB=$(EXCEPTIONS_DB) SPEF=$(EXCEPTIONS_SPEF) OUT=$(2) $(3) $(PNR_RUN) scripts/count_exceptions.tcl

# Count every mode, then write the tables
# The status file stands in for pipefail, which the make shell lacks.
exceptions:
	@test -s $(EXCEPTIONS_DB) -a -s $(EXCEPTIONS_SPEF) || { echo "exceptions: no routed block in $(EXCEPTIONS_DB)"; exit 1; }
	@mkdir -p $(EXCEPTION_DIR)
	@for mode in $(EXCEPTION_MODES); do \
	  census=$(EXCEPTION_DIR)/$$mode.tsv; \
	  rm -f $$census; \
	  { $(call exceptions_session,$$mode,$$census) 2>&1; echo $$? > $$census.status; } \
	    | tee $$census.log | grep --line-buffered -E '^exceptions:|^\[ERROR|^Error' || true; \
	  test "$$(cat $$census.status)" = 0 || { tail -5 $$census.log; exit 1; }; \
	done
	@python3 scripts/count_exceptions.py $(EXCEPTION_CENSUS) --run "$(EXCEPTIONS_RUN)" --out $(EXCEPTION_DIR)/table.txt

# Copy the tables into the part's floorplan document
EXCEPTIONS_DOC = doc/floorplan$(DOC_SUFFIX).rst
exceptions-doc:
	@python3 scripts/count_exceptions.py $(EXCEPTION_CENSUS) --run "$(EXCEPTIONS_RUN)" --out $(EXCEPTION_DIR)/table.txt \
	  --doc $(EXCEPTIONS_DOC)

# Require a step to fail on a bad input with a given message: $(1) fault, $(2) command, $(3) message
define exceptions_must_fail
	@if $(2) > $(EXCEPTION_FAULTS)/$(1).log 2>&1; then \
	  tail -5 $(EXCEPTION_FAULTS)/$(1).log; echo "exceptions-fault: $(1) passed on a bad input"; exit 1; \
	fi
	@grep -E '$(3)' $(EXCEPTION_FAULTS)/$(1).log | head -1
	@grep -qE '$(3)' $(EXCEPTION_FAULTS)/$(1).log || { tail -5 $(EXCEPTION_FAULTS)/$(1).log; echo "exceptions-fault: $(1) failed for another reason"; exit 1; }
	@echo "exceptions-fault: $(1) failed as it must"
endef

# Feed in an exception on a port that does not exist, and one from an output, which starts no path
exceptions-fault:
	@mkdir -p $(EXCEPTION_FAULTS)
	@printf '%s\n' 'source $(MODE_SDC_DIR)/func.sdc' '# Hold check off for a port that does not exist' \
	  'set_false_path -hold -from [get_ports no_such_port]' > $(EXCEPTION_FAULTS)/nothing.sdc
	$(call exceptions_must_fail,nothing,$(call exceptions_session,func,$(EXCEPTION_FAULTS)/nothing.tsv,EXCEPTIONS_SDC=$(EXCEPTION_FAULTS)/nothing.sdc),matches nothing)
	@printf '%s\n' 'source $(MODE_SDC_DIR)/func.sdc' '# Hold check off from an output port' \
	  'set_false_path -hold -from [get_ports pm_power_ack]' > $(EXCEPTION_FAULTS)/pathless.sdc
	@$(call exceptions_session,func,$(EXCEPTION_FAULTS)/pathless.tsv,EXCEPTIONS_SDC=$(EXCEPTION_FAULTS)/pathless.sdc) \
	  > $(EXCEPTION_FAULTS)/pathless-census.log 2>&1 || { tail -5 $(EXCEPTION_FAULTS)/pathless-census.log; exit 1; }
	$(call exceptions_must_fail,pathless,python3 scripts/count_exceptions.py $(EXCEPTION_FAULTS)/pathless.tsv --run fault \
	  --out $(EXCEPTION_FAULTS)/pathless.txt,covers no endpoint)
