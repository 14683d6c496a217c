# Spare cell inventory of the grade's routed layouts

# Limits: every placed cell's distance to the nearest island (um), the cluster's spare
# flops' latest clock arrival at SS (ps), and the top's groups that must each have
# SPARE_GROUP_ISLANDS islands within SPARE_GROUP_REACH (um) of their registers' centroid
SPARE_CLUSTER_MAX_DISTANCE ?= 50
SPARE_TILE_MAX_DISTANCE ?= 55
SPARE_MAX_FLOP_ARRIVAL ?= 240
SPARE_GROUPS ?= u_sequencer u_control_registers u_core_access
SPARE_GROUP_REACH ?= 20
SPARE_GROUP_ISLANDS ?= 2

# Environment of a cluster check: $(1) folder, $(2) DEF
spare_cluster_env = DEF=$(2) SPEF=$(1)/final.spef SDC=$(CLUSTER_SDC) CORNER_LIBS="$(SS_LIBS)" \
  ISLAND_SETTINGS=$(CLUSTER_GRADE_SETTINGS) MAX_DISTANCE=$(SPARE_CLUSTER_MAX_DISTANCE) \
  MAX_FLOP_ARRIVAL=$(SPARE_MAX_FLOP_ARRIVAL)

# Environment of a tile check: $(1) folder, $(2) its cluster's folder, $(3) the start layout
# of a metal-only change, if it is one
spare_tile_env = DEF=$(1)/final.def SPEF=$(1)/final.spef SDC=$(TILE_SDC) \
  CORNER_LIBS="$(SS_LIBS) $(2)/views/cluster_ss.lib" MACRO_LEFS="$(MACRO_LEFS) $(2)/views/cluster.lef" \
  ISLAND_SETTINGS=$(TILE_GRADE_SETTINGS) MAX_DISTANCE=$(SPARE_TILE_MAX_DISTANCE) GROUP_PREFIXES="$(SPARE_GROUPS)" \
  GROUP_REACH=$(SPARE_GROUP_REACH) GROUP_ISLANDS=$(SPARE_GROUP_ISLANDS) START_DEF=$(3)

# Run the check into a level's own_checks folder and print its verdict; a run without one
# fails: $(1) folder, $(2) environment
spare_check = mkdir -p $(1)/own_checks; echo "spares: $(1)"; \
  SPARE_LEVEL=$(notdir $(1)) REPORT=$(1)/own_checks/spares.txt $(2) \
  $(OPENROAD) scripts/check_spares.tcl > $(1)/own_checks/spares.log 2>&1 || failed=1; \
  grep -E "^spares [^:]+: " $(1)/own_checks/spares.log \
  || { tail -5 $(1)/own_checks/spares.log; echo "spares $(notdir $(1)): FAIL, no verdict in $(1)/own_checks/spares.log"; failed=1; };

# The grade's cluster and tile. CHECK_B=1 adds revision B's, CHECK_C=1 revision C's tile, whose
# spares used since revision B's tile are reported, and CHECK_D=1 revision D's, whose spares
# used by revisions C and D together are reported.
# The layouts are read as they stand, so build them first: the check fails on a missing file.
.PHONY: spare-inventory spare-inventory-bad
spare-inventory:
	@$(if $(GRADE),,echo "spares: only a speed grade carries spare cells, run with GRADE=1g"; exit 1;) \
	failed=0; \
	$(call spare_check,$(CLUSTER_DIR),$(call spare_cluster_env,$(CLUSTER_DIR),$(CLUSTER_DIR)/final.def)) \
	$(call spare_check,$(TILE_DIR),$(call spare_tile_env,$(TILE_DIR),$(CLUSTER_DIR),)) \
	$(if $(CHECK_B),$(call spare_check,$(CLUSTER_B_DIR),$(call spare_cluster_env,$(CLUSTER_B_DIR),$(CLUSTER_B_DIR)/final.def))) \
	$(if $(CHECK_B),$(call spare_check,$(TILE_B_DIR),$(call spare_tile_env,$(TILE_B_DIR),$(CLUSTER_B_DIR),))) \
	$(if $(CHECK_C),$(call spare_check,$(TILE_C_DIR),$(call spare_tile_env,$(TILE_C_DIR),$(CLUSTER_B_DIR),$(TILE_B_DIR)/final.def))) \
	$(if $(CHECK_D),$(call spare_check,$(TILE_D_DIR),$(call spare_tile_env,$(TILE_D_DIR),$(CLUSTER_B_DIR),$(TILE_B_DIR)/final.def))) \
	exit $$failed

