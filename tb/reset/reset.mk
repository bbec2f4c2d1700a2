# Four-state reset simulation of the RTL of both levels

ifndef SIM_RUN
include tools/tools.mk
endif

RESET_DIR ?= build/reset
RESET_TIMEOUT ?= 600

RESET_BANK_RTL := $(wildcard rtl/common/*.v) $(wildcard rtl/bank/*.v)
RESET_TOP_RTL := $(RESET_BANK_RTL) $(wildcard rtl/top/*.v)
RESET_MODELS := $(wildcard tb/models/*.v)

# run: $(1) run folder, $(2) sources, $(3) defines
reset_run = mkdir -p $(1) && printf '%s\n' $(3) tb/reset/reset_tb.sv $(2) $(RESET_MODELS) > $(1)/sim.f && \
	timeout $(RESET_TIMEOUT) $(call sim_files,$(1)/sim.f,reset_tb) > $(1)/sim.log 2>&1

# report and verdict of a run that must pass: $(1) run folder
define reset_verdict
	@sed -n '/^core outputs/,$$p' $(1)/sim.log
	@grep -q 'RESET FAIL' $(1)/sim.log && exit 1; tail -1 $(1)/sim.log | grep -qx 'RESET PASS'
endef

reset-sim: $(RESET_TOP_RTL) $(RESET_MODELS) tb/reset/reset_tb.sv
	$(call reset_run,$(RESET_DIR)/bank,$(RESET_BANK_RTL),) || { tail -30 $(RESET_DIR)/bank/sim.log; exit 1; }
	$(call reset_verdict,$(RESET_DIR)/bank)
	$(call reset_run,$(RESET_DIR)/top,$(RESET_TOP_RTL),+define+RESET_TOP) || { tail -30 $(RESET_DIR)/top/sim.log; exit 1; }
	$(call reset_verdict,$(RESET_DIR)/top)

# Both levels again, with the bank's input queue replaced by a copy in which
# head_loaded has lost its reset. Each run must fail on unknown outputs.
RESET_BAD := $(RESET_DIR)/bad
RESET_BAD_FILE := rtl/bank/ecmp_bank_input_queue.v
RESET_BAD_COPY := $(RESET_BAD)/$(notdir $(RESET_BAD_FILE))

reset-sim-bad: $(RESET_TOP_RTL) $(RESET_MODELS) tb/reset/reset_tb.sv
	@mkdir -p $(RESET_BAD)
	python3 tests/cases/reset_dropped.py $(RESET_BAD_FILE) $(RESET_BAD_COPY) head_loaded
	@if $(call reset_run,$(RESET_BAD)/bank,$(filter-out $(RESET_BAD_FILE),$(RESET_BANK_RTL)) $(RESET_BAD_COPY),); then \
		echo "the bank's reset simulation passed a register without reset"; exit 1; fi
	@if $(call reset_run,$(RESET_BAD)/top,$(filter-out $(RESET_BAD_FILE),$(RESET_TOP_RTL)) $(RESET_BAD_COPY),+define+RESET_TOP); then \
		echo "the top's reset simulation passed a register without reset"; exit 1; fi
	@for level in bank top; do \
		sed -n '/^core outputs/,/RESET FAIL/p' $(RESET_BAD)/$$level/sim.log | grep -v '^ERROR\|Time:'; \
		grep -q ' unknown in [1-9]' $(RESET_BAD)/$$level/sim.log || { tail -30 $(RESET_BAD)/$$level/sim.log; exit 1; }; \
	done
	@echo "both reset simulations refused the register without reset"

.PHONY: reset-sim reset-sim-bad
