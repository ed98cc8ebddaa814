CLOCK_SLEW_DIR := $(CHECKS_DIR)/clock_slew
CLOCK_SLEW_CORNERS := slow typ fast
CLOCK_SLEW_MODES := func shift
CLOCK_SLEW_SDC_func := $(FUNC_SDC)
CLOCK_SLEW_SDC_shift := constraints/shift.sdc

# The typical limit is the specification's sign-off limit on clock-pin slew. The slow corner's clock slews
# are about 1.5 times the typical ones, so it is held to 1.5 times that limit, and the fast corner to the
# typical limit.
CLOCK_SLEW_LIMITS ?= slow=225 typ=150 fast=150

.PHONY: clock-slew

clock-slew: $(foreach corner,$(CLOCK_SLEW_CORNERS),$(foreach mode,$(CLOCK_SLEW_MODES),$(CLOCK_SLEW_DIR)/$(corner)_$(mode).csv))
	timeout $(CHECK_TIMEOUT) python3 scripts/check_clock_slew.py --dir $(CLOCK_SLEW_DIR) \
	  --corners $(CLOCK_SLEW_CORNERS) --modes $(CLOCK_SLEW_MODES) $(foreach limit,$(CLOCK_SLEW_LIMITS),--limit $(limit)) \
	  > $(CLOCK_SLEW_DIR)/clock_slew.rpt 2>&1; status=$$?; cat $(CLOCK_SLEW_DIR)/clock_slew.rpt; exit $$status

# one session a corner and mode (CORNER_MODE.csv), two at a time with make -j2
slew_corner = $(word 1,$(subst _, ,$*))
slew_mode = $(word 2,$(subst _, ,$*))
slew_spef = $(dir $(FINAL_SPEF))$(slew_corner).spef

$(CLOCK_SLEW_DIR)/%.csv: FORCE
	$(call need,$(FINAL_DEF) $(slew_spef) $(CLOCK_SLEW_SDC_$(slew_mode)))
	@mkdir -p $(@D)
	rm -f $@
	start=$$(date +%s); \
	SLEW_CORNER=$(slew_corner) SLEW_DEF=$(FINAL_DEF) SLEW_SPEF=$(slew_spef) \
	  SLEW_SDC=$(CLOCK_SLEW_SDC_$(slew_mode)) SLEW_CSV=$@ timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init \
	  scripts/clock_slew.tcl > $(CLOCK_SLEW_DIR)/$*.log 2>&1 || { tail -20 $(CLOCK_SLEW_DIR)/$*.log; exit 1; }; \
	grep '^clock slew:' $(CLOCK_SLEW_DIR)/$*.log; echo "clock slew: $* took $$(( $$(date +%s) - start )) s"
