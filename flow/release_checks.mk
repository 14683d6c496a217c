# Release checksums

BUILD_DIR ?= build
RELEASE_SUMS := runs/release_1_2.sha256
RELEASE_CHECK_DIR ?= build/checks_release
RELEASE_CHECK_CONFIGS := $(addsuffix $(GRADE_TAG),cluster tile cluster_b tile_b $(if $(GRADE),tile_c))
RELEASE_CHECK_NAMES := final.v final.def final.spef

# Damaged file and its folder
RELEASE_DAMAGED := tile$(GRADE_TAG)/final.def
RELEASE_DAMAGE_DIR = $(RELEASE_CHECK_DIR)/damaged$(GRADE_TAG)

# Compare a build folder with release 1.2
release_check = python3 scripts/release_checksums.py check --build $(1) --sums $(RELEASE_SUMS) \
  --configs $(RELEASE_CHECK_CONFIGS)

.PHONY: release-checksums release-checksums-bad

# Check the grade's layouts
release-checksums:
	@mkdir -p $(RELEASE_CHECK_DIR)
	$(call expect_pass,$(call release_check,$(BUILD_DIR)),$(RELEASE_CHECK_DIR)/check$(GRADE_TAG).log,release checksums)

# Check a folder whose files are links into the build but for one changed copy. The check
# must fail on that file alone, so the other files must still match release 1.2.
release-checksums-bad:
	@echo "release checksums: linking the files of $(RELEASE_CHECK_CONFIGS) from $(BUILD_DIR) into $(RELEASE_DAMAGE_DIR)"
	@rm -rf $(RELEASE_DAMAGE_DIR)
	@for config in $(RELEASE_CHECK_CONFIGS); do \
	  mkdir -p $(RELEASE_DAMAGE_DIR)/$$config; \
	  for name in $(RELEASE_CHECK_NAMES); do \
	    ln -s $(abspath $(BUILD_DIR))/$$config/$$name $(RELEASE_DAMAGE_DIR)/$$config/$$name; \
	  done; \
	done
	@echo "release checksums: copying $(RELEASE_DAMAGED) and changing its first byte"
	@rm $(RELEASE_DAMAGE_DIR)/$(RELEASE_DAMAGED)
	@cp $(BUILD_DIR)/$(RELEASE_DAMAGED) $(RELEASE_DAMAGE_DIR)/$(RELEASE_DAMAGED)
	@printf '#' | dd of=$(RELEASE_DAMAGE_DIR)/$(RELEASE_DAMAGED) bs=1 seek=0 count=1 conv=notrunc status=none
	@! cmp -s $(BUILD_DIR)/$(RELEASE_DAMAGED) $(RELEASE_DAMAGE_DIR)/$(RELEASE_DAMAGED) \
	  || { echo "release checksums: the copy of $(RELEASE_DAMAGED) did not change"; exit 1; }
	$(call expect_fail,$(call release_check,$(RELEASE_DAMAGE_DIR)),$(RELEASE_CHECK_DIR)/damaged$(GRADE_TAG).log,release checksums,^release checksums: differs $(subst .,\.,$(RELEASE_DAMAGED)) )
	@grep -qE '^release checksums: [0-9]+ passed, 1 failed$$' $(RELEASE_CHECK_DIR)/damaged$(GRADE_TAG).log \
	  || { echo "release checksums: more than $(RELEASE_DAMAGED) failed, see $(RELEASE_CHECK_DIR)/damaged$(GRADE_TAG).log"; exit 1; }
	@echo "release checksums: only $(RELEASE_DAMAGED) differs"
