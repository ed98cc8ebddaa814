TOP := pregel_tad
BUILD ?= build/$(TOP)
STAGE_TIMEOUT ?= 3600
CHECK_SETTINGS ?= flow/settings.tcl
EQUIV_TIMEOUT ?= 1200

empty :=
space := $(empty) $(empty)
comma := ,

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

setting = $(shell printf 'source flow/settings.tcl\nputs [join [list %s]]\n' '$(1)' | tclsh)
THREADS := $(call setting,$$common(threads))
LIBERTY_SLOW := $(call setting,{*}$$common(libs_slow))
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn place dplace ci-flow equivalence early check-floorplan ci picture clean FORCE

all: dplace

# A stage runs again only when the hash of its inputs changes. Its stamp is rewritten only then, so
# a file that was touched but not changed starts nothing.
define stamp
$(BUILD)/$(1)/inputs.sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@{ echo '$$(TOOL_VERSIONS)'; grep -E '^set ($(2))\(' flow/settings.tcl; sha256sum $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

SDC_FILES := $(wildcard constraints/*.sdc)
STAGE_COMMON := flow/libraries.tcl $(SDC_FILES)

# stage, its groups of settings, its input files
$(eval $(call stamp,synth,common|synth,$(RTL_FILES) $(SYNTH_TOOL_FILES) $(SDC_FILES)))
$(eval $(call stamp,floorplan,common|floorplan,flow/floorplan.tcl $(STAGE_COMMON) $(BUILD)/synth/$(TOP).v))
$(eval $(call stamp,scan,common|scan,flow/scan.tcl $(STAGE_COMMON) $(BUILD)/floorplan/$(TOP).odb))
$(eval $(call stamp,pdn,common|pdn,flow/pdn.tcl $(STAGE_COMMON) $(BUILD)/scan/$(TOP).odb))
$(eval $(call stamp,place,common|scan|place,flow/place.tcl $(STAGE_COMMON) $(BUILD)/pdn/$(TOP).odb))
$(eval $(call stamp,dplace,common|dplace,flow/dplace.tcl $(STAGE_COMMON) $(BUILD)/place/$(TOP).odb))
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

$(BUILD)/dplace/$(TOP).odb: $(BUILD)/dplace/inputs.sha256
	$(call pnr_stage,flow/dplace.tcl,$(@D),$(BUILD)/place/$(TOP).odb)

$(BUILD)/dplace/$(TOP).v $(BUILD)/dplace/$(TOP).def: $(BUILD)/dplace/$(TOP).odb

$(BUILD)/equivalence/passed: $(BUILD)/equivalence/inputs.sha256
	$(call equivalence,$(BUILD)/dplace/$(TOP).v,$(BUILD)/equivalence/run)
	touch $@

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
dplace: $(BUILD)/dplace/$(TOP).odb
ci-flow: dplace
equivalence: $(BUILD)/equivalence/passed

early: $(BUILD)/dplace/$(TOP).def
	signoff run signoff/$(TOP).toml --early $(BUILD)/dplace/$(TOP).def

check-floorplan: $(BUILD)/dplace/$(TOP).def
	python3 scripts/check_floorplan.py --def $(BUILD)/dplace/$(TOP).def --netlist $(BUILD)/dplace/$(TOP).v \
	  --synth-netlist $(BUILD)/synth/$(TOP).v --settings $(CHECK_SETTINGS)

picture: $(BUILD)/dplace/$(TOP).def
	PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/dplace/$(TOP).png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl > $(BUILD)/dplace/picture.log 2>&1

ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/signoff-ci
	$(MAKE) ci-flow
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD)

FORCE:
