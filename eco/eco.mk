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
