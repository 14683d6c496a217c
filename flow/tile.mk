# Tile build

TILE_DIR := build/tile$(GRADE_TAG)
TILE_BASE_DIR := build/tile
TILE_SDC := constraints/tile$(GRADE_TAG).func.sdc
TILE_LAYOUT_SDC := $(call layout_sdc,$(TILE_SDC))
TILE_GRADE_SETTINGS := $(if $(GRADE),flow/tile/settings$(GRADE_TAG).tcl)
# The files that every stage before the tree sources, with its own script
TILE_FLOW := flow/tile/settings.tcl $(TILE_GRADE_SETTINGS) $(GRADE_SPARES) flow/tile/session.tcl flow/common/fill.tcl flow/common/open.tcl flow/common/checks.tcl

# The top's own RTL; the clusters enter as hardened blocks through their views
TILE_RTL := rtl/tile_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/reset_control.sv \
  rtl/clock_divider.sv rtl/sequencer.sv rtl/sram_256x128.sv rtl/schedule_fetch.sv \
  rtl/network.sv rtl/axi_slave.sv rtl/core_access.sv rtl/control_registers.sv rtl/tile.sv

# Cluster abstract and timing views, from the routed cluster
TILE_CLUSTER_VIEWS := $(CLUSTER_DIR)/views
TILE_CLUSTER_LEF := $(TILE_CLUSTER_VIEWS)/cluster.lef
TILE_CLUSTER_LIB := $(TILE_CLUSTER_VIEWS)/cluster_ss.lib

# Thread budget of the tile's stages, pinned apart from the cluster's
TILE_THREADS ?= 4
TILE_CPUS ?= 8-11

# Settings that every tile step reads from the environment
$(TILE_DIR)/%: export THREADS = $(TILE_THREADS)
$(TILE_DIR)/%: PIN_CPUS = $(TILE_CPUS)
$(TILE_DIR)/%: export LEVEL := tile
$(TILE_DIR)/%: export TOP := tile
$(TILE_DIR)/%: export OUT_DIR := $(TILE_DIR)
$(TILE_DIR)/%: export SDC := $(TILE_LAYOUT_SDC)
$(TILE_DIR)/%: export NETLIST := $(TILE_DIR)/synth.v
$(TILE_DIR)/%: export RTL_FILES := $(TILE_RTL)
$(TILE_DIR)/%: export RESET := rst_n rst_axi_n
$(TILE_DIR)/%: export MACRO_LEFS := $(MACRO_LEFS) $(TILE_CLUSTER_LEF)
$(TILE_DIR)/%: export LIBS_SS := $(SS_LIBS) $(TILE_CLUSTER_LIB)
$(TILE_DIR)/%: export CORNER_LIBS := $(SS_LIBS) $(TILE_CLUSTER_LIB)
$(TILE_DIR)/%: export LIBS_TT := $(TT_LIBS) $(TILE_CLUSTER_VIEWS)/cluster_tt.lib
$(TILE_DIR)/%: export LIBS_FF := $(FF_LIBS) $(TILE_CLUSTER_VIEWS)/cluster_ff.lib
$(TILE_DIR)/%: export GRADE_SETTINGS := $(TILE_GRADE_SETTINGS)

# The cluster views come from the cluster's own targets, run in a make of their own
# because a prerequisite would inherit the tile's settings (MACRO_LEFS names cluster.lef).
tile-cluster-views:
	$(MAKE) cluster-views THREADS=$(TILE_THREADS) PIN_CPUS=$(TILE_CPUS)

$(TILE_CLUSTER_LEF): $(TILE_CLUSTER_LIB)

# Synthesis; a grade takes the base's netlist, as the cluster does
ifeq ($(GRADE),)
$(TILE_DIR)/synth.v: $(TILE_RTL) $(TILE_LAYOUT_SDC) $(SYNTH_SCRIPT) $(TILE_CLUSTER_LIB)
	$(call synth_run,$(TILE_DIR))
