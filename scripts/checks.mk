TOP ?= pregel_tad
BUILD ?= build/$(TOP)
PDK_ROOT ?= /opt/pdk
OPENROAD ?= openroad
CHECK_TIMEOUT ?= 3600

FINAL_DEF ?= $(BUILD)/eco/$(TOP).def
FINAL_NETLIST ?= $(BUILD)/eco/$(TOP).v
FINAL_GDS ?= $(BUILD)/eco/$(TOP).gds
FINAL_SPEF ?= $(BUILD)/eco/typ.spef
FINAL_LEF ?= $(BUILD)/handoff/$(VIEW_NAME).lef
SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v
SCAN_RECORD ?= $(BUILD)/place/stage.log
CHECKS_DIR ?= $(BUILD)/checks

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
CHECK_RTL_FILES ?= $(RTL_FILES)

include tools/sim.mk

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_PRIMITIVES := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_SRAMS := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(addsuffix .v,$(call setting,$$common(macros))))

.PHONY: own-checks scan-check reset-check layout-check power-check power-func power-shift power-hot bank-power \
  current-density

own-checks: scan-check reset-check layout-check power-check memory-clock-check clock-slew current-density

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

# chain lengths that the flow recorded, as the scan bench's plusargs
define chain_lengths
@mkdir -p $(dir $(1))
sed -n 's/^place: chain \([0-9]*\) has \([0-9]*\) flops$$/+length\1=\2/p' $(SCAN_RECORD) | sort -u > $(1)
test $$(wc -l < $(1)) -eq 8 || { echo "$@: $(SCAN_RECORD) does not record eight chains"; exit 1; }
endef

# shift clock of the shift mode's constraints
SHIFT_PERIOD_NS := $(shell sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' constraints/shift.sdc)

# more plusargs for the scan bench's shift runs; +memories_off also fails on a memory enabled or clocked
SCAN_OPTIONS ?= +memories_off
# the bench's wedge index as wide as the level's
SCAN_DEFINES = +define+SCAN_TB_WEDGE_BITS=$(WEDGE_BITS)

# scan shift through every chain
scan-check: $(CELL_MODELS)
	$(call need,$(FINAL_NETLIST) $(SCAN_RECORD))
	test -n "$(SHIFT_PERIOD_NS)" || { echo "$@: no clk period in constraints/shift.sdc"; exit 1; }
	$(call file_list,$(CHECKS_DIR)/scan/files.f,$(FINAL_NETLIST) tests/scan/scan_tb.sv)
	$(call chain_lengths,$(CHECKS_DIR)/scan/lengths)
	$(call simulate,$(CHECKS_DIR)/scan/files.f,scan_tb,$(CHECKS_DIR)/scan/scan.log,$(SIM_NETLIST_OPTIONS) $(SCAN_DEFINES) \
	  +period_ns=$(SHIFT_PERIOD_NS) $$(cat $(CHECKS_DIR)/scan/lengths) $(SCAN_OPTIONS))
	grep -E ': chain|SCAN' $(CHECKS_DIR)/scan/scan.log
	grep -q '^SCAN PASS' $(CHECKS_DIR)/scan/scan.log && ! grep -q 'FAIL\|ERROR' $(CHECKS_DIR)/scan/scan.log

# smoke run from unknown state, RTL and final netlist, in the grade's own case set
RESET_RUN = +test=$(call case_test,smoke) +period_ns=$(CLK_PERIOD_NS) +define+RESET_TB_BENCH=$(BENCH_TOP)

reset-check: $(CELL_MODELS)
	$(call need,$(FINAL_NETLIST) $(call case_stim,smoke))
	$(call file_list,$(CHECKS_DIR)/reset/rtl.f,$(CHECK_RTL_FILES) $(BENCH_FILES) tests/reset/reset_tb.sv)
	$(call file_list,$(CHECKS_DIR)/reset/netlist.f,$(FINAL_NETLIST) $(BENCH_FILES) tests/reset/reset_tb.sv)
	$(call simulate,$(CHECKS_DIR)/reset/rtl.f,reset_tb,$(CHECKS_DIR)/reset/rtl.log,$(SIM_RTL_OPTIONS) $(RESET_RUN))
	$(call simulate,$(CHECKS_DIR)/reset/netlist.f,reset_tb,$(CHECKS_DIR)/reset/netlist.log,$(SIM_NETLIST_OPTIONS) $(RESET_RUN))
	@for view in rtl netlist; do \
	  log=$(CHECKS_DIR)/reset/$$view.log; \
	  grep -E '^(first|BENCH|RESET) ' $$log | head -12 | sed "s/^/$$view: /"; \
	  grep -q '^BENCH PASS' $$log && grep -q '^RESET PASS' $$log && ! grep -q 'FAIL' $$log || exit 1; \
	done

# layout targets, TopMetal2 spacing and the hand-off abstract's keep-out included
LAYOUT_OPTIONS ?=

layout-check:
	$(call need,$(FINAL_DEF) $(FINAL_NETLIST) $(SYNTH_NETLIST) $(if $(FINAL_GDS),$(FINAL_GDS)) $(if $(FINAL_LEF),$(FINAL_LEF)))
	@mkdir -p $(CHECKS_DIR)/layout
	timeout $(CHECK_TIMEOUT) python3 scripts/check_floorplan.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) \
	  --synth-netlist $(SYNTH_NETLIST) --settings flow/settings.tcl $(if $(FINAL_GDS),--gds $(FINAL_GDS)) $(if $(FINAL_LEF),--lef $(FINAL_LEF)) \
	  $(LAYOUT_OPTIONS) > $(CHECKS_DIR)/layout/layout.rpt 2>&1; status=$$?; cat $(CHECKS_DIR)/layout/layout.rpt; exit $$status

