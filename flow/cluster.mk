# Cluster build

CLUSTER_DIR := build/cluster$(GRADE_TAG)
# The base build, whose synthesized netlist a speed grade starts from
CLUSTER_BASE_DIR := build/cluster
CLUSTER_RTL := rtl/tile_pkg.sv rtl/clock_gate.sv rtl/sram_256x128.sv \
  rtl/instruction_bank.sv rtl/load_port.sv rtl/stack_port_address.sv \
  rtl/value_stack.sv rtl/operand_select.sv rtl/processor.sv rtl/cluster.sv
CLUSTER_SDC := constraints/cluster$(GRADE_TAG).func.sdc
CLUSTER_LAYOUT_SDC := $(call layout_sdc,$(CLUSTER_SDC))
# A grade's layout settings, sourced over the base's
CLUSTER_GRADE_SETTINGS := $(if $(GRADE),flow/cluster/settings$(GRADE_TAG).tcl)
# The files that every stage before the tree sources, with its own script
CLUSTER_FLOW := flow/cluster/settings.tcl $(CLUSTER_GRADE_SETTINGS) $(GRADE_SPARES) flow/common/fill.tcl flow/common/open.tcl flow/common/checks.tcl

# Settings that every cluster step reads from the environment
$(CLUSTER_DIR)/%: export LEVEL := cluster
$(CLUSTER_DIR)/%: export TOP := cluster
$(CLUSTER_DIR)/%: export OUT_DIR := $(CLUSTER_DIR)
$(CLUSTER_DIR)/%: export SDC := $(CLUSTER_LAYOUT_SDC)
$(CLUSTER_DIR)/%: export NETLIST := $(CLUSTER_DIR)/synth.v
$(CLUSTER_DIR)/%: export RTL_FILES := $(CLUSTER_RTL)
$(CLUSTER_DIR)/%: export RESET := rst
$(CLUSTER_DIR)/%: export CORNER_LIBS := $(SS_LIBS)
$(CLUSTER_DIR)/%: export GRADE_SETTINGS := $(CLUSTER_GRADE_SETTINGS)

# Synthesis; a grade takes the base's netlist and the stages its proof reads, and is
# closed by layout alone
ifeq ($(GRADE),)
$(CLUSTER_DIR)/synth.v: $(CLUSTER_RTL) $(CLUSTER_LAYOUT_SDC) $(SYNTH_SCRIPT)
	$(call synth_run,$(CLUSTER_DIR))
else
$(CLUSTER_DIR)/synth.v: $(CLUSTER_BASE_DIR)/synth.v $(CLUSTER_LAYOUT_SDC)
	@mkdir -p $(CLUSTER_DIR)
	rm -rf $(CLUSTER_DIR)/stages && cp -r $(CLUSTER_BASE_DIR)/stages $(CLUSTER_DIR)/stages
	cp $(CLUSTER_BASE_DIR)/synth.v $@

$(CLUSTER_BASE_DIR)/synth.v: $(CLUSTER_RTL) $(call layout_sdc,constraints/cluster.func.sdc) $(SYNTH_SCRIPT)
	$(MAKE) GRADE= cluster-synth
endif

# Floorplan with macros, taps and pins
$(CLUSTER_DIR)/1_floorplan.odb: $(CLUSTER_DIR)/synth.v flow/cluster/1_floorplan.tcl $(CLUSTER_FLOW)
	$(call pnr_stage,flow/cluster/1_floorplan.tcl,$(CLUSTER_DIR),1_floorplan)

# Power grid
$(CLUSTER_DIR)/2_power_grid.odb: $(CLUSTER_DIR)/1_floorplan.odb flow/cluster/2_power_grid.tcl $(CLUSTER_FLOW)
	$(call pnr_stage,flow/cluster/2_power_grid.tcl,$(CLUSTER_DIR),2_power_grid)

# Scan flops in place of plain flops
$(CLUSTER_DIR)/3_scan_swap.odb: $(CLUSTER_DIR)/2_power_grid.odb flow/cluster/3_scan_swap.tcl flow/common/scan_swap.tcl $(CLUSTER_FLOW)
	$(call pnr_stage,flow/cluster/3_scan_swap.tcl,$(CLUSTER_DIR),3_scan_swap)

