# Physical flow: synthesis, floorplan, power grid, placement and checks of
# both levels. Every stage writes a database and a DEF under build/LEVEL/.

ifndef SYNTH_RUN
include tools/tools.mk
endif

# kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

SS_LIBS := \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

MACROS := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# LVT buffers for the clock trees only; synthesis and repair keep to RVT
LVT_CELL_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
LVT_SS_LIBS := $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz

# The stock bars of the kit, scan flops and clock gates (placed by the flow or
# the RTL only), and the flops that have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

FF_LIBS := $(subst _SS_,_FF_,$(SS_LIBS))
TT_LIBS := $(subst _SS_,_TT_,$(SS_LIBS))

export FLOW_LIBS := $(SS_LIBS) $(LVT_SS_LIBS)
export FLOW_LIBS_ss := $(SS_LIBS) $(LVT_SS_LIBS)
export FLOW_LIBS_ff := $(FF_LIBS) $(subst _SS_,_FF_,$(LVT_SS_LIBS))
export FLOW_LIBS_tt := $(TT_LIBS) $(subst _SS_,_TT_,$(LVT_SS_LIBS))

# The layout stages also bar every LVT cell. The clock tree stage frees the
# tree's own cells while the tree is built (cts_tree_only_cells).
export FLOW_DONT_USE := $(DONT_USE) *_ASAP7_75t_L

# Stages from the clock tree on repair at both corners.
ROUTE_CORNERS := ss ff

# bank parameters
# Empty keeps the RTL's default, which the top's instances use too.
PMT_ENTRIES ?=