# Power at the typical corner in both modes. The functional runs take the bench's activity over the whole
# run, and the scan shift takes it over one chain load with both clocks behind full chains. Without a SPEF
# (FINAL_SPEF empty) the wires are estimated from placement, and the figures are marked as estimates.
# The locked workload leaves templates 2 and 3 without coefficients, so the four-template level takes its
# touchdown-search power from a run of its own that programs all four.
ifeq ($(LEVEL),pregel_tad_t4)
POWER_RUNS := search track unloaded strobing
POWER_REFERENCE := search
else
POWER_RUNS := workload track unloaded strobing
POWER_REFERENCE := workload
endif
POWER_DIR := $(CHECKS_DIR)/power
SHIFT_DIR := $(CHECKS_DIR)/shift
LIMITS := signoff/$(LEVEL).limits.toml
IR_LIMIT_PCT ?=

# run whose nets of most switching power are listed
NETS_RUN := track

# ceilings of release 1.2 at 120 MHz, in mW, for the 120 MHz level and the compact level: the cells, and the
# memories no higher than in release 1.0; the 140 MHz grade is held to the ratios alone
ifneq ($(filter $(LEVEL),pregel_tad pregel_tad_compact),)
POWER_LIMITS ?= workload=9.072 track=4.20 unloaded=0.50
POWER_MACRO_LIMITS ?= workload=0.946 track=0.665 unloaded=0.0022
endif

# The bench reads tests/cases/NAME.stim, so the power-only cases and the other grade's case sets go by
# a path from there.
POWER_CASES := strobing search
case_folder = $(if $(filter $(1),$(POWER_CASES)),$(POWER_SET),$(CASE_SET))
case_stim = tests/$(call case_folder,$(1))/$(1).stim
case_test = $(if $(filter cases,$(call case_folder,$(1))),$(1),../$(call case_folder,$(1))/$(1))

power-check: power-func power-shift power-hot

power-func: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).rpt)
	timeout $(CHECK_TIMEOUT) python3 scripts/check_power.py --netlist $(FINAL_NETLIST) --nets $(NETS_RUN) --reference $(POWER_REFERENCE) \
	  $(foreach limit,$(POWER_LIMITS),--limit $(limit)) $(foreach limit,$(POWER_MACRO_LIMITS),--macro-limit $(limit)) \
	  $(foreach run,$(POWER_RUNS),--report $(run)=$(POWER_DIR)/$(run).rpt) \
	  > $(POWER_DIR)/func.rpt 2>&1; status=$$?; cat $(POWER_DIR)/func.rpt; exit $$status

