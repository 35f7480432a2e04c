# ============================================================================
# 5_spares.tcl : spare groups and flops before stitching
# ============================================================================

source grade/spare_places.tcl
source grade/spare_cells.tcl
