# Protocol models: make -f model/model.mk model (from the repository root)

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 900
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_RUMUR_FLAGS := --deadlock-detection stuttering

# One thread explores breadth first, so every counterexample is a shortest
# one and the same on every run.
MODEL_MUTANT_THREADS ?= 1

.PHONY: model model-designs model-mutants model-variant

model: model-designs model-mutants


# Designs: each must finish without an error

model-designs: $(MODEL_BUILD)/protocol.log $(MODEL_BUILD)/bank_pipeline.log

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	grep -q 'No error found' $@.run
	mv $@.run $@
	@grep -A2 'State Space Explored' $@ | tail -n 1

# The runs take four threads each, so they go one after the other.
$(MODEL_BUILD)/bank_pipeline.log: | $(MODEL_BUILD)/protocol.log


# Mutants: each switch setting must make its model fail with the given error.
# An entry is model:SWITCH=VALUE[,SWITCH=VALUE]:expected error, with dots
# for the spaces of the expected text.

MODEL_MUTANTS := \
	protocol:CORE_BUSY_IN_RESET=0:request.rose.again \
	protocol:CORE_BUSY_IN_RESET=0,CORE_REQUEST_CHECK=0:acknowledge.taken.for.a.command \
	protocol:APB_BUSY_RESET=0:request.rose.again \
	protocol:REFETCH_BEATS_ERROR=0:stale.member \
	protocol:FLAG_ISSUED=0:stale.member \
	protocol:SLAVE_RESET_WITH_CORE=0:two.reads.outstanding \
	protocol:ALL_BANKS_DONE=0:inv_done.while.the.core \
	protocol:DONE_FROM_EVERY_BANK=0:deadlock \
	protocol:CORE_FASTER_THAN_APB=0:request.rose.again \
	bank_pipeline:DRAIN_GAP=1:stage.3.and.the.drain \
	bank_pipeline:REQUEST_IN_FILL_CYCLE=1:share.the.memory.port \
	bank_pipeline:ADMIT_DURING_DRAIN=1:entry.that.is.draining \
	bank_pipeline:SEARCH_IN_FILL_CYCLE=0:one.live.PMT.entry.per.slice \
	bank_pipeline:PMT_GUARD_COUNTS_STAGE_1=0:no.free.PMT.entry \
	bank_pipeline:REFETCH_BEATS_ERROR=0:stale.member \
	bank_pipeline:FLAG_ISSUED=0:stale.member \
	bank_pipeline:FILL_CREDIT=0:fill.buffer.is.full \
	bank_pipeline:INSTALL_DURING_DRAIN=1:second.drain \
	bank_pipeline:CREDIT_AFTER_DISCARD=0:deadlock \
	bank_pipeline:HIT_IN_BOTH_WAYS=0:valid.in.at.most.one.way \
	bank_pipeline:LEAVE_FROM_HEAD=0:out.of.arrival.order \
	bank_pipeline:BAD_SKIPS_LOOKUP=0:without.status.1 \
	bank_pipeline:KEY_COMPARE_FULL=0:from.another.slice

model_comma := ,
model_empty :=
model_space := $(model_empty) $(model_empty)
model_field = $(word $(2),$(subst :, ,$(1)))
model_switches = $(subst $(model_comma), ,$(1))
model_switch_name = $(word 1,$(subst =, ,$(1)))
model_switch_value = $(word 2,$(subst =, ,$(1)))
model_sed = $(foreach s,$(call model_switches,$(1)),\
	-e 's/^  $(call model_switch_name,$(s)): [0-9]*;/  $(call model_switch_name,$(s)): $(call model_switch_value,$(s));/')
model_grep = $(foreach s,$(call model_switches,$(1)),\
	grep -q '^  $(call model_switch_name,$(s)): $(call model_switch_value,$(s));' $(2) &&) true
model_mutant_log = $(MODEL_BUILD)/mutants/$(1)-$(subst =,-,$(subst $(model_comma),_,$(2))).log

model_previous := $(MODEL_BUILD)/bank_pipeline.log

define model_mutant
MODEL_MUTANT_LOGS += $(call model_mutant_log,$(1),$(2))
$(call model_mutant_log,$(1),$(2)): model/$(1).m | $(model_previous)
	@mkdir -p $$(@D)
	sed $(call model_sed,$(2)) $$< > $$(@:.log=.m)
	$(call model_grep,$(2),$$(@:.log=.m))
	$(RUMUR) --threads $(MODEL_MUTANT_THREADS) $(MODEL_RUMUR_FLAGS) --output $$(@:.log=.c) $$(@:.log=.m)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$(@:.log=.bin) $$(@:.log=.c) -lpthread
	! timeout $(MODEL_TIMEOUT) $$(@:.log=.bin) > $$@.run 2>&1
	grep -A2 'error trace for the error' $$@.run | grep -q '$(3)' || { tail -n 40 $$@.run; exit 1; }
	mv $$@.run $$@
	@echo "$(1) $(2): $(subst .,$(model_space),$(3))"
model_previous := $(call model_mutant_log,$(1),$(2))
endef

$(foreach m,$(MODEL_MUTANTS),$(eval $(call model_mutant,$(call model_field,$(m),1),$(call model_field,$(m),2),$(call model_field,$(m),3))))

model-mutants: $(MODEL_MUTANT_LOGS)


# One switch setting that must pass, for experiments:
# make -f model/model.mk model-variant MODEL=bank_pipeline SWITCHES=HOLD_FILL_IN_COMMAND=0

model-variant:
	@test -n "$(MODEL)" -a -n "$(SWITCHES)" || { echo "set MODEL and SWITCHES"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/variants
	sed $(call model_sed,$(SWITCHES)) model/$(MODEL).m > $(MODEL_BUILD)/variants/$(MODEL).m
	$(call model_grep,$(SWITCHES),$(MODEL_BUILD)/variants/$(MODEL).m)
	$(RUMUR) --threads $(MODEL_THREADS) $(MODEL_RUMUR_FLAGS) --output $(MODEL_BUILD)/variants/$(MODEL).c $(MODEL_BUILD)/variants/$(MODEL).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/variants/$(MODEL).bin $(MODEL_BUILD)/variants/$(MODEL).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/variants/$(MODEL).bin > $(MODEL_BUILD)/variants/$(MODEL).log 2>&1
	grep -q 'No error found' $(MODEL_BUILD)/variants/$(MODEL).log
	@grep -A2 'State Space Explored' $(MODEL_BUILD)/variants/$(MODEL).log | tail -n 1
