# Revision C: single-step advance, a metal-only change on revision B of the 1.0 GHz grade

REV_C_DIR := build/rev_c
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))

$(REV_C_DIR)/sources.ok: $(REV_SOURCES) $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) flow/revision_b.mk flow/revision_c.mk
	$(call apply_patches,$(REV_C_DIR),$(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES))

.PHONY: rev-c-sources
rev-c-sources: $(REV_C_DIR)/sources.ok

# The nets of revision B's routed grade tile that carry what the change reads, found by
# simulating its netlist (scripts/net_functions.py)
TILE_C_DIR := build/tile_c$(GRADE_TAG)

$(TILE_C_DIR)/function_nets.tcl: $(TILE_B_DIR)/final.v eco/eco3/nets.py scripts/net_functions.py
	@mkdir -p $(TILE_C_DIR)
	$(PIN) python3 scripts/net_functions.py $< --lib $(filter-out $(MACRO_LIBS),$(SS_LIBS)) --spec eco/eco3/nets.py --output $@

# The change on revision B's routed grade tile, with revision B's cluster
$(TILE_C_DIR)/%: export THREADS = $(TILE_THREADS)
$(TILE_C_DIR)/%: PIN_CPUS = $(TILE_CPUS)
$(TILE_C_DIR)/%: export LEVEL := tile
$(TILE_C_DIR)/%: export TOP := tile
$(TILE_C_DIR)/%: export OUT_DIR := $(TILE_C_DIR)
$(TILE_C_DIR)/%: export SDC := $(TILE_SDC)
$(TILE_C_DIR)/%: export MACRO_LEFS := $(MACRO_LEFS) $(CLUSTER_B_DIR)/views/cluster.lef
$(TILE_C_DIR)/%: export CORNER_LIBS := $(SS_LIBS) $(CLUSTER_B_DIR)/views/cluster_ss.lib
$(TILE_C_DIR)/%: export LIBS_SS := $(SS_LIBS) $(CLUSTER_B_DIR)/views/cluster_ss.lib
$(TILE_C_DIR)/%: export LIBS_TT := $(TT_LIBS) $(CLUSTER_B_DIR)/views/cluster_tt.lib
$(TILE_C_DIR)/%: export LIBS_FF := $(FF_LIBS) $(CLUSTER_B_DIR)/views/cluster_ff.lib
$(TILE_C_DIR)/%: export ECO_START := $(TILE_B_DIR)/final.odb
$(TILE_C_DIR)/%: export FUNCTION_NETS := $(TILE_C_DIR)/function_nets.tcl
$(TILE_C_DIR)/%: export GRADE_SETTINGS := $(TILE_GRADE_SETTINGS)

$(TILE_C_DIR)/9_detail_route.odb: $(TILE_B_DIR)/final.odb $(TILE_C_DIR)/function_nets.tcl $(CLUSTER_B_VIEWS) \
  flow/tile/eco3.tcl flow/common/spare_change.tcl $(TILE_CORNER_FLOW)
	$(call pnr_stage,flow/tile/eco3.tcl,$(TILE_C_DIR),eco3)

$(eval $(call eco_finish_rules,$(TILE_C_DIR),tile,$(TILE_CORNER_FLOW),$(TILE_GDS_CELLS) $(CLUSTER_B_DIR)/final.gds,$(TILE_B_CLUSTER_LIBS)))

.PHONY: tile-c
tile-c: tile-b-cluster-views $(TILE_C_DIR)/final.gds $(foreach corner,ss tt ff,$(TILE_C_DIR)/views/tile_$(corner).lib)

# Synthesis of revision C's RTL: the reference of sign-off's equivalence
$(TILE_C_DIR)/synth.v: export RTL_FILES := $(addprefix $(REV_C_DIR)/,$(TILE_RTL))
$(TILE_C_DIR)/synth.v: export RESET := rst_n rst_axi_n
$(TILE_C_DIR)/synth.v: $(REV_C_DIR)/sources.ok $(TILE_SDC) $(SYNTH_SCRIPT) $(CLUSTER_B_DIR)/views/cluster_ss.lib
	$(call synth_run,$(TILE_C_DIR))

# The changed netlist proved equal to revision C's RTL
$(TILE_C_DIR)/eq.ok: $(TILE_C_DIR)/final.functional.v $(TILE_C_DIR)/synth.v
	$(call eq_run,$(TILE_C_DIR),tile,$(addprefix $(REV_C_DIR)/,$(TILE_RTL)),$<,$(CLUSTER_B_DIR)/views/cluster_ss.lib,test_mode,$(TILE_EQ_JOB))
	touch $@