# the filter bank's share of the reports that power-func left, by group and template
bank-power:
	$(call need,$(FINAL_NETLIST) $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).rpt))
	timeout $(CHECK_TIMEOUT) python3 scripts/bank_power.py --netlist $(FINAL_NETLIST) \
	  $(foreach run,$(POWER_RUNS),--report $(run)=$(POWER_DIR)/$(run).rpt) \
	  > $(POWER_DIR)/bank.rpt 2>&1; status=$$?; cat $(POWER_DIR)/bank.rpt; exit $$status

power-shift: $(SHIFT_DIR)/shift.rpt $(SHIFT_DIR)/ir.log
	timeout $(CHECK_TIMEOUT) python3 scripts/check_power.py --netlist $(FINAL_NETLIST) --report shift=$< \
	  > $(SHIFT_DIR)/power.rpt 2>&1; status=$$?; cat $(SHIFT_DIR)/power.rpt; exit $$status
	timeout $(CHECK_TIMEOUT) python3 scripts/check_ir.py --log $(SHIFT_DIR)/ir.log --voltages $(SHIFT_DIR) \
	  --limits $(LIMITS) $(if $(IR_LIMIT_PCT),--limit-pct $(IR_LIMIT_PCT)) --power-report $< \
	  > $(SHIFT_DIR)/ir.rpt 2>&1; status=$$?; echo; cat $(SHIFT_DIR)/ir.rpt; exit $$status

$(POWER_DIR)/%.saif: $(CELL_MODELS) FORCE
	$(call need,$(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_SPEF) $(call case_stim,$*))
	$(call file_list,$(POWER_DIR)/$*.f,$(FINAL_NETLIST) $(BENCH_FILES))
	$(call simulate,$(POWER_DIR)/$*.f,$(BENCH_TOP),$(POWER_DIR)/$*.log,$(SIM_NETLIST_OPTIONS) +test=$(call case_test,$*) \
	  +period_ns=$(CLK_PERIOD_NS) $(call sim_activity,$(POWER_DIR)/$*.nets.saif,$(BENCH_TOP).dut))
	tail -1 $(POWER_DIR)/$*.log | grep -q '^BENCH PASS' || { tail -5 $(POWER_DIR)/$*.log; exit 1; }
	timeout $(CHECK_TIMEOUT) python3 scripts/pin_activity.py --activity $(POWER_DIR)/$*.nets.saif \
	  --netlist $(FINAL_NETLIST) --scope $(BENCH_TOP)/dut --output $@

$(POWER_DIR)/%.rpt: $(POWER_DIR)/%.saif
	$(call need,$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF))
	POWER_DEF=$(FINAL_DEF) POWER_NETLIST=$(FINAL_NETLIST) POWER_SPEF=$(FINAL_SPEF) POWER_ACTIVITY=$< \
	  POWER_SCOPE=$(BENCH_TOP)/dut POWER_SDC=$(FUNC_SDC) POWER_BENCH="$(BENCH_FILES) +test=$(call case_test,$*) +period_ns=$(CLK_PERIOD_NS)" \
	  POWER_REPORT=$@ timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init \
	  scripts/power.tcl > $(POWER_DIR)/$*.power.log 2>&1 || { tail -20 $(POWER_DIR)/$*.power.log; exit 1; }

