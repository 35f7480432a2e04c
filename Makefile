# ============================================================================
# Makefile : synthesis, layout stages and checks of the lane
# ============================================================================

include tools/tools.mk

FLOW_DIR   := build/flow
STAMP_DIR  := $(FLOW_DIR)/stamps
SETTINGS   ?= flow/settings.tcl
STAGE_ENV  := SYNTH_NETLIST=$(SYNTH_NETLIST) LANE_SDC=$(SDC_FILE)

.PHONY: all floorplan pdn scan_swap global_place scan_stitch place picture layout-picture check-layout power-sources FORCE
all: place

floorplan:    $(FLOW_DIR)/2_floorplan.odb
pdn:          $(FLOW_DIR)/3_pdn.odb
scan_swap:    $(FLOW_DIR)/4_scan_swap.odb
global_place: $(FLOW_DIR)/5_global_place.odb
scan_stitch:  $(FLOW_DIR)/6_scan_stitch.odb
place:        $(FLOW_DIR)/7_place.odb
# Pictures are drawn into the build folder, so that no build writes into the
# working tree; make pictures copies them into doc/ for a commit.
export PICTURE_DIR ?= $(CURDIR)/build/pictures
LAYOUT_PICTURE ?= $(PICTURE_DIR)/layout.png
layout-picture: $(LAYOUT_PICTURE)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the sums of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@for file in $(filter-out FORCE,$^); do sha256sum < $$file; done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(notdir $@)"; fi
endef

# A stage runs the layout tool, or the prefix given second, on its script and
# logs its wall time. It fails when the timer reports an object that a
# constraint names but that is missing.
UNMATCHED := STA-0(349|363|366|471)|not found|does nothing

# A variant may run a stage from a script of its own (SCRIPT_STAGE).
script = $(or $(SCRIPT_$(1)),flow/$(1).tcl)

define stage
	@mkdir -p $(FLOW_DIR)
	@start=$$(date +%s); \
	$(STAGE_ENV) $(or $(2),$(PNR)) $(call script,$(1)) > $(FLOW_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }; \
	if grep -E "$(UNMATCHED)" $(FLOW_DIR)/$(1).log; then echo "$(1): a constraint matches nothing"; exit 1; fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/$(1).time
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(STAMP_DIR)/2_floorplan.sum: $(call script,2_floorplan) flow/floorplan_setup.tcl flow/floorplan_finish.tcl \
                              $(SETTINGS) $(SYNTH_NETLIST) $(SDC_FILE) FORCE
	$(stamp)
