TOP := pregel_tad
# the level, a speed grade or derivative of the RTL top: pregel_tad (120 MHz), pregel_tad_140, the
# four-template pregel_tad_t4, pregel_tad_compact on a smaller die, or the 1,024-wedge derivative
# pregel_tad_w1024
LEVEL ?= pregel_tad
LEVELS := pregel_tad pregel_tad_140 pregel_tad_t4 pregel_tad_compact pregel_tad_w1024
# levels whose views release 1.3 delivered
REFERENCE_13_LEVELS := pregel_tad pregel_tad_140
BUILD ?= build/$(LEVEL)
STAGE_TIMEOUT ?= 3600
CHECK_SETTINGS ?= flow/settings.tcl
EQUIV_TIMEOUT ?= 1200

empty :=
space := $(empty) $(empty)
comma := ,
define newline


endef

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_LEVEL := $(LEVEL)
LEVEL_SETTINGS := $(wildcard flow/$(LEVEL).tcl)
DESIGN_FILE := $(shell sed -n 's/^design = "\(.*\)"$$/\1/p' signoff/$(LEVEL).toml)

# the grade's clk period, its own case sets and its functional constraints, and the wedge index's width
WEDGE_BITS := 9
CLK_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')
ifeq ($(LEVEL),pregel_tad_140)
CASE_SET := cases_140
POWER_SET := power_140
FUNC_SDC := constraints/func_140.sdc
else ifeq ($(LEVEL),pregel_tad_t4)
CASE_SET := cases_t4
POWER_SET := power_t4
FUNC_SDC := constraints/func.sdc
else ifeq ($(LEVEL),pregel_tad_w1024)
CASE_SET := cases_w1024
POWER_SET := power_w1024
FUNC_SDC := constraints/func.sdc
PIN_INSERTS := --insert 'servo_wedge[9]=servo_wedge[8]'
WEDGE_BITS := 10
else
CASE_SET := cases
POWER_SET := power
FUNC_SDC := constraints/func.sdc
endif

setting = $(shell printf 'source flow/settings.tcl\nputs [join [list %s]]\n' '$(1)' | tclsh)
THREADS := $(call setting,$$common(threads))
LIBERTY_SLOW := $(call setting,{*}$$common(libs_slow))
KLAYOUT_TECH := $(call setting,$$final(layout_tech))
LAYOUT_LEFS := $(call setting,$$common(tech_lef) $$common(stdcell_lef) {*}$$common(macro_lefs))
LAYOUT_GDS := $(call setting,{*}$$final(cell_gds))
HANDOFF_MODES := $(call setting,{*}$$handoff(modes))
HANDOFF_CORNERS := $(call setting,{*}$$handoff(corners))
VIEW_NAME := $(call setting,$$handoff(name))
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn place spares dplace cts groute droute final eco handoff gds ci-flow equivalence early \
  cell-counts congestion \
  check-floorplan endpoint-classes ci picture signoff level-signoff release level-release level-checks own-checks clean FORCE

# the hand-off views of every level, with the GDS and the power report of each mode
all:
	$(foreach level,$(LEVELS),$(MAKE) handoff LEVEL=$(level)$(newline))