# The window opens when the longest chain holds the pattern, at its length times the shift period, and the
# bench ends the run when the window closes. The SAIF's duration must equal the window that the bench prints.
$(SHIFT_DIR)/shift.saif: $(CELL_MODELS) FORCE
	$(call need,$(FINAL_NETLIST) $(SCAN_RECORD))
	test -n "$(SHIFT_PERIOD_NS)" || { echo "$@: no clk period in constraints/shift.sdc"; exit 1; }
	$(call file_list,$(SHIFT_DIR)/files.f,$(FINAL_NETLIST) tests/scan/scan_tb.sv)
	$(call chain_lengths,$(SHIFT_DIR)/lengths)
	longest=$$(sed 's/.*=//' $(SHIFT_DIR)/lengths | sort -n | tail -1); \
	printf '%s\n' +period_ns=$(SHIFT_PERIOD_NS) +window_shifts=$$longest $$(cat $(SHIFT_DIR)/lengths) $(SCAN_OPTIONS) \
	  > $(SHIFT_DIR)/plusargs; \
	start=$$(python3 -c "print(round($$longest * $(SHIFT_PERIOD_NS) * 1000))"); \
	$(call simulate,$(SHIFT_DIR)/files.f,scan_tb,$(SHIFT_DIR)/shift.log,$(SIM_NETLIST_OPTIONS) $(SCAN_DEFINES) $$(cat $(SHIFT_DIR)/plusargs) \
	  $(call sim_activity,$(SHIFT_DIR)/shift.nets.saif,scan_tb.dut,$$start))
	grep -E ': chain|SHIFT' $(SHIFT_DIR)/shift.log
	grep -q '^SHIFT PASS' $(SHIFT_DIR)/shift.log && ! grep -q 'FAIL\|ERROR' $(SHIFT_DIR)/shift.log
	timeout $(CHECK_TIMEOUT) python3 scripts/pin_activity.py --activity $(SHIFT_DIR)/shift.nets.saif \
	  --netlist $(FINAL_NETLIST) --scope scan_tb/dut --output $@ \
	  --window-ns $$(sed -n 's/^SHIFT WINDOW \([0-9.]*\) ns to \([0-9.]*\) ns.*/\1 \2/p' $(SHIFT_DIR)/shift.log)

$(SHIFT_DIR)/shift.rpt: $(SHIFT_DIR)/shift.saif
	$(call need,$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF))
	POWER_DEF=$(FINAL_DEF) POWER_NETLIST=$(FINAL_NETLIST) POWER_SPEF=$(FINAL_SPEF) POWER_ACTIVITY=$< \
	  POWER_SCOPE=scan_tb/dut POWER_SDC=constraints/shift.sdc \
	  POWER_BENCH="tests/scan/scan_tb.sv $$(cat $(SHIFT_DIR)/plusargs | tr '\n' ' ')($$(grep '^SHIFT WINDOW' $(SHIFT_DIR)/shift.log))" \
	  POWER_REPORT=$@ timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init \
	  scripts/power.tcl > $(SHIFT_DIR)/shift.power.log 2>&1 || { tail -20 $(SHIFT_DIR)/shift.power.log; exit 1; }

# The same activity at the slow corner (125 C), where leakage is highest. These figures carry no target.
HOT_DIR := $(CHECKS_DIR)/power_slow
HOT_SPEF ?= $(BUILD)/eco/slow.spef

power-hot: $(foreach run,$(POWER_RUNS),$(HOT_DIR)/$(run).rpt) $(HOT_DIR)/shift.rpt
	timeout $(CHECK_TIMEOUT) python3 scripts/check_power.py --netlist $(FINAL_NETLIST) --no-targets --reference $(POWER_REFERENCE) \
	  $(foreach run,$(POWER_RUNS),--report $(run)=$(HOT_DIR)/$(run).rpt) > $(HOT_DIR)/func.rpt 2>&1; \
	  status=$$?; cat $(HOT_DIR)/func.rpt; test $$status -eq 0
	timeout $(CHECK_TIMEOUT) python3 scripts/check_power.py --netlist $(FINAL_NETLIST) --report shift=$(HOT_DIR)/shift.rpt \
	  > $(HOT_DIR)/power.rpt 2>&1; status=$$?; cat $(HOT_DIR)/power.rpt; exit $$status

$(HOT_DIR)/%.rpt: $(POWER_DIR)/%.saif
	$(call need,$(FINAL_DEF) $(FINAL_NETLIST) $(HOT_SPEF))
	@mkdir -p $(@D)
	POWER_CORNER=slow POWER_DEF=$(FINAL_DEF) POWER_NETLIST=$(FINAL_NETLIST) POWER_SPEF=$(HOT_SPEF) POWER_ACTIVITY=$< \
	  POWER_SCOPE=$(BENCH_TOP)/dut POWER_SDC=$(FUNC_SDC) POWER_BENCH="$(BENCH_FILES) +test=$(call case_test,$*) +period_ns=$(CLK_PERIOD_NS)" \
	  POWER_REPORT=$@ timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init \
	  scripts/power.tcl > $(HOT_DIR)/$*.power.log 2>&1 || { tail -20 $(HOT_DIR)/$*.power.log; exit 1; }

