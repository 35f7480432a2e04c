# ============================================================================
# eco1.mk : ECO 1 on the release 1.0 layout
# ============================================================================

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_FLOW    := $(ECO_DIR)/flow
ECO_STAMPS  := $(ECO_FLOW)/stamps
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_CONFIG  := signoff/lfnst_lane_eco1.toml
ECO_SIGNOFF := $(SIGNOFF_TURN) signoff run $(ECO_CONFIG)
ECO_SIGNOFF_RUN := build/signoff/lfnst_lane_eco1

.PHONY: eco-src eco-synth eco-function

# ----------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ----------------------------------------------------------------------------

# The copy is made again when a patch or a source of release 1.0 changes.
ECO_SOURCES := $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/macros/*.sv)

$(ECO_STAMPS)/src.sum: $(ECO_SOURCES) FORCE
	$(stamp)

$(ECO_SRC)/applied: $(ECO_STAMPS)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

ECO_SYNTH_VARS := RTL_DIR=$(ECO_SRC)/rtl SYNTH_NETLIST=$(ECO_FLOW)/1_synth.v \
                  SYNTH_STAGES=$(ECO_FLOW)/1_synth.stages SYNTH_REF=$(ECO_FLOW)/1_synth.ref.v \
                  SYNTH_LOG=$(ECO_FLOW)/1_synth.log EQUIV_DIR=$(ECO_DIR)/equiv

# The inner make decides by date, and later stages by the netlist's content.
eco-synth: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory synth $(ECO_SYNTH_VARS)

# ----------------------------------------------------------------------------
# Function checks of the patched copy
# ----------------------------------------------------------------------------

eco-function: $(ECO_SRC)/applied
	$(ECO_SIGNOFF) --only $(CI_CHECKS) --out build/signoff/eco_ci_function

# ----------------------------------------------------------------------------
# Functional patch
# ----------------------------------------------------------------------------

# The patch compares the release layout's netlist with the resynthesized one,
# proves each changed module's endpoints, and writes the edits.
ECO_SCAN_MAP := DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3

$(ECO_STAMPS)/1_diff.sum: scripts/eco_patch.py scripts/scan_chains.py eco/rtl.patch $(FLOW_DIR)/12_eco.time \
                          $(FLOW_DIR)/final.v $(ECO_FLOW)/1_synth.v $(CELL_MODELS) $(GATE_MODELS) FORCE
	$(stamp)

$(ECO_FLOW)/2_patch.edits.tcl: $(ECO_STAMPS)/1_diff.sum
	rm -rf $(ECO_FLOW)/2_patch.proof
	python3 scripts/eco_patch.py --old $(FLOW_DIR)/final.v --new $(ECO_FLOW)/1_synth.v \
	  --rtl-patch eco/rtl.patch --top-rtl $(ECO_SRC)/rtl/$(TOP).sv --work $(ECO_FLOW)/2_patch.proof \
	  --liberty $(CELL_LIBS) --models $(CELL_MODELS) $(GATE_MODELS) $(wildcard tb/macros/*.sv) \
	  --scan-map "$(ECO_SCAN_MAP)" --edits $@ --report $(ECO_FLOW)/2_patch.report.txt

# The resynthesized netlist is made by the inner make above; inside that make
# the rule below would name its own target.
ifneq ($(SYNTH_NETLIST),$(ECO_FLOW)/1_synth.v)
$(ECO_FLOW)/1_synth.v: eco-synth ;
endif

# ----------------------------------------------------------------------------
# ECO stages on the release layout
# ----------------------------------------------------------------------------

define eco_stage
	@mkdir -p $(ECO_FLOW)
	@start=$$(date +%s); \
	$(STAGE_ENV) $(or $(2),$(PNR)) eco/$(1).tcl > $(ECO_FLOW)/$(1).log 2>&1 \
	  || { tail -30 $(ECO_FLOW)/$(1).log; exit 1; }; \
	if grep -E "$(UNMATCHED)" $(ECO_FLOW)/$(1).log; then echo "eco $(1): a constraint matches nothing"; exit 1; fi; \
	echo "eco $(1): $$(( $$(date +%s) - start )) s" | tee $(ECO_FLOW)/$(1).time
endef

ECO_COMMON := eco/eco_common.tcl $(SETTINGS)

$(ECO_STAMPS)/2_patch.sum: eco/2_patch.tcl $(ECO_COMMON) $(ECO_FLOW)/2_patch.edits.tcl $(FLOW_DIR)/final.odb FORCE
	$(stamp)
$(ECO_FLOW)/2_patch.odb: $(ECO_STAMPS)/2_patch.sum
	$(call eco_stage,2_patch)

$(ECO_STAMPS)/3_spares.sum: eco/3_spares.tcl $(ECO_COMMON) $(ECO_FLOW)/2_patch.odb FORCE
	$(stamp)
$(ECO_FLOW)/3_spares.odb: $(ECO_STAMPS)/3_spares.sum
	$(call eco_stage,3_spares)

$(ECO_STAMPS)/4_place.sum: eco/4_place.tcl $(ECO_COMMON) $(ECO_FLOW)/3_spares.odb FORCE
	$(stamp)
$(ECO_FLOW)/4_place.odb: $(ECO_STAMPS)/4_place.sum
	$(call eco_stage,4_place)

$(ECO_STAMPS)/5_stitch.sum: eco/5_stitch.tcl $(ECO_COMMON) $(ECO_FLOW)/4_place.odb FORCE
	$(stamp)
$(ECO_FLOW)/5_stitch.odb: $(ECO_STAMPS)/5_stitch.sum
	$(call eco_stage,5_stitch)
$(ECO_FLOW)/5_stitch.def: $(ECO_FLOW)/5_stitch.odb

$(ECO_STAMPS)/6_route.sum: eco/6_route.tcl $(ECO_COMMON) $(SDC_FILE) $(ECO_FLOW)/5_stitch.odb FORCE
	$(stamp)
$(ECO_FLOW)/6_route.odb: $(ECO_STAMPS)/6_route.sum
	$(call eco_stage,6_route,$(PNR_ROUTE))

$(ECO_STAMPS)/7_finish.sum: eco/7_finish.tcl $(ECO_COMMON) scripts/clock_report.tcl $(SDC_FILE) $(ECO_FLOW)/6_route.odb FORCE
	$(stamp)
$(ECO_FLOW)/7_finish.time: $(ECO_STAMPS)/7_finish.sum
	$(call eco_stage,7_finish)

# The repair stage rewrites the final files only where they still miss a
# limit, and leaves the marker that the release's later targets take as the
# end of the layout.
$(ECO_STAMPS)/8_repair.sum: eco/8_repair.tcl $(ECO_COMMON) $(SDC_FILE) $(ECO_STAMPS)/7_finish.sum FORCE
	$(stamp)
$(ECO_FLOW)/12_eco.time: $(ECO_STAMPS)/8_repair.sum $(ECO_FLOW)/7_finish.time
	$(call eco_stage,8_repair,$(PNR_ROUTE))
	cp $(ECO_FLOW)/8_repair.time $@
$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef: $(ECO_FLOW)/12_eco.time

.PHONY: check-netlist-bist-fabric eco-layout eco-views eco-figures eco-picture eco-chains eco-equiv eco-checks eco-signoff

# ----------------------------------------------------------------------------
# Release targets on the ECO layout
# ----------------------------------------------------------------------------

# A folder that looks like the project to the release targets, with the
# patched RTL and testbench and the ECO layout as its build/flow. The final
# files are taken as they stand, so nothing of the release flow is rebuilt
# there.
ECO_ROOT := $(ECO_DIR)/root
$(ECO_ROOT)/.made: $(ECO_SRC)/applied
	$(call make_root,$(ECO_DIR))

ECO_MAKE := $(MAKE) --no-print-directory -C $(ECO_ROOT) RELEASE=1.1 \
            $(foreach file,12_eco.time final.odb final.def final.v final.spef 7_place.odb,-o build/flow/$(file))

eco-layout: $(ECO_FLOW)/12_eco.time $(ECO_ROOT)/.made
	$(ECO_MAKE) gds

eco-views: eco-layout
	$(ECO_MAKE) views

eco-figures: eco-layout
	$(ECO_MAKE) figures

# The README's picture is that of the ECO layout, the release's own.
picture: eco-picture
eco-picture: eco-layout
	$(ECO_MAKE) layout-picture

eco-chains: eco-layout
	$(ECO_MAKE) chains

# ----------------------------------------------------------------------------
# Checks of the ECO layout
# ----------------------------------------------------------------------------

# The layout rules on the placed database, before routing, and on the final
# one; the spare groups; the project's simulations and descriptions on the
# ECO netlist, BIST started over AHB as well as through the TAP
ECO_AREA_BUDGET := 30
ECO_LEFS := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
            $(wildcard $(PLATFORM_DIR)/lef/fake*.lef)

eco-checks: eco-layout
	python3 scripts/eco_area.py $(FLOW_DIR)/final.def $(ECO_FLOW)/5_stitch.def --lef $(ECO_LEFS) --budget $(ECO_AREA_BUDGET)
	python3 scripts/eco_area.py $(FLOW_DIR)/final.def $(ECO_FLOW)/final.def --lef $(ECO_LEFS) --budget $(ECO_AREA_BUDGET)
	LAYOUT_DEF=$(ECO_FLOW)/5_stitch.def openroad -no_splash -exit scripts/check_layout.tcl
	LAYOUT_DEF=$(ECO_FLOW)/final.def openroad -no_splash -exit scripts/check_layout.tcl
	SPARE_DEF=$(ECO_FLOW)/final.def openroad -no_splash -exit scripts/check_spares.tcl
	$(ECO_MAKE) check-m7 check-scan check-tap-description check-xprop check-netlist-bist check-netlist-tap \
	  check-netlist-bist-fabric

# BIST from firmware over AHB, with test_mode at 0, and the kernel reload; the
# run of the ECO's bench, with its macro fault for the second test
BIST_FABRIC_ARGS ?= +test=bist_fabric +macro_fault=_ram1 +macro_fault_from_ns=60000 +macro_fault_until_ns=64000

check-netlist-bist-fabric: $(CELL_MODELS) $(GATE_MODELS)
	$(call copy_netlist,bist_fabric)
	printf '%s\n' $(call gate_files,bist_fabric) $(BENCH_FILES) > $(CHECK_DIR)/bist_fabric/files.f
	$(call run_check,$(CHECK_DIR)/bist_fabric/files.f,lfnst_lane_tb,$(BIST_FABRIC_ARGS) +period_ns=$(CORE_PERIOD_NS),$(CHECK_DIR)/bist_fabric/sim.log,BENCH PASS)

# The bench runs with the slow corner's delays on the ECO netlist: BIST through
# the TAP, the TAP run, and BIST over AHB with its macro fault. They take
# minutes each, so they stand apart from eco-checks.
# With the slow SDF the run reaches the point where the macro fault may start
# at 60,348.9 ns, after the zero-delay run's window opens (60,000 ns): there
# the bench stops on its own guard, the fault having hit the traffic before it.
# The window opens 51 ns after that point and stays open as long (4,000 ns).
BIST_FABRIC_SDF_ARGS ?= +macro_fault=_ram1 +macro_fault_from_ns=60400 +macro_fault_until_ns=64400
check-netlist-bist-fabric-sdf: SDF_PLUSARGS += $(BIST_FABRIC_SDF_ARGS)
check-netlist-bist-fabric-sdf: $(CELL_MODELS) $(GATE_MODELS)
	$(call check_sdf,bist_fabric)

.PHONY: eco-sdf check-netlist-bist-fabric-sdf
eco-sdf: eco-views
	$(ECO_MAKE) check-netlist-bist-sdf check-netlist-tap-sdf check-netlist-bist-fabric-sdf

# The ECO netlist against the patched RTL, in two proofs: the resynthesized
# netlist against the patched RTL, guided by the stages of its synthesis, and
# the ECO netlist against the resynthesized one. Each claims that every
# power-up of its netlist acts as one of the other design, so that the two
# together make the same claim of the ECO netlist against the RTL. Proved
# against the RTL in one step, the check gave no answer.
eco-equiv: $(ECO_FLOW)/12_eco.time
	$(MAKE) --no-print-directory equiv $(ECO_SYNTH_VARS) EQUIV_DIR=$(ECO_DIR)/equiv_synth
	$(MAKE) --no-print-directory equiv $(ECO_SYNTH_VARS) EQUIV_NETLIST=$(ECO_FLOW)/final.v EQUIV_HINTS=no \
	  EQUIV_GOLDEN=synth -o $(ECO_FLOW)/final.v

eco-signoff: eco-figures eco-checks eco-equiv
	$(ECO_SIGNOFF)

# The [frozen] exceptions of the ECO's configuration: the dead cells that the
# patch sweeps and the new registers, which are added clock sinks. The spare
# flops go by their prefix.
.PHONY: eco-except
eco-except: $(ECO_FLOW)/2_patch.odb
	@{ printf 'except = ["spare_*"'; \
	  awk '$$1 == "register" { printf ", \"%s\"", $$2 }' $(ECO_FLOW)/2_patch.report.txt; \
	  awk '{ printf ", \"%s\"", $$1 }' $(ECO_FLOW)/2_patch.swept.txt; \
	  printf ']\n'; } | fold -s -w 110
