WEDGE_RULES_DIR := build/wedge_rules
WEDGE_RULES_MODEL_DIR ?= model
WEDGE_RULES_SETS := wedge_rules wedge_rules_140 wedge_rules_t4 wedge_rules_w1024

# clk period, template count and index width of each set
WEDGE_RULES_PERIOD_wedge_rules := 8.333
WEDGE_RULES_PERIOD_wedge_rules_140 := 7.143
WEDGE_RULES_PERIOD_wedge_rules_t4 := 8.333
WEDGE_RULES_PERIOD_wedge_rules_w1024 := 8.333
WEDGE_RULES_TEMPLATES_wedge_rules := 2
WEDGE_RULES_TEMPLATES_wedge_rules_140 := 2
WEDGE_RULES_TEMPLATES_wedge_rules_t4 := 4
WEDGE_RULES_TEMPLATES_wedge_rules_w1024 := 2
WEDGE_RULES_BITS_wedge_rules := 9
WEDGE_RULES_BITS_wedge_rules_140 := 9
WEDGE_RULES_BITS_wedge_rules_t4 := 9
WEDGE_RULES_BITS_wedge_rules_w1024 := 10

# the set of each level, which the level's own bench reads from its case folder
WEDGE_RULES_SET_pregel_tad := wedge_rules
WEDGE_RULES_SET_pregel_tad_compact := wedge_rules
WEDGE_RULES_SET_pregel_tad_140 := wedge_rules_140
WEDGE_RULES_SET_pregel_tad_t4 := wedge_rules_t4
WEDGE_RULES_SET_pregel_tad_w1024 := wedge_rules_w1024

