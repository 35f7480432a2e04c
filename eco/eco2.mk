# ============================================================================
# eco2.mk : ECO 2 on the release 1.1 layout, in metal alone
# ============================================================================

# The RTL and testbench of ECO 2 are a second pair of patches and the mend of
# the fabric's synchronizers, applied after those of ECO 1 to a copy; the
# layout is the release 1.1 layout, changed in its wiring alone with the
# spare cells that ECO 1 placed.
ECO2_DIR     := build/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_FLOW    := $(ECO2_DIR)/flow
ECO2_STAMPS  := $(ECO2_FLOW)/stamps
ECO2_RTL_PATCHES := eco/rtl2.patch eco/fabric_reset.patch
ECO2_PATCHES := $(ECO2_RTL_PATCHES) eco/tb2.patch
ECO2_CONFIG  := signoff/lfnst_lane_eco2.toml
ECO2_SIGNOFF := $(SIGNOFF_TURN) signoff run $(ECO2_CONFIG)
ECO2_SIGNOFF_RUN := build/signoff/lfnst_lane_eco2

.PHONY: eco2-src eco2-synth eco2-function

# ----------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ----------------------------------------------------------------------------

ECO2_SOURCES := $(ECO_PATCHES) $(ECO2_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/macros/*.sv)

$(ECO2_STAMPS)/src.sum: $(ECO2_SOURCES) FORCE
	$(stamp)

$(ECO2_SRC)/applied: $(ECO2_STAMPS)/src.sum
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

eco2-src: $(ECO2_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the RTL with both patches
# ----------------------------------------------------------------------------

ECO2_SYNTH_VARS := RTL_DIR=$(ECO2_SRC)/rtl SYNTH_NETLIST=$(ECO2_FLOW)/1_synth.v \
                   SYNTH_STAGES=$(ECO2_FLOW)/1_synth.stages SYNTH_REF=$(ECO2_FLOW)/1_synth.ref.v \
                   SYNTH_LOG=$(ECO2_FLOW)/1_synth.log EQUIV_DIR=$(ECO2_DIR)/equiv

eco2-synth: $(ECO2_SRC)/applied
	$(MAKE) --no-print-directory synth $(ECO2_SYNTH_VARS)

eco2-function: $(ECO2_SRC)/applied
	$(ECO2_SIGNOFF) --only $(CI_CHECKS) --out build/signoff/eco2_ci_function

# ----------------------------------------------------------------------------
# Mapping onto the spares
# ----------------------------------------------------------------------------

# The changed endpoints are found by function, as in ECO 1, and each one's
# patch is searched among the spare gates in reach of its logic, proved by
# SAT before it is taken
ECO2_LEFS := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
             $(wildcard $(PLATFORM_DIR)/lef/fake*.lef)

$(ECO2_STAMPS)/2_map.sum: scripts/eco_spare_map.py scripts/eco_patch.py scripts/scan_chains.py $(ECO2_RTL_PATCHES) \
                          $(ECO_FLOW)/12_eco.time $(ECO_FLOW)/final.v $(ECO_FLOW)/final.def $(ECO2_FLOW)/1_synth.v \
                          $(CELL_MODELS) $(GATE_MODELS) FORCE
	$(stamp)

$(ECO2_FLOW)/2_map.edits.tcl: $(ECO2_STAMPS)/2_map.sum
	rm -rf $(ECO2_FLOW)/2_map.proof
	python3 scripts/eco_spare_map.py --old $(ECO_FLOW)/final.v --new $(ECO2_FLOW)/1_synth.v \
	  --def $(ECO_FLOW)/final.def --lef $(ECO2_LEFS) --rtl-patch $(ECO2_RTL_PATCHES) \
	  --top-rtl $(ECO2_SRC)/rtl/$(TOP).sv --liberty $(CELL_LIBS) \
	  --models $(CELL_MODELS) $(GATE_MODELS) $(wildcard tb/macros/*.sv) --work $(ECO2_FLOW)/2_map.proof \
	  --inventory $(ECO2_FLOW)/2_map.inventory.txt --edits $@ --report $(ECO2_FLOW)/2_map.report.txt

ifneq ($(SYNTH_NETLIST),$(ECO2_FLOW)/1_synth.v)
$(ECO2_FLOW)/1_synth.v: eco2-synth ;
endif

# ----------------------------------------------------------------------------
# Stages on the release 1.1 layout
# ----------------------------------------------------------------------------

# $(call metal_stage,SCRIPT,FLOW_DIR,LABEL,COMMAND): a stage of a metal-only
# ECO, its script in eco/ run by COMMAND (the layout tool and its settings)
define metal_stage
	@mkdir -p $(2)
	@start=$$(date +%s); \
	$(4) eco/$(1).tcl > $(2)/$(1).log 2>&1 \
	  || { tail -30 $(2)/$(1).log; exit 1; }; \
	if grep -E "$(UNMATCHED)" $(2)/$(1).log; then echo "$(3) $(1): a constraint matches nothing"; exit 1; fi; \
	echo "$(3) $(1): $$(( $$(date +%s) - start )) s" | tee $(2)/$(1).time
endef
eco2_stage = $(call metal_stage,$(1),$(ECO2_FLOW),eco2,$(STAGE_ENV) $(or $(2),$(PNR)))

ECO2_COMMON := eco/eco2_common.tcl $(SETTINGS)

$(ECO2_STAMPS)/3_reconnect.sum: eco/eco2_reconnect.tcl $(ECO2_COMMON) $(SDC_FILE) $(ECO2_FLOW)/2_map.edits.tcl \
                                $(ECO_FLOW)/final.odb FORCE
	$(stamp)
$(ECO2_FLOW)/3_reconnect.odb: $(ECO2_STAMPS)/3_reconnect.sum
	$(call eco2_stage,eco2_reconnect)
$(ECO2_FLOW)/3_reconnect.def $(ECO2_FLOW)/3_reconnect.nets $(ECO2_FLOW)/3_reconnect.open: $(ECO2_FLOW)/3_reconnect.odb

# The changed nets alone are routed, in a session of their own read from the
# DEF, with every other net held as special wiring; their wires are then
# spliced into the patched DEF, whose other lines stay as they are.
$(ECO2_STAMPS)/4_route.sum: eco/eco2_route.tcl scripts/def_splice.py $(ECO2_COMMON) $(ECO2_FLOW)/3_reconnect.odb \
                            $(ECO2_FLOW)/3_reconnect.def $(ECO2_FLOW)/3_reconnect.nets FORCE
	$(stamp)
$(ECO2_FLOW)/4_route.def: $(ECO2_STAMPS)/4_route.sum
	$(call eco2_stage,eco2_route,ROUTE_DEF=$(ECO2_FLOW)/3_reconnect.def ROUTE_NETS=$(ECO2_FLOW)/3_reconnect.nets \
	  ROUTE_OUT=$(ECO2_FLOW)/4_route.scratch.def $(PNR_ROUTE))
	python3 scripts/def_splice.py $(ECO2_FLOW)/3_reconnect.def $(ECO2_FLOW)/4_route.scratch.def \
	  --nets $(ECO2_FLOW)/3_reconnect.nets --out $@.part
	mv $@.part $@

# The finish stage checks the layout and its timing, writes the final files
# and leaves the marker that the release's later targets take as the end of
# the layout.
$(ECO2_STAMPS)/5_finish.sum: eco/eco2_finish.tcl $(ECO2_COMMON) scripts/clock_report.tcl $(SDC_FILE) \
                             $(ECO2_FLOW)/4_route.def FORCE
	$(stamp)
$(ECO2_FLOW)/12_eco.time: $(ECO2_STAMPS)/5_finish.sum
	$(call eco2_stage,eco2_finish)
	cp $(ECO2_FLOW)/eco2_finish.time $@
$(ECO2_FLOW)/final.odb $(ECO2_FLOW)/final.def $(ECO2_FLOW)/final.v $(ECO2_FLOW)/final.spef: $(ECO2_FLOW)/12_eco.time

# The spares that the patch wires in, for the spare check
$(ECO2_FLOW)/spares_used.txt: $(ECO2_FLOW)/2_map.edits.tcl
	awk '$$1 == "eco2_connect" && $$2 ~ /^\{spare_/ { gsub(/[{}]/, "", $$2); print $$2 }' $< | sort -u > $@

.PHONY: eco2-layout eco2-views eco2-figures eco2-picture eco2-handoff eco2-equiv eco2-checks eco2-signoff \
        eco2-except eco2-sdf

# ----------------------------------------------------------------------------
# Release targets on the ECO 2 layout
# ----------------------------------------------------------------------------

ECO2_ROOT := $(ECO2_DIR)/root

$(ECO2_ROOT)/.made: $(ECO2_SRC)/applied
	$(call make_root,$(ECO2_DIR))

ECO2_MAKE := $(MAKE) --no-print-directory -C $(ECO2_ROOT) RELEASE=1.2 \
             $(foreach file,12_eco.time final.odb final.def final.v final.spef 7_place.odb,-o build/flow/$(file))

eco2-layout: $(ECO2_FLOW)/12_eco.time $(ECO2_ROOT)/.made
	$(ECO2_MAKE) gds

eco2-views: eco2-layout
	$(ECO2_MAKE) views

eco2-figures: eco2-layout
	$(ECO2_MAKE) figures

eco2-picture: eco2-layout
	$(ECO2_MAKE) layout-picture

eco2-handoff: eco2-layout
	@test -f $(ECO2_SIGNOFF_RUN)/parasitics/SS.spef || { echo "no sign-off run in $(ECO2_SIGNOFF_RUN): make signoff first"; exit 1; }
	$(ECO2_MAKE) handoff-set SIGNOFF_SPEF_RUN=$(CURDIR)/$(ECO2_SIGNOFF_RUN)

# ----------------------------------------------------------------------------
# Checks of the ECO 2 layout
# ----------------------------------------------------------------------------

# The layout rules before and after the route, the spares used and left by
# group, and the project's simulations and descriptions on the ECO 2 netlist,
# BIST started over AHB as well as through the TAP
eco2-checks: eco2-layout $(ECO2_FLOW)/spares_used.txt eco2-check-fabric-reset
	LAYOUT_DEF=$(ECO2_FLOW)/3_reconnect.def openroad -no_splash -exit scripts/check_layout.tcl
	LAYOUT_DEF=$(ECO2_FLOW)/final.def openroad -no_splash -exit scripts/check_layout.tcl
	SPARE_DEF=$(ECO2_FLOW)/final.def SPARE_USED=$(ECO2_FLOW)/spares_used.txt \
	  openroad -no_splash -exit scripts/check_spares.tcl
	$(ECO2_MAKE) check-m7 check-scan check-tap-description check-xprop check-netlist-bist check-netlist-tap \
	  check-netlist-bist-fabric

# The bench of status and grant across a bus reset on the RTL of release 1.2
# and on it without the mend (eco/fabric_reset.patch)
ECO2_FABRIC_RESET_DIR := $(ECO2_DIR)/fabric_reset_check
ECO2_FABRIC_RESET_RTL := $(call design_rtl,eco/design2.json,build/eco2/src/rtl)

.PHONY: eco2-check-fabric-reset eco2-check-fabric-reset-bad
eco2-check-fabric-reset: $(ECO2_SRC)/applied $(GATE_MODELS)
	$(call fabric_reset_check,$(ECO2_SRC)/rtl,$(ECO2_FABRIC_RESET_RTL),$(ECO2_FABRIC_RESET_DIR),0.909)

eco2-check-fabric-reset-bad: $(GATE_MODELS)
	$(call fabric_reset_bad,eco/rtl.patch eco/rtl2.patch,,$(ECO2_FABRIC_RESET_RTL),$(ECO2_FABRIC_RESET_DIR)/unmended)

# The ECO 2 netlist against the RTL with both patches, in two proofs as for
# ECO 1: the resynthesized netlist against that RTL, guided by the stages of
# its synthesis, and the ECO 2 netlist against the resynthesized one
eco2-equiv: $(ECO2_FLOW)/12_eco.time
	$(MAKE) --no-print-directory equiv $(ECO2_SYNTH_VARS) EQUIV_DIR=$(ECO2_DIR)/equiv_synth
	$(MAKE) --no-print-directory equiv $(ECO2_SYNTH_VARS) EQUIV_NETLIST=$(ECO2_FLOW)/final.v EQUIV_HINTS=no \
	  EQUIV_GOLDEN=synth -o $(ECO2_FLOW)/final.v

eco2-signoff: eco2-figures eco2-checks eco2-equiv
	$(ECO2_SIGNOFF)

# The bench with the slow corner's delays on the ECO 2 netlist, as for ECO 1
eco2-sdf: eco2-views
	$(ECO2_MAKE) check-netlist-bist-sdf check-netlist-tap-sdf check-netlist-bist-fabric-sdf

# The [frozen] exceptions of the ECO 2 configuration: the nets whose pins the
# patch moves, and those that it removes
eco2-except: $(ECO2_FLOW)/3_reconnect.nets $(ECO2_FLOW)/3_reconnect.open
	@{ printf 'except = ['; sort -u $^ | awk 'NR > 1 { printf ", " } { printf "\"%s\"", $$1 }'; printf ']\n'; } | fold -s -w 110

# The layers on which the GDS of release 1.2 differs from that of release
# 1.1, for the record of the masks that change. It takes about ten minutes,
# so it stands apart from the checks.
.PHONY: eco2-masks
eco2-masks: eco2-layout
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(ECO_FLOW)/final.gds $(ECO2_FLOW)/final.gds \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --out $(ECO2_FLOW)/gds_layers.txt
