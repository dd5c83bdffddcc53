BAUXITE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOP_BUILD ?= $(BAUXITE_ROOT)/build/bauxite_iq
BANK_VIEWS ?= $(TOP_BUILD)/bank
BANK_ODB ?= $(BAUXITE_ROOT)/build/iq_bank/orfs/results/asap7/iq_bank/eco/6_final.odb
BANK_SDC ?= $(BAUXITE_ROOT)/constraints/iq_bank.sdc
BANK_RC ?= $(BAUXITE_ROOT)/flow/scripts/bank_rc.tcl
BANK_SPEF ?= $(BAUXITE_ROOT)/build/iq_bank/orfs/results/asap7/iq_bank/eco/6_final.spef

# the platform overwrites DONT_USE_CELLS from the design's settings, so it is given here; DFFHQx4 has no scan twin
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# synthesis maps to LVT alone, as in the bank, and the repairs then trade Vt cell by cell
TOP_SYNTH_DONT_USE = $(TOP_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

TOP_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(BAUXITE_ROOT)/flow/bauxite_iq/config.mk \
  WORK_HOME=$(TOP_BUILD) TOP_BUILD=$(TOP_BUILD) BANK_VIEWS=$(BANK_VIEWS) NUM_CORES=6
BANK_VIEW_FLOW = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BANK_ODB=$(BANK_VIEWS)/iq_bank.odb BANK_SDC=$(BANK_SDC) \
  BANK_RC=$(BANK_RC) BANK_SPEF=$(if $(BANK_SPEF),$(BANK_VIEWS)/iq_bank.spef) BANK_VIEWS_DIR=$(BANK_VIEWS) openroad -exit -no_init -threads 6

.PHONY: bank-abstract top-synth top-floorplan top-place top-cts top-route top-final top-place-report top-image top-image-final

# every view of one bank database, copied first so that all corners come from the same one
bank-abstract: $(BANK_VIEWS)/iq_bank_slow.lib

$(BANK_VIEWS)/iq_bank_slow.lib: $(BANK_ODB) $(BANK_SDC) $(BAUXITE_ROOT)/flow/scripts/bank_views.tcl
	mkdir -p $(BANK_VIEWS)
	cp $(BANK_ODB) $(BANK_VIEWS)/iq_bank.odb
	$(if $(BANK_SPEF),cp $(BANK_SPEF) $(BANK_VIEWS)/iq_bank.spef,rm -f $(BANK_VIEWS)/iq_bank.spef)
	BANK_CORNER=typ $(BANK_VIEW_FLOW) $(BAUXITE_ROOT)/flow/scripts/bank_views.tcl > $(BANK_VIEWS)/typ.log
	BANK_CORNER=fast $(BANK_VIEW_FLOW) $(BAUXITE_ROOT)/flow/scripts/bank_views.tcl > $(BANK_VIEWS)/fast.log
	BANK_CORNER=slow $(BANK_VIEW_FLOW) $(BAUXITE_ROOT)/flow/scripts/bank_views.tcl > $(BANK_VIEWS)/slow.log

$(BAUXITE_ROOT)/build/iq_bank/orfs/results/asap7/iq_bank/eco/6_final.odb:
	$(MAKE) -C $(BAUXITE_ROOT) bank-final

$(TOP_BUILD)/die.mk: $(BANK_VIEWS)/iq_bank_slow.lib $(BAUXITE_ROOT)/flow/bauxite_iq/config.mk $(BAUXITE_ROOT)/flow/scripts/top_die.tcl
	$(TOP_FLOW) RUN_SCRIPT=$(BAUXITE_ROOT)/flow/scripts/top_die.tcl RUN_LOG_NAME_STEM=top_die run
	$(TOP_FLOW) clean_floorplan

top-synth: $(BANK_VIEWS)/iq_bank_slow.lib
	$(TOP_FLOW) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' synth

top-floorplan: top-synth $(TOP_BUILD)/die.mk
	$(TOP_FLOW) DONT_USE_CELLS='$(TOP_DONT_USE)' floorplan

top-place: top-floorplan
	$(TOP_FLOW) DONT_USE_CELLS='$(TOP_DONT_USE)' place

top-cts: top-place
	$(TOP_FLOW) DONT_USE_CELLS='$(TOP_DONT_USE)' cts

top-route: top-cts
	$(TOP_FLOW) NUM_CORES=14 DONT_USE_CELLS='$(TOP_DONT_USE)' route

top-final: top-route
	$(TOP_FLOW) DONT_USE_CELLS='$(TOP_DONT_USE)' finish

top-place-report: top-place
	$(TOP_FLOW) RUN_SCRIPT=$(BAUXITE_ROOT)/flow/scripts/top_report.tcl RUN_LOG_NAME_STEM=top_place_report run

top-image: top-place
	$(TOP_FLOW) RUN_SCRIPT=$(BAUXITE_ROOT)/flow/scripts/top_image.tcl RUN_LOG_NAME_STEM=top_image run

top-image-final: top-final
	$(TOP_FLOW) TOP_IMAGE_STAGE=route RUN_SCRIPT=$(BAUXITE_ROOT)/flow/scripts/top_image.tcl RUN_LOG_NAME_STEM=top_image_final run
