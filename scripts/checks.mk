TOP ?= pregel_tad
BUILD ?= build/$(TOP)
PDK_ROOT ?= /opt/pdk
OPENROAD ?= openroad
CHECK_TIMEOUT ?= 3600

FINAL_DEF ?= $(BUILD)/eco/$(TOP).def
FINAL_NETLIST ?= $(BUILD)/eco/$(TOP).v
FINAL_GDS ?= $(BUILD)/eco/$(TOP).gds
FINAL_SPEF ?= $(BUILD)/eco/typ.spef
FINAL_LEF ?= $(BUILD)/handoff/$(TOP).lef
SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v
SCAN_RECORD ?= $(BUILD)/place/stage.log
CHECKS_DIR ?= $(BUILD)/checks

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := tb/$(TOP)_tb.sv

include tools/sim.mk

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_PRIMITIVES := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_SRAMS := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v)

.PHONY: own-checks scan-check reset-check layout-check power-check

own-checks: scan-check reset-check layout-check power-check

# The kit's flops switch in zero time, so behind a clock tree a later leaf can take the value that an
# earlier one has just loaded. The run-time copy gives every flop and latch output 10 ps, which
# stays inside the bench's sampling of the reset.
CELL_MODELS := $(CHECKS_DIR)/models/sg13g2_stdcell.v
$(CELL_MODELS): $(KIT_CELLS) scripts/checks.mk
	@mkdir -p $(@D)
	sed -E -e 's/^(\s*)buf \(Q, int_fwire_IQ\);/\1buf #(0.01) (Q, int_fwire_IQ);/' \
	  -e 's/^(\s*)not \(int_fwire_IQN, int_fwire_IQ\);/\1not #(0.01) (int_fwire_IQN, int_fwire_IQ);/' $< > $@.new
	test $$(grep -c '#(0.01)' $@.new) -ge 20 || { echo "cell models: flop outputs not found in $<"; exit 1; }
	mv $@.new $@

define file_list
@mkdir -p $(dir $(1))
printf '%s\n' $(KIT_PRIMITIVES) $(CELL_MODELS) $(KIT_SRAMS) $(2) > $(1)
endef

define need
@for file in $(1); do test -s $$file || { echo "$@: $$file is missing"; exit 1; }; done
endef

# scan shift through every chain
scan-check: $(CELL_MODELS)
	$(call need,$(FINAL_NETLIST) $(SCAN_RECORD))
	$(call file_list,$(CHECKS_DIR)/scan/files.f,$(FINAL_NETLIST) tests/scan/scan_tb.sv)
	sed -n 's/^place: chain \([0-9]*\) has \([0-9]*\) flops$$/+length\1=\2/p' $(SCAN_RECORD) | sort -u > $(CHECKS_DIR)/scan/lengths
	test $$(wc -l < $(CHECKS_DIR)/scan/lengths) -eq 8 || { echo "scan-check: $(SCAN_RECORD) does not record eight chains"; exit 1; }
	$(call simulate,$(CHECKS_DIR)/scan/files.f,scan_tb,$(CHECKS_DIR)/scan/scan.log,$(SIM_NETLIST_OPTIONS) $$(cat $(CHECKS_DIR)/scan/lengths))
	grep -E ': chain|SCAN' $(CHECKS_DIR)/scan/scan.log
	grep -q '^SCAN PASS' $(CHECKS_DIR)/scan/scan.log && ! grep -q 'FAIL\|ERROR' $(CHECKS_DIR)/scan/scan.log

# smoke run from unknown state, RTL and final netlist
RESET_RUN := +test=smoke

