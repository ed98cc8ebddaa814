GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | tail -1; $(EQCHECK) --version 2>&1 | head -1)

# synthesis: the script reads SYNTH_DIR and RTL_FILES, and a constraint that it cannot run is only a warning
SYNTH_TOOL_FILES = tools/synth.tcl
SYNTH_FAULTS = SDC-002

define synth_stage
SYNTH_DIR=$(1) RTL_FILES="$(RTL_FILES)" timeout $(STAGE_TIMEOUT) $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
! grep -E '$(SYNTH_FAULTS)' $(1)/synth.log
endef

# place and route: the stage script reads STAGE_INPUT and STAGE_DIR
PNR = $(LAYPNR) -exit

# messages after which the router's timer goes on although a constraint named nothing
PNR_FAULTS = STA-0363|STA-0364|STA-0365|STA-0366|STA-0367|STA-0471|STA-0561

# procedures that the layout scripts call where the router has a command of its own
PNR_HOOKS = tools/pnr_hooks.tcl

# run one stage: script, stage folder, input checkpoint
define pnr_stage
STAGE_INPUT=$(3) STAGE_DIR=$(2) STAGE_HOOKS=$(PNR_HOOKS) timeout $(STAGE_TIMEOUT) $(PNR) $(1) > $(2)/stage.log 2>&1 || { tail -20 $(2)/stage.log; exit 1; }
! grep -E '$(PNR_FAULTS)' $(2)/stage.log
endef

# one of several sessions of a stage: script, stage folder, input checkpoint, log name, variables
define pnr_session
$(5) STAGE_INPUT=$(3) STAGE_DIR=$(2) STAGE_HOOKS=$(PNR_HOOKS) timeout $(STAGE_TIMEOUT) $(PNR) $(1) > $(2)/$(4).log 2>&1 || { tail -20 $(2)/$(4).log; exit 1; }
! grep -E '$(PNR_FAULTS)' $(2)/$(4).log
endef

# GDS from a DEF and the cells' layouts, merged by KLayout: DEF, GDS, log
define gds_merge
klayout -zz -r flow/gds.py -rd def_file=$(1) -rd gds_file=$(2) -rd top=$(TOP) -rd lyt=$(KLAYOUT_TECH) \
  -rd lefs="$(LAYOUT_LEFS)" -rd cells="$(LAYOUT_GDS)" > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# layout picture, drawn by OpenROAD from a DEF: DEF, picture, log
define layout_picture
PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# equivalence of a netlist with the RTL, scan held off and its outputs left out
EQUIV_TOOL_FILES = tools/eqcheck.yaml tools/strip_scan_outputs.py
define equivalence
rm -rf $(2) && mkdir -p $(2)/in
$(GATESYN) ref --top $(TOP) $(foreach lib,$(LIBERTY_SLOW),--lib $(lib)) --remove-port scan_out \
  --findings $(2)/findings.txt -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
python3 tools/strip_scan_outputs.py $(1) $(2)/in/net.v
cp -r $(BUILD)/synth/stages $(2)/in/stages
sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(LIBERTY_SLOW),'$(lib)'))|' \
  -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml > $(2)/job.yaml
cd $$(realpath $(2)) && timeout $(EQUIV_TIMEOUT) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
endef

# simulation of a file list with the simulator, in four states
SIMULATE = $(POPPY) sim

# parasitics of a routed DEF, extracted by OpenROAD as the sign-off extracts them: DEF, folder
define extraction
EXTRACT_DEF=$(1) EXTRACT_DIR=$(2) timeout $(STAGE_TIMEOUT) openroad -exit -no_init flow/extract.tcl > $(2)/extract.log 2>&1 || { tail -20 $(2)/extract.log; exit 1; }
endef