WEDGE_RULES_SET := $(WEDGE_RULES_SET_$(LEVEL))
WEDGE_RULES_PERIOD := $(WEDGE_RULES_PERIOD_$(WEDGE_RULES_SET))
WEDGE_RULES_RTL_FILES ?= $(RTL_FILES)
WEDGE_RULES_NETLIST ?= $(FINAL_NETLIST)
WEDGE_RULES_RUNS ?= $(WEDGE_RULES_DIR)/$(LEVEL)
WEDGE_RULES_CASES := $(sort $(basename $(notdir $(wildcard tests/$(WEDGE_RULES_SET)/*.stim))))
WEDGE_RULES_GENERATE := $(addprefix wedge-rules-generate-,$(WEDGE_RULES_SETS))
WEDGE_RULES_SIMULATIONS := wedge-rules-rtl wedge-rules-netlist wedge-rules-faults

.PHONY: wedge-rules-generate-check $(WEDGE_RULES_GENERATE) $(WEDGE_RULES_SIMULATIONS)

wedge-rules-generate-check: $(WEDGE_RULES_GENERATE)

# The folder is emptied first, so that a case the generator no longer writes shows as a difference.
$(WEDGE_RULES_GENERATE): wedge-rules-generate-%:
	$(call need,$(WEDGE_RULES_MODEL_DIR)/pregel_tad_model.py)
	@rm -rf $(WEDGE_RULES_DIR)/generated/$*
	@mkdir -p $(WEDGE_RULES_DIR)/generated
	@start=$$(date +%s); \
	python3 model/gen_wedge_rules.py --model-dir $(WEDGE_RULES_MODEL_DIR) --period-ns $(WEDGE_RULES_PERIOD_$*) \
	  --templates $(WEDGE_RULES_TEMPLATES_$*) --wedge-bits $(WEDGE_RULES_BITS_$*) --out $(WEDGE_RULES_DIR)/generated/$* \
	  > $(WEDGE_RULES_DIR)/generated/$*.log 2>&1 || { tail -5 $(WEDGE_RULES_DIR)/generated/$*.log; exit 1; }; \
	tail -n +2 $(WEDGE_RULES_DIR)/generated/$*.log; \
	echo "$*: generated in $$(( $$(date +%s) - start )) s"
	diff -rq tests/$* $(WEDGE_RULES_DIR)/generated/$*
	@echo "$*: tests/$* matches the generator"

# The kit's cell models are made by the rule of the own checks, in a folder of these runs. The sub-make names the
# same file as its CELL_MODELS, so the rule here stands only outside it.
WEDGE_RULES_CELLS := $(WEDGE_RULES_DIR)/checks/models/sg13g2_stdcell.v
ifneq ($(CELL_MODELS),$(WEDGE_RULES_CELLS))
$(WEDGE_RULES_CELLS): $(KIT_CELLS) scripts/checks.mk
	$(MAKE) --no-print-directory $@ CHECKS_DIR=$(WEDGE_RULES_DIR)/checks
endif

$(WEDGE_RULES_SIMULATIONS): CELL_MODELS = $(WEDGE_RULES_CELLS)

define wedge_rules_level
@test -n "$(WEDGE_RULES_SET)" || { echo "$@: no wedge-rule set for level $(LEVEL)"; exit 1; }
@test -n "$(WEDGE_RULES_CASES)" || { echo "$@: no cases in tests/$(WEDGE_RULES_SET)"; exit 1; }
endef

# One run of the case in the shell variable name: file list, log, simulator options. The run passes only
# where the simulator ends normally, the bench prints its pass and nothing prints a fail.
define wedge_rules_sim
start=$$(date +%s%N); \
if ( $(call simulate,$(1),$(BENCH_TOP),$(2),$(3) +test=../$(WEDGE_RULES_SET)/$$name +period_ns=$(WEDGE_RULES_PERIOD)) ) \
   > /dev/null && grep -q '^BENCH PASS' $(2) && ! grep -q 'FAIL' $(2); then passed=1; else passed=0; fi; \
ms=$$(( ($$(date +%s%N) - start) / 1000000 )); seconds="$$((ms / 1000)).$$((ms % 1000 / 100)) s"
endef

# every case runs even when an earlier one failed, so that the summary covers them all
define wedge_rules_runs
@mkdir -p $(WEDGE_RULES_RUNS)/$(1)
@rm -f $(WEDGE_RULES_RUNS)/$(1)/*.log
@failed=0; for name in $(WEDGE_RULES_CASES); do \
  log=$(WEDGE_RULES_RUNS)/$(1)/$$name.log; \
  $(call wedge_rules_sim,$(WEDGE_RULES_RUNS)/$(1).f,$$log,$(2)); \
  if [ $$passed -eq 1 ]; then verdict=pass; \
  else verdict="FAIL, $$(grep -m 1 'FAIL' $$log || tail -n 1 $$log)"; failed=$$((failed + 1)); fi; \
  echo "$(LEVEL) $(1) $$name: $$verdict, $$seconds"; \
done; \
if [ $$failed -eq 0 ]; then echo "WEDGE RULES PASS"; \
else echo "WEDGE RULES FAIL: $$failed of $(words $(WEDGE_RULES_CASES)) cases"; exit 1; fi
endef

wedge-rules-rtl: $(WEDGE_RULES_CELLS)
	$(wedge_rules_level)
	$(call need,$(WEDGE_RULES_RTL_FILES) $(BENCH_FILES))
	$(call file_list,$(WEDGE_RULES_RUNS)/rtl.f,$(WEDGE_RULES_RTL_FILES) $(BENCH_FILES))
	$(call wedge_rules_runs,rtl,$(SIM_RTL_OPTIONS))

wedge-rules-netlist: $(WEDGE_RULES_CELLS)
	$(wedge_rules_level)
	@test -s "$(WEDGE_RULES_NETLIST)" || { echo "$@: no netlist at '$(WEDGE_RULES_NETLIST)' for level $(LEVEL);" \
	  "build the level's layout or give WEDGE_RULES_NETLIST"; exit 1; }
	$(call need,$(BENCH_FILES))
	$(call file_list,$(WEDGE_RULES_RUNS)/netlist.f,$(WEDGE_RULES_NETLIST) $(BENCH_FILES))
	@echo "$(LEVEL): netlist $(WEDGE_RULES_NETLIST)"
	$(call wedge_rules_runs,netlist,$(SIM_NETLIST_OPTIONS))

# Each copy of the level's RTL takes back one repair by one edited line of pt_wedge_ctrl.sv, and must fail
# its own case at the bench's verdict, with a first failing line of the kind that the fault gives: the
# harmonic group's arming compare without the sixteenth-tick flag leaves STATUS unarmed after the 16th tick
# of learn15, and a track clear taken from the pin register alone clears at every high cycle of a pulse,
# which gives track_hold's restart records at the wrong cycles or too many of them.
WEDGE_RULES_WEDGE_CTRL = $(filter %/pt_wedge_ctrl.sv,$(WEDGE_RULES_RTL_FILES))
WEDGE_RULES_FAULTS := arming track
WEDGE_RULES_CASE_arming := learn15
WEDGE_RULES_CASE_track := track_hold
WEDGE_RULES_EDIT_arming := s/^( *assign armed_harm = )revs_harm_full \| (\(revs_harm > learn_revs\);)/\1\2/
WEDGE_RULES_EDIT_track := s/^( *assign track_clear = track_change) \& !track_change_last;/\1;/
WEDGE_RULES_LINE_arming := BENCH FAIL cycle [0-9]+: read of 011 gave [0-9a-f]+, expected
WEDGE_RULES_LINE_track := BENCH FAIL cycle [0-9]+: (record [0-9]+ .*expected|unexpected record)

# A copy that fails as wanted prints its first failing line. A copy that misses its fault is noted, the next
# one still runs, and the target fails at the end.
define wedge_rules_fault
@label="$(LEVEL) $(1) fault"; copy=$(WEDGE_RULES_RUNS)/faults/$(1); name=$(WEDGE_RULES_CASE_$(1)); \
rm -rf $$copy; mkdir -p $$copy/rtl; \
cp $(WEDGE_RULES_RTL_FILES) $$copy/rtl/; \
sed -E -e '$(WEDGE_RULES_EDIT_$(1))' $(WEDGE_RULES_WEDGE_CTRL) > $$copy/rtl/pt_wedge_ctrl.sv; \
diff $(WEDGE_RULES_WEDGE_CTRL) $$copy/rtl/pt_wedge_ctrl.sv > $$copy/edit.diff; \
removed=$$(grep -c '^<' $$copy/edit.diff); added=$$(grep -c '^>' $$copy/edit.diff); \
if [ $$removed -ne 1 -o $$added -ne 1 ]; then \
  echo "$$label: the edit changed $$removed lines into $$added, wanted one" | tee -a $(WEDGE_RULES_MISSED); exit 0; fi; \
printf '%s\n' $(KIT_PRIMITIVES) $(CELL_MODELS) $(KIT_SRAMS) \
  $(addprefix $$copy/rtl/,$(notdir $(WEDGE_RULES_RTL_FILES))) $(BENCH_FILES) > $$copy/files.f; \
$(call wedge_rules_sim,$$copy/files.f,$$copy/$$name.log,$(SIM_RTL_OPTIONS)); \
first=$$(grep -m 1 'FAIL' $$copy/$$name.log); \
if [ $$passed -eq 1 ]; then \
  echo "$$label: $$name passed, $$seconds, so the case does not see the fault" | tee -a $(WEDGE_RULES_MISSED); \
elif ! tail -n 1 $$copy/$$name.log | grep -q '^BENCH FAIL'; then \
  echo "$$label: $$name ended without the bench's verdict, $$seconds: $$(tail -n 1 $$copy/$$name.log)" \
    | tee -a $(WEDGE_RULES_MISSED); \
elif ! echo "$$first" | grep -q -E '$(WEDGE_RULES_LINE_$(1))'; then \
  echo "$$label: $$name fails, $$seconds, but not first at the fault: $$first" | tee -a $(WEDGE_RULES_MISSED); \
else echo "$$label: $$name fails as wanted, $$seconds, $$first"; fi
endef

WEDGE_RULES_MISSED = $(WEDGE_RULES_RUNS)/faults/missed.txt

wedge-rules-faults: $(WEDGE_RULES_CELLS)
	$(wedge_rules_level)
	$(call need,$(WEDGE_RULES_RTL_FILES) $(BENCH_FILES))
	@test -n "$(WEDGE_RULES_WEDGE_CTRL)" || { echo "$@: pt_wedge_ctrl.sv is not among the level's RTL files"; exit 1; }
	@mkdir -p $(WEDGE_RULES_RUNS)/faults
	@rm -f $(WEDGE_RULES_MISSED)
	$(foreach fault,$(WEDGE_RULES_FAULTS),$(call wedge_rules_fault,$(fault))$(newline))
	@if [ -s $(WEDGE_RULES_MISSED) ]; then \
	  echo "WEDGE RULES FAULTS FAIL: $$(wc -l < $(WEDGE_RULES_MISSED)) of $(words $(WEDGE_RULES_FAULTS)) copies"; exit 1; fi
	@echo "WEDGE RULES FAULTS SEEN: $(WEDGE_RULES_FAULTS)"
