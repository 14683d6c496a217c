# Emulation tile

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# Sources whose content the build folder has seen keep the dates it saw them with,
# so that a step is redone when its inputs' content changes, not their dates
SOURCE_DATES := $(shell mkdir -p build && python3 scripts/source_dates.py --record build/source_dates.json)
ifneq ($(.SHELLSTATUS),0)
$(error source dates: scripts/source_dates.py failed)
endif

# Speed grade: the released 900 MHz build by default, the 1.0 GHz grade with GRADE=1g.
# A grade has build folders, constraints, layout settings and sign-off configurations
# of its own, named with the suffix _1g (build/cluster_1g, constraints/cluster_1g.func.sdc,
# flow/cluster/settings_1g.tcl, signoff/cluster_1g.toml), and starts from the base's
# synthesized netlists, since the RTL is the same.
GRADE ?=
GRADE_TAG := $(if $(GRADE),_$(GRADE))
# The grade's layouts carry spare cells, which its settings place (flow/common/spares.tcl)
GRADE_SPARES := $(if $(GRADE),flow/common/spares.tcl)

include tools/tools.mk
include flow/constraints.mk
include flow/cluster.mk
-include flow/tile.mk
include flow/checks.mk
include flow/revision_b.mk
include flow/revision_c.mk
include flow/revision_d.mk
include flow/grade.mk
include flow/spares.mk
include flow/release_checks.mk

.PHONY: all
all: cluster-placed

# Continuous integration: the sign-off command's function checks, the cluster
# through placement with equivalence and its checks, the early constraint
# runs of both levels of both grades on their placed layouts, and the own
# simulation checks
SIGNOFF = $(PIN) signoff

.PHONY: ci ci-function ci-cluster ci-tile ci-grade

ci: ci-function ci-cluster ci-tile ci-grade checks

ci-function:
	$(SIGNOFF) run signoff/tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_tile
	$(SIGNOFF) run signoff/cluster.toml --only lock,design --out build/signoff/ci_cluster
	$(MAKE) rev-d-sources
	$(SIGNOFF) run signoff/tile_d_1g.toml --only lock,design,bench --out build/signoff/ci_tile_d_1g
	$(MAKE) c-reset-misses c-reset-misses-bad

ci-cluster: cluster-ci cluster-check

ci-tile:
	$(MAKE) tile-placed
	$(MAKE) tile-check
	$(SIGNOFF) run signoff/tile.toml --early build/tile/6_place.def

# The 1.0 GHz grade's constraints and taps on its placed layouts
ci-grade:
	$(MAKE) GRADE=1g cluster-placed
	$(SIGNOFF) run signoff/cluster_1g.toml --early build/cluster_1g/6_place.def --out build/signoff/ci_cluster_1g
	$(MAKE) GRADE=1g tile-placed
	$(SIGNOFF) run signoff/tile_1g.toml --early build/tile_1g/6_place.def --out build/signoff/ci_tile_1g

# Sign-off from a clean checkout: both levels of both revisions of each grade to
# GDS, the engineering changes' proofs, the sign-off command at each level, the
# own checks and the hand-off views. Every step runs, and the target fails at the
# end if any of them failed.
# RECORD_CONFIGS names the configurations whose figures a run renews in runs/signoff.csv
# (make signoff RECORD_CONFIGS="tile_1g ..."), after a change that moved them.
RECORD_CONFIGS ?=
signoff_run = $(SIGNOFF) run signoff/$(1).toml --out build/signoff/$(1)$(if $(filter $(1),$(RECORD_CONFIGS)), --record)

SIGNOFF_STEPS := \
  "$(MAKE) cluster-routed cluster-views" \
  "$(MAKE) cluster-check cluster-own-checks cluster-own-checks-bad" \
  "$(call signoff_run,cluster$(GRADE_TAG))" \
  "$(MAKE) tile-routed tile-views" \
  "$(MAKE) tile-check tile-check-routed tile-check-scan tile-vt-share tile-flat-timing tile-flat-clock tile-flat-bad" \
  $(if $(GRADE),"$(MAKE) grade-checks","$(MAKE) checks") \
  "$(call signoff_run,tile$(GRADE_TAG))" \
  "$(MAKE) tile-b" \
  $(if $(GRADE),"$(MAKE) tile-c frozen-except-check") \
  "$(MAKE) release-checksums release-checksums-bad" \
  $(if $(GRADE),"$(MAKE) tile-d") \
  "$(MAKE) sram-slack sram-slack-bad" \
  "$(MAKE) eco-equivalence loop-paths" \
  "$(MAKE) b-own-checks" \
  $(if $(GRADE),"$(MAKE) c-own-checks d-own-checks c-reset-misses c-reset-misses-bad spare-inventory spare-inventory-bad CHECK_B=1 CHECK_C=1 CHECK_D=1") \
  "$(call signoff_run,cluster_b$(GRADE_TAG))" \
  "$(call signoff_run,tile_b$(GRADE_TAG))" \
  $(if $(GRADE),"$(call signoff_run,tile_c$(GRADE_TAG))") \
  $(if $(GRADE),"$(call signoff_run,tile_d$(GRADE_TAG))") \
  "$(MAKE) handoff-grade" \
  $(if $(GRADE),"$(MAKE) handoff-c handoff-d")

# Both grades, the released 900 MHz one first
.PHONY: signoff signoff-grade
signoff:
	@failed=0; \
	$(MAKE) GRADE= signoff-grade || failed=1; \
	$(MAKE) GRADE=1g signoff-grade || failed=1; \
	exit $$failed

signoff-grade:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff step: $$step"; \
	  sh -c "$$step" || { echo "signoff step failed: $$step"; failed=1; }; \
	done; \
	exit $$failed

# The release bars on all ten configurations, after a whole sign-off has passed
RELEASE_CONFIGS := cluster tile cluster_b tile_b cluster_1g tile_1g cluster_b_1g tile_b_1g tile_c_1g tile_d_1g

.PHONY: release
release:
	@failed=0; \
	for config in $(RELEASE_CONFIGS); do \
	  echo "release: $$config"; \
	  $(SIGNOFF) run signoff/$$config.toml --release --out build/signoff/release_$$config || failed=1; \
	done; \
	exit $$failed
