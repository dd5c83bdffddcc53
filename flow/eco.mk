ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_VARIANT ?= eco
ECO_CORES ?= 8
ECO_CORNERS = slow typ fast

# repair settings, in ps
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_GUARD ?= 10
ECO_HOLD_BUFFERS ?= BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
ECO_SETUP_MARGIN ?= 5

# gate on the result, in ps: the worst hold at every corner, the setup that the ECO may lose, and the setup above
# which a corner may lose it
ECO_CHECK_HOLD ?= 0
ECO_SETUP_LOSS ?= 0
ECO_SETUP_KEEP ?= 50

ECO_SETTINGS = ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_GUARD=$(ECO_SETUP_GUARD) ECO_HOLD_BUFFERS="$(ECO_HOLD_BUFFERS)" \
  ECO_CHECK_HOLD=$(ECO_CHECK_HOLD) ECO_SETUP_LOSS=$(ECO_SETUP_LOSS) ECO_SETUP_KEEP=$(ECO_SETUP_KEEP)

# One session a corner, as in sign-off, and the target fails only once every corner has printed.
# $(1) flow command with the variant, $(2) folder of the database, $(3) reports of the variant, $(4) SDC,
# $(5) typical libraries, $(6) name of the figures, $(7) name of the figures to compare with
define eco_gate
	mkdir -p $(3)
	status=0; \
	for corner in $(ECO_CORNERS); do \
	  $(1) CORNERS=$$corner TYP_LIB_FILES='$(5)' ECO_SDC=$(4) ECO_CHECK_ODB=$(2)/6_final.odb \
	    ECO_CHECK_SPEF=$(2)/6_final.spef ECO_CHECK_FIGURES=$(3)/eco_$(6)_$$corner.txt \
	    $(if $(7),ECO_CHECK_BEFORE=$(3)/eco_$(7)_$$corner.txt) \
	    RUN_SCRIPT=$(ECO_ROOT)/flow/scripts/eco_check.tcl RUN_LOG_NAME_STEM=eco_$(6)_$$corner run || status=1; \
	done; \
	exit $$status
endef

# The repair writes the variant's 6_1_fill.odb, and the flow's own final steps give its 6_final views.
# $(1) flow command with the variant, $(2) source results, $(3) variant results, $(4) SDC, $(5) typical libraries
define eco_repair
	mkdir -p $(3)
	$(1) CORNERS="$(ECO_CORNERS)" TYP_LIB_FILES='$(5)' ECO_SDC=$(4) ECO_ODB=$(2)/6_final.odb ECO_SPEF=$(2)/6_final.spef \
	  RUN_SCRIPT=$(ECO_ROOT)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold run
	cp $(2)/6_1_fill.sdc $(3)/6_1_fill.sdc
	cp $(2)/6_final.sdc $(3)/6_final.sdc
	$(1) do-6_report do-gds
endef

# the gate's name for its figures, and the database that it judges
ECO_CHECK_TAG ?= after

# the bank's setup repair after the hold repair
BANK_ECO_EXTRA_TCL ?= $(ECO_ROOT)/flow/scripts/eco_bank_setup.tcl

# the bank is routed again in full, every net on its global-route guides (see eco_hold.tcl)
BANK_ECO_REROUTE_ALL ?= 1

