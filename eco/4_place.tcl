# ============================================================================
# 4_place.tcl : legal places for the new cells only
# ============================================================================

source flow/settings.tcl
source eco/eco_common.tcl

read_libraries
read_db $eco_flow_dir/3_spares.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Fill comes out so that the new cells find free sites; every start cell is
# locked, so the legalizer moves new cells alone.
remove_fillers
set locked {}
set new 0
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst eco_new] ne "NULL"} {
    incr new
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set figures [design_figures]
puts [format "Placement: %d new cells placed, %d cells, utilization %.2f%%" $new \
  [dict get $figures cells] [dict get $figures utilization]]

write_db $eco_flow_dir/4_place.odb
