CASES_WORK ?= build/cases
CASES_MODEL_DIR ?= model

# clk period, template count and power-only folder of each committed set, the locked set first
CASES_PERIOD_cases := 8.333
CASES_PERIOD_cases_140 := 7.143
CASES_PERIOD_cases_t4 := 8.333
CASES_PERIOD_cases_w1024 := 8.333
CASES_TEMPLATES_cases := 2
CASES_TEMPLATES_cases_140 := 2
CASES_TEMPLATES_cases_t4 := 4
CASES_TEMPLATES_cases_w1024 := 2
CASES_POWER_cases := power
CASES_POWER_cases_140 := power_140
CASES_POWER_cases_t4 := power_t4
CASES_POWER_cases_w1024 := power_w1024

CASES_WEDGE_BITS_cases_w1024 := 10

CASES_CHECKS := $(addprefix cases-check-,cases cases_140 cases_t4 cases_w1024)

.PHONY: cases-check cases-check-workload $(CASES_CHECKS)

cases-check: $(CASES_CHECKS) cases-check-workload

# The bench measures cycles_per_sample only in the run named workload, so the 140 MHz level runs the
# locked workload case by that name. That holds only while both periods give the same case. The
# four-template level runs it by that name too, and its own set has no workload.
cases-check-workload:
	cmp tests/cases/workload.stim tests/cases_140/workload.stim
	cmp tests/cases/workload.exp tests/cases_140/workload.exp
	@echo "workload: the case is the same at both periods"

# The folders are emptied first, so that a file the generator no longer writes shows as a difference.
$(CASES_CHECKS): cases-check-%:
	@rm -rf $(CASES_WORK)/$* $(CASES_WORK)/$(CASES_POWER_$*)
	@mkdir -p $(CASES_WORK)
	@start=$$(date +%s); \
	python3 $(or $(CASES_MODEL_DIR_$*),$(CASES_MODEL_DIR))/gen_cases.py --period-ns $(CASES_PERIOD_$*) \
	  --templates $(CASES_TEMPLATES_$*) --wedge-bits $(or $(CASES_WEDGE_BITS_$*),9) \
	  --out $(CASES_WORK)/$* > $(CASES_WORK)/$*.log 2>&1 || { tail -5 $(CASES_WORK)/$*.log; exit 1; }; \
	python3 $(or $(CASES_MODEL_DIR_$*),$(CASES_MODEL_DIR))/gen_power_cases.py --period-ns $(CASES_PERIOD_$*) \
	  --templates $(CASES_TEMPLATES_$*) --wedge-bits $(or $(CASES_WEDGE_BITS_$*),9) \
	  --out $(CASES_WORK)/$(CASES_POWER_$*) > $(CASES_WORK)/$(CASES_POWER_$*).log 2>&1 \
	  || { tail -5 $(CASES_WORK)/$(CASES_POWER_$*).log; exit 1; }; \
	echo "$*: generated at $(CASES_PERIOD_$*) ns with $(CASES_TEMPLATES_$*) templates and a $(or $(CASES_WEDGE_BITS_$*),9)-bit" \
	  "wedge index from $(or $(CASES_MODEL_DIR_$*),$(CASES_MODEL_DIR)) in $$(( $$(date +%s) - start )) s"
	diff -rq tests/$* $(CASES_WORK)/$*
	diff -rq tests/$(CASES_POWER_$*) $(CASES_WORK)/$(CASES_POWER_$*)
	@echo "$*: tests/$* and tests/$(CASES_POWER_$*) match the generator"