else
$(TILE_DIR)/synth.v: $(TILE_BASE_DIR)/synth.v $(TILE_LAYOUT_SDC)
	@mkdir -p $(TILE_DIR)
	rm -rf $(TILE_DIR)/stages && cp -r $(TILE_BASE_DIR)/stages $(TILE_DIR)/stages
	cp $(TILE_BASE_DIR)/synth.v $@

$(TILE_BASE_DIR)/synth.v: $(TILE_RTL) $(call layout_sdc,constraints/tile.func.sdc) $(SYNTH_SCRIPT)
	$(MAKE) GRADE= tile-synth
endif

# Floorplan with the cluster array, SRAMs, taps and pins
$(TILE_DIR)/1_floorplan.odb: $(TILE_DIR)/synth.v $(TILE_CLUSTER_LEF) flow/tile/1_floorplan.tcl $(TILE_FLOW)
	$(call pnr_stage,flow/tile/1_floorplan.tcl,$(TILE_DIR),1_floorplan)

# Power grid
$(TILE_DIR)/2_power_grid.odb: $(TILE_DIR)/1_floorplan.odb flow/tile/2_power_grid.tcl $(TILE_FLOW)
	$(call pnr_stage,flow/tile/2_power_grid.tcl,$(TILE_DIR),2_power_grid)

# Scan flops in place of plain flops
$(TILE_DIR)/3_scan_swap.odb: $(TILE_DIR)/2_power_grid.odb flow/tile/3_scan_swap.tcl flow/common/scan_swap.tcl $(TILE_FLOW)
	$(call pnr_stage,flow/tile/3_scan_swap.tcl,$(TILE_DIR),3_scan_swap)

# Timing-driven global placement
$(TILE_DIR)/4_global_place.odb: $(TILE_DIR)/3_scan_swap.odb flow/tile/4_global_place.tcl $(TILE_FLOW)
	$(call pnr_stage,flow/tile/4_global_place.tcl,$(TILE_DIR),4_global_place)

# Scan chains through the top's segments and the clusters
$(TILE_DIR)/5_scan_stitch.odb: $(TILE_DIR)/4_global_place.odb flow/tile/5_scan_stitch.tcl flow/common/scan_stitch.tcl $(TILE_FLOW)
	$(call pnr_stage,flow/tile/5_scan_stitch.tcl,$(TILE_DIR),5_scan_stitch)

# Repair and detailed placement
$(TILE_DIR)/6_place.odb: $(TILE_DIR)/5_scan_stitch.odb flow/tile/6_place.tcl $(TILE_FLOW)
	$(call pnr_stage,flow/tile/6_place.tcl,$(TILE_DIR),6_place)

# Clock trunk and tree, then setup and hold repair at SS and FF
TILE_CORNER_FLOW := flow/tile/settings.tcl $(TILE_GRADE_SETTINGS) $(GRADE_SPARES) flow/common/fill.tcl flow/common/corners.tcl flow/common/open.tcl

$(TILE_DIR)/7_cts.odb: $(TILE_DIR)/6_place.odb flow/tile/7_cts.tcl flow/common/clock_taps.tcl $(TILE_CORNER_FLOW)
	$(call pnr_stage,flow/tile/7_cts.tcl,$(TILE_DIR),7_cts)

# Global route on M2 to M7, with repair on routed estimates
$(TILE_DIR)/8_global_route.odb: $(TILE_DIR)/7_cts.odb flow/common/8_global_route.tcl flow/common/clock_taps.tcl $(TILE_CORNER_FLOW)
	$(call pnr_stage,flow/common/8_global_route.tcl,$(TILE_DIR),8_global_route)

# Fill and detailed route
$(TILE_DIR)/9_detail_route.odb: $(TILE_DIR)/8_global_route.odb flow/common/9_detail_route.tcl $(TILE_CORNER_FLOW)
	$(call pnr_stage,flow/common/9_detail_route.tcl,$(TILE_DIR),9_detail_route)

