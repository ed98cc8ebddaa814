ECO1 := $(BUILD)/eco1
ECO1_SOURCES := $(RTL_FILES)
ECO1_RTL_FILES := $(addprefix $(ECO1)/,$(ECO1_SOURCES))

.PHONY: eco1 eco1-rtl eco1-enables eco1-checks handoff-eco1 signoff-eco1 release-eco1

eco1: $(ECO1)/route/$(TOP).gds $(ECO1)/route/$(TOP).png $(ECO1)/synth/$(TOP).v eco1-enables
eco1-rtl: $(ECO1)/rtl/applied

# the release's RTL, patched in a copy, and a design description that names the copy
$(ECO1)/rtl/applied: $(ECO1_SOURCES) eco/eco1.patch design.json
	rm -rf $(ECO1)/rtl
	mkdir -p $(ECO1)/rtl
	cp $(ECO1_SOURCES) $(ECO1)/rtl/
	patch -p1 -d $(ECO1) --no-backup-if-mismatch --quiet < eco/eco1.patch
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = ["$(ECO1)/" + name for name in design["files"]]; \
	  json.dump(design, sys.stdout, indent=2)' > $(ECO1)/design.json
	touch $@

$(ECO1_RTL_FILES) $(ECO1)/design.json: $(ECO1)/rtl/applied

# the patched RTL synthesized, the reference for equivalence
$(eval $(call stamp,eco1/synth,common|synth,$(ECO1_RTL_FILES) $(SYNTH_TOOL_FILES) $(SDC_FILES)))

$(ECO1)/synth/$(TOP).v: RTL_FILES = $(ECO1_RTL_FILES)
$(ECO1)/synth/$(TOP).v: $(ECO1)/synth/inputs.sha256
	$(call synth_stage,$(@D))

# the change itself, on the release's routed database
$(eval $(call stamp,eco1/route,common|droute|final|extract|reports|lead_window,eco/eco1.tcl $(ROUTED_REPORT) $(ROUTE_COMMON) $(BUILD)/eco/$(TOP).odb))

$(ECO1)/route/$(TOP).odb: $(ECO1)/route/inputs.sha256
	$(call pnr_stage,eco/eco1.tcl,$(@D),$(BUILD)/eco/$(TOP).odb)
	$(call routed_reports,$(@D),1)

$(ECO1)/route/$(TOP).def $(ECO1)/route/$(TOP).v: $(ECO1)/route/$(TOP).odb

# setup and hold at the memories' enable pins before and after the change, each corner in a session
ENABLE_REPORTS := $(foreach stage,before after,$(foreach corner,$(REPORT_CORNERS),$(ECO1)/enables/$(stage)_$(corner).rpt))
eco1-enables: $(ENABLE_REPORTS)

$(ECO1)/enables/before_%.rpt: $(BUILD)/eco/$(TOP).odb eco/enable_report.tcl
	@mkdir -p $(@D)
	$(call pnr_session,eco/enable_report.tcl,$(@D),$<,before_$*,REPORT_CORNER=$* REPORT_FILE=$@)

$(ECO1)/enables/after_%.rpt: $(ECO1)/route/$(TOP).odb eco/enable_report.tcl
	@mkdir -p $(@D)
	$(call pnr_session,eco/enable_report.tcl,$(@D),$<,after_$*,REPORT_CORNER=$* REPORT_FILE=$@)

# the views of release 1.1, the shift mode's timing views included, and the abstract's pins against 1.0's
$(eval $(call stamp,eco1/handoff,common|final|extract|handoff,flow/handoff.tcl flow/handoff_sdc.tcl flow/handoff_lib.tcl flow/view_timing.tcl flow/view_flat.tcl flow/view_readback.tcl $(ROUTE_COMMON) $(ECO1)/route/$(TOP).odb))

$(ECO1)/handoff/views: $(ECO1)/handoff/inputs.sha256
	$(call handoff_views,$(@D),$(ECO1)/route/$(TOP).odb,$(HANDOFF_MODES))
	touch $@

$(ECO1)/handoff/done: $(ECO1)/handoff/views $(BUILD)/handoff/views scripts/compare_views.py scripts/compare_pins.py FORCE
	python3 scripts/compare_views.py --handoff $(@D) --top $(TOP) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --limit-ps $(HANDOFF_VIEW_LIMIT_PS)
	python3 scripts/compare_pins.py --lef $(BUILD)/handoff/$(TOP).lef $(@D)/$(TOP).lef \
	  --order $(BUILD)/handoff/$(TOP)_pins.csv $(@D)/$(TOP)_pins.csv | tee $(@D)/pins.rpt
	grep -q '^PINS EQUAL' $(@D)/pins.rpt
	touch $@

# the own checks on the changed layout, the scan bench with the memories' enables watched
ECO1_CHECKS := FINAL_DEF=$(ECO1)/route/$(TOP).def FINAL_NETLIST=$(ECO1)/route/$(TOP).v FINAL_GDS=$(ECO1)/route/$(TOP).gds \
  FINAL_SPEF=$(ECO1)/route/typ.spef FINAL_LEF=$(ECO1)/handoff/$(TOP).lef SYNTH_NETLIST=$(ECO1)/synth/$(TOP).v \
  CHECKS_DIR=$(ECO1)/checks SCAN_OPTIONS=+memories_off CHECK_RTL_FILES="$(ECO1_RTL_FILES)"

handoff-eco1: $(ECO1)/handoff/done $(ECO1)/route/$(TOP).gds
	$(MAKE) power-check $(ECO1_CHECKS)

eco1-checks:
	$(MAKE) scan-check reset-check layout-check $(ECO1_CHECKS)

signoff-eco1: $(ECO1)/route/$(TOP).gds $(ECO1)/synth/$(TOP).v $(ECO1)/rtl/applied
	signoff run signoff/$(TOP)_eco1.toml -D build=$(BUILD)
	$(MAKE) handoff-eco1 eco1-enables
	$(MAKE) eco1-checks

release-eco1: $(ECO1)/route/$(TOP).gds $(ECO1)/synth/$(TOP).v $(ECO1)/rtl/applied
	signoff run signoff/$(TOP)_eco1.toml -D build=$(BUILD) --release --out $(BUILD)/signoff-release-eco1
	$(MAKE) handoff-eco1 eco1-enables
	$(MAKE) eco1-checks
