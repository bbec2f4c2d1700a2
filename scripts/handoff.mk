# Stand-alone constraints for chip integration: one file a level, mode and
# corner, written from the routed level, with the port delays counted from
# the clock ports. They source nothing, unlike the mode constraints.

ifndef SS_LIBS
include flow/flow.mk
endif

HANDOFF_SDC_OUT ?= build/handoff_sdc
HANDOFF_SDC_WORK ?= build/handoff_sdc_check
# routed views of each level: LEVEL.def and LEVEL.spef
HANDOFF_SDC_FINAL_ecmp_bank ?= build/ecmp_bank/final
HANDOFF_SDC_FINAL_ecmp_resolver ?= build/ecmp_resolver/final
HANDOFF_SDC_LEVELS := ecmp_bank ecmp_resolver
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNERS := ss tt ff

handoff_sdc_names = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(1)/$(1)_$(mode)_$(corner)))
HANDOFF_SDC_NAMES := $(foreach level,$(HANDOFF_SDC_LEVELS),$(call handoff_sdc_names,$(level)))
HANDOFF_SDC_FILES := $(HANDOFF_SDC_NAMES:%=$(HANDOFF_SDC_OUT)/%.sdc)
HANDOFF_SDC_CHECKS := $(HANDOFF_SDC_NAMES:%=handoff-sdc-check/%)

# A session's environment: $(1) level, $(2) MODE_CORNER
handoff_sdc_env = $($(if $(filter ecmp_resolver,$(1)),top,bank)_ENV) HANDOFF_FINAL=$(HANDOFF_SDC_FINAL_$(1)) \
	HANDOFF_MODE=$(word 1,$(subst _, ,$(2))) HANDOFF_CORNER=$(word 2,$(subst _, ,$(2)))

# one file a session: $(1) level, $(2) the views that the level links
define handoff_sdc_rules
$(HANDOFF_SDC_OUT)/$(1)/$(1)_%.sdc: $(HANDOFF_SDC_FINAL_$(1))/$(1).def $(HANDOFF_SDC_FINAL_$(1))/$(1).spef scripts/handoff_sdc.tcl \
		constraints/$(1)_func.sdc constraints/$(1)_shift.sdc constraints/$(1)_clock.sdc constraints/$(1)_ports.sdc \
		/opt/signoff/sdc.tcl $(2)
	@mkdir -p $(HANDOFF_SDC_WORK)/logs
	$$(call handoff_sdc_env,$(1),$$*) HANDOFF_STEP=write HANDOFF_SDC=$$@ \
		$$(PNR_RUN) -log $(HANDOFF_SDC_WORK)/logs/$(1)_$$*.log scripts/handoff_sdc.tcl > /dev/null \
		|| { grep -E '^(FAIL|Error)' $(HANDOFF_SDC_WORK)/logs/$(1)_$$*.log; exit 1; }
endef

$(eval $(call handoff_sdc_rules,ecmp_bank,$(ecmp_bank_MACRO_LIBS)))
$(eval $(call handoff_sdc_rules,ecmp_resolver,$(BANK_LIB_ss) $(BANK_LIB_tt) $(BANK_LIB_ff) $(BANK_LEF)))

handoff-sdc: $(HANDOFF_SDC_FILES)

# check
# The mode constraints are timed as sign-off times them, then the file alone
# in a fresh session, and the two must agree to 0.1 ps on every port and on
# the worst setup and hold slack: $(1) level, $(2) MODE_CORNER, $(3) work
# folder, $(4) the file.
handoff_sdc_reference = $(call handoff_sdc_env,$(1),$(2)) HANDOFF_STEP=reference HANDOFF_SUMMARY=$(3)/reference.txt \
	$(PNR_RUN) -log $(3)/reference.log scripts/handoff_sdc.tcl > /dev/null \
	|| { grep -E '^(FAIL|Error)' $(3)/reference.log; exit 1; }

