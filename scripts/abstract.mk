# The top's abstract for the chip, with the reserved M7 groups left open and
# every layer kept out of the notch, and its check. The check prints a PASS or
# FAIL line for each rule and exits 1 on any failure. Logs go to build/abstract.

ifndef SS_LIBS
include flow/flow.mk
endif

ABSTRACT_OUT ?= build/abstract
ABSTRACT_LEVEL ?= build/ecmp_resolver/final
ABSTRACT_LEF ?= $(ABSTRACT_LEVEL)/ecmp_resolver.lef
ABSTRACT_DEF ?= $(ABSTRACT_LEVEL)/ecmp_resolver.def
# The chip's abstract stays out of the final folder: the GDS merge reads every
# LEF beside the DEF, and two abstracts of one macro stop it.
ABSTRACT_CHIP_LEF ?= build/ecmp_resolver/chip/ecmp_resolver_chip.lef
# The bump layer above M9, on which the top draws nothing, stays free for the
# chip's bumps over the top's M9 supply pins.
ABSTRACT_FREE_LAYERS := Pad

# The groups are read from the top's floorplan script, which reserves them.
# An empty value makes both scripts stop with an error.
reserved_setting = $(shell awk '$$1 == "set" && $$2 == "$(1)" {print $$3}' flow/top/reserved_tracks.tcl)
ABSTRACT_GROUP := $(call reserved_setting,reserved_group)
ABSTRACT_PERIOD := $(call reserved_setting,reserved_period)
abstract_rules = --tech $(TECH_LEF) --layer M7 --group "$(ABSTRACT_GROUP)" --period "$(ABSTRACT_PERIOD)"

# A run of the check: $(1) log name, $(2) abstract, $(3) DEF. Only the result
# lines are shown, and the exit code is kept in $$code.
abstract_check = python3 scripts/check_abstract.py --lef $(2) --def $(3) $(abstract_rules) > $(ABSTRACT_OUT)/$(1).log 2>&1; \
	code=$$?; grep -E '^(PASS|FAIL|note)' $(ABSTRACT_OUT)/$(1).log;

# The chip's abstract is written afresh on every call from the top's final
# views as they stand, so the flow's stage rules are never started from here.
# The router's own abstract stays as it was written.
$(ABSTRACT_CHIP_LEF): FORCE
	@for file in $(ABSTRACT_LEF) $(ABSTRACT_DEF); do \
		test -f $$file || { echo "no $$file: the top has no final views"; exit 1; }; done
	@mkdir -p $(@D)
	python3 flow/top/abstract_tracks.py --lef $(ABSTRACT_LEF) --def $(ABSTRACT_DEF) $(abstract_rules) \
		--free $(ABSTRACT_FREE_LAYERS) --out $@

abstract-check: $(ABSTRACT_CHIP_LEF)
	@mkdir -p $(ABSTRACT_OUT)
	@$(call abstract_check,ecmp_resolver,$(ABSTRACT_CHIP_LEF),$(ABSTRACT_DEF)) exit $$code

# Every rule must fail on the broken case in tests/cases, whose abstract blocks
# a group, leaves a track open, reaches over the notch on M6, M7 and M8 and
# gives the whole box as its outline ahead of the other layers, and whose DEF
# has metal beside the groups and a blockage off them. The check must also
# refuse an abstract without an M7 obstruction, a missing one and a pin in the
# notch, which the script must refuse too. The broken abstract rewritten by the
# script must then pass the abstract's own rules.
ABSTRACT_BAD := $(ABSTRACT_OUT)/bad
ABSTRACT_BAD_RULES := blocked open outline notch overlap pattern clearance
ABSTRACT_OWN_RULES := blocked open outline notch overlap
abstract_case := tests/cases/abstract_blocked

abstract-check-bad: override ABSTRACT_OUT := $(ABSTRACT_BAD)
abstract-check-bad:
	@rm -rf $(ABSTRACT_BAD) && mkdir -p $(ABSTRACT_BAD)
	@$(call abstract_check,blocked,$(abstract_case).lef,$(abstract_case).def) \
		if [ $$code -ne 1 ]; then echo "the abstract check passed a broken abstract"; exit 1; fi
	@for rule in $(ABSTRACT_BAD_RULES); do \
		grep -q "^FAIL $$rule:" $(ABSTRACT_BAD)/blocked.log || { echo "no failure of $$rule on the broken case"; exit 1; }; done
	@$(call abstract_check,no_m7,tests/cases/abstract_no_m7.lef,$(abstract_case).def) \
		if [ $$code -ne 1 ] || ! grep -q "^FAIL inputs: .*no M7 obstruction" $(ABSTRACT_BAD)/no_m7.log; then \
		echo "no failure on an abstract without an M7 obstruction"; exit 1; fi
	@$(call abstract_check,missing,$(ABSTRACT_BAD)/missing.lef,$(abstract_case).def) \
		if [ $$code -ne 1 ] || ! grep -q "^FAIL inputs: .*cannot be read" $(ABSTRACT_BAD)/missing.log; then \
		echo "no failure on a missing abstract"; exit 1; fi
	@$(call abstract_check,notch_pin,tests/cases/abstract_notch_pin.lef,$(abstract_case).def) \
		if [ $$code -ne 1 ] || ! grep -q "^FAIL notch: .* pin b " $(ABSTRACT_BAD)/notch_pin.log; then \
		echo "no failure on a pin in the notch"; exit 1; fi
	@if python3 flow/top/abstract_tracks.py --lef tests/cases/abstract_notch_pin.lef --def $(abstract_case).def \
		$(abstract_rules) --out $(ABSTRACT_BAD)/notch_pin.lef > $(ABSTRACT_BAD)/notch_pin_rewrite.log 2>&1 \
		|| ! grep -q "pin shape .* reaches outside the die" $(ABSTRACT_BAD)/notch_pin_rewrite.log; then \
		echo "the script rewrote an abstract with a pin in the notch"; exit 1; fi
	@grep abstract_tracks: $(ABSTRACT_BAD)/notch_pin_rewrite.log
	@python3 flow/top/abstract_tracks.py --lef $(abstract_case).lef --def $(abstract_case).def $(abstract_rules) \
		--out $(ABSTRACT_BAD)/rewritten.lef > $(ABSTRACT_BAD)/rewrite.log || { cat $(ABSTRACT_BAD)/rewrite.log; exit 1; }
	@$(call abstract_check,rewritten,$(ABSTRACT_BAD)/rewritten.lef,$(abstract_case).def) \
		for rule in $(ABSTRACT_OWN_RULES); do \
		grep -q "^PASS $$rule:" $(ABSTRACT_BAD)/rewritten.log || { echo "the rewritten case still fails $$rule"; exit 1; }; done
	@echo "the abstract check refused every broken input, rule by rule"

.PHONY: abstract-check abstract-check-bad