# Final database, DEF, netlist and parasitics
$(TILE_DIR)/final.odb: $(TILE_DIR)/9_detail_route.odb flow/common/10_finish.tcl flow/common/clock_taps.tcl $(TILE_CORNER_FLOW)
	$(call pnr_stage,flow/common/10_finish.tcl,$(TILE_DIR),10_finish)

$(TILE_DIR)/final.def $(TILE_DIR)/final.v $(TILE_DIR)/final.spef: $(TILE_DIR)/final.odb ;

# GDS: the kit's cells and the routed cluster's own GDS under each cluster instance. The SRAM
# has no layout in the kit and stays an empty cell, which sign-off takes as a black box by its LEF.
TILE_CLUSTER_GDS := $(CLUSTER_DIR)/final.gds
TILE_GDS_CELLS := $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# The cluster's GDS brings its own copies of the kit's cells, which the merge renames (NAME$$1);
# these are folded back onto the kit's cells, so that every cell keeps its library name.
$(TILE_DIR)/final.gds: $(TILE_DIR)/final.def $(TILE_CLUSTER_GDS) scripts/merge_gds.py scripts/fold_cell_copies.py
	python3 scripts/merge_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) --gds $(TILE_GDS_CELLS) $(TILE_CLUSTER_GDS) \
	  --empty fakeram_256x128 --output $(TILE_DIR)/merged.gds
	python3 scripts/fold_cell_copies.py $(TILE_DIR)/merged.gds --output $@
	rm $(TILE_DIR)/merged.gds

# Abstract and timing views of the routed tile for the chip, one corner a session, from
# constraints without the ports' driving cell, as the cluster's views are made
$(TILE_DIR)/views/tile.views.sdc: $(TILE_LAYOUT_SDC)
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(TILE_DIR)/views/tile_ss.lib: export CORNER_LIBS := $(SS_LIBS) $(TILE_CLUSTER_LIB)
$(TILE_DIR)/views/tile_tt.lib: export CORNER_LIBS := $(TT_LIBS) $(TILE_CLUSTER_VIEWS)/cluster_tt.lib
$(TILE_DIR)/views/tile_ff.lib: export CORNER_LIBS := $(FF_LIBS) $(TILE_CLUSTER_VIEWS)/cluster_ff.lib
$(TILE_DIR)/views/tile_%.lib: export VIEW_CORNER = $(patsubst tile_%.lib,%,$(notdir $@))
$(TILE_DIR)/views/tile_%.lib: $(TILE_DIR)/final.odb $(TILE_DIR)/views/tile.views.sdc flow/common/views.tcl flow/tile/settings.tcl $(TILE_GRADE_SETTINGS) flow/common/open.tcl
	$(call pnr_stage,flow/common/views.tcl,$(TILE_DIR),views_$*)

TILE_VIEWS := $(foreach corner,ss tt ff,$(TILE_DIR)/views/tile_$(corner).lib)
$(TILE_DIR)/views/tile.lef: $(TILE_DIR)/views/tile_ss.lib ;

$(TILE_DIR)/%.def: $(TILE_DIR)/%.odb ;
$(TILE_DIR)/6_place.v $(TILE_DIR)/reports/scan_chains.txt: $(TILE_DIR)/6_place.odb ;

# Scan shift check through the tile's segments and the four clusters
tile-check-scan: $(TILE_DIR)/6_place.v $(TILE_DIR)/reports/scan_chains.txt
	$(MAKE) check-scan SCAN_NAME=tile$(GRADE_TAG) SCAN_TOP=tile SCAN_NETLISTS="$(TILE_DIR)/6_place.v $(CLUSTER_DIR)/6_place.v" \
	  SCAN_REPORT=$(TILE_DIR)/reports/scan_chains.txt PIN_CPUS=$(TILE_CPUS)

