# Ring seams of an abutted row

SIGNOFF_OUT   ?= $(BUILD)/own
FAULTS        ?= $(BUILD)/own/faults
SEAM_VIEWS    ?= $(BUILD)/views
SEAM_SDC_DIR  ?= $(BUILD)/handoff
SEAM_OUT       = $(SIGNOFF_OUT)/seam
SEAM_MODES     = func off bist
SEAM_CORNERS   = slow fast
SEAM_SKEW     ?= 15
SEAM_REQUIRED  = 15
SEAM_SUMMARY   = python3 scripts/seam_summary.py --dir $(SEAM_OUT) --modes $(SEAM_MODES) --corners $(SEAM_CORNERS) \
                 --skew $(SEAM_SKEW) --required $(SEAM_REQUIRED)

ifeq ($(PART),square)
SIGNOFF_STEPS += seam-timing
FAULT_STEPS   += fault-seam
endif

.PHONY: seam-timing fault-seam

# Hold the layout tool to four threads
seam-timing: PNR_THREADS = 4

# Time the row once for each mode and corner at the given skews: $(1) folder, $(2) skews
define seam_sessions
	@mkdir -p $(SEAM_OUT)/$(1)
	@for mode in $(SEAM_MODES); do \
	  for corner in $(SEAM_CORNERS); do \
	    log=$(SEAM_OUT)/$(1)/$${mode}_$${corner}.log; \
	    echo "seam-timing: $$mode $$corner at skews $(2) ps"; \
	    MODE=$$mode CORNER=$$corner MODEL=$(SEAM_VIEWS)/$(TOP)_$${mode}_$${corner}.lib HANDOFF_SDC=$(SEAM_SDC_DIR)/$$mode.sdc \
	      SKEWS="$(2)" OUT=$(SEAM_OUT)/$(1)/$${mode}_$${corner}.txt $(PNR_RUN) scripts/seam_timing.tcl > $$log 2>&1 \
	      || { tail -5 $$log; echo "seam-timing: $$mode $$corner session failed, see $$log"; exit 1; }; \
	  done; \
	done
endef

# Seams at the neighbour skew either way and at none, then at the skews that the slacks allow
seam-timing:
	@rm -rf $(SEAM_OUT)/sweep $(SEAM_OUT)/confirm $(addprefix $(SEAM_OUT)/,tolerance.txt confirm_skews.txt table.txt summary.txt)
	$(call seam_sessions,sweep,-$(SEAM_SKEW) 0 $(SEAM_SKEW))
	@$(SEAM_SUMMARY) tolerance
	$(call seam_sessions,confirm,$$(cat $(SEAM_OUT)/confirm_skews.txt))
	@$(SEAM_SUMMARY) summary

# Skew 2 ps beyond what the seam tolerates later, from the last seam-timing run
fault-seam:
	@test -s $(SEAM_OUT)/tolerance.txt || { echo "fault-seam: no $(SEAM_OUT)/tolerance.txt, run seam-timing first"; exit 1; }
	@grep -qE '^later [0-9]' $(SEAM_OUT)/tolerance.txt || { echo "fault-seam: the seam tolerates no skew later"; exit 1; }
	$(call signoff_must_fail,seam,seam-timing SEAM_SKEW=$$(awk '/^later/ {print int($$2) + 2}' $(SEAM_OUT)/tolerance.txt),\
	  hold slack -[0-9.]+ ps at skew \+[0-9]+ ps)
