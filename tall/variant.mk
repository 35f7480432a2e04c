# ============================================================================
# variant.mk : the tall outline derivative, release 3.0
# ============================================================================

# Read by the part's make before flow/variant.mk. The derivative is release
# 2.0's RTL with its own identifiers, laid out again at 1,100 MHz in a 1:2
# die with a floorplan of its own and the spare provision of release 1.1.
V_RELEASE       := 3.0
V_CORE_MHZ      := 1100
V_PERIOD_PS     := 909
V_PERIOD_NS     := 0.909
V_CONFIG        := signoff/lfnst_lane_tall.toml
V_DESIGN        := tall/design.json
V_RTL_PATCHES   := eco/rtl.patch eco/rtl2.patch grade/rtl.patch grade/fabric_reset.patch tall/rtl.patch
# The mend of the fabric's synchronizers is made in metal alone on the
# released layout (flow/variant.mk)
V_METAL_PATCHES := grade/fabric_reset.patch
V_TB_PATCHES    := eco/tb.patch eco/tb2.patch grade/tb.patch $(wildcard tall/tb.patch)
V_LANE_SETTINGS := grade/settings.tcl tall/settings.tcl
V_PICTURE       := $(PICTURE_DIR)/layout_tall.png
V_MAKE_ARGS     := SYNTH_EFFORT=high SCAN_STITCH_START=build/flow/5_spares.odb \
                   SCRIPT_2_floorplan=tall/2_floorplan.tcl SPARE_STAGE=tall/5_spares.tcl

# The BIST status bench runs at the derivative's core period and with every
# case it has at the grade's
V_STATUS_PERIODS := 0.909 0.833

# The delayed runs sample as those of release 1.0 at the same period
V_SDF_PLUSARGS  := +sample_ns=0.25 +output_window_ns=2.6