# Floorplan targets on the placed tile
$(TILE_DIR)/check.ok: $(TILE_DIR)/6_place.def scripts/check_tile_floorplan.tcl scripts/read_layout.tcl flow/tile/settings.tcl
	$(call expect_pass,DEF=$< $(OPENROAD) scripts/check_tile_floorplan.tcl,$(TILE_DIR)/logs/check.log,tile floorplan)
	touch $@

# The same floorplan check on the routed tile
$(TILE_DIR)/check_routed.ok: $(TILE_DIR)/final.def scripts/check_tile_floorplan.tcl scripts/read_layout.tcl flow/tile/settings.tcl
	$(call expect_pass,DEF=$< $(OPENROAD) scripts/check_tile_floorplan.tcl,$(TILE_DIR)/logs/check_routed.log,tile floorplan)
	touch $@

# Proves that the check sees a damaged floorplan: u_cluster_1 turned upright and
# link_in[0] moved to the south edge must both fail
$(TILE_DIR)/damaged/6_place.def: $(TILE_DIR)/6_place.def
	@mkdir -p $(dir $@)
	sed -E -e '/^ *- u_cluster_1 cluster /s/\) FN/) N/' \
	  -e '/^ *- link_in\[0\] \+ NET/,/;/s/PLACED \( [0-9]+ [0-9]+ \)/PLACED ( 40000 12 )/' $< > $@

$(TILE_DIR)/check_bad.ok: $(TILE_DIR)/damaged/6_place.def scripts/check_tile_floorplan.tcl scripts/read_layout.tcl
	$(call expect_fail,DEF=$< $(OPENROAD) scripts/check_tile_floorplan.tcl,$(TILE_DIR)/logs/check_bad.log,tile floorplan,FAIL u_cluster_1 stands R0)
	@grep -q "FAIL .*link_in\[0\] (south, not west)" $(TILE_DIR)/logs/check_bad.log || { echo "tile floorplan: the moved link_in[0] went unseen"; exit 1; }
	touch $@

# Pictures of the placed and the routed tile; the README shows the routed one, copied to
# doc/images/tile.png by make tile-picture-readme
$(TILE_DIR)/reports/%.png: $(TILE_DIR)/%.def flow/common/picture.tcl
	DEF=$< PICTURE=$@ PICTURE_WIDTH=800 PICTURE_HIDE="Layers/M6 Layers/M7 Layers/M8 Layers/M9" \
	  $(OPENROAD) flow/common/picture.tcl > $(TILE_DIR)/logs/picture_$*.log 2>&1

tile-picture-readme: $(TILE_DIR)/reports/final.png
	cp $< doc/images/tile.png

.PHONY: tile-cluster-views tile-synth tile-floorplan tile-placed tile-routed tile-views tile-check tile-check-routed tile-check-bad tile-check-scan tile-picture tile-picture-readme tile-clean

# The views are brought up to date first, since make works the prerequisites in order
tile-synth: tile-cluster-views $(TILE_DIR)/synth.v
tile-floorplan: tile-cluster-views $(TILE_DIR)/2_power_grid.odb
tile-placed: tile-cluster-views $(TILE_DIR)/6_place.odb
tile-check: $(TILE_DIR)/check.ok
tile-check-routed: $(TILE_DIR)/check_routed.ok
tile-check-bad: $(TILE_DIR)/check_bad.ok
tile-picture: $(TILE_DIR)/reports/6_place.png
tile-routed: $(TILE_DIR)/final.gds
tile-views: $(TILE_VIEWS)

tile-clean:
	rm -rf $(TILE_DIR)

# Sign-off of the routed tile: timing between layouts, and the whole run, one at a time on the machine
tile-signoff-timing tile-signoff: PIN_CPUS = $(TILE_CPUS)

tile-signoff-timing: $(TILE_DIR)/final.def
	$(PIN) signoff run signoff/tile$(GRADE_TAG).toml --only slack,electrical,clocks --out build/signoff/tile$(GRADE_TAG)_timing