# Timing-driven global placement
$(CLUSTER_DIR)/4_global_place.odb: $(CLUSTER_DIR)/3_scan_swap.odb flow/cluster/4_global_place.tcl $(CLUSTER_FLOW)
	$(call pnr_stage,flow/cluster/4_global_place.tcl,$(CLUSTER_DIR),4_global_place)

# Scan chains by location
$(CLUSTER_DIR)/5_scan_stitch.odb: $(CLUSTER_DIR)/4_global_place.odb flow/cluster/5_scan_stitch.tcl flow/common/scan_stitch.tcl $(CLUSTER_FLOW)
	$(call pnr_stage,flow/cluster/5_scan_stitch.tcl,$(CLUSTER_DIR),5_scan_stitch)

# Repair and detailed placement
$(CLUSTER_DIR)/6_place.odb: $(CLUSTER_DIR)/5_scan_stitch.odb flow/cluster/6_place.tcl $(CLUSTER_FLOW)
	$(call pnr_stage,flow/cluster/6_place.tcl,$(CLUSTER_DIR),6_place)

# Clock tree, then setup and hold repair at SS and FF
CLUSTER_CORNER_FLOW := flow/cluster/settings.tcl $(CLUSTER_GRADE_SETTINGS) $(GRADE_SPARES) flow/common/fill.tcl flow/common/corners.tcl flow/common/open.tcl

$(CLUSTER_DIR)/7_cts.odb: $(CLUSTER_DIR)/6_place.odb flow/cluster/7_cts.tcl flow/common/clock_taps.tcl $(CLUSTER_CORNER_FLOW)
	$(call pnr_stage,flow/cluster/7_cts.tcl,$(CLUSTER_DIR),7_cts)

# Global route on M2 to M6, with repair on routed estimates
$(CLUSTER_DIR)/8_global_route.odb: $(CLUSTER_DIR)/7_cts.odb flow/common/8_global_route.tcl flow/common/clock_taps.tcl $(CLUSTER_CORNER_FLOW)
	$(call pnr_stage,flow/common/8_global_route.tcl,$(CLUSTER_DIR),8_global_route)

# Fill and detailed route
$(CLUSTER_DIR)/9_detail_route.odb: $(CLUSTER_DIR)/8_global_route.odb flow/common/9_detail_route.tcl $(CLUSTER_CORNER_FLOW)
	$(call pnr_stage,flow/common/9_detail_route.tcl,$(CLUSTER_DIR),9_detail_route)

# Final database, DEF and netlist, and the extracted timing
$(CLUSTER_DIR)/final.odb: $(CLUSTER_DIR)/9_detail_route.odb flow/common/10_finish.tcl flow/common/clock_taps.tcl $(CLUSTER_CORNER_FLOW)
	$(call pnr_stage,flow/common/10_finish.tcl,$(CLUSTER_DIR),10_finish)

$(CLUSTER_DIR)/final.def $(CLUSTER_DIR)/final.v: $(CLUSTER_DIR)/final.odb ;

# GDS: the kit's cell layouts merged into the routed DEF. The SRAM has no layout in
# the kit and stays an empty cell, which sign-off takes as a black box by its LEF.
CLUSTER_GDS_CELLS := $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(CLUSTER_DIR)/final.gds: $(CLUSTER_DIR)/final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CLUSTER_GDS_CELLS) \
	  --empty fakeram_256x128 --output $@

# Abstract and timing views of the routed cluster, one corner a session
$(CLUSTER_DIR)/views/cluster.views.sdc: $(CLUSTER_LAYOUT_SDC)
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(CLUSTER_DIR)/views/cluster_ss.lib: export CORNER_LIBS := $(SS_LIBS)
$(CLUSTER_DIR)/views/cluster_tt.lib: export CORNER_LIBS := $(TT_LIBS)
$(CLUSTER_DIR)/views/cluster_ff.lib: export CORNER_LIBS := $(FF_LIBS)
$(CLUSTER_DIR)/views/cluster_%.lib: export VIEW_CORNER = $(patsubst cluster_%.lib,%,$(notdir $@))
$(CLUSTER_DIR)/views/cluster_%.lib: $(CLUSTER_DIR)/final.odb $(CLUSTER_DIR)/views/cluster.views.sdc flow/common/views.tcl $(CLUSTER_FLOW)
	$(call pnr_stage,flow/common/views.tcl,$(CLUSTER_DIR),views_$*)

