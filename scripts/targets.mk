# Layout targets that sign-off does not measure: flat timing and skew across
# both levels, the SLVT share, the bank's utilization, the channel widths,
# the manufacturability rules and the spare cells. Every script prints a PASS
# or FAIL line for each rule and exits 1 on any failure. Reports go to
# build/targets.

ifndef SS_LIBS
include flow/flow.mk
endif

TARGETS_OUT ?= build/targets

# inputs, routed by default
# TARGETS_STAGE = place times the placed levels with ideal clocks and
# parasitics estimated from placement, until routed views exist.
TARGETS_STAGE ?= final
TARGETS_BANK ?= build/ecmp_bank/final
TARGETS_TOP ?= build/ecmp_resolver/final
TARGETS_BANK_DEF ?= $(TARGETS_BANK)/ecmp_bank.def
TARGETS_TOP_DEF ?= $(TARGETS_TOP)/ecmp_resolver.def
TARGETS_BANK_LEF ?= $(or $(BANK_LEF),build/ecmp_bank/ecmp_bank.lef)
# The bank's utilization target holds after placement, spare cells counted.
TARGETS_UTILIZATION_DEF ?= build/ecmp_bank/4_spares.def

ifeq ($(TARGETS_STAGE),place)
TARGETS_VIEWS := $(TARGETS_OUT)/views
TARGETS_BANK_NETLIST ?= $(TARGETS_VIEWS)/ecmp_bank.v
TARGETS_TOP_NETLIST ?= $(TARGETS_VIEWS)/ecmp_resolver.v
TARGETS_BANK_SPEF_ss ?= $(TARGETS_VIEWS)/ecmp_bank.spef
TARGETS_TOP_SPEF_ss ?= $(TARGETS_VIEWS)/ecmp_resolver.spef
TARGETS_CLOCKS := ideal
else
TARGETS_BANK_NETLIST ?= $(TARGETS_BANK)/ecmp_bank.v
TARGETS_TOP_NETLIST ?= $(TARGETS_TOP)/ecmp_resolver.v
# One parasitics file a corner (LEVEL_ss.spef, LEVEL_ff.spef) where there are
# several, else LEVEL.spef for both.
TARGETS_BANK_SPEF_ss ?= $(firstword $(wildcard $(TARGETS_BANK)/ecmp_bank_ss.spef) $(TARGETS_BANK)/ecmp_bank.spef)
TARGETS_TOP_SPEF_ss ?= $(firstword $(wildcard $(TARGETS_TOP)/ecmp_resolver_ss.spef) $(TARGETS_TOP)/ecmp_resolver.spef)
TARGETS_CLOCKS := propagated
endif
TARGETS_BANK_SPEF_ff ?= $(firstword $(wildcard $(TARGETS_BANK)/ecmp_bank_ff.spef) $(TARGETS_BANK_SPEF_ss))
TARGETS_TOP_SPEF_ff ?= $(firstword $(wildcard $(TARGETS_TOP)/ecmp_resolver_ff.spef) $(TARGETS_TOP_SPEF_ss))

# Cell abstracts of every threshold voltage, so that a layout with any of
# them reads. A flat run links the bank from its netlist, not its abstract.
TARGETS_CELL_LEFS := $(TECH_LEF) $(CELL_LEF) $(subst _R_,_L_,$(CELL_LEF)) $(subst _R_,_SL_,$(CELL_LEF)) $(MACRO_LEFS)
TARGETS_LEFS := $(TARGETS_CELL_LEFS) $(TARGETS_BANK_LEF)

# Timing views by corner, of every threshold voltage. The memories have a
# typical view only.
TARGETS_VT_LIBS := $(sort $(foreach vt,RVT LVT SLVT,$(subst _RVT_,_$(vt)_,$(SS_LIBS))))
TARGETS_LIBS_ss := $(TARGETS_VT_LIBS) $(MACRO_LIBS)
TARGETS_LIBS_ff := $(subst _SS_,_FF_,$(TARGETS_VT_LIBS)) $(MACRO_LIBS)

# A script's run, with its log in $(TARGETS_OUT)/logs and only the result
# lines shown: $(1) log name, $(2) script, the environment written before it.
targets_run = $(PNR_RUN) -log $(TARGETS_OUT)/logs/$(1).log $(2) > /dev/null; \
	code=$$?; grep -E '^(PASS|FAIL|note|Error)' $(TARGETS_OUT)/logs/$(1).log; \
	if [ $$code -ne 0 ]; then status=1; fi;