# Damaged copies of the grade's routed cluster, which the check must fail, each naming its
# fault: a spare flop's clock moved onto a leaf behind a clock gate, and a spare input cut
SPARE_BAD_DIR = $(CLUSTER_DIR)/own_checks/spares_bad
SPARE_BAD_FLOP := spare_00_flop_0
SPARE_BAD_INPUT := spare_05_nand2 B

# The gated leaf is the first by name of the nets that clock registers and lead back, through
# buffers, to a clock gate's GCLK
spare_gated_leaf = FNR == NR { \
    if ($$1 == "-") net = $$2; \
    for (i = 1; i + 3 <= NF; i++) if ($$i == "(" && $$(i + 3) == ")") { \
      if ($$(i + 2) == "GCLK") gated[net] = 1; \
      if ($$(i + 2) == "CLK") clocked[net] = 1; \
      if ($$(i + 2) == "A") input[$$(i + 1)] = net; \
      if ($$(i + 2) == "Y") driver[net] = $$(i + 1); \
    } \
    next; \
  } \
  FNR == 1 { \
    for (candidate in clocked) { \
      up = candidate; \
      for (hops = 0; hops < 20 && !(up in gated) && (up in driver) && (driver[up] in input); hops++) up = input[driver[up]]; \
      if (up in gated && (leaf == "" || candidate < leaf)) leaf = candidate; \
    } \
  } \
  { gsub(/ \( $(SPARE_BAD_FLOP) CLK \)/, ""); } \
  leaf != "" && $$1 == "-" && $$2 == leaf { sub(/^ *- [^ ]+/, "& ( $(SPARE_BAD_FLOP) CLK )"); } \
  { print; }

# Run the check on a damaged copy and require its FAIL verdict to name the fault:
# $(1) damage, $(2) fault
spare_check_bad = SPARE_LEVEL=$(notdir $(CLUSTER_DIR))/$(1) REPORT=$(SPARE_BAD_DIR)/$(1).txt \
  $(call spare_cluster_env,$(CLUSTER_DIR),$(SPARE_BAD_DIR)/$(1).def) \
  $(OPENROAD) scripts/check_spares.tcl > $(SPARE_BAD_DIR)/$(1).log 2>&1 \
  && { grep "^spares " $(SPARE_BAD_DIR)/$(1).log; echo "spares: passed a damaged input, see $(SPARE_BAD_DIR)/$(1).log"; exit 1; }; \
  grep -E "^spares [^:]+: .*FAIL.*$(2)" $(SPARE_BAD_DIR)/$(1).log \
  || { tail -5 $(SPARE_BAD_DIR)/$(1).log; echo "spares: failed without naming '$(2)', see $(SPARE_BAD_DIR)/$(1).log"; exit 1; }

spare-inventory-bad:
	@$(if $(GRADE),,echo "spares: only a speed grade carries spare cells, run with GRADE=1g"; exit 1;) mkdir -p $(SPARE_BAD_DIR)
	awk '$(spare_gated_leaf)' $(CLUSTER_DIR)/final.def $(CLUSTER_DIR)/final.def > $(SPARE_BAD_DIR)/gated_clock.def
	@grep -E "^ *- [^ ]+ \( $(SPARE_BAD_FLOP) CLK \)" $(SPARE_BAD_DIR)/gated_clock.def | cut -c1-100 | grep . \
	  || { echo "spares: no gated leaf found for $(SPARE_BAD_FLOP)"; exit 1; }
	sed 's/ ( $(SPARE_BAD_INPUT) )//' $(CLUSTER_DIR)/final.def > $(SPARE_BAD_DIR)/open_input.def
	@grep -q "( $(SPARE_BAD_INPUT) )" $(CLUSTER_DIR)/final.def && ! grep -q "( $(SPARE_BAD_INPUT) )" $(SPARE_BAD_DIR)/open_input.def \
	  || { echo "spares: $(SPARE_BAD_INPUT) was not cut"; exit 1; }
	@$(call spare_check_bad,gated_clock,$(SPARE_BAD_FLOP)/CLK behind clock gate)
	@$(call spare_check_bad,open_input,$(subst $() ,/,$(SPARE_BAD_INPUT)) open)
	@echo "spares: failed on each damaged cluster as it must"
