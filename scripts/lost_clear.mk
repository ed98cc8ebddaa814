LOST_CLEAR_MODEL_DIR ?= model
LOST_CLEAR_GEN_DIR ?= build/lost_clear_gen
LOST_CLEAR_DIR ?= build/lost_clear/$(LEVEL)
LOST_CLEAR_RTL_FILES ?= $(CHECK_RTL_FILES)
LOST_CLEAR_NETLIST ?= $(FINAL_NETLIST)

# clk period and template count of each set
LOST_CLEAR_SETS := lost_clear lost_clear_140 lost_clear_t4
LOST_CLEAR_PERIOD_lost_clear := 8.333
LOST_CLEAR_PERIOD_lost_clear_140 := 7.143
LOST_CLEAR_PERIOD_lost_clear_t4 := 8.333
LOST_CLEAR_TEMPLATES_lost_clear := 2
LOST_CLEAR_TEMPLATES_lost_clear_140 := 2
LOST_CLEAR_TEMPLATES_lost_clear_t4 := 4

# the set of each level
LOST_CLEAR_SET_pregel_tad := lost_clear
LOST_CLEAR_SET_pregel_tad_compact := lost_clear
LOST_CLEAR_SET_pregel_tad_140 := lost_clear_140
LOST_CLEAR_SET_pregel_tad_t4 := lost_clear_t4
LOST_CLEAR_LEVELS := pregel_tad pregel_tad_compact pregel_tad_140 pregel_tad_t4
LOST_CLEAR_SET := $(LOST_CLEAR_SET_$(LEVEL))
LOST_CLEAR_CASES := $(sort $(basename $(notdir $(wildcard tests/$(LOST_CLEAR_SET)/*.stim))))

LOST_CLEAR_GENERATE := $(addprefix lost-clear-generate-,$(LOST_CLEAR_SETS))

.PHONY: lost-clear-generate-check lost-clear-rtl lost-clear-netlist $(LOST_CLEAR_GENERATE)

lost-clear-generate-check: $(LOST_CLEAR_GENERATE)

# The folder is emptied first, so that a case the generator no longer writes shows as a difference.
$(LOST_CLEAR_GENERATE): lost-clear-generate-%:
	$(call need,$(LOST_CLEAR_MODEL_DIR)/pregel_tad_model.py)
	@rm -rf $(LOST_CLEAR_GEN_DIR)/$*
	@mkdir -p $(LOST_CLEAR_GEN_DIR)
	python3 model/gen_lost_clear.py --model-dir $(LOST_CLEAR_MODEL_DIR) --period-ns $(LOST_CLEAR_PERIOD_$*) \
	  --templates $(LOST_CLEAR_TEMPLATES_$*) --out $(LOST_CLEAR_GEN_DIR)/$* > $(LOST_CLEAR_GEN_DIR)/$*.log 2>&1 \
	  || { tail -5 $(LOST_CLEAR_GEN_DIR)/$*.log; exit 1; }
	diff -rq tests/$* $(LOST_CLEAR_GEN_DIR)/$*
	@echo "$*: tests/$* matches the generator"

define lost_clear_set
@test -n "$(LOST_CLEAR_SET)" || { echo "$@: no lost-clear set for level $(LEVEL)"; exit 1; }
@test -n "$(LOST_CLEAR_CASES)" || { echo "$@: no cases in tests/$(LOST_CLEAR_SET)"; exit 1; }
endef

# Every case runs even when an earlier one failed, so that the summary covers them all. A case passes
# only where the simulator ends normally, the bench prints its pass and nothing prints a fail.
define lost_clear_runs
@mkdir -p $(LOST_CLEAR_DIR)/$(1)
@rm -f $(LOST_CLEAR_DIR)/$(1)/*.log
@failed=0; for name in $(LOST_CLEAR_CASES); do \
  log=$(LOST_CLEAR_DIR)/$(1)/$$name.log; start=$$(date +%s%N); \
  if ( $(call simulate,$(LOST_CLEAR_DIR)/$(1).f,$(TOP)_tb,$$log,$(2) +test=../$(LOST_CLEAR_SET)/$$name \
       +period_ns=$(LOST_CLEAR_PERIOD_$(LOST_CLEAR_SET))) ) > /dev/null \
     && grep -q '^BENCH PASS' $$log && ! grep -q 'FAIL' $$log; then \
    verdict=pass; \
  else \
    verdict="FAIL, $$(grep -m 1 'FAIL' $$log || tail -n 1 $$log)"; failed=$$((failed + 1)); \
  fi; \
  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  echo "$(LEVEL) $(1) $$name: $$verdict, $$((ms / 1000)).$$((ms % 1000 / 100)) s"; \
done; \
if [ $$failed -eq 0 ]; then echo "LOST CLEAR PASS"; \
else echo "LOST CLEAR FAIL: $$failed of $(words $(LOST_CLEAR_CASES)) cases"; exit 1; fi
endef

lost-clear-rtl: $(CELL_MODELS)
	$(lost_clear_set)
	$(call need,$(LOST_CLEAR_RTL_FILES) $(BENCH_FILES))
	$(call file_list,$(LOST_CLEAR_DIR)/rtl.f,$(LOST_CLEAR_RTL_FILES) $(BENCH_FILES))
	$(call lost_clear_runs,rtl,$(SIM_RTL_OPTIONS))

lost-clear-netlist: $(CELL_MODELS)
	$(lost_clear_set)
	$(call need,$(LOST_CLEAR_NETLIST) $(BENCH_FILES))
	$(call file_list,$(LOST_CLEAR_DIR)/netlist.f,$(LOST_CLEAR_NETLIST) $(BENCH_FILES))
	$(call lost_clear_runs,netlist,$(SIM_NETLIST_OPTIONS))
