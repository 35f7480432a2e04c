# ============================================================================
# grade.mk : the 1,200 MHz speed grade, release 2.0
# ============================================================================

# The grade's RTL and testbench are those of release 1.2 with a patch of the
# grade's own after both ECO patches. Its layout is made again by the release
# flow, in a folder of its own, with the grade's settings read after the
# shared ones and the core period given to the constraints.
GRADE_DIR        := build/grade
GRADE_SRC        := $(GRADE_DIR)/src
GRADE_FLOW       := $(GRADE_DIR)/flow
GRADE_STAMPS     := $(GRADE_FLOW)/stamps
GRADE_RTL_PATCHES := eco/rtl.patch eco/rtl2.patch grade/rtl.patch
GRADE_TB_PATCHES  := eco/tb.patch eco/tb2.patch $(wildcard grade/tb.patch)
GRADE_CONFIG     := signoff/lfnst_lane_1200.toml
GRADE_SIGNOFF    := $(SIGNOFF_TURN) signoff run $(GRADE_CONFIG)
GRADE_SIGNOFF_RUN := build/signoff/lfnst_lane_1200
GRADE_PERIOD_PS  := 833
GRADE_PERIOD_NS  := 0.833

.PHONY: grade-src grade-function

# ----------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ----------------------------------------------------------------------------

