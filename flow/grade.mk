# Speed-grade targets: the closure record's path classes, the drop-in check and the
# grade's own checks

# Worst setup slack at SS by class of path, on a stage of either level or on the flat
# routed tile: make path-classes STAGE=6_place (or final), GRADE=1g for the grade.
# Placed stages are timed with ideal clocks on the placement estimate, later ones with
# the built tree, and final with the extracted SPEF.
STAGE ?= final
stage_clock_tree = $(if $(filter 4_% 5_% 6_%,$(1)),0,1)
stage_spef = $(if $(filter final,$(1)),$(2)/final.spef)

.PHONY: path-classes path-classes-cluster path-classes-tile path-classes-flat
path-classes: path-classes-cluster path-classes-tile $(if $(filter final,$(STAGE)),path-classes-flat)

path-classes-cluster: $(CLUSTER_DIR)/$(STAGE).odb
	LEVEL=cluster OUT_DIR=$(CLUSTER_DIR) SDC=$(CLUSTER_SDC) CORNER_LIBS="$(SS_LIBS)" GRADE_SETTINGS=$(CLUSTER_GRADE_SETTINGS) \
	  ODB=$< SPEF=$(call stage_spef,$(STAGE),$(CLUSTER_DIR)) CLOCK_TREE=$(call stage_clock_tree,$(STAGE)) \
	  REPORT=$(CLUSTER_DIR)/reports/$(STAGE)_path_classes.txt $(PNR) scripts/path_classes.tcl \
	  > $(CLUSTER_DIR)/logs/path_classes_$(STAGE).log 2>&1 || { tail -5 $(CLUSTER_DIR)/logs/path_classes_$(STAGE).log; exit 1; }
	@grep "^path class" $(CLUSTER_DIR)/reports/$(STAGE)_path_classes.txt

path-classes-tile: $(TILE_DIR)/$(STAGE).odb
	LEVEL=tile OUT_DIR=$(TILE_DIR) SDC=$(TILE_SDC) CORNER_LIBS="$(SS_LIBS) $(TILE_CLUSTER_LIB)" GRADE_SETTINGS=$(TILE_GRADE_SETTINGS) \
	  MACRO_LEFS="$(MACRO_LEFS) $(TILE_CLUSTER_LEF)" \
	  ODB=$< SPEF=$(call stage_spef,$(STAGE),$(TILE_DIR)) CLOCK_TREE=$(call stage_clock_tree,$(STAGE)) \
	  REPORT=$(TILE_DIR)/reports/$(STAGE)_path_classes.txt $(PNR) scripts/path_classes.tcl \
	  > $(TILE_DIR)/logs/path_classes_$(STAGE).log 2>&1 || { tail -5 $(TILE_DIR)/logs/path_classes_$(STAGE).log; exit 1; }
	@grep "^path class" $(TILE_DIR)/reports/$(STAGE)_path_classes.txt

path-classes-flat: $(TILE_FLAT_INPUTS)
	@mkdir -p $(TILE_FLAT_DIR)
	LEVEL=flat REPORT=$(TILE_FLAT_DIR)/path_classes.txt $(call tile_flat_env,$(CHECK_TILE_DIR)/final.v,$(TILE_SDC),ss,func) \
	  $(PNR) scripts/path_classes.tcl > $(TILE_FLAT_DIR)/path_classes.log 2>&1 || { tail -5 $(TILE_FLAT_DIR)/path_classes.log; exit 1; }
	@grep "^path class" $(TILE_FLAT_DIR)/path_classes.txt

# The SRAM inputs' launch registers and hold buffers at FF (design review G4), on either
# level's routed layout
.PHONY: sram-launch
sram-launch: $(CLUSTER_DIR)/final.odb
	LEVEL=cluster OUT_DIR=$(CLUSTER_DIR) SDC=$(CLUSTER_SDC) CORNER_LIBS="$(FF_LIBS)" GRADE_SETTINGS=$(CLUSTER_GRADE_SETTINGS) \
	  ODB=$< SPEF=$(CLUSTER_DIR)/final.spef REPORT=$(CLUSTER_DIR)/reports/sram_launch.txt \
	  $(PNR) scripts/sram_launch.tcl > $(CLUSTER_DIR)/logs/sram_launch.log 2>&1 || { tail -5 $(CLUSTER_DIR)/logs/sram_launch.log; exit 1; }
	@grep -E "^(sram launch|sram_launch hold)" $(CLUSTER_DIR)/logs/sram_launch.log

