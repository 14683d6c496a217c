# Tool commands and options

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Thread budget, pinned to a fixed set of cores
THREADS ?= 8
PIN_CPUS ?= 0-7
PIN = taskset -c $(PIN_CPUS)

# Cell libraries by corner and threshold voltage
SYNTH_VT ?= LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(2), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib
SS_LIBS := $(call corner_libs,SS,$(SYNTH_VT)) $(MACRO_LIBS)
TT_LIBS := $(call corner_libs,TT,$(SYNTH_VT)) $(MACRO_LIBS)
FF_LIBS := $(call corner_libs,FF,$(SYNTH_VT)) $(MACRO_LIBS)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(SYNTH_VT),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS := $(LEF_DIR)/fakeram_256x128.lef

# Cells that synthesis and repair leave alone: the platform's weak sizes, flops
# without a scan twin, and scan flops.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*

# Synthesis; SDC files may source signoff's helper
SDC_HELPER_DIR ?= /opt/signoff
export SDC_HELPER_DIR

SYNTH = $(PIN) gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Place and route; every stage script runs in a fresh session
PNR = $(PIN) laypnr -threads $(THREADS) -no_init -no_splash -exit

# Equivalence
EQCHECK = $(PIN) eqcheck
EQ_REFERENCE = $(SYNTH) ref --threads $(THREADS)

# Simulation
SIM = $(PIN) poppy

# Pictures and DEF reading stay with OpenROAD itself
OPENROAD = QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -no_splash -exit

# Environment for the stage scripts
export PLATFORM_DIR TECH_LEF THREADS
export LIBS_SS = $(SS_LIBS)
export LIBS_TT = $(TT_LIBS)
export LIBS_FF = $(FF_LIBS)
export CELL_LEFS MACRO_LEFS
export DONT_USE

# One place-and-route stage: $(1) script, $(2) build folder, $(3) stage name.
# The stage's time goes to times.txt beside its log.
define pnr_stage
	@mkdir -p $(2)/logs
	@echo "stage $(3): $(1)"
	@start=$$(date +%s); \
	if $(PNR) $(1) > $(2)/logs/$(3).log 2>&1; then \
	  echo "$(3) $$(( $$(date +%s) - start )) s" >> $(2)/logs/times.txt; \
	else \
	  tail -25 $(2)/logs/$(3).log; echo "stage $(3) failed, see $(2)/logs/$(3).log"; exit 1; \
	fi
endef

# Synthesis of one level: $(1) build folder
define synth_run
	@mkdir -p $(1)/logs
	@echo "synthesis: $(TOP) into $(1)"
	@start=$$(date +%s); \
	if $(SYNTH) $(SYNTH_SCRIPT) > $(1)/logs/synth.log 2>&1; then \
	  echo "synth $$(( $$(date +%s) - start )) s" >> $(1)/logs/times.txt; \
	  grep -E "FLOW-04[0-6]" $(1)/logs/synth.log; \
	else \
	  tail -25 $(1)/logs/synth.log; exit 1; \
	fi
endef

# Equivalence of a layout netlist with the RTL: $(1) build folder, $(2) top,
# $(3) RTL files, $(4) netlist without scan outputs, $(5) libraries of hardened
# blocks inside it, $(6) inputs held besides scan_en, $(7) further job lines
# (key=value). The checker refuses paths through links and inputs in its own
# folder, so it runs in the real folder with its inputs one level down. Scan is
# held off and the scan outputs are removed.
define eq_run
	@rm -rf $(1)/eq && mkdir -p $(1)/eq
	@echo "equivalence: $(4) against the RTL"
	$(EQ_REFERENCE) --top $(2) $(foreach lib,$(SS_LIBS),--lib $(lib)) $(foreach lib,$(5),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/eq/ref.findings -o $(1)/eq/ref.v $(3) > $(1)/logs/eq_reference.log 2>&1
	cp $(4) $(1)/eq/netlist.v
	$(foreach lib,$(5),cp $(lib) $(1)/eq/ &&) true
	cp -r $(1)/stages $(1)/eq/stages
	@{ echo "input_paths:"; \
	   echo "  - ['eq/ref.v', 'eq/ref.v.boxes']"; \
	   echo "  - ['eq/netlist.v', 'eq/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(2)'"; \
	   echo "verilog_design2_top: '$(2)'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SS_LIBS) $(addprefix eq/,$(notdir $(5)))))]"; \
	   echo "mode: $(or $(patsubst mode=%,%,$(filter mode=%,$(7))),replace)"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "hints: ['eq/stages']"; \
	   echo "constants: {scan_en: 0$(foreach held,$(6),$(comma) $(held): 0)}"; \
	   $(foreach line,$(filter-out mode=%,$(7)),echo "$(subst =,: ,$(line))";) \
	   echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"; \
	   echo "budget_wall_s: 1800"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: eq/report.json"; \
	   echo "log_file: eq/eqcheck.log"; } > $(1)/eq.yaml
	cd "$$(realpath $(1))" && $(EQCHECK) --config eq.yaml > logs/eqcheck.log 2>&1; \
	status=$$?; tail -1 logs/eqcheck.log; exit $$status
endef
comma := ,

# Simulation checks: $(1) file list, $(2) top
CHECK_THREADS ?= 3
SIM_RUN = $(SIM) sim --threads $(CHECK_THREADS) --seed 1 -f $(1) --top $(2)
SIM_NETLIST_RUN = $(call SIM_RUN,$(1),$(2)) -nospecify

# Installed tools that the build needs
REQUIRED_TOOLS := make python3 gatesyn laypnr poppy eqcheck openroad signoff verilator klayout

.PHONY: tools-check
tools-check:
	@for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: all found"
