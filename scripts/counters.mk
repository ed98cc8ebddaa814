COUNTERS_DIR ?= build/counters
COUNTERS_BENCH := tests/counters/counters_tb.sv
COUNTERS_RTL_FILES ?= $(filter %/pt_clock_gate.sv %/pt_event.sv %/pt_regs.sv,$(CHECK_RTL_FILES))

.PHONY: counter-clear-check

# The clock gates are the only kit cells in these units, and they have no delays, so the kit's own
# models serve.
counter-clear-check:
	test $(words $(COUNTERS_RTL_FILES)) -eq 3 || { echo "$@: want pt_clock_gate, pt_event and pt_regs, got '$(COUNTERS_RTL_FILES)'"; exit 1; }
	@for file in $(KIT_PRIMITIVES) $(KIT_CELLS) $(COUNTERS_RTL_FILES) $(COUNTERS_BENCH); do \
	  test -s $$file || { echo "$@: $$file is missing"; exit 1; }; done
	@mkdir -p $(COUNTERS_DIR)
	printf '%s\n' $(KIT_PRIMITIVES) $(KIT_CELLS) $(COUNTERS_RTL_FILES) $(COUNTERS_BENCH) > $(COUNTERS_DIR)/rtl.f
	@start=$$(date +%s); \
	$(call simulate,$(COUNTERS_DIR)/rtl.f,counters_tb,$(COUNTERS_DIR)/rtl.log,$(SIM_RTL_OPTIONS)); \
	echo "counters: $$(( $$(date +%s) - start )) s"
	@grep -E 'write edge|COUNTERS' $(COUNTERS_DIR)/rtl.log
	@test "$$(tail -1 $(COUNTERS_DIR)/rtl.log)" = "COUNTERS PASS" && ! grep -qiw 'fail\|error' $(COUNTERS_DIR)/rtl.log
