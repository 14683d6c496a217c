# Revision D: an access after a short core reset, a metal-only change on revision C of the
# 1.0 GHz grade

REV_D_DIR := build/rev_d
ECO4_PATCHES := $(sort $(wildcard eco/eco4/*.patch))

$(REV_D_DIR)/sources.ok: $(REV_SOURCES) $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) \
  flow/revision_b.mk flow/revision_d.mk
	$(call apply_patches,$(REV_D_DIR),$(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES))

.PHONY: rev-d-sources
rev-d-sources: $(REV_D_DIR)/sources.ok

# The change on revision C's routed grade tile
TILE_D_DIR := build/tile_d$(GRADE_TAG)
$(eval $(call metal_change_rules,$(TILE_D_DIR),$(TILE_C_DIR),flow/tile/eco4.tcl,eco/eco4/nets.py,$(REV_D_DIR),$(TILE_SDC)))

.PHONY: tile-d
tile-d: tile-b-cluster-views $(TILE_D_DIR)/final.gds $(foreach corner,ss tt ff,$(TILE_D_DIR)/views/tile_$(corner).lib)

# The changed netlist proved equal to revision D's RTL. The spare flops that hold ADVANCE
# (revision C) and revision D's registers keep their spare names in the layout; the
# proof's copy gives them the registers' names, so that the checker pairs them with the
# RTL's registers.
spare_flop = $$(awk '$$1 == "gate" && $$2 == "$(2)" { print $$4 }' $(1)/reports/eco.txt)

D_SPARE_REGISTERS := answer_void reset_late_n blocked_late_n request_seen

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

# Own checks of revision D, with the change's paths before and after
.PHONY: d-own-checks
d-own-checks: $(REV_D_DIR)/sources.ok $(TILE_D_DIR)/final.cells.v
	$(call metal_own_checks,$(TILE_D_DIR),$(REV_D_DIR),tile_d$(GRADE_TAG),build/checks_d)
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

# Revision D's tile with its spare cells, red, and the spares the change uses, green, for the
# README (doc/images/tile_d_1g_spares.png)
.PHONY: spare-picture-d-doc
spare-picture-d-doc: $(TILE_D_DIR)/final.def $(TILE_C_DIR)/final.def scripts/spare_picture.py
	python3 scripts/spare_picture.py $(TILE_D_DIR)/final.def --lef $(CELL_LEFS) $(MACRO_LEFS) $(CLUSTER_B_DIR)/views/cluster.lef \
	  --start $(TILE_C_DIR)/final.def --output doc/images/tile_d_1g_spares.png