# The tile's paths that revision B's changes lengthen, on the base and on revision B
# (scripts/eco_paths.tcl): $(1) tile folder, $(2) its cluster folder
eco_paths = LEVEL=tile OUT_DIR=$(1) SDC=$(TILE_SDC) CORNER_LIBS="$(SS_LIBS) $(2)/views/cluster_ss.lib" \
  MACRO_LEFS="$(MACRO_LEFS) $(2)/views/cluster.lef" GRADE_SETTINGS=$(TILE_GRADE_SETTINGS) \
  ODB=$(1)/final.odb SPEF=$(1)/final.spef REPORT=$(1)/reports/eco_paths.txt \
  $(PNR) scripts/eco_paths.tcl > $(1)/logs/eco_paths.log 2>&1 || { tail -5 $(1)/logs/eco_paths.log; exit 1; }; \
  echo "eco paths of $(1):"; grep "^eco paths" $(1)/reports/eco_paths.txt

.PHONY: eco-paths
eco-paths: $(TILE_DIR)/final.odb $(TILE_B_DIR)/final.odb
	@$(call eco_paths,$(TILE_DIR),$(CLUSTER_DIR))
	@$(call eco_paths,$(TILE_B_DIR),$(CLUSTER_B_DIR))

# Drop-in check of the grade: each level's LEF abstract and pin order equal the base's.
# The pin order comes from the routed DEF; a level's own file is written beside its views.
%/views/pins.csv: %/final.def scripts/pin_order.py
	@mkdir -p $(dir $@)
	python3 scripts/pin_order.py $< --output $@

# A grade's check builds the base's routed layouts where they are missing
ifneq ($(GRADE),)
$(CLUSTER_BASE_DIR)/final.def:
	$(MAKE) GRADE= cluster-routed cluster-views
$(TILE_BASE_DIR)/final.def:
	$(MAKE) GRADE= tile-routed tile-views
endif

# $(1) level, $(2) base folder, $(3) grade folder, $(4) LEF and pin order of the grade to check
drop_in = python3 scripts/check_drop_in.py --name $(1) --base-lef $(2)/views/$(1).lef --base-pins $(2)/views/pins.csv \
  --lef $(word 1,$(4)) --pins $(word 2,$(4))

.PHONY: grade-drop-in grade-drop-in-bad grade-checks
grade-drop-in: $(CLUSTER_BASE_DIR)/views/pins.csv $(CLUSTER_DIR)/views/pins.csv $(TILE_BASE_DIR)/views/pins.csv $(TILE_DIR)/views/pins.csv
	@$(call drop_in,cluster,$(CLUSTER_BASE_DIR),$(CLUSTER_DIR),$(CLUSTER_DIR)/views/cluster.lef $(CLUSTER_DIR)/views/pins.csv)
	@$(call drop_in,tile,$(TILE_BASE_DIR),$(TILE_DIR),$(TILE_DIR)/views/tile.lef $(TILE_DIR)/views/pins.csv)

# The same check on the grade's cluster with its clock pin moved one pin pitch west, in the
# LEF and in the pin order, which it must fail
GRADE_BAD_DIR = $(CLUSTER_DIR)/drop_in_bad
grade-drop-in-bad: $(CLUSTER_BASE_DIR)/views/pins.csv $(CLUSTER_DIR)/views/pins.csv
	@mkdir -p $(GRADE_BAD_DIR)
	awk '/^  PIN clk$$/ { pin = 1 } pin && /RECT/ { $$2 = sprintf("%.3f", $$2 - 0.576); $$4 = sprintf("%.3f", $$4 - 0.576); pin = 0 } { print }' \
	  $(CLUSTER_DIR)/views/cluster.lef > $(GRADE_BAD_DIR)/cluster.lef
	awk -F, -v OFS=, '$$1 == "clk" { $$5 = sprintf("%.3f", $$5 - 0.576) } { print }' $(CLUSTER_DIR)/views/pins.csv > $(GRADE_BAD_DIR)/pins.csv
	@if $(call drop_in,cluster,$(CLUSTER_BASE_DIR),$(CLUSTER_DIR),$(GRADE_BAD_DIR)/cluster.lef $(GRADE_BAD_DIR)/pins.csv) > $(GRADE_BAD_DIR)/check.log 2>&1; then \
	  cat $(GRADE_BAD_DIR)/check.log; echo "drop-in: passed a moved pin"; exit 1; fi
	@cat $(GRADE_BAD_DIR)/check.log
	@grep -q "LEF pin clk differs" $(GRADE_BAD_DIR)/check.log && grep -q "pin order 'clk," $(GRADE_BAD_DIR)/check.log \
	  || { echo "drop-in: the moved clk pin went unseen"; exit 1; }
	@echo "drop-in: failed on the moved pin as it must"

