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
GRADE_SIGNOFF    := signoff run $(GRADE_CONFIG)
GRADE_SIGNOFF_RUN := build/signoff/lfnst_lane_1200
GRADE_PERIOD_PS  := 833
GRADE_PERIOD_NS  := 0.833

.PHONY: grade-src grade-function

# ----------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ----------------------------------------------------------------------------

GRADE_SOURCES := $(GRADE_RTL_PATCHES) $(GRADE_TB_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) \
                 $(wildcard tb/macros/*.sv)

$(GRADE_STAMPS)/src.sum: $(GRADE_SOURCES) FORCE
	$(stamp)

$(GRADE_SRC)/applied: $(GRADE_STAMPS)/src.sum
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_RTL_PATCHES) $(GRADE_TB_PATCHES); do patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; done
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
             CORE_PERIOD_NS=$(GRADE_PERIOD_NS) SETTINGS="$(GRADE_SETTINGS)" \
             SCAN_STITCH_START=build/flow/5_spares.odb LAYOUT_PICTURE=doc/layout_1200.png $(GRADE_CHECK_ARGS)

.PHONY: grade-synth grade-place grade-layout grade-views grade-figures grade-picture grade-chains

grade-synth: $(GRADE_SRC)/applied $(GRADE_ROOT)/.made $(CELL_LIBS)
	$(GRADE_MAKE) synth

grade-place: grade-synth
	$(GRADE_MAKE) place

grade-layout: grade-synth
	$(GRADE_MAKE) gds

grade-views: grade-layout
	$(GRADE_MAKE) views

grade-figures: grade-layout
	$(GRADE_MAKE) figures

grade-picture: grade-layout
	$(GRADE_MAKE) layout-picture

grade-chains: grade-layout
	$(GRADE_MAKE) chains

# The spare stage, named inside the grade's folder
$(STAMP_DIR)/5_spares.sum: grade/5_spares.tcl eco/eco_common.tcl $(SETTINGS) $(FLOW_DIR)/5_global_place.odb FORCE
	$(stamp)
$(FLOW_DIR)/5_spares.odb: $(STAMP_DIR)/5_spares.sum
	@mkdir -p $(FLOW_DIR)
	@start=$$(date +%s); \
	$(STAGE_ENV) $(PNR) grade/5_spares.tcl > $(FLOW_DIR)/5_spares.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/5_spares.log; exit 1; }; \
	echo "5_spares: $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/5_spares.time
