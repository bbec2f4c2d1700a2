# Top-level testbench in Verilator, run from the repository root

BENCH_DIR      ?= build/bench
BENCH_OBJ      := $(BENCH_DIR)/obj
BENCH_BIN      := $(BENCH_OBJ)/Vecmp_tb
BENCH_PERIOD   ?= 0.9
BENCH_SEED     ?= 1
BENCH_TESTS    := workload merge pmt_full reorder_full axi_error commands core_reset apb_reset \
                  bad_size order fill_burst random miss_latency

BENCH_RTL      ?= $(wildcard rtl/common/*.v) $(wildcard rtl/bank/*.v) $(wildcard rtl/top/*.v)
BENCH_MODELS   := $(wildcard tb/models/*.v)
BENCH_SOURCES  := tb/ecmp_ref_model.sv tb/ecmp_scoreboard.sv tb/ecmp_lane_driver.sv \
                  tb/ecmp_axi_memory.sv tb/ecmp_apb_master.sv tb/ecmp_tb.sv

.PHONY: bench-build bench-run bench-all

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	mkdir -p $(BENCH_OBJ)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ecmp_tb \
	    --Mdir $(BENCH_OBJ) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || (tail -40 $(BENCH_DIR)/build.log; false)

bench-build: $(BENCH_BIN)

# TEST names one run; random takes +seed from BENCH_SEED
bench-run: $(BENCH_BIN)
	@test -n "$(TEST)" || (echo "set TEST to one of: $(BENCH_TESTS)"; false)
	$(BENCH_BIN) +test=$(TEST) $(if $(filter random,$(TEST)),+seed=$(BENCH_SEED)) +period_ns=$(BENCH_PERIOD) \
	    | tee $(BENCH_DIR)/$(TEST).log | tail -25
	@grep -v '^- ' $(BENCH_DIR)/$(TEST).log | tail -1 | grep -qx 'BENCH PASS'

bench-all: $(BENCH_BIN)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	    extra=""; if [ $$test = random ]; then extra="+seed=$(BENCH_SEED)"; fi; \
	    start=$$(date +%s.%N); \
	    $(BENCH_BIN) +test=$$test $$extra +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$test.log 2>&1; \
	    end=$$(date +%s.%N); \
	    result=$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -1); \
	    if [ "$$result" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/$$test.log; then \
	        result="BENCH FAIL"; failed=1; fi; \
	    printf '%-14s %-11s %6.2f s\n' $$test "$$result" $$(awk "BEGIN{print $$end - $$start}"); \
	done; \
	test $$failed = 0

# Bad inputs that the bench must refuse. A run passes the bad case only if
# it ends in BENCH FAIL with the expected message.
# $(1) binary, $(2) plusargs, $(3) log, $(4) part of the expected message
bench_refuses = timeout 120 $(1) $(2) +period_ns=$(BENCH_PERIOD) > $(3) 2>&1; \
	if grep -qx 'BENCH FAIL' $(3) && grep -q -- '$(4)' $(3); then grep -m1 -- '$(4)' $(3); \
	else echo "the bench did not refuse $(2)"; tail -5 $(3); exit 1; fi

BENCH_BAD := $(BENCH_DIR)/bad

# Latency bounds one cycle under the figures that the design gives
bench-latency-bad: $(BENCH_BIN)
	@mkdir -p $(BENCH_BAD)
	@$(call bench_refuses,$(BENCH_BIN),+test=miss_latency +miss_ar_cycles_max=17,$(BENCH_BAD)/miss_ar.log,from its request to its AR)
	@$(call bench_refuses,$(BENCH_BIN),+test=miss_latency +r_result_cycles_max=14,$(BENCH_BAD)/r_result.log,from its R beat to its result)
	@echo "the bench refused both latency bounds"

# The R channel's checks meet a memory that changes a beat under a low
# RREADY, sends a beat twice or loses one, minimums of backpressure above
# what the stimulus reaches, and an R queue whose RREADY falls one entry
# early, which slows a stream.
BENCH_BAD_RTL := $(BENCH_BAD)/rtl/ecmp_fill_router.v
BENCH_BAD_BIN := $(BENCH_BAD)/obj/Vecmp_tb

$(BENCH_BAD_RTL): rtl/top/ecmp_fill_router.v
	@mkdir -p $(dir $@)
	sed 's/m_axi_rready <= count_ahead < DEPTH;/m_axi_rready <= count_ahead < DEPTH - 1;/' $< > $@
	@! cmp -s $< $@ || { echo "no RREADY update found in $<"; rm $@; exit 1; }

$(BENCH_BAD_BIN): $(BENCH_RTL) $(BENCH_BAD_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	mkdir -p $(BENCH_BAD)/obj
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ecmp_tb \
	    --Mdir $(BENCH_BAD)/obj $(filter-out rtl/top/ecmp_fill_router.v,$(BENCH_RTL)) $(BENCH_BAD_RTL) \
	    $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_BAD)/build.log 2>&1 \
	    || (tail -40 $(BENCH_BAD)/build.log; false)

bench-r-channel-bad: $(BENCH_BIN) $(BENCH_BAD_BIN)
	@mkdir -p $(BENCH_BAD)
	@$(call bench_refuses,$(BENCH_BIN),+test=fill_burst +memory_fault=unstable,$(BENCH_BAD)/unstable.log,R beat changed before RREADY)
	@$(call bench_refuses,$(BENCH_BIN),+test=fill_burst +memory_fault=duplicate,$(BENCH_BAD)/duplicate.log,for no outstanding read)
	@$(call bench_refuses,$(BENCH_BIN),+test=fill_burst +memory_fault=drop,$(BENCH_BAD)/drop.log,requests outstanding)
	@$(call bench_refuses,$(BENCH_BIN),+test=fill_burst +r_stall_cycles_min=1000,$(BENCH_BAD)/stall.log,behind a busy bank)
	@$(call bench_refuses,$(BENCH_BIN),+test=fill_burst +r_dips_min=1000,$(BENCH_BAD)/dips.log,for a single cycle between two beats)
	@$(call bench_refuses,$(BENCH_BAD_BIN),+test=fill_burst,$(BENCH_BAD)/early_rready.log,in a stream to eight idle banks)
	@echo "the bench refused every broken R channel"

.PHONY: bench-latency-bad bench-r-channel-bad