# A stage runs again only when the hash of its inputs changes. Its stamp is rewritten only then, so
# a file that was touched but not changed starts nothing.
define stamp
$(BUILD)/$(1)/inputs.sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@{ echo '$$(TOOL_VERSIONS)'; grep -hE '^set ($(2))\(' flow/settings.tcl $(LEVEL_SETTINGS); sha256sum $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

SDC_FILES_pregel_tad := $(addprefix constraints/,crossings.sdc flow.sdc func.sdc ports.sdc shift.sdc)
SDC_FILES_pregel_tad_140 := $(addprefix constraints/,crossings_140.sdc flow_140.sdc func_140.sdc ports.sdc shift.sdc)
SDC_FILES_pregel_tad_t4 := $(SDC_FILES_pregel_tad)
SDC_FILES_pregel_tad_compact := $(SDC_FILES_pregel_tad)
SDC_FILES_pregel_tad_w1024 := $(SDC_FILES_pregel_tad)
SDC_FILES := $(SDC_FILES_$(LEVEL))
STAGE_COMMON := flow/libraries.tcl $(SDC_FILES)
ROUTE_COMMON := flow/corners.tcl flow/rc.tcl flow/clocks.tcl flow/report.tcl $(PNR_HOOKS) $(SDC_FILES)

# stage, its groups of settings, its input files
$(eval $(call stamp,synth,common|synth,$(RTL_FILES) $(SYNTH_TOOL_FILES) $(SDC_FILES)))
$(eval $(call stamp,floorplan,common|floorplan,flow/floorplan.tcl $(STAGE_COMMON) $(BUILD)/synth/$(TOP).v))
$(eval $(call stamp,scan,common|scan,flow/scan.tcl $(STAGE_COMMON) $(BUILD)/floorplan/$(TOP).odb))
$(eval $(call stamp,pdn,common|pdn,flow/pdn.tcl $(STAGE_COMMON) $(BUILD)/scan/$(TOP).odb))
$(eval $(call stamp,place,common|scan|place,flow/place.tcl $(STAGE_COMMON) $(BUILD)/pdn/$(TOP).odb))
$(eval $(call stamp,spares,common|floorplan|spares,flow/spares.tcl $(STAGE_COMMON) $(BUILD)/place/$(TOP).odb))
$(eval $(call stamp,dplace,common|dplace,flow/dplace.tcl $(STAGE_COMMON) $(BUILD)/spares/$(TOP).odb))
$(eval $(call stamp,cts,common|cts|port_clock|extract,flow/cts.tcl flow/port_registers.tcl $(ROUTE_COMMON) $(BUILD)/dplace/$(TOP).odb))
$(eval $(call stamp,groute,common|cts|groute|extract,flow/groute.tcl $(ROUTE_COMMON) $(BUILD)/cts/$(TOP).odb))
ROUTED_REPORT := flow/extract.tcl flow/corner_report.tcl
$(eval $(call stamp,droute,common|droute|extract|reports|lead_window,flow/droute.tcl $(ROUTED_REPORT) $(ROUTE_COMMON) $(BUILD)/groute/$(TOP).odb))
$(eval $(call stamp,final,common|final|extract|reports|lead_window,flow/final.tcl $(ROUTED_REPORT) $(ROUTE_COMMON) $(BUILD)/droute/$(TOP).odb))
$(eval $(call stamp,eco,common|cts|port_clock|droute|final|eco|extract|reports|lead_window,flow/eco.tcl flow/parasitics.tcl flow/port_registers.tcl $(ROUTED_REPORT) $(ROUTE_COMMON) $(BUILD)/final/$(TOP).odb))
$(eval $(call stamp,handoff,common|final|extract|handoff,flow/handoff.tcl flow/handoff_sdc.tcl flow/handoff_lib.tcl flow/view_timing.tcl flow/view_flat.tcl flow/view_readback.tcl flow/parasitics.tcl $(ROUTE_COMMON) $(BUILD)/eco/$(TOP).odb))
$(eval $(call stamp,equivalence,common,$(RTL_FILES) $(EQUIV_TOOL_FILES) $(BUILD)/dplace/$(TOP).v $(BUILD)/synth/$(TOP).v))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	$(call synth_stage,$(@D))

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha256
	$(call pnr_stage,flow/floorplan.tcl,$(@D),$(BUILD)/synth/$(TOP).v)

$(BUILD)/scan/$(TOP).odb: $(BUILD)/scan/inputs.sha256
	$(call pnr_stage,flow/scan.tcl,$(@D),$(BUILD)/floorplan/$(TOP).odb)

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/inputs.sha256
	$(call pnr_stage,flow/pdn.tcl,$(@D),$(BUILD)/scan/$(TOP).odb)

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha256
	$(call pnr_stage,flow/place.tcl,$(@D),$(BUILD)/pdn/$(TOP).odb)

$(BUILD)/spares/$(TOP).odb: $(BUILD)/spares/inputs.sha256
	$(call pnr_stage,flow/spares.tcl,$(@D),$(BUILD)/place/$(TOP).odb)

$(BUILD)/dplace/$(TOP).odb: $(BUILD)/dplace/inputs.sha256
	$(call pnr_stage,flow/dplace.tcl,$(@D),$(BUILD)/spares/$(TOP).odb)

$(BUILD)/dplace/$(TOP).v $(BUILD)/dplace/$(TOP).def: $(BUILD)/dplace/$(TOP).odb

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha256
	$(call pnr_stage,flow/cts.tcl,$(@D),$(BUILD)/dplace/$(TOP).odb)

$(BUILD)/groute/$(TOP).odb: $(BUILD)/groute/inputs.sha256
	$(call pnr_stage,flow/groute.tcl,$(@D),$(BUILD)/cts/$(TOP).odb)

# a routed stage is extracted as the sign-off extracts it, and each corner is reported in a session of its
# own; the final and ECO reports fail on a memory clock lead outside its window
REPORT_CORNERS := slow typ fast
define routed_reports
$(call extraction,$(1)/$(TOP).def,$(1))
$(foreach corner,$(REPORT_CORNERS),$(call pnr_session,flow/corner_report.tcl,$(1),$(1)/$(TOP).odb,report_$(corner),REPORT_CORNER=$(corner) REPORT_WINDOW=$(2) REPORT_SETTINGS=$(CHECK_SETTINGS))$(newline))
endef

$(BUILD)/droute/$(TOP).odb: $(BUILD)/droute/inputs.sha256
	$(call pnr_stage,flow/droute.tcl,$(@D),$(BUILD)/groute/$(TOP).odb)
	$(call routed_reports,$(@D),0)

$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs.sha256
	$(call pnr_stage,flow/final.tcl,$(@D),$(BUILD)/droute/$(TOP).odb)
	$(call routed_reports,$(@D),1)

$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/inputs.sha256
	$(call pnr_stage,flow/eco.tcl,$(@D),$(BUILD)/final/$(TOP).odb)
	$(call routed_reports,$(@D),1)

$(BUILD)/final/$(TOP).def: $(BUILD)/final/$(TOP).odb
$(BUILD)/eco/$(TOP).def $(BUILD)/eco/$(TOP).v: $(BUILD)/eco/$(TOP).odb

# the layout's DEF is written by its stage, so these follow the stage's database
$(BUILD)/%/$(TOP).gds: $(BUILD)/%/$(TOP).odb flow/gds.py
	$(call gds_merge,$(@D)/$(TOP).def,$@,$(@D)/gds.log)

$(BUILD)/%/$(TOP).png: $(BUILD)/%/$(TOP).odb flow/picture.tcl
	$(call layout_picture,$(@D)/$(TOP).def,$@,$(@D)/picture.log)

# views for integration, each mode's constraints and each corner's timing in a session of its own, then each
# timing view read back as a black box and each corner timed flat, also a session each: folder, database,
# modes with timing views
define handoff_views
$(call pnr_session,flow/handoff.tcl,$(1),$(2),views)
$(foreach mode,$(HANDOFF_MODES),$(call pnr_session,flow/handoff_sdc.tcl,$(1),$(2),sdc_$(mode),HANDOFF_MODE=$(mode))$(newline))
$(foreach mode,$(3),$(foreach script,handoff_lib view_readback view_flat,$(foreach corner,$(HANDOFF_CORNERS),$(call pnr_session,flow/$(script).tcl,$(1),$(2),$(script)_$(mode)_$(corner),HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner))$(newline))))
endef

