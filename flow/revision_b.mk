# Revision B sources: the frozen sources with each engineering change's patches applied

REV_B1_DIR := build/rev_b1
REV_B_DIR := build/rev_b
REV_SOURCES := $(wildcard rtl/*.sv model/*.sv tb/*)
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))

# Copy the sources and apply patches in order: $(1) folder, $(2) patches
define apply_patches
	@rm -rf $(1)/rtl $(1)/model $(1)/tb
	@mkdir -p $(1)
	@cp -r rtl model tb $(1)/
	@for patch in $(2); do \
	  echo "patch: $$patch into $(1)"; \
	  patch -s -p1 -d $(1) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $(1)/sources.ok
endef

$(REV_B1_DIR)/sources.ok: $(REV_SOURCES) $(ECO1_PATCHES) flow/revision_b.mk
	$(call apply_patches,$(REV_B1_DIR),$(ECO1_PATCHES))

$(REV_B_DIR)/sources.ok: $(REV_SOURCES) $(ECO1_PATCHES) $(ECO2_PATCHES) flow/revision_b.mk
	$(call apply_patches,$(REV_B_DIR),$(ECO1_PATCHES) $(ECO2_PATCHES))

.PHONY: rev-b-sources
rev-b-sources: $(REV_B1_DIR)/sources.ok $(REV_B_DIR)/sources.ok

# Cells of each change, synthesized alone and written as lists for the change scripts
# The changes' cells are synthesized at the grade's period
ECO_CELLS_DIR := build/eco_cells$(GRADE_TAG)
ECO_SDC := constraints/eco_patch$(GRADE_TAG).sdc

define eco_cells_rules
$(ECO_CELLS_DIR)/$(1)/synth.v: export TOP := $(1)
$(ECO_CELLS_DIR)/$(1)/synth.v: export OUT_DIR := $(ECO_CELLS_DIR)/$(1)
$(ECO_CELLS_DIR)/$(1)/synth.v: export RTL_FILES := $(2)
$(ECO_CELLS_DIR)/$(1)/synth.v: export SDC := $(ECO_SDC)
$(ECO_CELLS_DIR)/$(1)/synth.v: $(2) $(ECO_SDC) $(SYNTH_SCRIPT)
	$$(call synth_run,$(ECO_CELLS_DIR)/$(1))

$(ECO_CELLS_DIR)/$(1)/cells.tcl: $(ECO_CELLS_DIR)/$(1)/synth.v scripts/eco_cells.py
	python3 scripts/eco_cells.py $$< --output $$@
endef

$(eval $(call eco_cells_rules,cluster_eco1,eco/eco1/cluster_eco.sv))
$(eval $(call eco_cells_rules,tile_eco1,eco/eco1/tile_eco.sv))
$(eval $(call eco_cells_rules,tile_eco2,eco/eco2/tile_eco.sv))

# Finish, GDS and views of a changed level, as for the base: $(1) folder, $(2) level,
# $(3) flow files, $(4) GDS of the cells and blocks, $(5) libraries of the blocks at ss tt ff
define eco_finish_rules
$(1)/final.odb: $(1)/9_detail_route.odb flow/common/10_finish.tcl flow/common/clock_taps.tcl $(3)
	$$(call pnr_stage,flow/common/10_finish.tcl,$(1),10_finish)

$(1)/final.def $(1)/final.v $(1)/final.spef: $(1)/final.odb ;

$(1)/final.gds: $(1)/final.def $(4) scripts/merge_gds.py scripts/fold_cell_copies.py
	python3 scripts/merge_gds.py --def $$< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $$(abspath $(TECH_LEF) $(CELL_LEFS) $$(MACRO_LEFS)) --gds $(4) \
	  --empty fakeram_256x128 --output $(1)/merged.gds
	python3 scripts/fold_cell_copies.py $(1)/merged.gds --output $$@
	rm $(1)/merged.gds

$(1)/views/$(2).views.sdc: $(call layout_sdc,constraints/$(2)$(GRADE_TAG).func.sdc)
	@mkdir -p $$(dir $$@)
	grep -v set_driving_cell $$< > $$@

$(1)/views/$(2)_ss.lib: export CORNER_LIBS := $(SS_LIBS) $(word 1,$(5))
$(1)/views/$(2)_tt.lib: export CORNER_LIBS := $(TT_LIBS) $(word 2,$(5))
$(1)/views/$(2)_ff.lib: export CORNER_LIBS := $(FF_LIBS) $(word 3,$(5))
$(1)/views/$(2)_%.lib: export VIEW_CORNER = $$*
$(1)/views/$(2)_%.lib: $(1)/final.odb $(1)/views/$(2).views.sdc flow/common/views.tcl $(3)
	$$(call pnr_stage,flow/common/views.tcl,$(1),views_$$*)

$(1)/views/$(2).lef: $(1)/views/$(2)_ss.lib ;
endef

# Cluster of revision B: the cancel on the routed base cluster
CLUSTER_B_DIR := build/cluster_b$(GRADE_TAG)
$(CLUSTER_B_DIR)/%: export LEVEL := cluster
$(CLUSTER_B_DIR)/%: export TOP := cluster
$(CLUSTER_B_DIR)/%: export OUT_DIR := $(CLUSTER_B_DIR)
$(CLUSTER_B_DIR)/%: export SDC := $(CLUSTER_LAYOUT_SDC)
$(CLUSTER_B_DIR)/%: export CORNER_LIBS := $(SS_LIBS)
$(CLUSTER_B_DIR)/%: export ECO_START := $(CLUSTER_DIR)/final.odb
$(CLUSTER_B_DIR)/%: export ECO_CELLS := $(ECO_CELLS_DIR)/cluster_eco1/cells.tcl
$(CLUSTER_B_DIR)/%: export GRADE_SETTINGS := $(CLUSTER_GRADE_SETTINGS)

$(CLUSTER_B_DIR)/9_detail_route.odb: $(CLUSTER_DIR)/final.odb $(ECO_CELLS_DIR)/cluster_eco1/cells.tcl \
  flow/cluster/eco1.tcl flow/common/eco.tcl $(CLUSTER_CORNER_FLOW)
	$(call pnr_stage,flow/cluster/eco1.tcl,$(CLUSTER_B_DIR),eco1)

$(eval $(call eco_finish_rules,$(CLUSTER_B_DIR),cluster,$(CLUSTER_CORNER_FLOW),$(CLUSTER_GDS_CELLS),))

CLUSTER_B_VIEWS := $(foreach corner,ss tt ff,$(CLUSTER_B_DIR)/views/cluster_$(corner).lib)

# Tile of revision B: each change on the routed tile before it, with the cluster of revision B
TILE_B1_DIR := build/tile_b1$(GRADE_TAG)
TILE_B_DIR := build/tile_b$(GRADE_TAG)
TILE_B_CLUSTER_LIBS := $(foreach corner,ss tt ff,$(CLUSTER_B_DIR)/views/cluster_$(corner).lib)

define tile_b_settings
$(1)/%: export THREADS = $(TILE_THREADS)
$(1)/%: PIN_CPUS = $(TILE_CPUS)
$(1)/%: export LEVEL := tile
$(1)/%: export TOP := tile
$(1)/%: export OUT_DIR := $(1)
$(1)/%: export SDC := $(TILE_LAYOUT_SDC)
$(1)/%: export MACRO_LEFS := $(MACRO_LEFS) $(CLUSTER_B_DIR)/views/cluster.lef
$(1)/%: export CORNER_LIBS := $(SS_LIBS) $(CLUSTER_B_DIR)/views/cluster_ss.lib
$(1)/%: export LIBS_SS := $(SS_LIBS) $(CLUSTER_B_DIR)/views/cluster_ss.lib
$(1)/%: export LIBS_TT := $(TT_LIBS) $(CLUSTER_B_DIR)/views/cluster_tt.lib
$(1)/%: export LIBS_FF := $(FF_LIBS) $(CLUSTER_B_DIR)/views/cluster_ff.lib
$(1)/%: export ECO_START := $(2)
$(1)/%: export ECO_CELLS := $(ECO_CELLS_DIR)/$(3)/cells.tcl
$(1)/%: export GRADE_SETTINGS := $(TILE_GRADE_SETTINGS)

$(1)/9_detail_route.odb: $(2) $(ECO_CELLS_DIR)/$(3)/cells.tcl $(CLUSTER_B_VIEWS) flow/tile/$(4).tcl flow/tile/eco_access.tcl flow/common/eco.tcl $(TILE_CORNER_FLOW)
	$$(call pnr_stage,flow/tile/$(4).tcl,$(1),$(4))

$$(eval $$(call eco_finish_rules,$(1),tile,$(TILE_CORNER_FLOW),$(TILE_GDS_CELLS) $(CLUSTER_B_DIR)/final.gds,$(TILE_B_CLUSTER_LIBS)))
endef

$(eval $(call tile_b_settings,$(TILE_B1_DIR),$(TILE_DIR)/final.odb,tile_eco1,eco1))
$(eval $(call tile_b_settings,$(TILE_B_DIR),$(TILE_B1_DIR)/final.odb,tile_eco2,eco2))

.PHONY: cluster-b tile-b tile-b-cluster-views
cluster-b: $(CLUSTER_B_DIR)/final.gds $(CLUSTER_B_VIEWS)

# The cluster's views come first, from a make of their own, since a prerequisite would
# inherit the tile's settings; make works the prerequisites in order
tile-b-cluster-views:
	$(MAKE) cluster-b THREADS=$(TILE_THREADS) PIN_CPUS=$(TILE_CPUS)

tile-b: tile-b-cluster-views $(TILE_B_DIR)/final.gds $(foreach corner,ss tt ff,$(TILE_B_DIR)/views/tile_$(corner).lib)

# Synthesis of revision B's RTL: the reference of sign-off's equivalence and the hints of
# each change's own proof
$(CLUSTER_B_DIR)/synth.v: export RTL_FILES := $(addprefix $(REV_B1_DIR)/,$(CLUSTER_RTL))
$(CLUSTER_B_DIR)/synth.v: export RESET := rst
$(CLUSTER_B_DIR)/synth.v: $(REV_B1_DIR)/sources.ok $(CLUSTER_LAYOUT_SDC) $(SYNTH_SCRIPT)
	$(call synth_run,$(CLUSTER_B_DIR))

$(TILE_B1_DIR)/synth.v: export RTL_FILES := $(addprefix $(REV_B1_DIR)/,$(TILE_RTL))
$(TILE_B_DIR)/synth.v: export RTL_FILES := $(addprefix $(REV_B_DIR)/,$(TILE_RTL))
$(TILE_B1_DIR)/synth.v $(TILE_B_DIR)/synth.v: export RESET := rst_n rst_axi_n
$(TILE_B1_DIR)/synth.v: $(REV_B1_DIR)/sources.ok $(TILE_LAYOUT_SDC) $(SYNTH_SCRIPT) $(CLUSTER_B_DIR)/views/cluster_ss.lib
	$(call synth_run,$(TILE_B1_DIR))
$(TILE_B_DIR)/synth.v: $(REV_B_DIR)/sources.ok $(TILE_LAYOUT_SDC) $(SYNTH_SCRIPT) $(CLUSTER_B_DIR)/views/cluster_ss.lib
	$(call synth_run,$(TILE_B_DIR))

# The tile's proof compares the designs after a few ticks (mode settled): in the default
# mode the checker paired none of the registers behind the AXI clock divider and gave no
# answer. test_mode is held off like scan_en.
TILE_EQ_JOB := mode=settled

# Each change's netlist proved equal to its patched RTL: the cluster and the first tile
# change against the base with patch 1, the second tile change against the base with both
%/final.functional.v %/final.cells.v: %/final.odb flow/common/functional_netlist.tcl
	$(call pnr_stage,flow/common/functional_netlist.tcl,$*,functional_netlist)

$(CLUSTER_B_DIR)/eq.ok: $(CLUSTER_B_DIR)/final.functional.v $(CLUSTER_B_DIR)/synth.v
	$(call eq_run,$(CLUSTER_B_DIR),cluster,$(addprefix $(REV_B1_DIR)/,$(CLUSTER_RTL)),$<)
	touch $@

$(TILE_B1_DIR)/eq.ok: $(TILE_B1_DIR)/final.functional.v $(TILE_B1_DIR)/synth.v
	$(call eq_run,$(TILE_B1_DIR),tile,$(addprefix $(REV_B1_DIR)/,$(TILE_RTL)),$<,$(CLUSTER_B_DIR)/views/cluster_ss.lib,test_mode,$(TILE_EQ_JOB))
	touch $@

$(TILE_B_DIR)/eq.ok: $(TILE_B_DIR)/final.functional.v $(TILE_B_DIR)/synth.v
	$(call eq_run,$(TILE_B_DIR),tile,$(addprefix $(REV_B_DIR)/,$(TILE_RTL)),$<,$(CLUSTER_B_DIR)/views/cluster_ss.lib,test_mode,$(TILE_EQ_JOB))
	touch $@

.PHONY: eco-equivalence
eco-equivalence: tile-b-cluster-views $(CLUSTER_B_DIR)/eq.ok $(TILE_B1_DIR)/eq.ok $(TILE_B_DIR)/eq.ok

# Own checks of revision B: the base's targets on B's folders and sources. The chains
# are traced from the routed netlists, since the changes join flops to them after the
# stitch report was written.
REV_B_CHECK_RTL := $(REV_B_DIR)/rtl/tile_pkg.sv $(filter-out $(REV_B_DIR)/rtl/tile_pkg.sv,$(wildcard $(REV_B_DIR)/rtl/*.sv))

.PHONY: b-own-checks
b-own-checks: $(REV_B_DIR)/sources.ok
	$(MAKE) cluster-own-checks CHECK_CLUSTER_DIR=$(CLUSTER_B_DIR)
	$(MAKE) tile-vt-share tile-flat-timing tile-flat-clock CHECK_TILE_DIR=$(TILE_B_DIR) CHECK_CLUSTER_DIR=$(CLUSTER_B_DIR)
	$(call expect_pass,DEF=$(TILE_B_DIR)/final.def MACRO_LEFS="$(MACRO_LEFS) $(CLUSTER_B_DIR)/views/cluster.lef" $(OPENROAD) scripts/check_tile_floorplan.tcl,$(TILE_B_DIR)/logs/check_routed.log,tile floorplan)
	$(MAKE) check-scan SCAN_NAME=cluster_b$(GRADE_TAG) SCAN_TOP=cluster SCAN_NETLISTS=$(CLUSTER_B_DIR)/final.cells.v SCAN_REPORT=
	$(MAKE) check-scan SCAN_NAME=tile_b$(GRADE_TAG) SCAN_TOP=tile SCAN_NETLISTS="$(TILE_B_DIR)/final.cells.v $(CLUSTER_B_DIR)/final.cells.v" SCAN_REPORT=
	$(MAKE) check-reset CHECKS_DIR=build/checks_b CHECK_RTL="$(REV_B_CHECK_RTL)"

# Hand-off views of both revisions, each level's from its routed folder: GDS, netlist,
# parasitics at each corner, abstract, Liberty at each corner, constraints by mode and
# the pin order
HANDOFF_DIR := build/handoff

# Copy one level's views: $(1) revision folder, $(2) level, $(3) routed folder
define handoff_level
	cp $(3)/final.gds $(1)/$(2).gds
	cp $(3)/final.v $(1)/$(2).v
	$(foreach corner,ss tt ff,cp $(3)/views/$(2)_$(corner).spef $(1)/$(2)_$(corner).spef &&) true
	$(foreach corner,ss tt ff,cp $(3)/views/$(2)_$(corner).lib $(1)/$(2)_$(corner).lib &&) true
	cp $(3)/views/$(2).lef $(1)/$(2).lef
	cp constraints/$(2)$(GRADE_TAG).func.sdc constraints/$(2)$(GRADE_TAG).shift.sdc $(1)/
	python3 scripts/pin_order.py $(3)/final.def --output $(1)/$(2).pins.csv
endef

define handoff_revision
	rm -rf $(1) && mkdir -p $(1)
	$(call handoff_level,$(1),cluster,$(2))
	$(call handoff_level,$(1),tile,$(3))
	cd $(1) && sha256sum * > SHA256SUMS
	@echo "handoff: $(1) has $$(ls $(1) | wc -l) files"
endef

# Both grades' hand-off: build/handoff/a and b at 900 MHz, a_1g, b_1g, c_1g and d_1g at 1.0 GHz
.PHONY: handoff handoff-grade
handoff:
	$(MAKE) GRADE= handoff-grade
	$(MAKE) GRADE=1g handoff-grade
	$(MAKE) GRADE=1g handoff-c handoff-d

handoff-grade: tile-b-cluster-views
	$(MAKE) cluster-routed cluster-views tile-routed tile-views tile-b
	$(call handoff_revision,$(HANDOFF_DIR)/a$(GRADE_TAG),$(CLUSTER_DIR),$(TILE_DIR))
	$(call handoff_revision,$(HANDOFF_DIR)/b$(GRADE_TAG),$(CLUSTER_B_DIR),$(TILE_B_DIR))

# The cluster's forwarding loop and the cancel's paths, before and after the change
.PHONY: loop-paths
loop-paths: $(CLUSTER_DIR)/final.odb $(CLUSTER_B_DIR)/final.odb
	@for dir in $(CLUSTER_DIR) $(CLUSTER_B_DIR); do \
	  echo "loop paths: $$dir"; \
	  LEVEL=cluster OUT_DIR=$$dir SDC=$(CLUSTER_SDC) CORNER_LIBS="$(SS_LIBS)" ODB=$$dir/final.odb SPEF=$$dir/final.spef \
	    REPORT=$$dir/reports/loop_paths.txt $(PNR) scripts/loop_paths.tcl > $$dir/logs/loop_paths.log 2>&1 \
	    || { tail -5 $$dir/logs/loop_paths.log; exit 1; }; \
	  grep "^loop paths:" $$dir/logs/loop_paths.log; \
	done

# Revision B's frozen exceptions of the grade, from its rebuilt base's change report
# (design review H5): make GRADE=1g frozen-except renews the list, frozen-except-check
# compares it
.PHONY: frozen-except frozen-except-check
frozen-except frozen-except-check: $(TILE_B1_DIR)/final.odb
	python3 scripts/frozen_except.py signoff/tile_b$(GRADE_TAG).toml --report $(TILE_B1_DIR)/reports/eco.txt \
	  $(if $(filter frozen-except-check,$@),--check)