# A flat session: $(1) corner, $(2) mode, $(3) checks, $(4) log prefix, then
# the top's netlist, the bank's netlist, the top's and the bank's parasitics.
flat_run = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_CHECKS="$(3)" FLAT_REPORTS=$(TARGETS_OUT) \
	FLAT_CLOCKS=$(TARGETS_CLOCKS) FLAT_LEFS="$(TARGETS_CELL_LEFS)" FLAT_LIBS="$(TARGETS_LIBS_$(1))" \
	FLAT_TOP_NETLIST=$(strip $(5)) FLAT_BANK_NETLIST=$(strip $(6)) FLAT_TOP_SPEF=$(strip $(7)) FLAT_BANK_SPEF=$(strip $(8)) \
	FLAT_SDC=constraints/ecmp_resolver_$(2).sdc FLAT_BANK_SDC=constraints/ecmp_bank_ports.sdc \
	$(call targets_run,$(4)flat_$(2)_$(1),scripts/flat_timing.tcl)

# Stand-in views of the placed levels, written afresh for each run. The
# placed databases are read as they stand: the flow's stage rules are not
# called from here.
targets_views = $(if $(filter place,$(TARGETS_STAGE)),\
	for level in ecmp_bank ecmp_resolver; do test -f build/$$level/4_place.odb || { echo "no build/$$level/4_place.odb"; exit 1; }; done; \
	$(bank_ENV) VIEWS_OUT=$(TARGETS_VIEWS) $(PNR_RUN) -log $(TARGETS_OUT)/logs/views_ecmp_bank.log scripts/level_views.tcl > /dev/null || exit 1; \
	$(top_ENV) VIEWS_OUT=$(TARGETS_VIEWS) $(PNR_RUN) -log $(TARGETS_OUT)/logs/views_ecmp_resolver.log scripts/level_views.tcl > /dev/null || exit 1;)

# Functional mode times the design in operation. Shift mode times the scan
# paths and scan_en's paths to every scan enable, whose hold crosses the banks'
# boundaries and which functional mode holds off by case analysis.
flat_timing_steps = $(foreach corner,ss ff,$(foreach mode,func shift,$(call flat_run,$(corner),$(mode),timing,,\
	$(TARGETS_TOP_NETLIST),$(TARGETS_BANK_NETLIST),$(TARGETS_TOP_SPEF_$(corner)),$(TARGETS_BANK_SPEF_$(corner)))))

skew_steps = $(foreach corner,ss ff,$(call flat_run,$(corner),func,skew,skew_,\
	$(TARGETS_TOP_NETLIST),$(TARGETS_BANK_NETLIST),$(TARGETS_TOP_SPEF_$(corner)),$(TARGETS_BANK_SPEF_$(corner))))

slvt_steps = TARGETS_LEFS="$(TARGETS_LEFS)" SLVT_TOP_DEF=$(TARGETS_TOP_DEF) SLVT_BANK_DEF=$(TARGETS_BANK_DEF) \
	SLVT_REPORT=$(TARGETS_OUT)/slvt.rpt $(call targets_run,slvt,scripts/slvt_share.tcl)

utilization_steps = TARGETS_LEFS="$(TARGETS_LEFS)" UTILIZATION_DEF=$(TARGETS_UTILIZATION_DEF) \
	UTILIZATION_REPORT=$(TARGETS_OUT)/utilization.rpt $(call targets_run,utilization,scripts/utilization.tcl)

channels_steps = TARGETS_LEFS="$(TARGETS_LEFS)" CHANNELS_DEF=$(TARGETS_TOP_DEF) \
	CHANNELS_REPORT=$(TARGETS_OUT)/channels.rpt $(call targets_run,channels,scripts/channels.tcl)

rules_steps = $(foreach level,ecmp_bank ecmp_resolver,TARGETS_LEFS="$(TARGETS_LEFS)" RULES_LIBS="$(TARGETS_LIBS_ss)" \
	RULES_LEVEL=$(level) RULES_DEF=$(if $(filter ecmp_bank,$(level)),$(TARGETS_BANK_DEF),$(TARGETS_TOP_DEF)) \
	RULES_REPORT=$(TARGETS_OUT)/rules_$(level).rpt $(call targets_run,rules_$(level),scripts/rule_report.tcl))

# spare cells of each routed level (specification, Floorplan, Spare cells)
spares_steps = $(foreach level,ecmp_bank ecmp_resolver,TARGETS_LEFS="$(TARGETS_LEFS)" RULES_LIBS="$(TARGETS_LIBS_ss)" \
	SPARES_LEVEL=$(level) SPARES_DEF=$(if $(filter ecmp_bank,$(level)),$(TARGETS_BANK_DEF),$(TARGETS_TOP_DEF)) \
	SPARES_REPORT=$(TARGETS_OUT)/spares_$(level).rpt $(call targets_run,spares_$(level),scripts/check_spares.tcl))