$(FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/2_floorplan.sum
	$(call stage,2_floorplan)

$(STAMP_DIR)/3_pdn.sum: $(call script,3_pdn) $(SETTINGS) $(FLOW_DIR)/2_floorplan.odb FORCE
	$(stamp)
$(FLOW_DIR)/3_pdn.odb: $(STAMP_DIR)/3_pdn.sum
	$(call stage,3_pdn)

$(STAMP_DIR)/4_scan_swap.sum: $(call script,4_scan_swap) $(SETTINGS) $(FLOW_DIR)/3_pdn.odb FORCE
	$(stamp)
$(FLOW_DIR)/4_scan_swap.odb: $(STAMP_DIR)/4_scan_swap.sum
	$(call stage,4_scan_swap)

$(STAMP_DIR)/5_global_place.sum: $(call script,5_global_place) $(SETTINGS) $(SDC_FILE) $(FLOW_DIR)/4_scan_swap.odb FORCE
	$(stamp)
$(FLOW_DIR)/5_global_place.odb: $(STAMP_DIR)/5_global_place.sum
	$(call stage,5_global_place)

# A variant may put a stage of its own between global placement and stitching
SCAN_STITCH_START ?= $(FLOW_DIR)/5_global_place.odb

$(STAMP_DIR)/6_scan_stitch.sum: $(call script,6_scan_stitch) $(SETTINGS) $(SCAN_STITCH_START) FORCE
	$(stamp)
$(FLOW_DIR)/6_scan_stitch.odb: $(STAMP_DIR)/6_scan_stitch.sum
	$(call stage,6_scan_stitch)

$(STAMP_DIR)/7_place.sum: $(call script,7_place) $(SETTINGS) $(SDC_FILE) $(FLOW_DIR)/6_scan_stitch.odb FORCE
	$(stamp)
$(FLOW_DIR)/7_place.odb: $(STAMP_DIR)/7_place.sum
	$(call stage,7_place)

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------

# KLayout draws the cells of the final DEF coloured by unit, with the macros and
# pins but no routing. The picture has few colours, so ImageMagick stores it with
# a palette and loses none of them.
$(STAMP_DIR)/picture.sum: scripts/picture.py $(SETTINGS) $(FLOW_DIR)/12_eco.time $(FLOW_DIR)/final.def FORCE
	$(stamp)
$(LAYOUT_PICTURE): $(STAMP_DIR)/picture.sum
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/picture.py $(FLOW_DIR)/final.def --lef $(GDS_LEFS) --settings $(firstword $(SETTINGS)) \
	  --out $(FLOW_DIR)/layout_full.png > $(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	convert $(FLOW_DIR)/layout_full.png png8:$@.part
	@test $$(stat -c %s $@.part) -lt 204800 || { echo "$@ is over 200 kB"; rm $@.part; exit 1; }
	mv $@.part $@

# The pictures of the build, copied into doc/ for a commit; a part whose
# layout this build has not drawn keeps its committed picture
PICTURES := layout.png layout_1200.png layout_tall.png layout_lp.png
.PHONY: pictures
pictures:
	@copied=0; for name in $(PICTURES); do \
	  if test -f $(PICTURE_DIR)/$$name; then cp $(PICTURE_DIR)/$$name doc/$$name; echo "doc/$$name"; copied=1; \
	  else echo "$(PICTURE_DIR)/$$name not drawn: doc/$$name kept"; fi; done; \
	test $$copied = 1 || { echo "no pictures in $(PICTURE_DIR): make signoff first"; exit 1; }

check-layout: $(FLOW_DIR)/7_place.odb
	openroad -no_splash -exit scripts/check_layout.tcl

power-sources: $(FLOW_DIR)/3_pdn.odb
	openroad -no_splash -exit scripts/power_sources.tcl > $(FLOW_DIR)/power_sources.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/power_sources.log; exit 1; }
	@cat $(FLOW_DIR)/power_sources.toml

FORCE:

# ----------------------------------------------------------------------------
# Model, simulation and continuous integration
# ----------------------------------------------------------------------------

# Sign-off runs take turns, in any make: two at their timing stage need more
# memory than the machine has, so each waits for the build folder's lock.
SIGNOFF_TURN := mkdir -p build && flock build/.signoff.lock

CONFIG  := signoff/lfnst_lane.toml
SIGNOFF := $(SIGNOFF_TURN) signoff run $(CONFIG)

.PHONY: model model-check ci ci-function ci-early
model:
	python3 model/gen_vectors.py

model-check:
	python3 model/lfnst_model.py --selftest
	python3 model/gen_vectors.py --check

ci-function:
	$(SIGNOFF) --only $(CI_BASE_CHECKS) --out build/signoff/ci_function

ci-early: $(FLOW_DIR)/7_place.odb
	$(SIGNOFF) --early $(FLOW_DIR)/7_place.def --out build/signoff/ci_early

# Continuous integration holds the lock of releases 1.0 to 3.0, runs the
# bench of status and grant across a bus reset on the RTL of releases 1.2,
# 2.0 and 3.0 (pass) and on each without the mend of the fabric's
# synchronizers (fail expected), and takes the low-power part, the layout
# last laid out again, through its function checks, the BIST status bench,
# the bus reset bench with and without the mend, the sequencer's unit bench
# on its RTL and on release 2.0's, placement, the placed layout check, the
# early sign-off and the equivalence proof of the placed netlist, and then
# checks the power window of all six configurations. The layouts and make
# signoff run every check of all six configurations.
CI_BASE_CHECKS := lock,design,bench
CI_CHECKS      := lock,design,bench,coverage,mutants
CI_LP          := function check-status check-status-bad check-fabric-reset check-fabric-reset-bad \
                  check-sequencer check-sequencer-bad check-placed early equiv-place
CI_MEND        := eco2-check-fabric-reset eco2-check-fabric-reset-bad \
                  grade-check-fabric-reset grade-check-fabric-reset-bad \
                  tall-check-fabric-reset tall-check-fabric-reset-bad

.PHONY: ci-locks ci-lp ci-mend
ci-locks:
	$(SIGNOFF) --only lock --out build/signoff/ci_lock
	$(ECO_SIGNOFF) --only lock --out build/signoff/eco_ci_lock
	$(ECO2_SIGNOFF) --only lock --out build/signoff/eco2_ci_lock
	$(SIGNOFF_TURN) signoff run signoff/lfnst_lane_1200.toml --only lock --out build/signoff/grade_ci_lock
	$(SIGNOFF_TURN) signoff run signoff/lfnst_lane_tall.toml --only lock --out build/signoff/tall_ci_lock

ci-lp: $(CELL_LIBS)
	$(call variant_make,lp,$(CI_LP))

ci-mend: $(CELL_LIBS) $(CI_MEND)

# Each step stops make on a failure, so the count is that of the steps run:
# the vectors, five locks, the part's steps, the bus reset benches and the
# power window
ci: model-check ci-locks ci-lp ci-mend
	$(MAKE) --no-print-directory check-power-window
	@echo "ci: $(words model-check 1 2 3 4 5 $(CI_LP) $(CI_MEND) check-power-window) passed, 0 failed"

$(FLOW_DIR)/7_place.v: $(FLOW_DIR)/7_place.odb

.PHONY: equiv-place
equiv-place: $(FLOW_DIR)/7_place.v
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_DIR)/7_place.v

# ----------------------------------------------------------------------------
# Netlist simulations and test descriptions
# ----------------------------------------------------------------------------

