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
