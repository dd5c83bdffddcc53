SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build
SIGNOFF := signoff

.PHONY: all views own bench early ci signoff model clean

all: views

include flow/iq_bank.mk
include flow/bauxite_iq.mk
include flow/eco.mk

# function checks of both levels
bench:
	$(SIGNOFF) run signoff/iq_bank.toml --only lock,design,bench --out $(BUILD)/signoff/iq_bank.bench
	$(SIGNOFF) run signoff/bauxite_iq.toml --only lock,design,bench --out $(BUILD)/signoff/bauxite_iq.bench

# the checks of every landing
CI_OUT := $(BUILD)/signoff/ci
BANK_PLACED := $(BUILD)/iq_bank/orfs/results/asap7/iq_bank/base
TOP_SYNTH := $(BUILD)/bauxite_iq/results/asap7/bauxite_iq/base/1_2_yosys.v

ci:
	$(SIGNOFF) run signoff/iq_bank.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/iq_bank.function
	$(SIGNOFF) run signoff/bauxite_iq.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bauxite_iq.function
	scripts/apb_race.sh
	$(MAKE) bank-place
	CHECK_STAGE=floorplan CHECK_ODB=$(BANK_PLACED)/2_3_floorplan_tapcell.odb CHECK_CONFIG=flow/iq_bank/config.mk CHECK_CHAINS=8 \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_ODB=$(BANK_PLACED)/3_place.odb CHECK_CONFIG=flow/iq_bank/config.mk CHECK_CHAINS=8 \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	! CHECK_STAGE=placed CHECK_ODB=$(BANK_PLACED)/3_place.odb CHECK_CONFIG=tests/cases/iq_bank_config_m6.mk CHECK_CHAINS=8 \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	$(SIGNOFF) run signoff/iq_bank.toml --early $(BANK_PLACED)/3_place.odb --out $(CI_OUT)/iq_bank.early
	for corner in slow fast; do \
	  SIGNOFF_MODE=func DERATE_CORNER=$$corner DERATE_NETLIST=$(BANK_PLACED)/3_place.odb \
	    openroad -exit -no_init -no_splash -threads 4 scripts/derate_check.tcl || exit 1; \
	done
	tests/cases/derate_bad_inputs.sh
	mkdir -p $(BUILD)/own/scan
	NETLIST_ODB=$(BANK_PLACED)/3_place.odb NETLIST_VERILOG=$(BUILD)/own/scan/iq_bank_place.v \
	  openroad -exit -no_init -no_splash scripts/scan/write_netlist.tcl
	scripts/scan_shift.sh iq_bank $(BUILD)/own/scan/iq_bank_place.v
	scripts/xcheck.sh $(BUILD)/own/scan/iq_bank_place.v
	tests/cases/scan_bad_inputs.sh
	tests/cases/xcheck_bad_inputs.sh
	$(MAKE) top-synth BANK_ODB=$(abspath $(BANK_PLACED))/3_place.odb BANK_SPEF=
	$(SIGNOFF) run signoff/bauxite_iq.toml --early $(TOP_SYNTH) --out $(CI_OUT)/bauxite_iq.early

# hand-off views of both levels, with the constraints of each mode resolved on the routed design; ASAP7 has one
# extraction rule set, so one SPEF serves the slow and the fast corner
BANK_FINAL := $(BUILD)/iq_bank/orfs/results/asap7/iq_bank/eco
TOP_FINAL := $(BUILD)/bauxite_iq/results/asap7/bauxite_iq/base
HANDOFF := $(BUILD)/handoff
RUN_NAME ?= local
MODE_SDC = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init -no_splash -threads 4 flow/scripts/write_mode_sdc.tcl