$(BUILD)/handoff/views: $(BUILD)/handoff/inputs.sha256
	$(call handoff_views,$(@D),$(BUILD)/eco/$(TOP).odb,$(HANDOFF_MODES))
	touch $@

# a port figure of a view that differs from flat timing by more than this fails, unless it is explained
HANDOFF_VIEW_LIMIT_PS ?= 20

$(BUILD)/handoff/done: $(BUILD)/handoff/views scripts/compare_views.py FORCE
	python3 scripts/compare_views.py --handoff $(@D) --top $(VIEW_NAME) --cell $(TOP) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --limit-ps $(HANDOFF_VIEW_LIMIT_PS)
	touch $@

$(BUILD)/equivalence/passed: $(BUILD)/equivalence/inputs.sha256
	$(call equivalence,$(BUILD)/dplace/$(TOP).v,$(BUILD)/equivalence/run)
	touch $@

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
spares: $(BUILD)/spares/$(TOP).odb
dplace: $(BUILD)/dplace/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
groute: $(BUILD)/groute/$(TOP).odb
droute: $(BUILD)/droute/$(TOP).odb
final: $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).png
eco: $(BUILD)/eco/$(TOP).odb
gds: $(BUILD)/eco/$(TOP).gds $(BUILD)/eco/$(TOP).png
# the GDS beside the other views, under their name
$(BUILD)/handoff/$(VIEW_NAME).gds: $(BUILD)/eco/$(TOP).gds $(BUILD)/handoff/views
	cp $< $@

