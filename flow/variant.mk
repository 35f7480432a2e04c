# ============================================================================
# variant.mk : a part laid out again from the RTL of the ECOs with patches
# ============================================================================

# Read by a make of its own for one part (VARIANT names its folder), after the
# part's variant.mk, which sets the V_ variables: the speed grade (release
# 2.0), the tall outline derivative (release 3.0) and the low-power part
# (release 4.0). The part's RTL and testbench are release 1.1's with ECO 2's
# register patch and patches of its own.
# Its layout is made again by the release flow, in a folder of its own, with
# the part's settings read after the shared ones and the core period given to
# the constraints; a part may then be mended in metal alone (V_METAL_PATCHES,
# the last section). The targets are named variant-*; the top make calls them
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

# $(call apply_rtl,DIR,PATCHES): DIR/rtl, the RTL with the patches and the
# part's own modules
define apply_rtl
	rm -rf $(1)/rtl
	mkdir -p $(1)
	cp -r rtl $(1)/
	for patch in $(2); do patch -p1 -s -d $(1) < $$patch || exit 1; done
	for module in $(V_RTL_MODULES); do \
	  test -f $(1)/rtl/$$(basename $$module) || { echo "$$module replaces no module of the RTL"; exit 1; }; \
	  cp $$module $(1)/rtl/ || exit 1; done
	touch $(1)/rtl.applied
endef

$(V_SRC)/rtl.applied: $(V_STAMPS)/rtl.sum
	$(call apply_rtl,$(V_SRC),$(V_RTL_PATCHES))

# A part mended in metal alone (V_METAL_PATCHES) keeps its released layout,
# which is made from its RTL without those patches (V_BASE), and changes it
# in its wiring by the stages of ECO 2 (below). Its RTL, benches and
# sign-off take the mended RTL.
V_BASE := $(V_DIR)/base
V_BASE_PATCHES := $(filter-out $(V_METAL_PATCHES),$(V_RTL_PATCHES))

ifneq ($(V_METAL_PATCHES),)
V_METAL        := $(V_DIR)/metal
V_METAL_FLOW   := $(V_METAL)/flow
V_METAL_STAMPS := $(V_METAL_FLOW)/stamps
V_METAL_ROOT   := $(V_METAL)/root
V_METAL_SYNTH_VARS := RTL_DIR=$(V_SRC)/rtl SYNTH_NETLIST=$(V_METAL_FLOW)/1_synth.v \
                      SYNTH_STAGES=$(V_METAL_FLOW)/1_synth.stages SYNTH_REF=$(V_METAL_FLOW)/1_synth.ref.v \
                      SYNTH_LOG=$(V_METAL_FLOW)/1_synth.log
V_METAL_SETTINGS := flow/settings.tcl $(V_LANE_SETTINGS)
V_METAL_ENV := LANE_SETTINGS="$(V_LANE_SETTINGS)" CORE_PERIOD_PS=$(V_PERIOD_PS) \
               ECO_START_DIR=$(V_FLOW) ECO_FLOW_DIR=$(V_METAL_FLOW) \
               SYNTH_NETLIST=$(V_METAL_FLOW)/1_synth.v LANE_SDC=$(SDC_FILE)
V_SPARES_USED := $(V_METAL_FLOW)/spares_used.txt
endif

