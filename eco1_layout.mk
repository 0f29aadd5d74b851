# ECO eco1: the patch wired onto release 1.1's spare cells, on M1 to M4 only

ECO1_START       = $(BUILD)/final/$(TOP).def
ECO1_START_SHA   = 67f3438d6663973ff485c462ad74ff58f04b9f4ef1ea4f9c7510e2041f883e46
ECO1_LAYOUT      = flow/eco1/connections.txt flow/eco1/connect.tcl flow/eco1/route.tcl flow/eco1/splice.py \
                   $(PNR_HOOKS) $(ECO_HOOKS)
ECO1_STEM         = $(ECO1_DIR)/final/$(TOP)

.PHONY: eco1-layout eco1-start-check
eco1-layout: $(ECO1_STEM).gds $(ECO1_DIR)/final/eco1_report.txt $(ECO1_DIR)/work/report.txt $(ECO1_DIR)/work/clocks.txt \
  $(ECO1_DIR)/start/report.txt

# Check that the start layout is release 1.1's, as signoff-11 built it
eco1-start-check: $(ECO1_START)
	@echo "$(ECO1_START_SHA)  $(ECO1_START)" | sha256sum --check --quiet \
	  || { echo "eco1: $(ECO1_START) is not the final DEF of release 1.1 (signoff-11)"; exit 1; }
	@echo "eco1: start layout is release 1.1's final DEF"

# Wire the spares, holding every other net, and splice the new wiring into the start DEF
$(ECO1_DIR)/work/inputs.sha256: $(ECO1_START) FORCE
	$(call stamp,$(ECO1_START) $(ECO1_LAYOUT))
$(ECO1_STEM).def: $(ECO1_DIR)/work/inputs.sha256 | eco1-start-check
	@echo "eco1: routing the patch"
	@mkdir -p $(ECO1_DIR)/final
	@START_DEF=$(ECO1_START) CONNECTIONS=flow/eco1/connections.txt STAGE_DIR=$(ECO1_DIR)/work \
	  $(PNR_RUN) flow/eco1/route.tcl > $(ECO1_DIR)/work/log.txt 2>&1 || { tail -20 $(ECO1_DIR)/work/log.txt; exit 1; }
	@grep '^eco1: \(seed\|routed\)' $(ECO1_DIR)/work/log.txt
	@python3 flow/eco1/splice.py --start $(ECO1_START) --routed $(ECO1_DIR)/work/route.def \
	  --changed $(ECO1_DIR)/work/changed_nets.txt --out $@

# Apply the patch to release 1.1's database, check the layout whole, and write the database and netlist
# The database must write back exactly the spliced DEF.
$(ECO1_DIR)/final/eco1.odb $(ECO1_STEM).v &: $(ECO1_STEM).def $(BUILD)/eco/eco.odb flow/eco1/database.tcl \
  flow/eco1/connect.tcl flow/eco1/connections.txt $(ECO_HOOKS)
	@echo "eco1: applying the patch to release 1.1's database"
	@START_DB=$(BUILD)/eco/eco.odb CONNECTIONS=flow/eco1/connections.txt FINAL_DIR=$(ECO1_DIR)/final \
	  STAGE_DIR=$(ECO1_DIR)/work $(PNR_RUN) flow/eco1/database.tcl > $(ECO1_DIR)/work/database.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/work/database.log; exit 1; }
	@grep '^report:' $(ECO1_DIR)/work/database.log
	@cmp -s $(ECO1_DIR)/work/check.def $(ECO1_STEM).def \
	  || { echo "eco1: the database does not write back the spliced DEF ($(ECO1_DIR)/work/check.def)"; exit 1; }
	@echo "eco1: the database writes back the spliced DEF exactly"

# Tables of the spares used, the wire lengths and the shapes changed on each layer
$(ECO1_DIR)/final/eco1_report.txt: $(ECO1_STEM).def flow/eco1/report.py $(BUILD)/final/spares.txt
	@python3 flow/eco1/report.py --start $(ECO1_START) --final $< --connections flow/eco1/connections.txt \
	  --spares $(BUILD)/final/spares.txt --changed $(ECO1_DIR)/work/changed_nets.txt --out $@ | tail -1

# Time the patched layout, with the new registers and the hit path, on its extracted wires, and keep the SPEF
$(ECO1_DIR)/final/eco1.spef: $(ECO1_DIR)/work/report.txt
$(ECO1_DIR)/work/report.txt: $(ECO1_DIR)/final/eco1.odb flow/eco1/timing.tcl flow/load.tcl flow/report.tcl $(PNR_HOOKS) $(CONSTRAINTS)
	@echo "eco1: timing"
	@STAGE_IN=$< STAGE_DIR=$(@D) SPEF_FILE=$(ECO1_DIR)/final/eco1.spef $(PNR_RUN) flow/eco1/timing.tcl > $(@D)/timing.log 2>&1 \
	  || { tail -20 $(@D)/timing.log; exit 1; }
	@grep '^report:' $(@D)/timing.log

# Clock pin slew at the typical corner
$(ECO1_DIR)/work/clocks.txt: $(ECO1_DIR)/final/eco1.odb flow/clocks.tcl flow/report.tcl $(PNR_HOOKS)
	@STAGE_IN=$< REPORT=$@ $(PNR_RUN) flow/clocks.tcl > $(@D)/clocks.log 2>&1 || { tail -20 $(@D)/clocks.log; exit 1; }
	@cat $@

# GDS, with the kit's cell layouts merged in
$(ECO1_STEM).gds: $(ECO1_STEM).def flow/gds.py
	@echo "gds: streaming $@"
	@$(KLAYOUT) -rd def_file=$< -rd gds=$@ -rd platform=$(PLATFORM_DIR) -r flow/gds.py \
	  > $(ECO1_DIR)/final/gds.log 2>&1 || { tail -20 $(ECO1_DIR)/final/gds.log; exit 1; }
	@tail -1 $(ECO1_DIR)/final/gds.log

# Time the start layout the same way, for the figures beside release 1.1
$(ECO1_DIR)/start/report.txt: $(BUILD)/eco/eco.odb flow/eco1/timing.tcl flow/load.tcl flow/report.tcl $(PNR_HOOKS) $(CONSTRAINTS)
	@mkdir -p $(@D)
	@START_ONLY=1 STAGE_IN=$< STAGE_DIR=$(@D) SPEF_FILE=$(@D)/start.spef $(PNR_RUN) flow/eco1/timing.tcl > $(@D)/timing.log 2>&1 \
	  || { tail -20 $(@D)/timing.log; exit 1; }
	@grep '^report: \(s5_hit\|ahb\)' $(@D)/timing.log
