# Revision D: an access after a short core reset, a metal-only change on revision C of the
# 1.0 GHz grade

REV_D_DIR := build/rev_d
ECO4_PATCHES := $(sort $(wildcard eco/eco4/*.patch))

$(REV_D_DIR)/sources.ok: $(REV_SOURCES) $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) \
  flow/revision_b.mk flow/revision_d.mk
	$(call apply_patches,$(REV_D_DIR),$(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES))

.PHONY: rev-d-sources
rev-d-sources: $(REV_D_DIR)/sources.ok