# sources
ecmp_bank_SOURCES = $(wildcard rtl/common/*.v) $(wildcard rtl/bank/*.v)
ecmp_bank_PARAMETERS = $(if $(PMT_ENTRIES),PMT_ENTRIES=$(PMT_ENTRIES))
ecmp_bank_BLACKBOXES =
ecmp_bank_MACRO_LIBS = $(MACRO_LIBS)
ecmp_bank_MACRO_LIBS_ss = $(MACRO_LIBS)
ecmp_bank_MACRO_LIBS_ff = $(MACRO_LIBS)
ecmp_bank_MACRO_LIBS_tt = $(MACRO_LIBS)
ecmp_bank_LEFS = $(TECH_LEF) $(CELL_LEF) $(LVT_CELL_LEF) $(MACRO_LEFS)
ecmp_bank_PICTURE_LAYERS = M5
ecmp_bank_PICTURE_WIDTH = 400

# The top sees the bank as a black box through its Liberty view, and places
# it by its abstract, both from the placed bank.
ecmp_resolver_SOURCES = $(wildcard rtl/common/*.v) $(wildcard rtl/top/*.v)
ecmp_resolver_PARAMETERS =
ecmp_resolver_BLACKBOXES =
# BANK_VIEWS=early takes the views of the placed bank, so that the top can be
# synthesized and placed before the bank is routed.
BANK_VIEWS ?= final
ifeq ($(BANK_VIEWS),early)
BANK_LEF := build/ecmp_bank/ecmp_bank.lef
BANK_LIB_ss := build/ecmp_bank/ecmp_bank.lib
BANK_LIB_ff := build/ecmp_bank/ecmp_bank.lib
BANK_LIB_tt := build/ecmp_bank/ecmp_bank.lib
else
BANK_LEF := build/ecmp_bank/final/ecmp_bank.lef
BANK_LIB_ss := build/ecmp_bank/final/ecmp_bank_ss.lib
BANK_LIB_ff := build/ecmp_bank/final/ecmp_bank_ff.lib
BANK_LIB_tt := build/ecmp_bank/final/ecmp_bank_tt.lib
endif
ecmp_resolver_MACRO_LIBS = $(BANK_LIB_ss)
ecmp_resolver_MACRO_LIBS_ss = $(BANK_LIB_ss)
ecmp_resolver_MACRO_LIBS_ff = $(BANK_LIB_ff)
ecmp_resolver_MACRO_LIBS_tt = $(BANK_LIB_tt)
ecmp_resolver_LEFS = $(TECH_LEF) $(CELL_LEF) $(LVT_CELL_LEF) $(BANK_LEF)
# Cells are drawn only at about 0.25 um a pixel or finer.
ecmp_resolver_PICTURE_LAYERS =
ecmp_resolver_PICTURE_WIDTH = 1200

# GDS merge, in KLayout
GDS_RUN = klayout -zz -r flow/common/gds.py

# layouts merged into each level's GDS; the memories have none in the kit
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
ecmp_bank_GDS = $(KIT_GDS)
ecmp_bank_GDS_EMPTY = fakeram* fakeregfile*
ecmp_resolver_GDS = $(KIT_GDS) build/ecmp_bank/final/ecmp_bank.gds
ecmp_resolver_GDS_EMPTY = fakeram* fakeregfile*

# constraints of the timing views: the flow's, without a driving cell
bank_VIEW_SDC = constraints/ecmp_bank_view.sdc constraints/ecmp_bank_clock.sdc constraints/ecmp_bank_ports.sdc
top_VIEW_SDC = constraints/ecmp_resolver_view.sdc constraints/ecmp_resolver_clock.sdc constraints/ecmp_resolver_ports.sdc

# level files that the common stage scripts source beyond floorplan.tcl,
# pins.tcl, layers.tcl, pdn.tcl and place.tcl
ecmp_resolver_FLOORPLAN_INPUTS = flow/top/outline.tcl flow/top/macro_placement.tcl flow/top/pin_places.tcl
ecmp_resolver_PDN_INPUTS = flow/top/outline.tcl flow/top/reserved_tracks.tcl flow/top/supply_rc.tcl
ecmp_resolver_PLACE_INPUTS = flow/top/pin_places.tcl

# M5 strap pitch of the top's grid in um; empty keeps the platform's 2.16.
export TOP_M5_PITCH ?=
ecmp_resolver_PDN_SETTINGS = $(TOP_M5_PITCH)

# Content stamps: a stage reruns only when the hash of its inputs or settings
# changes, whatever the files' dates say.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

FORCE:
.PHONY: FORCE

FLOW_COMMON := flow/common/util.tcl

# One set of stage rules for a level: $(1) target prefix, $(2) level, $(3) its flow folder.
define level_rules
$(1)_ENV = FLOW_LEVEL=$(2) FLOW_LEVEL_DIR=$(3) FLOW_BUILD=build/$(2) FLOW_SDC=constraints/$(2).sdc \
	FLOW_LEFS="$$($(2)_LEFS)" FLOW_MACRO_LIBS="$$($(2)_MACRO_LIBS)" \
	FLOW_MACRO_LIBS_ss="$$($(2)_MACRO_LIBS_ss)" FLOW_MACRO_LIBS_ff="$$($(2)_MACRO_LIBS_ff)" \
	FLOW_MACRO_LIBS_tt="$$($(2)_MACRO_LIBS_tt)"
$(1)_ROUTE_ENV = $$($(1)_ENV) FLOW_CORNERS="$$(ROUTE_CORNERS)"
$(1)_SDC = constraints/$(2).sdc constraints/$(2)_clock.sdc constraints/$(2)_ports.sdc /opt/signoff/sdc.tcl

build/$(2)/sources.f: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $$($(2)_SOURCES) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

build/$(2)/1_synth.sum: build/$(2)/sources.f $$($(2)_SOURCES) tools/synth.tcl $$($(1)_SDC) $$($(2)_MACRO_LIBS) FORCE
	$$(call content_stamp,$$($(2)_PARAMETERS) $$($(2)_BLACKBOXES) $$(DONT_USE) $$(THREADS))

build/$(2)/1_synth.v: build/$(2)/1_synth.sum
	@mkdir -p build/$(2)/logs
	SYNTH_TOP=$(2) SYNTH_OUT=build/$(2) SYNTH_SOURCES=build/$(2)/sources.f \
	SYNTH_SDC=constraints/$(2).sdc SYNTH_LIBS="$$(SS_LIBS)" SYNTH_MACRO_LIBS="$$($(2)_MACRO_LIBS)" \
	SYNTH_LEFS="$$(TECH_LEF) $$(CELL_LEF)" SYNTH_DONT_USE="$$(DONT_USE)" \
	SYNTH_BLACKBOXES="$$($(2)_BLACKBOXES)" SYNTH_PARAMETERS="$$($(2)_PARAMETERS)" \
	$$(SYNTH_RUN) > build/$(2)/logs/1_synth.log 2>&1 || { tail -30 build/$(2)/logs/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' build/$(2)/logs/1_synth.log || true

build/$(2)/2_floorplan.sum: build/$(2)/1_synth.v $$(FLOW_COMMON) flow/common/floorplan.tcl flow/common/scan_swap.tcl \
		$(3)/floorplan.tcl $(3)/pins.tcl $(3)/layers.tcl $$($(2)_FLOORPLAN_INPUTS) $$($(1)_SDC) \
		$$($(2)_MACRO_LIBS) $$($(2)_LEFS) FORCE
	$$(call content_stamp,$$(THREADS))

build/$(2)/2_floorplan.odb: build/$(2)/2_floorplan.sum
	@mkdir -p build/$(2)/logs
	$$($(1)_ENV) $$(PNR_RUN) -log build/$(2)/logs/2_floorplan.log flow/common/floorplan.tcl

build/$(2)/3_pdn.sum: build/$(2)/2_floorplan.odb $$(FLOW_COMMON) flow/common/pdn.tcl $(3)/pdn.tcl $$($(2)_PDN_INPUTS) FORCE
	$$(call content_stamp,$$(strip $$(THREADS) $$($(2)_PDN_SETTINGS)))

build/$(2)/3_pdn.odb: build/$(2)/3_pdn.sum
	$$($(1)_ENV) $$(PNR_RUN) -log build/$(2)/logs/3_pdn.log flow/common/pdn.tcl

build/$(2)/4_place.sum: build/$(2)/3_pdn.odb $$(FLOW_COMMON) flow/common/place.tcl flow/common/padding.tcl \
		flow/common/scan_stitch.tcl $(3)/place.tcl $(3)/pins.tcl $(3)/layers.tcl $$($(2)_PLACE_INPUTS) \
		$$($(1)_SDC) $$($(2)_MACRO_LIBS) FORCE
	$$(call content_stamp,$$(THREADS))

build/$(2)/4_place.odb: build/$(2)/4_place.sum
	$$($(1)_ENV) $$(PNR_RUN) -log build/$(2)/logs/4_place.log flow/common/place.tcl

# spare cells, after placement and before the clock tree
build/$(2)/4_spares.sum: build/$(2)/4_place.odb $$(FLOW_COMMON) flow/common/spares.tcl flow/common/spare_mix.tcl \
		flow/common/padding.tcl $(3)/spares.tcl $(3)/layers.tcl $$($(1)_SDC) FORCE
	$$(call content_stamp,$$(THREADS))

build/$(2)/4_spares.odb: build/$(2)/4_spares.sum
	$$($(1)_ENV) $$(PNR_RUN) -log build/$(2)/logs/4_spares.log flow/common/spares.tcl

build/$(2)/5_cts.sum: build/$(2)/4_spares.odb $$(FLOW_COMMON) flow/common/cts.tcl flow/common/padding.tcl \
		$(3)/cts.tcl $(3)/layers.tcl $$($(1)_SDC) $$($(2)_MACRO_LIBS_ff) FORCE
	$$(call content_stamp,$$(THREADS) $$(ROUTE_CORNERS))

build/$(2)/5_cts.odb: build/$(2)/5_cts.sum
	$$($(1)_ROUTE_ENV) $$(PNR_RUN) -log build/$(2)/logs/5_cts.log flow/common/cts.tcl

build/$(2)/6_route.sum: build/$(2)/5_cts.odb $$(FLOW_COMMON) flow/common/route.tcl flow/common/padding.tcl $$(FLOW_HOOKS)/clock_net_layers.tcl \
		$(3)/route.tcl $(3)/layers.tcl $$($(1)_SDC) FORCE
	$$(call content_stamp,$$(THREADS) $$(ROUTE_CORNERS))

build/$(2)/6_route.odb: build/$(2)/6_route.sum
	$$($(1)_ROUTE_ENV) $$(PNR_RUN) -log build/$(2)/logs/6_route.log flow/common/route.tcl

build/$(2)/6_eco.sum: build/$(2)/6_route.odb $$(FLOW_COMMON) flow/common/eco.tcl flow/common/padding.tcl \
		$(3)/route.tcl $(3)/layers.tcl $$($(1)_SDC) FORCE
	$$(call content_stamp,$$(THREADS) $$(ROUTE_CORNERS))

build/$(2)/6_eco.odb: build/$(2)/6_eco.sum
	$$($(1)_ROUTE_ENV) $$(PNR_RUN) -log build/$(2)/logs/6_eco.log flow/common/eco.tcl

build/$(2)/final.sum: build/$(2)/6_eco.odb $$(FLOW_COMMON) flow/common/final.tcl $$($(1)_SDC) FORCE
	$$(call content_stamp,$$(THREADS) $$(ROUTE_CORNERS))

build/$(2)/final/$(2).def build/$(2)/final/$(2).odb build/$(2)/final/$(2).v build/$(2)/final/$(2).spef build/$(2)/final/$(2).lef &: build/$(2)/final.sum
	$$($(1)_ROUTE_ENV) $$(PNR_RUN) -log build/$(2)/logs/7_final.log flow/common/final.tcl

build/$(2)/final/$(2).gds: build/$(2)/final/$(2).def flow/common/gds.py $$($(2)_GDS)
	$$(GDS_RUN) -rd def_file=$$< -rd out=$$@.tmp -rd lefs="$$($(2)_LEFS)" -rd gds="$$($(2)_GDS)" \
		-rd empty="$$($(2)_GDS_EMPTY)" > build/$(2)/logs/7_gds.log 2>&1 || { tail -20 build/$(2)/logs/7_gds.log; exit 1; }
	mv -f $$@.tmp $$@

# one timing view a corner, each in a session of its own
build/$(2)/final/$(2)_%.lib: build/$(2)/final/$(2).spef flow/common/views.tcl $$($(1)_VIEW_SDC)
	$$($(1)_ENV) FLOW_VIEW_CORNER=$$* FLOW_VIEW_SDC=$$(firstword $$($(1)_VIEW_SDC)) \
		$$(PNR_RUN) -log build/$(2)/logs/7_view_$$*.log flow/common/views.tcl

$(1)-final: build/$(2)/final/$(2).def build/$(2)/final/$(2).gds
$(1)-views: build/$(2)/final/$(2)_ss.lib build/$(2)/final/$(2)_tt.lib build/$(2)/final/$(2)_ff.lib \
	build/$(2)/final/$(2).lef

$(1)-synth: build/$(2)/1_synth.v
$(1)-cts: build/$(2)/5_cts.odb
$(1)-route: build/$(2)/6_route.odb
$(1)-eco: build/$(2)/6_eco.odb
$(1)-floorplan: build/$(2)/2_floorplan.odb
$(1)-pdn: build/$(2)/3_pdn.odb
$(1)-place: build/$(2)/4_place.odb
$(1)-spares: build/$(2)/4_spares.odb

# placed-design checks: constraints, macros and supplies
$(1)-check: build/$(2)/4_place.odb
	$$($(1)_ENV) FLOW_STAGE=4_place $$(PNR_RUN) -log build/$(2)/logs/4_check.log flow/common/check.tcl

# floorplan and scan targets
$(1)-check-floorplan: build/$(2)/4_place.odb
	$$($(1)_ENV) FLOW_CHECK_DB=build/$(2)/4_place.odb FLOW_CHECK_SETTINGS=$(3)/layers.tcl \
	$$(PNR_RUN) -log build/$(2)/logs/check_floorplan.log scripts/check_floorplan.tcl

# early abstract and timing model for the level above, written together
build/$(2)/abstract.sum: build/$(2)/4_place.odb $$(FLOW_COMMON) flow/common/abstract.tcl $$($(1)_SDC) FORCE
	$$(call content_stamp,$$(THREADS))

build/$(2)/$(2).lib build/$(2)/$(2).lef &: build/$(2)/abstract.sum
	$$($(1)_ENV) $$(PNR_RUN) -log build/$(2)/logs/abstract.log flow/common/abstract.tcl

$(1)-abstract: build/$(2)/$(2).lib

# layout picture, drawn by OpenROAD from the DEF
$(1)-picture: build/$(2)/4_place.odb
	$$($(1)_ENV) FLOW_PICTURE_DEF=build/$(2)/4_place.def FLOW_PICTURE=build/$(2)/4_place.png \
	FLOW_PICTURE_LAYERS="$$($(2)_PICTURE_LAYERS)" FLOW_PICTURE_WIDTH=$$($(2)_PICTURE_WIDTH) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl \
	> build/$(2)/logs/picture.log 2>&1 || (tail -20 build/$(2)/logs/picture.log; exit 1)
	@echo "picture: build/$(2)/4_place.png"

# picture of the routed level
$(1)-picture-final: build/$(2)/final/$(2).def
	$$($(1)_ENV) FLOW_PICTURE_DEF=build/$(2)/final/$(2).def FLOW_PICTURE=build/$(2)/final/$(2).png \
	FLOW_PICTURE_LAYERS="$$($(2)_PICTURE_LAYERS)" FLOW_PICTURE_WIDTH=$$($(2)_PICTURE_WIDTH) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl \
	> build/$(2)/logs/picture_final.log 2>&1 || (tail -20 build/$(2)/logs/picture_final.log; exit 1)
	@echo "picture: build/$(2)/final/$(2).png"

# picture of the routed level: cell density, wiring and the clock trunk
$(1)-picture-routed: build/$(2)/final/$(2).def flow/common/picture_routed.py
	python3 flow/common/picture_routed.py build/$(2)/final/$(2).def build/$(2)/final/$(2)_routed.png \
		$$($(2)_PICTURE_WIDTH) $$($(2)_LEFS) > build/$(2)/logs/picture_routed.log 2>&1 \
		|| (tail -20 build/$(2)/logs/picture_routed.log; exit 1)
	@echo "picture: build/$(2)/final/$(2)_routed.png"

# congestion picture: the cells over capacity after repair on global routes
$(1)-congestion-picture: build/$(2)/final/$(2).def
	python3 flow/common/congestion_picture.py build/$(2)/final/$(2).def \
		build/$(2)/reports/6_global_route_repaired.congestion.rpt build/$(2)/final/$(2)_congestion.png \
		$$($(2)_PICTURE_WIDTH) $$(filter-out $$(CELL_LEF) $$(TECH_LEF),$$($(2)_LEFS))

.PHONY: $(1)-congestion-picture $(1)-picture-routed $(1)-picture-final $(1)-final $(1)-views $(1)-cts $(1)-route $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-abstract $(1)-check $(1)-check-floorplan $(1)-picture
endef

$(eval $(call level_rules,bank,ecmp_bank,flow/bank))
$(eval $(call level_rules,top,ecmp_resolver,flow/top))

# trial global route of the placed top: overflow, channel usage and timing
build/ecmp_resolver/4_global_route.sum: build/ecmp_resolver/4_place.odb $(FLOW_COMMON) flow/top/global_route.tcl \
		flow/top/channel_usage.tcl flow/top/layers.tcl $(top_SDC) $(ecmp_resolver_MACRO_LIBS) FORCE
	$(call content_stamp,$(THREADS))

build/ecmp_resolver/4_global_route.odb: build/ecmp_resolver/4_global_route.sum
	$(top_ENV) $(PNR_RUN) -log build/ecmp_resolver/logs/4_global_route.log flow/top/global_route.tcl

top-global-route: build/ecmp_resolver/4_global_route.odb

.PHONY: top-global-route

# generic stage names for LEVEL=ecmp_bank or LEVEL=ecmp_resolver
LEVEL ?= ecmp_bank
LEVEL_PREFIX = $(if $(filter ecmp_resolver,$(LEVEL)),top,bank)
flow-%: $(LEVEL_PREFIX)-%
	@true

# Both checks must refuse a placed bank with a fault for each of their rules.
# The broken copy is made from the good one by a script in tests/cases.
BAD_CASE := build/ecmp_bank/bad
bank-check-bad: build/ecmp_bank/4_place.odb
	@mkdir -p $(BAD_CASE)/logs
	$(bank_ENV) FLOW_CASE_IN=build/ecmp_bank/4_place.odb FLOW_CASE_OUT=$(BAD_CASE)/4_place.odb \
	$(PNR_RUN) -log $(BAD_CASE)/logs/make_case.log tests/cases/bank_bad_layout.tcl
	@if $(bank_ENV) FLOW_BUILD=$(BAD_CASE) FLOW_SDC=tests/cases/bank_bad.sdc FLOW_STAGE=4_place \
		$(PNR_RUN) -log $(BAD_CASE)/logs/check.log flow/common/check.tcl; then \
		echo "the placement check passed a broken layout"; exit 1; fi
	@if $(bank_ENV) FLOW_CHECK_DB=$(BAD_CASE)/4_place.odb FLOW_CHECK_SETTINGS=tests/cases/bank_bad_layers.tcl \
		$(PNR_RUN) -log $(BAD_CASE)/logs/check_floorplan.log scripts/check_floorplan.tcl; then \
		echo "the floorplan check passed a broken layout"; exit 1; fi
	@for rule in sdc_match constrained macro_overlap supply_pin; do \
		grep -q "^FAIL $$rule:" $(BAD_CASE)/logs/check.log || { echo "placement check: no failure of $$rule"; exit 1; }; done
	@for rule in utilization macro_orientation macro_keepout pin_edge signal_layers clock_layers padding scan_flops scan_chains; do \
		grep -q "^FAIL $$rule:" $(BAD_CASE)/logs/check_floorplan.log || { echo "floorplan check: no failure of $$rule"; exit 1; }; done
	@echo "both checks refused the broken layout, rule by rule"

# The same for the placed top, with the faults that its own targets add: a
# bank in the notch, a pin on a notch edge, a bank turned north, reserved
# tracks given up and scan chains that mix clocks, end on a synchronizer or
# skip a bank.
TOP_BAD_CASE := build/ecmp_resolver/bad
top-check-bad: build/ecmp_resolver/4_place.odb
	@mkdir -p $(TOP_BAD_CASE)/logs
	$(top_ENV) FLOW_CASE_IN=build/ecmp_resolver/4_place.odb FLOW_CASE_OUT=$(TOP_BAD_CASE)/4_place.odb \
	$(PNR_RUN) -log $(TOP_BAD_CASE)/logs/make_case.log tests/cases/top_bad_layout.tcl
	@if $(top_ENV) FLOW_BUILD=$(TOP_BAD_CASE) FLOW_SDC=tests/cases/top_bad.sdc FLOW_STAGE=4_place \
		$(PNR_RUN) -log $(TOP_BAD_CASE)/logs/check.log flow/common/check.tcl; then \
		echo "the placement check passed a broken layout"; exit 1; fi
	@if $(top_ENV) FLOW_CHECK_DB=$(TOP_BAD_CASE)/4_place.odb FLOW_CHECK_SETTINGS=tests/cases/top_bad_layers.tcl \
		$(PNR_RUN) -log $(TOP_BAD_CASE)/logs/check_floorplan.log scripts/check_floorplan.tcl; then \
		echo "the floorplan check passed a broken layout"; exit 1; fi
	@for rule in sdc_match constrained macro_inside macro_overlap supply_pin; do \
		grep -q "^FAIL $$rule:" $(TOP_BAD_CASE)/logs/check.log || { echo "placement check: no failure of $$rule"; exit 1; }; done
	@for rule in macro_orientation macro_keepout pin_edge reserved_tracks signal_layers clock_layers padding \
		scan_flops scan_chains scan_clocks scan_chain_end macro_chains; do \
		grep -q "^FAIL $$rule:" $(TOP_BAD_CASE)/logs/check_floorplan.log || { echo "floorplan check: no failure of $$rule"; exit 1; }; done
	@echo "both checks refused the broken top, rule by rule"

# equivalence of the placed bank with its RTL, in functional mode: scan_en
# held at 0, the scan outputs taken off both sides, and a reset to start from
bank-equiv: build/ecmp_bank/4_place.odb build/ecmp_bank/sources.f
	$(bank_ENV) $(PNR_RUN) -log build/ecmp_bank/logs/equiv_netlist.log flow/common/equiv_netlist.tcl
	EQUIV_PARAMETERS="$(ecmp_bank_PARAMETERS)" EQUIV_CONSTANTS="scan_en: 0" EQUIV_RESET="rst_n: 0" \
	EQUIV_REMOVED_PORTS="scan_out" $(EQUIV_RUN) build/ecmp_bank/equiv ecmp_bank build/ecmp_bank/sources.f \
		build/ecmp_bank/4_place.equiv.v build/ecmp_bank/stages -- $(SS_LIBS) $(MACRO_LIBS)

.PHONY: bank-check-bad top-check-bad bank-equiv
