BANK_WORK = $(BUILD)/iq_bank/orfs
BANK_RESULTS = $(BANK_WORK)/results/asap7/iq_bank/base
BANK_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/iq_bank/config.mk WORK_HOME=$(BANK_WORK) NUM_CORES=8

# the platform overwrites DONT_USE_CELLS from the design's settings, so it is given here; DFFHQx4 has no scan twin
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# synthesis maps to LVT alone, and the repairs then trade LVT for RVT or SLVT cell by cell, which keeps SLVT
# within the specification's 28% of cells
BANK_SYNTH_DONT_USE = $(BANK_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-final bank-early bank-image bank-image-final bank-clean

bank-synth:
	$(BANK_FLOW) DONT_USE_CELLS="$(BANK_SYNTH_DONT_USE)" synth

bank-floorplan: bank-synth
	$(BANK_FLOW) DONT_USE_CELLS="$(BANK_DONT_USE)" floorplan

bank-place: bank-floorplan
	$(BANK_FLOW) DONT_USE_CELLS="$(BANK_DONT_USE)" place

bank-cts: bank-place
	$(BANK_FLOW) DONT_USE_CELLS="$(BANK_DONT_USE)" cts

bank-route: bank-cts
	$(BANK_FLOW) DONT_USE_CELLS="$(BANK_DONT_USE)" route

# the flow's final stage, then the scripted ECO on the routed bank (flow/eco.mk), whose result is the bank's layout
bank-final: bank-route
	$(BANK_FLOW) DONT_USE_CELLS="$(BANK_DONT_USE)" finish
	$(MAKE) bank-closed

# constraints and taps on the placed bank
bank-early: bank-place
	signoff run signoff/iq_bank.toml --early $(BANK_RESULTS)/3_place.odb

bank-clean:
	rm -rf $(BUILD)/iq_bank

# pictures of the placed and the routed bank
bank-image: bank-place
	QT_QPA_PLATFORM=offscreen BANK_IMAGE_ODB=$(BANK_RESULTS)/3_place.odb BANK_IMAGE=$(BUILD)/iq_bank/iq_bank_place.png \
	  openroad -no_init -exit flow/scripts/bank_image.tcl

bank-image-final: bank-final
	QT_QPA_PLATFORM=offscreen BANK_IMAGE_ODB=$(BANK_WORK)/results/asap7/iq_bank/eco/6_final.odb BANK_IMAGE=$(BUILD)/iq_bank/iq_bank_route.png BANK_IMAGE_RESOLUTION=0.1 \
	  openroad -no_init -exit flow/scripts/bank_image.tcl