# The grade's own checks beside those it shares with the base (make signoff): the drop-in
# with its failure demonstration, and scan shift through the grade's cluster chains
grade-checks: grade-drop-in grade-drop-in-bad
	$(MAKE) check-scan SCAN_NAME=cluster$(GRADE_TAG) SCAN_NETLISTS=$(CLUSTER_DIR)/6_place.v SCAN_REPORT=$(CLUSTER_DIR)/reports/scan_chains.txt

# Cells of each routed level by kind (scripts/cell_kinds.py), for the README's count
.PHONY: cell-kinds
cell-kinds: $(CLUSTER_DIR)/final.def $(TILE_DIR)/final.def
	python3 scripts/cell_kinds.py $(CLUSTER_DIR)/final.def --csv $(CLUSTER_DIR)/reports/cell_kinds.csv
	python3 scripts/cell_kinds.py $(TILE_DIR)/final.def --csv $(TILE_DIR)/reports/cell_kinds.csv

# The top's share of each cluster port's worst path, flat on the base's routed layouts at SS
# (scripts/port_budgets.tcl): the outside delays from which the grade's cluster budgets are
# derived
.PHONY: port-budgets
port-budgets: $(TILE_FLAT_INPUTS)
	@mkdir -p $(TILE_FLAT_DIR)
	SETUP_UNCERTAINTY=33 $(call tile_flat_env,$(CHECK_TILE_DIR)/final.v,$(TILE_SDC),ss,func) \
	  $(PNR) scripts/port_budgets.tcl > $(TILE_FLAT_DIR)/port_budgets.log 2>&1 || { tail -5 $(TILE_FLAT_DIR)/port_budgets.log; exit 1; }
	@grep "^port budgets" $(TILE_FLAT_DIR)/port_budgets.log

# One setup path at SS with its cells' placement, to compare two layouts of a level:
# make path-trace-tile TO=pin [THROUGH=pin] [TRACE_TILE=folder TRACE_CLUSTER=folder]
# (the grade's tile and cluster by default). path-trace-cluster takes TRACE_CLUSTER.
TRACE_TILE ?= $(TILE_DIR)
TRACE_CLUSTER ?= $(CLUSTER_DIR)
.PHONY: path-trace-tile path-trace-cluster
path-trace-tile:
	LEVEL=tile OUT_DIR=$(TRACE_TILE) SDC=$(TILE_SDC) CORNER_LIBS="$(SS_LIBS) $(TRACE_CLUSTER)/views/cluster_ss.lib" \
	  MACRO_LEFS="$(MACRO_LEFS) $(TRACE_CLUSTER)/views/cluster.lef" GRADE_SETTINGS=$(TILE_GRADE_SETTINGS) \
	  ODB=$(TRACE_TILE)/final.odb SPEF=$(TRACE_TILE)/final.spef TO='$(TO)' THROUGH='$(THROUGH)' \
	  REPORT=$(TRACE_TILE)/reports/path_trace.txt $(PNR) scripts/path_trace.tcl \
	  > $(TRACE_TILE)/logs/path_trace.log 2>&1 || { tail -5 $(TRACE_TILE)/logs/path_trace.log; exit 1; }
	@grep "^path trace" $(TRACE_TILE)/logs/path_trace.log

path-trace-cluster:
	LEVEL=cluster OUT_DIR=$(TRACE_CLUSTER) SDC=$(CLUSTER_SDC) CORNER_LIBS="$(SS_LIBS)" GRADE_SETTINGS=$(CLUSTER_GRADE_SETTINGS) \
	  ODB=$(TRACE_CLUSTER)/final.odb SPEF=$(TRACE_CLUSTER)/final.spef TO='$(TO)' THROUGH='$(THROUGH)' \
	  REPORT=$(TRACE_CLUSTER)/reports/path_trace.txt $(PNR) scripts/path_trace.tcl \
	  > $(TRACE_CLUSTER)/logs/path_trace.log 2>&1 || { tail -5 $(TRACE_CLUSTER)/logs/path_trace.log; exit 1; }
	@grep "^path trace" $(TRACE_CLUSTER)/logs/path_trace.log

