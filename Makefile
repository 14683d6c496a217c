# Emulation tile

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/cluster.mk
-include flow/tile.mk
include flow/checks.mk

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

ci-tile: build/tile/6_place.def
	$(MAKE) tile-check
	$(SIGNOFF) run signoff/tile.toml --early build/tile/6_place.def