tile-signoff: $(TILE_DIR)/final.gds
	$(PIN) signoff run signoff/tile$(GRADE_TAG).toml --out build/signoff/tile$(GRADE_TAG)

.PHONY: tile-signoff-timing tile-signoff

# Flat checks across the hierarchy: both levels' routed netlists and parasitics, the cluster's
# read once for each copy, one session for each mode and corner
# The checked layouts are the base's unless CHECK_TILE_DIR and CHECK_CLUSTER_DIR name others
CHECK_TILE_DIR ?= $(TILE_DIR)
CHECK_CLUSTER_DIR ?= $(CLUSTER_DIR)
TILE_FLAT_DIR = $(CHECK_TILE_DIR)/flat
TILE_FLAT_LIBS_ss := $(SS_LIBS)
TILE_FLAT_LIBS_tt := $(TT_LIBS)
TILE_FLAT_LIBS_ff := $(FF_LIBS)
TILE_FLAT_INPUTS = $(CHECK_TILE_DIR)/final.v $(CHECK_TILE_DIR)/final.spef $(CHECK_CLUSTER_DIR)/final.v $(CHECK_CLUSTER_DIR)/final.spef
TILE_MAX_INSERTION_PS ?= 595
TILE_MAX_AXI_INSERTION_PS ?= 714
TILE_MAX_SKEW_PS ?= 100
TILE_MAX_PIN_SKEW_PS ?= 30

# Environment of one flat session: $(1) tile netlist, $(2) SDC, $(3) corner, $(4) mode
tile_flat_env = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" FLAT_LEFS="$(LEF_DIR)/fakeram_256x128.lef" \
  FLAT_LIBS="$(TILE_FLAT_LIBS_$(3))" TOP_NETLIST=$(1) TOP_SPEF=$(CHECK_TILE_DIR)/final.spef \
  BLOCK_NETLIST=$(CHECK_CLUSTER_DIR)/final.v BLOCK_SPEF=$(CHECK_CLUSTER_DIR)/final.spef \
  BLOCK_INSTANCES="u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3" FLAT_SDC=$(2) \
  FLAT_CORNER=$(3) FLAT_MODE=$(4) FLAT_OUT=$(TILE_FLAT_DIR) \
  MAX_INSERTION_CORE=$(TILE_MAX_INSERTION_PS) MAX_INSERTION_AXI=$(TILE_MAX_AXI_INSERTION_PS) \
  MAX_SKEW=$(TILE_MAX_SKEW_PS) MAX_PIN_SKEW=$(TILE_MAX_PIN_SKEW_PS) MACROS=fakeram_256x128

# Run one flat session into its log and print its verdicts; a session that ends without one fails:
# $(1) script, $(2) log, $(3) environment, $(4) name of the check
tile_flat_run = $(3) $(PNR) $(1) > $(2) 2>&1 || failed=1; \
  grep -E "^$(4).*(PASS|FAIL)" $(2) || { tail -5 $(2); echo "$(4): FAIL, no verdict in $(2)"; failed=1; };

tile-flat-timing tile-flat-clock tile-flat-bad: THREADS = $(TILE_THREADS)
tile-flat-timing tile-flat-clock tile-flat-bad: PIN_CPUS = $(TILE_CPUS)

tile-flat-timing: $(TILE_FLAT_INPUTS)
	@mkdir -p $(TILE_FLAT_DIR)
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,ss tt ff,echo "flat timing: $(mode) at $(corner)"; \
	  $(call tile_flat_run,scripts/flat_timing.tcl,$(TILE_FLAT_DIR)/timing_$(mode)_$(corner).log,$(call tile_flat_env,$(CHECK_TILE_DIR)/final.v,constraints/tile$(GRADE_TAG).$(mode).sdc,$(corner),$(mode)),flat timing))) \
	exit $$failed

