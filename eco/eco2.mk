# Release 1.6: the LOST clear at the write's edge, as a metal-only change on each level's release 1.5
# layout. The frozen RTL, tests and stage scripts stay as they are; the change to them is eco/eco2.patch,
# applied to a copy.
ECO2 := $(BUILD)/eco2
ECO2_SRC := build/eco2/src
ECO2_PATCHED := $(sort $(wildcard rtl/*.sv)) model/pregel_tad_model.py model/gen_cases.py model/gen_power_cases.py \
  tests/cases/workload.stim tests/cases/workload.exp tests/counters/counters_tb.sv doc/interface.rst doc/plan.rst
ECO2_RTL_FILES := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_CONFIG := signoff/$(LEVEL)_eco2.toml
ECO2_SCRIPTS := eco/eco2_settings.tcl eco/eco2_route.tcl eco/eco2_splice.py eco/eco2_load.tcl

.PHONY: eco2 eco2-source eco2-path eco2-checks eco2-handoff eco2-level-signoff eco2-level-release eco2-cases-check \
  eco2-counters eco2-extra-rules eco2-antenna eco2-lost-clear-rtl eco2-ci

eco2: $(ECO2)/route/$(TOP).gds $(ECO2)/route/$(TOP).png $(ECO2)/route/eco2_area.png $(ECO2)/synth/$(TOP).v eco2-path
eco2-source: $(ECO2_SRC)/applied

$(ECO2_SRC)/applied: $(ECO2_PATCHED) eco/eco2.patch eco/eco2.mk
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp --parents $(ECO2_PATCHED) $(ECO2_SRC)/
	patch -p1 -d $(ECO2_SRC) --no-backup-if-mismatch --quiet < eco/eco2.patch
	touch $@

$(ECO2_RTL_FILES) $(ECO2_SRC)/tests/counters/counters_tb.sv: $(ECO2_SRC)/applied ;

# the level's design description, naming the patched copy
$(ECO2)/design.json: $(ECO2_SRC)/applied $(DESIGN_FILE)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open("$(DESIGN_FILE)")); \
	  design["files"] = ["$(ECO2_SRC)/" + name for name in design["files"]]; \
	  json.dump(design, sys.stdout, indent=2)' > $@

# the patched RTL synthesized, the reference for equivalence
$(eval $(call stamp,eco2/synth,common|synth,$(ECO2_RTL_FILES) $(SYNTH_TOOL_FILES) $(SDC_FILES)))

$(ECO2)/synth/$(TOP).v: RTL_FILES = $(ECO2_RTL_FILES)
$(ECO2)/synth/$(TOP).v: $(ECO2)/synth/inputs.sha256
	$(call synth_stage,$(@D))
	$(call compare_netlist,$@,$(REFERENCE_16_DIR)/netlists.sha256,1.6)

# The two nets whose pins change are routed in a scratch layout in which every other wire is held, and
# their routes are spliced into the released DEF, which is then read back and written out unchanged.
$(eval $(call stamp,eco2/route,common|extract|reports|lead_window,$(ECO2_SCRIPTS) $(ROUTED_REPORT) $(ROUTE_COMMON) $(BUILD)/eco/$(TOP).def))

$(ECO2)/route/$(TOP).odb: $(ECO2)/route/inputs.sha256
	$(call pnr_session,eco/eco2_route.tcl,$(@D),$(BUILD)/eco/$(TOP).def,route)
	python3 eco/eco2_splice.py --released $(BUILD)/eco/$(TOP).def --scratch $(@D)/scratch.def \
	  --nets $(@D)/changed_nets.txt --out $(@D)/spliced.def | tee $(@D)/splice.log
	$(call pnr_session,eco/eco2_load.tcl,$(@D),$(@D)/spliced.def,load)
	cmp $(@D)/spliced.def $(@D)/$(TOP).def
	$(call routed_reports,$(@D),1)

$(ECO2)/route/$(TOP).def $(ECO2)/route/$(TOP).v: $(ECO2)/route/$(TOP).odb

# the clear's paths at each corner, from the register before the change and from the decode after it
ECO2_PATH_REPORTS := $(foreach stage,before after,$(foreach corner,$(REPORT_CORNERS),$(ECO2)/path/$(stage)_$(corner).rpt))

eco2-path: $(ECO2_PATH_REPORTS)
	@grep -h -E '^(stage|setup|hold|decode|slew)' $(ECO2_PATH_REPORTS)

$(ECO2)/path/before_%.rpt: $(BUILD)/eco/$(TOP).odb eco/eco2_path.tcl eco/eco2_settings.tcl
	@mkdir -p $(@D)
	$(call pnr_session,eco/eco2_path.tcl,$(@D),$<,before_$*,REPORT_CORNER=$* PATH_STAGE=before PATH_REPORT=$@)

$(ECO2)/path/after_%.rpt: $(ECO2)/route/$(TOP).odb eco/eco2_path.tcl eco/eco2_settings.tcl
	@mkdir -p $(@D)
	$(call pnr_session,eco/eco2_path.tcl,$(@D),$<,after_$*,REPORT_CORNER=$* PATH_STAGE=after PATH_REPORT=$@)

# the views of release 1.6 in both modes, against flat timing and against release 1.5's port arcs
REFERENCE_15_DIR ?= runs/reference-1.5
ECO2_ARC_LIMIT_NS ?= 0.020

$(eval $(call stamp,eco2/handoff,common|final|extract|handoff,flow/handoff.tcl flow/handoff_sdc.tcl flow/handoff_lib.tcl flow/view_timing.tcl flow/view_flat.tcl flow/view_readback.tcl flow/parasitics.tcl $(ROUTE_COMMON) $(ECO2)/route/$(TOP).odb))

$(ECO2)/handoff/views: $(ECO2)/handoff/inputs.sha256
	$(call handoff_views,$(@D),$(ECO2)/route/$(TOP).odb,$(HANDOFF_MODES))
	touch $@

$(ECO2)/handoff/done: $(ECO2)/handoff/views scripts/compare_views.py scripts/compare_arcs.py FORCE
	python3 scripts/compare_views.py --handoff $(@D) --top $(VIEW_NAME) --cell $(TOP) --corners $(HANDOFF_CORNERS) \
	  --modes $(HANDOFF_MODES) --limit-ps $(HANDOFF_VIEW_LIMIT_PS)
	$(foreach mode,$(HANDOFF_MODES),python3 scripts/compare_arcs.py --views $(@D) --top $(VIEW_NAME) --mode $(mode) \
	  --corners $(COMPARE_CORNERS) --driver-library $(DRIVER_LIBRARIES) --reference $(REFERENCE_15_DIR)/arcs_$(LEVEL)_$(mode).csv \
	  --release 1.5 --limit-ns $(ECO2_ARC_LIMIT_NS) > $(@D)/arcs_$(mode).rpt; status=$$?; cat $(@D)/arcs_$(mode).rpt; test $$status -eq 0$(newline))
	touch $@

$(ECO2)/handoff/$(VIEW_NAME).gds: $(ECO2)/route/$(TOP).gds $(ECO2)/handoff/views
	cp $< $@

# the own checks on the changed layout; the spare cells that the change uses count as used there alone
ECO2_SPARES := $(shell printf 'source eco/eco2_settings.tcl\nputs $$eco2(spares_used)\n' | tclsh)
ECO2_CHECKS = FINAL_DEF=$(ECO2)/route/$(TOP).def FINAL_NETLIST=$(ECO2)/route/$(TOP).v FINAL_GDS=$(ECO2)/route/$(TOP).gds \
  FINAL_SPEF=$(ECO2)/route/typ.spef HOT_SPEF=$(ECO2)/route/slow.spef FINAL_LEF=$(ECO2)/handoff/$(VIEW_NAME).lef \
  CHECKS_DIR=$(ECO2)/checks CHECK_RTL_FILES="$(ECO2_RTL_FILES)" COMPARE_DEF=$(ECO2)/route/$(TOP).def \
  LAYOUT_OPTIONS="--eco-spares $(ECO2_SPARES)" LOST_CLEAR_NETLIST=$(ECO2)/route/$(TOP).v \
  ANTENNA_GDS=$(ECO2)/route/$(TOP).gds ANTENNA_DIR=$(ECO2)/antenna

eco2-handoff: $(ECO2)/handoff/done $(ECO2)/handoff/$(VIEW_NAME).gds
	$(MAKE) power-check $(ECO2_CHECKS)

eco2-checks:
	$(MAKE) scan-check reset-check layout-check memory-clock-check clock-slew current-density lost-clear-netlist \
	  $(if $(filter $(LEVEL),pregel_tad_compact),read-wires) $(ECO2_CHECKS)

# the counter clear bench of the patch, on the patched copy
eco2-counters: $(ECO2_SRC)/applied
	$(MAKE) counter-clear-check CHECK_RTL_FILES="$(ECO2_RTL_FILES)" COUNTERS_BENCH=$(ECO2_SRC)/tests/counters/counters_tb.sv \
	  COUNTERS_DIR=build/eco2/counters

# the kit's extra rules and the stricter antenna deck on the changed GDS
eco2-extra-rules: $(ECO2)/route/$(TOP).gds $(ECO2)/design.json
	@mkdir -p $(ECO2)/extra-rules
	sed -e 's/^extra_rules = false$$/extra_rules = true/' $(ECO2_CONFIG) > $(ECO2)/extra-rules/$(LEVEL)_eco2.toml
	grep -q '^extra_rules = true$$' $(ECO2)/extra-rules/$(LEVEL)_eco2.toml \
	  || { echo "$@: $(ECO2_CONFIG) does not set extra_rules = false"; exit 1; }
	signoff run $(ECO2)/extra-rules/$(LEVEL)_eco2.toml -D build=$(BUILD) --only drc --out $(ECO2)/extra-rules/run \
	  > $(ECO2)/extra-rules/run.log 2>&1; status=$$?; cat $(ECO2)/extra-rules/run.log; test $$status -eq 0
	grep -q '^PASS  drc ' $(ECO2)/extra-rules/run.log

eco2-antenna: $(ECO2)/route/$(TOP).gds
	$(MAKE) antenna-analysis $(ECO2_CHECKS)

# Release 1.6 of a level: its release 1.5 layout rebuilt and held to release 1.5's by content, the change,
# its sign-off in both modes, the views and the own checks.
ECO2_LAYOUT_CHECKS = compare-layout-1.5 $(if $(filter $(LEVEL),$(REFERENCE_14_LEVELS)),compare-layout-1.4) compare-layout-1.6

eco2-level-signoff: $(ECO2)/route/$(TOP).gds $(ECO2)/route/$(TOP).png $(ECO2)/synth/$(TOP).v $(ECO2)/design.json
	$(MAKE) $(ECO2_LAYOUT_CHECKS)
	signoff run $(ECO2_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) --out $(ECO2)/signoff
	$(MAKE) eco2-path eco2-handoff
	$(MAKE) eco2-checks

eco2-level-release: $(ECO2)/route/$(TOP).gds $(ECO2)/route/$(TOP).png $(ECO2)/synth/$(TOP).v $(ECO2)/design.json
	$(MAKE) $(ECO2_LAYOUT_CHECKS)
	signoff run $(ECO2_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) --release --out $(ECO2)/signoff-release
	$(MAKE) eco2-path eco2-handoff
	$(MAKE) eco2-checks

# the top-level LOST clear bench on the patched copy of the level's RTL
eco2-lost-clear-rtl: $(ECO2_SRC)/applied
	$(MAKE) lost-clear-rtl LOST_CLEAR_RTL_FILES="$(ECO2_RTL_FILES)"

# what CI runs of the patch: both benches on the patched copy, and the sign-off's bench on it at each level
eco2-ci: $(ECO2_SRC)/applied
	$(MAKE) eco2-counters
	$(MAKE) lost-clear-generate-check
	$(foreach level,$(LEVELS),$(MAKE) eco2-lost-clear-rtl LEVEL=$(level)$(newline))
	$(foreach level,$(LEVELS),$(MAKE) build/$(level)/eco2/design.json LEVEL=$(level) && \
	  signoff run signoff/$(level)_eco2.toml --only design,bench --out build/$(level)/eco2/signoff-ci$(newline))

# every committed case set generated again with the patched model, which must leave each as it is
eco2-cases-check: $(ECO2_SRC)/applied
	$(MAKE) cases-check CASES_MODEL_DIR=$(ECO2_SRC)/model CASES_WORK=build/eco2/cases

# the two changed nets before and after, around the clear register, drawn by KLayout from both DEFs
$(ECO2)/route/eco2_area.png: $(ECO2)/route/$(TOP).odb eco/eco2_picture.py
	set -- $$(python3 -c 'import re, sys; text = open("$(ECO2)/route/listing.rpt").read(); \
	  x, y = re.search(r"^register \S+ \S+ at \(([\d.]+), ([\d.]+)\)", text, re.M).groups(); \
	  cells = re.findall(r"^(?:register|data input driver|functional load) (\S+?)(?:/\S+)? \S+ at", text, re.M); \
	  print(float(x) + 10, float(y) + 2, ",".join(cells))'); \
	klayout -zz -r eco/eco2_picture.py -rd before=$(BUILD)/eco/$(TOP).def -rd after=$(ECO2)/route/$(TOP).def \
	  -rd lefs="$(LAYOUT_LEFS)" -rd nets="$$(paste -sd, $(ECO2)/route/changed_nets.txt)" -rd labels="$$3" \
	  -rd x=$$1 -rd y=$$2 -rd picture=$@ > $(ECO2)/route/eco2_area.log 2>&1 || { tail -20 $(ECO2)/route/eco2_area.log; exit 1; }
	test -s $@
