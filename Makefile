# Match engine build

TOP          = match_engine
FILELIST    ?= rtl/files.f

# Part: 1200 (release 2.0's outline) or square (the abutted derivative), each in a build folder of its own
# Both parts lay out the one synthesized netlist, and the square part's mode constraints add its ring budget to the
# shared ones.
PART        ?= 1200
PARTS        = 1200 square
ifeq ($(filter $(PART),$(PARTS)),)
$(error PART must be one of $(PARTS))
endif
BUILD_ROOT   = build
SYNTH_DIR    = $(BUILD_ROOT)/synth
BUILD        = $(BUILD_ROOT)/$(PART)
SHARED_BUILD = $(BUILD_ROOT)/shared
MODE_SDC_DIR = $(if $(filter square,$(PART)),constraints/square,constraints)
SDC          = $(MODE_SDC_DIR)/func.sdc
SYNTH_SDC    = constraints/func.sdc

# Documents and pictures of the square part carry its name
DOC_SUFFIX   = $(if $(filter square,$(PART)),_square)

include tools/tools.mk
-include ci.mk
-include signoff.mk
-include netsim.mk
-include handoff.mk
-include exceptions.mk
-include runs.mk
-include seam.mk
.DEFAULT_GOAL := all

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VIEWER       = openroad -no_init -exit
KLAYOUT      = klayout -zz

# Sign-off configuration and its locked limits
SIGNOFF_CONFIG = signoff/match_engine_$(PART).toml
SIGNOFF_LIMITS = signoff/match_engine_$(PART).limits.toml

# Top parameters for synthesis, as NAME=VALUE words (the RTL's defaults if empty)
PARAMETERS  ?=

export PLATFORM_DIR
export PART
export MODE_SDC_DIR
export SDC
export PARAMETERS
export SIGNOFF_LIMITS

