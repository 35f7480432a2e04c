# ============================================================================
# tools.mk : command lines of synthesis, layout, simulation and equivalence
# ============================================================================

including_goal := $(.DEFAULT_GOAL)

THREADS      := 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP          := lfnst_lane
SDC_FILE     := sdc/lfnst_lane.sdc
RTL_DIR      ?= rtl
RTL_FILES    := $(RTL_DIR)/lfnst_pkg.sv $(sort $(filter-out $(RTL_DIR)/lfnst_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))

# ----------------------------------------------------------------------------
# Tool prefixes
# ----------------------------------------------------------------------------

PNR := laypnr -threads $(THREADS) -no_splash -exit
SIM := poppy sim --threads $(THREADS) --build-threads $(THREADS)

# Routing stages set eight threads, held to eight cores so that they never
# spread over the work beside them
ROUTE_CPUS ?= 0-7
PNR_ROUTE  := taskset -c $(ROUTE_CPUS) $(PNR)

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Slow corner of the three Vt flavours, unpacked for the tools that take no
# gzip; the fake DFFHQN views are only for the flow's tall-row flops
LIB_DIR     := build/syn/lib
KIT_LIBS    := $(filter-out %_FAKE.lib,$(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
CELL_LIBS   := $(addprefix $(LIB_DIR)/,$(notdir $(KIT_LIBS:.gz=)))
MACRO_LIBS  := $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part && mv $@.part $@

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Installed tools
# ----------------------------------------------------------------------------

# Commands that continuous integration calls, named here so that the rest of
# the project names none of them
TOOL_COMMANDS := signoff gatesyn laypnr eqcheck openroad verilator python3 perl

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools-check: $(words $(TOOL_COMMANDS)) commands found"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call simulate,LIST,TOP,PLUSARGS,LOG) runs one top of a file list, which
# may hold plusargs too. Poppy exits 1 on $error and $fatal.
SIM_FLAGS := --timescale 1ns/1ps --seed 1
simulate   = $(SIM) $(SIM_FLAGS) -f $(1) --top $(2) $(3) > $(4) 2>&1

# $(call annotate,SCOPE,SDF,REPORT) adds the maximum delays of an SDF file to
# the instance SCOPE of a run and lists every failed timing check in REPORT.
# Poppy applies only the unconditional entries and reports timing checks
# without enforcing them.
annotate = -sdf max:$(1)=$(2) -tchk_report $(3)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_NETLIST ?= build/flow/1_synth.v
SYNTH_STAGES  ?= build/flow/1_synth.stages
SYNTH_REF     ?= build/flow/1_synth.ref.v
SYNTH_LOG     ?= build/flow/1_synth.log

# Empty for the tool's default; the speed grade asks for high
SYNTH_EFFORT  ?=

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_REF)

$(SYNTH_NETLIST): tools/synth.tcl $(SDC_FILE) $(RTL_FILES) $(CELL_LIBS)
	@mkdir -p $(@D)
	rm -rf $(SYNTH_STAGES)
	SYNTH_EFFORT=$(SYNTH_EFFORT) gatesyn tools/synth.tcl $@ $(SYNTH_STAGES) $(LIB_DIR) $(SDC_FILE) $(RTL_FILES) > $(SYNTH_LOG) 2>&1 \
	  || { tail -40 $(SYNTH_LOG); exit 1; }
	grep -E "FLOW-04[0-6]|PROOF-001" $(SYNTH_LOG)

# scan_out is left out of the reference, since the chains rewire it after
# placement and only the functional mode is compared
$(SYNTH_REF): $(RTL_FILES) $(CELL_LIBS)
	@mkdir -p $(@D)
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(SYNTH_REF).found -o $@ $(RTL_FILES)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# eqcheck refuses linked paths and inputs in its own folder, so it runs in
# the real folder with copies one level down. The copy of the netlist loses
# scan_out and the tap cells, which have no pins.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR     ?= build/syn/equiv
EQUIV_WALL_S  := 1800

# The stages of synthesis guide the proof of a netlist that this synthesis
# made. A netlist patched from another one (ECO 1) is proved without them,
# against the resynthesized netlist (EQUIV_GOLDEN=synth), which the same check
# with hints proves against the RTL: against the RTL without hints the checker
# found no relation between the registers and gave no answer (exit 2, after
# 7 minutes, and after 23 with the resets named).
EQUIV_HINTS   ?= yes
EQUIV_GOLDEN  ?= ref
EQUIV_GOLDEN_FILE = $(if $(filter synth,$(EQUIV_GOLDEN)),golden.v,$(notdir $(SYNTH_REF)))
strip_scan_out = perl -0pe 's/^(module\s+$(TOP)\s*\([^;]*?)\s*,\s*scan_out\b/$$1/m; s/\boutput(\s*\[15:0\])?\s+scan_out\s*;/wire$$1 scan_out;/; s/^\s*\w+\s+\S+\s*\(\s*\);\n//mg'
EQUIV_LIBS     = $(subst $(space),$(comma)$(space),$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(realpath $(lib))'))

.PHONY: equiv
equiv: $(SYNTH_NETLIST) $(SYNTH_REF) $(EQUIV_NETLIST) $(CELL_LIBS)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_REF) $(SYNTH_REF).boxes $(EQUIV_DIR)/in/
	$(if $(filter yes,$(EQUIV_HINTS)),cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages)
	$(if $(filter synth,$(EQUIV_GOLDEN)),$(strip_scan_out) $(SYNTH_NETLIST) > $(EQUIV_DIR)/in/golden.v)
	$(strip_scan_out) $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	{ echo "input_paths:"; \
	  echo "  - ['in/$(EQUIV_GOLDEN_FILE)', 'in/$(notdir $(SYNTH_REF)).boxes']"; \
	  echo "  - ['in/netlist.v', 'in/$(notdir $(SYNTH_REF)).boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(EQUIV_LIBS)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'hclk', 'tck']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(filter yes,$(EQUIV_HINTS)),echo "hints: ['in/stages']";) \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_DIR))" && eqcheck --config job.yaml

empty :=
space := $(empty) $(empty)
comma := ,

# The including makefile keeps its own default goal
.DEFAULT_GOAL := $(including_goal)
