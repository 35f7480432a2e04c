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
V_RTL_PATCHES   := eco/rtl.patch eco/rtl2.patch grade/rtl.patch lp/rtl.patch
V_RTL_MODULES   := $(sort $(wildcard lp/rtl/*.sv))
V_TB_PATCHES    := eco/tb.patch eco/tb2.patch grade/tb.patch $(wildcard lp/tb.patch)
V_LANE_SETTINGS := grade/settings.tcl
V_PICTURE       := $(PICTURE_DIR)/layout_lp.png
V_MAKE_ARGS     := SYNTH_EFFORT=high SCAN_STITCH_START=build/flow/5_spares.odb

# The BIST status bench runs at the part's core period and with every case it
# has at the grade's
V_STATUS_PERIODS := 0.909 0.833

# The delayed runs sample as those of release 1.0 at the same period
V_SDF_PLUSARGS  := +sample_ns=0.25 +output_window_ns=2.6