views: bank-final bank-abstract top-final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/iq_bank $(HANDOFF)/bauxite_iq
	for file in 6_final.gds 6_final.v 6_final.spef; do \
	  cp $(BANK_FINAL)/$$file $(HANDOFF)/iq_bank/iq_bank$${file#6_final}; \
	  cp $(TOP_FINAL)/$$file $(HANDOFF)/bauxite_iq/bauxite_iq$${file#6_final}; \
	done
	for mode in func shift; do \
	  MODE_SDC_MODE=$$mode MODE_SDC_SDC=constraints/iq_bank.sdc MODE_SDC_ODB=$(BANK_FINAL)/6_final.odb \
	    MODE_SDC_SPEF=$(BANK_FINAL)/6_final.spef MODE_SDC_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib \
	    MODE_SDC_OUT=$(HANDOFF)/iq_bank/iq_bank_$$mode.sdc $(MODE_SDC) > $(BUILD)/handoff_iq_bank_$$mode.sdc.log || exit 1; \
	  MODE_SDC_MODE=$$mode MODE_SDC_SDC=constraints/bauxite_iq.sdc MODE_SDC_ODB=$(TOP_FINAL)/6_final.odb \
	    MODE_SDC_SPEF=$(TOP_FINAL)/6_final.spef MODE_SDC_LIBS=$(BANK_VIEWS)/iq_bank_slow.lib \
	    MODE_SDC_OUT=$(HANDOFF)/bauxite_iq/bauxite_iq_$$mode.sdc $(MODE_SDC) > $(BUILD)/handoff_bauxite_iq_$$mode.sdc.log || exit 1; \
	done
	cp $(BANK_VIEWS)/iq_bank.lef $(BANK_VIEWS)/iq_bank_slow.lib $(BANK_VIEWS)/iq_bank_typ.lib $(BANK_VIEWS)/iq_bank_fast.lib \
	  $(BANK_VIEWS)/iq_bank_*_latency.txt $(HANDOFF)/iq_bank/
	scripts/handoff_manifest.sh $(HANDOFF) $(RUN_NAME)

# the project's own checks on the final layouts; each runs, and any miss fails the target at the end
own:
	mkdir -p $(BUILD)/own
	status=0; \
	scripts/scan_shift.sh iq_bank $(BANK_FINAL)/6_final.v || status=1; \
	scripts/scan_shift.sh bauxite_iq $(TOP_FINAL)/6_final.v $(BANK_FINAL)/6_final.v || status=1; \
	scripts/xcheck.sh $(TOP_FINAL)/6_final.v $(BANK_FINAL)/6_final.v || status=1; \
	scripts/flat_timing.sh || status=1; \
	sta -no_init -no_splash -threads 4 -exit scripts/boundary_budgets.tcl > $(BUILD)/own/budgets.log 2>&1 || status=1; \
	COMPARE_THREADS=4 scripts/view_compare.sh || status=1; \
	openroad -exit -no_init -no_splash scripts/layout_metrics.tcl || status=1; \
	exit $$status

# both levels from a clean checkout to GDS, then sign-off and the own checks; the bank's sign-off runs while the top
# is built (SIGNOFF_ARGS = --record to renew the recorded figures)
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) bank-final
	mkdir -p $(BUILD)/signoff
	status=0; \
	( $(SIGNOFF) run signoff/iq_bank.toml -j 4 $(SIGNOFF_ARGS) --out $(BUILD)/signoff/iq_bank \
	    > $(BUILD)/signoff/iq_bank.log 2>&1; echo $$? > $(BUILD)/signoff/iq_bank.status ) & \
	$(MAKE) views || { status=1; echo "signoff: the views were not built" >&2; }; \
	wait; \
	tail -n 40 $(BUILD)/signoff/iq_bank.log; \
	[ "$$(cat $(BUILD)/signoff/iq_bank.status)" = 0 ] || status=1; \
	$(SIGNOFF) run signoff/bauxite_iq.toml -j 8 $(SIGNOFF_ARGS) --out $(BUILD)/signoff/bauxite_iq || status=1; \
	$(MAKE) own || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/iq_bank $(BUILD)/bauxite_iq $(BUILD)/signoff
