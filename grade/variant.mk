# ============================================================================
# variant.mk : the 1,200 MHz speed grade, release 2.0
# ============================================================================

# Read by the part's make before flow/variant.mk. The grade is release 1.1's
# RTL with ECO 2's register patch, its own patch and the mend of the fabric's
# synchronizers, laid out again at 0.833 ns with the release 1.1 spare
# provision placed before stitching.
V_RELEASE       := 2.0
V_CORE_MHZ      := 1200
V_PERIOD_PS     := 833
V_PERIOD_NS     := 0.833
V_CONFIG        := signoff/lfnst_lane_1200.toml
V_DESIGN        := grade/design.json
V_RTL_PATCHES   := eco/rtl.patch eco/rtl2.patch grade/rtl.patch grade/fabric_reset.patch
# The mend of the fabric's synchronizers is made in metal alone on the
# released layout (flow/variant.mk)
V_METAL_PATCHES := grade/fabric_reset.patch
V_TB_PATCHES    := eco/tb.patch eco/tb2.patch grade/tb.patch
V_LANE_SETTINGS := grade/settings.tcl
V_PICTURE       := $(PICTURE_DIR)/layout_1200.png
V_MAKE_ARGS     := SYNTH_EFFORT=high SCAN_STITCH_START=build/flow/5_spares.odb
V_STATUS_PERIODS := 0.833

# The bench samples the core outputs +sample_ns after the falling edge (0.416
# ns). An output may take the block's share (441 ps) after the mean clock
# arrival at the registers (182 ps at the slow corner), so the sample lies 20
# ps after that, at 0.643 ns, and the bench's actions 0.1 ns later still leave
# 270 ps before the next edge reaches the registers (specification, section
# 9.3).
V_SDF_PLUSARGS  := +sample_ns=0.227 +output_window_ns=2.6
