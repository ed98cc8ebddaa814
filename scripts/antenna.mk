# The kit's antenna deck counts a gate as protected once a diode joins its net on any layer, so a wire that
# reaches the gate before the diode's layer is built passes. The run-time copy judges every gate without that
# credit, and leaves out the metal of each layer at which a diode is already joined.
ANTENNA_DIR := $(BUILD)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(BUILD)/eco/$(TOP).gds

.PHONY: antenna-analysis

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc scripts/antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|  script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	test $$(grep -c 'area(d) > 0.16 ? 0 : area' $@.new) -eq 1 && test $$(grep -c '"d" => diode, var =>' $@.new) -eq 1 \
	  || { echo "$@: the kit's antenna deck no longer has the lines that the copy changes"; exit 1; }
	mv $@.new $@

antenna-analysis: $(ANTENNA_DIR)/strict.drc
	$(call need,$(ANTENNA_GDS))
	rm -f $(ANTENNA_DIR)/antenna.lyrdb
	timeout 7200 klayout -b -r $< -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(TOP) \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb > $(ANTENNA_DIR)/antenna.log 2>&1 \
	  || { tail -20 $(ANTENNA_DIR)/antenna.log; exit 1; }
	python3 scripts/count_markers.py $(ANTENNA_DIR)/antenna.lyrdb > $(ANTENNA_DIR)/antenna.rpt 2>&1; \
	  status=$$?; cat $(ANTENNA_DIR)/antenna.rpt; exit $$status

# The sign-off leaves the kit's extra DRC rules out of a block of over 10,000 cells, so they run alone from a
# copy of the level's configuration that turns them on.
EXTRA_RULES_DIR := $(BUILD)/extra-rules

.PHONY: extra-rules

extra-rules:
	$(call need,$(BUILD)/eco/$(TOP).gds)
	@mkdir -p $(EXTRA_RULES_DIR)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/$(LEVEL).toml > $(EXTRA_RULES_DIR)/$(LEVEL).toml
	grep -q '^extra_rules = true$$' $(EXTRA_RULES_DIR)/$(LEVEL).toml \
	  || { echo "extra-rules: signoff/$(LEVEL).toml does not set extra_rules = false"; exit 1; }
	signoff run $(EXTRA_RULES_DIR)/$(LEVEL).toml -D build=$(BUILD) --only drc --out $(EXTRA_RULES_DIR)/run \
	  > $(EXTRA_RULES_DIR)/run.log 2>&1; status=$$?; cat $(EXTRA_RULES_DIR)/run.log; test $$status -eq 0
	grep -q '^PASS  drc ' $(EXTRA_RULES_DIR)/run.log
