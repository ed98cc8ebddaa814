LOST_RULE_DIR ?= build/lost_rule
LOST_RULE_SETS := cases cases_140 cases_t4

# each case set with its power-only set, at the period and template count of scripts/cases.mk
LOST_RULE_ARGUMENTS = $(foreach set,$(LOST_RULE_SETS), \
  --cases tests/$(set) $(CASES_PERIOD_$(set)) $(CASES_TEMPLATES_$(set)) \
  --power tests/$(CASES_POWER_$(set)) $(CASES_PERIOD_$(set)) $(CASES_TEMPLATES_$(set)))

.PHONY: lost-rule-check lost-rule-self-test

# The synthetic cases place a loss one edge after a LOST write, where the two clear rules part, so the
# script must report them and exit 1.
lost-rule-self-test:
	@mkdir -p $(LOST_RULE_DIR)
	@python3 scripts/lost_rule_cases.py --self-test --work $(LOST_RULE_DIR) > $(LOST_RULE_DIR)/self_test.log 2>&1; \
	status=$$?; cat $(LOST_RULE_DIR)/self_test.log; \
	last=$$(tail -1 $(LOST_RULE_DIR)/self_test.log); \
	case "$$last" in "LOST RULE: "*" cases change: "*lost_fifo_p1*lost_source_p1*) ;; *) status=0;; esac; \
	test $$status -eq 1 || { echo "$@: the synthetic cases were not reported as changed"; exit 1; }

lost-rule-check: lost-rule-self-test
	@$(foreach set,$(LOST_RULE_SETS),test -n "$(CASES_PERIOD_$(set))" && test -n "$(CASES_TEMPLATES_$(set))" \
	  && test -n "$(CASES_POWER_$(set))" || { echo "$@: scripts/cases.mk gives no period, template count or power set for $(set)"; exit 1; };) true
	@start=$$(date +%s); \
	python3 scripts/lost_rule_cases.py $(LOST_RULE_ARGUMENTS) --work $(LOST_RULE_DIR) > $(LOST_RULE_DIR)/check.log 2>&1; \
	status=$$?; cat $(LOST_RULE_DIR)/check.log; echo "$@: $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && test "$$(tail -1 $(LOST_RULE_DIR)/check.log)" = "LOST RULE: no locked case changes"
