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