# Worst slack into the SRAMs' data inputs of each routed layout of the grade, hold at FF and
# setup at SS, with the SRAM's check derate of the constraints (scripts/sram_slack.tcl).
# The check fails on constraints that leave the SRAM inputs untimed.
SRAM_SLACK_DIR := build/checks_sram$(GRADE_TAG)
SRAM_SLACK_CLUSTERS := $(CLUSTER_DIR) $(CLUSTER_B_DIR)
SRAM_SLACK_TILES := $(TILE_DIR):$(CLUSTER_DIR) $(TILE_B_DIR):$(CLUSTER_B_DIR) \
  $(if $(GRADE),$(TILE_C_DIR):$(CLUSTER_B_DIR) $(TILE_D_DIR):$(CLUSTER_B_DIR))
# $(1) layout folder, $(2) constraints, $(3) corner, $(4) its libraries, $(5) macro LEFs,
# $(6) report name
sram_slack = LEVEL=$(if $(findstring tile,$(notdir $(1))),tile,cluster) OUT_DIR=$(1) SDC=$(2) CORNER=$(3) \
  CORNER_LIBS="$(4)" MACRO_LEFS="$(5)" ODB=$(1)/final.odb SPEF=$(1)/final.spef \
  GRADE_SETTINGS=$(if $(findstring tile,$(notdir $(1))),$(TILE_GRADE_SETTINGS),$(CLUSTER_GRADE_SETTINGS)) \
  REPORT=$(SRAM_SLACK_DIR)/$(6).txt $(PNR) scripts/sram_slack.tcl > $(SRAM_SLACK_DIR)/$(6).log 2>&1

.PHONY: sram-slack sram-slack-bad
sram-slack:
	@mkdir -p $(SRAM_SLACK_DIR)
	@for dir in $(SRAM_SLACK_CLUSTERS); do \
	  for corner in SS FF; do \
	    libs="$(SS_LIBS)"; [ $$corner = FF ] && libs="$(FF_LIBS)"; \
	    $(call sram_slack,$$dir,$(CLUSTER_SDC),$$corner,$$libs,$(MACRO_LEFS),$$(basename $$dir)_$$corner) \
	      || { tail -3 $(SRAM_SLACK_DIR)/$$(basename $$dir)_$$corner.log; exit 1; }; \
	  done; \
	done; \
	for pair in $(SRAM_SLACK_TILES); do \
	  dir=$${pair%%:*}; cluster=$${pair##*:}; \
	  for corner in SS FF; do \
	    libs="$(SS_LIBS) $$cluster/views/cluster_ss.lib"; \
	    [ $$corner = FF ] && libs="$(FF_LIBS) $$cluster/views/cluster_ff.lib"; \
	    $(call sram_slack,$$dir,$(TILE_SDC),$$corner,$$libs,$(MACRO_LEFS) $$cluster/views/cluster.lef,$$(basename $$dir)_$$corner) \
	      || { tail -3 $(SRAM_SLACK_DIR)/$$(basename $$dir)_$$corner.log; exit 1; }; \
	  done; \
	done
	@cat $(SRAM_SLACK_DIR)/*_SS.txt $(SRAM_SLACK_DIR)/*_FF.txt | grep -E " SS setup | FF hold "

sram-slack-bad: $(CLUSTER_DIR)/final.odb
	@mkdir -p $(SRAM_SLACK_DIR)/bad
	{ cat $(CLUSTER_SDC); echo 'set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *]]'; } \
	  > $(SRAM_SLACK_DIR)/bad/cluster.sdc
	@if $(call sram_slack,$(CLUSTER_DIR),$(SRAM_SLACK_DIR)/bad/cluster.sdc,FF,$(FF_LIBS),$(MACRO_LEFS),bad/cluster_FF); then \
	  echo "sram slack bad: passed with the SRAM inputs untimed"; exit 1; fi
	@grep "sram slack: FAIL" $(SRAM_SLACK_DIR)/bad/cluster_FF.log || { tail -3 $(SRAM_SLACK_DIR)/bad/cluster_FF.log; \
	  echo "sram slack bad: failed for another reason"; exit 1; }
	@echo "sram slack bad: fails with the SRAM inputs untimed, as it must"
