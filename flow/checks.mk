# Reset and scan checks

CHECKS_DIR := build/checks
CHECK_CELLS := $(CHECKS_DIR)/models/cells.v
CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODEL := model/fakeram_256x128.sv
CHECK_RTL := rtl/tile_pkg.sv $(filter-out rtl/tile_pkg.sv,$(wildcard rtl/*.sv))
CHECK_RTL_MODELS := $(SRAM_MODEL) model/ICGx1_ASAP7_75t_R.sv

# The simulator's command lines come from the tool settings
require_sim = $(if $(and $(value SIM_RUN),$(value SIM_NETLIST_RUN)),,$(error SIM_RUN and SIM_NETLIST_RUN are not defined))

# Run a check that must pass: $(1) command, $(2) log, $(3) check name.
# The closing count is required too, so that a run that stops early fails.
define expect_pass
	@echo "$(3): log in $(2)"
	@status=0; start=$$(date +%s); $(1) > $(2) 2>&1 || status=$$?; \
	grep -E "^$(3): " $(2); \
	echo "$(3): $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -qE "^$(3): [0-9]+ passed, 0 failed" $(2); then \
	  tail -5 $(2); echo "$(3): FAILED (exit $$status), see $(2)"; exit 1; \
	fi
endef

# Run a check on a damaged input: $(1) command, $(2) log, $(3) check name,
# $(4) the finding that must be in the log
define expect_fail
	@echo "$(3): damaged input, log in $(2)"
	@status=0; $(1) > $(2) 2>&1 || status=$$?; \
	grep -E "^$(3): " $(2); \
	if [ $$status -eq 0 ]; then echo "$(3): passed a damaged input, see $(2)"; exit 1; fi; \
	if ! grep -qE "$(4)" $(2); then \
	  tail -5 $(2); echo "$(3): failed without the finding '$(4)', see $(2)"; exit 1; \
	fi; \
	echo "$(3): failed on the damaged input as it must"
endef

# Cell models for every threshold voltage
$(CHECK_CELLS): scripts/cell_models.py
	@mkdir -p $(dir $@)
	python3 scripts/cell_models.py --kit $(CELL_MODEL_DIR) --output $@

# Reset check on the RTL
$(CHECKS_DIR)/reset_rtl/files.f: $(CHECK_RTL) $(CHECK_RTL_MODELS) tb/reset_check_tb.sv tb/tile_ports.svh
	@mkdir -p $(dir $@)
	printf '%s\n' +incdir+tb $(filter-out %.svh,$^) > $@

check-reset: $(CHECKS_DIR)/reset_rtl/files.f
	$(require_sim)
	$(call expect_pass,$(call SIM_RUN,$<,reset_check_tb),$(CHECKS_DIR)/reset_rtl/sim.log,reset check)

# Reset check on netlists. RESET_NETLISTS holds every netlist of the tile,
# and RESET_NETLIST_RTL the RTL of the parts that are not synthesized yet,
# for example RESET_NETLIST_RTL='$(TILE_RTL)' RESET_NETLISTS=build/cluster/synth.v
RESET_NETLISTS ?=
RESET_NETLIST_RTL ?=

check-reset-netlist: $(CHECK_CELLS)
	$(require_sim)
	@test -n "$(RESET_NETLISTS)" || { echo "reset check: set RESET_NETLISTS to the netlists to simulate"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/reset_netlist
	printf '%s\n' +incdir+tb $(RESET_NETLIST_RTL) $(RESET_NETLISTS) $(CHECK_CELLS) $(SRAM_MODEL) \
	  tb/reset_check_tb.sv > $(CHECKS_DIR)/reset_netlist/files.f
	$(call expect_pass,$(call SIM_NETLIST_RUN,$(CHECKS_DIR)/reset_netlist/files.f,reset_check_tb),$(CHECKS_DIR)/reset_netlist/sim.log,reset check)

# Proves that the reset check sees an unknown handshake output: the AXI
# slave's state register loses its reset, so axi_bvalid and axi_rvalid
# must be reported unknown and the check must fail.
$(CHECKS_DIR)/reset_damaged/files.f: $(CHECK_RTL) $(CHECK_RTL_MODELS) tb/reset_check_tb.sv tb/tile_ports.svh \
  tests/cases/axi_state_no_reset.patch
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	cp --parents $(CHECK_RTL) $(dir $@)
	patch -s -p1 -d $(dir $@) < tests/cases/axi_state_no_reset.patch
	printf '%s\n' +incdir+tb $(addprefix $(dir $@),$(CHECK_RTL)) $(CHECK_RTL_MODELS) tb/reset_check_tb.sv > $@

check-reset-bad: $(CHECKS_DIR)/reset_damaged/files.f
	$(require_sim)
	$(call expect_fail,$(call SIM_RUN,$<,reset_check_tb),$(CHECKS_DIR)/reset_damaged/sim.log,reset check,axi_bvalid +UNKNOWN)

# Scan shift check on a stitched netlist; for the tile, list the tile's and
# the cluster's netlists and the tile's chain report
SCAN_TOP ?= cluster
SCAN_NETLISTS ?= build/cluster/6_place.v
SCAN_REPORT ?= build/cluster/reports/scan_chains.txt
SCAN_NAME ?= $(SCAN_TOP)
SCAN_DIR = $(CHECKS_DIR)/scan_$(SCAN_NAME)

# Trace the chains of $(2) into folder $(1) and list the bench's files
define scan_setup
	@mkdir -p $(1)
	@python3 scripts/scan_chains.py --top $(SCAN_TOP) $(if $(SCAN_REPORT),--report $(SCAN_REPORT)) \
	  --json $(1)/trace.json --header $(1)/scan_chains.svh --dut $(1)/scan_dut.svh \
	  $(2) > $(1)/trace.log 2>&1 || { cat $(1)/trace.log; exit 1; }
	@cat $(1)/trace.log
	@printf '%s\n' +incdir+$(1) $(CHECK_CELLS) $(SRAM_MODEL) $(2) tb/scan_shift_tb.sv > $(1)/files.f
endef

check-scan: $(CHECK_CELLS) $(SCAN_NETLISTS) $(SCAN_REPORT) scripts/scan_chains.py
	$(require_sim)
	$(call scan_setup,$(SCAN_DIR),$(SCAN_NETLISTS))
	$(call expect_pass,$(call SIM_NETLIST_RUN,$(SCAN_DIR)/files.f,scan_shift_tb),$(SCAN_DIR)/sim.log,scan check)

# Proves that the scan check sees damaged chains on a copy of the cluster
# netlist: with two scan inputs swapped between chains 0 and 1, both
# chains change length and must fail; with one scan input tied low,
# chain 2 is cut and must fail.
SCAN_DAMAGES := swap cut
scan_damage_finding = $(if $(filter swap,$(1)),chain 0 FAILED,chain 2 FAILED)

check-scan-bad: $(addprefix check-scan-bad-,$(SCAN_DAMAGES))

check-scan-bad-%: $(CHECK_CELLS) tests/cases/scan_damage.py check-scan
	$(require_sim)
	@mkdir -p $(CHECKS_DIR)/scan_$*
	python3 tests/cases/scan_damage.py --trace $(SCAN_DIR)/trace.json --mode $* \
	  $(firstword $(SCAN_NETLISTS)) $(CHECKS_DIR)/scan_$*/damaged.v
	$(call scan_setup,$(CHECKS_DIR)/scan_$*,$(CHECKS_DIR)/scan_$*/damaged.v $(wordlist 2,99,$(SCAN_NETLISTS)))
	$(call expect_fail,$(call SIM_NETLIST_RUN,$(CHECKS_DIR)/scan_$*/files.f,scan_shift_tb),$(CHECKS_DIR)/scan_$*/sim.log,scan check,$(call scan_damage_finding,$*))

# A listed miss of the bench, kept runnable. With the shortest core resets right after
# the run through rows that were never loaded, as the bench first had them, the
# four-state simulator shows link_out unknown in bits that the reference model calls
# known, and the run fails. The model's LUT4 is exact with unknown operands, while the
# simulator's truth_table[operands] is unknown whenever an operand is; with the model's
# LUT made as pessimistic, the same run passes. Both outcomes are required here, so a
# change to either shows.
XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_SOURCES := tb/tile_tb.f $(wildcard tb/*.sv tb/*.svh) model/tile_model.sv \
  tests/cases/corereset_after_unloaded_rows.patch tests/cases/lut_pessimistic_model.patch

# Copy the bench and model into $(1), apply the patches $(2), and list the files
define xprop_setup
	rm -rf $(1) && mkdir -p $(1)
	cp --parents $(wildcard tb/*.sv tb/*.svh) model/tile_model.sv $(1)
	$(foreach patch,$(2),patch -s -p1 -d $(1) < $(patch) &&) true
	sed -e 's#^tb/#$(1)/tb/#' -e 's#^model/tile_model.sv#$(1)/model/tile_model.sv#' -e 's#^+incdir+tb#+incdir+$(1)/tb#' tb/tile_tb.f > $(1)/files.f
endef

check-xprop: $(XPROP_SOURCES)
	$(require_sim)
	$(call xprop_setup,$(XPROP_DIR)/bench_order,tests/cases/corereset_after_unloaded_rows.patch)
	$(call xprop_setup,$(XPROP_DIR)/pessimistic_model,tests/cases/corereset_after_unloaded_rows.patch tests/cases/lut_pessimistic_model.patch)
	@status=0; $(call SIM_RUN,$(XPROP_DIR)/bench_order/files.f,tile_tb) +test=corereset > $(XPROP_DIR)/bench_order/sim.log 2>&1 || status=$$?; \
	grep -m 3 "ERROR" $(XPROP_DIR)/bench_order/sim.log; \
	if [ $$status -eq 0 ] || ! grep -q "ERROR .* link_out [01xX]*[xX]" $(XPROP_DIR)/bench_order/sim.log; then \
	  echo "xprop: the first bench order no longer fails on an unknown link_out, see $(XPROP_DIR)/bench_order/sim.log"; exit 1; fi
	@status=0; $(call SIM_RUN,$(XPROP_DIR)/pessimistic_model/files.f,tile_tb) +test=corereset > $(XPROP_DIR)/pessimistic_model/sim.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(XPROP_DIR)/pessimistic_model/sim.log; then \
	  tail -5 $(XPROP_DIR)/pessimistic_model/sim.log; echo "xprop: the pessimistic model does not explain the miss"; exit 1; fi
	@echo "xprop: the first bench order fails on an unknown link_out, and passes with a pessimistic model LUT"

.PHONY: checks check-reset check-reset-netlist check-reset-bad check-scan check-scan-bad check-xprop

checks: check-reset check-reset-bad check-scan check-scan-bad check-xprop