# The netlist is read where it stands and never rebuilt from here, because
# these checks also run beside a layout in progress.
NETLIST     ?= $(FLOW_DIR)/final.v
RELEASE     ?= 1.0
CORE_MHZ    ?= 1100
CORE_PERIOD_NS ?= 0.909
CHECK_DIR   ?= build/checks
CELL_MODELS := $(CHECK_DIR)/cells/cells.v
GATE_MODELS := $(CHECK_DIR)/cells/clock_gates.v
SIM_MODELS  := $(GATE_MODELS) $(sort $(wildcard tb/macros/*.sv))
gate_files   = $(CELL_MODELS) $(SIM_MODELS) $(CHECK_DIR)/$(1)/netlist.v
BENCH_FILES := tb/lfnst_tb_ahb.sv tb/lfnst_tb_tap.sv tb/lfnst_lane_tb.sv
CHAIN_DIR   := $(CHECK_DIR)/chains
CHAIN_FILE  := $(CHAIN_DIR)/lfnst_lane.chains
TAP_FILE    := $(CHAIN_DIR)/lfnst_lane.tap
NETLIST_SUM := $(CHAIN_DIR)/netlist.sum
IDCODE_LOG  := $(CHAIN_DIR)/idcode.log
TAP_SOURCES := rtl/tap_ctrl.sv rtl/lfnst_lane.sv rtl/lfnst_pkg.sv rtl/mbist_ctrl.sv rtl/bit_sync.sv \
               rtl/core_control.sv rtl/kernel_store.sv rtl/lmap_store.sv doc/interface.rst \
               doc/specification.rst

.PHONY: chains check-scan check-tap-description check-xprop check-xprop-rtl check-xprop-netlist \
        check-netlist-bist check-netlist-tap check-netlist-bist-sdf check-netlist-tap-sdf

# Cell models from the slow-corner Liberty. The clock gates have no function
# there, so each gets a latch model of its own, whatever size timing repair
# gave it.
$(CELL_MODELS): $(CELL_LIBS)
	@mkdir -p $(@D)
	yosys -q -l $@.log -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

$(GATE_MODELS): $(CELL_LIBS) scripts/clock_gate_models.py
	@mkdir -p $(@D)
	python3 scripts/clock_gate_models.py $(CELL_LIBS) --out $@

# Each check takes its own copy of the netlist, without the tap cells, which
# have no pins and no model.
define copy_netlist
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/$(1)
	perl -0pe 's/^\s*\w+\s+\S+\s*\(\s*\);\n//mg' $(NETLIST) > $(CHECK_DIR)/$(1)/netlist.v
endef

# A run passes on exit 0 with its pass line last, so a run that stops early
# fails too.
define run_check
	@mkdir -p $(dir $(4))
	$(call simulate,$(1),$(2),$(3),$(4)) || { tail -n 20 $(4); exit 1; }
	@tail -n 1 $(4) | grep -qx "$(5)" || { tail -n 20 $(4); echo "$(4): no $(5)"; exit 1; }
	@echo "$(4): $(5)"
endef

# ----------------------------------------------------------------------------
# Status and grant across a bus reset
# ----------------------------------------------------------------------------

# The whole lane with the clock gate and SRAM models: reads from the first
# cycle after hresetn must show the core's settled flags, and a grant read as
# 1 after it must be honoured, over a sweep of the core clock's phase. A part
# runs it on its RTL at the nominal 0.909 ns and at its own period, and on its
# RTL without the mend of the fabric's synchronizers, where it must fail. The
# RTL files are those of the part's design.json, in its order.
# $(call design_rtl,DESIGN_JSON,RTL_DIR): the file names under RTL_DIR
design_rtl = $(shell sed -n 's|^ *"$(2)/\([^"]*\.sv\)",*$$|\1|p' $(1))

# $(call fabric_reset_check,RTL_DIR,FILES,OUT_DIR,PERIODS)
define fabric_reset_check
	@test -n "$(2)" || { echo "the bus reset bench has no RTL files"; exit 1; }
	@mkdir -p $(3)
	printf '%s\n' $(addprefix $(1)/,$(2)) $(SIM_MODELS) grade/fabric_reset_tb.sv > $(3)/files.f
	$(foreach period,$(4),$(call run_check,$(3)/files.f,fabric_reset_tb,+core_period_ns=$(period),$(3)/sim_$(period).log,FABRIC RESET PASS)$(newline))
endef

# The same bench on the RTL without the mend (the part's patches but the
# mend's, then its own modules), which must fail with both properties, in no
# setup step and not on a compile error. It runs at 0.909 ns alone: at 0.833
# ns the core drops the old grant on its third edge after edge A, which in a
# simulation without delays always comes before edge B, so no read can see
# the grant left from before the reset.
# $(call fabric_reset_bad,PATCHES,MODULES,FILES,OUT_DIR)
define fabric_reset_bad
	@test -n "$(3)" || { echo "the bus reset bench has no RTL files"; exit 1; }
	rm -rf $(4)
	mkdir -p $(4)
	cp -r rtl $(4)/
	for patch in $(1); do patch -p1 -s -d $(4) < $$patch || exit 1; done
	for module in $(2); do cp $$module $(4)/rtl/ || exit 1; done
	printf '%s\n' $(addprefix $(4)/rtl/,$(3)) $(SIM_MODELS) grade/fabric_reset_tb.sv > $(4)/files.f
	-$(call simulate,$(4)/files.f,fabric_reset_tb,+core_period_ns=0.909,$(4)/sim.log)
	@tail -n 1 $(4)/sim.log | grep -qx "FABRIC RESET FAIL" \
	  || { tail -n 20 $(4)/sim.log; echo "unmended RTL: no FABRIC RESET FAIL"; exit 1; }
	@for property in "status after reset" "grant honoured"; do \
	  grep -q "fabric reset: $$property failed" $(4)/sim.log \
	    || { echo "unmended RTL: $$property did not fail"; exit 1; }; \
	done
	@if grep -q "fabric reset: setup failed" $(4)/sim.log; then \
	  echo "unmended RTL: a setup step failed"; exit 1; fi
	@echo "$(4)/sim.log: FABRIC RESET FAIL, as expected"
endef

# ----------------------------------------------------------------------------
# Chain and TAP descriptions
# ----------------------------------------------------------------------------

# The descriptions are remade when the netlist's content changes, and not
# when its date alone does. The checks below read them as they stand, so a
# description edited by hand is checked, not overwritten.
$(NETLIST_SUM): FORCE
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	@{ echo $(NETLIST); sha256sum < $(NETLIST); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(notdir $@)"; fi

chains: $(CHAIN_FILE) $(TAP_FILE)

$(CHAIN_FILE): $(NETLIST_SUM) scripts/scan_chains.py $(CELL_MODELS) $(SIM_MODELS)
	python3 scripts/scan_chains.py describe $(NETLIST) --models $(CELL_MODELS) $(SIM_MODELS) \
	  --core-mhz $(CORE_MHZ) --description $@

# The IDCODE of the description is read back from the netlist
$(IDCODE_LOG): $(NETLIST_SUM) tb/tap_description_tb.sv $(CELL_MODELS) $(SIM_MODELS)
	$(call copy_netlist,idcode)
	printf '%s\n' $(call gate_files,idcode) tb/tap_description_tb.sv > $(CHECK_DIR)/idcode/files.f
	$(call run_check,$(CHECK_DIR)/idcode/files.f,tap_description_tb,+read_idcode,$(CHECK_DIR)/idcode/sim.log,TAP READ PASS)
	cp $(CHECK_DIR)/idcode/sim.log $@

$(TAP_FILE): $(IDCODE_LOG) scripts/tap_description.py $(TAP_SOURCES)
	python3 scripts/tap_description.py describe --release $(RELEASE) --idcode-log $(IDCODE_LOG) \
	  --core-mhz $(CORE_MHZ) --netlist $(NETLIST) --out $@

# ----------------------------------------------------------------------------
# Checks of the descriptions
# ----------------------------------------------------------------------------

# Shift through every chain, with the stimulus, the expected scan_out and
# the probe of every cell taken from the chain description
check-scan: $(CHAIN_FILE) $(CELL_MODELS) $(GATE_MODELS)
	$(call copy_netlist,scan)
	python3 scripts/scan_chains.py bench $(CHAIN_FILE) --netlist $(NETLIST) \
	  --plusargs $(CHECK_DIR)/scan/shift.f --probe $(CHECK_DIR)/scan/scan_cell_probe.sv
	{ printf '%s\n' $(call gate_files,scan) $(CHECK_DIR)/scan/scan_cell_probe.sv tb/scan_shift_tb.sv; \
	  cat $(CHECK_DIR)/scan/shift.f; } > $(CHECK_DIR)/scan/files.f
	$(call run_check,$(CHECK_DIR)/scan/files.f,scan_shift_tb,,$(CHECK_DIR)/scan/sim.log,SCAN PASS)

# Every opcode's register length and capture, the IDCODE and the BIST count
# of the TAP description, measured through tdo
check-tap-description: $(TAP_FILE) $(CELL_MODELS) $(GATE_MODELS)
	$(call copy_netlist,tap_description)
	python3 scripts/tap_description.py bench $(TAP_FILE) --netlist $(NETLIST) \
	  --plusargs $(CHECK_DIR)/tap_description/expected.f
	{ printf '%s\n' $(call gate_files,tap_description) tb/tap_description_tb.sv; \
	  cat $(CHECK_DIR)/tap_description/expected.f; } > $(CHECK_DIR)/tap_description/files.f
	$(call run_check,$(CHECK_DIR)/tap_description/files.f,tap_description_tb,,$(CHECK_DIR)/tap_description/sim.log,TAP DESCRIPTION PASS)

# ----------------------------------------------------------------------------
# Netlist simulations
# ----------------------------------------------------------------------------

check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl: $(GATE_MODELS)
	@mkdir -p $(CHECK_DIR)/xprop
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) tb/reset_xprop_tb.sv > $(CHECK_DIR)/xprop/rtl.f
	$(call run_check,$(CHECK_DIR)/xprop/rtl.f,reset_xprop_tb,,$(CHECK_DIR)/xprop/rtl.log,XPROP PASS)

check-xprop-netlist: $(CELL_MODELS) $(GATE_MODELS)
	$(call copy_netlist,xprop)
	printf '%s\n' $(call gate_files,xprop) tb/reset_xprop_tb.sv > $(CHECK_DIR)/xprop/netlist.f
	$(call run_check,$(CHECK_DIR)/xprop/netlist.f,reset_xprop_tb,,$(CHECK_DIR)/xprop/netlist.log,XPROP PASS)

check-netlist-bist: $(CELL_MODELS) $(GATE_MODELS)
	$(call copy_netlist,bist)
	printf '%s\n' $(call gate_files,bist) $(BENCH_FILES) > $(CHECK_DIR)/bist/files.f
	$(call run_check,$(CHECK_DIR)/bist/files.f,lfnst_lane_tb,+test=bist +period_ns=$(CORE_PERIOD_NS),$(CHECK_DIR)/bist/sim.log,BENCH PASS)

check-netlist-tap: $(CELL_MODELS) $(GATE_MODELS)
	$(call copy_netlist,tap)
	printf '%s\n' $(call gate_files,tap) $(BENCH_FILES) > $(CHECK_DIR)/tap/files.f
	$(call run_check,$(CHECK_DIR)/tap/files.f,lfnst_lane_tb,+test=tap +period_ns=$(CORE_PERIOD_NS),$(CHECK_DIR)/tap/sim.log,BENCH PASS)

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------

# Sign-off's power window of each configuration must lie within sustained
# evaluation: from the first pair that the workload's RTL run accepts to its
# last result, and cover 99% of that span. A window that starts at 0, where the
# kernel load of boot would count, must fail. Each entry is the configuration,
# its design file and its core period.
POWER_WINDOWS := lfnst_lane:design.json:0.909 lfnst_lane_eco1:eco/design.json:0.909 \
                 lfnst_lane_eco2:eco/design2.json:0.909 lfnst_lane_1200:grade/design.json:0.833 \
                 lfnst_lane_tall:tall/design.json:0.909 lfnst_lane_lp:lp/design.json:0.909
WINDOW_DIR    := $(CHECK_DIR)/power_window

.PHONY: check-power-window
check-power-window: $(GATE_MODELS) build/eco/src/applied build/eco2/src/applied grade-src tall-src lp-src
	@mkdir -p $(WINDOW_DIR)
	$(foreach entry,$(POWER_WINDOWS),$(call power_window,$(subst :, ,$(entry)))$(newline))
	-python3 scripts/power_window.py check $(WINDOW_DIR)/lfnst_lane.log --period-ns 0.909 --window 0 37230 \
	  > $(WINDOW_DIR)/bad.log 2>&1
	@grep -q "FAIL window: the window starts" $(WINDOW_DIR)/bad.log \
	  || { cat $(WINDOW_DIR)/bad.log; echo "a window from 0 ns did not fail"; exit 1; }
	@echo "check-power-window: a window from 0 ns fails, as expected"

power_window = $(call power_window_run,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)))
define power_window_run
	python3 scripts/power_window.py files --design $(2) --models $(GATE_MODELS) > $(WINDOW_DIR)/$(1).f
	$(call simulate,$(WINDOW_DIR)/$(1).f,lfnst_lane_tb,+test=workload +trace +period_ns=$(3),$(WINDOW_DIR)/$(1).log) \
	  || { tail -n 20 $(WINDOW_DIR)/$(1).log; exit 1; }
	python3 scripts/power_window.py check $(WINDOW_DIR)/$(1).log --period-ns $(3) --config signoff/$(1).toml
endef

# The same two runs with the delays of the slow corner, at its period. The
# simulator only reports timing checks, so the run passes on BENCH PASS and
# lists the registers whose checks fired, which must be crossing endpoints. The
# simulator's option that reads the delays, $(call annotate,SCOPE,SDF,REPORT),
# comes from the tools' make include, and REPORT lists the timing checks that
# failed.
SDF_FILE      ?= $(VIEW_DIR)/$(TOP)_slow.sdf
SDF_PERIOD_NS ?= $(CORE_PERIOD_NS)

# With delays the bench samples the core outputs 0.25 ns after the falling
# edge. That is 0.70 ns after the rising edge that launched them, later than
# the slowest output at the slow corner (0.65 ns), and its inputs still change
# 0.1 ns before the next rising edge. tdo may move for 2.6 ns after the falling
# edge of tck (the block's share of 2.4 ns in the integration notes, section 3,
# plus the mean insertion of tck).
SDF_PLUSARGS  ?= +sample_ns=0.25 +output_window_ns=2.6
SDF_SCOPE     := lfnst_lane_tb.dut
sdf_options    = $(call annotate,$(SDF_SCOPE),$(SDF_FILE),$(CHECK_DIR)/$(1)_sdf/timing_checks.txt)

define check_sdf
	@test -f $(SDF_FILE) || { echo "no delays $(SDF_FILE)"; exit 1; }
	@test -n "$(call sdf_options,$(1))" || { echo "tools/tools.mk defines no annotate"; exit 1; }
	$(call copy_netlist,$(1)_sdf)
	printf '%s\n' $(call gate_files,$(1)_sdf) $(BENCH_FILES) > $(CHECK_DIR)/$(1)_sdf/files.f
	$(call simulate,$(CHECK_DIR)/$(1)_sdf/files.f,lfnst_lane_tb,+test=$(1) +period_ns=$(SDF_PERIOD_NS) $(SDF_PLUSARGS) $(call sdf_options,$(1)),$(CHECK_DIR)/$(1)_sdf/sim.log) \
	  || { tail -n 20 $(CHECK_DIR)/$(1)_sdf/sim.log; exit 1; }
	@grep -v '^\[tchk\]' $(CHECK_DIR)/$(1)_sdf/sim.log | tail -n 1 | grep -qx "BENCH PASS" \
	  || { tail -n 20 $(CHECK_DIR)/$(1)_sdf/sim.log; echo "$(1)_sdf: no BENCH PASS"; exit 1; }
	@test -f $(CHECK_DIR)/$(1)_sdf/timing_checks.txt || { echo "$(1)_sdf: no timing check report"; exit 1; }
	@echo "$(1)_sdf: BENCH PASS; report-only timing checks by instance:"
	@tail -n +2 $(CHECK_DIR)/$(1)_sdf/timing_checks.txt | cut -f2,4 | sort | uniq -c
endef

check-netlist-bist-sdf: $(CELL_MODELS) $(GATE_MODELS)
	$(call check_sdf,bist)

check-netlist-tap-sdf: $(CELL_MODELS) $(GATE_MODELS)
	$(call check_sdf,tap)

# ----------------------------------------------------------------------------
# Clock tree, routing, finish and views
# ----------------------------------------------------------------------------

VIEW_DIR     := $(FLOW_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift capture mbist tap
BLACK_BOXES  := fake(ram|regfile).*
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS     := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

.PHONY: cts route finish eco gds layout views signoff
cts:    $(FLOW_DIR)/8_cts.odb
route:  $(FLOW_DIR)/9_route.odb
finish: $(FLOW_DIR)/final.odb
eco:    $(FLOW_DIR)/12_eco.time
gds:    $(FLOW_DIR)/final.gds
layout: gds
views:  $(VIEW_DIR)/$(TOP).lef

$(STAMP_DIR)/8_cts.sum: $(call script,8_cts) scripts/clock_report.tcl flow/stage_common.tcl $(SETTINGS) $(SDC_FILE) $(FLOW_DIR)/7_place.odb FORCE
	$(stamp)
$(FLOW_DIR)/8_cts.odb: $(STAMP_DIR)/8_cts.sum
	$(call stage,8_cts)

$(STAMP_DIR)/9_route.sum: $(call script,9_route) flow/stage_common.tcl $(SETTINGS) $(SDC_FILE) $(FLOW_DIR)/8_cts.odb FORCE
	$(stamp)
$(FLOW_DIR)/9_route.odb: $(STAMP_DIR)/9_route.sum
	$(call stage,9_route,$(PNR_ROUTE))

$(STAMP_DIR)/10_finish.sum: $(call script,10_finish) scripts/clock_report.tcl flow/stage_common.tcl $(SETTINGS) $(SDC_FILE) $(FLOW_DIR)/9_route.odb FORCE
	$(stamp)
$(FLOW_DIR)/final.odb: $(STAMP_DIR)/10_finish.sum
	$(call stage,10_finish)
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb

# The ECO stage rewrites the final layout where it still misses timing or a
# limit, and leaves it as it is otherwise; it reruns whenever the final does.
$(STAMP_DIR)/12_eco.sum: $(call script,12_eco) flow/stage_common.tcl $(SETTINGS) $(SDC_FILE) $(STAMP_DIR)/10_finish.sum FORCE
	$(stamp)
$(FLOW_DIR)/12_eco.time: $(STAMP_DIR)/12_eco.sum $(FLOW_DIR)/final.odb
	$(call stage,12_eco,$(PNR_ROUTE))

# Clock and placement figures of the final layout, in every mode
.PHONY: figures
figures: $(FLOW_DIR)/13_figures.time
$(STAMP_DIR)/13_figures.sum: $(call script,13_figures) scripts/clock_report.tcl $(SETTINGS) $(SDC_FILE) $(FLOW_DIR)/12_eco.time $(FLOW_DIR)/final.def FORCE
	$(stamp)
$(FLOW_DIR)/13_figures.time: $(STAMP_DIR)/13_figures.sum
	$(call stage,13_figures)

# KLayout streams the DEF with the kit's cell layouts; the macros, which have
# none, stay empty cells.
$(STAMP_DIR)/gds.sum: flow/merge_gds.py $(FLOW_DIR)/12_eco.time $(FLOW_DIR)/final.def FORCE
	$(stamp)
$(FLOW_DIR)/final.gds: $(STAMP_DIR)/gds.sum
	klayout -zz -r flow/merge_gds.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@.part \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  -rd black_boxes="$(BLACK_BOXES)" > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	mv $@.part $@
	@tail -1 $(FLOW_DIR)/gds.log

# A view session runs one script with its settings in the environment and, like
# a stage, fails on a constraint that matches nothing.
view_session = $(3) $(STAGE_ENV) $(PNR) flow/$(1).tcl > $(VIEW_DIR)/$(2).log 2>&1 \
	  || { tail -30 $(VIEW_DIR)/$(2).log; exit 1; }; \
	if grep -E "$(UNMATCHED)" $(VIEW_DIR)/$(2).log; then echo "$(2): a constraint matches nothing"; exit 1; fi

# Each corner's session writes its parasitics, delays and functional model, and
# the typical one the abstract and netlist. The shift model and the constraints
# of every mode follow on the slow corner's parasitics. The views are also
# written again whenever the final database is newer, since the hand-off
# refuses views older than the layout.
$(STAMP_DIR)/11_views.sum: flow/11_views.tcl flow/11_mode_sdc.tcl $(SETTINGS) $(SDC_FILE) \
                           $(FLOW_DIR)/12_eco.time $(FLOW_DIR)/final.def FORCE
	$(stamp)
$(VIEW_DIR)/$(TOP).lef: $(STAMP_DIR)/11_views.sum $(FLOW_DIR)/final.odb
	@mkdir -p $(VIEW_DIR)
	@for corner in $(VIEW_CORNERS); do \
	  echo "views: $$corner"; \
	  $(call view_session,11_views,11_views_$$corner,VIEW_CORNER=$$corner); \
	done
	@echo "views: shift model, slow"
	@$(call view_session,11_views,11_views_shift_slow,VIEW_CORNER=slow VIEW_MODE=shift)
	@for mode in $(VIEW_MODES); do \
	  echo "views: $$mode constraints"; \
	  $(call view_session,11_mode_sdc,11_mode_sdc_$$mode,VIEW_MODE=$$mode); \
	done
	@grep -h "^Abstract:" $(VIEW_DIR)/11_views_typical.log

# Written beside the abstract
VIEW_FILES := $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_shift_slow.lib \
              $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEW_DIR)/$(TOP)_$(corner),.lib .spef .sdf)) \
              $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc)
$(VIEW_FILES): $(VIEW_DIR)/$(TOP).lef

# Every shape of the final GDS on M7 and its cuts, fill included, is held off
# the reserved tracks, which the routed DEF gives. Both are read where they stand.
# The abstract, brought up to date first, must leave each reserved track its
# spacing on M7 and still cover all M7 metal of the GDS.
M7_GDS     ?= $(FLOW_DIR)/final.gds
M7_DEF     ?= $(FLOW_DIR)/final.def
M7_LEF     ?= $(VIEW_DIR)/$(TOP).lef
PYTHON_EXE ?= python3

.PHONY: check-m7
check-m7: $(M7_LEF)
	@test -f $(M7_GDS) -a -f $(M7_DEF) || { echo "no $(M7_GDS) or $(M7_DEF)"; exit 1; }
	$(PYTHON_EXE) scripts/check_m7.py $(M7_GDS) --def $(M7_DEF) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --abstract $(M7_LEF)

# The whole sign-off, after the project's own checks, from whatever the build
# folder lacks: release 1.0's layout, then ECO 1 on it, then ECO 2 on that,
# and beside them the speed grade. The releases' targets run one at a time,
# since an ECO's targets run makes of their own in one folder, which must not
# compute its stages' stamps at once; the grade's targets are made to run side
# by side. The cell libraries, which both read, are made first.
# The layout checks run on the routed layout too.
.PHONY: signoff-layout signoff-releases
signoff: signoff-releases parts-signoff

# The three parts' sign-off in one make each, side by side
.PHONY: parts-signoff
parts-signoff: grade-signoff tall-signoff lp-signoff

signoff-releases: $(CELL_LIBS)
	$(MAKE) --no-print-directory -j1 signoff-layout
	$(MAKE) --no-print-directory -j1 eco-signoff
	$(MAKE) --no-print-directory -j1 eco2-signoff

signoff-layout: layout figures check-layout check-m7 check-scan check-tap-description check-xprop check-netlist-bist check-netlist-tap
	LAYOUT_DEF=$(FLOW_DIR)/final.def openroad -no_splash -exit scripts/check_layout.tcl
	$(SIGNOFF)

# Worst paths and slacks of the last whole sign-off run, for the committed
# excerpt; RUN_LABEL names the run and its commit
SIGNOFF_RUN ?= build/signoff/lfnst_lane
RUN_LABEL   ?= the last sign-off run
TIMING_EXCERPT ?= signoff/reports/timing_paths.txt
.PHONY: timing-excerpt
timing-excerpt:
	python3 scripts/timing_excerpt.py $(SIGNOFF_RUN) --label "$(RUN_LABEL)" --out $(TIMING_EXCERPT)

# Each check's status and items, and the figures, of the same run
SIGNOFF_SUMMARY ?= signoff/reports/final_summary.txt
.PHONY: signoff-summary
signoff-summary:
	python3 scripts/signoff_summary.py $(SIGNOFF_RUN) --label "$(RUN_LABEL)" --out $(SIGNOFF_SUMMARY)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

HANDOFF_DIR   := build/handoff
SIGNOFF_SPEF_RUN ?=
HANDOFF_SDC_DIR  := $(FLOW_DIR)/handoff_sdc
SDC_VIEWS     ?= $(if $(SIGNOFF_SPEF_RUN),$(HANDOFF_SDC_DIR),$(VIEW_DIR))
SDC_CHECK_DIR := $(CHECK_DIR)/sdc
SDC_SPEF      ?= $(VIEW_DIR)/$(TOP)_slow.spef
SDC_REFERENCE ?=

.PHONY: check-sdc handoff-set

# OpenROAD reads each mode's written constraints alone, in a session of its
# own, on the final DEF (it cannot read the layout tool's database), the slow
# Liberty and the slow parasitics of the views. A constraint that matches
# nothing, an unclean check_setup or a crash fails the mode. SDC_REFERENCE may
# name sign-off's report.json, or a CSV of figure and value, whose slow-corner
# worst slacks must then agree within 1 ps. The layout tool's extraction and
# sign-off's differ by a few picoseconds, so such a comparison takes that run's
# own parasitics as SDC_SPEF (parasitics/SS.spef in its folder).
SDC_INPUTS := $(foreach mode,$(VIEW_MODES),$(SDC_VIEWS)/$(TOP)_$(mode).sdc) $(FLOW_DIR)/final.def $(SDC_SPEF)

check-sdc: $(SDC_INPUTS)
	@rm -rf $(SDC_CHECK_DIR)
	@mkdir -p $(SDC_CHECK_DIR)
	@for mode in $(VIEW_MODES); do \
	  echo "check-sdc: $$mode"; \
	  CHECK_MODE=$$mode CHECK_SDC=$(SDC_VIEWS)/$(TOP)_$$mode.sdc CHECK_DEF=$(FLOW_DIR)/final.def \
	  CHECK_SPEF=$(SDC_SPEF) CHECK_DIR=$(SDC_CHECK_DIR) CHECK_REFERENCE=$(SDC_REFERENCE) \
	    openroad -no_splash -threads $(THREADS) -exit scripts/check_sdc.tcl > $(SDC_CHECK_DIR)/$$mode.log 2>&1 \
	    || { tail -20 $(SDC_CHECK_DIR)/$$mode.log; exit 1; }; \
	  if grep -E "$(UNMATCHED)" $(SDC_CHECK_DIR)/$$mode.log; then echo "$$mode: a constraint matches nothing"; exit 1; fi; \
	  test -s $(SDC_CHECK_DIR)/$$mode.txt || { echo "$$mode: no figures"; exit 1; }; \
	  grep -h "^Check: .* reference" $(SDC_CHECK_DIR)/$$mode.log || true; \
	done
	@printf "%-8s %10s %10s %10s %10s   (ps, slow corner)\n" mode "setup WNS" "setup TNS" "hold WNS" "hold TNS"
	@cat $(foreach mode,$(VIEW_MODES),$(SDC_CHECK_DIR)/$(mode).txt)

# Where a sign-off run is named (SIGNOFF_SPEF_RUN), each mode's constraints are
# written again for the hand-off by OpenROAD on the run's slow parasitics.
# Each budget then counts from the reference register that sign-off picked;
# the layout tool picked another one on the same parasitics.
ifneq ($(SIGNOFF_SPEF_RUN),)
$(HANDOFF_SDC_DIR)/written: $(VIEW_DIR)/$(TOP).lef $(FLOW_DIR)/final.def \
                            $(SIGNOFF_SPEF_RUN)/parasitics/SS.spef scripts/handoff_sdc.tcl \
                            scripts/slow_liberty.tcl $(SDC_FILE) $(SETTINGS)
	@rm -rf $(HANDOFF_SDC_DIR)
	@mkdir -p $(HANDOFF_SDC_DIR)
	@for mode in $(VIEW_MODES); do \
	  echo "hand-off constraints: $$mode"; \
	  VIEW_MODE=$$mode HANDOFF_DEF=$(FLOW_DIR)/final.def HANDOFF_SPEF=$(SIGNOFF_SPEF_RUN)/parasitics/SS.spef \
	  HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) $(STAGE_ENV) openroad -no_splash -threads $(THREADS) \
	    -exit scripts/handoff_sdc.tcl > $(HANDOFF_SDC_DIR)/$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_SDC_DIR)/$$mode.log; exit 1; }; \
	  if grep -E "$(UNMATCHED)" $(HANDOFF_SDC_DIR)/$$mode.log; then echo "$$mode: a constraint matches nothing"; exit 1; fi; \
	  test -s $(HANDOFF_SDC_DIR)/$(TOP)_$$mode.sdc || { echo "$$mode: no constraints written"; exit 1; }; \
	done
	touch $@
$(foreach mode,$(VIEW_MODES),$(HANDOFF_SDC_DIR)/$(TOP)_$(mode).sdc): $(HANDOFF_SDC_DIR)/written
endif

# The slow and fast parasitics are sign-off's own extraction where a sign-off
# run is named; the typical ones, which sign-off does not extract, are the
# layout tool's.
spef_piece = $(if $(and $(SIGNOFF_SPEF_RUN),$(filter-out typical,$(1))),signoff:$(SIGNOFF_SPEF_RUN)/parasitics/$(if $(filter slow,$(1)),SS,FF).spef:$(TOP)_$(1).spef,views:$(VIEW_DIR)/$(TOP)_$(1).spef)

# Each piece names the target that builds it and, where it differs, its name
# in the hand-off folder.
HANDOFF_PIECES := gds:$(FLOW_DIR)/final.gds:$(TOP).gds \
                  views:$(VIEW_DIR)/$(TOP).lef \
                  $(foreach corner,$(VIEW_CORNERS),views:$(VIEW_DIR)/$(TOP)_$(corner).lib) \
                  views:$(VIEW_DIR)/$(TOP)_shift_slow.lib \
                  $(foreach corner,$(VIEW_CORNERS),$(call spef_piece,$(corner))) \
                  $(foreach corner,$(VIEW_CORNERS),views:$(VIEW_DIR)/$(TOP)_$(corner).sdf) \
                  views:$(VIEW_DIR)/$(TOP).v \
                  $(foreach mode,$(VIEW_MODES),handoff-set:$(SDC_VIEWS)/$(TOP)_$(mode).sdc) \
                  chains:$(CHAIN_FILE) chains:$(TAP_FILE)

# The views and the GDS are brought up to date and checked first. The chain and
# TAP descriptions are rebuilt from the final netlist. A piece that is missing, empty or
# older than the final database fails the hand-off.
# Releases 1.0 and 1.1 are superseded by release 1.2, which takes their slot:
# their layouts stay the base of release 1.2's metal-only ECO and are signed
# off as such, but their hand-off sets are made from their release commits
# alone.
SUPERSEDED := 1.0 1.1
ifneq ($(filter $(RELEASE),$(SUPERSEDED)),)
handoff-set:
	@echo "release $(RELEASE) is superseded by release 1.2: its hand-off set is made from its release commit"; exit 1
else
handoff-set: views gds chains check-m7 check-sdc
	$(PYTHON_EXE) scripts/handoff_manifest.py --out $(HANDOFF_DIR) --layout $(FLOW_DIR)/final.odb \
	  $(addprefix --piece ,$(HANDOFF_PIECES))
endif

# ----------------------------------------------------------------------------
# Roots of the parts
# ----------------------------------------------------------------------------

# A part's root is a folder that looks like the project to the release
# targets, with the part's RTL and testbench (DIR/src) and a build folder of
# its own whose flow, checks and hand-off are DIR's: $(call make_root,DIR),
# or $(call make_root,DIR,RTL,TB) with the RTL and testbench named from the
# root.
ROOT_LINKS := Makefile tools flow scripts sdc eco grade tall lp doc model tests signoff design.json

define make_root
	rm -rf $(1)/root $(1)/root_build
	mkdir -p $(1)/root $(1)/root_build $(1)/flow $(1)/checks $(1)/handoff
	for name in $(ROOT_LINKS); do ln -s $(CURDIR)/$$name $(1)/root/$$name; done
	ln -s $(or $(2),../src/rtl) $(1)/root/rtl
	ln -s $(or $(3),../src/tb) $(1)/root/tb
	ln -s ../root_build $(1)/root/build
	ln -s ../flow $(1)/root_build/flow
	ln -s ../checks $(1)/root_build/checks
	ln -s ../handoff $(1)/root_build/handoff
	ln -s $(CURDIR)/build/syn $(1)/root_build/syn
	touch $(1)/root/.made
endef

# ----------------------------------------------------------------------------
# ECO 1
# ----------------------------------------------------------------------------

include eco/eco1.mk

# Lock, design and bench of release 1.1, for continuous integration
.PHONY: eco-base-function
eco-base-function: $(ECO_SRC)/applied
	$(ECO_SIGNOFF) --only $(CI_BASE_CHECKS) --out build/signoff/eco_ci_function

# ----------------------------------------------------------------------------
# ECO 2
# ----------------------------------------------------------------------------

include eco/eco2.mk

# ----------------------------------------------------------------------------
# Parts laid out again: speed grade 1,200 MHz, tall outline derivative and
# low-power part
# ----------------------------------------------------------------------------

# Each part has a make of its own (VARIANT), which reads the part's variables
# and flow/variant.mk; grade-TARGET, tall-TARGET and lp-TARGET call its
# variant-TARGET.
# Targets that share a layout are named in one call, so that one make builds
# it.
VARIANTS        := grade tall lp
VARIANT_TARGETS := src function synth place layout views figures picture chains equiv-place equiv \
                   early check-placed models checks sdf sdf-bist sdf-tap sdf-fabric signoff handoff \
                   release check-status check-status-bad check-fabric-reset check-fabric-reset-bad \
                   check-sequencer check-sequencer-bad power-sources metal-except metal-masks \
                   power-table
variant_make     = +$(MAKE) --no-print-directory VARIANT=$(1) $(addprefix variant-,$(2))

ifeq ($(VARIANT),)
define variant_wrapper
.PHONY: $(1)-$(2)
$(1)-$(2): $$(CELL_LIBS)
	$$(call variant_make,$(1),$(2))
endef
$(foreach part,$(VARIANTS),$(foreach target,$(VARIANT_TARGETS),$(eval $(call variant_wrapper,$(part),$(target)))))
else
include $(VARIANT)/variant.mk
include flow/variant.mk
endif

define newline


endef

# The spare stage of both parts, named inside a part's folder: the spare
# provision of release 1.1, placed after global placement (SPARE_STAGE names
# the part's own script)
SPARE_STAGE ?= grade/5_spares.tcl
$(STAMP_DIR)/5_spares.sum: $(SPARE_STAGE) grade/spare_places.tcl grade/spare_cells.tcl eco/eco_common.tcl \
                           $(SETTINGS) $(FLOW_DIR)/5_global_place.odb FORCE
	$(stamp)
$(FLOW_DIR)/5_spares.odb: $(STAMP_DIR)/5_spares.sum
	@mkdir -p $(FLOW_DIR)
	@start=$$(date +%s); \
	$(STAGE_ENV) $(PNR) $(SPARE_STAGE) > $(FLOW_DIR)/5_spares.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/5_spares.log; exit 1; }; \
	echo "5_spares: $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/5_spares.time

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

# After make signoff: the hand-off set of release 4.0 (the low-power part),
# its release bars, and each mode's standalone constraints timed against that
# sign-off run's slow corner. The sets of releases 3.0, 2.0 and 1.2 stay
# buildable as release-3.0, release-2.0 and release-1.2; those of releases
# 1.0 and 1.1, which release 1.2 supersedes, are made from their commits.
.PHONY: handoff release release-3.0 release-2.0 release-1.2
handoff: lp-handoff

release: lp-release

release-3.0: tall-release

release-2.0: grade-release

release-1.2: eco2-handoff
	$(ECO2_SIGNOFF) --release --out build/signoff/release
	$(ECO2_MAKE) check-sdc SDC_REFERENCE=$(CURDIR)/$(ECO2_SIGNOFF_RUN)/report.json \
	  SDC_SPEF=$(CURDIR)/$(ECO2_SIGNOFF_RUN)/parasitics/SS.spef SIGNOFF_SPEF_RUN=$(CURDIR)/$(ECO2_SIGNOFF_RUN)
