# Revision C: single-step advance, a metal-only change on revision B of the 1.0 GHz grade

REV_C_DIR := build/rev_c
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))

$(REV_C_DIR)/sources.ok: $(REV_SOURCES) $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) flow/revision_b.mk flow/revision_c.mk
	$(call apply_patches,$(REV_C_DIR),$(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES))

.PHONY: rev-c-sources
rev-c-sources: $(REV_C_DIR)/sources.ok

# A metal-only change on a routed grade tile, with revision B's cluster: $(1) folder, $(2)
# folder of the routed start, $(3) change script, $(4) specification of the nets it reads,
# $(5) folder of the revision's sources, $(6) constraints of its stages. The nets that carry
# what the change reads are found by simulating the start's netlist
# (scripts/net_functions.py); the revision's RTL is synthesized as the reference of
# sign-off's equivalence.
define metal_change_rules
$(1)/function_nets.tcl: $(2)/final.v $(4) scripts/net_functions.py
	@mkdir -p $(1)
	$$(PIN) python3 scripts/net_functions.py $$< --lib $$(filter-out $$(MACRO_LIBS),$$(SS_LIBS)) --spec $(4) --output $$@

$(1)/%: export THREADS = $$(TILE_THREADS)
$(1)/%: PIN_CPUS = $$(TILE_CPUS)
$(1)/%: export LEVEL := tile
$(1)/%: export TOP := tile
$(1)/%: export OUT_DIR := $(1)
$(1)/%: export SDC := $(6)
$(1)/%: export MACRO_LEFS := $$(MACRO_LEFS) $$(CLUSTER_B_DIR)/views/cluster.lef
$(1)/%: export CORNER_LIBS := $$(SS_LIBS) $$(CLUSTER_B_DIR)/views/cluster_ss.lib
$(1)/%: export LIBS_SS := $$(SS_LIBS) $$(CLUSTER_B_DIR)/views/cluster_ss.lib
$(1)/%: export LIBS_TT := $$(TT_LIBS) $$(CLUSTER_B_DIR)/views/cluster_tt.lib
$(1)/%: export LIBS_FF := $$(FF_LIBS) $$(CLUSTER_B_DIR)/views/cluster_ff.lib
$(1)/%: export ECO_START := $(2)/final.odb
$(1)/%: export FUNCTION_NETS := $(1)/function_nets.tcl
$(1)/%: export GRADE_SETTINGS := $$(TILE_GRADE_SETTINGS)

$(1)/9_detail_route.odb: $(2)/final.odb $(1)/function_nets.tcl $$(CLUSTER_B_VIEWS) \
  $(3) flow/common/spare_change.tcl $$(TILE_CORNER_FLOW)
	$$(call pnr_stage,$(3),$(1),$$(basename $$(notdir $(3))))

$$(eval $$(call eco_finish_rules,$(1),tile,$$(TILE_CORNER_FLOW),$$(TILE_GDS_CELLS) $$(CLUSTER_B_DIR)/final.gds,$$(TILE_B_CLUSTER_LIBS)))

$(1)/synth.v: export RTL_FILES := $$(addprefix $(5)/,$$(TILE_RTL))
$(1)/synth.v: export RESET := rst_n rst_axi_n
$(1)/synth.v: $(5)/sources.ok $(6) $$(SYNTH_SCRIPT) $$(CLUSTER_B_DIR)/views/cluster_ss.lib
	$$(call synth_run,$(1))
endef

# The change on revision B's routed grade tile
TILE_C_DIR := build/tile_c$(GRADE_TAG)
$(eval $(call metal_change_rules,$(TILE_C_DIR),$(TILE_B_DIR),flow/tile/eco3.tcl,eco/eco3/nets.py,$(REV_C_DIR),$(TILE_LAYOUT_SDC)))

.PHONY: tile-c
tile-c: tile-b-cluster-views $(TILE_C_DIR)/final.gds $(foreach corner,ss tt ff,$(TILE_C_DIR)/views/tile_$(corner).lib)


# The changed netlist proved equal to revision C's RTL. The spare flop that holds ADVANCE
# keeps its spare name in the layout; the proof's copy gives it the register's name, so
# that the checker pairs it with the RTL's register.
$(TILE_C_DIR)/final.proof.v: $(TILE_C_DIR)/final.functional.v $(TILE_C_DIR)/reports/eco.txt
	flop=$$(awk '$$1 == "gate" && $$2 == "advance" { print $$4 }' $(TILE_C_DIR)/reports/eco.txt); \
	test -n "$$flop" || { echo "proof: no ADVANCE flop in $(TILE_C_DIR)/reports/eco.txt"; exit 1; }; \
	sed 's/^\( *SDFHx1_ASAP7_75t_R \)'"$$flop"' (/\1\\u_control_registers.advance$$_SDFFE_PP0P_  (/' $< > $@; \
	grep -q 'u_control_registers.advance' $@ || { echo "proof: $$flop not renamed"; exit 1; }

$(TILE_C_DIR)/reports/eco.txt: $(TILE_C_DIR)/9_detail_route.odb ;

