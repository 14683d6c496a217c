# Tile build

TILE_DIR := build/tile
TILE_SDC := constraints/tile.func.sdc
TILE_FLOW := flow/tile/settings.tcl flow/tile/session.tcl $(wildcard flow/common/*.tcl)

# The top's own RTL; the clusters enter as hardened blocks through their views
TILE_RTL := rtl/tile_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/reset_control.sv \
  rtl/clock_divider.sv rtl/sequencer.sv rtl/sram_256x128.sv rtl/schedule_fetch.sv \
  rtl/network.sv rtl/axi_slave.sv rtl/core_access.sv rtl/control_registers.sv rtl/tile.sv

# Cluster abstract and slow-corner timing view, from the placed cluster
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
$(TILE_DIR)/%: export SDC := $(TILE_SDC)
$(TILE_DIR)/%: export NETLIST := $(TILE_DIR)/synth.v
$(TILE_DIR)/%: export RTL_FILES := $(TILE_RTL)
$(TILE_DIR)/%: export RESET := rst_n rst_axi_n
$(TILE_DIR)/%: export MACRO_LEFS := $(MACRO_LEFS) $(TILE_CLUSTER_LEF)
$(TILE_DIR)/%: export LIBS_SS := $(SS_LIBS) $(TILE_CLUSTER_LIB)
$(TILE_DIR)/%: export CORNER_LIBS := $(SS_LIBS) $(TILE_CLUSTER_LIB)

# The cluster views come from the cluster's own targets, run in a make of their own
# because a prerequisite would inherit the tile's settings (MACRO_LEFS names cluster.lef).
tile-cluster-views:
	$(MAKE) cluster-views THREADS=$(TILE_THREADS) PIN_CPUS=$(TILE_CPUS)

$(TILE_CLUSTER_LEF): $(TILE_CLUSTER_LIB)

# Synthesis
$(TILE_DIR)/synth.v: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) $(TILE_CLUSTER_LIB)
	$(call synth_run,$(TILE_DIR))

# Floorplan with the cluster array, SRAMs, taps and pins
$(TILE_DIR)/1_floorplan.odb: $(TILE_DIR)/synth.v $(TILE_CLUSTER_LEF) flow/tile/1_floorplan.tcl $(TILE_FLOW)
	$(call pnr_stage,flow/tile/1_floorplan.tcl,$(TILE_DIR),1_floorplan)

# Power grid
$(TILE_DIR)/2_power_grid.odb: $(TILE_DIR)/1_floorplan.odb flow/tile/2_power_grid.tcl
	$(call pnr_stage,flow/tile/2_power_grid.tcl,$(TILE_DIR),2_power_grid)

# Scan flops in place of plain flops
$(TILE_DIR)/3_scan_swap.odb: $(TILE_DIR)/2_power_grid.odb flow/tile/3_scan_swap.tcl
	$(call pnr_stage,flow/tile/3_scan_swap.tcl,$(TILE_DIR),3_scan_swap)

# Timing-driven global placement
$(TILE_DIR)/4_global_place.odb: $(TILE_DIR)/3_scan_swap.odb flow/tile/4_global_place.tcl
	$(call pnr_stage,flow/tile/4_global_place.tcl,$(TILE_DIR),4_global_place)

# Scan chains through the top's segments and the clusters
$(TILE_DIR)/5_scan_stitch.odb: $(TILE_DIR)/4_global_place.odb flow/tile/5_scan_stitch.tcl
	$(call pnr_stage,flow/tile/5_scan_stitch.tcl,$(TILE_DIR),5_scan_stitch)

# Repair and detailed placement
$(TILE_DIR)/6_place.odb: $(TILE_DIR)/5_scan_stitch.odb flow/tile/6_place.tcl
	$(call pnr_stage,flow/tile/6_place.tcl,$(TILE_DIR),6_place)

$(TILE_DIR)/%.def: $(TILE_DIR)/%.odb ;
$(TILE_DIR)/6_place.v $(TILE_DIR)/reports/scan_chains.txt: $(TILE_DIR)/6_place.odb ;

# Scan shift check through the tile's segments and the four clusters
tile-check-scan: $(TILE_DIR)/6_place.v $(TILE_DIR)/reports/scan_chains.txt
	$(MAKE) check-scan SCAN_TOP=tile SCAN_NETLISTS="$(TILE_DIR)/6_place.v $(CLUSTER_DIR)/6_place.v" \
	  SCAN_REPORT=$(TILE_DIR)/reports/scan_chains.txt PIN_CPUS=$(TILE_CPUS)

# Floorplan targets on the placed tile
$(TILE_DIR)/check.ok: $(TILE_DIR)/6_place.def scripts/check_tile_floorplan.tcl flow/tile/settings.tcl
	$(call expect_pass,DEF=$< $(OPENROAD) scripts/check_tile_floorplan.tcl,$(TILE_DIR)/logs/check.log,tile floorplan)
	touch $@

# Proves that the check sees a damaged floorplan: u_cluster_1 turned upright and
# link_in[0] moved to the south edge must both fail
$(TILE_DIR)/damaged/6_place.def: $(TILE_DIR)/6_place.def
	@mkdir -p $(dir $@)
	sed -E -e '/^ *- u_cluster_1 cluster /s/\) FN/) N/' \
	  -e '/^ *- link_in\[0\] \+ NET/,/;/s/PLACED \( [0-9]+ [0-9]+ \)/PLACED ( 40000 12 )/' $< > $@

$(TILE_DIR)/check_bad.ok: $(TILE_DIR)/damaged/6_place.def scripts/check_tile_floorplan.tcl
	$(call expect_fail,DEF=$< $(OPENROAD) scripts/check_tile_floorplan.tcl,$(TILE_DIR)/logs/check_bad.log,tile floorplan,FAIL u_cluster_1 stands R0)
	@grep -q "FAIL .*link_in\[0\] (south, not west)" $(TILE_DIR)/logs/check_bad.log || { echo "tile floorplan: the moved link_in[0] went unseen"; exit 1; }
	touch $@

# Picture of the placed tile
$(TILE_DIR)/reports/6_place.png: $(TILE_DIR)/6_place.def flow/tile/picture.tcl
	DEF=$< PICTURE=$@ $(OPENROAD) flow/tile/picture.tcl > $(TILE_DIR)/logs/picture.log 2>&1

.PHONY: tile-cluster-views tile-synth tile-floorplan tile-placed tile-check tile-check-bad tile-check-scan tile-picture tile-clean

# The views are brought up to date first, since make works the prerequisites in order
tile-synth: tile-cluster-views $(TILE_DIR)/synth.v
tile-floorplan: tile-cluster-views $(TILE_DIR)/2_power_grid.odb
tile-placed: tile-cluster-views $(TILE_DIR)/6_place.odb
tile-check: $(TILE_DIR)/check.ok
tile-check-bad: $(TILE_DIR)/check_bad.ok
tile-picture: $(TILE_DIR)/reports/6_place.png

tile-clean:
	rm -rf $(TILE_DIR)
