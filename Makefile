# Hurghada-ECMP: RTL checks, testbench, protocol models, layout flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
JOBS ?= 8

include tools/tools.mk
include flow/flow.mk
include scripts/targets.mk
include tb/scan/scan.mk tb/reset/reset.mk
include tb/bench.mk
include model/model.mk

SIGNOFF ?= signoff
CI_OUT := build/signoff/ci

help:
	@echo "make lint            lint every RTL file"
	@echo "make bench-all       all testbench runs in Verilator"
	@echo "make model           protocol models (outside CI)"
	@echo "make bank-place      bank flow through placement (also bank-synth, bank-floorplan, bank-pdn)"
	@echo "make top-place       top flow through placement"
	@echo "make ci              what CI runs"

# RTL lint
RTL_FILES := $(wildcard rtl/common/*.v) $(wildcard rtl/bank/*.v) $(wildcard rtl/top/*.v)
lint:
	verilator --lint-only -Wall -Wno-fatal --assert --top-module ecmp_resolver \
	    $(RTL_FILES) $(wildcard tb/models/*.v) > build/lint.log 2>&1 || { cat build/lint.log; exit 1; }
	@grep -E '%Error' build/lint.log && exit 1 || echo "lint: no errors"

# Sign-off checks that CI runs on each level
ci-function:
	$(SIGNOFF) run signoff/ecmp_bank.toml -j $(JOBS) --only lock,design,bench,mutants --out $(CI_OUT)/bank_function
	$(SIGNOFF) run signoff/ecmp_resolver.toml -j $(JOBS) --only lock,design,bench,mutants --out $(CI_OUT)/top_function

ci-early: build/ecmp_bank/4_place.def build/ecmp_resolver/1_synth.v
	$(SIGNOFF) run signoff/ecmp_bank.toml -j $(JOBS) --early build/ecmp_bank/4_place.def --out $(CI_OUT)/bank_early
	$(SIGNOFF) run signoff/ecmp_resolver.toml -j $(JOBS) --early build/ecmp_resolver/1_synth.v --out $(CI_OUT)/top_early

build/ecmp_bank/4_place.def: build/ecmp_bank/4_place.odb

ci-flow: bank-place bank-check bank-check-floorplan bank-check-bad bank-equiv bank-abstract top-synth

ci: ci-function ci-flow ci-early
	@echo "ci: every step passed"

.PHONY: help lint ci ci-function ci-early ci-flow