# Every level's arcs are reported against its release 1.7 views. The derivative came after release 1.0,
# so it has no arcs of that release. The list is set ahead of the rule, which expands it when read.
ifeq ($(LEVEL),pregel_tad_w1024)
HANDOFF_COMPARISONS := compare-arrival-1.0 compare-pins-1.0 compare-arcs-1.7
else
HANDOFF_COMPARISONS := compare-release-1.0 $(if $(filter $(LEVEL),$(REFERENCE_13_LEVELS)),compare-release-1.3) compare-arcs-1.7
endif

handoff: $(BUILD)/handoff/done $(BUILD)/handoff/$(VIEW_NAME).gds power-check $(HANDOFF_COMPARISONS)
ci-flow: dplace
equivalence: $(BUILD)/equivalence/passed

early: $(BUILD)/dplace/$(TOP).def
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/dplace/$(TOP).def

check-floorplan: $(BUILD)/dplace/$(TOP).def
	python3 scripts/check_floorplan.py --def $(BUILD)/dplace/$(TOP).def --netlist $(BUILD)/dplace/$(TOP).v \
	  --synth-netlist $(BUILD)/synth/$(TOP).v --settings $(CHECK_SETTINGS)
	python3 scripts/compare_pins.py --def $(BUILD)/dplace/$(TOP).def --reference runs/reference-1.0 $(PIN_INSERTS)

# failing setup endpoints of a stage by class at the slow corner, with the worst lane and evt_ready paths in full
CLASS_STAGE ?= dplace
CLASS_THREADS ?= 4
CLASS_DIR = $(BUILD)/classes/$(CLASS_STAGE)

endpoint-classes:
	@mkdir -p $(CLASS_DIR)
	$(call pnr_session,scripts/endpoint_classes.tcl,$(CLASS_DIR),$(BUILD)/$(CLASS_STAGE)/$(TOP).odb,classes,CLASS_THREADS=$(CLASS_THREADS) \
	  CLASS_CLOCKS=$(if $(filter dplace,$(CLASS_STAGE)),ideal,propagated) CLASS_PARASITICS=$(if $(filter droute final eco,$(CLASS_STAGE)),spef,placement))
	python3 scripts/endpoint_classes.py --endpoints $(CLASS_DIR)/endpoints.csv --stage $(CLASS_STAGE) \
	  --period-ns $(CLK_PERIOD_NS) --path "worst lane path=$(CLASS_DIR)/lane.rpt" \
	  --path "worst evt_ready path=$(CLASS_DIR)/evt_ready.rpt" > $(CLASS_DIR)/classes.rpt
	cat $(CLASS_DIR)/classes.rpt

# global-route overflow by layer of a stage's placement, routed again with the stage's adjustments
CONGESTION_STAGE ?= groute

congestion:
	@mkdir -p $(BUILD)/congestion/$(CONGESTION_STAGE)
	$(call pnr_session,scripts/congestion.tcl,$(BUILD)/congestion/$(CONGESTION_STAGE),$(BUILD)/$(CONGESTION_STAGE)/$(TOP).odb,route)
	tail -24 $(BUILD)/congestion/$(CONGESTION_STAGE)/route.log

# cells and cell area of the level's synthesized netlist by module, against the 120 MHz level's
cell-counts: $(BUILD)/synth/$(TOP).v
	$(MAKE) synth LEVEL=pregel_tad
	python3 scripts/cell_counts.py --netlist pregel_tad=build/pregel_tad/synth/$(TOP).v \
	  --netlist $(LEVEL)=$(BUILD)/synth/$(TOP).v $(foreach lef,$(sort $(LAYOUT_LEFS) $(REFERENCE_LEFS)),--lef $(lef))

# the 120 MHz level's memories, for a level with others
REFERENCE_LEFS := $(shell printf 'source flow/settings.tcl\nputs [join $$common(macro_lefs)]\n' | FLOW_LEVEL=pregel_tad tclsh)

picture: $(BUILD)/dplace/$(TOP).def
	PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/dplace/$(TOP).png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl > $(BUILD)/dplace/picture.log 2>&1

-include scripts/checks.mk
include scripts/memory_clock.mk
include scripts/reference.mk
-include scripts/antenna.mk
include scripts/cases.mk
include scripts/clock_slew.mk
include scripts/counters.mk
include scripts/lost_clear.mk
include w1024/w1024.mk
include scripts/history_words.mk
include scripts/wedge_rules.mk

# Release 1.8: every level from its RTL to its sign-off in both modes, views with the power of every mode,
# and own checks. The levels run side by side, each at the flow's pinned thread count; then the benches
# and checks that span levels.
# levels at a time, and the cores of each sign-off run
RELEASE_JOBS ?= 3
SIGNOFF_CORES ?= 4

