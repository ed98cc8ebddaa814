MEMORY_CLOCK_DIR := $(CHECKS_DIR)/memory_clock
MEMORY_CLOCK_BENCH := tests/memory_clock/memory_clock_tb.sv

# the bench's runs from the design description, and the netlist's share of them
MEMORY_CLOCK_RUNS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))')
MEMORY_CLOCK_NETLIST_RUNS ?= $(MEMORY_CLOCK_RUNS)

# The heads-unloaded case drives no sample and no wedge strobe, so no memory is accessed. The monitor
# requires its memories to stay idle and every other run to enable and clock them. The derivative's bench
# reads its own case folder, so its run names the case alone.
MEMORY_CLOCK_IDLE_RUNS = $(sort +test=$(call case_test,unloaded) $(if $(filter $(LEVEL),$(W1024_LEVEL)),+test=unloaded))

# more plusargs for the monitor, such as +ungated for a release without the memory clock gate
MEMORY_CLOCK_OPTIONS ?=

.PHONY: memory-clock-check memory-clock-rtl memory-clock-netlist

memory-clock-check: memory-clock-rtl memory-clock-netlist

# Each run goes through even when an earlier one failed, so that the summary covers them all. A run
# passes only where both the locked bench and the monitor print their pass and nothing prints a fail.
define memory_clock_runs
test -n "$(2)" || { echo "$@: no runs"; exit 1; }
@rm -f $(MEMORY_CLOCK_DIR)/$(1)/*.log
@for run in $(2); do \
  case $$run in +test=*) ;; *) echo "$@: $$run is not a +test= run"; exit 1;; esac; \
  name=$${run##*/}; name=$${name#+test=}; start=$$(date +%s); \
  case " $(MEMORY_CLOCK_IDLE_RUNS) " in *" $$run "*) idle=+idle_run;; *) idle=;; esac; \
  $(call simulate,$(MEMORY_CLOCK_DIR)/$(1).f,memory_clock_tb,$(MEMORY_CLOCK_DIR)/$(1)/$$name.log,$(3) $$run +period_ns=$(CLK_PERIOD_NS) $$idle \
    +define+MEMORY_CLOCK_BENCH_TOP=$(BENCH_TOP) $(MEMORY_CLOCK_OPTIONS)); \
  echo "$(1) $$name: $$(( $$(date +%s) - start )) s"; \
done
@failed=0; for run in $(2); do \
  name=$${run##*/}; name=$${name#+test=}; log=$(MEMORY_CLOCK_DIR)/$(1)/$$name.log; \
  grep -E '^(MEMORY|BENCH) ' $$log | sed "s/^/$(1) $$name: /"; \
  if grep -q '^BENCH PASS' $$log && grep -q '^MEMORY CLOCK PASS' $$log && ! grep -q 'FAIL' $$log; then :; \
  else failed=$$((failed + 1)); fi; \
done; \
if [ $$failed -eq 0 ]; then echo "MEMORY CLOCK $(1): every run passed"; \
else echo "MEMORY CLOCK $(1): $$failed runs failed"; exit 1; fi
endef

memory-clock-rtl: $(CELL_MODELS)
	$(call need,$(CHECK_RTL_FILES) $(BENCH_FILES) $(MEMORY_CLOCK_BENCH))
	$(call file_list,$(MEMORY_CLOCK_DIR)/rtl.f,$(CHECK_RTL_FILES) $(BENCH_FILES) $(MEMORY_CLOCK_BENCH))
	@mkdir -p $(MEMORY_CLOCK_DIR)/rtl
	$(call memory_clock_runs,rtl,$(MEMORY_CLOCK_RUNS),$(SIM_RTL_OPTIONS))

memory-clock-netlist: $(CELL_MODELS)
	$(call need,$(FINAL_NETLIST) $(BENCH_FILES) $(MEMORY_CLOCK_BENCH))
	$(call file_list,$(MEMORY_CLOCK_DIR)/netlist.f,$(FINAL_NETLIST) $(BENCH_FILES) $(MEMORY_CLOCK_BENCH))
	@mkdir -p $(MEMORY_CLOCK_DIR)/netlist
	$(call memory_clock_runs,netlist,$(MEMORY_CLOCK_NETLIST_RUNS),$(SIM_NETLIST_OPTIONS) +define+MEMORY_CLOCK_NETLIST)
