SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build
SIGNOFF := signoff

.PHONY: all views bench early ci signoff model clean

all: views

include flow/iq_bank.mk
include flow/bauxite_iq.mk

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
	$(MAKE) bank-place
	CHECK_STAGE=floorplan CHECK_ODB=$(BANK_PLACED)/2_3_floorplan_tapcell.odb CHECK_CONFIG=flow/iq_bank/config.mk CHECK_CHAINS=8 \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_ODB=$(BANK_PLACED)/3_place.odb CHECK_CONFIG=flow/iq_bank/config.mk CHECK_CHAINS=8 \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	! CHECK_STAGE=placed CHECK_ODB=$(BANK_PLACED)/3_place.odb CHECK_CONFIG=tests/cases/iq_bank_config_m6.mk CHECK_CHAINS=8 \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	$(SIGNOFF) run signoff/iq_bank.toml --early $(BANK_PLACED)/3_place.odb --out $(CI_OUT)/iq_bank.early
	$(MAKE) top-synth
	$(SIGNOFF) run signoff/bauxite_iq.toml --early $(TOP_SYNTH) --out $(CI_OUT)/bauxite_iq.early

clean:
	rm -rf $(BUILD)/iq_bank $(BUILD)/bauxite_iq $(BUILD)/signoff