.PHONY: release-common

signoff:
	$(MAKE) -k -j$(RELEASE_JOBS) $(addprefix signoff-level-,$(LEVELS))
	$(MAKE) release-common

release:
	$(MAKE) -k -j$(RELEASE_JOBS) $(addprefix release-level-,$(LEVELS))
	$(MAKE) release-common

# each level's make runs its own steps one at a time
signoff-level-%:
	@mkdir -p build/$*
	$(MAKE) -j1 level-signoff LEVEL=$* > build/$*/$@.log 2>&1 \
	  || { tail -40 build/$*/$@.log; echo "$@ failed, log in build/$*/$@.log"; exit 1; }
	@grep -h '^SIGNOFF' build/$*/$@.log

release-level-%:
	@mkdir -p build/$*
	$(MAKE) -j1 level-release LEVEL=$* > build/$*/$@.log 2>&1 \
	  || { tail -40 build/$*/$@.log; echo "$@ failed, log in build/$*/$@.log"; exit 1; }
	@grep -h '^SIGNOFF' build/$*/$@.log

release-common:
	$(MAKE) counter-clear-check
	$(MAKE) cases-check
	$(MAKE) lost-clear-generate-check
	$(MAKE) history-words-generate-check
	$(MAKE) history-words-rtl history-words-faults history-words-expectations LEVEL=pregel_tad
	$(MAKE) history-words-rtl history-words-faults history-words-expectations LEVEL=$(W1024_LEVEL)
	$(MAKE) wedge-rules-generate-check
	$(foreach level,$(LEVELS),$(MAKE) wedge-rules-faults LEVEL=$(level)$(newline))

# the own checks of a routed level, after its views and power runs
LEVEL_CHECKS_pregel_tad := history-words-netlist
LEVEL_CHECKS_pregel_tad_compact := read-wires
LEVEL_CHECKS_pregel_tad_w1024 := w1024-vectors w1024-vector-power history-words-netlist

level-checks:
	$(MAKE) scan-check reset-check layout-check memory-clock-check clock-slew current-density
	$(MAKE) wedge-rules-rtl wedge-rules-netlist $(if $(LOST_CLEAR_SET),lost-clear-rtl lost-clear-netlist) $(LEVEL_CHECKS_$(LEVEL))

# one level's sign-off in both modes, its views with the power of every mode, and its own checks
level-signoff: $(BUILD)/eco/$(TOP).gds $(BUILD)/eco/$(TOP).png
	signoff run signoff/$(LEVEL).toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff
	$(MAKE) handoff
	$(MAKE) level-checks

level-release: $(BUILD)/eco/$(TOP).gds $(BUILD)/eco/$(TOP).png
	signoff run signoff/$(LEVEL).toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --release --out $(BUILD)/signoff-release
	$(MAKE) handoff
	$(MAKE) level-checks

ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci
	$(foreach level,$(filter-out $(TOP),$(LEVELS)),signoff run signoff/$(level).toml --only design,bench --out build/$(level)/signoff-ci$(newline))
	$(MAKE) cases-check
	$(MAKE) counter-clear-check
	$(MAKE) lost-clear-generate-check
	$(foreach level,$(LOST_CLEAR_LEVELS),$(MAKE) lost-clear-rtl LEVEL=$(level)$(newline))
	$(MAKE) memory-clock-rtl
	$(MAKE) memory-clock-rtl LEVEL=pregel_tad_140
	$(MAKE) memory-clock-rtl LEVEL=pregel_tad_t4
	$(MAKE) history-words-rtl LEVEL=pregel_tad
	$(MAKE) history-words-rtl LEVEL=$(W1024_LEVEL)
	$(MAKE) wedge-rules-generate-check
	$(foreach level,$(LEVELS),$(MAKE) wedge-rules-rtl wedge-rules-faults LEVEL=$(level)$(newline))
	$(MAKE) -j2 $(addprefix ci-level-,$(CI_FLOW_LEVELS))

# each placed level's flow to detailed placement, its equivalence, early sign-off and floorplan check, two
# levels at a time
CI_FLOW_LEVELS := pregel_tad pregel_tad_t4 pregel_tad_compact pregel_tad_w1024

ci-level-%:
	$(MAKE) ci-flow LEVEL=$*
	$(MAKE) equivalence LEVEL=$*
	$(MAKE) early LEVEL=$*
	$(MAKE) check-floorplan LEVEL=$*

clean:
	rm -rf $(BUILD)

FORCE:
