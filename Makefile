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

clean:
	rm -rf $(BUILD)/iq_bank $(BUILD)/bauxite_iq $(BUILD)/signoff