CLUSTER_VIEWS := $(foreach corner,ss tt ff,$(CLUSTER_DIR)/views/cluster_$(corner).lib)

# Floorplan and scan targets on the placed cluster
$(CLUSTER_DIR)/check.ok: $(CLUSTER_DIR)/6_place.def scripts/check_floorplan.tcl scripts/read_layout.tcl flow/cluster/settings.tcl
	DEF=$(CLUSTER_DIR)/6_place.def $(OPENROAD) scripts/check_floorplan.tcl
	touch $@

$(CLUSTER_DIR)/%.def: $(CLUSTER_DIR)/%.odb ;
$(CLUSTER_DIR)/6_place.v: $(CLUSTER_DIR)/6_place.odb ;
$(CLUSTER_DIR)/reports/scan_chains.txt: $(CLUSTER_DIR)/5_scan_stitch.odb ;

# The same check on another DEF: make cluster-check-def DEF=FILE
cluster-check-def:
	DEF=$(DEF) $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-placed cluster-routed cluster-views cluster-check cluster-check-def \
  cluster-ci cluster-equivalence cluster-early cluster-picture cluster-picture-doc cluster-clean

cluster-synth: $(CLUSTER_DIR)/synth.v
cluster-routed: $(CLUSTER_DIR)/final.gds
cluster-floorplan: $(CLUSTER_DIR)/2_power_grid.odb
cluster-placed: $(CLUSTER_DIR)/6_place.odb
cluster-views: $(CLUSTER_VIEWS)
cluster-check: $(CLUSTER_DIR)/check.ok

# Everything from a clean folder to the routed cluster, its GDS and its views
cluster-place: cluster-clean
	$(MAKE) cluster-placed cluster-check cluster-routed cluster-views

# What CI runs: synthesis and the flow through global placement, the
# equivalence of that netlist, and the early sign-off on its DEF
cluster-ci: $(CLUSTER_DIR)/5_scan_stitch.odb
	$(MAKE) cluster-equivalence cluster-early

cluster-early: $(CLUSTER_DIR)/5_scan_stitch.def
	$(PIN) signoff run signoff/cluster$(GRADE_TAG).toml --early $(CLUSTER_DIR)/5_scan_stitch.def

cluster-clean:
	rm -rf $(CLUSTER_DIR)

# Equivalence of the stitched netlist with the RTL
cluster-equivalence: $(CLUSTER_DIR)/5_scan_stitch.odb
	$(call eq_run,$(CLUSTER_DIR),cluster,$(CLUSTER_RTL),$(CLUSTER_DIR)/5_scan_stitch.functional.v)

# Pictures of the placed and the routed cluster; the specification shows the routed
# one, copied to doc/images/cluster.png by make cluster-picture-doc
$(CLUSTER_DIR)/reports/%.png: $(CLUSTER_DIR)/%.def flow/common/picture.tcl
	DEF=$< PICTURE=$@ PICTURE_WIDTH=800 PICTURE_HIDE="Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 {Instances/Physical/Fill cell}" \
	  $(OPENROAD) flow/common/picture.tcl > $(CLUSTER_DIR)/logs/picture_$*.log 2>&1

cluster-picture: $(CLUSTER_DIR)/reports/6_place.png

cluster-picture-doc: $(CLUSTER_DIR)/reports/final.png
	cp $< doc/images/cluster.png

# Own checks on the routed cluster: utilization, SLVT share, clock tree at every corner.
# Utilization starts at 46% and grows with the tree and repairs, and 60% still
# leaves rows for the engineering changes.
CLUSTER_MAX_UTILIZATION ?= 60
CLUSTER_MAX_SLVT_PCT ?= 35
CLUSTER_MAX_INSERTION_PS ?= 250
CLUSTER_MAX_SKEW_PS ?= 50
CHECK_CLUSTER_DIR ?= $(CLUSTER_DIR)
CLUSTER_CHECK_DIR = $(CHECK_CLUSTER_DIR)/own_checks
OWN_VERDICT := ^(utilization|vt share|clock tree)

