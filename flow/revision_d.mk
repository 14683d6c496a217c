# Revision D: an access after a short core reset, a metal-only change on revision C of the
# 1.0 GHz grade

REV_D_DIR := build/rev_d
ECO4_PATCHES := $(sort $(wildcard eco/eco4/*.patch))

$(REV_D_DIR)/sources.ok: $(REV_SOURCES) $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) \
  flow/revision_b.mk flow/revision_d.mk
	$(call apply_patches,$(REV_D_DIR),$(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES))

.PHONY: rev-d-sources
rev-d-sources: $(REV_D_DIR)/sources.ok

# The nets of revision C's routed grade tile that carry what the change reads
TILE_D_DIR := build/tile_d$(GRADE_TAG)

$(TILE_D_DIR)/function_nets.tcl: $(TILE_C_DIR)/final.v eco/eco4/nets.py scripts/net_functions.py
	@mkdir -p $(TILE_D_DIR)
	$(PIN) python3 scripts/net_functions.py $< --lib $(filter-out $(MACRO_LIBS),$(SS_LIBS)) --spec eco/eco4/nets.py --output $@

# The change on revision C's routed grade tile, with revision B's cluster
$(TILE_D_DIR)/%: export THREADS = $(TILE_THREADS)
$(TILE_D_DIR)/%: PIN_CPUS = $(TILE_CPUS)
$(TILE_D_DIR)/%: export LEVEL := tile
$(TILE_D_DIR)/%: export TOP := tile
$(TILE_D_DIR)/%: export OUT_DIR := $(TILE_D_DIR)
$(TILE_D_DIR)/%: export SDC := $(TILE_SDC)
$(TILE_D_DIR)/%: export MACRO_LEFS := $(MACRO_LEFS) $(CLUSTER_B_DIR)/views/cluster.lef
$(TILE_D_DIR)/%: export CORNER_LIBS := $(SS_LIBS) $(CLUSTER_B_DIR)/views/cluster_ss.lib
$(TILE_D_DIR)/%: export LIBS_SS := $(SS_LIBS) $(CLUSTER_B_DIR)/views/cluster_ss.lib
$(TILE_D_DIR)/%: export LIBS_TT := $(TT_LIBS) $(CLUSTER_B_DIR)/views/cluster_tt.lib
$(TILE_D_DIR)/%: export LIBS_FF := $(FF_LIBS) $(CLUSTER_B_DIR)/views/cluster_ff.lib
$(TILE_D_DIR)/%: export ECO_START := $(TILE_C_DIR)/final.odb
$(TILE_D_DIR)/%: export FUNCTION_NETS := $(TILE_D_DIR)/function_nets.tcl
$(TILE_D_DIR)/%: export GRADE_SETTINGS := $(TILE_GRADE_SETTINGS)

$(TILE_D_DIR)/9_detail_route.odb: $(TILE_C_DIR)/final.odb $(TILE_D_DIR)/function_nets.tcl $(CLUSTER_B_VIEWS) \
  flow/tile/eco4.tcl flow/common/spare_change.tcl $(TILE_CORNER_FLOW)
	$(call pnr_stage,flow/tile/eco4.tcl,$(TILE_D_DIR),eco4)

$(eval $(call eco_finish_rules,$(TILE_D_DIR),tile,$(TILE_CORNER_FLOW),$(TILE_GDS_CELLS) $(CLUSTER_B_DIR)/final.gds,$(TILE_B_CLUSTER_LIBS)))

.PHONY: tile-d
tile-d: tile-b-cluster-views $(TILE_D_DIR)/final.gds $(foreach corner,ss tt ff,$(TILE_D_DIR)/views/tile_$(corner).lib)

# Synthesis of revision D's RTL: the reference of sign-off's equivalence
$(TILE_D_DIR)/synth.v: export RTL_FILES := $(addprefix $(REV_D_DIR)/,$(TILE_RTL))
$(TILE_D_DIR)/synth.v: export RESET := rst_n rst_axi_n
$(TILE_D_DIR)/synth.v: $(REV_D_DIR)/sources.ok $(TILE_SDC) $(SYNTH_SCRIPT) $(CLUSTER_B_DIR)/views/cluster_ss.lib
	$(call synth_run,$(TILE_D_DIR))

# The changed netlist proved equal to revision D's RTL. The spare flops that hold ADVANCE
# (revision C) and the void answer keep their spare names in the layout; the proof's copy
# gives them the registers' names, so that the checker pairs them with the RTL's registers.
spare_flop = $$(awk '$$1 == "gate" && $$2 == "$(2)" { print $$4 }' $(1)/reports/eco.txt)

D_SPARE_REGISTERS := answer_void reset_late_n blocked_late_n

$(TILE_D_DIR)/final.proof.v: $(TILE_D_DIR)/final.functional.v $(TILE_D_DIR)/reports/eco.txt $(TILE_C_DIR)/reports/eco.txt
	@advance=$(call spare_flop,$(TILE_C_DIR),advance); \
	test -n "$$advance" || { echo "proof: no ADVANCE flop in $(TILE_C_DIR)/reports/eco.txt"; exit 1; }; \
	script="s/^\( *SDFHx1_ASAP7_75t_R \)$$advance (/\1\\\\u_control_registers.advance\$$_DFF_P_  (/"; \
	for register in $(D_SPARE_REGISTERS); do \
	  flop=$$(awk -v gate=$$register '$$1 == "gate" && $$2 == gate { print $$4 }' $(TILE_D_DIR)/reports/eco.txt); \
	  test -n "$$flop" || { echo "proof: no spare flop for $$register in $(TILE_D_DIR)/reports/eco.txt"; exit 1; }; \
	  script="$$script;s/^\( *SDFHx1_ASAP7_75t_R \)$$flop (/\1\\\\u_core_access.$$register\$$_DFF_P_  (/"; \
	done; \
	sed "$$script" $< > $@; \
	for register in u_control_registers.advance $(addprefix u_core_access.,$(D_SPARE_REGISTERS)); do \
	  grep -q "$$register" $@ || { echo "proof: $$register not renamed"; exit 1; }; \
	done

$(TILE_D_DIR)/reports/eco.txt: $(TILE_D_DIR)/9_detail_route.odb ;

$(TILE_D_DIR)/eq.ok: $(TILE_D_DIR)/final.proof.v $(TILE_D_DIR)/synth.v
	$(call eq_run,$(TILE_D_DIR),tile,$(addprefix $(REV_D_DIR)/,$(TILE_RTL)),$<,$(CLUSTER_B_DIR)/views/cluster_ss.lib,test_mode,$(TILE_EQ_JOB))
	touch $@

# Revision D's proof joins the changes' proofs
eco-equivalence: $(if $(GRADE),$(TILE_D_DIR)/eq.ok)

# The change's paths before and after, worst setup at SS and hold at FF: the slave's accept
# and response, the engine's state and aborted, the spare flops, and the registers that
# the request decode writes
D_CHANGE_GROUPS = accept {u_axi_slave.request_address*/D u_axi_slave.axi_*ready*/D} \
  response {u_axi_slave.axi_rdata*/D u_axi_slave.response*/D} \
  engine {u_core_access.state*/D u_core_access.aborted*/D} \
  registers {u_control_registers.breakpoint*/D u_control_registers.run*/D u_control_registers.stop_flag*/D} \
  "read data" {u_core_access.read_data*/D} $(if $(1),"spare flops" {'"$(1)"'})
d_change_paths = LEVEL=tile OUT_DIR=$(1) SDC=$(TILE_SDC) CORNER_LIBS="$($(3)_LIBS) $(CLUSTER_B_DIR)/views/cluster_$(4).lib" \
  MACRO_LEFS="$(MACRO_LEFS) $(CLUSTER_B_DIR)/views/cluster.lef" GRADE_SETTINGS=$(TILE_GRADE_SETTINGS) \
  ODB=$(1)/final.odb SPEF=$(1)/final.spef CHECK=$(5) GROUPS='$(call D_CHANGE_GROUPS,$(2))' \
  REPORT=$(1)/reports/d_change_paths_$(4).txt \
  $(PNR) scripts/change_paths.tcl > $(1)/logs/d_change_paths_$(4).log 2>&1 || { tail -5 $(1)/logs/d_change_paths_$(4).log; exit 1; }; \
  echo "change paths of $(1) at $(4):"; grep "^change paths" $(1)/reports/d_change_paths_$(4).txt

.PHONY: d-change-paths
d-change-paths: $(TILE_C_DIR)/final.odb $(TILE_D_DIR)/final.odb
	@flops=$$(awk '$$1 == "gate" && $$5 ~ /^SDFH/ { printf "%s/D ", $$4 }' $(TILE_D_DIR)/reports/eco.txt); \
	test -n "$$flops" || { echo "change paths: no spare flop in $(TILE_D_DIR)/reports/eco.txt"; exit 1; }; \
	$(call d_change_paths,$(TILE_C_DIR),,SS,ss,max); \
	$(call d_change_paths,$(TILE_D_DIR),$$flops,SS,ss,max); \
	$(call d_change_paths,$(TILE_C_DIR),,FF,ff,min); \
	$(call d_change_paths,$(TILE_D_DIR),$$flops,FF,ff,min)

# Own checks of revision D: the base's targets on D's folders and sources
REV_D_CHECK_RTL := $(REV_D_DIR)/rtl/tile_pkg.sv $(filter-out $(REV_D_DIR)/rtl/tile_pkg.sv,$(wildcard $(REV_D_DIR)/rtl/*.sv))

.PHONY: d-own-checks
d-own-checks: $(REV_D_DIR)/sources.ok $(TILE_D_DIR)/final.cells.v
	$(MAKE) tile-vt-share tile-flat-timing tile-flat-clock CHECK_TILE_DIR=$(TILE_D_DIR) CHECK_CLUSTER_DIR=$(CLUSTER_B_DIR)
	$(call expect_pass,DEF=$(TILE_D_DIR)/final.def MACRO_LEFS="$(MACRO_LEFS) $(CLUSTER_B_DIR)/views/cluster.lef" $(OPENROAD) scripts/check_tile_floorplan.tcl,$(TILE_D_DIR)/logs/check_routed.log,tile floorplan)
	$(MAKE) check-scan SCAN_NAME=tile_d$(GRADE_TAG) SCAN_TOP=tile SCAN_NETLISTS="$(TILE_D_DIR)/final.cells.v $(CLUSTER_B_DIR)/final.cells.v" SCAN_REPORT=
	$(MAKE) check-reset CHECKS_DIR=build/checks_d CHECK_RTL="$(REV_D_CHECK_RTL)"
	$(MAKE) d-change-paths

# Hand-off of revision D: the changed tile with revision B's cluster
.PHONY: handoff-d
handoff-d: tile-b-cluster-views
	$(MAKE) tile-d
	$(call handoff_revision,$(HANDOFF_DIR)/d$(GRADE_TAG),$(CLUSTER_B_DIR),$(TILE_D_DIR))

# Revision C under revision D's bench. The sweep's cases that revision C misses are its
# erratum, listed in runs/revision_c_reset_misses.txt; a run of revision C that misses a
# case out of that list, or no longer misses a listed one, fails here. advance_short_reset
# is revision C's listed miss and must still fail on it.
REV_C_ON_D_DIR := build/rev_c_on_d
REV_C_MISSES := runs/revision_c_reset_misses.txt
REV_C_SWEEPS := reset_sweep reset_sweep_axi reset_sweep_advance

$(REV_C_ON_D_DIR)/sources.ok: $(REV_SOURCES) $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) eco/eco4/model.patch \
  eco/eco4/tb.patch flow/revision_b.mk flow/revision_d.mk
	$(call apply_patches,$(REV_C_ON_D_DIR),$(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) eco/eco4/model.patch eco/eco4/tb.patch)
	sed -e 's#^+incdir+#+incdir+$(REV_C_ON_D_DIR)/#' -e 's#^\([a-z]\)#$(REV_C_ON_D_DIR)/\1#' $(REV_C_ON_D_DIR)/tb/tile_tb.f \
	  > $(REV_C_ON_D_DIR)/files.f

.PHONY: c-reset-misses
c-reset-misses: $(REV_C_ON_D_DIR)/sources.ok
	$(require_sim)
	@rm -f $(REV_C_ON_D_DIR)/misses.txt
	@for test in $(REV_C_SWEEPS); do \
	  echo "revision C misses: $$test"; \
	  $(call SIM_RUN,$(REV_C_ON_D_DIR)/files.f,tile_tb) +test=$$test +revision=c > $(REV_C_ON_D_DIR)/$$test.log 2>&1 \
	    || { tail -5 $(REV_C_ON_D_DIR)/$$test.log; echo "revision C misses: $$test failed beyond the erratum"; exit 1; }; \
	  grep -q "BENCH PASS" $(REV_C_ON_D_DIR)/$$test.log || { echo "revision C misses: $$test gave no verdict"; exit 1; }; \
	  sed -n 's/^tile_tb: reset case miss: \(.*\); within the erratum of revision C$$/\1/p' $(REV_C_ON_D_DIR)/$$test.log \
	    >> $(REV_C_ON_D_DIR)/misses.txt; \
	done
	@grep -v '^#' $(REV_C_MISSES) | diff - $(REV_C_ON_D_DIR)/misses.txt > $(REV_C_ON_D_DIR)/misses.diff \
	  || { head -20 $(REV_C_ON_D_DIR)/misses.diff; echo "revision C misses: the list differs from $(REV_C_MISSES)"; exit 1; }
	@echo "revision C misses: $$(wc -l < $(REV_C_ON_D_DIR)/misses.txt) sweep cases, as listed in $(REV_C_MISSES)"
	@status=0; $(call SIM_RUN,$(REV_C_ON_D_DIR)/files.f,tile_tb) +test=advance_short_reset +revision=c \
	  > $(REV_C_ON_D_DIR)/advance_short_reset.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "BENCH FAIL" $(REV_C_ON_D_DIR)/advance_short_reset.log; then \
	  echo "revision C misses: advance_short_reset no longer fails on revision C"; exit 1; fi
	@echo "revision C misses: advance_short_reset fails on revision C, as listed"

# Write the list anew from a run (make GRADE=1g c-reset-misses-list)
.PHONY: c-reset-misses-list
c-reset-misses-list:
	-$(MAKE) c-reset-misses
	{ echo "# Revision C's misses in revision D's reset sweep, all within its erratum; written by"; \
	  echo "# make c-reset-misses-list (flow/revision_d.mk) from the bench's miss lines"; \
	  cat $(REV_C_ON_D_DIR)/misses.txt; } > $(REV_C_MISSES)

# The check on a list with one case taken out, which it must fail
.PHONY: c-reset-misses-bad
c-reset-misses-bad:
	@mkdir -p $(REV_C_ON_D_DIR)
	head -n -1 $(REV_C_MISSES) > $(REV_C_ON_D_DIR)/list_short.txt
	@if $(MAKE) c-reset-misses REV_C_MISSES=$(REV_C_ON_D_DIR)/list_short.txt > $(REV_C_ON_D_DIR)/bad.log 2>&1; then \
	  echo "revision C misses: passed a list with a case taken out, see $(REV_C_ON_D_DIR)/bad.log"; exit 1; fi
	@grep -q "the list differs" $(REV_C_ON_D_DIR)/bad.log \
	  || { tail -5 $(REV_C_ON_D_DIR)/bad.log; echo "revision C misses: failed without naming the list"; exit 1; }
	@echo "revision C misses: failed on a list with a case taken out, as it must"