$(TILE_C_DIR)/eq.ok: $(TILE_C_DIR)/final.proof.v $(TILE_C_DIR)/synth.v
	$(call eq_run,$(TILE_C_DIR),tile,$(addprefix $(REV_C_DIR)/,$(TILE_RTL)),$<,$(CLUSTER_B_DIR)/views/cluster_ss.lib,test_mode,$(TILE_EQ_JOB))
	touch $@

# Revision C's proof joins the changes' proofs
eco-equivalence: $(if $(GRADE),$(TILE_C_DIR)/eq.ok)

# The change's paths before and after, worst setup at SS and hold at FF: the breakpoint's
# next state, read data bits 9 and 16, and ADVANCE, whose spare flop the change report names
CHANGE_GROUPS = breakpoint {u_control_registers.breakpoint*/D} "read data 9" {u_core_access.read_data[9]$$_DFF_P_/D} \
  "identity" {u_core_access.read_data[16]$$_DFF_P_/D} advance {'"$(1)"'/D}
change_paths = LEVEL=tile OUT_DIR=$(1) SDC=$(TILE_SDC) CORNER_LIBS="$($(3)_LIBS) $(CLUSTER_B_DIR)/views/cluster_$(4).lib" \
  MACRO_LEFS="$(MACRO_LEFS) $(CLUSTER_B_DIR)/views/cluster.lef" GRADE_SETTINGS=$(TILE_GRADE_SETTINGS) \
  ODB=$(1)/final.odb SPEF=$(1)/final.spef CHECK=$(5) GROUPS='$(call CHANGE_GROUPS,$(2))' REPORT=$(1)/reports/change_paths_$(4).txt \
  $(PNR) scripts/change_paths.tcl > $(1)/logs/change_paths_$(4).log 2>&1 || { tail -5 $(1)/logs/change_paths_$(4).log; exit 1; }; \
  echo "change paths of $(1) at $(4):"; grep "^change paths" $(1)/reports/change_paths_$(4).txt

.PHONY: change-paths
change-paths: $(TILE_B_DIR)/final.odb $(TILE_C_DIR)/final.odb
	@flop=$$(awk '$$1 == "gate" && $$2 == "advance" { print $$4 }' $(TILE_C_DIR)/reports/eco.txt); \
	test -n "$$flop" || { echo "change paths: no ADVANCE flop in $(TILE_C_DIR)/reports/eco.txt"; exit 1; }; \
	$(call change_paths,$(TILE_B_DIR),$$flop,SS,ss,max); \
	$(call change_paths,$(TILE_C_DIR),$$flop,SS,ss,max); \
	$(call change_paths,$(TILE_B_DIR),$$flop,FF,ff,min); \
	$(call change_paths,$(TILE_C_DIR),$$flop,FF,ff,min)

# Own checks of a metal-only change, the base's targets on its folders and sources: $(1) tile
# folder, $(2) sources folder, $(3) name of its scan check, $(4) folder of its reset check
define metal_own_checks
	$(MAKE) tile-vt-share tile-flat-timing tile-flat-clock CHECK_TILE_DIR=$(1) CHECK_CLUSTER_DIR=$(CLUSTER_B_DIR)
	$(call expect_pass,DEF=$(1)/final.def MACRO_LEFS="$(MACRO_LEFS) $(CLUSTER_B_DIR)/views/cluster.lef" $(OPENROAD) scripts/check_tile_floorplan.tcl,$(1)/logs/check_routed.log,tile floorplan)
	$(MAKE) check-scan SCAN_NAME=$(3) SCAN_TOP=tile SCAN_NETLISTS="$(1)/final.cells.v $(CLUSTER_B_DIR)/final.cells.v" SCAN_REPORT=
	$(MAKE) check-reset CHECKS_DIR=$(4) CHECK_RTL="$(2)/rtl/tile_pkg.sv $(filter-out $(2)/rtl/tile_pkg.sv,$(wildcard $(2)/rtl/*.sv))"
endef

.PHONY: c-own-checks
c-own-checks: $(REV_C_DIR)/sources.ok $(TILE_C_DIR)/final.cells.v
	$(call metal_own_checks,$(TILE_C_DIR),$(REV_C_DIR),tile_c$(GRADE_TAG),build/checks_c)
	$(MAKE) change-paths

# Hand-off of revision C: the changed tile with revision B's cluster
.PHONY: handoff-c
handoff-c: tile-b-cluster-views
	$(MAKE) tile-c
	$(call handoff_revision,$(HANDOFF_DIR)/c$(GRADE_TAG),$(CLUSTER_B_DIR),$(TILE_C_DIR))

# Revision C's tile with its spare cells, red, and the spares the change uses, green, for the
# README (doc/images/tile_c_1g_spares.png)
.PHONY: spare-picture-doc
spare-picture-doc: $(TILE_C_DIR)/final.def $(TILE_B_DIR)/final.def scripts/spare_picture.py
	python3 scripts/spare_picture.py $(TILE_C_DIR)/final.def --lef $(CELL_LEFS) $(MACRO_LEFS) $(CLUSTER_B_DIR)/views/cluster.lef \
	  --start $(TILE_B_DIR)/final.def --output doc/images/tile_c_1g_spares.png