cluster_utilization = DEF=$(1) MAX_UTILIZATION=$(CLUSTER_MAX_UTILIZATION) $(OPENROAD) scripts/check_utilization.tcl
cluster_vt_share = python3 scripts/check_vt_share.py $(1) --max-pct $(CLUSTER_MAX_SLVT_PCT)
cluster_clock_tree = DEF=$(1) SDC=$(CLUSTER_SDC) CLOCK_CORNER=$(2) CORNER_LIBS="$(3)" CLOCK_WIRE_LAYER=M5 LOG=$(4) MACROS=fakeram_256x128 \
  MAX_INSERTION=$(CLUSTER_MAX_INSERTION_PS) MAX_SKEW=$(CLUSTER_MAX_SKEW_PS) $(OPENROAD) scripts/check_clock_tree.tcl

# Run a check into its log and print its verdict: $(1) command, $(2) log
own_check = $(1) > $(2) 2>&1; status=$$?; grep -E "$(OWN_VERDICT)" $(2); exit $$status

# Run a check on a damaged input, which it must judge and fail: $(1) command, $(2) log
own_check_bad = if $(1) > $(2) 2>&1; then grep -E "$(OWN_VERDICT)" $(2); echo "passed a damaged input, see $(2)"; exit 1; fi; \
  grep -E "$(OWN_VERDICT).*FAIL" $(2) || { tail -5 $(2); echo "failed without a verdict, see $(2)"; exit 1; }

.PHONY: cluster-own-checks cluster-own-checks-bad

cluster-own-checks: $(CHECK_CLUSTER_DIR)/final.def $(CHECK_CLUSTER_DIR)/final.v
	@mkdir -p $(CLUSTER_CHECK_DIR)
	@$(call own_check,$(call cluster_utilization,$(CHECK_CLUSTER_DIR)/final.def),$(CLUSTER_CHECK_DIR)/utilization.log)
	@$(call own_check,$(call cluster_vt_share,$(CHECK_CLUSTER_DIR)/final.v),$(CLUSTER_CHECK_DIR)/vt_share.log)
	@$(call own_check,$(call cluster_clock_tree,$(CHECK_CLUSTER_DIR)/final.def,ss,$(SS_LIBS),$(CLUSTER_CHECK_DIR)/clock_ss.log),$(CLUSTER_CHECK_DIR)/clock_ss.log)
	@$(call own_check,$(call cluster_clock_tree,$(CHECK_CLUSTER_DIR)/final.def,tt,$(TT_LIBS),$(CLUSTER_CHECK_DIR)/clock_tt.log),$(CLUSTER_CHECK_DIR)/clock_tt.log)
	@$(call own_check,$(call cluster_clock_tree,$(CHECK_CLUSTER_DIR)/final.def,ff,$(FF_LIBS),$(CLUSTER_CHECK_DIR)/clock_ff.log),$(CLUSTER_CHECK_DIR)/clock_ff.log)

# Damaged inputs: rows cut to a tenth, every RVT cell made SLVT, and the placed
# layout, which has no clock tree
cluster-own-checks-bad: $(CLUSTER_DIR)/final.def $(CLUSTER_DIR)/final.v $(CLUSTER_DIR)/6_place.def
	@mkdir -p $(CLUSTER_CHECK_DIR)
	awk '/^ROW / && ++rows % 10 { next } { print }' $(CLUSTER_DIR)/final.def > $(CLUSTER_CHECK_DIR)/few_rows.def
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CLUSTER_DIR)/final.v > $(CLUSTER_CHECK_DIR)/slvt.v
	@$(call own_check_bad,$(call cluster_utilization,$(CLUSTER_CHECK_DIR)/few_rows.def),$(CLUSTER_CHECK_DIR)/utilization_bad.log)
	@$(call own_check_bad,$(call cluster_vt_share,$(CLUSTER_CHECK_DIR)/slvt.v),$(CLUSTER_CHECK_DIR)/vt_share_bad.log)
	@$(call own_check_bad,$(call cluster_clock_tree,$(CLUSTER_DIR)/6_place.def,ss,$(SS_LIBS),$(CLUSTER_CHECK_DIR)/clock_bad.log),$(CLUSTER_CHECK_DIR)/clock_bad.log)
	@echo "own checks: each failed on its damaged input"