# The RTL and the testbench are copied apart, so that a change to one leaves
# the other, and what reads it, as it is.
GRADE_RTL_SOURCES := $(GRADE_RTL_PATCHES) $(wildcard rtl/*.sv)
GRADE_TB_SOURCES  := $(GRADE_TB_PATCHES) $(wildcard tb/*.sv) $(wildcard tb/macros/*.sv)

$(GRADE_STAMPS)/rtl.sum: $(GRADE_RTL_SOURCES) FORCE
	$(stamp)
$(GRADE_STAMPS)/tb.sum: $(GRADE_TB_SOURCES) FORCE
	$(stamp)

$(GRADE_SRC)/rtl.applied: $(GRADE_STAMPS)/rtl.sum
	rm -rf $(GRADE_SRC)/rtl
	mkdir -p $(GRADE_SRC)
	cp -r rtl $(GRADE_SRC)/
	for patch in $(GRADE_RTL_PATCHES); do patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; done
	touch $@

$(GRADE_SRC)/tb.applied: $(GRADE_STAMPS)/tb.sum
	rm -rf $(GRADE_SRC)/tb
	mkdir -p $(GRADE_SRC)
	cp -r tb $(GRADE_SRC)/
	for patch in $(GRADE_TB_PATCHES); do patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; done
	touch $@

$(GRADE_SRC)/applied: $(GRADE_SRC)/rtl.applied $(GRADE_SRC)/tb.applied
	touch $@

grade-src: $(GRADE_SRC)/applied

grade-function: $(GRADE_SRC)/applied
	$(GRADE_SIGNOFF) --only $(CI_CHECKS) --out build/signoff/grade_ci_function

# ----------------------------------------------------------------------------
# Release flow in the grade's own folder
# ----------------------------------------------------------------------------

# A folder that looks like the project to the release targets, with the
# grade's RTL and testbench and a build folder of its own. Its make reads the
# grade's settings after the shared ones and gives the constraints the core
# period.
GRADE_ROOT  := $(GRADE_DIR)/root
GRADE_LINKS := Makefile tools flow scripts sdc eco grade doc model tests signoff design.json

$(GRADE_ROOT)/.made:
	rm -rf $(GRADE_ROOT) $(GRADE_DIR)/root_build
	mkdir -p $(GRADE_ROOT) $(GRADE_DIR)/root_build $(GRADE_FLOW) $(GRADE_DIR)/checks $(GRADE_DIR)/handoff
	for name in $(GRADE_LINKS); do ln -s $(CURDIR)/$$name $(GRADE_ROOT)/$$name; done
	ln -s ../src/rtl $(GRADE_ROOT)/rtl
	ln -s ../src/tb $(GRADE_ROOT)/tb
	ln -s ../root_build $(GRADE_ROOT)/build
	ln -s ../flow $(GRADE_DIR)/root_build/flow
	ln -s ../checks $(GRADE_DIR)/root_build/checks
	ln -s ../handoff $(GRADE_DIR)/root_build/handoff
	ln -s $(CURDIR)/build/syn $(GRADE_DIR)/root_build/syn
	touch $@

GRADE_SETTINGS := flow/settings.tcl grade/settings.tcl
GRADE_MAKE = LANE_SETTINGS=grade/settings.tcl CORE_PERIOD_PS=$(GRADE_PERIOD_PS) \
             $(MAKE) --no-print-directory -C $(GRADE_ROOT) RELEASE=2.0 CORE_MHZ=1200 \
             CORE_PERIOD_NS=$(GRADE_PERIOD_NS) SETTINGS="$(GRADE_SETTINGS)" SYNTH_EFFORT=high \
             SCAN_STITCH_START=build/flow/5_spares.odb LAYOUT_PICTURE=doc/layout_1200.png $(GRADE_CHECK_ARGS)

.PHONY: grade-synth grade-place grade-layout grade-views grade-figures grade-picture grade-chains

# Once the layout is made, the targets that read it take its files as they
# stand, so that several of them can run side by side without computing the
# stages' stamps at once.
GRADE_LAYOUT_FILES := 7_place.odb 12_eco.time final.odb final.def final.v final.spef final.gds
GRADE_AFTER = $(GRADE_MAKE) $(foreach file,$(GRADE_LAYOUT_FILES),-o build/flow/$(file))

grade-synth: $(GRADE_SRC)/rtl.applied $(GRADE_ROOT)/.made $(CELL_LIBS)
	$(GRADE_MAKE) synth

grade-place: grade-synth
	$(GRADE_MAKE) place

grade-layout: grade-synth
	$(GRADE_MAKE) gds

grade-views: grade-layout
	$(GRADE_AFTER) views

grade-figures: grade-layout
	$(GRADE_AFTER) figures

grade-picture: grade-layout
	$(GRADE_AFTER) layout-picture

grade-chains: grade-layout $(GRADE_SRC)/applied
	$(GRADE_AFTER) chains

# The spare stage, named inside the grade's folder
$(STAMP_DIR)/5_spares.sum: grade/5_spares.tcl eco/eco_common.tcl $(SETTINGS) $(FLOW_DIR)/5_global_place.odb FORCE
	$(stamp)
$(FLOW_DIR)/5_spares.odb: $(STAMP_DIR)/5_spares.sum
	@mkdir -p $(FLOW_DIR)
	@start=$$(date +%s); \
	$(STAGE_ENV) $(PNR) grade/5_spares.tcl > $(FLOW_DIR)/5_spares.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/5_spares.log; exit 1; }; \
	echo "5_spares: $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/5_spares.time

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The grade's netlists against its RTL, guided by the stages of its own
# synthesis, as for release 1.0
GRADE_EQUIV_VARS := RTL_DIR=$(GRADE_SRC)/rtl SYNTH_NETLIST=$(GRADE_FLOW)/1_synth.v \
                    SYNTH_STAGES=$(GRADE_FLOW)/1_synth.stages SYNTH_REF=$(GRADE_FLOW)/1_synth.ref.v \
                    SYNTH_LOG=$(GRADE_FLOW)/1_synth.log

.PHONY: grade-equiv-place grade-equiv grade-early grade-check-placed

grade-equiv-place: grade-place
	$(MAKE) --no-print-directory equiv $(GRADE_EQUIV_VARS) EQUIV_NETLIST=$(GRADE_FLOW)/7_place.v \
	  EQUIV_DIR=$(GRADE_DIR)/equiv_place -o $(GRADE_FLOW)/1_synth.v -o $(GRADE_FLOW)/1_synth.ref.v \
	  -o $(GRADE_FLOW)/7_place.v

grade-equiv: grade-layout
	$(MAKE) --no-print-directory equiv $(GRADE_EQUIV_VARS) EQUIV_NETLIST=$(GRADE_FLOW)/final.v \
	  EQUIV_DIR=$(GRADE_DIR)/equiv_final -o $(GRADE_FLOW)/1_synth.v -o $(GRADE_FLOW)/1_synth.ref.v \
	  -o $(GRADE_FLOW)/final.v

# The layout check of the placed layout
grade-check-placed: grade-place
	LAYOUT_DEF=$(GRADE_FLOW)/7_place.def LANE_SETTINGS=grade/settings.tcl \
	  openroad -no_splash -exit scripts/check_layout.tcl

# The early sign-off of the placed layout
grade-early: grade-place $(GRADE_SRC)/applied
	$(GRADE_SIGNOFF) --early $(GRADE_FLOW)/7_place.def --out build/signoff/grade_ci_early

# ----------------------------------------------------------------------------
# Checks of the grade's layout
# ----------------------------------------------------------------------------

# BIST over AHB with its macro fault, and the delayed runs' sample point. The
# bench samples the core outputs +sample_ns after the falling edge (0.416 ns).
# An output may take the block's share (441 ps) after the mean clock arrival
# at the registers (182 ps at the slow corner), so the sample lies 20 ps after
# that, at 0.643 ns, and the bench's actions 0.1 ns later still leave 270 ps
# before the next edge reaches the registers (specification, section 9.3).
GRADE_FAULT_ARGS   := $(strip $(shell sed -n 's/^ *"+test=bist_fabric \([^"]*\)",*$$/\1/p' grade/design.json))
GRADE_SDF_PLUSARGS := +sample_ns=0.227 +output_window_ns=2.6
GRADE_CHECK_ARGS    = BIST_FABRIC_ARGS="+test=bist_fabric $(GRADE_FAULT_ARGS)"

.PHONY: grade-checks grade-sdf grade-signoff grade-handoff grade-release grade-models

# The cell models, made once ahead of the simulations that share them
grade-models: grade-views $(GRADE_SRC)/applied
	$(GRADE_AFTER) build/checks/cells/cells.v build/checks/cells/clock_gates.v

grade-checks: grade-models grade-check-status
	LAYOUT_DEF=$(GRADE_FLOW)/7_place.def \
	  LANE_SETTINGS=grade/settings.tcl openroad -no_splash -exit scripts/check_layout.tcl
	LAYOUT_DEF=$(GRADE_FLOW)/final.def LANE_SETTINGS=grade/settings.tcl \
	  openroad -no_splash -exit scripts/check_layout.tcl
	SPARE_DEF=$(GRADE_FLOW)/final.def openroad -no_splash -exit scripts/check_spares.tcl
	$(GRADE_AFTER) check-m7 check-scan check-tap-description check-xprop check-netlist-bist check-netlist-tap \
	  check-netlist-bist-fabric

# The bench with the slow corner's delays at the grade's period: BIST through
# the TAP, the TAP run, and BIST over AHB with its macro fault, each apart so
# that they can run side by side
.PHONY: grade-sdf-bist grade-sdf-tap grade-sdf-fabric
grade-sdf: grade-sdf-bist grade-sdf-tap grade-sdf-fabric

grade-sdf-bist: grade-models
	$(GRADE_AFTER) check-netlist-bist-sdf SDF_PLUSARGS="$(GRADE_SDF_PLUSARGS)"

grade-sdf-tap: grade-models
	$(GRADE_AFTER) check-netlist-tap-sdf SDF_PLUSARGS="$(GRADE_SDF_PLUSARGS)"

grade-sdf-fabric: grade-models
	$(GRADE_AFTER) check-netlist-bist-fabric-sdf SDF_PLUSARGS="$(GRADE_SDF_PLUSARGS) $(GRADE_FAULT_ARGS)"

grade-signoff: grade-figures grade-picture grade-checks grade-equiv grade-sdf $(GRADE_SRC)/applied
	$(GRADE_SIGNOFF)

grade-handoff: grade-views $(GRADE_SRC)/applied
	@test -f $(GRADE_SIGNOFF_RUN)/parasitics/SS.spef || { echo "no sign-off run in $(GRADE_SIGNOFF_RUN): make signoff first"; exit 1; }
	$(GRADE_AFTER) handoff-set SIGNOFF_SPEF_RUN=$(CURDIR)/$(GRADE_SIGNOFF_RUN)

grade-release: grade-handoff
	$(GRADE_SIGNOFF) --release --out build/signoff/grade_release
	$(GRADE_AFTER) check-sdc SDC_REFERENCE=$(CURDIR)/$(GRADE_SIGNOFF_RUN)/report.json \
	  SDC_SPEF=$(CURDIR)/$(GRADE_SIGNOFF_RUN)/parasitics/SS.spef SIGNOFF_SPEF_RUN=$(CURDIR)/$(GRADE_SIGNOFF_RUN)

# ----------------------------------------------------------------------------
# Crossing of the BIST status
# ----------------------------------------------------------------------------

# The sign-off's crossing check passes running and done as two synchronizers
# and does not judge where they reconverge, so the bench places each reader's
# clock edge between their arrivals. STATUS_RTL_DIR may name another RTL copy,
# to see the bench fail on release 1.2.
STATUS_RTL_DIR   ?= $(GRADE_SRC)/rtl
STATUS_CHECK_DIR := $(GRADE_DIR)/status_check
STATUS_FILES      = $(addprefix $(STATUS_RTL_DIR)/,bit_sync.sv kernel_bridge.sv tap_ctrl.sv) \
                    grade/status_crossing_tb.sv

.PHONY: grade-check-status
grade-check-status: $(GRADE_SRC)/rtl.applied
	@mkdir -p $(STATUS_CHECK_DIR)
	printf '%s\n' $(STATUS_FILES) > $(STATUS_CHECK_DIR)/files.f
	$(call run_check,$(STATUS_CHECK_DIR)/files.f,status_crossing_tb,,$(STATUS_CHECK_DIR)/sim.log,STATUS CROSSING PASS)

# The same bench on release 1.2's RTL, which must fail with both of the
# hazard's properties and not on a compile error
STATUS_BAD_DIR := $(STATUS_CHECK_DIR)/release_1.2

.PHONY: grade-check-status-bad
grade-check-status-bad:
	rm -rf $(STATUS_BAD_DIR)
	mkdir -p $(STATUS_BAD_DIR)
	cp -r rtl $(STATUS_BAD_DIR)/
	for patch in eco/rtl.patch eco/rtl2.patch; do patch -p1 -s -d $(STATUS_BAD_DIR) < $$patch || exit 1; done
	printf '%s\n' $(addprefix $(STATUS_BAD_DIR)/rtl/,bit_sync.sv kernel_bridge.sv tap_ctrl.sv) \
	  grade/status_crossing_tb.sv > $(STATUS_BAD_DIR)/files.f
	-$(call simulate,$(STATUS_BAD_DIR)/files.f,status_crossing_tb,,$(STATUS_BAD_DIR)/sim.log)
	@tail -n 1 $(STATUS_BAD_DIR)/sim.log | grep -qx "STATUS CROSSING FAIL" \
	  || { tail -n 20 $(STATUS_BAD_DIR)/sim.log; echo "release 1.2: no STATUS CROSSING FAIL"; exit 1; }
	@for property in "fabric together" "fabric held" "tap together" "tap held"; do \
	  grep -q "status crossing: $$property failed" $(STATUS_BAD_DIR)/sim.log \
	    || { echo "release 1.2: $$property did not fail"; exit 1; }; \
	done
	@echo "$(STATUS_BAD_DIR)/sim.log: STATUS CROSSING FAIL, as expected"
