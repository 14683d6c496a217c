# Cluster build

CLUSTER_DIR := build/cluster
CLUSTER_RTL := rtl/tile_pkg.sv rtl/clock_gate.sv rtl/sram_256x128.sv \
  rtl/instruction_bank.sv rtl/load_port.sv rtl/stack_port_address.sv \
  rtl/value_stack.sv rtl/operand_select.sv rtl/processor.sv rtl/cluster.sv
CLUSTER_SDC := constraints/cluster.func.sdc
CLUSTER_FLOW := flow/cluster/settings.tcl $(wildcard flow/common/*.tcl)

# Settings that every cluster step reads from the environment
$(CLUSTER_DIR)/%: export LEVEL := cluster
$(CLUSTER_DIR)/%: export TOP := cluster
$(CLUSTER_DIR)/%: export OUT_DIR := $(CLUSTER_DIR)
$(CLUSTER_DIR)/%: export SDC := $(CLUSTER_SDC)
$(CLUSTER_DIR)/%: export NETLIST := $(CLUSTER_DIR)/synth.v
$(CLUSTER_DIR)/%: export RTL_FILES := $(CLUSTER_RTL)
$(CLUSTER_DIR)/%: export RESET := rst
$(CLUSTER_DIR)/%: export CORNER_LIBS := $(SS_LIBS)

# Synthesis
$(CLUSTER_DIR)/synth.v: $(CLUSTER_RTL) $(CLUSTER_SDC) $(SYNTH_SCRIPT)
	$(call synth_run,$(CLUSTER_DIR))

# Floorplan with macros, taps and pins
$(CLUSTER_DIR)/1_floorplan.odb: $(CLUSTER_DIR)/synth.v flow/cluster/1_floorplan.tcl $(CLUSTER_FLOW)
	$(call pnr_stage,flow/cluster/1_floorplan.tcl,$(CLUSTER_DIR),1_floorplan)

# Power grid
$(CLUSTER_DIR)/2_power_grid.odb: $(CLUSTER_DIR)/1_floorplan.odb flow/cluster/2_power_grid.tcl
	$(call pnr_stage,flow/cluster/2_power_grid.tcl,$(CLUSTER_DIR),2_power_grid)

# Scan flops in place of plain flops
$(CLUSTER_DIR)/3_scan_swap.odb: $(CLUSTER_DIR)/2_power_grid.odb flow/cluster/3_scan_swap.tcl
	$(call pnr_stage,flow/cluster/3_scan_swap.tcl,$(CLUSTER_DIR),3_scan_swap)

# Timing-driven global placement
$(CLUSTER_DIR)/4_global_place.odb: $(CLUSTER_DIR)/3_scan_swap.odb flow/cluster/4_global_place.tcl
	$(call pnr_stage,flow/cluster/4_global_place.tcl,$(CLUSTER_DIR),4_global_place)

# Scan chains by location
$(CLUSTER_DIR)/5_scan_stitch.odb: $(CLUSTER_DIR)/4_global_place.odb flow/cluster/5_scan_stitch.tcl
	$(call pnr_stage,flow/cluster/5_scan_stitch.tcl,$(CLUSTER_DIR),5_scan_stitch)

# Repair and detailed placement
$(CLUSTER_DIR)/6_place.odb: $(CLUSTER_DIR)/5_scan_stitch.odb flow/cluster/6_place.tcl
	$(call pnr_stage,flow/cluster/6_place.tcl,$(CLUSTER_DIR),6_place)

# Abstract and timing views of the placed cluster, one corner a session
$(CLUSTER_DIR)/views/cluster.views.sdc: $(CLUSTER_SDC)
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(CLUSTER_DIR)/views/cluster_ss.lib: export CORNER_LIBS := $(SS_LIBS)
$(CLUSTER_DIR)/views/cluster_tt.lib: export CORNER_LIBS := $(TT_LIBS)
$(CLUSTER_DIR)/views/cluster_ff.lib: export CORNER_LIBS := $(FF_LIBS)
$(CLUSTER_DIR)/views/cluster_%.lib: export VIEW_CORNER = $(patsubst cluster_%.lib,%,$(notdir $@))
$(CLUSTER_DIR)/views/cluster_%.lib: $(CLUSTER_DIR)/6_place.odb $(CLUSTER_DIR)/views/cluster.views.sdc flow/cluster/views.tcl
	$(call pnr_stage,flow/cluster/views.tcl,$(CLUSTER_DIR),views_$*)

CLUSTER_VIEWS := $(foreach corner,ss tt ff,$(CLUSTER_DIR)/views/cluster_$(corner).lib)

# Floorplan and scan targets on the placed cluster
$(CLUSTER_DIR)/check.ok: $(CLUSTER_DIR)/6_place.def scripts/check_floorplan.tcl flow/cluster/settings.tcl
	DEF=$(CLUSTER_DIR)/6_place.def $(OPENROAD) scripts/check_floorplan.tcl
	touch $@

$(CLUSTER_DIR)/%.def: $(CLUSTER_DIR)/%.odb ;

# The same check on another DEF: make cluster-check-def DEF=FILE
cluster-check-def:
	DEF=$(DEF) $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-placed cluster-views cluster-check cluster-check-def \
  cluster-ci cluster-eqcheck cluster-early cluster-picture cluster-clean

cluster-synth: $(CLUSTER_DIR)/synth.v
cluster-floorplan: $(CLUSTER_DIR)/2_power_grid.odb
cluster-placed: $(CLUSTER_DIR)/6_place.odb
cluster-views: $(CLUSTER_VIEWS)
cluster-check: $(CLUSTER_DIR)/check.ok

# Everything from a clean folder to the placed cluster and its views
cluster-place: cluster-clean
	$(MAKE) cluster-placed cluster-check cluster-views

# What CI runs: synthesis and the flow through global placement, the
# equivalence of that netlist, and the early sign-off on its DEF
cluster-ci: $(CLUSTER_DIR)/5_scan_stitch.odb
	$(MAKE) cluster-eqcheck cluster-early

cluster-early: $(CLUSTER_DIR)/5_scan_stitch.def
	$(PIN) signoff run signoff/cluster.toml --early $(CLUSTER_DIR)/5_scan_stitch.def

cluster-clean:
	rm -rf $(CLUSTER_DIR)

# Equivalence of the stitched netlist with the RTL
cluster-eqcheck: $(CLUSTER_DIR)/5_scan_stitch.odb
	$(call eq_run,$(CLUSTER_DIR),cluster,$(CLUSTER_RTL),$(CLUSTER_DIR)/5_scan_stitch.functional.v)

# Picture of the placed cluster
cluster-picture: $(CLUSTER_DIR)/6_place.def
	DEF=$< PICTURE=$(CLUSTER_DIR)/reports/6_place.png $(OPENROAD) flow/common/picture.tcl