$(HOT_DIR)/shift.rpt: $(SHIFT_DIR)/shift.saif
	$(call need,$(FINAL_DEF) $(FINAL_NETLIST) $(HOT_SPEF))
	@mkdir -p $(@D)
	POWER_CORNER=slow POWER_DEF=$(FINAL_DEF) POWER_NETLIST=$(FINAL_NETLIST) POWER_SPEF=$(HOT_SPEF) POWER_ACTIVITY=$< \
	  POWER_SCOPE=scan_tb/dut POWER_SDC=constraints/shift.sdc \
	  POWER_BENCH="tests/scan/scan_tb.sv $$(cat $(SHIFT_DIR)/plusargs | tr '\n' ' ')($$(grep '^SHIFT WINDOW' $(SHIFT_DIR)/shift.log))" \
	  POWER_REPORT=$@ timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init \
	  scripts/power.tcl > $(HOT_DIR)/shift.power.log 2>&1 || { tail -20 $(HOT_DIR)/shift.power.log; exit 1; }

# static IR drop at the shift power, over the TopMetal2 straps that are the block's supply pins
$(SHIFT_DIR)/ir.log: $(SHIFT_DIR)/shift.saif
	$(call need,$(FINAL_DEF) $(FINAL_SPEF))
	rm -f $(SHIFT_DIR)/*.voltage.csv
	IR_DEF=$(FINAL_DEF) IR_SPEF=$(FINAL_SPEF) IR_SDC=constraints/shift.sdc IR_ACTIVITY=$< IR_SCOPE=scan_tb/dut \
	  IR_DIR=$(SHIFT_DIR) timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init scripts/ir_drop.tcl > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	mv $@.new $@

# Current density of every segment and via of both supply grids against the kit's DC limits, in scan shift
# and in touchdown search. Each activity is solved again, with the current of every segment and via written.
CURRENT_DIR := $(CHECKS_DIR)/current
CURRENT_RUNS := shift $(POWER_REFERENCE)

current-density: $(foreach run,$(CURRENT_RUNS),$(CURRENT_DIR)/$(run)/ir.log)
	$(call need,$(FINAL_DEF) $(LAYOUT_LEFS))
	timeout $(CHECK_TIMEOUT) python3 scripts/check_current_density.py --def $(FINAL_DEF) \
	  $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) $(foreach run,$(CURRENT_RUNS),--activity $(run)=$(CURRENT_DIR)/$(run)) \
	  > $(CURRENT_DIR)/current.rpt 2>&1; status=$$?; cat $(CURRENT_DIR)/current.rpt; exit $$status

# one solve: activity, constraints, the bench's scope
define current_solve
$(call need,$(FINAL_DEF) $(FINAL_SPEF))
@mkdir -p $(@D)
rm -f $(@D)/*.csv
start=$$(date +%s); \
IR_DEF=$(FINAL_DEF) IR_SPEF=$(FINAL_SPEF) IR_SDC=$(2) IR_ACTIVITY=$(1) IR_SCOPE=$(3) IR_DIR=$(@D) IR_CURRENTS=1 \
  timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init scripts/ir_drop.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }; \
echo "current: $(notdir $(@D)) solved in $$(( $$(date +%s) - start )) s"
mv $@.new $@
endef

$(CURRENT_DIR)/shift/ir.log: $(SHIFT_DIR)/shift.saif
	$(call current_solve,$<,constraints/shift.sdc,scan_tb/dut)

$(CURRENT_DIR)/$(POWER_REFERENCE)/ir.log: $(POWER_DIR)/$(POWER_REFERENCE).saif
	$(call current_solve,$<,$(FUNC_SDC),$(BENCH_TOP)/dut)

.DELETE_ON_ERROR:
.PRECIOUS: $(POWER_DIR)/%.saif $(SHIFT_DIR)/shift.saif
.PHONY: FORCE
FORCE:
