W1024_LEVEL := pregel_tad_w1024

.PHONY: sram-liberty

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

# the history-valid flops of both groups, as timing and the netlist name them
W1024_VECTOR_CELLS := u_wedge_ctrl.g_history*_word*
W1024_VECTOR_FLOPS := ^u_wedge_ctrl\.g_history\[[0-9]+\]\.(harm|reader)_word\[[0-9]+\]
W1024_VECTOR_COUNT := 2048
VECTOR_DIR := $(BUILD)/vectors
VECTOR_STAGE ?= eco

.PHONY: w1024-vectors w1024-vector-power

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
