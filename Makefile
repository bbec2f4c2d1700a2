# Hurghada-ECMP: RTL checks, testbench, protocol models, layout flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
JOBS ?= 8

include tools/tools.mk
include flow/flow.mk
include scripts/targets.mk
include scripts/abstract.mk
include scripts/handoff.mk
include tb/scan/scan.mk tb/reset/reset.mk
include tb/bench.mk
include eco/eco.mk
include model/model.mk

SIGNOFF ?= signoff
CI_OUT := build/signoff/ci

help:
	@echo "make lint            lint every RTL file"
	@echo "make bench-all       all testbench runs in Verilator"
	@echo "make model           protocol models (outside CI)"
	@echo "make bank-place      bank flow through placement (also bank-synth, bank-floorplan, bank-pdn)"
	@echo "make bank-final      bank to routing, extraction and GDS (also bank-cts, bank-route, bank-views)"
	@echo "make top-final       top to routing, extraction and GDS, on the routed bank's views"
	@echo "make spares          spare cells of both routed levels (also spares-bad: the check on a broken layout)"
	@echo "make handoff         hand-off views of both levels in build/handoff"
	@echo "make abstract-check  the top's abstract for the chip, with the reserved M7 groups open, and its check"
	@echo "make signoff         both levels from their sources to GDS, the top's metal-only change of Release 1.2.1,"
	@echo "                     sign-off of the bank and the changed top, and the project's own checks"
	@echo "make signoff-release-1.2  the same for Release 1.2's top, without the change"
	@echo "make ci              what CI runs"

