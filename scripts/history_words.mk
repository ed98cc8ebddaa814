HISTORY_WORDS_DIR := build/history_words
HISTORY_WORDS_PERIOD := 8.333
HISTORY_WORDS_SETS := history_words history_words_w1024

# width and model of each set
HISTORY_WORDS_BITS_history_words := 9
HISTORY_WORDS_BITS_history_words_w1024 := 10
HISTORY_WORDS_MODEL_history_words := model
HISTORY_WORDS_MODEL_history_words_w1024 := model

# set, RTL, netlist and faulted words of each level that has a set
HISTORY_WORDS_SET_pregel_tad := history_words
HISTORY_WORDS_SET_pregel_tad_w1024 := history_words_w1024
HISTORY_WORDS_RTL_pregel_tad := $(RTL_FILES)
HISTORY_WORDS_RTL_pregel_tad_w1024 := $(RTL_FILES)
HISTORY_WORDS_NETLIST_pregel_tad := $(BUILD)/eco/$(TOP).v
HISTORY_WORDS_NETLIST_pregel_tad_w1024 := $(BUILD)/eco/$(TOP).v
HISTORY_WORDS_FAULT_WORDS_pregel_tad := 1 3 15
HISTORY_WORDS_FAULT_WORDS_pregel_tad_w1024 := 1 3 15 18 31

