# Scan shift simulation of the stitched netlists of both levels

ifndef SS_LIBS
include flow/flow.mk
endif

SCAN_DIR ?= build/scan
SCAN_TIMEOUT ?= 1800

# inputs, routed by default
# SCAN_STAGE = place shifts netlists written afresh from the placed
# databases. Either way the layouts are read as they stand: the flow's stage
# rules are not called from here.
SCAN_STAGE ?= final
ifeq ($(SCAN_STAGE),place)
SCAN_BANK_NETLIST ?= $(SCAN_DIR)/placed/ecmp_bank.v
SCAN_TOP_NETLIST ?= $(SCAN_DIR)/placed/ecmp_resolver.v
else
SCAN_BANK_NETLIST ?= build/ecmp_bank/final/ecmp_bank.v
SCAN_TOP_NETLIST ?= build/ecmp_resolver/final/ecmp_resolver.v
endif

# cell views
# The trace reads the Liberty views of every Vt. The kit has simulation
# models for RVT only, so the LVT and SLVT models are renamed copies of them.
SCAN_LIBERTY := $(filter-out %_FAKE.lib,$(wildcard $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
	$(MACRO_LIBS)
SCAN_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
	$(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_MODELS := $(SCAN_KIT_MODELS) $(SCAN_DIR)/models/cells_L.v $(SCAN_DIR)/models/cells_SL.v
SCAN_MEMORY_MODELS := $(MACROS:%=tb/models/%.v)
SCAN_SOURCES := tb/scan/scan_shift_tb.sv tb/scan/scan_chains.py $(SCAN_MODELS) $(SCAN_MEMORY_MODELS)

$(SCAN_DIR)/models/cells_%.v: $(SCAN_KIT_MODELS)
	@test -n "$(filter %_RVT_TT_201020.v,$(SCAN_KIT_MODELS))" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# placed netlist of a level, when SCAN_STAGE = place: $(1) level
scan_placed = $(if $(filter place,$(SCAN_STAGE)),\
	test -f build/$(1)/4_place.odb || { echo "no build/$(1)/4_place.odb"; exit 1; }; \
	mkdir -p $(SCAN_DIR)/placed/logs; \
	SCAN_LEFS="$($(1)_LEFS)" SCAN_LIBS="$(SS_LIBS) $($(1)_MACRO_LIBS)" SCAN_DB=build/$(1)/4_place.odb \
	SCAN_NETLIST=$(SCAN_DIR)/placed/$(1).v $(PNR_RUN) -log $(SCAN_DIR)/placed/logs/$(1).log \
	tb/scan/write_netlist.tcl > /dev/null || exit 1;)

# chain trace: $(1) run folder, $(2) module, $(3) netlists
scan_trace = mkdir -p $(1) && python3 tb/scan/scan_chains.py --top $(2) $(addprefix --netlist ,$(3)) \
	$(addprefix --liberty ,$(SCAN_LIBERTY)) --table $(1)/scan_chains.svh --report $(1)/chains.txt

# shift run: $(1) run folder, $(2) netlists, $(3) defines
scan_shift = printf '%s\n' +incdir+$(1) $(3) tb/scan/scan_shift_tb.sv $(2) $(SCAN_MEMORY_MODELS) \
	$(addprefix -v ,$(SCAN_MODELS)) > $(1)/sim.f && \
	timeout $(SCAN_TIMEOUT) $(call sim_files,$(1)/sim.f,scan_shift_tb) > $(1)/sim.log 2>&1

scan_inputs = for netlist in $(1); do test -f $$netlist || { echo "no netlist $$netlist"; exit 1; }; done

# $(1) target prefix, $(2) module, $(3) netlists, $(4) levels to write when placed, $(5) defines
define scan_level
$(1)-scan-sim: $(SCAN_SOURCES)
	@$$(foreach level,$(4),$$(call scan_placed,$$(level)))
	@$$(call scan_inputs,$(3))
	$$(call scan_trace,$(SCAN_DIR)/$(1),$(2),$(3))
	$$(call scan_shift,$(SCAN_DIR)/$(1),$(3),$(5)) || { tail -30 $(SCAN_DIR)/$(1)/sim.log; exit 1; }
	@sed -n '/^chain  length/,$$$$p' $(SCAN_DIR)/$(1)/sim.log
	@! grep -q 'SCAN FAIL' $(SCAN_DIR)/$(1)/sim.log && tail -1 $(SCAN_DIR)/$(1)/sim.log | grep -qx 'SCAN PASS'

.PHONY: $(1)-scan-sim
endef

$(eval $(call scan_level,bank,ecmp_bank,$(SCAN_BANK_NETLIST),ecmp_bank))
$(eval $(call scan_level,top,ecmp_resolver,$(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST),ecmp_bank ecmp_resolver,+define+SCAN_TOP))

# A bank netlist with one chain broken, made from the good one by a script in
# tests/cases. The trace must refuse it, and its shift must fail against the
# chains traced from the good netlist.
SCAN_BAD := $(SCAN_DIR)/bad
scan-sim-bad: $(SCAN_SOURCES) tests/cases/scan_broken_chain.py
	@$(call scan_placed,ecmp_bank)
	@$(call scan_inputs,$(SCAN_BANK_NETLIST))
	$(call scan_trace,$(SCAN_BAD),ecmp_bank,$(SCAN_BANK_NETLIST)) > /dev/null
	python3 tests/cases/scan_broken_chain.py $(SCAN_BANK_NETLIST) $(SCAN_BAD)/ecmp_bank.v
	@if $(call scan_trace,$(SCAN_BAD)/broken,ecmp_bank,$(SCAN_BAD)/ecmp_bank.v) > $(SCAN_BAD)/trace.log 2>&1; then \
		echo "the chain trace passed a broken chain"; exit 1; fi
	@grep 'SCAN TRACE FAIL: .* broken after' $(SCAN_BAD)/trace.log || { cat $(SCAN_BAD)/trace.log; exit 1; }
	@if $(call scan_shift,$(SCAN_BAD),$(SCAN_BAD)/ecmp_bank.v,); then \
		echo "the shift simulation passed a broken chain"; exit 1; fi
	@sed -n '/^chain  length/,$$p' $(SCAN_BAD)/sim.log
	@grep -q 'chains failed the shift' $(SCAN_BAD)/sim.log || { tail -30 $(SCAN_BAD)/sim.log; exit 1; }
	@echo "the trace and the shift simulation both refused the broken chain"

.PHONY: scan-sim-bad