handoff_sdc_compare = $(call handoff_sdc_env,$(1),$(2)) HANDOFF_STEP=check HANDOFF_SDC=$(4) \
	HANDOFF_REFERENCE=$(3)/reference.txt HANDOFF_SUMMARY=$(3)/check.txt \
	$(PNR_RUN) -log $(3)/check.log scripts/handoff_sdc.tcl > /dev/null

# A run passes only on exit 0 with its closing line.
handoff_sdc_passed = grep -q '^stand-alone constraints checked for .*: passed$$' $(1)/check.log

$(HANDOFF_SDC_CHECKS): handoff-sdc-check/%: $(HANDOFF_SDC_OUT)/%.sdc
	@rm -rf $(HANDOFF_SDC_WORK)/$* && mkdir -p $(HANDOFF_SDC_WORK)/$*
	@$(call handoff_sdc_reference,$(*D),$(patsubst $(*D)_%,%,$(*F)),$(HANDOFF_SDC_WORK)/$*)
	@$(call handoff_sdc_compare,$(*D),$(patsubst $(*D)_%,%,$(*F)),$(HANDOFF_SDC_WORK)/$*,$<); \
		code=$$?; grep -E '^(FAIL|Error|stand-alone constraints checked)' $(HANDOFF_SDC_WORK)/$*/check.log; \
		test $$code -eq 0 && $(call handoff_sdc_passed,$(HANDOFF_SDC_WORK)/$*)

handoff-sdc-check: $(HANDOFF_SDC_CHECKS)
	@echo "every stand-alone constraint file times as its mode constraints do"

# The check must refuse broken copies of the bank's functional file at SS,
# made by a script in tests/cases and named after the rule that must fail,
# a path that does not exist, and the mode file itself, which sources the
# port-budget script.
HANDOFF_SDC_BAD := $(HANDOFF_SDC_WORK)/bad
HANDOFF_SDC_BAD_GOOD := $(HANDOFF_SDC_OUT)/ecmp_bank/ecmp_bank_func_ss.sdc
HANDOFF_SDC_BAD_CASES := port_slack:$(HANDOFF_SDC_BAD)/port_slack.sdc ports:$(HANDOFF_SDC_BAD)/ports.sdc \
	budget_script:$(HANDOFF_SDC_BAD)/budget_script.sdc file:$(HANDOFF_SDC_BAD)/absent.sdc budget_script:constraints/ecmp_bank_func.sdc

handoff-sdc-check-bad: $(HANDOFF_SDC_BAD_GOOD)
	@rm -rf $(HANDOFF_SDC_BAD) && mkdir -p $(HANDOFF_SDC_BAD)
	@tclsh tests/cases/handoff_bad_sdc.tcl $< $(HANDOFF_SDC_BAD) req_valid inv_done
	@$(call handoff_sdc_reference,ecmp_bank,func_ss,$(HANDOFF_SDC_BAD))
	@$(call handoff_sdc_compare,ecmp_bank,func_ss,$(HANDOFF_SDC_BAD),$<) \
		|| { echo "the check refused the good file"; grep -E '^(FAIL|Error)' $(HANDOFF_SDC_BAD)/check.log; exit 1; }
	@for case in $(HANDOFF_SDC_BAD_CASES); do \
		rule=$${case%%:*}; file=$${case#*:}; \
		if $(call handoff_sdc_compare,ecmp_bank,func_ss,$(HANDOFF_SDC_BAD),$$file); then \
			echo "the check passed $$file"; exit 1; fi; \
		grep -E '^FAIL' $(HANDOFF_SDC_BAD)/check.log | sed "s|^|$$file: |"; \
		grep -q "^FAIL $$rule:" $(HANDOFF_SDC_BAD)/check.log || { echo "$$file: no failure of $$rule"; exit 1; }; \
	done
	@echo "the check refused every broken file, rule by rule"

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-bad $(HANDOFF_SDC_CHECKS)
