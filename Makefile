# Emulation tile

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# Sources whose content the build folder has seen keep the dates it saw them with,
# so that a step is redone when its inputs' content changes, not their dates
SOURCE_DATES := $(shell mkdir -p build && python3 scripts/source_dates.py --record build/source_dates.json)
ifneq ($(.SHELLSTATUS),0)
$(error source dates: scripts/source_dates.py failed)
endif

include tools/tools.mk
include flow/cluster.mk
-include flow/tile.mk
include flow/checks.mk
include flow/revision_b.mk

.PHONY: all
all: cluster-placed

# Continuous integration: the sign-off command's function checks, the cluster
# through placement with equivalence and its checks, the early constraint
# runs of both levels on their placed layouts, and the own simulation checks
SIGNOFF = $(PIN) signoff

.PHONY: ci ci-function ci-cluster ci-tile

ci: ci-function ci-cluster ci-tile checks

ci-function:
	$(SIGNOFF) run signoff/tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_tile
	$(SIGNOFF) run signoff/cluster.toml --only lock,design --out build/signoff/ci_cluster

ci-cluster: cluster-ci cluster-check

ci-tile:
	$(MAKE) tile-placed
	$(MAKE) tile-check
	$(SIGNOFF) run signoff/tile.toml --early build/tile/6_place.def

# Sign-off from a clean checkout: both levels of both revisions to GDS, the
# engineering changes' proofs, the sign-off command at each level, the own checks
# and the hand-off views. Every step runs, and the target fails at the end if any
# of them failed.
SIGNOFF_STEPS := \
  "$(MAKE) cluster-routed cluster-views" \
  "$(MAKE) cluster-check cluster-own-checks cluster-own-checks-bad" \
  "$(SIGNOFF) run signoff/cluster.toml --out build/signoff/cluster" \
  "$(MAKE) tile-routed tile-views" \
  "$(MAKE) tile-check tile-check-routed tile-check-scan tile-vt-share tile-flat-timing tile-flat-clock tile-flat-bad" \
  "$(MAKE) checks" \
  "$(SIGNOFF) run signoff/tile.toml --out build/signoff/tile" \
  "$(MAKE) tile-b" \
  "$(MAKE) eco-equivalence loop-paths" \
  "$(MAKE) b-own-checks" \
  "$(SIGNOFF) run signoff/cluster_b.toml --out build/signoff/cluster_b" \
  "$(SIGNOFF) run signoff/tile_b.toml --out build/signoff/tile_b" \
  "$(MAKE) handoff"

.PHONY: signoff
signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff step: $$step"; \
	  sh -c "$$step" || { echo "signoff step failed: $$step"; failed=1; }; \
	done; \
	exit $$failed

# The release bars on all four configurations, after a whole sign-off has passed
RELEASE_CONFIGS := cluster tile cluster_b tile_b

.PHONY: release
release:
	@failed=0; \
	for config in $(RELEASE_CONFIGS); do \
	  echo "release: $$config"; \
	  $(SIGNOFF) run signoff/$$config.toml --release --out build/signoff/release_$$config || failed=1; \
	done; \
	exit $$failed