SOURCES      = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' -e '/^+/d' $(FILELIST))
CONSTRAINTS  = $(wildcard constraints/*.sdc) $(if $(filter square,$(PART)),$(wildcard constraints/square/*.sdc))
PART_FLOW    = flow/$(PART)
STAGE_COMMON = flow/load.tcl $(PART_FLOW)/plan.tcl flow/report.tcl flow/domains.tcl flow/spares.tcl $(CONSTRAINTS)

# Outline and floorplan checks of the part
# Release 2.0's die is twice as wide as tall, and the square part's limits hold a goal of their own for its die.
ASPECT_OPTION     = $(if $(filter 1200,$(PART)),--aspect 2.0)
FLOORPLAN_OPTIONS = --flow-part $(PART_FLOW) $(ASPECT_OPTION)

.PHONY: all synth floorplan macros pins pdn scan place ir cts route eco clocks gds views picture pictures clean-layout FORCE
all: place picture

# Python packages that the scripts import, pinned in requirements.txt
.PHONY: python-packages python-check
python-packages:
	python3 -m pip install --disable-pip-version-check -r requirements.txt

python-check:
	@python3 scripts/check_python.py requirements.txt

# Write a stamp of the inputs' contents, touching it only when they change
# Each make writes its own temporary file, named by its shell's process id, so that two makes that check the same
# stage at once (CI's early run and floorplan checks after placement) neither remove each other's file nor see a
# half-written one as a change. The rename is atomic.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	{ echo "$(TOOL_VERSIONS)"; echo "parameters: $(PARAMETERS)"; sha256sum $(1); } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$(@D): inputs changed"; fi
endef

# Run one layout stage and show its report
# The floorplan, macro and pin stages follow the outline, so each part has its own, and the rest are shared.
PART_STAGES  = floorplan macros pins
stage_script = $(if $(filter $(1),$(PART_STAGES)),$(PART_FLOW),flow)/$(1).tcl
define stage
	@echo "$(PART) $(1): running"
	@$(2) STAGE_DIR=$(@D) $(PNR_RUN) $(call stage_script,$(1)) > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@grep '^report:' $(@D)/log.txt
endef

# Synthesis, shared by both parts
# Parts built beside each other take the netlist as it stands (SYNTH_HELD=1), so that neither writes its stamp while
# the other reads it.
synth: $(SYNTH_DIR)/$(TOP).v
$(SYNTH_DIR)/inputs.sha256: $(if $(SYNTH_HELD),,FORCE)
	$(call stamp,$(FILELIST) $(SOURCES) $(SYNTH_SCRIPT) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl)
$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: running"
	@$(SYNTH_RUN) $(TOP) $(FILELIST) $(SYNTH_SDC) $(@D) > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/log.txt

# Floorplan
floorplan: $(BUILD)/floorplan/floorplan.odb
$(BUILD)/floorplan/inputs.sha256: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(SYNTH_DIR)/$(TOP).v $(PART_FLOW)/floorplan.tcl $(STAGE_COMMON))
$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha256
	$(call stage,floorplan,NETLIST=$(SYNTH_DIR)/$(TOP).v)

# Macro placement
macros: $(BUILD)/macros/macros.odb
$(BUILD)/macros/inputs.sha256: $(BUILD)/floorplan/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan/floorplan.odb $(PART_FLOW)/macros.tcl $(STAGE_COMMON))
$(BUILD)/macros/macros.odb: $(BUILD)/macros/inputs.sha256
	$(call stage,macros,STAGE_IN=$(BUILD)/floorplan/floorplan.odb)

# Pins
PIN_INPUTS   = constraints/pins.txt
pins: $(BUILD)/pins/pins.odb
$(BUILD)/pins/inputs.sha256: $(BUILD)/macros/macros.odb FORCE
	$(call stamp,$(BUILD)/macros/macros.odb $(PART_FLOW)/pins.tcl $(PIN_INPUTS) $(STAGE_COMMON))
$(BUILD)/pins/pins.odb: $(BUILD)/pins/inputs.sha256
	$(call stage,pins,STAGE_IN=$(BUILD)/macros/macros.odb)

# Power grid
pdn: $(BUILD)/pdn/pdn.odb
$(BUILD)/pdn/inputs.sha256: $(BUILD)/pins/pins.odb FORCE
	$(call stamp,$(BUILD)/pins/pins.odb flow/pdn.tcl $(STAGE_COMMON))
$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha256
	$(call stage,pdn,STAGE_IN=$(BUILD)/pins/pins.odb)

# Scan chains
scan: $(BUILD)/scan/scan.odb
$(BUILD)/scan/inputs.sha256: $(BUILD)/pdn/pdn.odb FORCE
	$(call stamp,$(BUILD)/pdn/pdn.odb flow/scan.tcl $(STAGE_COMMON))
$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.sha256
	$(call stage,scan,STAGE_IN=$(BUILD)/pdn/pdn.odb)

# Placement
place: $(BUILD)/place/place.odb
$(BUILD)/place/inputs.sha256: $(BUILD)/scan/scan.odb FORCE
	$(call stamp,$(BUILD)/scan/scan.odb flow/place.tcl $(STAGE_COMMON))
$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha256
	$(call stage,place,STAGE_IN=$(BUILD)/scan/scan.odb)

# IR estimate at 1.25 times the peak workload, after placement or a later stage (IR_STAGE=cts)
IR_STAGE    ?= place
IR_DIR       = $(BUILD)/ir/$(IR_STAGE)
ir: $(IR_DIR)/report.txt
$(IR_DIR)/inputs.sha256: $(BUILD)/$(IR_STAGE)/$(IR_STAGE).odb FORCE
	$(call stamp,$(BUILD)/$(IR_STAGE)/$(IR_STAGE).odb $(BUILD)/pdn/bumps.txt flow/ir.tcl flow/load.tcl $(CONSTRAINTS) $(SIGNOFF_LIMITS) scripts/macro_power.tcl)
$(IR_DIR)/report.txt: $(IR_DIR)/inputs.sha256
	@echo "ir: running on $(IR_STAGE)"
	@STAGE_DIR=$(@D) STAGE_IN=$(BUILD)/$(IR_STAGE)/$(IR_STAGE).odb BUMPS=$(BUILD)/pdn/bumps.txt IR_SCALE=1.25 \
	  $(PNR_RUN) flow/ir.tcl > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@cat $@

# Clock trees
cts: $(BUILD)/cts/cts.odb
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/place.odb FORCE
	$(call stamp,$(BUILD)/place/place.odb flow/cts.tcl $(PNR_HOOKS) $(STAGE_COMMON))
$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha256
	$(call stage,cts,STAGE_IN=$(BUILD)/place/place.odb)

# Routing
route: $(BUILD)/route/route.odb
$(BUILD)/route/inputs.sha256: $(BUILD)/cts/cts.odb FORCE
	$(call stamp,$(BUILD)/cts/cts.odb flow/route.tcl $(STAGE_COMMON))
$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha256
	$(call stage,route,STAGE_IN=$(BUILD)/cts/cts.odb)

# Timing ECO on the routed layout, with the final database, DEF and netlist
eco: $(BUILD)/eco/eco.odb
$(BUILD)/eco/inputs.sha256: $(BUILD)/route/route.odb FORCE
	$(call stamp,$(BUILD)/route/route.odb flow/eco.tcl $(PNR_HOOKS) $(STAGE_COMMON))
$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha256
	$(call stage,eco,STAGE_IN=$(BUILD)/route/route.odb FINAL_DIR=$(BUILD)/final)

# Files that a stage writes beside its database
$(BUILD)/pdn/bumps.txt: $(BUILD)/pdn/pdn.odb ;
$(BUILD)/eco/eco.spef $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).v: $(BUILD)/eco/eco.odb ;

# Clock pin slew of the final layout at the typical corner
clocks: $(BUILD)/eco/clocks.txt
$(BUILD)/eco/clocks.txt: $(BUILD)/eco/eco.odb flow/clocks.tcl flow/report.tcl $(PNR_HOOKS)
	@echo "clocks: running"
	@STAGE_IN=$(BUILD)/eco/eco.odb REPORT=$@ $(PNR_RUN) flow/clocks.tcl > $(@D)/clocks.log 2>&1 \
	  || { tail -20 $(@D)/clocks.log; exit 1; }
	@cat $@

# GDS, with the kit's cell layouts merged in
gds: $(BUILD)/final/$(TOP).gds
$(BUILD)/final/$(TOP).gds: $(BUILD)/eco/eco.odb flow/gds.py
	@echo "gds: streaming $@"
	@$(KLAYOUT) -rd def_file=$(BUILD)/final/$(TOP).def -rd gds=$@ -rd platform=$(PLATFORM_DIR) -r flow/gds.py \
	  > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	@tail -1 $(BUILD)/final/gds.log

# Hand-off views of the final layout: the abstract, and a timing model for each mode and corner
VIEW_DIR    ?= $(BUILD)/views
VIEW_DB     ?= $(BUILD)/eco/eco.odb
VIEW_SPEF   ?= $(BUILD)/eco/eco.spef
VIEW_NETLIST ?= $(BUILD)/final/$(TOP).v
VIEW_DEF    ?= $(BUILD)/final/$(TOP).def
VIEW_MODES   = func off shift bist
VIEW_CORNERS = slow fast
VIEW_LIBS    = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_STAMPS  = $(patsubst $(VIEW_DIR)/$(TOP)_%.lib,$(VIEW_DIR)/work/%/inputs.sha256,$(VIEW_LIBS))
VIEW_FINISH  = scripts/finish_views.py scripts/signoff_netlist.py
TECH_LEF     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
views: $(VIEW_DIR)/$(TOP).lef $(VIEW_LIBS)

# Write one view in a session of its own into its work folder: $(1) name, $(2) variables
define view
	@echo "views: writing $@"
	@$(2) VIEW_FILE=$(VIEW_DIR)/work/$(1)/$(notdir $@) WORK_DIR=$(VIEW_DIR)/work/$(1) STAGE_IN=$(VIEW_DB) \
	  THREADS=$(PNR_THREADS) $(PNR_RUN) flow/views.tcl > $(VIEW_DIR)/work/$(1)/log.txt 2>&1 \
	  || { tail -20 $(VIEW_DIR)/work/$(1)/log.txt; exit 1; }
	@grep '^report:' $(VIEW_DIR)/work/$(1)/log.txt
endef

# Hold the view sessions to four threads
$(VIEW_DIR)/$(TOP).lef $(VIEW_LIBS): private PNR_THREADS = 4

# Abstract, with the top supply layer's obstruction cut around the rail pins
# The square part's obstruction also stays clear of the west and east edges, where its neighbours abut.
comma        = ,
VIEW_LEF_EDGES   = $(if $(filter square,$(PART)),west$(comma)east)
VIEW_LEF_OPTIONS = $(if $(VIEW_LEF_EDGES),--edge-clearance $(VIEW_LEF_EDGES))
$(VIEW_DIR)/work/lef/inputs.sha256: $(VIEW_DB) FORCE
	$(call stamp,$(VIEW_DB) flow/views.tcl $(VIEW_FINISH) $(TECH_LEF))
$(VIEW_DIR)/$(TOP).lef: $(VIEW_DIR)/work/lef/inputs.sha256
	$(call view,lef,VIEW=lef)
	@python3 scripts/finish_views.py lef --raw $(VIEW_DIR)/work/lef/$(notdir $@) --tech $(TECH_LEF) --out $@ \
	  $(VIEW_LEF_OPTIONS)

# Timing models, with each pin related to the supply of the cells behind it
$(VIEW_STAMPS): $(VIEW_DIR)/work/%/inputs.sha256: $(VIEW_DB) FORCE
	$(call stamp,$(VIEW_DB) $(VIEW_SPEF) $(VIEW_NETLIST) $(VIEW_DEF) \
	  flow/views.tcl flow/load.tcl $(VIEW_FINISH) $(CONSTRAINTS) /opt/signoff/sdc.tcl)
$(VIEW_LIBS): $(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_DIR)/work/%/inputs.sha256
	$(call view,$*,VIEW=lib MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) SPEF=$(VIEW_SPEF))
	@python3 scripts/finish_views.py lib --raw $(VIEW_DIR)/work/$*/$(notdir $@) --netlist $(VIEW_NETLIST) \
	  --def $(VIEW_DEF) --out $@

# Pictures of the layout at each stage
picture: $(BUILD)/place/place.png
pictures: $(BUILD)/place/place.png $(BUILD)/cts/cts.png $(BUILD)/route/route.png $(BUILD)/eco/eco.png
$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	@echo "picture: drawing $@"
	@DEF=$(basename $@).def IMAGE=$@ QT_QPA_PLATFORM=offscreen $(VIEWER) flow/picture.tcl > $(@D)/picture.log 2>&1
	@test -s $@

clean-layout:
	rm -rf $(BUILD)/floorplan $(BUILD)/macros $(BUILD)/pins $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place \
	  $(BUILD)/ir $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final

FORCE:

-include irmap.mk
-include power.mk
-include gates.mk
-include lockstep.mk
-include erratum.mk
-include abutment.mk
