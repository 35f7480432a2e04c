# ============================================================================
# variant.mk : a part laid out again from release 1.2's RTL with patches
# ============================================================================

# Read by a make of its own for one part (VARIANT names its folder), after the
# part's variant.mk, which sets the V_ variables: the speed grade (release
# 2.0), the tall outline derivative (release 3.0) and the low-power part
# (release 4.0). The part's RTL and testbench are release 1.2's with patches
# of its own after both ECO patches.
# Its layout is made again by the release flow, in a folder of its own, with
# the part's settings read after the shared ones and the core period given to
# the constraints. The targets are named variant-*; the top make calls them
# as grade-*, tall-* and lp-*.
V_DIR      := build/$(VARIANT)
V_SRC      := $(V_DIR)/src
V_FLOW     := $(V_DIR)/flow
V_STAMPS   := $(V_FLOW)/stamps
V_SIGNOFF  := $(SIGNOFF_TURN) signoff run $(V_CONFIG)
V_SIGNOFF_RUN := build/signoff/$(basename $(notdir $(V_CONFIG)))

.PHONY: variant-src variant-function

# ----------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ----------------------------------------------------------------------------

# The RTL and the testbench are copied apart, so that a change to one leaves
# the other, and what reads it, as it is. A part may also hold whole modules
# of its own (V_RTL_MODULES), copied over the patched copy after the patches.
V_RTL_SOURCES := $(V_RTL_PATCHES) $(V_RTL_MODULES) $(wildcard rtl/*.sv)
V_TB_SOURCES  := $(V_TB_PATCHES) $(wildcard tb/*.sv) $(wildcard tb/macros/*.sv)

$(V_STAMPS)/rtl.sum: $(V_RTL_SOURCES) FORCE
	$(stamp)
$(V_STAMPS)/tb.sum: $(V_TB_SOURCES) FORCE
	$(stamp)

$(V_SRC)/rtl.applied: $(V_STAMPS)/rtl.sum
	rm -rf $(V_SRC)/rtl
	mkdir -p $(V_SRC)
	cp -r rtl $(V_SRC)/
	for patch in $(V_RTL_PATCHES); do patch -p1 -s -d $(V_SRC) < $$patch || exit 1; done
	for module in $(V_RTL_MODULES); do \
	  test -f $(V_SRC)/rtl/$$(basename $$module) || { echo "$$module replaces no module of the RTL"; exit 1; }; \
	  cp $$module $(V_SRC)/rtl/ || exit 1; done
	touch $@

$(V_SRC)/tb.applied: $(V_STAMPS)/tb.sum
	rm -rf $(V_SRC)/tb
	mkdir -p $(V_SRC)
	cp -r tb $(V_SRC)/
	for patch in $(V_TB_PATCHES); do patch -p1 -s -d $(V_SRC) < $$patch || exit 1; done
	touch $@

$(V_SRC)/applied: $(V_SRC)/rtl.applied $(V_SRC)/tb.applied
	touch $@

variant-src: $(V_SRC)/applied

variant-function: $(V_SRC)/applied
	$(V_SIGNOFF) --only $(CI_CHECKS) --out build/signoff/$(VARIANT)_ci_function

# ----------------------------------------------------------------------------
# Release flow in the part's own folder
# ----------------------------------------------------------------------------

# A folder that looks like the project to the release targets, with the
# part's RTL and testbench and a build folder of its own. Its make reads the
# part's settings after the shared ones and gives the constraints the core
# period.
V_ROOT := $(V_DIR)/root

$(V_ROOT)/.made:
	$(call make_root,$(V_DIR))

# VARIANT is emptied, so that the inner make is the release make.
V_MAKE = LANE_SETTINGS="$(V_LANE_SETTINGS)" CORE_PERIOD_PS=$(V_PERIOD_PS) \
         $(MAKE) --no-print-directory -C $(V_ROOT) VARIANT= RELEASE=$(V_RELEASE) CORE_MHZ=$(V_CORE_MHZ) \
         CORE_PERIOD_NS=$(V_PERIOD_NS) SETTINGS="flow/settings.tcl $(V_LANE_SETTINGS)" \
         LAYOUT_PICTURE=$(V_PICTURE) $(V_MAKE_ARGS) $(V_CHECK_ARGS)

.PHONY: variant-synth variant-place variant-layout variant-views variant-figures variant-picture variant-chains

# Once the layout is made, the targets that read it take its files as they
# stand, so that several of them can run side by side without computing the
# stages' stamps at once.
V_LAYOUT_FILES := 7_place.odb 12_eco.time final.odb final.def final.v final.spef final.gds
V_AFTER = $(V_MAKE) $(foreach file,$(V_LAYOUT_FILES),-o build/flow/$(file))

variant-synth: $(V_SRC)/rtl.applied $(V_ROOT)/.made $(CELL_LIBS)
	$(V_MAKE) synth

variant-place: variant-synth
	$(V_MAKE) place

variant-layout: variant-synth
	$(V_MAKE) gds

variant-views: variant-layout
	$(V_AFTER) views

variant-figures: variant-layout
	$(V_AFTER) figures

variant-picture: variant-layout
	$(V_AFTER) layout-picture

variant-chains: variant-layout $(V_SRC)/applied
	$(V_AFTER) chains

# The bumps' feed points for the drop analysis, from the part's grid
.PHONY: variant-power-sources
variant-power-sources: variant-synth
	$(V_MAKE) power-sources

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The part's netlists against its RTL, guided by the stages of its own
# synthesis, as for release 1.0
V_EQUIV_VARS := RTL_DIR=$(V_SRC)/rtl SYNTH_NETLIST=$(V_FLOW)/1_synth.v \
                SYNTH_STAGES=$(V_FLOW)/1_synth.stages SYNTH_REF=$(V_FLOW)/1_synth.ref.v \
                SYNTH_LOG=$(V_FLOW)/1_synth.log

.PHONY: variant-equiv-place variant-equiv variant-early variant-check-placed

variant-equiv-place: variant-place
	$(MAKE) --no-print-directory equiv $(V_EQUIV_VARS) EQUIV_NETLIST=$(V_FLOW)/7_place.v \
	  EQUIV_DIR=$(V_DIR)/equiv_place -o $(V_FLOW)/1_synth.v -o $(V_FLOW)/1_synth.ref.v \
	  -o $(V_FLOW)/7_place.v

variant-equiv: variant-layout
	$(MAKE) --no-print-directory equiv $(V_EQUIV_VARS) EQUIV_NETLIST=$(V_FLOW)/final.v \
	  EQUIV_DIR=$(V_DIR)/equiv_final -o $(V_FLOW)/1_synth.v -o $(V_FLOW)/1_synth.ref.v \
	  -o $(V_FLOW)/final.v

# The layout check of a layout of the part
check_layout = LAYOUT_DEF=$(1) LANE_SETTINGS="$(V_LANE_SETTINGS)" openroad -no_splash -exit scripts/check_layout.tcl

variant-check-placed: variant-place
	$(call check_layout,$(V_FLOW)/7_place.def)

# The early sign-off of the placed layout
variant-early: variant-place $(V_SRC)/applied
	$(V_SIGNOFF) --early $(V_FLOW)/7_place.def --out build/signoff/$(VARIANT)_ci_early

# ----------------------------------------------------------------------------
# Checks of the part's layout
# ----------------------------------------------------------------------------

# BIST over AHB with its macro fault, as the part's bench runs it
V_FAULT_ARGS := $(strip $(shell sed -n 's/^ *"+test=bist_fabric \([^"]*\)",*$$/\1/p' $(V_DESIGN)))
V_CHECK_ARGS  = BIST_FABRIC_ARGS="+test=bist_fabric $(V_FAULT_ARGS)"

.PHONY: variant-checks variant-sdf variant-signoff variant-handoff variant-release variant-models

# The cell models, made once ahead of the simulations that share them
variant-models: variant-views $(V_SRC)/applied
	$(V_AFTER) build/checks/cells/cells.v build/checks/cells/clock_gates.v

variant-checks: variant-models variant-check-status
	$(call check_layout,$(V_FLOW)/7_place.def)
	$(call check_layout,$(V_FLOW)/final.def)
	SPARE_DEF=$(V_FLOW)/final.def LANE_SETTINGS="$(V_LANE_SETTINGS)" openroad -no_splash -exit scripts/check_spares.tcl
	$(V_AFTER) check-m7 check-scan check-tap-description check-xprop check-netlist-bist check-netlist-tap \
	  check-netlist-bist-fabric

# The bench with the slow corner's delays at the part's period: BIST through
# the TAP, the TAP run, and BIST over AHB with its macro fault, each apart so
# that they can run side by side
.PHONY: variant-sdf-bist variant-sdf-tap variant-sdf-fabric
variant-sdf: variant-sdf-bist variant-sdf-tap variant-sdf-fabric

variant-sdf-bist: variant-models
	$(V_AFTER) check-netlist-bist-sdf SDF_PLUSARGS="$(V_SDF_PLUSARGS)"

variant-sdf-tap: variant-models
	$(V_AFTER) check-netlist-tap-sdf SDF_PLUSARGS="$(V_SDF_PLUSARGS)"

variant-sdf-fabric: variant-models
	$(V_AFTER) check-netlist-bist-fabric-sdf SDF_PLUSARGS="$(V_SDF_PLUSARGS) $(V_FAULT_ARGS)"

variant-signoff: variant-figures variant-picture variant-checks variant-equiv variant-sdf $(V_SRC)/applied
	$(V_SIGNOFF)

variant-handoff: variant-views $(V_SRC)/applied
	@test -f $(V_SIGNOFF_RUN)/parasitics/SS.spef || { echo "no sign-off run in $(V_SIGNOFF_RUN): make signoff first"; exit 1; }
	$(V_AFTER) handoff-set SIGNOFF_SPEF_RUN=$(CURDIR)/$(V_SIGNOFF_RUN)

# The hand-off constraints are timed before the release bars, so that a part
# with an open item still gets them checked
variant-release: variant-handoff
	$(V_AFTER) check-sdc SDC_REFERENCE=$(CURDIR)/$(V_SIGNOFF_RUN)/report.json \
	  SDC_SPEF=$(CURDIR)/$(V_SIGNOFF_RUN)/parasitics/SS.spef SIGNOFF_SPEF_RUN=$(CURDIR)/$(V_SIGNOFF_RUN)
	$(V_SIGNOFF) --release --out build/signoff/$(VARIANT)_release

# ----------------------------------------------------------------------------
# Crossing of the BIST status
# ----------------------------------------------------------------------------

# The sign-off's crossing check passes running and done as two synchronizers
# and does not judge where they reconverge, so the bench places each reader's
# clock edge between their arrivals. It runs at each core period that the
# part lists (V_STATUS_PERIODS). STATUS_RTL_DIR may name another RTL copy, to
# see the bench fail on release 1.2.
STATUS_RTL_DIR   ?= $(V_SRC)/rtl
STATUS_CHECK_DIR := $(V_DIR)/status_check
STATUS_FILES      = $(addprefix $(STATUS_RTL_DIR)/,bit_sync.sv kernel_bridge.sv tap_ctrl.sv) \
                    grade/status_crossing_tb.sv

.PHONY: variant-check-status
variant-check-status: $(V_SRC)/rtl.applied
	@mkdir -p $(STATUS_CHECK_DIR)
	printf '%s\n' $(STATUS_FILES) > $(STATUS_CHECK_DIR)/files.f
	$(foreach period,$(V_STATUS_PERIODS),$(call run_check,$(STATUS_CHECK_DIR)/files.f,status_crossing_tb,+core_period_ns=$(period),$(STATUS_CHECK_DIR)/sim_$(period).log,STATUS CROSSING PASS)$(newline))

# The same bench on release 1.2's RTL, which must fail with both of the
# hazard's properties and not on a compile error
STATUS_BAD_DIR := $(STATUS_CHECK_DIR)/release_1.2

.PHONY: variant-check-status-bad
variant-check-status-bad:
	rm -rf $(STATUS_BAD_DIR)
	mkdir -p $(STATUS_BAD_DIR)
	cp -r rtl $(STATUS_BAD_DIR)/
	for patch in eco/rtl.patch eco/rtl2.patch; do patch -p1 -s -d $(STATUS_BAD_DIR) < $$patch || exit 1; done
	printf '%s\n' $(addprefix $(STATUS_BAD_DIR)/rtl/,bit_sync.sv kernel_bridge.sv tap_ctrl.sv) \
	  grade/status_crossing_tb.sv > $(STATUS_BAD_DIR)/files.f
	-$(call simulate,$(STATUS_BAD_DIR)/files.f,status_crossing_tb,+core_period_ns=$(firstword $(V_STATUS_PERIODS)),$(STATUS_BAD_DIR)/sim.log)
	@tail -n 1 $(STATUS_BAD_DIR)/sim.log | grep -qx "STATUS CROSSING FAIL" \
	  || { tail -n 20 $(STATUS_BAD_DIR)/sim.log; echo "release 1.2: no STATUS CROSSING FAIL"; exit 1; }
	@for property in "fabric together" "fabric held" "tap together" "tap held"; do \
	  grep -q "status crossing: $$property failed" $(STATUS_BAD_DIR)/sim.log \
	    || { echo "release 1.2: $$property did not fail"; exit 1; }; \
	done
	@echo "$(STATUS_BAD_DIR)/sim.log: STATUS CROSSING FAIL, as expected"

# ----------------------------------------------------------------------------
# Status and grant across a bus reset
# ----------------------------------------------------------------------------

# The whole lane with the clock gate and SRAM models: reads from the first
# cycle after hresetn must show the core's settled flags, and a grant read as
# 1 after it must be honoured, over a sweep of the core clock's phase. It runs
# at the nominal 0.909 ns and at the part's own period. The RTL files are
# those of the part's design.json, in its order. A part whose RTL carries the
# mend (grade/fabric_reset.patch) adds the check to its own checks.
FABRIC_RESET_DIR     := $(V_DIR)/fabric_reset_check
FABRIC_RESET_PERIODS := $(sort 0.909 $(V_PERIOD_NS))
fabric_reset_rtl     := $(shell sed -n 's/^ *"build\/$(VARIANT)\/src\/rtl\/\([^"]*\.sv\)",*$$/\1/p' $(V_DESIGN))
fabric_reset_list     = printf '%s\n' $(addprefix $(1)/,$(fabric_reset_rtl)) $(SIM_MODELS) \
                          grade/fabric_reset_tb.sv > $(2)

.PHONY: variant-check-fabric-reset
variant-check-fabric-reset: $(V_SRC)/rtl.applied $(GATE_MODELS)
	@test -n "$(fabric_reset_rtl)" || { echo "$(V_DESIGN) lists no RTL files"; exit 1; }
	@mkdir -p $(FABRIC_RESET_DIR)
	$(call fabric_reset_list,$(V_SRC)/rtl,$(FABRIC_RESET_DIR)/files.f)
	$(foreach period,$(FABRIC_RESET_PERIODS),$(call run_check,$(FABRIC_RESET_DIR)/files.f,fabric_reset_tb,+core_period_ns=$(period),$(FABRIC_RESET_DIR)/sim_$(period).log,FABRIC RESET PASS)$(newline))

# The same bench on the part's RTL without the mend, which must fail with
# both properties, in no setup step and not on a compile error. It runs at
# 0.909 ns alone: at 0.833 ns the core drops the old grant on its third edge
# after edge A, which in a simulation without delays always comes before
# edge B, so no read can see the grant left from before the reset.
FABRIC_RESET_BAD_DIR := $(FABRIC_RESET_DIR)/unmended

.PHONY: variant-check-fabric-reset-bad
variant-check-fabric-reset-bad: $(GATE_MODELS)
	@test -n "$(fabric_reset_rtl)" || { echo "$(V_DESIGN) lists no RTL files"; exit 1; }
	rm -rf $(FABRIC_RESET_BAD_DIR)
	mkdir -p $(FABRIC_RESET_BAD_DIR)
	cp -r rtl $(FABRIC_RESET_BAD_DIR)/
	for patch in $(filter-out grade/fabric_reset.patch,$(V_RTL_PATCHES)); do \
	  patch -p1 -s -d $(FABRIC_RESET_BAD_DIR) < $$patch || exit 1; done
	for module in $(V_RTL_MODULES); do cp $$module $(FABRIC_RESET_BAD_DIR)/rtl/ || exit 1; done
	$(call fabric_reset_list,$(FABRIC_RESET_BAD_DIR)/rtl,$(FABRIC_RESET_BAD_DIR)/files.f)
	-$(call simulate,$(FABRIC_RESET_BAD_DIR)/files.f,fabric_reset_tb,+core_period_ns=0.909,$(FABRIC_RESET_BAD_DIR)/sim.log)
	@tail -n 1 $(FABRIC_RESET_BAD_DIR)/sim.log | grep -qx "FABRIC RESET FAIL" \
	  || { tail -n 20 $(FABRIC_RESET_BAD_DIR)/sim.log; echo "unmended RTL: no FABRIC RESET FAIL"; exit 1; }
	@for property in "status after reset" "grant honoured"; do \
	  grep -q "fabric reset: $$property failed" $(FABRIC_RESET_BAD_DIR)/sim.log \
	    || { echo "unmended RTL: $$property did not fail"; exit 1; }; \
	done
	@if grep -q "fabric reset: setup failed" $(FABRIC_RESET_BAD_DIR)/sim.log; then \
	  echo "unmended RTL: a setup step failed"; exit 1; fi
	@echo "$(FABRIC_RESET_BAD_DIR)/sim.log: FABRIC RESET FAIL, as expected"
