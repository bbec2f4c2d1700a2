# Top-level testbench in Verilator, run from the repository root

BENCH_DIR      ?= build/bench
BENCH_OBJ      := $(BENCH_DIR)/obj
BENCH_BIN      := $(BENCH_OBJ)/Vecmp_tb
BENCH_PERIOD   ?= 0.9
BENCH_SEED     ?= 1
BENCH_TESTS    := workload merge pmt_full reorder_full axi_error commands core_reset apb_reset \
                  bad_size order fill_burst random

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
