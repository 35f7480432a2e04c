# ============================================================================
# variant.mk : the low-power part, release 4.0
# ============================================================================

# Read by the part's make before flow/variant.mk. The part is release 2.0's
# RTL with its own identifiers and power changes, laid out again at 1,100 MHz
# in release 1.0's die with release 2.0's floorplan and spare provision.
# Modules that the power changes rewrite stand whole in lp/rtl and replace
# the patched copies.
V_RELEASE       := 4.0
V_CORE_MHZ      := 1100
V_PERIOD_PS     := 909
V_PERIOD_NS     := 0.909
V_CONFIG        := signoff/lfnst_lane_lp.toml
V_DESIGN        := lp/design.json
V_RTL_PATCHES   := eco/rtl.patch eco/rtl2.patch grade/rtl.patch grade/fabric_reset.patch lp/rtl.patch lp/power.patch
V_RTL_MODULES   := $(sort $(wildcard lp/rtl/*.sv))
V_TB_PATCHES    := eco/tb.patch eco/tb2.patch grade/tb.patch $(wildcard lp/tb.patch)
V_LANE_SETTINGS := grade/settings.tcl lp/settings.tcl
V_PICTURE       := $(PICTURE_DIR)/layout_lp.png
V_MAKE_ARGS     := SYNTH_EFFORT=high SCAN_STITCH_START=build/flow/5_spares.odb

# The BIST status bench runs at the part's core period and with every case it
# has at the grade's
V_STATUS_PERIODS := 0.909 0.833

# The delayed runs sample as those of release 1.0 at the same period
V_SDF_PLUSARGS  := +sample_ns=0.25 +output_window_ns=2.6

# ----------------------------------------------------------------------------
# Order of the sequencer's inputs
# ----------------------------------------------------------------------------

# The unit bench of the word-order sequencer: every product's inputs and
# weights, one coefficient read a word, the write and energy waits. Run on
# release 2.0's sequencer, which reads a word for every input, it must fail
# on the read count alone. The rules stand here, ahead of flow/variant.mk, so
# they name the part's folders in full.
SEQUENCER_CHECK_DIR := build/$(VARIANT)/sequencer_check

.PHONY: variant-check-sequencer variant-check-sequencer-bad
variant-check-sequencer: build/$(VARIANT)/src/rtl.applied
	@mkdir -p $(SEQUENCER_CHECK_DIR)
	printf '%s\n' $(V_SRC)/rtl/lfnst_pkg.sv $(V_SRC)/rtl/pair_sequencer.sv lp/unit/sequencer_order_tb.sv \
	  > $(SEQUENCER_CHECK_DIR)/files.f
	$(call run_check,$(SEQUENCER_CHECK_DIR)/files.f,sequencer_order_tb,,$(SEQUENCER_CHECK_DIR)/sim.log,SEQUENCER ORDER PASS)

SEQUENCER_BAD_DIR := $(SEQUENCER_CHECK_DIR)/release_2.0

variant-check-sequencer-bad:
	rm -rf $(SEQUENCER_BAD_DIR)
	mkdir -p $(SEQUENCER_BAD_DIR)
	printf '%s\n' rtl/lfnst_pkg.sv rtl/pair_sequencer.sv lp/unit/sequencer_order_tb.sv > $(SEQUENCER_BAD_DIR)/files.f
	-$(call simulate,$(SEQUENCER_BAD_DIR)/files.f,sequencer_order_tb,,$(SEQUENCER_BAD_DIR)/sim.log)
	@tail -n 1 $(SEQUENCER_BAD_DIR)/sim.log | grep -qx "SEQUENCER ORDER FAIL" \
	  || { tail -n 20 $(SEQUENCER_BAD_DIR)/sim.log; echo "release 2.0: no SEQUENCER ORDER FAIL"; exit 1; }
	@test $$(grep -c "sequencer order: .*: read count" $(SEQUENCER_BAD_DIR)/sim.log) -eq 68 \
	  || { echo "release 2.0: not every product failed the read count"; exit 1; }
	@if grep "sequencer order: " $(SEQUENCER_BAD_DIR)/sim.log | grep -v ": read count" | grep -v "pairs, .* products"; then \
	  echo "release 2.0: failed on more than the read count"; exit 1; fi
	@echo "$(SEQUENCER_BAD_DIR)/sim.log: SEQUENCER ORDER FAIL on the read count alone, as expected"

# ----------------------------------------------------------------------------
# Power by unit and kind
# ----------------------------------------------------------------------------

# Sign-off's workload power of a run summed by unit and kind; POWER_LABEL
# names the run and its commit. The table goes to the build folder unless
# POWER_TABLE names the committed excerpt.
POWER_RUN   ?= build/signoff/lfnst_lane_lp
POWER_LABEL ?= the last sign-off run
POWER_TABLE ?= build/$(VARIANT)/power_by_unit.txt

.PHONY: variant-power-table
variant-power-table:
	$(PYTHON_EXE) scripts/power_by_unit.py $(POWER_RUN) --def build/$(VARIANT)/flow/final.def --lef $(GDS_LEFS) \
	  --limits signoff/lfnst_lane_lp.limits.toml --label "$(POWER_LABEL)" --out $(POWER_TABLE)
	@cat $(POWER_TABLE)

# The part's checks take the sequencer's unit bench too
variant-checks: variant-check-sequencer
