# Release 1.2.1: the RLAST check and the ID revision, made as a metal-only
# change of the routed top of Release 1.2 (specification, Change after
# Release 1.2). The released RTL, testbench and flow stay as they are, so that
# make still builds Release 1.2. The change of the RTL and of the testbench is
# a patch here, applied to a copy under build/ecmp_resolver_eco/src.

ifndef SS_LIBS
include flow/flow.mk
endif

ECO_BUILD := build/ecmp_resolver_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := eco/tb.patch
ECO_STAMP := $(ECO_SRC)/patched.sum

# The copy is laid anew on every call, and only the files whose content
# changed are replaced, so that the content stamps downstream hold.
ECO_COPY_INPUTS := $(ECO_RTL_PATCH) $(wildcard $(ECO_TB_PATCH)) $(wildcard rtl/*/*.v) $(wildcard tb/*.sv) \
	$(wildcard tb/models/*.v)
$(ECO_STAMP): $(ECO_COPY_INPUTS) FORCE
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl tb $(ECO_SRC).new/
	@patch -s -p1 -d $(ECO_SRC).new < $(ECO_RTL_PATCH)
	@if [ -s $(ECO_TB_PATCH) ]; then patch -s -p1 -d $(ECO_SRC).new < $(ECO_TB_PATCH); fi
	@find $(ECO_SRC).new -name '*.orig' -o -name '*.rej' | grep . && { echo "a patch left .orig or .rej files"; exit 1; } || true
	@mkdir -p $(ECO_SRC) && rsync -rc --delete --exclude patched.sum $(ECO_SRC).new/ $(ECO_SRC)/ && rm -rf $(ECO_SRC).new
	$(call content_stamp,patched)

eco-sources: $(ECO_STAMP)

# The patched top, synthesized as the released top was: the reference of
# equivalence for the changed layout (files.synth of its sign-off).
ECO_TOP_SOURCES = $(addprefix $(ECO_SRC)/,$(ecmp_resolver_SOURCES))

$(ECO_BUILD)/sources.f: $(ECO_STAMP)
	@printf '%s\n' $(ECO_TOP_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_BUILD)/1_synth.sum: $(ECO_BUILD)/sources.f $(ECO_STAMP) tools/synth.tcl $(top_SDC) $(ecmp_resolver_MACRO_LIBS) FORCE
	$(call content_stamp,$(shell cat $(ECO_TOP_SOURCES) 2>/dev/null | sha256sum) $(DONT_USE) $(THREADS))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.sum
	@mkdir -p $(ECO_BUILD)/logs
	SYNTH_TOP=ecmp_resolver SYNTH_OUT=$(ECO_BUILD) SYNTH_SOURCES=$(ECO_BUILD)/sources.f \
	SYNTH_SDC=constraints/ecmp_resolver.sdc SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(ecmp_resolver_MACRO_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES= SYNTH_PARAMETERS= \
	$(SYNTH_RUN) > $(ECO_BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/1_synth.log; exit 1; }

eco-synth: $(ECO_BUILD)/1_synth.v

# Function checks of the patched top: lock, design, bench, mutants and
# coverage of sign-off on the patched copy. CI runs them.
eco-function: $(ECO_STAMP)
	$(SIGNOFF) run signoff/ecmp_resolver_eco.toml -j $(JOBS) --only lock,design,bench,mutants,coverage \
		--out $(CI_OUT)/eco_function

# The testbench on the patched copy, with the runs that the change adds
ECO_BENCH_TESTS := $(BENCH_TESTS) rlast_error rlast_refetch rlast_merged id_read
ECO_BENCH = $(MAKE) --no-print-directory BENCH_DIR=$(ECO_BUILD)/bench \
	BENCH_RTL="$(addprefix $(ECO_SRC)/,$(BENCH_RTL))" BENCH_SOURCES="$(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))" \
	BENCH_MODELS="$(addprefix $(ECO_SRC)/,$(BENCH_MODELS))" BENCH_TESTS="$(ECO_BENCH_TESTS)"
eco-bench-all: $(ECO_STAMP)
	@mkdir -p $(ECO_BUILD)/bench
	@$(ECO_BENCH) bench-all

.PHONY: eco-sources eco-synth eco-function eco-bench-all

# The change of the layout, on the released routed top: the netlist edit,
# routing of the changed nets alone in a scratch session, the splice of their
# wiring into the edited DEF, and the checks of the result.
ECO_START := build/ecmp_resolver/final/ecmp_resolver.odb
ECO_ENV = $(top_ROUTE_ENV) FLOW_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_OUT=$(ECO_BUILD)
ECO_SCRIPTS := eco/settings.tcl eco/edit.tcl eco/route.tcl eco/splice.py eco/finish.tcl

$(ECO_BUILD)/6_eco.sum: $(ECO_START) $(ECO_SCRIPTS) $(FLOW_COMMON) flow/top/layers.tcl flow/top/route.tcl \
		$(top_SDC) $(ecmp_resolver_MACRO_LIBS) $(ecmp_resolver_LEFS) FORCE
	$(call content_stamp,$(THREADS) $(ROUTE_CORNERS))

$(ECO_BUILD)/6_eco.odb: $(ECO_BUILD)/6_eco.sum
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_ENV) $(PNR_RUN) -log $(ECO_BUILD)/logs/6_eco_edit.log eco/edit.tcl
	$(ECO_ENV) $(PNR_RUN) -log $(ECO_BUILD)/logs/6_eco_route.log eco/route.tcl
	python3 eco/splice.py --edit $(ECO_BUILD)/6_1_edit.def --def $(ECO_BUILD)/6_2_route_scratch.def \
		--changed $(ECO_BUILD)/changed_nets.txt --drc $(ECO_BUILD)/reports/eco_route.drc.rpt \
		--out $(ECO_BUILD)/6_3_spliced.def | tee $(ECO_BUILD)/logs/6_eco_splice.log
	$(ECO_ENV) $(PNR_RUN) -log $(ECO_BUILD)/logs/6_eco_finish.log eco/finish.tcl

# final views of the changed top, by the flow's own final stage
$(ECO_BUILD)/final.sum: $(ECO_BUILD)/6_eco.odb $(FLOW_COMMON) flow/common/final.tcl $(top_SDC) FORCE
	$(call content_stamp,$(THREADS) $(ROUTE_CORNERS))

$(ECO_BUILD)/final/ecmp_resolver.def $(ECO_BUILD)/final/ecmp_resolver.odb $(ECO_BUILD)/final/ecmp_resolver.v \
		$(ECO_BUILD)/final/ecmp_resolver.spef $(ECO_BUILD)/final/ecmp_resolver.lef &: $(ECO_BUILD)/final.sum
	$(ECO_ENV) $(PNR_RUN) -log $(ECO_BUILD)/logs/7_final.log flow/common/final.tcl

$(ECO_BUILD)/final/ecmp_resolver.gds: $(ECO_BUILD)/final/ecmp_resolver.def flow/common/gds.py $(ecmp_resolver_GDS)
	$(GDS_RUN) -rd def_file=$< -rd out=$@.tmp -rd lefs="$(ecmp_resolver_LEFS)" -rd gds="$(ecmp_resolver_GDS)" \
		-rd empty="$(ecmp_resolver_GDS_EMPTY)" > $(ECO_BUILD)/logs/7_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/7_gds.log; exit 1; }
	mv -f $@.tmp $@

# one timing view a corner, each in a session of its own
$(ECO_BUILD)/final/ecmp_resolver_%.lib: $(ECO_BUILD)/final/ecmp_resolver.spef flow/common/views.tcl $(top_VIEW_SDC)
	$(top_ENV) FLOW_BUILD=$(ECO_BUILD) FLOW_VIEW_CORNER=$* FLOW_VIEW_SDC=$(firstword $(top_VIEW_SDC)) \
		$(PNR_RUN) -log $(ECO_BUILD)/logs/7_view_$*.log flow/common/views.tcl

eco-layout: $(ECO_BUILD)/6_eco.odb
eco-final: $(ECO_BUILD)/final/ecmp_resolver.def $(ECO_BUILD)/final/ecmp_resolver.gds
eco-views: $(ECO_BUILD)/final/ecmp_resolver_ss.lib $(ECO_BUILD)/final/ecmp_resolver_tt.lib \
	$(ECO_BUILD)/final/ecmp_resolver_ff.lib $(ECO_BUILD)/final/ecmp_resolver.lef

.PHONY: eco-layout eco-final eco-views

# The patched testbench against the released RTL, which ignores RLAST and
# reads ID 0xEC3A0001. Sign-off's list of runs holds at most 12, so the
# patched axi_error run also runs the three RLAST cases. rlast_refetch is
# left out: a flagged read's beat is discarded whatever its RLAST, so the
# released RTL passes its own checks and fails it only on the ID read that
# ends every run.
ECO_BAD := $(ECO_BUILD)/bench_bad
ECO_BAD_BIN := $(ECO_BAD)/obj/Vecmp_tb

eco-bench-bad: $(ECO_STAMP)
	@mkdir -p $(ECO_BAD)/logs
	@$(MAKE) --no-print-directory BENCH_DIR=$(ECO_BAD) \
		BENCH_SOURCES="$(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))" bench-build
	@$(call bench_refuses,$(ECO_BAD_BIN),+test=rlast_error,$(ECO_BAD)/logs/rlast_error.log,waiter of a read answered with RLAST 0)
	@$(call bench_refuses,$(ECO_BAD_BIN),+test=rlast_merged,$(ECO_BAD)/logs/rlast_merged.log,merged waiter of a read answered with RLAST 0)
	@$(call bench_refuses,$(ECO_BAD_BIN),+test=id_read,$(ECO_BAD)/logs/id_read.log,ID read ec3a0001)
	@$(call bench_refuses,$(ECO_BAD_BIN),+test=axi_error,$(ECO_BAD)/logs/axi_error.log,waiter of a read answered with RLAST 0)
	@echo "the patched bench refused the released RTL in rlast_error, rlast_merged, id_read and axi_error"

.PHONY: eco-bench-bad

# Checks of the changed top: the project's own checks, run through the
# released targets with the changed top's views as inputs and reports in
# folders of their own. The bank's views and the released top's reports stay
# as they are.
ECO_FINAL := $(ECO_BUILD)/final
ECO_SPARES_USED := $(ECO_BUILD)/used_spares.txt
ECO_TARGETS_OUT := build/targets_eco

# closing line of a check
eco_result = && echo "PASS $@" || { echo "FAIL $@"; exit 1; }

# scan shift of every chain, the banks' included
eco-scan-sim:
	@$(MAKE) --no-print-directory top-scan-sim SCAN_DIR=$(ECO_BUILD)/scan SCAN_TOP_NETLIST=$(ECO_FINAL)/ecmp_resolver.v \
		$(eco_result)

# four-state reset of the patched RTL
eco-reset-sim: $(ECO_STAMP)
	@$(MAKE) --no-print-directory reset-sim RESET_DIR=$(ECO_BUILD)/reset \
		RESET_BANK_RTL="$(addprefix $(ECO_SRC)/,$(RESET_BANK_RTL))" RESET_TOP_RTL="$(addprefix $(ECO_SRC)/,$(RESET_TOP_RTL))" \
		RESET_MODELS="$(addprefix $(ECO_SRC)/,$(RESET_MODELS))" $(eco_result)

# Layout targets, the spare cells with the list of those that the change
# took. The bank's utilization is measured on its placed DEF as released.
eco_spares_used = SPARES_USED_ecmp_resolver=$(ECO_SPARES_USED)
eco_targets_inputs = TARGETS_TOP=$(ECO_FINAL) TARGETS_OUT=$(ECO_TARGETS_OUT)

eco-layout-targets:
	@$(eco_spares_used) $(MAKE) --no-print-directory layout-targets $(eco_targets_inputs) $(eco_result)

# The spares target shows its reports only when both levels pass, so the
# top's is shown here on a failure.
eco-spares:
	@$(eco_spares_used) $(MAKE) --no-print-directory spares $(eco_targets_inputs); code=$$?; \
		if [ $$code -ne 0 ]; then grep -v '^  [A-Za-z_]*: ' $(ECO_TARGETS_OUT)/spares_ecmp_resolver.rpt; fi; \
		test $$code -eq 0 $(eco_result)

# The spare-cell check must refuse a list without the first used spare and
# with a spare that no change took.
ECO_SPARES_BAD := $(ECO_TARGETS_OUT)/spares_bad
ECO_SPARES_UNTAKEN := spare_c24_inv2
eco-spares-bad:
	@rm -rf $(ECO_SPARES_BAD) && mkdir -p $(ECO_SPARES_BAD)/logs
	@if grep -qx $(ECO_SPARES_UNTAKEN) $(ECO_SPARES_USED); then echo "FAIL $@: $(ECO_SPARES_UNTAKEN) is in use"; exit 1; fi
	@{ sed 1d $(ECO_SPARES_USED) && echo $(ECO_SPARES_UNTAKEN); } > $(ECO_SPARES_BAD)/used_spares.txt
	@echo "case: $$(head -1 $(ECO_SPARES_USED)) left off the list, $(ECO_SPARES_UNTAKEN) added"
	@if TARGETS_LEFS="$(TARGETS_LEFS)" RULES_LIBS="$(TARGETS_LIBS_ss)" SPARES_LEVEL=ecmp_resolver \
		SPARES_DEF=$(ECO_FINAL)/ecmp_resolver.def SPARES_REPORT=$(ECO_SPARES_BAD)/spares_ecmp_resolver.rpt \
		SPARES_USED_ecmp_resolver=$(ECO_SPARES_BAD)/used_spares.txt \
		$(PNR_RUN) -log $(ECO_SPARES_BAD)/logs/spares_ecmp_resolver.log scripts/check_spares.tcl > /dev/null; then \
		echo "FAIL $@: the spare-cell check passed the wrong list"; exit 1; fi
	@for rule in spare_ties spare_outputs spare_used; do \
		grep "^FAIL $$rule: ecmp_resolver:" $(ECO_SPARES_BAD)/logs/spares_ecmp_resolver.log \
		|| { echo "FAIL $@: no failure of $$rule"; exit 1; }; done
	@echo "PASS $@"

# Floorplan and scan rules on the routed database. A plain flop passes only
# as a listed spare behind a scan mux on a chain, or as an unused spare.
ECO_CHECK_OUT := $(ECO_BUILD)/check_floorplan
eco_check_floorplan = $(top_ENV) FLOW_CHECK_DB=$(1) FLOW_CHECK_SETTINGS=flow/top/layers.tcl \
	$(eco_spares_used) $(PNR_RUN) -log $(2) scripts/check_floorplan.tcl > /dev/null

eco-check-floorplan:
	@mkdir -p $(ECO_CHECK_OUT)
	@$(call eco_check_floorplan,$(ECO_FINAL)/ecmp_resolver.odb,$(ECO_CHECK_OUT)/check_floorplan.log); code=$$?; \
		grep -E '^(pass|FAIL|Error|floorplan check)' $(ECO_CHECK_OUT)/check_floorplan.log; test $$code -eq 0 $(eco_result)

# The rule must refuse a copy whose scan mux takes its select A1 from the
# cluster's high tie. The copy is made by the Tcl below, written out first.
ECO_CHECK_BAD := $(ECO_CHECK_OUT)/bad
define eco_bad_mux_case
foreach lef $$::env(FLOW_LEFS) {
    read_lef $$lef
}
read_db $$::env(FLOW_CASE_IN)
set block [ord::get_db_block]
set mux [$$block findInst spare_c09_aoi22]
set tie [$$block findNet spare_c09_hi]
set select [$$mux findITerm A1]
if {$$mux eq "NULL" || $$tie eq "NULL" || [$$select getNet] eq "NULL"} {
    error "no spare_c09_aoi22 on a net at A1, or no spare_c09_hi"
}
puts "case: spare_c09_aoi22/A1 moved from [[$$select getNet] getName] to spare_c09_hi"
$$mux setDoNotTouch 0
$$tie setDoNotTouch 0
$$select disconnect
$$select connect $$tie
write_db $$::env(FLOW_CASE_OUT)
endef

$(ECO_CHECK_BAD):
	@mkdir -p $@

eco-check-floorplan-bad: | $(ECO_CHECK_BAD)
	@$(file >$(ECO_CHECK_BAD)/mux_case.tcl,$(eco_bad_mux_case))
	@$(top_ENV) FLOW_CASE_IN=$(ECO_FINAL)/ecmp_resolver.odb FLOW_CASE_OUT=$(ECO_CHECK_BAD)/ecmp_resolver.odb \
		$(PNR_RUN) -log $(ECO_CHECK_BAD)/make_case.log $(ECO_CHECK_BAD)/mux_case.tcl > /dev/null \
		|| { echo "FAIL $@: the broken copy was not made"; exit 1; }
	@grep '^case:' $(ECO_CHECK_BAD)/make_case.log
	@if $(call eco_check_floorplan,$(ECO_CHECK_BAD)/ecmp_resolver.odb,$(ECO_CHECK_BAD)/check_floorplan.log); then \
		echo "FAIL $@: the floorplan check passed a flop behind a mux without a scan_en select"; exit 1; fi
	@grep '^FAIL scan_flops: spare_c09_dff0 ' $(ECO_CHECK_BAD)/check_floorplan.log \
		|| { echo "FAIL $@: no failure of scan_flops on spare_c09_dff0"; exit 1; }
	@echo "PASS $@"

# The chip's abstract, written afresh from the changed top's final views
eco-abstract-check:
	@$(MAKE) --no-print-directory abstract-check ABSTRACT_OUT=$(ECO_BUILD)/abstract ABSTRACT_LEVEL=$(ECO_FINAL) \
		ABSTRACT_CHIP_LEF=$(ECO_BUILD)/chip/ecmp_resolver_chip.lef $(eco_result)

# Stand-alone constraints of the changed top, written afresh on every call.
# The routed views are taken as they stand (-o): the flow's stage rules are
# not started from here.
ECO_HANDOFF_SDC_OUT := $(ECO_BUILD)/handoff_sdc
ECO_HANDOFF_SDC_VIEWS := $(ECO_FINAL)/ecmp_resolver.def $(ECO_FINAL)/ecmp_resolver.spef \
	$(BANK_LIB_ss) $(BANK_LIB_tt) $(BANK_LIB_ff) $(BANK_LEF)
eco-handoff-sdc:
	@rm -rf $(ECO_HANDOFF_SDC_OUT)
	@for view in $(ECO_HANDOFF_SDC_VIEWS); do test -f $$view || { echo "FAIL $@: no $$view"; exit 1; }; done
	@$(MAKE) --no-print-directory $(addprefix -o ,$(ECO_HANDOFF_SDC_VIEWS)) HANDOFF_SDC_OUT=$(ECO_HANDOFF_SDC_OUT) \
		HANDOFF_SDC_WORK=$(ECO_BUILD)/handoff_sdc_check HANDOFF_SDC_FINAL_ecmp_resolver=$(ECO_FINAL) \
		$(addprefix handoff-sdc-check/,$(call handoff_sdc_names,ecmp_resolver)) $(eco_result)

# Every check of the changed top. It goes on past a failure and lists every
# one at the end.
ECO_CHECKS_FAILED := $(ECO_BUILD)/checks_failed.txt
eco-checks:
	@mkdir -p $(ECO_BUILD) && rm -f $(ECO_CHECKS_FAILED)
	$(MAKE) eco-scan-sim || echo eco-scan-sim >> $(ECO_CHECKS_FAILED)
	$(MAKE) eco-reset-sim || echo eco-reset-sim >> $(ECO_CHECKS_FAILED)
	$(MAKE) eco-layout-targets || echo eco-layout-targets >> $(ECO_CHECKS_FAILED)
	$(MAKE) eco-spares || echo eco-spares >> $(ECO_CHECKS_FAILED)
	$(MAKE) eco-spares-bad || echo eco-spares-bad >> $(ECO_CHECKS_FAILED)
	$(MAKE) eco-check-floorplan || echo eco-check-floorplan >> $(ECO_CHECKS_FAILED)
	$(MAKE) eco-check-floorplan-bad || echo eco-check-floorplan-bad >> $(ECO_CHECKS_FAILED)
	$(MAKE) eco-abstract-check || echo eco-abstract-check >> $(ECO_CHECKS_FAILED)
	$(MAKE) eco-handoff-sdc || echo eco-handoff-sdc >> $(ECO_CHECKS_FAILED)
	@if [ -s $(ECO_CHECKS_FAILED) ]; then echo "make eco-checks: failed: $$(tr '\n' ' ' < $(ECO_CHECKS_FAILED))"; exit 1; fi
	@echo "make eco-checks: every check of the changed top passed"

.PHONY: eco-scan-sim eco-reset-sim eco-layout-targets eco-spares eco-spares-bad eco-check-floorplan \
	eco-check-floorplan-bad eco-abstract-check eco-handoff-sdc eco-checks

# Mutants of the lines that the change adds, made by hand, since sign-off's
# draw may miss them (eco/hand_mutants.txt: name, file, sed expression and
# runs, tab-separated). Each is the patched copy with one line changed, and
# the patched testbench must fail at least one of its runs with its own
# verdict. Every run's verdict is printed; a mutant that passes them all, or
# a run that ends without a verdict (a time-out or a crash), fails the
# target.
ECO_MUTANTS_DIR := $(ECO_BUILD)/hand_mutants
ECO_MUTANTS_LIST ?= eco/hand_mutants.txt

eco-hand-mutants: $(ECO_STAMP) $(ECO_MUTANTS_LIST)
	@rm -rf $(ECO_MUTANTS_DIR) && mkdir -p $(ECO_MUTANTS_DIR)
	@count=0; survivors=""; \
	while IFS=$$'\t' read -r name file expression runs; do \
	    case "$$name" in ''|'#'*) continue;; esac; \
	    test -n "$$runs" || { echo "FAIL $@: unread line for $$name in $(ECO_MUTANTS_LIST)"; exit 1; }; \
	    count=$$((count + 1)); dir=$(ECO_MUTANTS_DIR)/$$name; \
	    mkdir -p $$dir/src && cp -r $(ECO_SRC)/rtl $$dir/src/; \
	    sed "$$expression" $(ECO_SRC)/$$file > $$dir/src/$$file; \
	    if cmp -s $(ECO_SRC)/$$file $$dir/src/$$file; then echo "FAIL $@: $$name changes nothing in $$file"; exit 1; fi; \
	    diff $(ECO_SRC)/$$file $$dir/src/$$file | grep '^[<>]' | sed "s/^/$$name: /"; \
	    $(MAKE) --no-print-directory BENCH_DIR=$$dir BENCH_RTL="$(addprefix $$dir/src/,$(BENCH_RTL))" \
	        BENCH_SOURCES="$(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))" \
	        BENCH_MODELS="$(addprefix $(ECO_SRC)/,$(BENCH_MODELS))" bench-build > $$dir/make.log 2>&1 < /dev/null \
	        || { tail -20 $$dir/make.log; echo "FAIL $@: $$name did not build"; exit 1; }; \
	    caught=0; \
	    for run in $$runs; do \
	        timeout 600 $$dir/obj/Vecmp_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $$dir/$$run.log 2>&1 < /dev/null; \
	        if grep -qx 'BENCH FAIL' $$dir/$$run.log; then \
	            caught=1; echo "$$name: $$run fails: $$(grep -m1 -E '^(ERROR|FAIL)|error' $$dir/$$run.log | cut -c1-150)"; \
	        elif grep -qx 'BENCH PASS' $$dir/$$run.log; then \
	            echo "$$name: $$run passes"; \
	        else \
	            echo "FAIL $@: $$name: $$run ended without a verdict (time-out or crash)"; tail -5 $$dir/$$run.log; exit 1; \
	        fi; \
	    done; \
	    if [ $$caught = 0 ]; then survivors="$$survivors $$name"; fi; \
	done < $(ECO_MUTANTS_LIST); \
	test $$count -gt 0 || { echo "FAIL $@: no mutant in $(ECO_MUTANTS_LIST)"; exit 1; }; \
	if [ -n "$$survivors" ]; then echo "FAIL $@: survivors:$$survivors"; exit 1; fi; \
	echo "PASS $@: each of the $$count hand mutants of the change failed at least one run"

.PHONY: eco-hand-mutants