all_steps = $(flat_timing_steps) $(skew_steps) $(slvt_steps) $(utilization_steps) $(channels_steps) $(rules_steps) \
	$(spares_steps)

flat-timing:
	@mkdir -p $(TARGETS_OUT)/logs
	@$(targets_views) status=0; $(flat_timing_steps) exit $$status

skew:
	@mkdir -p $(TARGETS_OUT)/logs
	@$(targets_views) status=0; $(skew_steps) exit $$status

slvt:
	@mkdir -p $(TARGETS_OUT)/logs
	@status=0; $(slvt_steps) exit $$status

utilization:
	@mkdir -p $(TARGETS_OUT)/logs
	@status=0; $(utilization_steps) exit $$status

channels:
	@mkdir -p $(TARGETS_OUT)/logs
	@status=0; $(channels_steps) exit $$status

rule-report:
	@mkdir -p $(TARGETS_OUT)/logs
	@status=0; $(rules_steps) exit $$status

spares:
	@mkdir -p $(TARGETS_OUT)/logs
	@status=0; $(spares_steps) exit $$status
	@cat $(TARGETS_OUT)/spares_ecmp_bank.rpt $(TARGETS_OUT)/spares_ecmp_resolver.rpt | grep -v '^  [A-Za-z_]*: '

layout-targets:
	@mkdir -p $(TARGETS_OUT)/logs
	@$(targets_views) status=0; $(all_steps) exit $$status

# Clock arrival at each routed level's registers and at the banks' clock
# pins, at SS, TT and FF, with sign-off's parasitics of each corner: the
# figures of the integration notes. One corner a session. It runs in
# OpenROAD, whose timer has the procedures that the mode constraints' port
# budgets count from; the router's session defines only the two it needs.
ARRIVAL_PARASITICS ?= build/signoff
TARGETS_LIBS_tt := $(subst _SS_,_TT_,$(TARGETS_VT_LIBS)) $(MACRO_LIBS)
arrival_run = PLATFORM_DIR=$(PLATFORM_DIR) ARRIVAL_LEVEL=$(1) ARRIVAL_CORNER=$(2) \
	ARRIVAL_DEF=$(if $(filter ecmp_bank,$(1)),$(TARGETS_BANK_DEF),$(TARGETS_TOP_DEF)) \
	ARRIVAL_SPEF=$(ARRIVAL_PARASITICS)/$(1)/parasitics/$(shell echo $(2) | tr a-z A-Z).spef \
	ARRIVAL_SDC=constraints/$(1)_func.sdc ARRIVAL_REPORT=$(TARGETS_OUT)/clock_arrival_$(1)_$(2).rpt \
	ARRIVAL_LEFS="$(TARGETS_CELL_LEFS) $(if $(filter ecmp_resolver,$(1)),$(TARGETS_BANK_LEF))" \
	ARRIVAL_LIBS="$(TARGETS_LIBS_$(2)) $(if $(filter ecmp_resolver,$(1)),$(BANK_LIB_$(2)))" \
	openroad -no_init -no_splash -threads 1 -exit scripts/clock_arrival.tcl > $(TARGETS_OUT)/logs/clock_arrival_$(1)_$(2).log 2>&1; \
	code=$$?; grep -E '^(RESULT|PIN|FAIL|Error)' $(TARGETS_OUT)/logs/clock_arrival_$(1)_$(2).log; \
	if [ $$code -ne 0 ] || ! grep -q '^RESULT' $(TARGETS_OUT)/clock_arrival_$(1)_$(2).rpt; then status=1; fi;

clock-arrival:
	@mkdir -p $(TARGETS_OUT)/logs
	@status=0; $(foreach level,ecmp_bank ecmp_resolver,$(foreach corner,ss tt ff,$(call arrival_run,$(level),$(corner)))) exit $$status

# Every rule must fail on copies of the routed inputs that the scripts in
# tests/cases break: the bank's and the top's DEF and the bank's parasitics.
# The netlists and the top's parasitics stay as they are.
TARGETS_BAD := $(TARGETS_OUT)/bad
TARGETS_BAD_RULES := flat_setup flat_hold core_skew slvt_bank slvt_top slvt_whole utilization channel_width \
	clock_layers padding reserved_tracks
targets_good_bank_def := $(TARGETS_BANK_DEF)
targets_good_top_def := $(TARGETS_TOP_DEF)
targets_good_bank_spef := $(TARGETS_BANK_SPEF_ss)