# The bank's ECO runs in two passes. The first repairs on the routed bank's parasitics, partly estimated where it
# changes nets, and its full reroute moves the worst setup path by about a picosecond. In release-1.2 it left the
# flush count's occ_count[4] at -0.12 ps at SS, where sizing had nothing left (+0.93 ps estimated before the
# reroute). The second pass repeats the repair on extracted parasitics and may delay the clock of a register that
# stays below the margin (ECO_CLOCK_SKEW, see eco_bank_setup.tcl); its result is the bank's layout.
BANK_ECO_FIRST = eco1
BANK_ECO_SECOND_CORES ?= 14
BANK_ECO_SKEW_CELL ?= BUFx2_ASAP7_75t_R
BANK_ECO_FIRST_FLOW = $(BANK_FLOW) DONT_USE_CELLS="$(BANK_DONT_USE)" NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(BANK_ECO_FIRST) \
  $(ECO_SETTINGS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_EXTRA_TCL=$(BANK_ECO_EXTRA_TCL) \
  ECO_REROUTE_ALL=$(BANK_ECO_REROUTE_ALL)
BANK_ECO_FLOW = $(BANK_FLOW) DONT_USE_CELLS="$(BANK_DONT_USE)" NUM_CORES=$(BANK_ECO_SECOND_CORES) \
  FLOW_VARIANT=$(ECO_VARIANT) $(ECO_SETTINGS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_CLOCK_SKEW=1 \
  ECO_CLOCK_SKEW_CELL=$(BANK_ECO_SKEW_CELL) ECO_EXTRA_TCL=$(BANK_ECO_EXTRA_TCL) ECO_REROUTE_ALL=$(BANK_ECO_REROUTE_ALL)
BANK_ECO_FIRST_RESULTS = $(BANK_WORK)/results/asap7/iq_bank/$(BANK_ECO_FIRST)
BANK_ECO_FIRST_REPORTS = $(BANK_WORK)/reports/asap7/iq_bank/$(BANK_ECO_FIRST)
BANK_ECO_RESULTS = $(BANK_WORK)/results/asap7/iq_bank/$(ECO_VARIANT)
BANK_ECO_REPORTS = $(BANK_WORK)/reports/asap7/iq_bank/$(ECO_VARIANT)

TOP_RESULTS = $(TOP_BUILD)/results/asap7/bauxite_iq/base
TOP_ECO_FLOW = $(TOP_FLOW) DONT_USE_CELLS='$(TOP_DONT_USE)' NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(ECO_VARIANT) $(ECO_SETTINGS) \
  ECO_EXTRA_TCL=$(ECO_ROOT)/flow/scripts/eco_top_electrical.tcl
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/bauxite_iq/$(ECO_VARIANT)
TOP_ECO_REPORTS = $(TOP_BUILD)/reports/asap7/bauxite_iq/$(ECO_VARIANT)

BANK_ECO_SDC = $(ECO_ROOT)/constraints/iq_bank.sdc
BANK_ECO_TYP = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
BANK_ECO_CHECKED ?= $(BANK_ECO_RESULTS)
TOP_ECO_SDC = $(ECO_ROOT)/constraints/bauxite_iq.sdc
TOP_ECO_TYP = $$(TC_NLDM_LIB_FILES) $(BANK_VIEWS)/iq_bank_typ.lib
TOP_ECO_CHECKED ?= $(TOP_ECO_RESULTS)

.PHONY: do-top-eco-repair bank-eco do-bank-eco do-bank-eco-before do-bank-eco-check top-eco do-top-eco do-top-eco-before do-top-eco-check

bank-eco: bank-final

# Each pass runs once for each database it starts from: its stamp is written only after its gate passes, and a new
# routed bank makes both run again.
BANK_ECO_FIRST_STAMP = $(BANK_ECO_FIRST_REPORTS)/eco_passed
BANK_ECO_STAMP = $(BANK_ECO_REPORTS)/eco_passed
.PHONY: bank-closed do-bank-eco-first
bank-closed: $(BANK_ECO_STAMP)

$(BANK_ECO_FIRST_STAMP): $(BANK_RESULTS)/6_final.odb
	rm -f $@
	$(MAKE) do-bank-eco-first
	touch $@

$(BANK_ECO_STAMP): $(BANK_ECO_FIRST_STAMP)
	rm -f $@
	$(MAKE) do-bank-eco
	touch $@

do-bank-eco-first:
	$(call eco_gate,$(BANK_ECO_FIRST_FLOW),$(BANK_RESULTS),$(BANK_ECO_FIRST_REPORTS),$(BANK_ECO_SDC),$(BANK_ECO_TYP),before,)
	$(call eco_repair,$(BANK_ECO_FIRST_FLOW),$(BANK_RESULTS),$(BANK_ECO_FIRST_RESULTS),$(BANK_ECO_SDC),$(BANK_ECO_TYP))
	$(call eco_gate,$(BANK_ECO_FIRST_FLOW),$(BANK_ECO_FIRST_RESULTS),$(BANK_ECO_FIRST_REPORTS),$(BANK_ECO_SDC),$(BANK_ECO_TYP),after,before)

do-bank-eco:
	$(MAKE) do-bank-eco-before
	$(call eco_repair,$(BANK_ECO_FLOW),$(BANK_ECO_FIRST_RESULTS),$(BANK_ECO_RESULTS),$(BANK_ECO_SDC),$(BANK_ECO_TYP))
	$(MAKE) do-bank-eco-check

do-bank-eco-before:
	$(call eco_gate,$(BANK_ECO_FLOW),$(BANK_ECO_FIRST_RESULTS),$(BANK_ECO_REPORTS),$(BANK_ECO_SDC),$(BANK_ECO_TYP),before,)

do-bank-eco-check:
	$(call eco_gate,$(BANK_ECO_FLOW),$(BANK_ECO_CHECKED),$(BANK_ECO_REPORTS),$(BANK_ECO_SDC),$(BANK_ECO_TYP),$(ECO_CHECK_TAG),before)

top-eco: top-final
	$(MAKE) do-top-eco

do-top-eco:
	$(MAKE) do-top-eco-before
	$(call eco_repair,$(TOP_ECO_FLOW),$(TOP_RESULTS),$(TOP_ECO_RESULTS),$(TOP_ECO_SDC),$(TOP_ECO_TYP))
	$(MAKE) do-top-eco-check

# the repair alone, for a rerun after the figures before it are written
do-top-eco-repair:
	$(call eco_repair,$(TOP_ECO_FLOW),$(TOP_RESULTS),$(TOP_ECO_RESULTS),$(TOP_ECO_SDC),$(TOP_ECO_TYP))

do-top-eco-before:
	$(call eco_gate,$(TOP_ECO_FLOW),$(TOP_RESULTS),$(TOP_ECO_REPORTS),$(TOP_ECO_SDC),$(TOP_ECO_TYP),before,)

do-top-eco-check:
	$(call eco_gate,$(TOP_ECO_FLOW),$(TOP_ECO_CHECKED),$(TOP_ECO_REPORTS),$(TOP_ECO_SDC),$(TOP_ECO_TYP),$(ECO_CHECK_TAG),before)