$(V_STAMPS)/base_rtl.sum: $(V_BASE_PATCHES) $(V_RTL_MODULES) $(wildcard rtl/*.sv) FORCE
	$(stamp)

$(V_BASE)/rtl.applied: $(V_STAMPS)/base_rtl.sum
	$(call apply_rtl,$(V_BASE),$(V_BASE_PATCHES))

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
V_LAYOUT_RTL := $(if $(V_METAL_PATCHES),$(V_BASE),$(V_SRC))

$(V_ROOT)/.made:
	$(call make_root,$(V_DIR),$(if $(V_METAL_PATCHES),../base/rtl))

# VARIANT is emptied, so that the inner make is the release make:
# $(call v_make,ROOT)
v_make = LANE_SETTINGS="$(V_LANE_SETTINGS)" CORE_PERIOD_PS=$(V_PERIOD_PS) \
         $(MAKE) --no-print-directory -C $(1) VARIANT= RELEASE=$(V_RELEASE) CORE_MHZ=$(V_CORE_MHZ) \
         CORE_PERIOD_NS=$(V_PERIOD_NS) SETTINGS="flow/settings.tcl $(V_LANE_SETTINGS)" \
         LAYOUT_PICTURE=$(V_PICTURE) $(V_MAKE_ARGS) $(V_CHECK_ARGS)
V_MAKE = $(call v_make,$(V_ROOT))

.PHONY: variant-synth variant-place variant-layout variant-views variant-figures variant-picture variant-chains

# Once the layout is made, the targets that read it take its files as they
# stand, so that several of them can run side by side without computing the
# stages' stamps at once.
# A part mended in metal alone takes them from the metal ECO's folder.
V_LAYOUT_FILES := 7_place.odb 12_eco.time final.odb final.def final.v final.spef final.gds
V_FINAL_ROOT   := $(if $(V_METAL_PATCHES),$(V_DIR)/metal/root,$(V_ROOT))
V_FINAL_FLOW   := $(if $(V_METAL_PATCHES),$(V_DIR)/metal/flow,$(V_FLOW))
V_AFTER = $(call v_make,$(V_FINAL_ROOT)) $(foreach file,$(V_LAYOUT_FILES),-o build/flow/$(file))

variant-synth: $(V_LAYOUT_RTL)/rtl.applied $(V_ROOT)/.made $(CELL_LIBS)
	$(V_MAKE) synth

variant-place: variant-synth
	$(V_MAKE) place

ifeq ($(V_METAL_PATCHES),)
variant-layout: variant-synth
	$(V_MAKE) gds
endif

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
# synthesis, as for release 1.0; the placed netlist of a part mended in
# metal alone against its RTL without the mend
V_EQUIV_VARS := RTL_DIR=$(V_LAYOUT_RTL)/rtl SYNTH_NETLIST=$(V_FLOW)/1_synth.v \
                SYNTH_STAGES=$(V_FLOW)/1_synth.stages SYNTH_REF=$(V_FLOW)/1_synth.ref.v \
                SYNTH_LOG=$(V_FLOW)/1_synth.log

.PHONY: variant-equiv-place variant-equiv variant-early variant-check-placed

variant-equiv-place: variant-place
	$(MAKE) --no-print-directory equiv $(V_EQUIV_VARS) EQUIV_NETLIST=$(V_FLOW)/7_place.v \
	  EQUIV_DIR=$(V_DIR)/equiv_place -o $(V_FLOW)/1_synth.v -o $(V_FLOW)/1_synth.ref.v \
	  -o $(V_FLOW)/7_place.v

ifeq ($(V_METAL_PATCHES),)
variant-equiv: variant-layout
	$(MAKE) --no-print-directory equiv $(V_EQUIV_VARS) EQUIV_NETLIST=$(V_FLOW)/final.v \
	  EQUIV_DIR=$(V_DIR)/equiv_final -o $(V_FLOW)/1_synth.v -o $(V_FLOW)/1_synth.ref.v \
	  -o $(V_FLOW)/final.v
endif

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

# The spares that a metal ECO wires in (V_SPARES_USED) are listed by its
# layout, which variant-models brings up to date first
variant-checks: variant-models variant-check-status variant-check-fabric-reset
	$(call check_layout,$(V_FLOW)/7_place.def)
	$(call check_layout,$(V_FINAL_FLOW)/final.def)
	env SPARE_DEF=$(V_FINAL_FLOW)/final.def LANE_SETTINGS="$(V_LANE_SETTINGS)" \
	  $(if $(V_SPARES_USED),$$(test -s $(V_SPARES_USED) && echo SPARE_USED=$(V_SPARES_USED))) \
	  openroad -no_splash -exit scripts/check_spares.tcl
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

# The bench of the Makefile on the part's RTL, at 0.909 ns and at the part's
# own period, and on its RTL without the mend (grade/fabric_reset.patch)
FABRIC_RESET_DIR     := $(V_DIR)/fabric_reset_check
FABRIC_RESET_PERIODS := $(sort 0.909 $(V_PERIOD_NS))
FABRIC_RESET_RTL     := $(call design_rtl,$(V_DESIGN),build/$(VARIANT)/src/rtl)

.PHONY: variant-check-fabric-reset variant-check-fabric-reset-bad
variant-check-fabric-reset: $(V_SRC)/rtl.applied $(GATE_MODELS)
	$(call fabric_reset_check,$(V_SRC)/rtl,$(FABRIC_RESET_RTL),$(FABRIC_RESET_DIR),$(FABRIC_RESET_PERIODS))

variant-check-fabric-reset-bad: $(GATE_MODELS)
	$(call fabric_reset_bad,$(filter-out grade/fabric_reset.patch,$(V_RTL_PATCHES)),$(V_RTL_MODULES),$(FABRIC_RESET_RTL),$(FABRIC_RESET_DIR)/unmended)

# ----------------------------------------------------------------------------
# Metal ECO on the part's released layout
# ----------------------------------------------------------------------------

# A part mended in metal alone (V_METAL_PATCHES): its released layout is made
# from the RTL without the patches, as before them, and the stages of ECO 2
# change its wiring alone. The changed endpoints are found by function against
# the mended RTL's synthesis and mapped onto moved pins and the spare cells
# that the part placed; the changed nets alone are routed, with every other
# net held, and spliced into the layout. Its final files stand in
# $(V_DIR)/metal/flow, and the release targets read them through a root of
# their own.
ifneq ($(V_METAL_PATCHES),)

.PHONY: variant-base variant-metal-synth variant-metal-except

# The released layout, from the RTL without the metal patches
variant-base: variant-synth
	$(V_MAKE) build/flow/12_eco.time

# The mended RTL, synthesized as the part's own for the mapping and the proofs
variant-metal-synth: $(V_SRC)/rtl.applied $(CELL_LIBS)
	CORE_PERIOD_PS=$(V_PERIOD_PS) $(MAKE) --no-print-directory VARIANT= synth $(V_METAL_SYNTH_VARS) \
	  $(filter SYNTH_EFFORT=%,$(V_MAKE_ARGS))

$(V_METAL_STAMPS)/2_map.sum: scripts/eco_spare_map.py scripts/eco_patch.py scripts/scan_chains.py $(V_METAL_PATCHES) \
                             $(V_FLOW)/12_eco.time $(V_FLOW)/final.v $(V_FLOW)/final.def $(V_METAL_FLOW)/1_synth.v \
                             $(CELL_MODELS) $(GATE_MODELS) FORCE
	$(stamp)

$(V_METAL_FLOW)/2_map.edits.tcl: $(V_METAL_STAMPS)/2_map.sum
	rm -rf $(V_METAL_FLOW)/2_map.proof
	python3 scripts/eco_spare_map.py --old $(V_FLOW)/final.v --new $(V_METAL_FLOW)/1_synth.v \
	  --def $(V_FLOW)/final.def --lef $(ECO2_LEFS) --rtl-patch $(V_METAL_PATCHES) \
	  --top-rtl $(V_SRC)/rtl/$(TOP).sv --liberty $(CELL_LIBS) \
	  --models $(CELL_MODELS) $(GATE_MODELS) $(wildcard tb/macros/*.sv) --work $(V_METAL_FLOW)/2_map.proof \
	  --inventory $(V_METAL_FLOW)/2_map.inventory.txt --edits $@ --report $(V_METAL_FLOW)/2_map.report.txt

$(V_METAL_STAMPS)/3_reconnect.sum: eco/eco2_reconnect.tcl eco/eco2_common.tcl $(V_METAL_SETTINGS) $(SDC_FILE) \
                                   $(V_METAL_FLOW)/2_map.edits.tcl $(V_FLOW)/final.odb FORCE
	$(stamp)
$(V_METAL_FLOW)/3_reconnect.odb: $(V_METAL_STAMPS)/3_reconnect.sum
	$(call metal_stage,eco2_reconnect,$(V_METAL_FLOW),$(VARIANT),$(V_METAL_ENV) $(PNR))
$(V_METAL_FLOW)/3_reconnect.def $(V_METAL_FLOW)/3_reconnect.nets $(V_METAL_FLOW)/3_reconnect.open: \
  $(V_METAL_FLOW)/3_reconnect.odb

$(V_METAL_STAMPS)/4_route.sum: eco/eco2_route.tcl scripts/def_splice.py eco/eco2_common.tcl $(V_METAL_SETTINGS) \
                               $(V_METAL_FLOW)/3_reconnect.odb $(V_METAL_FLOW)/3_reconnect.def \
                               $(V_METAL_FLOW)/3_reconnect.nets FORCE
	$(stamp)
$(V_METAL_FLOW)/4_route.def: $(V_METAL_STAMPS)/4_route.sum
	$(call metal_stage,eco2_route,$(V_METAL_FLOW),$(VARIANT),$(V_METAL_ENV) \
	  ROUTE_DEF=$(V_METAL_FLOW)/3_reconnect.def ROUTE_NETS=$(V_METAL_FLOW)/3_reconnect.nets \
	  ROUTE_OUT=$(V_METAL_FLOW)/4_route.scratch.def $(PNR_ROUTE))
	python3 scripts/def_splice.py $(V_METAL_FLOW)/3_reconnect.def $(V_METAL_FLOW)/4_route.scratch.def \
	  --nets $(V_METAL_FLOW)/3_reconnect.nets --out $@.part
	mv $@.part $@

$(V_METAL_STAMPS)/5_finish.sum: eco/eco2_finish.tcl eco/eco2_common.tcl $(V_METAL_SETTINGS) scripts/clock_report.tcl \
                                $(SDC_FILE) $(V_METAL_FLOW)/4_route.def FORCE
	$(stamp)
$(V_METAL_FLOW)/12_eco.time: $(V_METAL_STAMPS)/5_finish.sum
	$(call metal_stage,eco2_finish,$(V_METAL_FLOW),$(VARIANT),$(V_METAL_ENV) $(PNR))
	cp $(V_METAL_FLOW)/eco2_finish.time $@

$(V_SPARES_USED): $(V_METAL_FLOW)/2_map.edits.tcl
	awk '$$1 == "eco2_connect" && $$2 ~ /^\{spare_/ { gsub(/[{}]/, "", $$2); print $$2 }' $< | sort -u > $@

$(V_METAL_ROOT)/.made:
	$(call make_root,$(V_METAL),../../src/rtl,../../src/tb)

# The stages run in a make of their own once the released layout and the
# mended synthesis stand, so that their stamps read the finished files
variant-layout: variant-base variant-metal-synth $(V_METAL_ROOT)/.made $(V_SRC)/applied
	+$(MAKE) --no-print-directory VARIANT=$(VARIANT) $(V_METAL_FLOW)/12_eco.time $(V_SPARES_USED)
	$(call v_make,$(V_METAL_ROOT)) $(foreach file,$(filter-out final.gds,$(V_LAYOUT_FILES)),-o build/flow/$(file)) gds

# The mended netlist against the mended RTL, in two proofs as for ECO 2: the
# resynthesized netlist against the RTL, guided by the stages of its
# synthesis, and the ECO netlist against the resynthesized one
V_METAL_EQUIV_KEEP := -o $(V_METAL_FLOW)/1_synth.v -o $(V_METAL_FLOW)/1_synth.ref.v
variant-equiv: variant-layout
	$(MAKE) --no-print-directory VARIANT= equiv $(V_METAL_SYNTH_VARS) EQUIV_DIR=$(V_METAL)/equiv_synth \
	  $(V_METAL_EQUIV_KEEP)
	$(MAKE) --no-print-directory VARIANT= equiv $(V_METAL_SYNTH_VARS) EQUIV_NETLIST=$(V_METAL_FLOW)/final.v \
	  EQUIV_HINTS=no EQUIV_GOLDEN=synth EQUIV_DIR=$(V_METAL)/equiv_final $(V_METAL_EQUIV_KEEP) -o $(V_METAL_FLOW)/final.v

# The layers on which the part's GDS differs from that of its layout as
# released, for the record of the masks that change. It takes about ten
# minutes, so it stands apart from the checks.
.PHONY: variant-metal-masks
variant-metal-masks: variant-layout
	$(V_MAKE) gds
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(V_FLOW)/final.gds $(V_METAL_FLOW)/final.gds \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --out $(V_METAL_FLOW)/gds_layers.txt

# The [frozen] exceptions of the part's configuration: the nets whose pins
# the metal ECO moves, and those that it removes
variant-metal-except: $(V_METAL_FLOW)/3_reconnect.nets $(V_METAL_FLOW)/3_reconnect.open
	@{ printf 'except = ['; sort -u $^ | awk 'NR > 1 { printf ", " } { printf "\"%s\"", $$1 }'; printf ']\n'; } | fold -s -w 110
endif