targets-bad: override TARGETS_STAGE := final
targets-bad: override TARGETS_CLOCKS := propagated
targets-bad: override TARGETS_OUT := $(TARGETS_BAD)
targets-bad: override TARGETS_BANK_DEF := $(TARGETS_BAD)/ecmp_bank.def
targets-bad: override TARGETS_TOP_DEF := $(TARGETS_BAD)/ecmp_resolver.def
targets-bad: override TARGETS_UTILIZATION_DEF := $(TARGETS_BAD)/ecmp_bank.def
targets-bad: override TARGETS_BANK_SPEF_ss := $(TARGETS_BAD)/ecmp_bank.spef
targets-bad: override TARGETS_BANK_SPEF_ff := $(TARGETS_BAD)/ecmp_bank.spef
targets-bad:
	@rm -rf $(TARGETS_BAD)
	@mkdir -p $(TARGETS_BAD)/logs $(TARGETS_BAD)/cases
	@TARGETS_LEFS="$(TARGETS_LEFS)" CASE_LEVEL=ecmp_bank CASE_IN=$(targets_good_bank_def) CASE_OUT=$(TARGETS_BAD)/ecmp_bank.def \
		$(PNR_RUN) -log $(TARGETS_BAD)/cases/ecmp_bank.log tests/cases/targets_bad_layout.tcl > /dev/null
	@TARGETS_LEFS="$(TARGETS_LEFS)" CASE_LEVEL=ecmp_resolver CASE_IN=$(targets_good_top_def) CASE_OUT=$(TARGETS_BAD)/ecmp_resolver.def \
		$(PNR_RUN) -log $(TARGETS_BAD)/cases/ecmp_resolver.log tests/cases/targets_bad_layout.tcl > /dev/null
	@CASE_IN=$(targets_good_bank_spef) CASE_OUT=$(TARGETS_BAD)/ecmp_bank.spef \
		$(PNR_RUN) -log $(TARGETS_BAD)/cases/parasitics.log tests/cases/targets_bad_parasitics.tcl > /dev/null
	@status=0; $(all_steps) if [ $$status -eq 0 ]; then echo "the layout targets passed a broken layout"; exit 1; fi
	@for rule in $(TARGETS_BAD_RULES); do \
		cat $(TARGETS_BAD)/logs/*.log | grep -q "^FAIL $$rule:" || { echo "no failure of $$rule on the broken layout"; exit 1; }; done
	@for rule in clock_layers padding reserved_tracks; do for level in ecmp_bank ecmp_resolver; do \
		grep -q "^FAIL $$rule: $$level:" $(TARGETS_BAD)/logs/rules_$$level.log || { echo "no failure of $$rule in $$level"; exit 1; }; done; done
	@echo "every layout target refused the broken layout, rule by rule"

# The spare-cell check must fail on copies of both routed levels in which
# tests/cases/spares_bad_layout.tcl has removed one cluster and left one
# spare input floating.
SPARES_BAD := $(TARGETS_OUT)/spares_bad
spares-bad:
	@rm -rf $(SPARES_BAD)
	@mkdir -p $(SPARES_BAD)/logs
	@for level in ecmp_bank ecmp_resolver; do \
		def=$$(if [ $$level = ecmp_bank ]; then echo $(TARGETS_BANK_DEF); else echo $(TARGETS_TOP_DEF); fi); \
		TARGETS_LEFS="$(TARGETS_LEFS)" CASE_IN=$$def CASE_OUT=$(SPARES_BAD)/$$level.def \
		$(PNR_RUN) -log $(SPARES_BAD)/logs/case_$$level.log tests/cases/spares_bad_layout.tcl > /dev/null || exit 1; \
		grep '^case:' $(SPARES_BAD)/logs/case_$$level.log; \
	done
	@status=0; $(foreach level,ecmp_bank ecmp_resolver,TARGETS_LEFS="$(TARGETS_LEFS)" RULES_LIBS="$(TARGETS_LIBS_ss)" \
		SPARES_LEVEL=$(level) SPARES_DEF=$(SPARES_BAD)/$(level).def SPARES_REPORT=$(SPARES_BAD)/spares_$(level).rpt \
		$(PNR_RUN) -log $(SPARES_BAD)/logs/spares_$(level).log scripts/check_spares.tcl > /dev/null && \
		{ echo "the spare-cell check passed the broken $(level)"; status=1; };) exit $$status
	@for level in ecmp_bank ecmp_resolver; do for rule in spare_count spare_ties; do \
		grep "^FAIL $$rule: $$level:" $(SPARES_BAD)/logs/spares_$$level.log || { echo "no failure of $$rule in $$level"; exit 1; }; \
	done; done
	@echo "the spare-cell check refused both broken levels, on the removed cluster and the floating input"

.PHONY: flat-timing skew slvt utilization channels rule-report layout-targets targets-bad clock-arrival spares spares-bad