tile-flat-clock: $(TILE_FLAT_INPUTS)
	@mkdir -p $(TILE_FLAT_DIR)
	@failed=0; \
	$(foreach corner,ss tt ff,echo "flat clock: $(corner)"; \
	  $(call tile_flat_run,scripts/flat_clock.tcl,$(TILE_FLAT_DIR)/clock_$(corner).log,$(call tile_flat_env,$(CHECK_TILE_DIR)/final.v,$(TILE_SDC),$(corner),func),flat clock)) \
	exit $$failed

# Damaged inputs, which both checks must judge and fail: a core clock of 700 ps, and a tile whose
# trunk, tap and delay line are built from the weakest buffer
tile-flat-bad: $(TILE_FLAT_INPUTS)
	@mkdir -p $(TILE_FLAT_DIR)/bad
	sed -E 's/^(create_clock .*-period) [0-9]+ (\[get_ports clk\])/\1 700 \2/' $(TILE_SDC) > $(TILE_FLAT_DIR)/bad/tile.func.sdc
	@grep -q "^create_clock .*-period 700 " $(TILE_FLAT_DIR)/bad/tile.func.sdc || { echo "flat bad: the core clock was not found in $(TILE_SDC)"; exit 1; }
	sed -E 's/^( *)BUF[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ (clock_(trunk|top_tap|delay)[_0-9]* )/\1BUFx2_ASAP7_75t_R \2/' \
	  $(CHECK_TILE_DIR)/final.v > $(TILE_FLAT_DIR)/bad/final.v
	@grep -q "BUFx2_ASAP7_75t_R clock_trunk_" $(TILE_FLAT_DIR)/bad/final.v || { echo "flat bad: the trunk was not found in the netlist"; exit 1; }
	@failed=0; \
	$(call tile_flat_run,scripts/flat_timing.tcl,$(TILE_FLAT_DIR)/bad/timing.log,$(call tile_flat_env,$(CHECK_TILE_DIR)/final.v,$(TILE_FLAT_DIR)/bad/tile.func.sdc,ss,func),flat timing) \
	$(call tile_flat_run,scripts/flat_clock.tcl,$(TILE_FLAT_DIR)/bad/clock.log,$(call tile_flat_env,$(TILE_FLAT_DIR)/bad/final.v,$(TILE_SDC),ss,func),flat clock) \
	status=0; \
	grep -q "^flat timing.*FAIL setup" $(TILE_FLAT_DIR)/bad/timing.log || { echo "flat timing passed a 700 ps clock"; status=1; }; \
	grep -q "^flat clock.*FAIL" $(TILE_FLAT_DIR)/bad/clock.log || { echo "flat clock passed a weak trunk"; status=1; }; \
	[ $$status -eq 0 ] && echo "flat checks: each failed on its damaged input"; exit $$status

.PHONY: tile-flat-timing tile-flat-clock tile-flat-bad

# SLVT share of the tile's own cells (the clusters count in their own check), and the
# same check on the netlist with every RVT cell made SLVT, which it must fail
TILE_MAX_SLVT_PCT ?= 35
TILE_CHECK_DIR = $(CHECK_TILE_DIR)/own_checks
tile_vt_share = python3 scripts/check_vt_share.py $(1) --max-pct $(TILE_MAX_SLVT_PCT)

tile-vt-share: $(CHECK_TILE_DIR)/final.v
	@mkdir -p $(TILE_CHECK_DIR)
	@$(call own_check,$(call tile_vt_share,$(CHECK_TILE_DIR)/final.v),$(TILE_CHECK_DIR)/vt_share.log)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_TILE_DIR)/final.v > $(TILE_CHECK_DIR)/slvt.v
	@$(call own_check_bad,$(call tile_vt_share,$(TILE_CHECK_DIR)/slvt.v),$(TILE_CHECK_DIR)/vt_share_bad.log)
	@echo "tile vt share: failed on its damaged input"

.PHONY: tile-vt-share
