# The 1,024-wedge derivative is built from a copy of the head's files with release 1.6's patch applied,
# then the derivative's own patch if there is one. The 9-bit levels keep building from rtl/ as released.
W1024_LEVEL := pregel_tad_w1024
W1024_SRC := build/$(W1024_LEVEL)/src
W1024_PATCH := $(wildcard w1024/w1024.patch)
W1024_COPIED := $(sort $(ECO2_PATCHED) $(wildcard rtl/*.sv) model/gen_lost_clear.py)

.PHONY: w1024-source

w1024-source: $(W1024_SRC)/applied

$(W1024_SRC)/applied: $(W1024_COPIED) eco/eco2.patch $(W1024_PATCH) w1024/w1024.mk
	rm -rf $(W1024_SRC)
	mkdir -p $(W1024_SRC)
	cp --parents $(W1024_COPIED) $(W1024_SRC)/
	patch -p1 -d $(W1024_SRC) --no-backup-if-mismatch --quiet < eco/eco2.patch
	$(if $(W1024_PATCH),patch -p1 -d $(W1024_SRC) --no-backup-if-mismatch --quiet < $(W1024_PATCH))
	touch $@

$(filter $(W1024_SRC)/%,$(RTL_FILES)): $(W1024_SRC)/applied ;

# The copy built at 9 bits with pregel_tad's package and wrappers must equal release 1.6's patched RTL, whose
# synthesis at pregel_tad is held to release 1.6's netlist by sha256 first.
W1024_NINE_BIT_FILES := $(addprefix $(W1024_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
W1024_NINE_BIT_DIR := build/$(W1024_LEVEL)/copy_9bit

.PHONY: w1024-copy-equivalence sram-liberty

w1024-copy-equivalence: $(W1024_SRC)/applied
	$(MAKE) build/pregel_tad/eco2/synth/$(TOP).v LEVEL=pregel_tad
	$(MAKE) compare-eco2-netlist-1.6 LEVEL=pregel_tad
	$(MAKE) w1024-copy-equivalence-run LEVEL=pregel_tad BUILD=build/pregel_tad/eco2 RTL_FILES="$(W1024_NINE_BIT_FILES)"

w1024-copy-equivalence-run:
	@mkdir -p $(W1024_NINE_BIT_DIR)
	$(call equivalence,$(BUILD)/synth/$(TOP).v,$(W1024_NINE_BIT_DIR))
	@echo "EQUIVALENT: $(W1024_SRC) at 9 bits with pregel_tad's configuration and $(BUILD)/synth/$(TOP).v"

# clock to read data and the input tables of the derivative's memories against the 512-word ones, from the kit's Liberty
sram-liberty:
	python3 scripts/sram_liberty.py --lib-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib \
	  --macro RM_IHPSG13_1P_1024x64_c2_bm_bist=RM_IHPSG13_1P_512x64_c2_bm_bist \
	  --macro RM_IHPSG13_1P_1024x32_c2_bm_bist=RM_IHPSG13_1P_512x32_c2_bm_bist \
	  --macro RM_IHPSG13_1P_512x64_c2_bm_bist --macro RM_IHPSG13_1P_512x32_c2_bm_bist

# the memories' leads, input and read slack and clock to read data at a placed stage with its tree, on
# placement parasitics, one corner a session
TREE_STAGE ?= cts
TREE_DIR = $(BUILD)/memories/$(TREE_STAGE)

.PHONY: tree-memories

tree-memories: $(BUILD)/$(TREE_STAGE)/$(TOP).odb
	@mkdir -p $(TREE_DIR)
	$(foreach corner,slow fast,$(call pnr_session,scripts/tree_memories.tcl,$(TREE_DIR),$<,memories_$(corner),REPORT_CORNER=$(corner))$(newline))
	@for corner in slow fast; do echo "$$corner corner:"; cat $(TREE_DIR)/memories_$$corner.rpt; done

# what CI runs of the derivative before its flow: its design and bench on its own case sets
.PHONY: w1024-ci

w1024-ci: $(W1024_SRC)/applied
	signoff run signoff/$(W1024_LEVEL).toml --only design,bench --out build/$(W1024_LEVEL)/signoff-ci

# the history-valid flops of both groups, as timing and the netlist name them
W1024_VECTOR_CELLS := u_wedge_ctrl.g_history*_word*
W1024_VECTOR_FLOPS := ^u_wedge_ctrl\.g_history\[[0-9]+\]\.(harm|reader)_word\[[0-9]+\]
W1024_VECTOR_COUNT := 2048
VECTOR_DIR := $(BUILD)/vectors
VECTOR_STAGE ?= eco

.PHONY: w1024-vectors w1024-vector-power w1024-arcs w1024-level-signoff w1024-level-release w1024-checks

# the vectors' routed nets, and the paths through them among the worst 100 of each check, slow and fast
w1024-vectors: $(BUILD)/$(VECTOR_STAGE)/$(TOP).odb
	@mkdir -p $(VECTOR_DIR)
	$(foreach corner,slow fast,$(call pnr_session,scripts/vector_paths.tcl,$(VECTOR_DIR),$<,paths_$(corner),REPORT_CORNER=$(corner) \
	  VECTOR_FLOPS='$(W1024_VECTOR_CELLS)' VECTOR_PATHS=100)$(newline))
	python3 scripts/vector_wires.py --def $(BUILD)/$(VECTOR_STAGE)/$(TOP).def --flops '$(W1024_VECTOR_FLOPS)' \
	  --count $(W1024_VECTOR_COUNT) > $(VECTOR_DIR)/wires.rpt; status=$$?; cat $(VECTOR_DIR)/wires.rpt; test $$status -eq 0
	@cat $(VECTOR_DIR)/paths_slow.rpt $(VECTOR_DIR)/paths_fast.rpt

# the vectors' share of each functional run's power, from the reports that power-func left
w1024-vector-power:
	$(call need,$(FINAL_NETLIST) $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).rpt))
	python3 scripts/group_power.py --netlist $(FINAL_NETLIST) --flops '$(W1024_VECTOR_FLOPS)' \
	  $(foreach run,$(POWER_RUNS),--report $(run)=$(POWER_DIR)/$(run).rpt) > $(POWER_DIR)/vectors.rpt; \
	  status=$$?; cat $(POWER_DIR)/vectors.rpt; exit $$status

# The derivative's port arcs against the 120 MHz level's release 1.6 views, in both modes. Every value
# that moved by more than 20 ps is listed for a parent moving to the derivative; the added index pin and
# the record's top bit, which the 9-bit levels hold constant, have arcs of their own.
W1024_NEW_PORTS := servo_wedge[9] evt_data[63]
W1024_ARCS_DIR := $(BUILD)/release-1.6

w1024-arcs:
	$(call need,$(REFERENCE_16_DIR)/arcs_pregel_tad_func.csv $(REFERENCE_16_DIR)/arcs_pregel_tad_shift.csv)
	@test -e $(BUILD)/handoff/done || { echo "$@: $(BUILD)/handoff holds no views that were checked"; exit 1; }
	@mkdir -p $(W1024_ARCS_DIR)
	$(foreach mode,$(HANDOFF_MODES),python3 scripts/compare_arcs.py --views $(BUILD)/handoff --top $(VIEW_NAME) --mode $(mode) \
	  --corners $(COMPARE_CORNERS) --driver-library $(DRIVER_LIBRARIES) --reference $(REFERENCE_16_DIR)/arcs_pregel_tad_$(mode).csv \
	  --release 1.6 --no-limit --list-ps $(ARC_LIST_PS) $(foreach port,$(W1024_NEW_PORTS),--added '$(port)') \
	  > $(W1024_ARCS_DIR)/arcs_$(mode).rpt; status=$$?; sed '/^values that moved/,/^$$/d' $(W1024_ARCS_DIR)/arcs_$(mode).rpt; \
	  test $$status -eq 0$(newline))

# the own checks of the routed derivative, after its views and power runs
w1024-checks:
	$(MAKE) scan-check reset-check layout-check memory-clock-check clock-slew current-density
	$(MAKE) w1024-vectors w1024-vector-power
	$(MAKE) history-words-rtl history-words-netlist

# The derivative's sign-off in both modes, its views with the power of every mode, and its own checks.
w1024-level-signoff: $(BUILD)/eco/$(TOP).gds $(BUILD)/eco/$(TOP).png
	@test "$(LEVEL)" = "$(W1024_LEVEL)" || { echo "$@: give LEVEL=$(W1024_LEVEL)"; exit 1; }
	signoff run signoff/$(LEVEL).toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff
	$(MAKE) handoff
	$(MAKE) w1024-checks

w1024-level-release: $(BUILD)/eco/$(TOP).gds $(BUILD)/eco/$(TOP).png
	@test "$(LEVEL)" = "$(W1024_LEVEL)" || { echo "$@: give LEVEL=$(W1024_LEVEL)"; exit 1; }
	signoff run signoff/$(LEVEL).toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --release --out $(BUILD)/signoff-release
	$(MAKE) handoff
	$(MAKE) w1024-checks