reset-check: $(CELL_MODELS)
	$(call need,$(FINAL_NETLIST) tests/cases/smoke.stim)
	$(call file_list,$(CHECKS_DIR)/reset/rtl.f,$(RTL_FILES) $(BENCH_FILES) tests/reset/reset_tb.sv)
	$(call file_list,$(CHECKS_DIR)/reset/netlist.f,$(FINAL_NETLIST) $(BENCH_FILES) tests/reset/reset_tb.sv)
	$(call simulate,$(CHECKS_DIR)/reset/rtl.f,reset_tb,$(CHECKS_DIR)/reset/rtl.log,$(SIM_RTL_OPTIONS) $(RESET_RUN))
	$(call simulate,$(CHECKS_DIR)/reset/netlist.f,reset_tb,$(CHECKS_DIR)/reset/netlist.log,$(SIM_NETLIST_OPTIONS) $(RESET_RUN))
	@for view in rtl netlist; do \
	  log=$(CHECKS_DIR)/reset/$$view.log; \
	  grep -E '^(first|BENCH|RESET) ' $$log | head -12 | sed "s/^/$$view: /"; \
	  grep -q '^BENCH PASS' $$log && grep -q '^RESET PASS' $$log && ! grep -q 'FAIL' $$log || exit 1; \
	done

# layout targets, TopMetal2 spacing and the hand-off abstract's keep-out included
layout-check:
	$(call need,$(FINAL_DEF) $(FINAL_NETLIST) $(SYNTH_NETLIST) $(if $(FINAL_GDS),$(FINAL_GDS)) $(if $(FINAL_LEF),$(FINAL_LEF)))
	@mkdir -p $(CHECKS_DIR)/layout
	timeout $(CHECK_TIMEOUT) python3 scripts/check_floorplan.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) \
	  --synth-netlist $(SYNTH_NETLIST) --settings flow/settings.tcl $(if $(FINAL_GDS),--gds $(FINAL_GDS)) $(if $(FINAL_LEF),--lef $(FINAL_LEF)) \
	  > $(CHECKS_DIR)/layout/layout.rpt 2>&1; status=$$?; cat $(CHECKS_DIR)/layout/layout.rpt; exit $$status

# Standard-cell power of three bench runs at the typical corner. Without a SPEF (FINAL_SPEF empty) the
# wires are estimated from placement, and the figures are marked as estimates.
POWER_RUNS := workload track unloaded
POWER_DIR := $(CHECKS_DIR)/power

power-check: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).rpt)
	timeout $(CHECK_TIMEOUT) python3 scripts/check_power.py --netlist $(FINAL_NETLIST) \
	  $(foreach run,$(POWER_RUNS),--report $(run)=$(POWER_DIR)/$(run).rpt) \
	  > $(POWER_DIR)/ratios.rpt 2>&1; status=$$?; cat $(POWER_DIR)/ratios.rpt; exit $$status

$(POWER_DIR)/%.saif: $(CELL_MODELS) FORCE
	$(call need,$(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_SPEF) tests/cases/$*.stim)
	$(call file_list,$(POWER_DIR)/$*.f,$(FINAL_NETLIST) $(BENCH_FILES))
	$(call simulate,$(POWER_DIR)/$*.f,$(TOP)_tb,$(POWER_DIR)/$*.log,$(SIM_NETLIST_OPTIONS) +test=$* \
	  $(call sim_activity,$(POWER_DIR)/$*.nets.saif,$(TOP)_tb.dut))
	tail -1 $(POWER_DIR)/$*.log | grep -q '^BENCH PASS' || { tail -5 $(POWER_DIR)/$*.log; exit 1; }
	timeout $(CHECK_TIMEOUT) python3 scripts/pin_activity.py --activity $(POWER_DIR)/$*.nets.saif \
	  --netlist $(FINAL_NETLIST) --scope $(TOP)_tb/dut --output $@

$(POWER_DIR)/%.rpt: $(POWER_DIR)/%.saif
	$(call need,$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF))
	POWER_DEF=$(FINAL_DEF) POWER_NETLIST=$(FINAL_NETLIST) POWER_SPEF=$(FINAL_SPEF) POWER_ACTIVITY=$< \
	  POWER_SCOPE=$(TOP)_tb/dut POWER_REPORT=$@ timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init \
	  scripts/power.tcl > $(POWER_DIR)/$*.power.log 2>&1 || { tail -20 $(POWER_DIR)/$*.power.log; exit 1; }

.DELETE_ON_ERROR:
.PRECIOUS: $(POWER_DIR)/%.saif
.PHONY: FORCE
FORCE:
