# ============================================================================
# settings.tcl : flow settings of the 1,200 MHz grade
# ============================================================================

# Read after the release settings; only what the grade does differently

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The spare groups of release 1.1 are placed before stitching, so that their
# flops join the chains in placement order
set scan_stitch_start   5_spares