# RTL lint
RTL_FILES := $(wildcard rtl/common/*.v) $(wildcard rtl/bank/*.v) $(wildcard rtl/top/*.v)
lint:
	verilator --lint-only -Wall -Wno-fatal --assert --top-module ecmp_resolver \
	    $(RTL_FILES) $(wildcard tb/models/*.v) > build/lint.log 2>&1 || { cat build/lint.log; exit 1; }
	@grep -E '%Error' build/lint.log && exit 1 || echo "lint: no errors"

# Sign-off checks that CI runs on each level
ci-function:
	$(SIGNOFF) run signoff/ecmp_bank.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/bank_function
	$(SIGNOFF) run signoff/ecmp_resolver.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/top_function
	$(MAKE) eco-function

ci-early: build/ecmp_bank/4_place.def build/ecmp_resolver/1_synth.v
	$(SIGNOFF) run signoff/ecmp_bank.toml -j $(JOBS) --early build/ecmp_bank/4_place.def --out $(CI_OUT)/bank_early
	$(SIGNOFF) run signoff/ecmp_resolver.toml -j $(JOBS) --early build/ecmp_resolver/1_synth.v --out $(CI_OUT)/top_early

build/ecmp_bank/4_place.def: build/ecmp_bank/4_place.odb

# The bank goes on to its routed views, which the top's synthesis reads.
ci-flow: bank-place bank-check bank-check-floorplan bank-check-bad bank-equiv bank-views top-synth abstract-check-bad handoff-sdc-check-bad

ci: ci-function ci-flow ci-early
	@echo "ci: every step passed"

.PHONY: help lint ci ci-function ci-early ci-flow

# The full run: both levels from their sources to GDS, sign-off of the bank
# and then the top, and the project's own checks. It goes on past a failure
# and lists every one at the end. Only the lines that call make name it, so
# that make -n runs no sign-off. Each level's printed summary is kept beside
# its report folder, which every run empties first.
SIGNOFF_OUT := build/signoff
SIGNOFF_FAILED := build/signoff_failed.txt
# The run renews runs/signoff.csv, which is then committed with its figures.
# SIGNOFF_RECORD= compares them with the recorded ones instead.
SIGNOFF_RECORD ?= --record
signoff_level = set -o pipefail; $(SIGNOFF) run signoff/$(1).toml -j $(JOBS) $(2) --out $(SIGNOFF_OUT)/$(1) 2>&1 \
	| tee $(SIGNOFF_OUT)/$(1).log
# What ships is the bank and the top of Release 1.2.1, which is the routed top
# of Release 1.2 with the metal-only change of eco/.
signoff:
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) bank-final bank-views bank-picture-final || echo bank-layout >> $(SIGNOFF_FAILED)
	$(MAKE) top-final top-views || echo top-layout >> $(SIGNOFF_FAILED)
	$(MAKE) eco-synth eco-final eco-views eco-picture-routed || echo eco-layout >> $(SIGNOFF_FAILED)
	$(call signoff_level,ecmp_bank,$(SIGNOFF_RECORD)) || echo signoff-ecmp_bank >> $(SIGNOFF_FAILED)
	$(call signoff_level,ecmp_resolver_eco,$(SIGNOFF_RECORD)) || echo signoff-ecmp_resolver_eco >> $(SIGNOFF_FAILED)
	$(MAKE) eco-arrival || echo eco-arrival >> $(SIGNOFF_FAILED)
	$(MAKE) bank-scan-sim || echo bank-scan-sim >> $(SIGNOFF_FAILED)
	$(MAKE) eco-checks || echo eco-checks >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "make signoff: every level and check ran; see each sign-off verdict above"

# picture of the changed top
eco-picture-routed: $(ECO_BUILD)/final/ecmp_resolver.def flow/common/picture_routed.py
	python3 flow/common/picture_routed.py $< $(ECO_BUILD)/final/ecmp_resolver_routed.png \
		$(ecmp_resolver_PICTURE_WIDTH) $(ecmp_resolver_LEFS) > $(ECO_BUILD)/logs/picture_routed.log 2>&1 \
		|| (tail -20 $(ECO_BUILD)/logs/picture_routed.log; exit 1)
	@echo "picture: $(ECO_BUILD)/final/ecmp_resolver_routed.png"

# Clock arrival of the changed top at SS, TT and FF, with sign-off's
# parasitics of each corner: every used spare flip-flop stands within 30 ps
# of the mean, and the RLAST input's setup and hold slack is listed.
ECO_ARRIVAL_OUT := $(ECO_BUILD)/arrival
eco-arrival:
	@mkdir -p $(ECO_ARRIVAL_OUT)/logs
	@test -s $(ECO_BUILD)/used_spares.txt || { echo "no $(ECO_BUILD)/used_spares.txt"; exit 1; }
	@status=0; for corner in ss tt ff; do \
	    libs="$(TARGETS_LIBS_ss) $(BANK_LIB_ss)"; \
	    if [ $$corner = tt ]; then libs="$(TARGETS_LIBS_tt) $(BANK_LIB_tt)"; fi; \
	    if [ $$corner = ff ]; then libs="$(TARGETS_LIBS_ff) $(BANK_LIB_ff)"; fi; \
	    PLATFORM_DIR=$(PLATFORM_DIR) ARRIVAL_LEVEL=ecmp_resolver ARRIVAL_CORNER=$$corner \
	    ARRIVAL_DEF=$(ECO_BUILD)/final/ecmp_resolver.def \
	    ARRIVAL_SPEF=$(SIGNOFF_OUT)/ecmp_resolver_eco/parasitics/$$(echo $$corner | tr a-z A-Z).spef \
	    ARRIVAL_SDC=constraints/ecmp_resolver_func.sdc ARRIVAL_REPORT=$(ECO_ARRIVAL_OUT)/clock_arrival_$$corner.rpt \
	    ARRIVAL_LEFS="$(TARGETS_CELL_LEFS) $(TARGETS_BANK_LEF)" ARRIVAL_LIBS="$$libs" \
	    ARRIVAL_WATCH="$$(grep -E '_dff[0-9]+$$' $(ECO_BUILD)/used_spares.txt | tr '\n' ' ')" ARRIVAL_LIMIT=30 \
	    ARRIVAL_PORTS=m_axi_rlast \
	    openroad -no_init -no_splash -threads 1 -exit scripts/clock_arrival.tcl > $(ECO_ARRIVAL_OUT)/logs/$$corner.log 2>&1 \
	    || status=1; \
	    grep -E '^(RESULT|PASS|FAIL|PORT|Error)' $(ECO_ARRIVAL_OUT)/logs/$$corner.log; \
	    grep -q '^PASS arrival' $(ECO_ARRIVAL_OUT)/logs/$$corner.log || status=1; \
	done; exit $$status

# Release 1.2's own top, as it was signed off, with its own checks
signoff-release-1.2:
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) bank-final bank-views bank-picture-final || echo bank-layout >> $(SIGNOFF_FAILED)
	$(MAKE) top-final top-views top-picture-routed || echo top-layout >> $(SIGNOFF_FAILED)
	$(call signoff_level,ecmp_bank,$(SIGNOFF_RECORD)) || echo signoff-ecmp_bank >> $(SIGNOFF_FAILED)
	$(call signoff_level,ecmp_resolver,$(SIGNOFF_RECORD)) || echo signoff-ecmp_resolver >> $(SIGNOFF_FAILED)
	$(MAKE) bank-scan-sim || echo bank-scan-sim >> $(SIGNOFF_FAILED)
	$(MAKE) top-scan-sim || echo top-scan-sim >> $(SIGNOFF_FAILED)
	$(MAKE) reset-sim || echo reset-sim >> $(SIGNOFF_FAILED)
	$(MAKE) layout-targets || echo layout-targets >> $(SIGNOFF_FAILED)
	$(MAKE) abstract-check || echo abstract-check >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff-release-1.2: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "make signoff-release-1.2: every level and check ran; see each sign-off verdict above"

# Hand-off views of each level, gathered from the build that was signed off:
# the routed database, DEF, GDS, netlist, the flow's SPEF and sign-off's SPEF
# of each corner, Liberty at SS, TT and FF, the abstract LEF, the mode, view
# and stand-alone constraints, the rule report, and sign-off's report.json
# and printed summary. Where a level has no sign-off report yet, a run
# without --record writes one; a level whose sign-off fails stops the target.
HANDOFF := build/handoff
$(SIGNOFF_OUT)/ecmp_bank/report.json: build/ecmp_bank/final/ecmp_bank.def build/ecmp_bank/final/ecmp_bank.gds
	@mkdir -p $(SIGNOFF_OUT)
	$(call signoff_level,ecmp_bank,)
$(SIGNOFF_OUT)/ecmp_resolver_eco/report.json: $(ECO_BUILD)/final/ecmp_resolver.def \
		$(ECO_BUILD)/final/ecmp_resolver.gds $(SIGNOFF_OUT)/ecmp_bank/report.json
	@mkdir -p $(SIGNOFF_OUT)
	$(call signoff_level,ecmp_resolver_eco,)

# What ships at the top is the changed top of Release 1.2.1: its views, its
# sign-off, its constraints, rule report and chip abstract.
HANDOFF_FINAL_ecmp_bank := build/ecmp_bank/final
HANDOFF_FINAL_ecmp_resolver := $(ECO_BUILD)/final
HANDOFF_REPORT_ecmp_bank := ecmp_bank
HANDOFF_REPORT_ecmp_resolver := ecmp_resolver_eco
HANDOFF_SDC_ecmp_bank := $(HANDOFF_SDC_OUT)/ecmp_bank
HANDOFF_SDC_ecmp_resolver := $(ECO_HANDOFF_SDC_OUT)/ecmp_resolver
HANDOFF_RULES_ecmp_bank := $(ECO_TARGETS_OUT)/rules_ecmp_bank.rpt
HANDOFF_RULES_ecmp_resolver := $(ECO_TARGETS_OUT)/rules_ecmp_resolver.rpt
handoff_level = out=$(HANDOFF)/$(1); mkdir -p $$out/constraints $$out/signoff; \
	cp $(HANDOFF_FINAL_$(1))/$(1).{odb,def,gds,v,spef} $(HANDOFF_FINAL_$(1))/$(1)_{ss,tt,ff}.lib $$out/; \
	for corner in SS TT FF; do \
	    cp $(SIGNOFF_OUT)/$(HANDOFF_REPORT_$(1))/parasitics/$$corner.spef $$out/$(1)_signoff_$${corner,,}.spef; \
	done; \
	cp $(HANDOFF_SDC_$(1))/*.sdc $$out/; \
	cp constraints/$(1)_{func,shift,clock,ports,view}.sdc $$out/constraints/; \
	cp $(HANDOFF_RULES_$(1)) $$out/; \
	cp $(SIGNOFF_OUT)/$(HANDOFF_REPORT_$(1))/report.json $$out/signoff/; \
	cp $(SIGNOFF_OUT)/$(HANDOFF_REPORT_$(1)).log $$out/signoff/summary.txt; \
	grep -H '^SIGNOFF ' $$out/signoff/summary.txt;

HANDOFF_SIGNOFF := $(SIGNOFF_OUT)/ecmp_bank/report.json $(SIGNOFF_OUT)/ecmp_resolver_eco/report.json
# The top's abstract is the chip's, with the reserved M7 groups open.
handoff: bank-final bank-views eco-final eco-views eco-handoff-sdc eco-abstract-check $(HANDOFF_SIGNOFF)
	$(MAKE) $(addprefix handoff-sdc-check/,$(call handoff_sdc_names,ecmp_bank))
	$(MAKE) rule-report TARGETS_TOP=$(ECO_BUILD)/final TARGETS_OUT=$(ECO_TARGETS_OUT)
	@rm -rf $(HANDOFF)
	@set -e; $(call handoff_level,ecmp_bank) $(call handoff_level,ecmp_resolver)
	cp build/ecmp_bank/final/ecmp_bank.lef $(HANDOFF)/ecmp_bank/
	cp $(ECO_BUILD)/chip/ecmp_resolver_chip.lef $(HANDOFF)/ecmp_resolver/ecmp_resolver.lef
	cp $(ECO_BUILD)/used_spares.txt $(HANDOFF)/ecmp_resolver/
	@ls -l $(HANDOFF)/*

.PHONY: handoff signoff signoff-release-1.2 eco-picture-routed eco-arrival