HISTORY_WORDS_SET := $(HISTORY_WORDS_SET_$(LEVEL))
HISTORY_WORDS_RTL_FILES ?= $(HISTORY_WORDS_RTL_$(LEVEL))
HISTORY_WORDS_NETLIST ?= $(HISTORY_WORDS_NETLIST_$(LEVEL))
HISTORY_WORDS_FAULT_WORDS ?= $(HISTORY_WORDS_FAULT_WORDS_$(LEVEL))
HISTORY_WORDS_CASES := $(sort $(basename $(notdir $(wildcard tests/$(HISTORY_WORDS_SET)/*.stim))))
HISTORY_WORDS_RUNS := $(HISTORY_WORDS_DIR)/$(LEVEL)
HISTORY_WORDS_GENERATE := $(addprefix history-words-generate-,$(HISTORY_WORDS_SETS))
HISTORY_WORDS_SIMULATIONS := history-words-rtl history-words-netlist history-words-faults history-words-expectations

.PHONY: history-words-generate-check $(HISTORY_WORDS_GENERATE) $(HISTORY_WORDS_SIMULATIONS)

history-words-generate-check: $(HISTORY_WORDS_GENERATE)

# The folder is emptied first, so that a case the generator no longer writes shows as a difference.
$(HISTORY_WORDS_GENERATE): history-words-generate-%:
	$(call need,$(HISTORY_WORDS_MODEL_$*)/pregel_tad_model.py)
	@rm -rf $(HISTORY_WORDS_DIR)/generated/$*
	@mkdir -p $(HISTORY_WORDS_DIR)/generated
	@start=$$(date +%s); \
	python3 model/gen_history_words.py --model-dir $(HISTORY_WORDS_MODEL_$*) --wedge-bits $(HISTORY_WORDS_BITS_$*) \
	  --period-ns $(HISTORY_WORDS_PERIOD) --every-word --out $(HISTORY_WORDS_DIR)/generated/$* \
	  > $(HISTORY_WORDS_DIR)/generated/$*.log 2>&1 || { tail -5 $(HISTORY_WORDS_DIR)/generated/$*.log; exit 1; }; \
	tail -n +2 $(HISTORY_WORDS_DIR)/generated/$*.log; \
	echo "$*: generated in $$(( $$(date +%s) - start )) s"
	diff -rq tests/$* $(HISTORY_WORDS_DIR)/generated/$*
	@echo "$*: tests/$* matches the generator"

# The kit's cell models are made by the own checks' rule, in a folder of this set's. The sub-make names the
# same file as its CELL_MODELS, so the rule here stands only outside it.
HISTORY_WORDS_CELLS := $(HISTORY_WORDS_DIR)/checks/models/sg13g2_stdcell.v
ifneq ($(CELL_MODELS),$(HISTORY_WORDS_CELLS))
$(HISTORY_WORDS_CELLS): $(KIT_CELLS) scripts/checks.mk
	$(MAKE) --no-print-directory $@ CHECKS_DIR=$(HISTORY_WORDS_DIR)/checks
endif

$(HISTORY_WORDS_SIMULATIONS): CELL_MODELS = $(HISTORY_WORDS_CELLS)

define history_words_level
@test -n "$(HISTORY_WORDS_SET)" || { echo "$@: no history-word set for level $(LEVEL), only for pregel_tad and pregel_tad_w1024"; exit 1; }
@test -n "$(HISTORY_WORDS_CASES)" || { echo "$@: no cases in tests/$(HISTORY_WORDS_SET)"; exit 1; }
endef

# One run of a case in the shell variable name, from the case folder of the level's bench: file list, log,
# simulator options, path of the case folder. The run passes only where the simulator ends normally, the
# bench prints its pass and nothing prints a fail.
define history_words_sim
start=$$(date +%s%N); \
if ( $(call simulate,$(1),$(BENCH_TOP),$(2),$(3) +test=$(4)/$$name +period_ns=$(HISTORY_WORDS_PERIOD)) ) > /dev/null \
   && grep -q '^BENCH PASS' $(2) && ! grep -q 'FAIL' $(2); then passed=1; else passed=0; fi; \
ms=$$(( ($$(date +%s%N) - start) / 1000000 )); seconds="$$((ms / 1000)).$$((ms % 1000 / 100)) s"
endef

# every case runs even when an earlier one failed, so that the summary covers them all
define history_words_runs
@mkdir -p $(HISTORY_WORDS_RUNS)/$(1)
@rm -f $(HISTORY_WORDS_RUNS)/$(1)/*.log
@failed=0; for name in $(HISTORY_WORDS_CASES); do \
  log=$(HISTORY_WORDS_RUNS)/$(1)/$$name.log; \
  $(call history_words_sim,$(HISTORY_WORDS_RUNS)/$(1).f,$$log,$(2),../$(HISTORY_WORDS_SET)); \
  if [ $$passed -eq 1 ]; then verdict=pass; \
  else verdict="FAIL, $$(grep -m 1 'FAIL' $$log || tail -n 1 $$log)"; failed=$$((failed + 1)); fi; \
  echo "$(LEVEL) $(1) $$name: $$verdict, $$seconds"; \
done; \
if [ $$failed -eq 0 ]; then echo "HISTORY WORDS PASS"; \
else echo "HISTORY WORDS FAIL: $$failed of $(words $(HISTORY_WORDS_CASES)) cases"; exit 1; fi
endef

# A run that must fail passes as a demonstration only where the bench reached its verdict with a fail and
# printed the failure wanted: log, pattern of the failing line, more conditions.
define history_words_failed
if [ $$passed -eq 1 ]; then echo "$$label: the bench passed, so the check does not see the change"; exit 1; fi; \
tail -n 1 $(1) | grep -q '^BENCH FAIL' \
  || { echo "$$label: the run ended without the bench's verdict:"; tail -n 5 $(1); exit 1; }; \
grep -m 1 -E '$(2)' $(1) > /dev/null \
  || { echo "$$label: no failing line matches '$(2)':"; grep -m 3 'FAIL' $(1); exit 1; }; \
$(3) \
echo "$$label: fails as wanted, $$seconds, $$(grep -m 1 -E '$(2)' $(1))"
endef

history-words-rtl: $(HISTORY_WORDS_CELLS)
	$(history_words_level)
	$(call need,$(HISTORY_WORDS_RTL_FILES) $(BENCH_FILES))
	$(call file_list,$(HISTORY_WORDS_RUNS)/rtl.f,$(HISTORY_WORDS_RTL_FILES) $(BENCH_FILES))
	$(call history_words_runs,rtl,$(SIM_RTL_OPTIONS))

history-words-netlist: $(HISTORY_WORDS_CELLS)
	$(history_words_level)
	@test -s "$(HISTORY_WORDS_NETLIST)" || { echo "$@: no netlist at '$(HISTORY_WORDS_NETLIST)' for level $(LEVEL);" \
	  "build the level's layout or give HISTORY_WORDS_NETLIST"; exit 1; }
	$(call need,$(BENCH_FILES))
	$(call file_list,$(HISTORY_WORDS_RUNS)/netlist.f,$(HISTORY_WORDS_NETLIST) $(BENCH_FILES))
	@echo "$(LEVEL): netlist $(HISTORY_WORDS_NETLIST)"
	$(call history_words_runs,netlist,$(SIM_NETLIST_OPTIONS))

# A decode fault of valid bit 4 in one history word: index bit 1 is taken as 0 there, so the write-back of
# index 6 of that word also sets the bit of index 4. Each copy of the level's RTL takes one edited line.
HISTORY_WORDS_WEDGE_CTRL = $(filter %/pt_wedge_ctrl.sv,$(HISTORY_WORDS_RTL_FILES))
HISTORY_WORDS_FAULT_EDIT = s/^( *$${group}_word\[b\] <= \($${group}_word\[b\] \& !$${group}_stale\[w\]\) \| )\(close_index\[4:0\] == b\);/\1(((w == $$word \&\& b == 4) ? {close_index[4:2], 1'b0, close_index[0]} : close_index[4:0]) == b);/

history-words-faults: $(HISTORY_WORDS_CELLS)
	$(history_words_level)
	$(call need,$(HISTORY_WORDS_RTL_FILES) $(BENCH_FILES))
	@test -n "$(HISTORY_WORDS_WEDGE_CTRL)" || { echo "$@: pt_wedge_ctrl.sv is not among the level's RTL files"; exit 1; }
	@for word in $(HISTORY_WORDS_FAULT_WORDS); do for group in reader harm; do \
	  label="$(LEVEL) $${group} word $$word"; copy=$(HISTORY_WORDS_RUNS)/faults/$${group}_word$$word; \
	  rm -rf $$copy; mkdir -p $$copy/rtl; \
	  cp $(HISTORY_WORDS_RTL_FILES) $$copy/rtl/; \
	  sed -E -e "$(HISTORY_WORDS_FAULT_EDIT)" $(HISTORY_WORDS_WEDGE_CTRL) > $$copy/rtl/pt_wedge_ctrl.sv; \
	  diff $(HISTORY_WORDS_WEDGE_CTRL) $$copy/rtl/pt_wedge_ctrl.sv > $$copy/edit.diff; \
	  test "$$(grep -c '^[<>]' $$copy/edit.diff)" -eq 2 \
	    || { echo "$$label: the edit changed $$(grep -c '^>' $$copy/edit.diff) lines, wanted one"; exit 1; }; \
	  printf '%s\n' $(KIT_PRIMITIVES) $(CELL_MODELS) $(KIT_SRAMS) \
	    $(addprefix $$copy/rtl/,$(notdir $(HISTORY_WORDS_RTL_FILES))) $(BENCH_FILES) > $$copy/files.f; \
	  for name in $(HISTORY_WORDS_CASES); do \
	    $(call history_words_sim,$$copy/files.f,$$copy/$$name.log,$(SIM_RTL_OPTIONS),../$(HISTORY_WORDS_SET)); \
	    $(call history_words_failed,$$copy/$$name.log,BENCH FAIL cycle [0-9]+: (record [0-9]+ is|unexpected record)); \
	  done; \
	done; done
	@echo "HISTORY WORDS FAULTS SEEN: $(words $(HISTORY_WORDS_FAULT_WORDS)) words, both groups"

# The generator writes the case again with one expectation changed to the other value, and the bench must
# fail on that value alone: the predicted index of the first cause-3 record as 0, and the wedge-open bit of
# STATUS in the foreign wedge as 0.
HISTORY_WORDS_WRONG_LINE_prediction := BENCH FAIL cycle [0-9]+: record [0-9]+ is [0-9a-f]+ at cycle [0-9]+, expected
HISTORY_WORDS_WRONG_LINE_open := BENCH FAIL cycle [0-9]+: read of 011 gave

define history_words_wrong
@label="$(LEVEL) wrong $(1)"; copy=$(HISTORY_WORDS_RUNS)/wrong_$(1); rm -rf $$copy; \
python3 model/gen_history_words.py --model-dir $(HISTORY_WORDS_MODEL_$(HISTORY_WORDS_SET)) \
  --wedge-bits $(HISTORY_WORDS_BITS_$(HISTORY_WORDS_SET)) --period-ns $(HISTORY_WORDS_PERIOD) --wrong $(1) \
  --out $$copy > $$copy.log 2>&1 || { tail -5 $$copy.log; exit 1; }; \
changed=$$(diff -r tests/$(HISTORY_WORDS_SET) $$copy | grep -c '^>'); \
test $$changed -eq 1 || { echo "$$label: $$changed lines differ from tests/$(HISTORY_WORDS_SET), wanted one"; exit 1; }; \
for name in $(HISTORY_WORDS_CASES); do \
  $(call history_words_sim,$(HISTORY_WORDS_RUNS)/rtl.f,$$copy/$$name.log,$(SIM_RTL_OPTIONS),../../$$copy); \
  $(call history_words_failed,$$copy/$$name.log,$(HISTORY_WORDS_WRONG_LINE_$(1)),\
    tail -n 1 $$copy/$$name.log | grep -q '^BENCH FAIL 1 check' \
      || { echo "$$label: more than the changed value fails"; grep -m 3 'FAIL' $$copy/$$name.log; exit 1; };); \
done
endef

history-words-expectations: $(HISTORY_WORDS_CELLS)
	$(history_words_level)
	$(call need,$(HISTORY_WORDS_RTL_FILES) $(BENCH_FILES) $(HISTORY_WORDS_MODEL_$(HISTORY_WORDS_SET))/pregel_tad_model.py)
	$(call file_list,$(HISTORY_WORDS_RUNS)/rtl.f,$(HISTORY_WORDS_RTL_FILES) $(BENCH_FILES))
	$(foreach wrong,prediction open,$(call history_words_wrong,$(wrong))$(newline))
	@echo "HISTORY WORDS EXPECTATIONS: both wrong values fail"
