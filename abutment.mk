# Ring abutment

# The square part's engines stand in rows and pass the ring bus from each east edge to the next west edge by
# abutment. Both checks also run on the 1200 part by name, where abutment-check fails on the whole-die obstruction.
ABUTMENT_GDS ?= $(BUILD)/final/$(TOP).gds
ABUTMENT_PIN  = ring_out_data[5]
SEAM_MARGIN   = 10
SEAM_THREADS  = 4
SEAM_PIECES  ?= 0
KLAYOUT_LYT   = $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_DRC_DECK  = $(PLATFORM_DIR)/drc/asap7.lydrc

.PHONY: abutment-check seam-drc fault-abutment fault-seam-drc

ifeq ($(PART),square)
SIGNOFF_STEPS += abutment-check seam-drc
FAULT_STEPS   += fault-abutment fault-seam-drc
endif

# Two copies of the abstract side by side, and the layout's own ring pins
abutment-check:
	@python3 scripts/check_abutment.py --lef $(SIGNOFF_LEF) --def $(SIGNOFF_DEF) --tech $(TECH_LEF)

# The kit's deck across the seam of two copies of the GDS, against the same areas of one copy
seam-drc:
	@test -n "$(SIGNOFF_OUT)" || { echo "seam-drc: signoff.mk defines no SIGNOFF_OUT"; exit 1; }
	@python3 scripts/check_seam.py --gds $(ABUTMENT_GDS) --tech $(TECH_LEF) --lyt $(KLAYOUT_LYT) --deck $(KIT_DRC_DECK) \
	  --margin $(SEAM_MARGIN) --pieces $(SEAM_PIECES) --threads $(SEAM_THREADS) --out $(SIGNOFF_OUT)/seam

# One ring output moved by one track of its layer in a copy of the abstract
fault-abutment:
	@$(if $(value signoff_must_fail),true,echo "fault-abutment: signoff.mk defines no signoff_must_fail"; exit 1)
	@python3 scripts/abutment_faults.py move_pin --pin '$(ABUTMENT_PIN)' --tracks 1 --tech $(TECH_LEF) \
	  $(SIGNOFF_LEF) $(FAULTS)/abutment/$(TOP).lef
	$(call signoff_must_fail,abutment,abutment-check SIGNOFF_LEF=$(FAULTS)/abutment/$(TOP).lef,\
	  $(subst [,\[,$(subst ],\],$(ABUTMENT_PIN))) of A does not meet)

# Two M5 wires 6 nm inside the west and east edges of a copy of the GDS, 12 nm apart across the seam
# The wires go to the lowest free place, so the deck runs on the lowest piece of each window alone.
fault-seam-drc:
	@$(if $(value signoff_must_fail),true,echo "fault-seam-drc: signoff.mk defines no signoff_must_fail"; exit 1)
	@python3 scripts/abutment_faults.py seam_stubs --layer 50/0 --gap 0.012 $(ABUTMENT_GDS) $(FAULTS)/seam-drc/$(TOP).gds
	$(call signoff_must_fail,seam-drc,seam-drc ABUTMENT_GDS=$(FAULTS)/seam-drc/$(TOP).gds SEAM_PIECES=1,^seam: FAIL M5\..* is new at the seam)
